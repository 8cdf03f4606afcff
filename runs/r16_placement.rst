==========================================================
r16: the restructured S1 and S2, placed, routed and judged
==========================================================

Run r16 places the RTL of commit a5504bb with the flow of main at 4 threads (synthesis, floorplan with the grid of
dae84fc, scan, placement). It tests three RTL changes aimed at the worst path families of r10's placement, each
with its reason in its commit message:

* e1a8ccb keeps a 128-bit in-flight mask beside the history ring, so ``rdr_group`` selects one bit where synthesis
  had folded the ring compare into six MAJx2 carry cells.
* a5504bb ends that check in the recovery's cycle-1 flag. ``dec_ready`` is the look-ahead ready ORed with it, and
  the output register and skid are hidden from ``ren_valid`` in cycle 1 and cleared at its end.
* c38fa78 registers the six window entries' displacement, payload and stack-base flag unshifted in S1, with 15
  pick flops, and moves their sync-shift select into S2. The late S1 picks drove about 300 bits before.
* b3243d7 stores the parities of the history record's late fields (old and new tag, both deltas) in bits of their
  own, so bit 63 is formed from early fields only and no XOR tree follows the tag selects.

Synthesis gave 95,561 cells with the macros (r10: 94,529), and the placer reports 16,674 um2 at 49% utilization.
The SLVT share is 11.4%, and ``check_floorplan.py`` and ``scan_shift.py`` pass on the placed database.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - setup at SS, detailed placement
     - r10 (8402982)
     - r16 (a5504bb)
   * - WNS
     - -132 ps
     - -109 ps
   * - TNS
     - -8.88 ns
     - -16.86 ns
   * - endpoints below 0
     - 264
     - 496
   * - endpoints below -59 ps
     - 65
     - 65
   * - ``rdr_group`` to ``ready_flop``, ``skid_valid``, ``redirect_error``
     - -132, -118, -72 ps
     - none below 0
   * - ``window_control`` to ``group_disp``, ``group_payload``, ``group_stack_base``
     - -96, -93, -93 ps
     - none below 0
   * - history write data
     - -84 ps (bit 63)
     - -109 ps (bit 46, the old tag's parity)
   * - map update from ``group_src_index``
     - about -50 ps
     - -97 ps (423 endpoints below 0)

The three families that were aimed at are gone. What is left is the map update loop and the history write data,
both from the S1 register ``group_src_index`` through the dependence compare. Their paths now hold two or three
long wires of 80 to 93 ps each::

   align.group_src_index[17]  QN         88 ps
   BUFx6f, BUFx6f, BUFx2 (20 fF)        250 ps
   dependence compare and select        602 ps
   BUFx10 (24 fF), wire 130 ps slew     678 ps
   XNOR2 x3, NAND2, OA21, AND2, AO21    994 ps
   OA211, BUFx10 (24 fF), wire          1140 ps
   AO21 (rewrite mux)                   1199 ps
   history.slot[2] wdata_in[46]         -109.19 slack (VIOLATED)

The placer put the map tables against the north edge (mean y 322 um), the queue west of them (mean y 291 um), the
S1 register at y 212 um and the free lists at y 88 to 125 um, where r10 had the queue against the north edge and
the maps at y 288 um. The free lists' lane tags and the S1 register both feed the map update, so the loop now
spans about 200 um of the strip.

Clock tree
==========

The clock stage of main (register files on buffers of their own, the constraints read again against the tree)
took 1 hour 16 minutes at 4 threads, 54 minutes of it in repair. Before repair setup was -321 ps and hold -89 ps
(r10: -218 ps and -137 ps). After it::

   final |  22 removed | 1405 resized | 154 inserted | 8 cloned | WNS -89.963 | 19 endpoints | align.entry[1].gate.gate/ENA
   [INFO RSZ-0032] Inserted 3139 hold buffers.
   worst slack max -90.82
   worst slack min 14.55

The worst endpoints are now the queue-entry clock-gate enables, which take ``dec_uop_valid`` after its 470 ps
input delay and are checked against a gated clock that runs ahead of the registers. r10 had -61 ps with 43
endpoints and 4,894 hold buffers here.

Global routing
==============

Global routing at 6 threads, with the repair on global-route parasitics, took 1 hour 5 minutes. It found no
overflow at 46.5% of the resources (M3 67.7%, M5 60.7%; r10: 41.4%). Setup repair left 19 endpoints, and hold
repair needed 57 buffers::

   final |  28 removed | 749 resized | 179 inserted | 7 cloned | WNS -92.615 | 19 endpoints | align.entry[13].gate.gate/ENA
   global route report_wns        wns max -93.44
   global route report_tns        tns max -2933.69
   max slew violation count 0
   Design area 17431 um^2 51% utilization.

Every endpoint left is a queue-entry clock gate. Its enable comes from ``dec_uop_valid`` 470 ps after the mean
register clock, and only about 400 ps of logic follows, but the gate's own clock pin is reached at 309 ps
(late-derated capture edge) where the registers behind it are clocked at about 525 ps and the mean is 588 ps. The
tree builder put the gates right below a leaf and about 140 ps of buffers below them, so the enable loses over 200
ps to the gate's early clock. Repair cannot change that, which is why the figure stayed at -93 ps from the clock
tree on. The cure is either an enable that comes from flops only, or a tree whose delay for these gates stands
above them rather than below. The first is taken in bfbf99d (runs r22 and r23, ``r17_placement_closure.rst``).

The placement target of -59 ps was missed here; runs r17 to r23 (``r17_placement_closure.rst``) reach it.

Detailed routing and signoff
============================

The database was taken from ``5_1_grt.odb`` through detailed routing at 8 threads: 1 hour 56 minutes, 61,310
violations after the first pass, 908 after the fourth and none after the ninth, at 18.9 GB. The repair stage
(``make eco``) on the routed database was started: its repair ran, and its route stopped in the third pass with
DRT-1231 (no access point) on the scan input of an output register, ``out.out_data[428]``, which the repair had
not touched. The stage's retry did not fire, because the error that Tcl catches reads only ``DRT-1231``; the
stage now searches the router's own output for the pin (0c852c8, not yet run on a routed block). The block was
finished (fill, final views, GDS) from the detailed route without the repair, and the flow's final report reads
setup -137.46 ps and TNS -41.8 ns at SS.

The whole signoff run, from a worktree inside the project's folder at commit e93fec1 with ``-j 8 --record``, took
63 minutes. It wrote ``runs/signoff.csv`` and gives::

   SIGNOFF FAIL garda_ren (not signed off): 24 passed; failed: ir; open: slack, clocks, electrical

* ir fails only because the pending row for it no longer matches: the drop is 1.90% on VDD and 1.83% on VSS,
  within the 2.5% limit, with the grid of dae84fc. The row is removed.
* slack: setup -137 ps at SS, 795 of 15,315 endpoints and 42.4 ns in all, the worst from
  ``align.group_src_index[18]`` into ``int_map.entry[11]``: the map update loop that placement had at -97 ps.
  Hold -16.1 ps at FF, 51 endpoints, on scan-in pins (the repair stage did not run).
* clocks: port skew 67 ps at SS against 58.8 (117 of 2,686 port registers, the earliest a queue entry at 506 ps
  against a mean of 573 ps), and clock slew 98 ps at TT against 60 (18 pins, ``recover.settle_file``).
* electrical: 34 pins over the 320 ps slew limit at SS, the worst 369 ps (r10: 131 pins).
* ``make correlation`` on the same run: the stage margins pass (placement +28 ps from signoff, clock tree +47,
  global route +44), and the platform's estimate RC is 6.8 to 28.5% under the extraction on M2 to M5 and M7
  (M6 4.4%), with 22.9% of the 1,000 worst setup endpoints within 30 ps of their extracted slack (estimated WNS
  -92.9 ps against -137.5 ps), so ``correlate_rc`` fails as on r10.
* lock, design, bench, coverage, mutants, gatesim, equiv, structure, grid, crossings, macros, lvs, drc, routing,
  parasitics, corners, power (126.3 mW), constrained, exceptions, sdc, placement, size, rtl and goals pass.

The routed layout, drawn by ``flow/image.tcl`` from ``6_final.odb`` and scaled to half size, is
``doc/layout_final.png``. ``doc/layout_place.png`` now shows run r23.
