# Garda-REN

Garda-REN is the register rename and stack-tracking unit of one core of an x86 server processor. Each cycle it
takes a decoded group of six micro-ops, maps their architectural registers to physical tags in separate integer
and vector files, folds stack-pointer offsets into a running delta, eliminates register moves, and keeps map
snapshots and a rename history so that it can recover from a mispredict or an exception. It is one flat block,
`garda_ren`, on ASAP7 at 0.85 GHz (`core_clk`), with a register port on its own 100 MHz clock (`cfg_clk`), about
93,000 cells and 16 register-file macros.

<img src="doc/layout_final.png" alt="routed layout" width="120">

The picture shows the routed block of run r44 (RTL ec787f4, flow ed3052e), drawn by
`flow/image.tcl` from `6_final.odb` without the supply nets and scaled to half size: two columns of register-file
macros, checkpoints above history, with the west column mirrored to face the core, the decoder's pins on the north
edge and the renamed groups leaving south. `doc/congestion_final.png` is its congestion estimate (RUDY);
`doc/layout_place.png` shows the placed design of run r23, and `doc/layout_cts.png` and `doc/congestion_cts.png` run
r31 after its clock tree.

## Status

Run r44 (`runs/r44_release.rst`) is one clean `make signoff` of main's RTL (ec787f4) on the flow of ed3052e: a
fresh clone with an empty build folder and the flow's pinned thread counts. Its whole signoff run ends **SIGNOFF
FAIL** on one check, slack: hold in scan shift misses by up to 7.2 ps at FF on two endpoints, the worst from `scan_en`
to the scan enable pin of `cfg.read_data[10]`, which the repair stage's scan enable step left (`signoff/pending`).
Every other check passes (26, and lock in a run of its own on the same clone). Of the project's scripts, scan shift,
the clock report, the four-state run, the SLVT share, the floorplan check, `scripts/stage_margins`,
`scripts/correlate_rc` (94.1% of the 1,000 worst endpoints within 30 ps) and `scripts/check_handoff` pass. The
block is therefore not signed off. The table below gives r44's figures.

Run r43 (`runs/r43_release.rst`, flow 5fe33a0, the same RTL) ended SIGNOFF PASS with `scripts/correlate_rc` failing
(76.0%), and release 1.0 (commit 1e06d97, RTL 591b40b, run r40, `runs/r40_release.rst`) ended SIGNOFF PASS with
`scripts/correlate_rc` failing (89.8%); neither was signed off in full. No release is named from r43 or r44.

The design and its constraints:

- `dec_ready` refuses a group only when the window of its cycle leaves six or more micro-ops, and ERR_FREE counts
  every release of a tag that is free at the start of the cycle. Every bench run checks the refusal rule at the
  pins in both directions. Bench 16 of 16, coverage 100% of lines and branches, mutants 28 of 30 and 20 of 20 in
  control, the four-state run and the proof pass.
- Scan shift times `scan_en` (0 to 4.5 ns against each clock), and its reset crossings have entries of their own in
  `signoff/garda_ren.toml`. The functional mode holds `scan_en` low.

The flow:

- Placement runs at a target density of 0.52 with the placer's routability mode, and repairs setup after the
  resizer on the fitted RC (`flow/place_repair.tcl`). The scan flop comes in one size, so without that repair a
  heavy flop output is buffered only at a slew violation, and the placed slack depends on where such a net falls
  against the slew target.
- Every pre-route stage reads the layer RC of `flow/estimate_rc.tcl`: the capacitance that `scripts/correlate_rc`
  wrote from run r42's final block, and the wire resistance per length that the extraction gives each layer (the
  extraction rules' value, which `scripts/correlate_rc` measures as the slope of the extracted segments'
  resistance over their length).
- The tree is built by `flow/clock_post.tcl`, which then marks every cell that drives a clock net do-not-touch, so
  that no later repair swaps or resizes the tree's buffers; the repair stage releases the clock gates, whose enable
  and test enable pins take buffers there. The route stage's repair aims 30 ps above zero.
