# Garda-REN

Garda-REN is the register rename and stack-tracking unit of one core of an x86 server processor. Each cycle it
takes a decoded group of six micro-ops, maps their architectural registers to physical tags in separate integer
and vector files, folds stack-pointer offsets into a running delta, eliminates register moves, and keeps map
snapshots and a rename history so that it can recover from a mispredict or an exception. It is one flat block,
`garda_ren`, on ASAP7 at 0.85 GHz (`core_clk`), with a register port on its own 100 MHz clock (`cfg_clk`), about
93,000 cells and 16 register-file macros.

<img src="doc/layout_place.png" alt="placed layout" width="120">

The picture shows the placed design of run r23 (commit 21cd11b, the current RTL but for the queue-entry guard of
5ac86b9): two macro columns, checkpoints
above history, with the west column mirrored to face the core, the decoder's pins on the north edge and the renamed
groups leaving south. It is drawn by `flow/image.tcl` and scaled to half size; the routed picture of run r33m (66b3e1a) is
`doc/layout_final.png` (its congestion estimate, RUDY, `doc/congestion_final.png`), and `doc/layout_cts.png` and `doc/congestion_cts.png` show run r31 after its clock tree,
with the placer's congestion estimate (RUDY) in the second.

## Status

The design is **not signed off**. The RTL of main last changed at the merge 591b40b, which brings in ff29706
(each arriving slot's window place picked beside the pins' decode) on top of the fixes for the placed families of
runs r25 and r27 (76a29cd, 4afd66a, cd714c2, a180797) and the exception rewrite fix 1da8a88. Bench, coverage,
mutants, the four-state run and the proof pass on the merge.

The flow places at a target density of 0.52 with the placer's routability mode (be767dd). At denser targets, and
at 0.52 without that mode (r31), the map read multiplexers met between the two maps and the global route
overflowed there. With the mode, run r32 placed main's RTL at -84.6 ps, which misses the placement target of
-59 ps, and its placed database routed globally with no overflow (`runs/r32_routability.rst`). Its clock tree,
the first full run with the three tree steps of `flow/clock_post.tcl` (far registers, clock gate balance, port
registers), has a register skew of 100.7 ps at SS (r31: 185.4), and the repair left setup at -0.27 ps and hold
at -25.7 ps with 5,629 hold buffers. The global route after the tree ended with no overflow at 49.4% of the
resources, and its repair left setup at -10.5 ps (17 endpoints) and hold at +15.0 ps on global-route
parasitics. r32's detailed route ended with no violation after ten passes (35 minutes at 14 threads), and on
its extraction setup was -70.5 ps at SS and hold -10.2 ps at FF. Run r33 rebuilt r32 on a new machine, repeated it
exactly to that point, and traced r32's loss in the repair stage (-353 ps after it) to the stage's incremental
global route, which sent the new nets beside the maps up to 30 um around them (`runs/r33_eco_detour.rst`).
5cac174 routes them without the track reserve. The whole signoff run of r33's final database (flow 5cac174) ends **SIGNOFF OPEN**: 26 checks pass, among them hold at every corner (+13.7 ps), setup at
TT and FF and in scan_shift, clocks, IR drop, DRC, LVS and routing; setup misses by 27.8 ps at SS in func on 84
endpoints, and one pin is over the slew limit. 66b3e1a then aims the route stage's repair 30 ps above zero, for
the 60 ps that r32 lost from the global route's estimate to the extraction. Trial r33m ran it from r33's tree
database: -3.2 ps at the global route, -35.1 ps on the extraction before the repair stage (r33: -70.5) and -5.8 ps
after it. Its whole signoff run (`runs/signoff.csv`) ends **SIGNOFF OPEN** as well, with setup -5.8 ps at SS on 4 endpoints (10.7 ps
in all) and the same slew pin. r33m, whose flow is main's, is the latest routed and judged database.
Every figure names its run (see `runs/`) and commit.

