=============================================
r30 and r31: placement density and the route
=============================================

Run r25's global route overflowed in the middle of the strip between the two maps (``r25_fitted_rc.rst``). Its
placement had packed that band at the timing-driven density of about 0.70 and left the corners above and below
the macro columns nearly empty, so the wires of the maps, the S1 register and the history write data all crossed
a few tiles at x = 45 to 60 um. Runs r30a to r30c test the placer's target density on the netlist and floorplan
of run r29 (ff29706), each at 3 threads from r29's floorplan database, and judge each placed database by a global
route of its own with 10 congestion iterations (``-allow_congestion``, so that the route ends and reports).
Run r31a places the merged RTL (591b40b) at the density of r30c without the routability mode, and r31 is the run
that goes on to the clock tree and routing.

Placement density
=================

The target density is the lower bound (0.46) plus ``PLACE_DENSITY_LB_ADDON`` times the rest. Slack is the
placement report on the fitted RC, setup at SS with ideal clocks. The overflow columns count the congested tiles
in the router's reports after 5 and 10 iterations and the overflow left at the end.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 16 12 12 14 16

   * - run
     - netlist
     - target
     - routability mode
     - WNS / TNS placed
     - tiles at 5, 10
     - overflow, usage
     - WNS / TNS on global-route RC
   * - r29
     - ff29706
     - 0.659
     - off
     - -38.1 ps / -0.55 ns
     - not routed
     - not routed
     - not routed
   * - r30a
     - ff29706
     - 0.524
     - off
     - -74.3 ps / -5.94 ns
     - 14, none
     - 0, 45.6%
     - -221.9 ps / -75.2 ns
   * - r30b
     - ff29706
     - 0.470
     - off
     - -139.1 ps / -5.76 ns
     - 57, 2
     - 4, 48.7%
     - -303.6 ps / -93.2 ns
   * - r30c
     - ff29706
     - 0.578
     - on
     - -21.6 ps / -0.51 ns
     - 421, 83
     - 49, 47.7%
     - -136.5 ps / -20.4 ns
   * - r31a
     - 591b40b
     - 0.578
     - off
     - -27.7 ps / -1.13 ns
     - 1,468, 504
     - 468, 45.7%
     - -123.9 ps / -52.3 ns

Only r30a routed with no overflow, and it did so in six iterations. Spreading further (r30b) made the wires
longer and the route busier again (48.7% against 45.6%), and the routability mode (r30c) inflated the cells by
only 1% before it reverted to its least congested snapshot. The flow therefore places at the density of r30a
(5b9f10c). Its placed slack is worse than r29's, and the tree stage's repair takes the difference.

The placement without pins, which only orders the scan chains and places the pins, diverged at that density on
the merged netlist at 8 threads (GPL-0305 after 2,900 iterations, 13 minutes). It keeps the density of 0.60 at
which it converged, set in ``flow/place_skip_io.tcl``.

Every placed database reads 100 to 180 ps worse on global-route parasitics than on the placement estimate. The
worst path of r31a on the global route runs from ``vec_elim.room`` to ``vec_map.entry.speculative`` with three
nets of 25 to 28 fF whose wire alone adds 40 to 57 ps each. The route stage repairs such nets on global-route
parasitics before the detailed route.

Run r31
=======

Run r31 builds the merged RTL (92,998 cells after synthesis) from synthesis with the flow of 5b9f10c at
8 threads. Its placement report on the fitted RC reads::

   worst slack max -75.94
   tns max -7172.39

at 16,562 um2 (49%). This misses the placement target of -59 ps, as r30a did at the same density (-74.3 ps),
while r29 and r31a at the denser targets met it. The two goals of the placement pull apart at this outline: the
density that keeps the strip between the maps routable lengthens the paths between the maps and the S1 register.
The tree stage repairs setup and hold on the placed database, and its figures decide whether the block goes on to
the route.

Clock tree of r31
-----------------

The tree stage (flow of 129f244, 8 threads) took 1 hour 20 minutes, 62 minutes of it in repair. The port
register step buffered three leaves of the output register's tree (25.3 to 27.3 ps early). Before repair setup
was -282.9 ps at SS over 1,212 endpoints, the worst at the S1 register's gate enable (``align.group_gate``), and
hold -129.6 ps. Setup repair reached -32.0 ps at that gate enable, and hold repair then inserted 4,024 hold
buffers, against 937 in r25. The stage ends at::

   worst slack max -89.09
   worst slack min 13.54

