# Garda-REN

Garda-REN is the register rename and stack-tracking unit of one core of an x86 server processor. Each cycle it
takes a decoded group of six micro-ops, maps their architectural registers to physical tags in separate integer
and vector files, folds stack-pointer offsets into a running delta, eliminates register moves, and keeps map
snapshots and a rename history so that it can recover from a mispredict or an exception. It is one flat block,
`garda_ren`, on ASAP7 at 0.85 GHz (`core_clk`), with a register port on its own 100 MHz clock (`cfg_clk`), about
95,000 cells and 16 register-file macros.

<img src="doc/layout_cts.png" alt="layout after the clock tree" width="120">

The picture shows run r07 (commit 55d950b) after the clock tree: two macro columns, checkpoints above history, with
the west column mirrored to face the core, the decoder's pins on the north edge and the renamed groups leaving south.
The placed design of the current RTL (run r16, commit a5504bb) is `doc/layout_place.png`, drawn the same way.

## Status

The design is **not signed off**. The best routed database is run r10: the RTL of commit 8402982 (94,529
synthesized cells with the 16 macros, die 96.336 x 371.52 um, core at 47% utilization), placed, clocked and routed
with the flow of that commit, and judged by a whole `signoff` run in both modes at SS, TT and FF with the
configuration of eed6795. Since then the RTL has changed for timing (commit a5504bb, placed, clocked and globally
routed as run r16, not yet through detailed routing), the grid has changed (dae84fc, in r16) and the flow has a repair stage on the
routed database (`make eco`, run r15 on r07's block). Every figure names its run (see `runs/`) and
commit.

| target | specification | measured | run, commit |
|---|---|---|---|
| signoff, whole run | SIGNOFF PASS | open in ir, slack, clocks and electrical (below); 23 checks passed, `lock` not made (the run's worktree sat outside the project's folder); the run wrote `runs/signoff.csv` | r10, 8402982, configuration of eed6795 |
| clock, placed | setup WNS at SS at least -59 ps (5% of 1.176 ns) | -65 ps, TNS -0.91 ns (r07); -132 ps, TNS -8.88 ns (r10); -109 ps, TNS -16.86 ns (current RTL); **missed** | r07, 55d950b; r10, 8402982; r16, a5504bb |
| clock, after the tree | no setup or hold violation at SS and FF | setup -61 ps (43 endpoints), hold +14 ps at FF with 4,894 hold buffers (r10); setup -90 ps (19 endpoints, the queue-entry clock-gate enables), hold +14.6 ps with 3,139 hold buffers (current RTL); placement parasitics | r10, 8402982; r16, a5504bb |
| clock, global route | as above | setup -9.35 ps, TNS -24.7 ps at SS, hold -1.05 ps at FF, no slew violation, 0 overflow at 41.4% (r10); setup -93.4 ps, TNS -2.93 ns, all 19 endpoints queue-entry clock-gate enables, no slew violation, 0 overflow at 46.5% (current RTL) | r10, 8402982; r16, a5504bb |
| clock, routed | as above | signoff: setup -77.9 ps at SS (756 endpoints, 22.9 ns), TT and FF pass; hold -12.8 ps at FF (73 endpoints), TT and SS pass; **missed** | r10, 8402982 |
| clock tree | skew and slew per signoff, skew and insertion reported per corner | signoff: port skew 66, 69 and 68 ps at SS, TT and FF against 58.8, clock slew 150 ps at TT against 60 (39 pins, one leaf of retire registers); `scripts/clock_report.py` on the final database: registers 539 to 666 ps at SS (skew 126), 376 to 497 at TT, 282 to 398 at FF, register files 602 to 651 at SS; **missed** | r10, 8402982 |
| slew | 320 ps | signoff: 131 pins over at SS, up to 369 ps; **missed** | r10, 8402982 |
| IR drop | 2.5% per rail, 1.0 mW per 64x64 and 1.4 mW per 128x64 macro | signoff: 2.58% on VDD, 3.06% on VSS, grid before dae84fc, each register file at 5.7 to 6.1 mW (see below); **missed** | r10, 8402982 |
| power | from the bench's workload | 125.6 mW at TT | r10, 8402982 |
| routing, DRC, LVS | signals M2 to M7, supplies to M9, no violation | signoff: routing, DRC and LVS pass (LVS as a trace of metal and vias), 1.175 m of wire; the router ended with no marker after 15 passes | r10, 8402982 |
| throughput | 6.0 slots per cycle (the locked goal) | 6.0 (bench run workload) | signoff bench, a5504bb |
| latency | at most 5 cycles pin to pin in every stream, 3 from redirect to resume | asserted for every micro-op in every bench run, with the backlog rule checked at the pins | signoff bench, a5504bb |
| cells | about 50,000 | 95,420 at NUM_PREGS 256 (r07), 94,529 (r10), 95,561 (current RTL) | r07, 55d950b; r10, 8402982; r16, a5504bb |
| utilization | 47% at the floorplan | 49% placed (r10 and r16) | r10, 8402982; r16, a5504bb |
| SLVT share | at most 28% of instances | 12.1% of the final database's 108,454 instances (r10); 11.4% placed (r16) | r10, 8402982; r16, a5504bb |
| mutants | 26 of 30, 14 of 20 in control | passes: 27 of 30 and 20 of 20 in control | signoff mutants, a5504bb |
| coverage | 90% of lines and branches | passes, 100% of lines and branches | signoff coverage, a5504bb |
| estimate RC | wire capacitance per layer within 5% of extraction, slack within 30 ps at 90% of the 1,000 worst setup endpoints | platform RC: M2 to M7 7.6 to 26.1% under the extraction, 18.5% of the endpoints within 30 ps (estimated WNS -21.9 ps against -77.9 ps); **missed**. The extracted values in `flow/estimate_rc.tcl`, which the flow does not read yet, give 94.4% (`runs/r10_correlation.rst`) | r10, 8402982 |
| stage margins | each stage's setup WNS within its margin of signoff's on the final run | placement -54 ps from signoff (margin 190), clock tree +16 (190), global route +69 (100); passes, but the margins are the largest distances of r07 and r10, so r10 passes by construction | r10, 8402982 |
| floorplan and scan | strip of about 4:1, macro columns, pins by edge, 8 chains | 3.9:1; `scripts/check_floorplan.py` passes on the final database; chains 0 to 5 of 956, 6 of 951 and 7 of 33 flops shift as stitched in `scripts/scan_shift.py` on the final database | r10, 8402982 |

### Best routed database

Run r10 was routed at 8 threads in 2 hours 16 minutes and 15 router passes, to no marker. Against r07, the first
full pass of the frozen RTL (55d950b), the whole signoff run gives (`runs/r10_second_pass.rst`):

- slack: setup at SS -77.9 ps where r07 had -251 ps, in the map update loop from `align.group_src_index`; global
  routing had estimated -9.35 ps there. Hold at FF -12.8 ps where r07 had -45 ps, since r10 was not
  put through the repair stage on the routed database. TT and FF setup and TT and SS hold pass.
- clocks: port skew 66 to 69 ps against 58.8, and clock slew 150 ps against 60 at TT, on one leaf of retire
  record registers. r07 had 75 ps and 172 ps from register files on register leaves, which now have clock
  buffers of their own.
- electrical: 131 pins over the slew limit at SS, the worst at `align.group_disp`, whose select moved to S2 in
  a5504bb.
- ir: 2.58% on VDD and 3.06% on VSS at an east-column register file, with the old grid. signoff adds the locked
  1.0 or 1.4 mW to each register file's own Liberty power of 4.7 mW, so each draws 5.7 to 6.1 mW where the
  specification takes 1.0 and 1.4 mW. That limit is listed as pending, and the grid is changed anyway (dae84fc;
  run r11 took the flow's own drop estimate from 2.77% to 2.03% on VDD and from 3.27% to 1.96% on VSS).

The project's scripts on the same final database pass: scan shift, clock report, SLVT share and
`scripts/check_floorplan.py`. A repair stage on the routed database, `make eco` between `make route` and `make
final` (run r15), took r07's routed block from -45 to +10 ps of hold at FF with 1,462 hold buffers, setup at SS
from -251 to -189 ps (worst endpoint only) and slew misses from 157 to 16 pins, and the router left no violation
on the 2,868 nets it routed again after five passes. The stage took 91 minutes at 4 threads and 18 GB. r14's
attempt had extracted the block in the session that routed it, and the router read the rewritten wires as open.
r10 has not been through it, so its hold is still unrepaired after routing.

<img src="doc/layout_final.png" alt="routed layout" width="120">

The routed layout of run r10, drawn by `flow/image.tcl` from `6_final.odb` without the supply nets and scaled to
half size.

Open items stand in `signoff/pending` with their figures. Known weaknesses and open work:

- Placement misses by 50 ps in run r16 (commit a5504bb). The three path families that r10 missed by (the
  redirect pins into `dec_ready` and the output register, the window select into the S1 displacement and payload,
  and the parity tree of the history record) are gone. What is left is the map update loop and the history write
  data, both from the S1 register `group_src_index` through the dependence compare, with two or three wires of 80
  to 93 ps each across the strip (`runs/r16_placement.rst`). A write stage for the history record after S2 and a
  placement guide that keeps the maps, free lists and dependence logic together are the next steps; neither has
  been tried.
- The clock gates sit on a short tree of their own, about 100 to 300 ps ahead of the registers behind them, and
  on r09's database the queue-entry enables from `dec_uop_valid` carried about 736 ps of logic after the 470 ps
  input delay. Splitting the gates by location (run r12) made setup worse and was not taken. After r16's clock
  tree and global routing these enables are the only endpoints left (-93 ps, 19 endpoints). The gate's clock pin
  is reached at 309 ps, while the registers behind it are clocked at about 525 ps and the mean is 588 ps, because
  the tree builder puts the balancing delay below the gates. An enable from flops only (the entries the tail can reach, the pins choosing the data through a hold
  mux) is on branch `rtl-entry-gate` (9fcdfdd: bench, four-state run and mutants pass; about 1,600 more cells in
  the aligner; not placed and not merged), and a tree with that delay above the gates is the other way
  (`runs/r16_placement.rst`).
- The design is well over the planned 50,000 cells at every allowed size (runs r02, r07), so the outline is
  larger than the plan's estimate of 78 x 312 um.
- `make ci` took 99 minutes in CI on commit eed6795 (90 on 84ae8fc), against an aim of 20; placement is most of it.
- Mutant survivors. Three are argued: the register-port reset synchronizer's second stage on the falling edge (the
  first answer after a `cfg_rst_n` reset can come a cycle sooner, which the specification leaves free);
  `int_elim.pending_release[4]` stuck at 0 (no legal stimulus releases a tag more often than the table holds
  references while an add is pending); and `int_above[5]` of slot 3 in `ren_depend.v` (slot 3 has at most three
  earlier candidates). A fourth, `ren_freelist.v:227` (`take_count != 0` stuck at 0, in a control draw of the
  trial RTL's run r13), is now caught by the resources run. It sends the lane start back to lane 0 after each
  cycle without a take, so groups offered one at a time drain the low shares first, and a group of six then waits
  with eight integer tags free where the lanes in turn leave one in every share.
- The whole mutation check passes on a5504bb (27 of 30, 20 of 20 in control, the three argued survivors above),
  run with `signoff run --only mutants` before that commit landed.
- The bench never sends a redirect in cycle 1 of an exception's recovery. The in-flight mask (e1a8ccb) was
  checked there only by a k-induction proof of `ren_history` alone, which is not part of the repository.
- The repair stage on the routed database left 16 pins over the slew limit on r07, 11 of them on one net that its
  slew repair did not touch, and signoff has not judged its result. Its stops on router violations and unrouted
  nets were seen failing on a small block only.
- The flow's global-route report of r10 read -9.35 ps where a session of its own on the same database, with the
  same estimate, reads -21.9 ps; the 12.6 ps between them is not traced (`runs/r10_correlation.rst`).

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it signs the design off.
It also needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7 platform,
Yosys, Verilator, Icarus Verilog and KLayout, as installed on the build machine.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the four-state run, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan, SLVT and scan shift checks and the bad-input checks |
| `make bench` | `signoff` lock, design and bench checks |
| `make place` | synthesis, floorplan and placement in `build/flow/`; a stage reruns only when its inputs' content changes |
| `make cts`, `make route`, `make eco`, `make final` | the clock tree, routing, the repair of the extracted routed block, and fill, final views and GDS, in `build/flow/` |
| `make signoff` | the flow to GDS, the whole `signoff` run and the project's own scripts on the final database |
| `make correlation` | the estimate RC against the signoff run's extraction, and each stage's setup WNS against signoff's (`scripts/correlate_rc`, `scripts/stage_margins`) |

`build/` may be a link to a cache folder. CI runs `.ci/run`, which calls `make ci`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file, macros, clock gates and synchronizers behind wrappers |
| `models/` | models of the register-file macros, written from their LEF pins |
| `tb/` | the reference model, the self-checking testbench and the four-state run |
| `constraints/` | SDC for the modes `func` and `scan_shift` |
| `flow/` | the ORFS design configuration and this block's Tcl library |
| `scripts/` | project checks and the CI driver |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | the bad inputs that each project check must fail on |
