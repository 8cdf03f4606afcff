====================================================
r25 and r26: main's RTL on the fitted RC, clock tree
====================================================

Run r25 builds main's RTL (last RTL change 3926751) from synthesis with the flow of 746315e at 8 threads. It is
the first run in which every pre-route stage reads this block's fitted layer RC (``flow/layer_parasitics.tcl``,
from the values in ``flow/estimate_rc.tcl``), and in which repair aims at slews 15% under the 320 ps limit. Runs
r26a to r26c build the clock tree alone, without timing repair, on r25's placed database, each in a session of
its own at 4 threads.

Placement on the fitted RC
==========================

Synthesis gave 93,568 cells (15,208 um2 of cells), and the core sized from it is 96.336 by 371.52 um
(35,790 um2, under the outline goal of 36,000 um2). The placer reports 16,521 um2 at 49% utilization. The
placement report, written again on the fitted RC after the detailed placement step, reads::

   worst slack max -113.23
   tns max -9352.88

r24 placed the same RTL at -50.2 ps on the platform's RC. The fitted values add 14% to the signal wire
capacitance of the placement estimate (0.198 against 0.173 fF/um), and the placer, timing-driven on them, gave a
different placement, so the two figures differ by more than the RC alone. The placement target of -59 ps is not
met. The failing endpoints fall into these families (setup at SS, ideal clocks)::

   count  worst ps  start -> end
       1    -113.2  rdr_group -> recover.redirect_error/D
      26     -97.1  history.reclaim -> history.slot.memory/raddr_in
      36     -62.0  history.history_tail -> align.bank_select_copy/D
      32     -61.8  history.history_tail -> vec_map.entry.speculative/D
       6     -63.4  rdr_valid -> history.slot.memory/wen_in
       5     -54.9  dec_src_index -> align.window_control/D
      55     -34.0  history.history_tail -> int_map.entry.speculative/D

The ``rdr_group`` path selects one bit of the 128-bit in-flight mask by the pins, which synthesis maps to a chain
of nine two-level cells after the 590 ps input delay. ``history_tail`` selects the reclaim mark of the ring's
tail (``history_can_alloc``) through a similar 128-to-1 chain of about 360 ps, after which the stall reaches the
S1 register, the maps and the free lists across the strip. The reclaim walk's address is a priority encode of
128 marks behind a 128-bit OR. These are RTL causes, and the fixes belong there.

RTL fixes and run r27
=====================

Three RTL changes take the families above at their cause (commits 76a29cd, 4afd66a, cd714c2, merged at 33fb75f):

* The history tail's reclaim mark is selected a cycle ahead, for the tail as it stays, moves on or is cut, and
  held in a flop, so the stall of S2 starts from a register.
* The reclaim walk encodes the marks ahead of the walk and all marks side by side, and decodes the visited entry
  from its address, in place of the 128-bit OR and priority encode in series.
* The redirect's in-flight select ends in a flop of its own, and the redirect and its error are formed in cycle 1.

Run r27 placed cd714c2 at 4 threads with the flow of r25 (synthesis 93,903 cells, 16,455 um2 at 49%). On the
fitted RC its placement report reads -67.49 ps, TNS -1.98 ns. Every family of r25 is gone, and the worst left
are these::

   count  worst ps  start -> end
      24     -67.5  align.group_dst_file -> history.slot.memory/wdata_in
      18     -44.0  align.group_dst_file -> out.out_data/D
      25     -24.4  align.group_dst_file -> int_map.entry.speculative/D
      19     -22.8  recover.redirect_kind -> int_map.entry.speculative/D
      17     -22.1  align.group_dst_file -> vec_map.entry.speculative/D
       4     -26.1  dec_dst_valid -> align.window_control/D

The target of -59 ps is missed by 8.5 ps, now from the S1 register's destination file bits, which select the
integer or vector free list's tag for the history record, the output and the maps. r27 is not clocked. Its RTL
lacks 1da8a88 (the exception rewrite), which main holds beside it.

The history record's late fields reached the macro's write data through the select between the record and the
rewritten word. A rewrite writes bits 0 and 63 only, so a180797 takes bits 1 to 62 straight from the record.
Run r28 placed a180797 the same way (93,234 cells, 16,388 um2 at 49%)::

   worst slack max -59.74
   tns max -428.03

   count  worst ps  start -> end
       2     -59.7  dec_src_valid -> align.window_control/D
       4     -47.4  dec_src_index -> align.window_control/D
       4     -34.8  dec_src_index -> align.far_control/D
       1     -25.7  vec_elim.room -> vec_elim.room/D
      10     -19.5  recover.redirect_kind -> vec_map.entry.speculative/D

The destination-file family is gone, and the target is missed by 0.74 ps on two paths from the north pins into
the window control, after their 470 ps input delay. r28 is not clocked.

Global route of the placed database
===================================

A global route of ``3_place.odb`` alone, in a session of its own at 4 threads with the flow's layer adjustment of
0.25 and 30 congestion iterations, stopped with GRT-0116 after about two hours::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              841985        336027           39.91%             2 /  0 /  7
   M3             1101391        700226           63.58%             0 /  1 /  1
   M4              840886        291428           34.66%             1 /  0 / 10
   M6              583904        139364           23.87%             2 /  0 /  5
   Total          4827657       2155057           44.64%             5 /  1 / 23