with 16,968 um2 of cells (50%). Hold at FF is 1.5 ps inside the flow's 15 ps margin. The hold buffers cost setup
on the S1 register's own loop, whose worst paths now run from ``align.window_control`` and ``align.row_select``
to the S1 register (-89.1 ps, TNS -16.2 ns, read in a session of its own on the same estimate). The clock report
on the placement estimate gives::

   corner   clock     sinks      pins  earliest ps  latest ps  skew ps
   slow     core_clk  registers  6899  455.6        641.0      185.4
   slow     core_clk  macros     32    598.3        645.2      46.9
   fast     core_clk  registers  6899  268.1        349.5      81.4
   typical  core_clk  registers  6899  337.7        448.8      111.1

The register skew at SS is 185 ps, against 103 ps in r25 and the plan's 50 ps. Which registers the builder
clocks that early on the spread placement is not yet read from the tree.

Global route of r31
-------------------

The route stage (129f244, 14 threads) ran the global route with resistance-aware layer assignment and 30
congestion iterations. It took 54 minutes and stopped with GRT-0116::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              841771        366441           43.53%             2 /  0 /  5
   M4              840886        284122           33.79%             3 /  0 /  9
   M6              583904        129416           22.16%             1 /  0 /  6
   M7              611439        246102           40.25%             0 /  1 /  1
   Total          4827443       2298947           47.62%             6 /  1 / 21

The congested tiles fell from 98 after 5 iterations to 40, 31, 25 and 17 at the end, mostly horizontal. All the
last 17 lie at x = 50 to 60 um and y = 220 to 260 um. The nets there are bits of the speculative map entries
(``int_map.entry.speculative`` west of x = 52 um, ``vec_map.entry.speculative`` east of x = 57 um), each with a
fanout of 10 to 16, and the read multiplexer cells between the two maps that they drive. The two maps are placed
side by side at the same height, so all their read ports meet in that band. The plan puts the integer map above
the vector map, and keeping them apart would need a region or padding for each map, which is not yet tried.

A second attempt started from the same tree database in a build folder of its own, with ``-allow_congestion``
added to the global route (6b0ef36), so that the detailed router would take the last 21 overflows. Its global route
ended in the same state after 51 minutes. The repair on global-route parasitics then fixed 242 slew violations
with 442 buffers on 239 nets (21 minutes), and the incremental route after it stopped with GRT-0116, because the
flow passes the congestion flag to the first global route only. No database was written. The flag is taken out
again (7eb5bd3), so the route stops on overflow until its cause is removed.

A session of its own on r31's tree database counted the cells in the band x = 45 to 65 um, y = 210 to 270 um:
609 um2 of cells in 1,200 um2 (51%, the block's average), 4,031 logic cells and 1,102 repair buffers, but only
8 of the 4,024 hold buffers. The band is therefore not filled by hold buffers. Its wires are the map read
multiplexers' own, and the hold buffers elsewhere only take the spare tracks around it.

Band blockage (r31b)
--------------------

Run r31b repeats r31's global and detailed placement from its placed pins at 4 threads with a partial placement
blockage of 35% over x = 45 to 65 um, y = 210 to 270 um during global placement only (the detailed placement
check refuses cells under it, so it is removed after global placement). Both r31's placed database and r31b's
were then judged by a global route of their own with 10 iterations, without resistance-aware layers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - placed database
     - WNS / TNS placed
     - tiles at 5, 10
     - overflow, usage, slack on global-route RC
   * - r31
     - -75.9 ps / -7.17 ns
     - 73, 27
     - 30, 46.2%, -253.3 ps
   * - r31b, band blockage
     - -81.0 ps / -5.84 ns
     - 89, 10
     - 5, 47.5%, -302.7 ps

Even r31's placed database alone ended on 30 overflows, 20 of them in the band at x = 50 um, y = 240 to 260 um,
where r30a (r29's netlist at the same density) had none. The blockage moved the hotspot north (y = 260 to
300 um) and spread it, and left 5 overflows, but it lengthened the paths by 50 ps on the global-route estimate. It
is not taken, and no tree was built on it. A fix at the maps themselves (regions that stack the two maps as the
plan does, or fewer read ports to spread) is still to be tried.

``doc/layout_cts.png`` and ``doc/congestion_cts.png`` are the pictures that ``flow/image.tcl`` draws of r31's
``4_cts.odb``, scaled to half size with ImageMagick (``convert -resize 50% -colors 256``). Against r25's, the cells
fill the ends of the strip, and the placer's congestion estimate (RUDY) is still highest east of the middle
between y = 200 and 310 um, over the band where the global route overflowed.
