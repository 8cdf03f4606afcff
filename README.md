# Garda-REN

Garda-REN is the register rename and stack-tracking unit of one core of an x86 server processor. Each cycle it
takes a decoded group of six micro-ops, maps their architectural registers to physical tags in separate integer
and vector files, folds stack-pointer offsets into a running delta, eliminates register moves, and keeps map
snapshots and a rename history so that it can recover from a mispredict or an exception. It is one flat block,
`garda_ren`, on ASAP7 at 0.85 GHz (`core_clk`), with a register port on its own 100 MHz clock (`cfg_clk`), about
93,000 cells and 16 register-file macros.

<img src="doc/layout_final.png" alt="routed layout" width="120">

The picture shows the routed block of run r42 (RTL ec787f4, flow 677cfe8 with the repair stage of 0d6ff8f), drawn by
`flow/image.tcl` from `6_final.odb` without the supply nets and scaled to half size: two columns of register-file
macros, checkpoints above history, with the west column mirrored to face the core, the decoder's pins on the north
edge and the renamed groups leaving south. `doc/congestion_final.png` is its congestion estimate (RUDY);
`doc/layout_place.png` shows the placed design of run r23, and `doc/layout_cts.png` and `doc/congestion_cts.png` run
r31 after its clock tree.

## Status

Main's RTL (ec787f4) is laid out and judged by run r42 (`runs/r42_release.rst`), on the flow of 677cfe8 with the
repair stage of 0d6ff8f: its whole signoff run ends **SIGNOFF PASS** (28 checks pass, lock included; frozen,
antenna, rebuilt, levels, faults and record have nothing to judge). Two project scripts fail on it,
`scripts/stage_margins` and `scripts/correlate_rc` (`signoff/pending`). The table below gives r42's figures. Release
1.0 (commit 1e06d97, RTL 591b40b, run r40, `runs/r40_release.rst`) ended SIGNOFF PASS with `scripts/correlate_rc`
failing, so it was not signed off in full; its figures are in that record.

Main's flow (5fe33a0) differs from r42's in three ways: placement repairs setup after the resizer
(`flow/place_repair.tcl`), every pre-route stage reads the layer capacitance refitted on r42's final block, and the
clock tree's cells are kept from every repair after the tree (the repair stage releases the clock gates). Run r43
(`runs/r43_release.rst`) lays main's RTL out on that flow from a fresh clone and is not finished at this commit:
placement +13.76 ps at SS, the tree -2.14 ps, the global route +1.24 ps, the detailed route without a violation.
Its repair stage, final stage and signoff run are still to come, so the table below is still r42's.