- The repair stage (`make eco`, `flow/eco.tcl`) works on the extracted routed block in two rounds: design rules to the
  libraries' limits, a buffer for the loads of any net still over 320 ps, setup aimed 15 ps above zero with a second
  pass over the endpoints left under it, hold, and the scan enable paths' hold with `scan_en` freed. The second round
  repeats on the first round's extraction, because new nets' placement estimates read 5 to 18 ps better than their
  routes (`runs/r35_eco_rounds.rst`). A router session that stops on a pin without access point (DRT-1231) ends,
  and the next one removes the wires of every net on the listed cells before it routes.
- Every hold repair inserts only the hold buffers that `flow/setup.tcl` takes from the kit (`BUFx2_ASAP7_75t_R`,
  `BUFx3_ASAP7_75t_R`).

Every figure names its run (see `runs/`) and commit.

| target | specification | measured | run, commit |
|---|---|---|---|
| signoff, whole run | SIGNOFF PASS | **SIGNOFF FAIL** on slack alone: hold in scan shift -6.4 ps at SS, -4.9 at TT, -7.2 at FF, 2 of 22,405 endpoints (`scan_en` to `cfg.read_data[10]$_SDFF_PN0_/SE`); 26 checks pass (bench, coverage, mutants, equivalence, gate simulation, crossings, clocks, electrical, LVS, DRC, routing, IR drop, power and more), lock passes in a run of its own; frozen, antenna, rebuilt, levels, faults and record not applicable | r44, ed3052e |
| clock, placed | setup WNS at SS at least -59 ps (5% of 1.176 ns), on the fitted RC | **passes**: -18.87 ps, TNS -30.29 ps, after the placement's setup repair (-97.8 ps on 207 endpoints after the resizer) | r44, ed3052e |
| clock, after the tree | no setup or hold violation at SS and FF | **missed** in hold: setup -1.10 ps, hold -16.41 ps, placement parasitics on the fitted RC; the routed block closes both in func | r44, ed3052e |
| clock, global route | as above | no overflow; after the stage's repair, aimed 30 ps above zero, setup +7.11 ps on global-route parasitics | r44, ed3052e |
| clock, routed | as above | signoff: setup **passes**, +16.5 ps at SS in func (`align.group_dst_index[1]` to `history.slot[0]` write data), +152.3 ps at TT, +224.5 ps at FF, +63.5 ps at SS in scan shift; hold in func **passes**, +21.8 ps at SS, +21.2 ps at TT, +13.7 ps at FF; hold in scan shift **missed**, -6.4, -4.9 and -7.2 ps (above). The repair stage's extraction read -25.43 ps before it, +4.29 ps after its first round and +16.55 ps after its second | r44, ed3052e |
| clock tree | skew and slew per signoff | signoff: port skew and clock slew **pass**: port skew in func 44.1 ps at SS, 39.9 at TT, 43.3 at FF against 58.8 (0 of 2,700 port registers over), clock slew 46.5 ps at TT against 60 | r44, ed3052e |
| slew | 320 ps | signoff: **passes**, no pin over; the worst 317.7 ps at SS (`place37722/A`), since the repair stage repairs to the libraries' limits | r44, ed3052e |
| IR drop | 2.5% per rail, 1.0 mW per 64x64 and 1.4 mW per 128x64 macro | signoff: **passes**, 1.91% on VDD and 1.84% on VSS at `ckpt.word[1]` | r44, ed3052e |
| power | from the bench's workload | 127.57 mW at TT | r44, ed3052e |
| routing, DRC, LVS | signals M2 to M7, supplies to M9, no violation | signoff: routing, DRC and LVS pass (LVS as a trace of metal and vias), 1.363 m of wire, no router or DRC violation | r44, ed3052e |
| throughput | 6.0 slots per cycle (the locked goal) | 6.0 (bench run workload), and six slots in every cycle of the stack run's engine-off workload | signoff bench in r44 |
| latency | at most 5 cycles pin to pin in every stream, 3 from redirect to resume | asserted for every micro-op in every bench run, with the refusal rule checked at the pins | signoff bench in r44 |
| cells | about 50,000 | 93,635 after synthesis at NUM_PREGS 256, 107,370 placed and routed with fill, taps and decaps left out | r44, ed3052e |
| outline | die area at most 36,000 um2 (the locked goal) | 35,791 um2, 96.336 by 371.52 um, sized by the flow from the synthesized area at 47% | r44, ed3052e |
| utilization | 47% at the floorplan | 47.1% at the floorplan, 51.6% of the core in the routed block (`scripts/check_floorplan.py`) | r44, ed3052e |
| SLVT share | at most 28% of instances | 14.1%, 15,094 of 107,370 cells (`scripts/slvt_share.py` on the routed block) | r44, ed3052e |
| mutants | 26 of 30, 14 of 20 in control | passes: 28 of 30 and 20 of 20 in control | signoff mutants in r44 |
| coverage | 90% of lines and branches | passes, 100% of lines and branches | signoff coverage in r44 |
| estimate RC | wire capacitance per layer within 5% of extraction, slack within 30 ps at 90% of the 1,000 worst setup endpoints | **passes**: every layer M2 to M7 within 0.7% of the extraction in capacitance, and 94.1% of the 1,000 worst endpoints within 30 ps (estimated WNS +2.3 ps against +16.5 ps, median difference -7.6 ps, from -53.4 to +73.2 ps); the largest apart are the history macros' write data, estimated up to 73 ps too good. r43: 76.0%; release 1.0 (r40): 89.8% | r44, ed3052e |
| stage margins | each stage's setup WNS within its margin of signoff's on the final run | **passes**: `scripts/stage_margins` reads placement -18.87 ps, 35.42 ps under signoff (margin 110), clock tree -1.10 ps, 17.65 under (40), global route +7.11 ps, 9.44 under (30) | r44, ed3052e |
| floorplan and scan | strip of about 4:1, macro columns, pins by edge, 8 chains | 3.9:1; `scripts/check_floorplan.py` passes on the routed block, and `scripts/scan_shift.py` shifts all 8 chains as stitched (987 flops in chains 0 to 5, 983 in chain 6, 33 in chain 7 on `cfg_clk`) | r44, ed3052e |
| hand-off views | written from the final database and read back in their tools | `make handoff` writes GDS, LEF, netlists, SPEF, SDC and Liberty; `scripts/check_handoff` **passes**: every view read back, and the Liberty equal to flat timing to 0.1 ps on the worst setup and hold port paths at SS, TT and FF (2 ps allowed) | r44, ed3052e |

