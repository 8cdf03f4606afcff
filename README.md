# Garda-REN

Garda-REN is the register rename and stack-tracking unit of one core of an x86 server processor. Each cycle it
takes a decoded group of six micro-ops, maps their architectural registers to physical tags in separate integer
and vector files, folds stack-pointer offsets into a running delta, eliminates register moves, and keeps map
snapshots and a rename history so that it can recover from a mispredict or an exception. It is one flat block,
`garda_ren`, on ASAP7 at 0.85 GHz (`core_clk`), with a register port on its own 100 MHz clock (`cfg_clk`), about
95,000 cells and 16 register-file macros.

<img src="doc/layout_place.png" alt="placed layout" width="120">

The picture shows the placed design of run r05 (commit d18e99e): two macro columns, checkpoints above history, with the west
column mirrored to face the core, the decoder's pins on the north edge and the renamed groups leaving south.

## Status

The design is **not signed off**, and the placement target is not met: placed setup WNS at SS is -134 ps against
-59 ps (5% of the period). The design is placed at the target clock with scan flops, chains and clock gates in; the
clock tree, routing and GDS are the next step. What is closed and open is listed below; every figure names its run
(see `runs/`) and commit.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | core_clk 1.176 ns at SS, OCV 5%, 35 ps setup uncertainty | placed setup WNS -134 ps (target -59), TNS -2.3 ns; **missed** | r05, d18e99e |
| throughput | 6.0 slots per cycle (the locked goal) | 6.0 (bench run workload) | signoff bench, 6ea8d73 |
| latency | at most 5 cycles pin to pin, 3 from redirect to resume | asserted in every bench run | signoff bench, 6ea8d73 |
| cells | about 50,000 | 95,097 at NUM_PREGS 256 after the timing changes; 84,823 at 256, 92,077 at 320, 95,382 at 384 before them | r05, d18e99e; r02, b9a509e |
| utilization | 47% at the floorplan | 47% at the floorplan, 48% after global placement (die 95.9 x 371.5 um) | r05, d18e99e |
| SLVT share | at most 28% of instances | 15.7% of placed instances | r05, d18e99e |
| mutants | 26 of 30, 14 of 20 in control | passes; 3 survivors of 30 | signoff mutants, 6ea8d73 |
| coverage | 90% of lines and branches | passes (100% and 100% at 75bf2ea) | signoff coverage, 6ea8d73 |
| floorplan and scan | strip of about 4:1, macro columns, pins by edge, 8 chains | 3.9:1, every check of `scripts/check_floorplan.py` passes, chains 0 to 6 of 946 to 951 flops on core_clk and chain 7 of 33 on cfg_clk | r05, d18e99e |
| routing layers | signals M2 to M7, supplies to M9 | set in the flow, checked on the placed design's settings | r05, d18e99e |
| IR drop | 2.5% per rail | not measured yet (no routed database) | |
| hold at FF | no violation | not measured yet (no clock tree) | |

Open items stand in `signoff/pending` with their figures. Known weaknesses and open work:

- Placed setup WNS is -134 ps (r05). The worst path runs from the `dec_uop_valid` pins to the register of
  `dec_ready`, where synthesis folds the prepared per-count values back into an adder; the next path, `rdr_snap`
  to a checkpoint macro's read address, is at -30 ps. The record of r05 gives the next steps.
- The scan enable net reaches 6,778 scan flops unbuffered after placement (slew violations), because the
  functional SDC holds `scan_en` at 0 and repair skips a constant net. It needs a buffer tree before the clock tree.
- The design is well over the planned 50,000 cells at every allowed size (runs r02 and r05), so the outline is
  larger than the plan's estimate of 78 x 312 um.
- The RTL of the last commit, 6ea8d73, is three timing changes past r05 and places worse: -271 ps and -75.2 ns
  in run r06, with the worst path through the aligner's window select. r05 (d18e99e) stays the best placement;
  the record of r06 says what to try next.
- `make ci` took about 82 minutes on a clean checkout of commit c6d2c02 (placement alone 59), against an aim of 20.
- No whole `signoff` run has judged a routed database, since none exists yet; a whole run with the layout files
  missing showed every layout and timing check open as listed and bench, coverage, design and lock passing.
- Mutants pass at 6ea8d73 with three survivors of 30 (the bar is 26): the register-port reset synchronizer's
  second stage on the falling edge, whose only visible change is that the first answer after a `cfg_rst_n` reset
  can come one cycle sooner, which the specification leaves free; `int_elim.pending_release[4]` stuck at 0 in
  `ren_elim.v`; and a lane-order compare in `ren_freelist.v`. The last two came with the timing changes and
  still need a better test.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it signs the design off.
It also needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7 platform,
Yosys, Verilator, Icarus Verilog and KLayout, as installed on the build machine.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the four-state run, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan, SLVT and bad-input checks |
| `make bench` | `signoff` lock, design and bench checks |
| `make place` | synthesis, floorplan and placement in `build/flow/`; a stage reruns only when its inputs' content changes |
| `make signoff` | the whole `signoff` run (needs the routed database, not built yet) |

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