| target | specification | measured | run, commit |
|---|---|---|---|
| signoff, whole run | SIGNOFF PASS | **SIGNOFF OPEN**: slack and electrical open (below), every other check passes (bench, coverage, mutants, equivalence, gate simulation, crossings, clocks, LVS, DRC, routing, IR drop, power and more); the lock check was not applicable in r33m's worktree and passed in r33. r32: SIGNOFF FAIL | r33m, 66b3e1a; r33, 5cac174 |
| clock, placed | setup WNS at SS at least -59 ps (5% of 1.176 ns), on the fitted RC | **missed** at the routable density: -84.6 ps, TNS -8.06 ns (r32, routability mode); -75.9 ps (r31), whose global route overflowed. At denser targets, which overflow the global route: -21.5 ps (r32a), -27.7 ps (r31a), -38.1 ps (r29), -59.7 ps (r28) | r32, be767dd; r31, 5b9f10c; r32a, be767dd at 0.58; r31a, 71b4876; r29, ff29706; r28, a180797 |
| clock, after the tree | no setup or hold violation at SS and FF | **missed** by a little: setup -0.27 ps, hold -25.7 ps at FF (scan inputs of the output register, TNS -0.125 ns) with 5,629 hold buffers, placement parasitics on the fitted RC (r32). r31: -89.1 ps and +13.5 ps with 4,024 hold buffers | r32, be767dd; r31, 129f244 |
| clock, global route | as above | no overflow at 49.4% of the resources after 7 congestion iterations; after the stage's repair setup -10.5 ps (17 endpoints, TNS -0.054 ns) and hold +15.0 ps on global-route parasitics; **missed** by 10.5 ps. r31 stopped on 21 overflows among the map read multiplexers | r32, be767dd; r31, 129f244 |
| clock, routed | as above | signoff: setup -5.8 ps at SS in func (4 of 15,358 endpoints, 10.7 ps in all, `align.group_window_disp[25]` to `out.out_data[450]`), **missed** (r33m). r33: setup -27.8 ps at SS in func (84 of 15,358 endpoints, 0.737 ns in all, `align.group_window_disp[25]` to `out.out_data[448]`), **missed**; setup passes at TT (+151.5 ps) and FF and in scan_shift (+78.1 ps at SS); hold passes at every corner (+13.7 ps). The flow read -70.5 ps (411 endpoints) on the extraction before the repair stage, which repairs the worst endpoint only. r32, before the repair stage's route fix: -353 ps | r33m, 66b3e1a; r33, 5cac174; r32, be767dd |
| clock tree | skew and slew per signoff | signoff: port skew and clock slew **pass**: port skew 31.8 ps at SS, 29.1 at TT, 33.8 at FF against 58.8 (0 of 2,695 port registers over), clock slew 50.7 ps at TT against 60 (r33; r32: 32.3, 29.6, 34.2 and 50.5). r32's tree after repair: registers from 563.3 to 664.0 ps at SS (100.7 ps; FF 77.8, TT 83.8), macro clock pins 50.1 ps apart, placement estimate. r16 had failed both (port skew 67 ps against 58.8, clock slew 98 ps at TT against 60) | r33, 5cac174; r32, be767dd; r16, a5504bb |
| slew | 320 ps | signoff: 1 pin over, `clone_1_recover.walk_gate.gate/SE` at 514 ps at SS (r33m; 536 ps in r33) (the scan enable's branch to a copy of the walk's clock gate), which the repair stage's slew repair leaves; **missed** (r32: 48 pins up to 973 ps; r16: 34 pins up to 369 ps) | r33m, 66b3e1a; r33, 5cac174; r32, be767dd; r16, a5504bb |
| IR drop | 2.5% per rail, 1.0 mW per 64x64 and 1.4 mW per 128x64 macro | signoff: **passes**, 1.91% on VDD and 1.84% on VSS at `ckpt.word[1]` (r32 the same; r16: 1.90% and 1.83%; r10, old grid: 2.58% and 3.06%) | r33, 5cac174 |
| power | from the bench's workload | 128.04 mW at TT (r32: 128.05; r16: 126.3) | r33, 5cac174 |
| routing, DRC, LVS | signals M2 to M7, supplies to M9, no violation | signoff: routing, DRC and LVS pass (LVS as a trace of metal and vias), 1.402 m of wire; the detailed route ended with no violation after ten passes, and the repair stage's route after seven | r33, 5cac174 |
| throughput | 6.0 slots per cycle (the locked goal) | 6.0 (bench run workload) | signoff bench, merge 591b40b and `.ci/run` on 5b9f10c |
| latency | at most 5 cycles pin to pin in every stream, 3 from redirect to resume | asserted for every micro-op in every bench run, with the backlog rule checked at the pins | signoff bench, merge 591b40b and `.ci/run` on 5b9f10c |
| cells | about 50,000 | 92,982 after synthesis at NUM_PREGS 256, 112,668 after the global route's repair with 5,795 hold buffers (r32); 92,998 (r31); 93,234 (r28); 95,561 (r16) | r32, be767dd; r31, 591b40b; r28, a180797; r16, a5504bb |
| outline | die area at most 36,000 um2 (the locked goal) | 35,790 um2, 96.336 by 371.52 um, sized by the flow from the synthesized area at 47% | r25, 3926751; r28, a180797 |
| utilization | 47% at the floorplan | 49% placed, 52.2% after the global route's repair (macros included; standard cells 45.7% of the core without macros) | r32, be767dd |
| SLVT share | at most 28% of instances | 11.2% placed (10,996 of 97,899, r24); 13.2% (r23) | r24, 5ac86b9; r23, 21cd11b |
| mutants | 26 of 30, 14 of 20 in control | passes: 28 of 30 and 20 of 20 in control | signoff mutants, merge 591b40b and `.ci/run` on 5b9f10c |
| coverage | 90% of lines and branches | passes, 100% of lines and branches | signoff coverage, merge 591b40b and `.ci/run` on 5b9f10c |
| estimate RC | wire capacitance per layer within 5% of extraction, slack within 30 ps at 90% of the 1,000 worst setup endpoints | with the values fitted on r10 (`flow/estimate_rc.tcl`), which every pre-route stage reads: M2 to M6 within 5%, M7 7.8% under; 86.6% of the endpoints within 30 ps (estimated WNS -12.2 ps against -27.8 ps); **missed**, not yet refitted on r33. The platform's values: M3 16.8% and M7 31.9% under, 27.4% within 30 ps | r33, 5cac174 |
| stage margins | each stage's setup WNS within its margin of signoff's on the final run | `scripts/stage_margins` passes: placement -56.9 ps from signoff (margin 190), clock tree +27.5 (190), global route +17.3 (100). The margins are still those set from r07 and r10, not derived on the fitted RC | r33, 5cac174 |
| floorplan and scan | strip of about 4:1, macro columns, pins by edge, 8 chains | 3.9:1; `scripts/check_floorplan.py` and `scripts/scan_shift.py` pass on the placed databases of r24 and r23 (r23: chains 0 to 5 of 985, 6 of 982 and 7 of 33 flops shift as stitched) | r24, 5ac86b9; r23, 21cd11b |