### How it closed

The closure ran in steps, each in `runs/` with its diagnosis and figures: placement on the platform's RC and the RTL
fixes of the map update loop and the queue (`runs/r17_placement_closure.rst`), the fitted layer RC and the select
families it exposed (`runs/r25_fitted_rc.rst`), the clock tree's port registers, slew and skew
(`runs/r29_port_skew.rst`, `runs/r29_clock_slew.rst`, `runs/r31_tree_skew.rst`), the density and the placer's
routability mode against the global route's overflow (`runs/r30_density.rst`, `runs/r32_routability.rst`), the
repair stage's detours and rounds on the routed block (`runs/r33_eco_detour.rst`, `runs/r35_eco_rounds.rst`), the
hand-off views (`runs/r39h_handoff.rst`), and for the mended RTL the repair stage's router sessions and the scan
enable paths' hold (`runs/r41_release.rst`, `runs/r42_release.rst`), then the placement's setup repair, the refitted
estimate and the tree kept from repair (`runs/r43_release.rst`), and the estimate's wire resistance
(`runs/r44_release.rst`). Run r16 (`runs/r16_placement.rst`) was the last
routed block before that work: setup -137 ps at SS, hold -16.1 ps, port skew 67 ps, clock slew 98 ps and 34 pins
over the slew limit.

Open items stand in `signoff/pending` with their figures. Known weaknesses and open work:

- Hold in scan shift misses in r44 on two endpoints, the worst `scan_en` to `cfg.read_data[10]`'s scan enable pin
  (-7.2 ps at FF). The repair stage frees `scan_en` for one hold repair in each round. That session had only the
  functional mode's bounds on the pin's setup, on which its paths read up to 2.6 ns short, so the repair refused to
  slow them: round 1 inserted no buffer (RSZ-0064), round 2 two, stopping at -6.95 ps (RSZ-0066). After r44,
  `flow/eco.tcl` leaves that setup to scan shift (4.5 ns a clock); in sessions on r44's blocks the repair then
  closed both rounds' misses. No run has taken the change through the repair stage and signoff yet, so the miss
  stays open (`signoff/pending`), and main's repair stage differs from r44's in this step alone.
