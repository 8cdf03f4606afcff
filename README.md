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
The picture of the placed design of run r05 is `doc/layout_place.png`.

## Status

The design is **not signed off**. The RTL froze at commit 55d950b (95,420 synthesized cells with the 16 macros,
12,284 um2 of placed standard cells, die 96.336 x 371.52 um, core 2.16 to 94.176 x 2.16 to 369.36 um at 47%
utilization), and its first full pass is run r07 with the flow of commit 1f33059, judged by a whole `signoff` run
in both modes at SS, TT and FF. The RTL changed after the freeze for the queue acceptance rule and the register-port
reset of the second review, and for the timing fixes of 6ccc2c2, each with its reason in the commit message. That
RTL (commit 8402982) has been through the clock tree and global routing (run r10), within 10 ps of setup and 2 ps
of hold, but not through detailed routing. Every figure names its run (see `runs/`) and commit.

| target | specification | measured | run, commit |
|---|---|---|---|
| signoff, whole run | SIGNOFF PASS | open in ir, slack, clocks and electrical (below); 24 checks passed, and the run wrote `runs/signoff.csv` | r07, 55d950b, configuration of 1f33059 |
| clock, placed | setup WNS at SS at least -59 ps (5% of 1.176 ns) | -65 ps, TNS -0.91 ns (frozen RTL); -132 ps, TNS -8.88 ns (current RTL); **missed** | r07, 55d950b; r10, 8402982 |
| clock, after the tree | no setup or hold violation at SS and FF | setup -61 ps (10 endpoints), hold +14 ps at FF with 4,094 hold buffers (frozen RTL); setup -61 ps, hold +14 ps with 4,894 hold buffers (current RTL); placement parasitics | r07, 55d950b; r10, 8402982 |
| clock, global route | as above | setup -9.35 ps, TNS -24.7 ps at SS, hold -1.05 ps at FF, no slew violation, 0 overflow at 41.4% (current RTL, repair at global route) | r10, 8402982 |
| clock, routed | as above | signoff: setup -251 ps at SS (2,074 endpoints), +81 ps at TT, +158 ps at FF; hold -45 ps at FF (259 endpoints), -23 ps at TT, -8 ps at SS; **missed** | r07, 55d950b |
| clock tree | skew and slew per signoff, skew and insertion reported per corner | current RTL after the tree, placement parasitics: registers 478 to 619 ps at SS (skew 141), 342 to 453 at TT, 264 to 362 at FF, register files 579 to 622 at SS (r10, 8402982); frozen RTL routed, signoff: port skew 75 ps at SS against 58.8, clock slew 172 ps at TT against 60; `scripts/clock_report.py` on the final database: registers 488 to 660 ps at SS (skew 171), 341 to 490 at TT, 257 to 391 at FF; register files 592 to 656 at SS; **missed** | r07, 55d950b |
| slew | 320 ps | signoff: 155 pins over at SS, up to 464 ps; **missed** | r07, 55d950b |
| IR drop | 2.5% per rail, 1.0 mW per 64x64 and 1.4 mW per 128x64 macro | signoff: 2.75% on VDD, 3.23% on VSS, with each register file at 5.7 to 6.1 mW (see below); **missed** | r07, 55d950b |
| power | from the bench's workload | 126.1 mW at TT, of which 93.7 mW in the register files | r07, 55d950b |
| routing, DRC, LVS | signals M2 to M7, supplies to M9, no violation | signoff: 0 routing violations, no open or short, 1.305 m of wire; DRC passed (76 of 380 windows); LVS passed as a trace of metal and vias | r07, 55d950b |
| throughput | 6.0 slots per cycle (the locked goal) | 6.0 (bench run workload) | signoff bench, 187264d |
| latency | at most 5 cycles pin to pin in every stream, 3 from redirect to resume | asserted for every micro-op in every bench run, with the backlog rule checked at the pins | signoff bench, 187264d |
| cells | about 50,000 | 95,420 at NUM_PREGS 256 (frozen RTL), 94,529 (current RTL) | r07, 55d950b; r10, 8402982 |
| utilization | 47% at the floorplan | 46.9% at the floorplan, 48.3% placed, 50.5% in the final database | r07, 55d950b |
| SLVT share | at most 28% of instances | 13.1% of the final database's instances | r07, 55d950b |
| mutants | 26 of 30, 14 of 20 in control | passes: 27 of 30 and 19 of 20 on a trial RTL with this bench; 26 of 30 and 19 of 20 at 6ccc2c2 | r13; signoff mutants, 6ccc2c2 |
| coverage | 90% of lines and branches | passes, 100% of lines and branches | signoff coverage, 6ccc2c2 and r07 |
| floorplan and scan | strip of about 4:1, macro columns, pins by edge, 8 chains | 3.9:1; `scripts/check_floorplan.py` passes on the final database except the reset-synchronizer count, which that RTL predates; chains 0 to 5 of 951, 6 of 946 and 7 of 33 flops shift as stitched in `scripts/scan_shift.py` on the final database | r07, 55d950b |