The first report (iteration 5) had 643 overflows in 514 tiles, most of them in a band from y = 240 to 260 um at
x = 50 and 85 um, and the 21 tiles left at the end all lie in one column of tiles at x = 50.7 um, from y = 235 to
263 um, with horizontal overflow. The nets there are mostly the placer's repair buffers and the integer map's
snapshot bus to the west checkpoint macros (``ckpt.snapshot_map_int``). This is the hotspot that r22 and r23 met
after the tree (x = 45.6 um, y = 240 um), now present before it. r18's placed database had routed with no
overflow at 41.6% on the platform's RC. The RTL fixes of the families above shorten the stall nets that those
buffers carry; what remains is for the placement (a lower density over that band) and is not yet tried.

Clock tree trials
=================

Each trial runs ``flow/clock_pre.tcl``, the tree builder with the flow's ``CTS_ARGS``, a detailed placement and
the register-file clock hook-up of ``flow/clock_post.tcl``, then reads the constraints against the tree and
reports before any repair.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - before repair, SS setup and FF hold
     - r26a: gates split
     - r26b: register-file clocks moved up
     - r26c: as taken
   * - clock gates
     - 335 (245 copies)
     - 90
     - 90
   * - setup WNS / TNS
     - -820 ps / -168.8 ns
     - -289 ps / -123.6 ns
     - -241 ps
   * - setup endpoints below 0
     - 2,617
     - 2,261
     - 1,713
   * - hold WNS / TNS
     - -129 ps / -10.4 ns
     - -146 ps / -11.0 ns
     - -106 ps
   * - hold endpoints below 0
     - 646
     - 538
     - 514

r26a copied every clock gate with more than 20 registers, each copy clocking one group of nearby registers, to
clock the S1 register's gate (``align.group_gate``) later. The builder put the 335 gates on a tree five levels
deep, where the 90 gates of r26b and r26c had three, and the gates' enables lost more than they gained. Run r12
had found the same on r09's placement (-428 against -377 ps), so the split is not taken.

r26b moved each register file's read and write clock buffer up the register tree, one level a round, while the
pin's inputs missed hold and kept 100 ps of setup slack. It moved the ten checkpoint read clocks up one to four
levels. Each move hangs a ``BUFx12`` input on an upper tree net, which slows that net for every register below it,
and setup and hold both came out worse than without the moves (r26c). The moves are not taken.

In r26c the registers behind gates were clocked between 571 and 619 ps at SS (10th to 90th percentile, mean
594 ps), the others between 597 and 638 ps (mean 617 ps), and the 92 gates between 82 and 535 ps. The worst
setup endpoints after the tree are the placement's families above, 30 to 60 ps worse, and the S1 register's gate
enable at -241 ps.

Clock tree of r25
=================

r25's clock stage (``make cts`` with the flow of 3b0bddf, 8 threads) builds the tree of r26c, then repairs on the
fitted RC: setup first, then hold with 15 ps of margin. The repair took 5,127 s::

   final |      15 |    1221 |      256 |      8 |    61 |    +0.2% |  -13.548 | ... |      1 | align.group_gate.gate/ENA
   [INFO RSZ-0032] Inserted 937 hold buffers.
   worst slack max -14.56
   worst slack min 14.67

One endpoint fails setup, the S1 register's gate enable, and hold is met at FF. The design area is 16,927 um2 at
50% utilization. ``scripts/clock_report.py`` on ``4_cts.odb`` (placement estimate, no derating) gives:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - corner
     - registers (ps)
     - register skew
     - register files (ps)
     - their skew
   * - SS
     - 515.0 to 618.1
     - 103.1
     - 561.8 to 627.1
     - 65.3
   * - TT
     - 365.2 to 449.0
     - 83.8
     - 390.7 to 441.1
     - 50.4
   * - FF
     - 279.4 to 353.5
     - 74.1
     - 293.5 to 335.8
     - 42.3

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - after the tree
     - r22 (bfbf99d)
     - r23 (21cd11b)
     - r25 (RTL 3926751)
   * - RC
     - platform
     - platform
     - fitted
   * - setup WNS at SS
     - -0.7 ps
     - -17.7 ps
     - -14.6 ps
   * - hold WNS at FF
     - +11.9 ps
     - +12.2 ps
     - +14.7 ps
   * - hold buffers
     - 4,093
     - 3,335
     - 937

The register skew of 103 ps at SS is twice the plan's 50 ps. The hold buffers fell to about a quarter of r23's.
r25 differs from r23 in its RTL (the queue-entry guard and the shared pointer steps), its RC and the register
files' clock buffers, so the fall is not traced to one of them.

A global route of ``4_cts.odb``, in a session of its own at 6 threads with the settings of the placed database's
route above, stopped with GRT-0116 on 79 overflows at 45.8% of the resources (M2 11, M3 1, M4 30, M5 13, M6 10,
M7 14). Its first report had 1,047 overflows in 830 tiles, and the 49 tiles left at the end lie between x = 24 and
62 um and y = 232 and 270 um, 41 of them in the column at x = 50 um. The tree and its 937 hold buffers added 56
overflows to the placed database's 23 in the same band, so the band must be thinned at placement before the
block can be routed.

``doc/layout_cts.png`` and ``doc/congestion_cts.png`` held the pictures that ``flow/image.tcl`` draws of r25's
``4_cts.odb``, scaled to half size with ImageMagick. The placer's congestion estimate (RUDY) is highest east of
the middle from y = 230 to 300 um, between the two maps, where the global route overflowed, and again from
y = 100 to 130 um beside the free lists, with a narrower band along x = 25 to 30 um.

Not run
=======

r26a to r26c had no timing repair, so their hold figures give no hold-buffer count. The clock slew at TT was not
measured on r25: the flow times SS and FF only, and signoff has not run on it.