- `scripts/correlate_rc` passes on r44's final block, but on the routed block before the repair stage the same
  comparison reads 81.3% (85.4% with the platform's resistance). There the estimate reads long clock and data nets
  too fast: the extraction puts most of a long segment's coupling capacitance on one node, where the estimate
  halves it between the segment's ends, so the S1 branch of the tree arrives 14 to 17 ps early in the estimate
  (`runs/r44_release.rst`). The final share rests on the repair stage's changes, which were not traced.
- The Liberty gives `core_clk` a lumped pin load of 30.2 fF. A weak driver at the pin reaches it about 9 ps later
  into that than into the routed net (BUFx4 at SS, r39h), so a chip timed with the Liberty reads port setup 9 ps
  better and port hold 9 ps worse than flat timing (`doc/integration.rst`). `scripts/check_handoff` gives both
  analyses the same edge at the pin and does not measure this.
- The repair stage (`flow/eco.tcl`) loads the SDC before it reads the extraction, so its port paths take the port
  budgets' reference register from the routed database's estimate. Its port paths were not compared with
  signoff's.
- The repair stage runs two rounds of repair, route and extraction, 82 minutes in r44.
- The repair stage's route met a pin without access point (DRT-1231) on two cells in r44's first round
  (`align.entry[7].value[12]`, `out.out_data[638]`; in r43 on three others), which cost router sessions of 7 and 15
  minutes before the third session routed. Why those pins lose their access after the repair is not
  traced.
- The flow's constraints hold `scan_en` low, so the tree and route stages do not time its paths to the scan enable
  pins, and only the repair stage repairs their hold, with the pin freed there. Its scan enable step measures the
  mean register arrival twice. A flow constraint that leaves the pin free would change every stage.
- The repair stage repairs design rules to the libraries' limits without the flow's slew margin, so the worst slew
  can sit just under 320 ps (317.7 ps at SS in r44).
- The tree stage's repair aims at zero rather than at its margin of 40 ps (`doc/garda_ren.rst`, Budgets).
- `flow/clock_post.tcl` walks the `core_clk` register clock pins in the same loop head in its clock gate step and
  its port register step (`duplicates`: lines 194 to 204 and 273 to 283). Sharing it changes the tree stage's
  inputs.
- The tree builder clocks each clock gate ahead of its registers by the gate's own subtree. On r25's placement the
  worst endpoint after the tree is the S1 register's gate enable (`align.group_gate`, -241 ps before repair, trial
  r26c), fed from the history tail's stall. Splitting the gates by location made this worse (r12, r26a).
- The Makefile's `correlation` target repeats the `signoff` target's pattern of running every step and failing at
  the end, for two steps, instead of sharing one loop.
- `rtl/ren_stack.v` has 7-bit copies of its carry-save step and zero test (`compress_short`, `is_zero_short`) for
  the head-sync look-ahead, beside the 10-bit ones (`duplicates`, ec787f4).
- The bench checks taken and refused groups at the pins from two cycles after `ren_ready` was last low, on the
  argument that the skid is empty a cycle after `ren_ready` rises. That is argued from `rtl/ren_out.v`, not proved.
