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
utilization), and its first full pass is run r07 with the flow of commit 1f33059: placement, scan, clock tree and
routing and the GDS are done, and the state of the whole signoff run is given under "First full pass" below. Changes after the freeze carry the reason in their commit message. Every figure names its run
(see `runs/`) and commit.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, placed | setup WNS at SS at least -59 ps (5% of 1.176 ns) | -65 ps, TNS -0.91 ns, 55 endpoints; **missed by 6 ps** | r07, 55d950b |
| clock, after the tree | no setup or hold violation at SS and FF | setup -61 ps (10 endpoints), hold +14 ps at FF, placement parasitics | r07, 55d950b |
| clock, global route | as above | setup -154 ps, TNS -90.6 ns (no repair at this stage) | r07, 55d950b |
| clock, routed | as above | flow's final report on extracted parasitics: setup -251 ps, TNS -155 ns at SS, hold -46 ps at FF; **missed** | r07, 55d950b |
| skew and insertion | reported per corner | core_clk registers 465 to 604 ps at SS (skew 139), 252 to 361 at FF (skew 109); register files 558 to 601 at SS | r07, 55d950b, `scripts/clock_report.py` |
| throughput | 6.0 slots per cycle (the locked goal) | 6.0 (bench run workload) | signoff bench, e55596a |
| latency | at most 5 cycles pin to pin in every stream, 3 from redirect to resume | asserted for every micro-op in every bench run, with the backlog rule checked at the pins | signoff bench, e55596a |
| cells | about 50,000 | 95,420 at NUM_PREGS 256 (frozen RTL), 95,860 after the queue acceptance rule | r07, 55d950b; r09, d18618c |
| utilization | 47% at the floorplan | 46.9% at the floorplan, 48.3% placed, 50% after the tree | r07, 55d950b |
| SLVT share | at most 28% of instances | 13.5% of placed instances | r07, 55d950b |
| mutants | 26 of 30, 14 of 20 in control | passes; 26 of 30 and 19 of 20 caught at 6ccc2c2, two of the survivors tested since (see below) | signoff mutants, 6ccc2c2 |
| coverage | 90% of lines and branches | passes, 100% of lines and branches | signoff coverage, 6ccc2c2 |
| floorplan and scan | strip of about 4:1, macro columns, pins by edge, 8 chains | 3.9:1, `scripts/check_floorplan.py` passes; chains 0 to 5 of 951, 6 of 946 and 7 of 33 flops shift as stitched in `scripts/scan_shift.py` on the clock-tree database | r07, 55d950b |
| routing layers | signals M2 to M7, supplies to M9 | routed on M2 to M7 with no marker from the router, 1.305 m of wire | r07, 55d950b |
| IR drop | 2.5% per rail | flow's own estimate 2.94% on VDD and 3.49% on VSS (vectorless power, not signoff's workload); **missed** | r07, 55d950b |

### First full pass

Run r07 took the frozen RTL through synthesis, floorplan, scan, placement, the clock tree, and global and detailed
routing with `make final` at 8 threads. Detailed routing ended with no marker: 65,907 after its first pass, then
22,508, 21,105, 1,339, 193, 54, 38, 21, 21 and 0 (mostly end-of-line keep-out, shorts and spacing on M2 and M3 at
first), 1.305 m of wire on M2 to M7. Fill, the final database, netlist, SDC and SPEF (`6_final.*`) were written.
The GDS (`6_final.gds`, every macro and cell) followed. The flow's own final report on the extracted
database gives setup WNS -251 ps and TNS -155 ns at SS, hold -46 ps at FF, and a static drop of 2.94% on VDD and
3.49% on VSS from its own vectorless power estimate, against the 2.5% limit. A `signoff run --only
placement,macros,grid,routing,slack,clocks,electrical` on the final database (the frozen commit's configuration)
passed placement, macros and grid; its routing and timing checks were still running when work stopped, so
`signoff run` has not been run whole on a layout. The next session reruns `make final` (the stages rebuild from the committed flow) and then `make signoff`,
which runs the whole check and the project's scripts (scan shift, four-state run, SLVT share, floorplan, and skew
and insertion delay per corner).

<img src="doc/layout_final.png" alt="routed layout" width="120">

The routed layout of run r07, drawn by `flow/image.tcl` from `6_final.odb` without the supply nets and scaled to
half size.

Open items stand in `signoff/pending` with their figures. Known weaknesses and open work:

- Timing after the clock tree. The tree builder puts the 90 clock gates on a short tree of their own, so their
  clock pins sit about 300 ps ahead of the registers behind them, and the gate enables were the worst endpoints
  (-264 ps before repair). Repair brought setup to -61 ps on placement parasitics, but global-route parasitics
  give -154 ps, with 20 pins over the slew limit on long nets, because the repair at global route was left out of
  r07 for time (run r08, which had it, was stopped). The register files hang on the register tree's leaves and
  are within 45 ps of each other.
- The RTL after the freeze (d18618c, the queue acceptance rule and the register-port reset fix) places at
  -156 ps (run r09): the redirect pins' in-flight compare now feeds the look-ahead of `dec_ready`, and the
  elimination path into the map entries got longer. Commit 6ccc2c2 shortens the three worst paths of r09 (the
  redirect's in-flight test, the elimination room's tag select, the record's parity bit) with the behaviour
  unchanged at the pins, but it has not been placed yet.
- The design is well over the planned 50,000 cells at every allowed size (runs r02, r07), so the outline is
  larger than the plan's estimate of 78 x 312 um.
- `make ci` took 105 minutes on commit 6b4a1b7, against an aim of 20; placement is most of it.
- Mutants pass at 6ccc2c2 with five survivors of the 50 drawn. Three are argued: the register-port reset
  synchronizer's second stage on the falling edge (the first answer after a `cfg_rst_n` reset can come a cycle
  sooner, which the specification leaves free); `int_elim.pending_release[4]` stuck at 0 (no legal stimulus
  releases a tag more often than the table holds references while an add is pending); and `int_above[5]` of
  slot 3 in `ren_depend.v` (slot 3 has at most three earlier candidates). The two others, the lowest bit of the
  vector room compare and the in-flight test just below the ring head, got directed checks in e55596a, each seen
  failing with its mutant applied by hand; the whole mutation check has not been run on e55596a.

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
| `make cts`, `make route`, `make final` | the clock tree, routing, and fill, final views and GDS, in `build/flow/` |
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
