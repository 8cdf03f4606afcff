=======================================
r32: placement with the routability mode
=======================================

Run r32 takes main's RTL (merge 591b40b, 92,982 cells after synthesis) from synthesis through the clock tree and
the route with the flow of be767dd. Synthesis, floorplan and the tree ran at 8 threads, placement at 5 and the
route at 14, on a new machine whose build folder began empty. Two other placements from the same floorplan
database, each at 5 threads in a worktree and build folder of its own, were tried beside it (r32a, r32b).

Cause
=====

Run r31 placed the same RTL at a target density of 0.52 without the placer's routability mode, and the global
route of its placed database alone ended on 30 overflows, 20 of them at x = 50 um, y = 240 to 260 um, where the
read multiplexers of the integer map (west) and the vector map (east) meet (``r30_density.rst``). The band held
cells at the block's average density (51%), so the fault is wire demand, not cell density, and a blockage over
the band (r31b) only moved it north. The routability mode inflates the cells under the placer's congestion
estimate (RUDY) and places again, which spreads exactly those cells whose wires crowd a tile.

Placement
=========

Each placed database was judged by a global route of its own with 10 congestion iterations
(``-allow_congestion``, so that it reports instead of stopping) and slack on global-route parasitics with ideal
clocks, first without and then with the resistance-aware layer assignment that the route stage uses.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - placement
     - WNS / TNS placed
     - overflow, usage
     - slack on global-route RC
   * - r31: 0.52 (flow 5b9f10c)
     - -75.9 ps / -7.17 ns
     - 30, 46.2%
     - -253.3 ps
   * - r32: 0.52, routability mode
     - -84.6 ps / -8.06 ns
     - 0, 48.65% (48.25% resistance-aware)
     - -176.5 ps, TNS -73.6 ns (resistance-aware)
   * - r32a: 0.58, routability mode
     - -21.5 ps / -0.61 ns
     - 115, 47.31%
     - -166.5 ps (without resistance-aware)
   * - r32b: 0.52, routability mode on the global router's estimate (``-routability_use_grt``)
     - crashed in global placement after 7 minutes (signal 8, ``dpl::Opendp::pointOffMacro``)
     - none
     - none

Run r32 is the only one with no overflow, so the flow takes it (``flow/place.mk``, be767dd). It misses the
placement target of -59 ps by 26 ps. Its worst paths on global-route parasitics run from
``align.group_src_index`` (the S1 register) through a net of 41 fF and a ``BUFx2`` with a fanout of 10 (188 ps)
into the output register and the integer map's entries: the S1 loop of r31, with long nets that the later
repair stages buffer. Placement took 17 minutes at 5 threads (global placement 7.5 of them); the placed design
holds 16,677 um2 of cells, 49% of the core.

Clock tree
==========

The tree step ran on r32's placed database with main's three tree steps (far registers, clock gate balance,
port registers) for the first time in a full run, then the repair of ``flow/clock_post.tcl``. It took 38 minutes
(repair 29).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r31 (129f244)
     - r32 (be767dd)
   * - setup WNS at SS before repair
     - -282.9 ps
     - -219.2 ps
   * - setup WNS at SS after repair
     - -89.1 ps
     - -0.27 ps
   * - hold WNS before repair, after (FF)
     - not read, +13.5 ps
     - -73.7 ps (4,037 endpoints), -25.7 ps (TNS -0.125 ns)
   * - hold buffers (``hold*`` instances)
     - 4,024
     - 5,629
   * - register skew SS / FF / TT
     - 185.4 / 81.4 / 111.1 ps
     - 100.7 / 77.8 / 83.8 ps
   * - macro clock pins, skew at SS
     - 46.9 ps
     - 50.1 ps
   * - register insertion at SS, earliest to latest
     - 455.6 to 641.0 ps
     - 563.3 to 664.0 ps

The skew figures are those of ``scripts/clock_report.py`` on ``4_cts.odb`` (propagated clocks, placement
estimate, no derating). The port register step buffered 39 leaves in three rounds. The hold repair stopped with
RSZ-0064 on scan inputs of the output register (``out.out_data[8]``), whose hold fix would break setup; the route
stage repairs hold again on global-route parasitics. The flow's tree report (``4_cts_final.rpt``) is written
before ``flow/clock_post.tcl`` builds its steps and repairs, so its figures are not the tree's.