- An entry's free-entry clock gate opens only while the entry holds no micro-op, since a white-box probe of the
  bench saw the queue hold up to 17 micro-ops at the start of a cycle after S1 had held its window. The probe cannot
  stay in the bench (signoff's design check refuses a bench that reaches inside the design), so no check of the
  bound runs in CI.
- Congestion bounds the density at this outline. At target densities of 0.58 and 0.66 the placer packs the strip
  between the two maps and the global route overflows there (r25 after its tree: 79; r31a: 468; r32a: 115, on the
  placed databases alone). At 0.52 without the routability mode the map read multiplexers meet between the maps
  (r31: 30 overflows placed). The flow places at 0.52 with the mode, where the route has no overflow.
- Every placed database before r43 read 100 to 180 ps worse on global-route parasitics than on the placement
  estimate before any repair (`runs/r30_density.rst`), on nets of 25 to 28 fF whose wire delay the estimate
  undercounts. The route stage repairs on global-route parasitics.
- The design is well over the planned 50,000 cells at every allowed size (runs r02, r07), so the outline is larger
  than the plan's estimate of 78 x 312 um.
- `make ci` stops the flow after global placement and runs its steps side by side. `.ci/run` on a clean clone of
  ed3052e with an empty `HOME` passed 24 of 24 steps in 1,333 s, against an aim of 20 minutes
  (`runs/ci_time.rst`). After global placement the keep-out check only notes cells inside a macro keep-out (405 of
  486 are tie cells, which the detailed placement moves out); `make place-targets` and `make signoff` fail on them.
- Mutant survivors. Two are drawn on 21cd11b and argued: the register-port reset synchronizer's second stage on the
  falling edge (the first answer after a `cfg_rst_n` reset can come a cycle sooner, which the specification leaves
  free), and `int_elim.pending_release[4]` stuck at 0 (no legal stimulus releases a tag more often than the table
  holds references while an add is pending). `int_above[5]` of slot 3 in `ren_depend.v` (slot 3 has at most three
  earlier candidates) survived earlier draws. `ren_freelist.v:227` (`take_count != 0` stuck at 0) is caught by the
  resources run, and `ren_align.v:435` (`four <= 3'd2` inverted in the look-ahead of a window that moves on by five)
  by the stack run, which leads windows of five micro-ops and one sync into a window of nine with five, four or no
  micro-ops taken beside them.
- A redirect in cycles 1 to 3 of an exception's recovery names no group in flight, and the specification makes it
  legal and ignored (Garda-REN interface, Redirects). `make proof` proves the in-flight mask of `ren_history` by
  k-induction (about 15 s, run in CI with its planted fault). The bench's random mix sends only single redirects in
  cycle 1 after an exception; runs of two or three, and late redirects after a mispredict, come only from a directed
  sequence.
- The flow's global-route report of r10 read -9.35 ps where a session of its own on the same database, with the same
  estimate, reads -21.9 ps. The 12.6 ps between them is not traced (`runs/r10_correlation.rst`).

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it counts, and the block is
signed off when its whole signoff run ends so and the project's own scripts in `make signoff` pass as well.
It also needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7 platform,
Yosys, Verilator, Icarus Verilog and KLayout, as installed on the build machine.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the four-state run, the proof, the flow through global placement with its checks, `signoff --early` on that database, and the floorplan, SLVT and scan shift checks and the bad-input checks, side by side |
| `make bench` | `signoff` lock, design and bench checks |
| `make place` | synthesis, floorplan and placement in `build/flow/`; a stage reruns only when its inputs' content changes |
| `make cts`, `make route`, `make eco`, `make final` | the clock tree, routing, the repair of the extracted routed block, and fill, final views and GDS, in `build/flow/` |
| `make signoff` | the flow to GDS, the whole `signoff` run (its figures recorded in `runs/signoff.csv`), the project's own scripts, the correlation and the hand-off views on the final database; every step runs, and the target fails at the end if any did |
| `make proof` | the k-induction proof of the history ring's in-flight mask, and the same proof failing on a planted fault |
| `make handoff` | the views for chip integration from the final database and the signoff run's extraction, each read back in its own tool (`doc/integration.rst`) |
| `make correlation` | the estimate RC against the signoff run's extraction, and each stage's setup WNS against signoff's (`scripts/correlate_rc`, `scripts/stage_margins`) |

`build/` may be a link to a cache folder. CI runs `.ci/run`, which calls `make ci`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file, macros, clock gates and synchronizers behind wrappers |
| `models/` | models of the register-file macros, written from their LEF pins |
| `tb/` | the reference model, the self-checking testbench and the four-state run |
| `formal/` | the proof of the history ring's in-flight mask |
| `constraints/` | SDC for the modes `func` and `scan_shift` |
| `flow/` | the ORFS design configuration and this block's Tcl library |
| `scripts/` | project checks and the CI driver |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | the bad inputs that each project check must fail on |