### First full pass

Run r07 took the frozen RTL through synthesis, floorplan, scan, placement, the clock tree, and global and detailed
routing with `make final` at 8 threads. Detailed routing ended with no marker after ten passes (65,907 after the
first), and the GDS holds every macro and cell. A whole `signoff run` (signoff 1.6d, 4 cores, 78 minutes) judged
its final database with the configuration of commit 1f33059. Every check ran, and apart from rows of that
commit's pending list that had nothing left to cover, it missed only these:

- slack: setup -251 ps at SS from a flop whose clock leaf also drives two register files (188 ps of clock slew),
  and hold at FF, TT and SS, since nothing repaired hold after routing.
- clocks: port skew 75 ps against 58.8 at SS and clock slew 172 ps against 60 at TT, from the same register-file
  clock pins on register leaves.
- electrical: 155 pins over the slew limit at SS on long nets, which the repair at global route would have buffered;
  it was left out of r07 for time.
- ir: 2.75% on VDD and 3.23% on VSS at the centre of an east-column register file. signoff adds the locked 1.0 or
  1.4 mW to each register file's own Liberty power of 4.7 mW, so each draws 5.7 to 6.1 mW where the specification
  takes 1.0 and 1.4 mW. That limit is listed as pending, and the grid is changed anyway (see below).
- record: `runs/signoff.csv` is written only by a whole run with `--record`. A second whole run of r07 with it
  (the pending list of 0c8f5c3 in place of that commit's) gave the same figures and wrote the file.

The project's scripts on the same final database: the scan shift passes on every chain, the clock report passes
(figures above), the SLVT share is 13.1%, and `scripts/check_floorplan.py` passes every check except the count of
asynchronous-reset flops, because that RTL predates the register-port reset's synchronizer.

Changes since r07, each judged on a trial or on r10 and not yet by a whole signoff run:

- each register file gets a clock buffer of its own fed from the net above its nearest leaf (8402982);
- the repair on global-route parasitics is back on (8402982); on r10 it took setup from -88 to -9 ps with no slew
  violation left;
- the grid has a VDD and VSS pair on M7 and on M9 over each register-file column (dae84fc; run r11 took the
  flow's own drop estimate from 2.77% to 2.03% on VDD and from 3.27% to 1.96% on VSS);
- a repair stage on the routed database, `make eco` between `make route` and `make final` (run r15, branch
  `flow-eco2`). On r07's routed block it took hold at FF from -45 to +10 ps with 1,462 hold buffers, setup at SS
  from -251 to -189 ps (worst endpoint only) and slew misses from 157 to 16 pins, and the router left no
  violation on the 2,868 nets it routed again after five passes. The stage took 91 minutes at 4 threads and 18 GB.
  r14's attempt had extracted the block in the session that routed it, and the router read the rewritten wires as
  open.

<img src="doc/layout_final.png" alt="routed layout" width="120">

The routed layout of run r07, drawn by `flow/image.tcl` from `6_final.odb` without the supply nets and scaled to
half size.

Open items stand in `signoff/pending` with their figures. Known weaknesses and open work:

- Placement of the current RTL misses by 73 ps (run r10). Its worst paths are the redirect pin's magnitude compare
  into the look-ahead of `dec_ready` and `out.skid_valid`, and the history write data's parity bit. A trial that
  replaced the compare with an in-flight mask (run r13, branch `rtl-pins`) moved the worst path to the parity bit
  and placed at -151 ps, so it was not merged.
- The clock gates sit on a short tree of their own, about 100 to 300 ps ahead of the registers behind them, and
  on r09's database the queue-entry enables from `dec_uop_valid` carried about 736 ps of logic after the 470 ps
  input delay. Splitting the gates by location (run r12) made setup worse and was not taken.
- The design is well over the planned 50,000 cells at every allowed size (runs r02, r07), so the outline is
  larger than the plan's estimate of 78 x 312 um.
- `make ci` took 90 minutes in CI on commit 84ae8fc, against an aim of 20; placement is most of it.
- Mutant survivors. Three are argued: the register-port reset synchronizer's second stage on the falling edge (the
  first answer after a `cfg_rst_n` reset can come a cycle sooner, which the specification leaves free);
  `int_elim.pending_release[4]` stuck at 0 (no legal stimulus releases a tag more often than the table holds
  references while an add is pending); and `int_above[5]` of slot 3 in `ren_depend.v` (slot 3 has at most three
  earlier candidates). One more has no test yet: `ren_freelist.v:227` (`take_count != 0` stuck at 0, in a
  control draw of the trial RTL's run r13). It may change only which free tag a lane takes, which the model checks
  only through tag conservation, and it has not been analysed.
- The whole mutation check has not been run on main's current commit; it ran on the trial RTL of r13 with the
  current bench.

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