### Placement

On the platform's RC, run r16 missed placement by 50 ps in the map update loop: its data ran from the S1 register
north to the maps, south to the dependence selects and north again to the maps' write multiplexers. Runs r17 to
r23 (`runs/r17_placement_closure.rst`) closed it in steps, each read from its paths and the units' places:

- b41f8e6: placement at a target density of the lower bound plus 0.35 without the placer's routability mode, which
  had kept the maps at the north edge (r16 -109 ps, r18 -65.5 ps on the same netlist); a global route of r18's
  placed database alone found no overflow at 41.6%.
- f18d614: each map chooses its own write tags from its own read of source 0, and reads each entry's parity beside
  the tag, so the loop stays among the map's cells and no parity tree follows the read.
- 298be81: eight copies of the redirect kind for the maps' restore selects, where one flop had driven 512 entry
  bits through a chain of seven buffers.
- bfbf99d: the six queue entries from the tail are clocked on every ready cycle from flops alone and take the pins'
  slots unconditionally, so no pin reaches a clock-gate enable. After the tree (r22) no queue-entry gate is left
  among the failing endpoints (r16: -90.8 ps, all of them such gates).
- 21cd11b: the window is read through one-hot selects kept in flops, one copy for each window slot, and the tail
  is taken from the pins' one-hot count. Placement: -31.3 ps (r23).
- 5ac86b9: a queue entry is clocked only while it holds no micro-op, since the queue can hold more than 11 after
  a held window. Placement: -50.2 ps (r24).

On the fitted RC (run r25, `runs/r25_fitted_rc.rst`), which adds 14% to the placement estimate's wire
capacitance, the same RTL places at -113 ps. The failing families are the selection of one of 128 in-flight bits
by the `rdr_group` pins (-113 ps), the reclaim walk's address into the history macros (-97 ps), and the history
tail's reclaim mark, whose 128-to-1 select feeds the stall of S1, the maps and the free lists (-62 ps). Each is a
select that synthesis maps to a chain of about seven two-level cells. 76a29cd, 4afd66a and cd714c2 hold the
tail's mark in a flop, encode the walk's marks side by side and end the redirect's select in a flop, and r27
places them at -67.5 ps with none of those families left. The worst paths then started at the S1 register's
destination file bits, which a180797 takes off the history write data; r28 places that at -59.7 ps.

### Run r16, the routed database before r32