Global route
============

The route stage of be767dd ran at 14 threads from the tree database (50 minutes in all). The global route
(resistance-aware, 30 congestion iterations allowed) left 11 tiles with an overflow of one each after 5
iterations, scattered from x = 16 to 90 um and y = 236 to 286 um, where r31 had 98, and ended with none after 7
(11 minutes, 49.44% of the resources). The slew repair on global-route parasitics inserted 223 buffers on 119
nets, and the incremental routes after it and after the timing repair found no overflow. The timing repair
(28 minutes) took setup at SS from -61.8 ps (703 endpoints, the worst an integer map entry's commit gate
enable) to -1.5 ps on its own estimate, with 239 buffers, 928 cells resized (687 of them to another Vt), and 166
hold buffers. The stage's report (``5_1_grt.json``) then reads::

   setup WNS -10.52 ps, TNS -0.054 ns, 17 endpoints   hold WNS +15.01 ps (the flow's hold margin)
   112,668 standard cells, 13,610 um2 (45.7% of the core without macros), 52.2% with the macros

Detailed route
==============

The detailed route of ``5_1_grt.odb`` at 14 threads took 35.3 minutes (peak memory 21.5 GB) and ten passes to no
violation::

   pass         0       1       2      3     4    5   6   7   8   9
   violations   67,624  23,018  23,152 1,746 246  31  9   7   7   0

It laid 1.402 m of wire (M2 0.18, M3 0.44, M4 0.19, M5 0.30, M6 0.09, M7 0.21 m).

Repair on the routed block and final
====================================

``make final`` at 14 threads ran the repair stage on the extracted routed block (``make eco``) and the final
stage. On the extraction of the routed block (``5_4_eco_before``) setup at SS was -70.51 ps (TNS -8.05 ns), 60
ps worse than the global route's estimate, and hold at FF -10.23 ps (TNS -0.044 ns). The repair inserted 70
buffers on 65 slew-failing nets and 240 hold buffers, and changed the Vt of 1,357 cells; its setup repair worked
on one endpoint of 411. Its detailed route ended clean after seven passes (5,600, 432, 219, 6, 1, 1, 0
violations, 9.8 minutes), so the DRT-1231 retry did not fire. On the extraction after the repair
(``5_4_eco_after``) the flow reads setup at SS -353.31 ps (TNS -54.4 ns), hold at FF +13.15 ps and 48 slew
violations. The jump from -70.5 to -353.3 ps is not yet traced; the whole signoff run on ``6_final.odb`` judges
it.

Whole signoff run
=================

``signoff run signoff/garda_ren.toml --record -j 12`` (signoff 1.6d, configuration of 5c1e387) on r32's
``6_final.odb`` took about 15 minutes and ended ``SIGNOFF FAIL``: 25 checks passed, clocks failed, slack and
electrical were open. Its figures are in ``runs/signoff.csv``. Excerpts from its report::

   slack       setup/func/SS  -0.35331 ns, int_map.entry[31].speculative[5] to out.out_data[75]; 680 of 15358 miss, 54.43 ns
               setup/func/TT  -0.017731 ns; 4 endpoints      setup/scan_shift/SS  -0.050887 ns; 2 endpoints
               hold           +0.014426 ns, every corner and mode passes
   clocks      port_skew/func/SS/core_clk  0.032281 ns (at most 0.0588), 0 of 2695 port registers over
               slew/func/TT                50.456 ps (at most 60), 0 of 6934 pins over
               pending/*                   nothing fails under the pending row garda_ren:clocks: remove the row
   electrical  slew/func/SS   48 pins over; worst place39474/A 0.9727 ns (at most 0.32)
   ir          drop/VDD 1.9136 %, drop/VSS 1.8427 % (at most 2.5)
   drc         deck: ran 258 rules, passes; lvs, routing pass; power 128.05 mW

The clock checks pass for the first time on a routed block; the check failed only on the pending row of r16,
which a854189 removes. The setup miss at SS (-353 ps) is 283 ps worse than the flow's reading of the
routed block before the repair stage (-70.5 ps), and the pins with slews near 970 ps are new in that stage. Both
are not traced; the repair stage's inputs and its routed nets are where to look first.
