=======================================================
r17 to r24: placement density, the map loop, the window
=======================================================

Runs r17 to r23 place at 4 threads from the flow of main, each with the changes named below against run r16
(RTL a5504bb, placed at -109 ps). r17 and r18 change only the placer's settings and start from r16's floorplan
database, so their netlist is r16's. r19 to r23 change the RTL and run from synthesis. Slack is the flow's own
report after detailed placement (setup at SS, ideal clocks); the families and the units' places are read from a
session of their own on ``3_place.odb`` with the same estimate.

Placement settings (r17, r18)
=============================

r16's worst paths, in the map update loop, ran from the S1 register (y = 212 um) north to the map tables
(mean y = 322 um), south again to the dependence selects (y = 175 to 200 um) and north once more to the map's
write multiplexers, each trip of about 150 um costing 80 to 160 ps of wire and buffers. The placement density map
showed the whole strip filled evenly at about the target density of 0.578 (lower bound 0.46 plus
``PLACE_DENSITY_LB_ADDON`` 0.20), and the global placer's routability mode inflates cells wherever its
congestion estimate is high (4.4% of its tiles overflowed in r16's estimate). r17 and r18 test the two settings
one after the other.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - run
     - target density
     - routability mode
     - WNS / TNS
     - maps (mean y), worst family
   * - r16
     - 0.578
     - on
     - -109 ps / -16.86 ns
     - 322 um, history write data and map update from ``group_src_index``
   * - r17
     - 0.659
     - on
     - -112 ps / -26.48 ns
     - 311 to 314 um, the same families (483 endpoints below 0 in the maps)
   * - r18
     - 0.659
     - off
     - -65.5 ps / -3.19 ns
     - 290 to 296 um, one endpoint below -59 ps

A higher density alone (r17) did not bring the maps down; without the routability mode (r18) they came 30 um
south, beside the S1 register, and the map update family from ``group_src_index`` fell to -50 ps. A global
routing of r18's placed database alone (no repair, 2 threads, 11 minutes) found no overflow at 41.6% of the
resources (M3 60.2%, M5 54.5%), so the routability mode is not needed at this utilization.

r18's worst endpoint (-65.5 ps, 133 endpoints below 0 from it) is new: ``recover.redirect_kind`` selects between
the committed map and the snapshot for all 512 map entry bits, and the placer's buffering gave it a chain of seven
buffers (fanouts 28 to 80, about 100 ps each) along the maps. The other families left are the pins into the S1
delta loop (``dec_src_index`` to ``window_control``, -53 ps), the history write data (-52 ps) and the candidate
ranks from ``head_col`` (-50 ps).

RTL (r19 to r22)
================

Each of these runs synthesizes again, so its netlist differs from r16's in more than the change.

* f18d614 (r19, flow of r16): each map chooses its own write tags. An eliminated move of a file has its source
  in the same file, so its new tag is that map's own read of source 0, or the bypass tag from ``ren_depend`` when
  an earlier slot writes the register; only the compare results come from outside the map. Each map entry's
  parity is formed from its flops while the read select decodes, and each read port returns it beside the tag,
  so no XOR tree follows the read on the way to the history record's parity bits.
* 298be81 (in r21 to r23): the maps' restore selects take eight copies of the redirect kind, one for each 64
  entry bits. Each copy is a library flop behind ``ren_flop_copy``, because synthesis merges equal registers.
* r20 (flow of r16): f18d614 merged with the queue-entry gates of 9fcdfdd (a branch that main does not hold),
  whose entries keep their value through a hold multiplexer unless their bank takes a slot.
* bfbf99d (r22): the six queue entries from the tail are clocked on every ready cycle from flops alone and take
  the pins' slots whether or not the group is accepted, with no hold multiplexer. This rested on the queue holding
  at most 11 micro-ops at the start of a cycle, which does not hold after a window held by a stalled S1 (see the
  last section); 5ac86b9 adds the missing condition.

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 14 12 26

   * - run
     - RTL, placement settings
     - cells
     - WNS / TNS
     - endpoints below 0 / below -59 ps
     - worst family
   * - r19
     - f18d614, r16's
     - 96,547
     - -210 ps / -16.76 ns
     - 341 / 108
     - S1 window select from ``head_col`` into ``group_window_disp``; ``group_src_index`` starts no path below
       -13 ps
   * - r20
     - f18d614 with 9fcdfdd, r16's
     - 98,581
     - -244 ps / -302.2 ns
     - 1,698 / 1,534
     - ``dec_uop_valid`` into the 1,530 entry hold multiplexers
   * - r21
     - b41f8e6 (298be81 and r18's settings)
     - 97,780
     - -92.7 ps / -2.14 ns
     - 131 / 5
     - ``head_col`` to ``group_dst_rank`` (8 endpoints); maps -34 ps, history -35 ps
   * - r22
     - bfbf99d, r18's settings
     - 97,593
     - -73.7 ps / -1.56 ns
     - 70 / 4
     - ``dec_uop_valid`` to ``tail_col`` and ``tail_row`` (4 endpoints); ``head_col`` to the candidate ranks -54 ps

The map update loop is closed by f18d614: in r19 the family from ``group_src_index`` that r16 missed by -97 ps
starts no path worse than -13 ps, and in r21 and r22 the maps and the history write data are at -34 to -36 ps. The
hold multiplexers of 9fcdfdd put the north pins onto 1,530 entry registers and were dropped; a run with them and
r18's settings (r20's RTL with 298be81) was stopped during synthesis for that reason and gave no figure.

What r21 and r22 miss by is the S1 aligner. The queue (mean y 334 um) now lies north of the maps (y 267 to 277 um)
and the S1 register (y 180 to 230 um), so the window read from the head crosses about 150 um. In r21 the head
column's select reaches the window through five buffers (246 ps, fanouts 9 to 74), and the read's output wire costs
122 ps more; r22's worst path adds the six north ``dec_uop_valid`` pins into the tail pointer, 470 ps after the
clock, with a 92 ps wire from the pins.

The window read and the tail (r23)
==================================

21cd11b reads the window through one-hot selects kept in flops: 18 flops select the row of each bank and 36 the
bank of each window slot. The 36 are six rotations of the head's one-hot column, one copy for each window slot
behind ``ren_flop_copy``, so each drives one slot's 85 bits rather than one register driving all 510. Their next
values are prepared from flops for every consumed count and picked by the late consume, as the head's are. The
tail is taken the same way: its next value is prepared for each count of arriving micro-ops and picked by the
pins' one-hot count (``arrive``, the valid slots being contiguous from slot 0), in place of a population count
and an add after the pins.

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 14 12 26

   * - run
     - RTL, placement settings
     - cells
     - WNS / TNS
     - endpoints below 0 / below -59 ps
     - worst family
   * - r23
     - 21cd11b, r18's settings
     - 93,315
     - -31.3 ps / -0.18 ns
     - 11 / 0
     - the pins into the S1 delta loop (``dec_src_valid`` to ``window_control``, 5 endpoints), then
       ``far_control`` -18 ps and ``redirect_valid`` -1 ps

r23 meets the placement target of -59 ps (5% of the period) with 28 ps to spare, at 48% utilization (16,228 um2
placed) and 93,315 cells, 2,246 fewer than r16: the one-hot read needs no decode of the head in each of the
510 window bits. Its worst path takes ``dec_src_valid[4]`` 470 ps after the clock through the explicit-RSP flag
and the sync decisions into the next window control, all within the aligner at y 160 to 320 um. The maps sit at
y 285 to 295 um, the S1 register at 190 to 223 um and the free lists at 124 to 126 um.

Before landing, the RTL of 21cd11b passed ``make bench`` (16 of 16, 6.0 slots per cycle), ``make xprop``, and
``signoff run --only lock,design,bench,coverage,mutants`` (coverage 100% of 883 lines and 323 branches; mutants
28 of 30 and 20 of 20 in control, the two survivors being the argued ones: ``int_elim.pending_release[4]`` stuck
at 0 and the register-port reset synchronizer's second stage on the falling edge).

Clock tree of r22
=================

r22 (bfbf99d) was taken through the clock stage of main at 4 threads (1 hour 29 minutes, 71 minutes of it in
repair). Before repair setup was -210 ps and hold -127 ps; after it::

   worst slack max -0.72
   worst slack min 11.88
   [INFO RSZ-0032] Inserted 4093 hold buffers.

r16 had -90.8 ps here, all at the queue-entry clock-gate enables, which bfbf99d drives from flops alone; no
queue-entry gate is among the endpoints that the repair worked on. The last endpoint the setup repair held was
the output register (``out.out_data[341]``, -0.28 ps); on the way, the S1 register's own gate
(``align.group_gate``, whose enable is the late load of S1) stood at -38 ps. The hold repair needed 4,093
buffers (r16: 3,139), the last on the scan input of a queue entry. The stage's own final report
(``4_cts_final.rpt``) reads -460 ps on ``dec_ready`` because it times the output against the SDC's external
delay without the tree's latency, which the clock stage's constraints take into account (``flow/clock_post.tcl``);
r16's report read -421 ps the same way.

Clock tree of r23
=================

r23 (21cd11b) went through the same clock stage (1 hour 5 minutes at 4 threads, 47 minutes of it in repair).
Before repair setup was -143 ps and hold -132 ps (a checkpoint macro's read enable); after it::

   final |      12 |     443 |      134 |      1 |    15 |    +0.1% |  -17.871 |  -132120.3 |      -17.9 |      1 | align.group_gate.gate/ENA
   [INFO RSZ-0032] Inserted 3335 hold buffers.
   worst slack max -17.72
   worst slack min 12.16

One endpoint is left, the S1 register's clock gate, whose enable is the late load of S1 (the skid, the lane and
snapshot counts and the recovery flag decide whether S2 advances), checked against a gate clock that arrives ahead
of the registers behind it. No queue-entry gate appears in either repair's log.

The queue bound and run r24
===========================

A white-box probe of the bench (the queue count sampled at every clock outside reset, which signoff's design
check refuses to keep in the bench because the bench must not reach inside the design) found the count above 11
in five of the twelve runs: up to 17 in the backpressure, mispredict, exception, resources and register-port
runs, mostly while ``dec_ready`` was low after S1 had held its window, and in three samples at 12, 14 and 15
while ``dec_ready`` was high, which were not settled as flush cycles or not. The model compare found no error in
any run. The specification's statement that the queue holds at most 11 micro-ops at the start of a cycle is true
only while S1 takes a window every cycle, so the free-entry clocking of bfbf99d could in principle overwrite a
held micro-op. 5ac86b9 opens an entry's gate only while the entry holds no micro-op (its place from the tail plus
the count, taken as zero in a flush cycle, below 18), from flops only. ``make bench`` (16 of 16) and ``make
xprop`` pass on it.

Global routing of r22
=====================

r22's clock-tree database was globally routed at 4 threads (54 minutes). The router's 30 extra iterations left
19 overflows, one track over on each edge, in two tiles of M4 to M7 at x = 45.6 um, y = 240.5 to 242.8 um, beside
the maps and the S1 register, and the stage stopped there with GRT-0116 before its timing repair::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              853208        296804           34.79%             1 /  0 /  7
   M5              864359        404753           46.83%             0 /  1 /  6
   Total          4908535       1970618           40.15%             2 /  2 / 19

r18's placed database alone had routed with no overflow, so the 4,093 hold buffers and the clock tree added
there tipped two tiles over. The placement settings of b41f8e6 therefore still need the densest tiles thinned
(cell padding or a partial blockage there) before a full route; r23's global route was still running at the stop.

r24 places 5ac86b9, the RTL of main, with r18's settings: 94,093 cells, 16,459 um2 at 49% utilization, setup
-50.2 ps and TNS -0.79 ns at SS after detailed placement, within the target of -59 ps but 19 ps behind r23. Its
SLVT share is 11.2%. r23's global route after its clock tree ran at the same time and stopped like r22's, on 70
overflows (44.2% of the resources, M4 25 and M5 17 of them).