Run r16 (RTL a5504bb) was routed at 8 threads in 1 hour 56 minutes and 9 router passes, to no marker. The repair
stage on the routed database stopped in its route with DRT-1231 on a pin it had not touched, and its retry did not
fire (fixed in 0c852c8, not yet run), so the block was finished from the detailed route without it. The whole
signoff run (`runs/r16_placement.rst`):

- slack: setup at SS -137 ps in the map update loop from `align.group_src_index`, the family that placement had at
  -97 ps and that f18d614 closes; hold at FF -16.1 ps on scan-in pins, unrepaired.
- clocks: port skew 67 ps against 58.8 at SS, and clock slew 98 ps against 60 at TT on one leaf.
- electrical: 34 pins over the slew limit at SS.
- ir: the drop passes at 1.90% and 1.83% with the grid of dae84fc; the check failed only because its pending row
  no longer matched, and the row is removed. signoff adds the locked 1.0 or 1.4 mW to each register file's own
  Liberty power of 4.7 mW, so each draws 5.7 to 6.1 mW where the specification takes 1.0 and 1.4 mW; the drop
  passes all the same.

Run r10 (RTL 8402982, old grid) stays the routed database with the best setup (-77.9 ps, `runs/r10_second_pass.rst`).

<img src="doc/layout_final.png" alt="routed layout" width="120">

The routed layout of run r33m (66b3e1a, after the repair stage), drawn by `flow/image.tcl` from `6_final.odb`
without the supply nets and scaled to half size.

Open items stand in `signoff/pending` with their figures. Known weaknesses and open work:

- Setup at SS misses by 5.8 ps on 4 endpoints of the routed block (r33m). The repair stage on the extraction
  repairs only its worst endpoint, because over all failing endpoints it takes about 4 s a move (r33: 411). The
  route stage's margin of 66b3e1a cost 88 minutes of repair instead of 34. The current RTL also misses the
  placement target on the fitted RC (r25, r32).
- One pin is over the slew limit after the repair stage (r33): the scan enable's branch to the clock gate copy
  `clone_1_recover.walk_gate.gate`, which that stage's slew repair leaves at 536 ps; why is not traced.
- The tree builder clocks each clock gate ahead of its registers by the gate's own subtree. On r25's placement
  the worst endpoint after the tree is the S1 register's gate enable (`align.group_gate`, -241 ps before repair,
  trial r26c), fed from the history tail's stall. Splitting the gates by location made this worse (r12, r26a).
- The repair stage on the routed database (`make eco`) ran to its end on r07 (run r15), r32 and r33; its route
  ended clean each time on r32 and r33, so the DRT-1231 retry of 0c852c8 has not been exercised.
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
  caught by the resources run.
- A redirect in cycles 1 to 3 of an exception's recovery names no group in flight, and the specification makes
  it legal and ignored (Garda-REN interface, Redirects). The bench sends one in cycle 1 at random and runs of one
  to three in a directed sequence, and `make proof` proves the in-flight mask of `ren_history` by k-induction
  (about 15 s, run in CI with its planted fault). The bench's run `exception` found a fault: two such redirects
  in a row naming the faulting group held the rewrite of its records over to cycle 3, where it took the history
  write port from the first new group, whose records were then never written. 1da8a88 lets the rewrite after an
  exception go ahead in its cycle, and the bench passes 16 of 16. The random mix sends only single redirects in
  cycle 1 after an exception; runs of two or three, and late redirects after a mispredict, come only from the
  directed sequence.
- The repair stage left 16 pins over the slew limit on r07, 11 of them on one net that its slew repair did not
  touch, and signoff has not judged its result.
- The flow's global-route report of r10 read -9.35 ps where a session of its own on the same database, with the
  same estimate, reads -21.9 ps; the 12.6 ps between them is not traced (`runs/r10_correlation.rst`).

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it signs the design off.
It also needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7 platform,
Yosys, Verilator, Icarus Verilog and KLayout, as installed on the build machine.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the four-state run, the proof, the flow through global placement with its checks, `signoff --early` on that database, and the floorplan, SLVT and scan shift checks and the bad-input checks, side by side |
| `make bench` | `signoff` lock, design and bench checks |
| `make place` | synthesis, floorplan and placement in `build/flow/`; a stage reruns only when its inputs' content changes |
| `make cts`, `make route`, `make eco`, `make final` | the clock tree, routing, the repair of the extracted routed block, and fill, final views and GDS, in `build/flow/` |
| `make signoff` | the flow to GDS, the whole `signoff` run and the project's own scripts on the final database |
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