`signoff run signoff/garda_ren.toml --release` on r42's build at d99e1dc also ends **SIGNOFF PASS** (29 passed,
the record within its bounds of `runs/signoff.csv`). Open: the two failing project scripts above (placement 17.2 ps
beyond its stage margin; the estimate RC's M7 and slack spread). No new release is named; release 1.0 stays the
released commit.

- RTL (ec787f4): `dec_ready` refuses a group only when the window of its cycle leaves six or more micro-ops.
  The look-ahead used to count syncs after a head sync that the delta's restart there removes, and with
  STACK_EN clear it left no room above eight queued micro-ops, so it refused groups with four or five left
  (5.85 slots per cycle with the engine off). ERR_FREE now counts every release of a tag that is free at the start
  of the cycle; two releases of one free tag in a cycle counted once. The bench's stack and regport runs failed
  on the RTL before the mend and pass after it. Every run checks the refusal rule at the pins in both
  directions. Bench 16 of 16, coverage 100% of lines and branches, mutants 28 of 30 and 20 of 20 in control, the
  four-state run and the proof pass on 0924931, and signoff's bench, coverage and mutants pass in r42.
- Flow (8fcfe66, 9b70557, 0d6ff8f): every hold repair, in the tree, route and repair stages, inserts only the hold
  buffers that `flow/setup.tcl` takes from the kit (`BUFx2_ASAP7_75t_R`, `BUFx3_ASAP7_75t_R`), with the 34 other
  buffers of the three Vt libraries barred while it runs (r41's tree and route stages, r42's repair stage).
- Constraints (f423b8c, 0b2e543): scan shift times `scan_en` (0 to 4.5 ns against each clock) instead of holding
  it by case analysis, and the repair stage gives the pin a port buffer, since it now switches in a sign-off mode.
  The flow's own constraints still hold the pin low, so no stage before the repair stage times it: r42a, the first
  signoff run of these constraints, read hold in scan shift at -20.4 ps at SS on 12 scan enable pins that the port
  buffer drives. 0d6ff8f repairs them in the repair stage with the pin freed and given the scan shift delays. r42's
  signoff gives scan shift setup +68.9 ps and hold +18.0 ps at SS (the worst paths of the mode, neither from
  `scan_en`; its worst listed hold path reads +33.7 ps at SS and +11.6 ps at FF). The scan shift reset crossings
  have entries of their own in `signoff/garda_ren.toml` (0b2e543).
- Repair stage (f4724b0): a router session that stops on a pin without access point (DRT-1231) ends, and the next
  session removes the wires of every net on the listed cells before it routes. r41's three failed routes came from
  calling the router again inside the stopped session, not from congestion (`runs/r41_release.rst`): in r42 the
  same repair routed without a violation in the third session.
- Documents (e054d9d): the scan chains and reset synchronizers are stated as built (the register port's request
  synchronizer is off the chains, and `cfg_rst_n` enters two synchronizers), and the interface settles nine
  questions it left open, among them the retire link's offer while `ret_ready` is low, writes to STATUS and MAP,
  STATUS bit 1 without a walk, a stopped `cfg_clk`, and the ready-tag lanes. A released tag is first offered in
  cycle r + 5 after its retire transfer in cycle r: read from the RTL, and seen as the least of 12,259 reuses in a
  white-box probe of the workload run (a probe reaching inside the design cannot stay in the bench).

Runs r41 and r42 are one build: a fresh clone of ec787f4 with an empty build folder placed the design at the pinned
thread counts and routed it (r41), and was then brought by `git pull` to each later commit, where `make` found the
inputs of synthesis, placement, tree and route unchanged by their content keys and ran the repair stage, the final
stage and `make signoff` again (r42a on f4724b0 and 0b2e543, r42 on 677cfe8 with the repair stage of 0d6ff8f).
Synthesis gives 93,635 cells (92,982 in release 1.0) and the same outline (47.0% at the floorplan).

The flow places at a target density of 0.52 with the placer's routability mode (be767dd), builds the tree of
`flow/clock_post.tcl`, aims the route stage's repair 30 ps above zero (66b3e1a), and repairs the extracted routed
block in two rounds (`make eco`, `flow/eco.tcl`): design rules to the libraries' limits, a buffer for the loads of
any net still over 320 ps, setup aimed 15 ps above zero with a second pass over the endpoints left under it, hold
with the hold buffers, and the scan enable paths' hold with `scan_en` freed; the second round repeats on the first
round's extraction, because the new nets' placement estimates read 5 to 18 ps better than their routes
(`runs/r35_eco_rounds.rst`).

Every figure names its run (see `runs/`) and commit.

| target | specification | measured | run, commit |
|---|---|---|---|
| signoff, whole run | SIGNOFF PASS | **SIGNOFF PASS**: 28 checks pass (bench, coverage, mutants, equivalence, gate simulation, crossings, clocks, slack, electrical, LVS, DRC, routing, IR drop, power, lock and more); frozen, antenna, rebuilt, levels, faults and record not applicable. r42a: SIGNOFF FAIL, hold in scan shift -20.4 ps at SS on 12 scan enable pins, every other check passing. Release 1.0: SIGNOFF PASS (r40) | r42, 677cfe8 (repair stage of 0d6ff8f); r42a, 0b2e543; r40, 70df013 and bd89581 |
| clock, placed | setup WNS at SS at least -59 ps (5% of 1.176 ns), on the fitted RC | **missed**: -111.8 ps, TNS -24.06 ns (worst endpoints the history macros' write data, the map loop and the S2 output). Release 1.0's RTL: -84.6 ps (r34); at denser targets, which overflow the global route: -21.5 ps (r32a), -27.7 ps (r31a), -38.1 ps (r29) | r41, ec787f4; r34, 65bca32; r32a, be767dd at 0.58; r31a, 71b4876; r29, ff29706 |
| clock, after the tree | no setup or hold violation at SS and FF | **missed** in hold: setup +0.03 ps, hold -23.1 ps at FF, placement parasitics on the fitted RC; the routed block closes both | r41, ec787f4 with 9b70557 |
| clock, global route | as above | no overflow; after the stage's repair, aimed 30 ps above zero, setup -0.69 ps on global-route parasitics, **missed** by 0.69 ps and closed on the routed block | r41, ec787f4 with 9b70557 |
| clock, routed | as above | signoff: setup setup **passes**, +15.4 ps at SS in func (`align.group_dst_index[0]` to `history.slot[0]` write data), +161.6 ps at TT, +226.5 ps at FF, +68.9 ps at SS in scan shift; hold **passes**, +18.0 ps at SS, +18.1 ps at TT, +11.4 ps at FF in both modes. The repair stage's extraction read -44.37 ps before it, +10.86 ps after its first round and +15.36 ps after its second (release 1.0: +14.6 ps, hold +13.5 ps) | r42, 677cfe8 (repair stage of 0d6ff8f) |
| clock tree | skew and slew per signoff | signoff: port skew and clock slew **pass**: port skew in func 54.3 ps at SS, 45.3 at TT, 39.4 at FF against 58.8 (0 of 2,700 port registers over; release 1.0: 30.0 ps), clock slew 53.0 ps at TT against 60 | r42, 677cfe8 (repair stage of 0d6ff8f) |
| slew | 320 ps | signoff: **passes**, no pin over; the worst 319.6 ps at SS (`_142553_/A1`), 0.4 ps under the limit, since the repair stage repairs to the libraries' limits (release 1.0: 271.8 ps) | r42, 677cfe8 (repair stage of 0d6ff8f) |
| IR drop | 2.5% per rail, 1.0 mW per 64x64 and 1.4 mW per 128x64 macro | signoff: **passes**, 1.91% on VDD and 1.84% on VSS at `ckpt.word[1]` | r42, 677cfe8 (repair stage of 0d6ff8f) |
| power | from the bench's workload | 127.67 mW at TT (release 1.0: 128.27 mW) | r42, 677cfe8 (repair stage of 0d6ff8f) |
| routing, DRC, LVS | signals M2 to M7, supplies to M9, no violation | signoff: routing, DRC and LVS pass (LVS as a trace of metal and vias), 1.379 m of wire, no router or DRC violation | r42, 677cfe8 (repair stage of 0d6ff8f) |
| throughput | 6.0 slots per cycle (the locked goal) | 6.0 (bench run workload), and six slots in every cycle of the stack run's engine-off workload | signoff bench in r42 |
| latency | at most 5 cycles pin to pin in every stream, 3 from redirect to resume | asserted for every micro-op in every bench run, with the refusal rule checked at the pins | signoff bench in r42 |
| cells | about 50,000 | 93,635 after synthesis at NUM_PREGS 256, 108,157 placed and routed with fill, taps and decaps left out | r42, 677cfe8 (repair stage of 0d6ff8f) |
| outline | die area at most 36,000 um2 (the locked goal) | 35,791 um2, 96.336 by 371.52 um, sized by the flow from the synthesized area at 47% | r42, 677cfe8 (repair stage of 0d6ff8f) |
| utilization | 47% at the floorplan | 47.1% at the floorplan, 52.3% of the core in the routed block (`scripts/check_floorplan.py`) | r42, 677cfe8 (repair stage of 0d6ff8f) |
| SLVT share | at most 28% of instances | 14.7%, 15,933 of 108,157 cells (`scripts/slvt_share.py` on the routed block) | r42, 677cfe8 (repair stage of 0d6ff8f) |
| mutants | 26 of 30, 14 of 20 in control | passes: 28 of 30 and 20 of 20 in control | signoff mutants in r42 |
| coverage | 90% of lines and branches | passes, 100% of lines and branches | signoff coverage in r42 |
| estimate RC | wire capacitance per layer within 5% of extraction, slack within 30 ps at 90% of the 1,000 worst setup endpoints | **missed**: with the values fitted on r10 (`flow/estimate_rc.tcl`), which every pre-route stage reads, M2 to M6 within 5% (-2.6 to +4.4%), M7 7.0% under; 80.3% of the 1,000 worst endpoints within 30 ps (estimated WNS -0.7 ps against +15.4 ps), the largest apart the history macros' write data and `vec_elim.pending_tag`. Not refitted, since a refit changes every stage. Release 1.0: M7 8.1% under, 89.8% within 30 ps | r42, 677cfe8 (repair stage of 0d6ff8f); r40, 70df013 |
| stage margins | each stage's setup WNS within its margin of signoff's on the final run | **missed** at placement: `scripts/stage_margins` reads placement -111.84 ps, 127.20 ps from signoff (margin 110); clock tree -15.33 (40) and global route -16.05 (30) pass. The margins were derived from r33 to r37 on release 1.0's RTL (`doc/garda_ren.rst`, Budgets) | r42, 677cfe8 (repair stage of 0d6ff8f) |
| floorplan and scan | strip of about 4:1, macro columns, pins by edge, 8 chains | 3.9:1; `scripts/check_floorplan.py` passes on the routed block, and `scripts/scan_shift.py` shifts all 8 chains as stitched (987 flops in chains 0 to 5, 983 in chain 6, 33 in chain 7 on `cfg_clk`) | r42, 677cfe8 (repair stage of 0d6ff8f) |
| hand-off views | written from the final database and read back in their tools | `make handoff` writes GDS, LEF, netlists, SPEF, SDC and Liberty; `scripts/check_handoff` **passes**: every view read back, and the Liberty equal to flat timing to 0.1 ps on the worst setup and hold port paths at SS, TT and FF (2 ps allowed) | r42, 677cfe8 (repair stage of 0d6ff8f) |

### How it closed

The closure ran in steps, each in `runs/` with its diagnosis and figures: placement on the platform's RC and the RTL
fixes of the map update loop and the queue (`runs/r17_placement_closure.rst`), the fitted layer RC and the select
families it exposed (`runs/r25_fitted_rc.rst`), the clock tree's port registers, slew and skew
(`runs/r29_port_skew.rst`, `runs/r29_clock_slew.rst`, `runs/r31_tree_skew.rst`), the density and the placer's
routability mode against the global route's overflow (`runs/r30_density.rst`, `runs/r32_routability.rst`), the
repair stage's detours and rounds on the routed block (`runs/r33_eco_detour.rst`, `runs/r35_eco_rounds.rst`), the
hand-off views (`runs/r39h_handoff.rst`), and for the mended RTL the repair stage's router sessions and the scan
enable paths' hold (`runs/r41_release.rst`, `runs/r42_release.rst`). Run r16 (`runs/r16_placement.rst`) was the last
routed block before that work: setup -137 ps at SS, hold -16.1 ps, port skew 67 ps, clock slew 98 ps and 34 pins
over the slew limit.

Open items stand in `signoff/pending` with their figures. Known weaknesses and open work:

- `scripts/correlate_rc` fails on r42: M7's capacitance is estimated 7.0% under the extraction (5% allowed), and
  80.3% of the 1,000 worst endpoints lie within 30 ps (90% asked); the estimate reads `vec_elim.pending_tag` and the
  history macros' write data up to 75 ps too good (release 1.0, r40: 8.1% and 89.8%). The values in
  `flow/estimate_rc.tcl` were fitted on r10 and are not fitted again, because a refit changes every stage's estimate
  and needs the whole flow run again. Fitted on r39 (`scripts/correlate_rc --write-rc`), they passed on that same
  database (every layer within 0.1%, 91.5% within 30 ps; `runs/r40_release.rst`), but they are not in the flow.
- `scripts/stage_margins` fails on r42 at placement: -111.84 ps lies 127.20 ps from signoff's +15.36 ps, beyond
  the margin of 110 ps derived on release 1.0's RTL; the mended RTL places 27 ps worse (-111.8 against -84.6 ps) and
  still closes. The margin is not derived again from one run.
- The Liberty gives `core_clk` a lumped pin load of 30.2 fF. A weak driver at the pin reaches it about 9 ps later
  into that than into the routed net (BUFx4 at SS, r39h), so a chip timed with the Liberty reads port setup 9 ps
  better and port hold 9 ps worse than flat timing (`doc/integration.rst`). `scripts/check_handoff` gives both
  analyses the same edge at the pin and does not measure this.
- The repair stage (`flow/eco.tcl`) loads the SDC before it reads the extraction, so its port paths take the port
  budgets' reference register from the routed database's estimate, as the hand-off sessions did before r39h. Its
  port paths were not compared with signoff's.
- The repair stage runs two rounds of repair, route and extraction, 63 minutes in r42, and its router rewires
  51 and 6 kept nets around the changed ones.
- The tree stage's repair aims at zero rather than at its margin of 40 ps (`doc/garda_ren.rst`, Budgets).
- `flow/clock_post.tcl` walks the `core_clk` register clock pins in the same loop head in its clock gate step and
  its port register step (`duplicates`: lines 194 to 204 and 273 to 283); sharing it changes the tree stage's
  inputs, and is left for a run that rebuilds the tree.
- The tree builder clocks each clock gate ahead of its registers by the gate's own subtree. On r25's placement
  the worst endpoint after the tree is the S1 register's gate enable (`align.group_gate`, -241 ps before repair,
  trial r26c), fed from the history tail's stall. Splitting the gates by location made this worse (r12, r26a).
- `rtl/ren_stack.v` has 7-bit copies of its carry-save step and zero test (`compress_short`, `is_zero_short`)
  for the head-sync look-ahead, beside the 10-bit ones (`duplicates`, ec787f4).
- The bench checks taken and refused groups at the pins from two cycles after `ren_ready` was last low
  (0924931), on the argument that the skid is empty a cycle after `ren_ready` rises. That is argued from
  `rtl/ren_out.v`, not proved.
- The repair stage's route met a pin without access point (DRT-1231) on two SE pins in r42's first round, each
  costing a router session of about 10 minutes before the third session routed. Why those pins lose their access
  after the repair is not traced.
- The flow's constraints hold `scan_en` low, so the tree and route stages do not time its paths to the scan
  enable pins; only the repair stage repairs their hold (0d6ff8f), with the pin freed there. A flow constraint
  that leaves the pin free would change every stage.
- The repair stage repairs design rules to the libraries' limits without the flow's slew margin (e89c0d8,
  8ba66f6), so the worst slew sits just under 320 ps (319.6 ps at SS in r42).
- The free-entry clocking of bfbf99d assumed the queue holds at most 11 micro-ops at the start of a cycle. A
  white-box probe of the bench found up to 17 after S1 had held its window, and three samples above 12 while
  `dec_ready` was high that were not settled as flush cycles. 5ac86b9 opens an entry's gate only while it holds no
  micro-op. The probe itself cannot stay in the bench (signoff's design check refuses a bench that reaches inside
  the design), so no check of the bound runs in CI.
- Congestion and placement slack pull apart at this outline. At the target density of b41f8e6 (0.66) and at
  0.58 the placer packs the strip between the two maps, and the global route overflows there (r25 after its tree:
  79; r31a: 468; r32a, 0.58 with the routability mode: 115, on the placed databases alone). At 0.52 without the
  routability mode the map read multiplexers met between the maps (r31: 30 overflows placed, 21 after the tree).
  At 0.52 with the mode the route has no overflow (r32), but placement misses its slack target by 26 ps; the
  repair stages after it take setup to -10.5 ps at the global route.
- Every placed database reads 100 to 180 ps worse on global-route parasitics than on the placement estimate
  before any repair (`runs/r30_density.rst`), on nets of 25 to 28 fF whose wire delay the estimate undercounts.
  The route stage repairs on global-route parasitics; how much of the gap it takes back is not yet known.
- Clock slew at TT: in the tree trial on r29's placement four flops behind `recover.walk_gate` hang on a buffer
  that is not in the placed database and drives them from the gated clock net (171.5 ps), and 18 other clock pins
  are over 60 ps (`runs/r29_port_skew.rst`). Nothing in the flow repairs them yet.
- The design is well over the planned 50,000 cells at every allowed size (runs r02, r07), so the outline is
  larger than the plan's estimate of 78 x 312 um.
- `make ci` took 93 minutes in CI on commit e93fec1, against an aim of 20. It now stops the flow after global
  placement and runs its steps side by side. `.ci/run` on a clean clone of be767dd with an empty `HOME` passed 24
  of 24 steps in 16.6 minutes at 8 flow threads (CI_CHECK_THREADS=10, CI_SIGNOFF_CORES=4), beside a clock-tree
  run on the same machine: synthesis, floorplan and global placement took 14.9 minutes of it, and the function
  run (6.1 minutes) and the checks ran beside them. Earlier clean clones took 31.6 to 54.4 minutes on slower
  machines (`runs/ci_time.rst`). After global placement the keep-out check only notes cells inside a macro
  keep-out (405 of 486 are tie cells, which the detailed placement moves out); `make place-targets` and
  `make signoff` fail on them.
- Mutant survivors. Two are drawn on 21cd11b and argued: the register-port reset synchronizer's second stage on
  the falling edge (the first answer after a `cfg_rst_n` reset can come a cycle sooner, which the specification
  leaves free), and `int_elim.pending_release[4]` stuck at 0 (no legal stimulus releases a tag more often than
  the table holds references while an add is pending). `int_above[5]` of slot 3 in `ren_depend.v` (slot 3 has at
  most three earlier candidates) survived earlier draws. `ren_freelist.v:227` (`take_count != 0` stuck at 0) is
  caught by the resources run. `ren_align.v:435` (`four <= 3'd2` inverted in the look-ahead of a window that moves
  on by five) survived the draw on f6feeac and is caught by the stack run, which leads windows of five micro-ops
  and one sync into a window of nine with five, four or no micro-ops taken beside them. Every run now checks each
  refused group at the pins as well as each taken one.
- A redirect in cycles 1 to 3 of an exception's recovery names no group in flight, and the specification makes
  it legal and ignored (Garda-REN interface, Redirects). The bench sends one in cycle 1 at random and runs of one
  to three in a directed sequence, and `make proof` proves the in-flight mask of `ren_history` by k-induction
  (about 15 s, run in CI with its planted fault). The bench's run `exception` found a fault: two such redirects
  in a row naming the faulting group held the rewrite of its records over to cycle 3, where it took the history
  write port from the first new group, whose records were then never written. 1da8a88 lets the rewrite after an
  exception go ahead in its cycle, and the bench passes 16 of 16. The random mix sends only single redirects in
  cycle 1 after an exception; runs of two or three, and late redirects after a mispredict, come only from the
  directed sequence.
- The flow's global-route report of r10 read -9.35 ps where a session of its own on the same database, with the
  same estimate, reads -21.9 ps; the 12.6 ps between them is not traced (`runs/r10_correlation.rst`).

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
