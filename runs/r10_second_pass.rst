======================================
r10 to r14: second pass and its trials
======================================

Run r10 takes the RTL of commit 8402982 (the queue acceptance rule, the register-port reset and the timing fixes of
6ccc2c2) through the flow of that commit at 8 threads. Runs r11 to r14 are trials on databases of r07, r09 and r10
that decided what went into the flow. Timing is at SS with 5% derate and 35 ps uncertainty, hold at FF with 8 ps.

r10: placement
==============

Synthesis gave 94,529 cells with the macros (r09: 95,860), and the placer reports 16,569 um2 of design area at 49%
utilization. Placed setup at SS is -132 ps, TNS -8.88 ns, against -156 ps and -44.6 ns for r09. The worst path is still the redirect pin into the look-ahead of ``dec_ready``::

   rdr_group[0] (in, 590 ps input delay)
   OR2x2, six MAJx2 (the magnitude compare of the redirect's group against the ring), AO21x1, ...
   align.ready_flop$_SDFF_PN0_/D          -132.28 slack (VIOLATED)

r10: clock tree
===============

The clock stage of commit 8402982 gives each register file a BUFx8 of its own, fed from the net above its nearest
register leaf (6.5 to 27.9 um away), in place of hanging its two clock pins on the leaf. With the constraints read
again against the tree, before repair, setup was -218 ps and hold -137 ps (r07: -264 and -132). The worst
endpoints were again the queue-entry and group clock-gate enables. Repair took 1 hour 52 minutes at 8 threads, most
of it in the setup pass over 1,211 endpoints::

   final |  65 removed | 2663 resized | 317 inserted | 19 cloned | WNS -60.005 | 43 endpoints
   [INFO RSZ-0032] Inserted 4894 hold buffers.
   worst slack max -61.49
   worst slack min 13.89

``scripts/clock_report.py`` on the clock-tree database (placement parasitics, no derate)::

   corner   clock     sinks      pins  earliest ps  latest ps  skew ps
   slow     core_clk  registers  6693  478.1        619.1      141.0
   slow     core_clk  macros     32    579.3        621.5      42.2
   fast     core_clk  registers  6693  263.9        361.8      97.9
   fast     core_clk  macros     32    302.2        328.8      26.6
   typical  core_clk  registers  6693  342.4        452.8      110.4
   typical  core_clk  macros     32    402.4        434.3      31.9

The register files now arrive with the registers' latest third, where r07's clock report on its final database had
them from 592 to 656 ps at SS with a register skew of 171 ps. ``scripts/scan_shift.py`` passes on the same
database (chains 0 to 5 of 956 flops, 6 of 951, 7 of 33).

r10: global routing
===================

Global routing of r10's clock-tree database at 6 threads, with the repair on global-route parasitics, found no
overflow at 41.4% of the resources (M3 58.3%, M5 46.9%; r07: 46.0%, 65.9% and 58.8%). Eight nets over the slew
limit got 14 buffers. On global-route parasitics, before timing repair, setup at SS was -88 ps with 580 endpoints,
against -154 ps for r07 without repair. The setup repair ended at::

   final | 12 removed | 1078 resized | 190 inserted | 13 cloned | WNS -7.997 | TNS -14.6 ps | 3 endpoints
   [INFO RSZ-0046] Found 618 endpoints with hold violations.

Hold repair then took FF to -1.05 ps (``rdr_snap[4]`` into ``recover.redirect_snap[4]``) with 13 hold buffers and
resizing, short of its 15 ps margin (RSZ-0064). The stage's own report on global-route parasitics::

   global route report_tns        tns max -24.74
   global route report_wns        wns max -9.35
   min path (FF)                  -1.05 slack (VIOLATED)
   max slew violation count 0
   Design area 17480 um^2 52% utilization.

The worst setup path runs from ``align.window_control[11]`` into ``align.ready_flop``. The whole stage took 1 hour
53 minutes, nearly all of it in the two repairs. With no overflow and setup within 10 ps this database was taken to
detailed routing.

r10: detailed routing and signoff
=================================

Detailed routing of r10's global-route database at 8 threads took 2 hours 16 minutes and 15 passes, from 65,349
violations after the first to none::

   65349 21564 20170 1407 441 168 94 65 53 27 15 10 5 5 0

Fill, the final report and the GDS followed with the flow of commit 8402982. The flow's final report gave setup
-77.88 ps at SS (TNS -22.4 ns) and hold -14.28 ps at FF, where global routing had estimated -9.35 ps and -1.05 ps.
Routing lost about 70 ps on the map update loop, the path family that global routing had left nearest to zero.

A whole ``signoff run`` (signoff 1.6d, 8 cores, ``--record``, 66 minutes) judged the final database with the
configuration of main at eed6795, which differs from 8402982 only in the grid script, the bench and the pending
list. 23 checks passed, and ``lock`` read not applicable because the run's worktree sat outside the project's
folder, so that check was not made. Open:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - r07 (55d950b)
     - r10 (8402982)
   * - setup, SS
     - -251 ps, 2,074 endpoints
     - -77.9 ps, 756 endpoints (22.9 ns in all)
   * - setup, TT and FF
     - +81 ps, +158 ps
     - pass
   * - hold, FF
     - -45 ps, 259 endpoints
     - -12.8 ps, 73 endpoints
   * - hold, TT and SS
     - -23 ps, -8 ps
     - pass
   * - port skew (limit 58.8 ps)
     - 75 ps at SS
     - 66, 69 and 68 ps at SS, TT and FF
   * - clock slew at TT (limit 60 ps)
     - 172 ps, 159 pins
     - 150 ps, 39 pins
   * - slew over 320 ps at SS
     - 155 pins, up to 464 ps
     - 131 pins, up to 369 ps
   * - IR drop, VDD and VSS
     - 2.75%, 3.23%
     - 2.58%, 3.06%
   * - power at TT
     - 126.1 mW
     - 125.6 mW

The worst setup path runs from ``align.group_src_index[1]`` into ``int_map.entry[11].speculative[3]``, the map
update loop. Hold at FF is left because r10 was not put through the repair stage on the routed database (run r15); the five paths the report shows end on
scan-in pins of S1 and retire registers. Port skew and clock slew come from one leaf of retire record registers
(``retire.record_dst_index[9]``, 150 ps of clock slew at TT, 66 ps later than the port registers' mean at SS).
The slew misses end at ``align.group_disp``, the end of the window select's long wires, which commit c38fa78
moved to S2. The drop is at the east column's register file ``ckpt.word[6]``, with the grid before dae84fc.

The project's scripts on the final database: ``scan_shift.py`` passes (chains 0 to 5 of 956 flops, 6 of 951, 7 of
33), ``clock_report.py`` passes (registers 539 to 666 ps at SS, skew 126; register files 602 to 651 ps),
``slvt_share.py`` gives 12.1% of 108,454 cells, and ``check_floorplan.py`` passes every check.

r11: power grid trials
======================

Signoff put the worst drop of r07 at the centre of the east column's register files, where no M7 strap ran. The
trials rebuilt the grid on r07's placed database with ``pdngen -ripup`` and the changed ``flow/pdn.tcl``, and ran
OpenROAD's ``analyze_power_grid`` fed over the M9 pins, with the flow's vectorless cell power and the register files
set by ``psm::set_inst_power``. The vectorless cell power is higher than the bench's, so only the differences
count. The base grid read 2.77% on VDD where signoff read 2.75%.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD, macros at 1.0 and 1.4 mW
     - VSS, macros at 1.0 and 1.4 mW
     - VDD, 6 mW a macro
   * - r07 (M7 pitch 19.44 um, M9 19.44 um)
     - 2.77%
     - 3.27%
     - 5.15%
   * - M7 pitch 9.72 um
     - 2.71%
     - 1.96%
     - not run
   * - M7 pitch 17.0 um
     - 2.23%
     - 2.44%
     - not run
   * - M7 17.0 um and M9 20.6 um from 5.34 um (commit dae84fc)
     - 2.03%
     - 1.96%
     - 3.47%

With register files drawing nothing, the base grid read 2.30%, so the cells' own share is large in this estimate.
The chosen grid puts a VDD and VSS pair on M7 and on M9 over the middle of each macro column. The floorplan stage
with it passes the flow's checks (every shape of VDD and VSS connected). Signoff has not judged it yet.

r12: clock gates split by location
==================================

The 92 clock gates sit on a short tree of their own, ahead of the registers behind them. A trial script split
every gate with more than 32 registers, or spread over more than 40 um, into copies at the centres of their
registers (24 gates became 247), on r09's placed database with the tree builder's settings of the flow. Before
timing repair, at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - tree as built
     - gates split
   * - gate clock ahead of its registers, median and worst
     - 97 ps, 278 ps
     - 99 ps, 116 ps
   * - register skew
     - 153 ps
     - 128 ps
   * - clock and delay buffers
     - 1,122 and 33
     - 1,438 and 59
   * - setup WNS and TNS
     - -377 ps, -162.3 ns
     - -428 ps, -183.7 ns
   * - hold WNS and TNS at FF
     - -149 ps, -13.7 ns
     - -103 ps, -10.2 ns

Setup got worse. The copies are balanced unevenly (several branches get no delay buffer, so groups of copies land 35
to 140 ps early), each queue-entry enable now reaches two to nine copies over about 130 um through three more
buffers, and that enable path is about 736 ps of logic after the 470 ps input delay of ``dec_uop_valid``, so a
perfectly timed gate would still miss by about 150 ps. About 95 ps of gate lead is the floor here: the gate's delay
and the two buffer levels that the tree builder puts behind every gate. The split was not taken into the flow. The
trial is on branch ``flow-icg``.

r13: RTL of the pin paths
=========================

A trial RTL on branch ``rtl-pins`` (commit b23b483) replaced the redirect's magnitude compare with an in-flight mask
of 128 flops in the history ring, selected by ``rdr_group``, and gave the incoming queue slots a single and-or in
the window control. Its bench passed, and its mutation check passed with one survivor more, for which a test of
stack offsets of 1 to 8 bytes was written (commit 187264d on main). Placed with the flow of r10 at 4 threads:

.. list-table::
   :header-rows: 1

   * - path
     - r10
     - r13
   * - WNS, TNS
     - -132.3 ps, -8.88 ns
     - -150.7 ps, -6.79 ns
   * - ``rdr_group`` to ``align.ready_flop``, ``out.skid_valid``
     - -132, -118
     - -116, -99
   * - ``rdr_group`` to ``out_valid``, history ``wen_in``
     - -56, -19
     - -66, -75
   * - worst ``dec_`` path (``window_control[35]``)
     - -51
     - +22
   * - ``group_src_index`` to history parity ``wdata_in[63]``
     - -84
     - -151

The 128-to-1 select is still seven levels deep, and each ``rdr_group`` bit now drives enough load to be buffered
three times, which slows its other users. The history parity path became the worst. The trial was not merged.

r14: repair on the routed database
==================================

A stage between routing and the final views (branch ``flow-eco``, commit c7f515a) reads the routed block,
extracts it with the platform's rules, repairs slew, hold and the worst setup path, relegalizes with unchanged cells
locked, removes the wires of every net whose pins changed and routes again. On r07's routed block at 8 threads::

   5_4_eco_before: setup slow wns -250.58 tns -155206.10, hold fast wns -44.97 tns -2608.88, slew 157 cap 0
   [INFO RSZ-0038] Inserted 30 buffers in 34 nets.
   [INFO RSZ-0032] Inserted 1547 hold buffers.
   eco: 6955 nets to route again
       Completing 20% with 0 violations.
       Completing 30% with 2415480 violations.

Setup reached -214 ps on the resizer's own estimate, which ran without parasitics (EST-0027), and a first attempt
at 4 threads ended before its routing did. The router's count at 30% of its first pass was a
hundred times r07's whole first pass, so the run was stopped, and the cause was not found. The stage is not in the
flow. Its stop on router violations has not been seen to fail on a bad input.
