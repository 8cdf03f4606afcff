====
Runs
====

Each row is one run of the flow or of synthesis that decided something, failed runs included. Slack is setup at
the slow corner (SS, 0.63 V, 100 C) with 5% derate and 35 ps uncertainty, from the flow's own report at the stage
reached, with ideal clocks before the clock tree. Area is the standard-cell area of the stage's database, without
macros, fill or taps. A run whose RTL was not yet committed names the first commit that holds its successor.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 10 10 12 8 8 8 10 10

   * - run
     - commit
     - stage reached
     - NUM_PREGS
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - r01
     - before f2ef5d9
     - global placement
     - 320
     - 118,677
     - -332
     - -512.6
     - not timed
     - 646 (GPL estimate)
     - not routed
     - 13,290 (synthesis)
   * - r02
     - b9a509e
     - synthesis
     - 256, 320, 384
     - 84,823, 92,077, 95,382
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - 10,045, 10,925, 11,300

   * - r05
     - d18e99e
     - detailed placement
     - 256
     - 95,097
     - -134
     - -2.3
     - not timed
     - 127 (GPL estimate)
     - not routed
     - 12,366 (placed)

   * - r06
     - 6ea8d73
     - detailed placement
     - 256
     - 96,086
     - -271
     - -75.2
     - not timed
     - 81 (GPL estimate)
     - not routed
     - 12,638 (placed)

   * - r07
     - 55d950b (flow 1f33059)
     - GDS
     - 256
     - 95,420
     - -65 placed, -61 after the tree, -154 at global route, -251 routed and extracted
     - -0.91 placed, -90.6 at global route, -155 routed
     - +14 ps at FF after the tree, -46 ps routed
     - 0 (global route)
     - 0 router markers; whole signoff run: 0 routing and DRC violations
     - 12,284 (placed), 13,035 (after the tree)

   * - r08
     - 55d950b (flow 1f33059)
     - global routing with repair, stopped
     - 256
     - 95,420
     - -116 during repair
     - not finished
     - not timed
     - 0 (global route)
     - not routed
     - not recorded

   * - r09
     - d18618c
     - detailed placement
     - 256
     - 95,860
     - -156
     - -44.6
     - not timed
     - not recorded
     - not routed
     - 12,670 (placed)

   * - r10
     - 8402982
     - routed, whole signoff
     - 256
     - 94,529
     - -132 placed, -61 after the tree, -9.35 at global route, -77.9 routed (signoff)
     - -8.88 placed, -22.9 routed (signoff)
     - -12.8 ps at FF routed (signoff), 4,894 hold buffers at the tree
     - none at global route (41.4%)
     - 0 after 15 router passes; signoff drc passes
     - 13,328 (final)
   * - r11
     - dae84fc
     - grid trials on r07's placed database
     - 256
     - 95,420
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
   * - r12
     - branch flow-icg, 0ed4940
     - clock tree trials on r09's placed database, before repair
     - 256
     - 95,860
     - -377 as built, -428 with the gates split
     - -162.3, -183.7
     - -149 ps, -103 ps at FF
     - not routed
     - not routed
     - not recorded
   * - r13
     - branch rtl-pins, b23b483
     - detailed placement
     - 256
     - not recorded
     - -151
     - -6.79
     - not timed
     - not recorded
     - not routed
     - not recorded

   * - r14
     - branch flow-eco, c7f515a, on r07
     - repair on the routed database, stopped in detailed routing
     - 256
     - 95,420
     - -251 before, -214 on the resizer's estimate
     - -155 before
     - -45 ps at FF before, +15 ps on the resizer's estimate
     - not recorded
     - 2,415,480 at 30% of the first pass
     - not recorded
   * - r15
     - branch flow-eco2, e47def6, on r07
     - repair on the routed database, routed again
     - 256
     - 95,420
     - -251 before, -189 routed and extracted
     - -155 before, -94.9 after
     - -45 ps at FF before, +10.4 ps after, 1,462 hold buffers
     - not recorded
     - 0 router markers after five passes (5,907 after the first)
     - +0.6% on the resizer's count
   * - r16
     - a5504bb
     - GDS, whole signoff run
     - 256
     - 95,561
     - -109 placed, -91 after the tree, -93 at global route (19 clock-gate enables), -137 routed and extracted
     - -16.86 placed, -2.93 at global route, -42.4 routed
     - +14.6 ps at FF after the tree, 3,139 hold buffers, 57 more at global route, -16.1 ps routed
     - none (46.5%)
     - 0 router markers after 9 passes; signoff drc passes
     - 16,674 (placed), 17,431 (global route)
   * - r17
     - a5504bb, r16's netlist
     - detailed placement
     - 256
     - 95,561
     - -112
     - -26.48
     - not timed
     - not run
     - not routed
     - 16,805 (placed)
   * - r18
     - a5504bb, r16's netlist
     - detailed placement
     - 256
     - 95,561
     - -65.5
     - -3.19
     - not timed
     - 0 (global route of the placed database alone, 41.6%)
     - not routed
     - 16,516 (placed)
   * - r19
     - f18d614
     - detailed placement
     - 256
     - 96,547
     - -210
     - -16.76
     - not timed
     - not run
     - not routed
     - 16,625 (placed)
   * - r20
     - f18d614 with 9fcdfdd (not merged)
     - detailed placement
     - 256
     - 98,581
     - -244
     - -302.2
     - not timed
     - not run
     - not routed
     - 16,898 (placed)
   * - r21
     - b41f8e6
     - detailed placement
     - 256
     - 97,780
     - -92.7
     - -2.14
     - not timed
     - not run
     - not routed
     - 16,538 (placed)
   * - r22
     - bfbf99d
     - global routing, stopped on overflow
     - 256
     - 97,593
     - -73.7 placed, -0.7 after the tree
     - -1.56 placed
     - +11.9 ps at FF after the tree, 4,093 hold buffers
     - 19 at global route after the tree (stopped, GRT-0116)
     - not routed
     - 16,490 (placed)
   * - r23
     - 21cd11b
     - global routing, stopped on overflow
     - 256
     - 93,315
     - -31.3 placed, -17.7 after the tree
     - -0.18 placed, -0.018 after the tree
     - +12.2 ps at FF after the tree, 3,335 hold buffers
     - 70 at global route after the tree (stopped, GRT-0116)
     - not routed
     - 16,228 (placed)
   * - r24
     - 5ac86b9
     - detailed placement
     - 256
     - 94,093
     - -50.2
     - -0.79
     - not timed
     - not run
     - not routed
     - 16,459 (placed)
   * - r25
     - 746315e (RTL 3926751), clock tree 3b0bddf
     - global routing after the tree, stopped on overflow
     - 256
     - 93,568
     - -113 placed, -14.6 after the tree
     - -9.35 placed, -0.014 after the tree
     - +14.7 ps at FF after the tree, 937 hold buffers
     - 23 at global route of the placed database alone, 79 after the tree (both stopped, GRT-0116)
     - not routed
     - 16,521 (placed), 16,927 (after the tree)
   * - r26a to r26c
     - b648620 (r26a with an uncommitted gate split), 3b0bddf (r26c)
     - clock tree trials on r25's placed database, before repair
     - 256
     - 93,568
     - -820, -289, -241
     - -168.8, -123.6, not recorded
     - -129, -146, -106 ps at FF
     - not routed
     - not routed
     - not recorded
   * - r27
     - cd714c2
     - detailed placement, fitted RC
     - 256
     - 93,903
     - -67.5
     - -1.98
     - not timed
     - not run
     - not routed
     - 16,455 (placed)
   * - r28
     - a180797
     - detailed placement, fitted RC
     - 256
     - 93,234
     - -59.7
     - -0.43
     - not timed
     - not run
     - not routed
     - 16,388 (placed)
   * - r29
     - ff29706 (branch rtl-timing, not merged)
     - detailed placement, fitted RC
     - 256
     - 93,333
     - -38.1
     - -0.553
     - not timed
     - not run
     - not routed
     - 16,498 (placed)
   * - r30a
     - ff29706, target density 0.52
     - global route of the placed database
     - 256
     - 93,333
     - -74.3
     - -5.94
     - not timed
     - 0 (45.6%)
     - not routed
     - 16,609 (placed)
   * - r30b
     - ff29706, target density 0.47
     - global route of the placed database
     - 256
     - 93,333
     - -139.1
     - -5.76
     - not timed
     - 4 (48.7%)
     - not routed
     - 16,671 (placed)
   * - r30c
     - ff29706, target density 0.58, routability mode
     - global route of the placed database
     - 256
     - 93,333
     - -21.6
     - -0.51
     - not timed
     - 49 (47.7%)
     - not routed
     - 16,615 (placed)
   * - r31a
     - 71b4876
     - global route of the placed database
     - 256
     - 92,998
     - -27.7
     - -1.13
     - not timed
     - 468 (45.7%)
     - not routed
     - 16,503 (placed)
   * - r31
     - 5b9f10c, tree and route 129f244
     - global route after the tree, stopped on overflow twice
     - 256
     - 92,998
     - -75.9 placed, -89.1 after the tree
     - -7.17, -16.2
     - +13.5 (FF, tree)
     - 21 (47.6%)
     - not routed
     - 16,968 (tree)
   * - r31b
     - 7eb5bd3, band blockage in a trial script
     - global route of the placed database
     - 256
     - 92,998
     - -81.0
     - -5.84
     - not timed
     - 5 (47.5%)
     - not routed
     - not read
   * - r32
     - be767dd, signoff configuration 5c1e387
     - whole signoff run (SIGNOFF FAIL)
     - 256
     - 92,982
     - -84.6 placed, -0.27 after the tree, -10.5 after global route, -353 signoff
     - -8.06, not read, -0.054, -54.4
     - -25.7 (FF, tree), +15.0 (global route), +14.4 (signoff)
     - 0 (49.4%)
     - 0 (signoff drc passes)
     - 13,540 (signoff)
   * - r32a
     - be767dd with a target density of 0.58, in a trial worktree
     - global route of the placed database
     - 256
     - 92,982
     - -21.5
     - -0.61
     - not timed
     - 115 (47.3%)
     - not routed
     - not read
   * - r32b
     - be767dd with the global router's congestion estimate, in a trial worktree
     - crashed in global placement (signal 8)
     - 256
     - 92,982
     - none
     - none
     - none
     - none
     - not routed
     - none
   * - r33
     - 5cac174 (the repair stage's route; earlier stages as be767dd)
     - whole signoff run (SIGNOFF OPEN)
     - 256
     - 92,982
     - -84.6 placed, -0.27 after the tree, -10.5 after global route, -70.5 routed before the repair stage, -27.8 signoff
     - -8.06, not read, -0.054, -8.05, -0.737
     - -25.7 (FF, tree), +15.0 (global route), +13.7 (signoff)
     - 0 (49.4%)
     - 0 (signoff drc passes)
     - 13,540 (signoff)
   * - r33m
     - r33's tree with the global route's repair aimed 30 ps above zero, in a trial worktree
     - whole signoff run (SIGNOFF OPEN), flow 66b3e1a with 5cac174
     - 256
     - 92,982
     - -3.2 after global route, -35.1 routed before the repair stage, -5.8 after it, -5.8 signoff
     - -0.003, -0.925, -0.011, -0.011
     - +3.4 (global route), -13.3 (FF, before the repair stage), +9.6 (after it), +14.2 (signoff)
     - 0
     - 0 (signoff drc passes)
     - 13,576 (signoff)
   * - r34
     - 65bca32, a clean clone with an empty build folder
     - stopped in the detailed route
     - 256
     - 92,982
     - -84.6 placed, -0.27 after the tree, -3.2 after global route (as r33 and r33m)
     - -8.06, not read, not read
     - +3.4 (global route)
     - 0
     - not routed
     - not read
   * - r35
     - r33m's routed block, repair stage with slew buffers and a 15 ps setup aim, in a trial worktree
     - whole signoff run (SIGNOFF FAIL on a stale pending row)
     - 256
     - 92,982
     - -1.45 after the repair stage, -1.4 signoff
     - -0.003, -0.003
     - +9.7 (after it), +14.2 (signoff)
     - 0
     - 0 (signoff drc passes)
     - 13,577 (signoff)
   * - r36
     - as r35 with a second setup pass, ``make signoff`` of d8edc70
     - whole signoff run (SIGNOFF FAIL, slack)
     - 256
     - 92,982
     - -2.70 after the repair stage, -2.7 signoff
     - -0.005, -0.005
     - +9.5 (after it), +14.2 (signoff)
     - 0
     - 0 (signoff drc passes)
     - 13,578 (signoff)
   * - r37
     - r36 with a second repair round on its extraction (285249e's scripts, by hand)
     - whole signoff run (SIGNOFF OPEN, electrical)
     - 256
     - 92,982
     - +12.25 after the second round, +12.2 signoff
     - 0, 0
     - +9.8 (after it), +14.3 (signoff)
     - 0
     - 0 (signoff drc passes)
     - 13,579 (signoff)
   * - r39
     - r33m's routed block, ``make signoff`` of 285249e with the repair stage of 9e60bef (both rounds), in a trial worktree
     - whole signoff run (SIGNOFF PASS)
     - 256
     - 92,982
     - -7.24 after the first round, +14.59 after the second, +14.6 signoff
     - -0.010, 0, 0
     - +9.9 (after the rounds), +13.5 (signoff)
     - 0
     - 0 (signoff drc passes)
     - 13,579 (signoff)
   * - r39h
     - r39's final database and signoff extraction, ``make handoff`` and ``make handoff-cases`` with the hand-off scripts of the commit that adds ``r39h_handoff.rst``
     - hand-off views (``scripts/check_handoff`` passes)
     - 256
     - 92,982
     - flat against Liberty at SS: setup 27.3 and 27.3, hold 9.4 and 9.4 (no port drivers)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r40
     - clean clone of 70df013, empty build folder, ``make`` of each stage, then ``make signoff`` of bd89581
     - whole signoff run (SIGNOFF PASS)
     - 256
     - 92,982
     - -35.11 before the repair stage, +14.59 after it, +14.6 signoff
     - 0
     - +9.85 (after the rounds), +13.5 (signoff)
     - 0
     - 0 (signoff drc passes)
     - 13,579 (signoff)
   * - r41
     - clean clone of ec787f4, empty build folder, ``make place``, then ``make final`` of 9b70557 (f423b8c, e89c0d8 and 8ba66f6 pulled before the repair stage's three attempts)
     - repair stage, stopped: its route failed in three attempts (1,668, 1,765 and 438 violations), each in a router session called again after a DRT-1231 stop
     - 256
     - 93,635
     - -111.8 placed, +0.03 after the tree, -0.69 at global route, -44.37 before the repair stage
     - -24.06 (placed)
     - -23.1 after the tree, -1.71 before the repair stage
     - 0
     - 0 after the detailed route
     - 11,843 (synthesis)
   * - r42a
     - r41's clone and routed block, repair stage of f4724b0, ``make signoff`` of 0b2e543
     - whole signoff run (SIGNOFF FAIL: hold in scan shift)
     - 256
     - 93,635
     - -44.37 before the repair stage, +10.86 after round 1, +15.36 after it, +15.36 signoff
     - 0
     - +11.36 after the rounds, +11.9 signoff in func, -20.4 in scan shift (12 endpoints)
     - 0
     - 0 (signoff drc passes)
     - 13,507 (signoff)
   * - r42
     - r41's clone and routed block, repair stage of 0d6ff8f, ``make signoff`` of 677cfe8
     - whole signoff run (SIGNOFF PASS)
     - 256
     - 93,635
     - -44.37 before the repair stage, +10.86 after round 1, +15.36 after it, +15.36 signoff
     - 0
     - +11.37 after the rounds, +11.4 signoff (both modes)
     - 0
     - 0 (signoff drc passes)
     - 13,507 (signoff)
   * - r43a
     - clean clone of 5ba636f, empty build folder, ``make place``, then the tree and global route of ``make signoff``
     - global route, stopped: the tree stage's repair had swapped tree buffers and left -91.0 ps
     - 256
     - 93,635
     - -4.47 placed (+0.25 after the placement repair on the resizer's database), -91.0 after the tree
     - -0.005 (placed)
     - +13.4 after the tree
     - -
     - -
     - 11,843 (synthesis)
   * - r43
     - r43a's clone and placement, ``make signoff`` of b456446, repair stage of 5fe33a0
     - whole signoff run (SIGNOFF PASS; correlate_rc fails)
     - 256
     - 93,635
     - -4.47 placed, -2.14 after the tree, +1.24 at global route, -47.77 before the repair stage, +12.63 signoff
     - 0
     - -52.9 after the tree, +15.0 at global route, +14.85 after the repair stage, +6.4 signoff
     - 0
     - 0 (signoff drc passes)
     - 13,519 (signoff)
   * - r44
     - clean clone, empty build folder, synthesis started at 809bf91, ``make signoff`` of ed3052e
     - whole signoff run (SIGNOFF FAIL: hold in scan shift, 2 endpoints; correlate_rc and stage_margins pass)
     - 256
     - 93,635
     - -18.87 placed, -1.10 after the tree, +7.11 at global route, -25.43 before the repair stage, +16.55 signoff
     - 0
     - -16.41 after the tree, +12.83 after the repair stage, +13.7 signoff in func, -7.2 in scan shift
     - 0
     - 0 (signoff drc passes)
     - 13,418 (signoff)

Runs r03 (commit 75bf2ea) and r04 (commit 4cb7942) were stopped during synthesis and placement because later
commits replaced their RTL, and they gave no figures.

Run r08 repeated r07's global routing from the same clock-tree database with the repair on global-route
parasitics switched on (``SKIP_INCREMENTAL_REPAIR=0`` on make's command line). It was stopped during that repair, at
-116 ps, to give the detailed routing of r07 the machine. Run r09 placed the RTL that carries the queue acceptance
rule and the register-port reset fix, with the flow of r07 at 4 threads. Its worst paths are recorded in
``r07_first_full_pass.rst``.

Run r07 was also judged by two whole ``signoff`` runs, recorded in ``r07_first_full_pass.rst``. The second, with
``--record``, wrote ``signoff.csv``, which is signoff's record of the main figures and is committed as written. Runs r10 to r14 are
recorded in ``r10_second_pass.rst``: r10 is the RTL of 8402982 routed and judged by a whole signoff run, r11 the power grid trials, r12
the clock gates split by location (not taken), r13 a trial RTL for the pin paths (not merged) and r14 the
repair on r07's routed database (stopped). Run r15, the same stage with r14's faults fixed and run again on
r07's routed database, is recorded in ``r15_eco.rst``.

Runs r17 to r24, the placement settings and the RTL that took placement from -109 to -31 ps, are recorded in
``r17_placement_closure.rst``; r23 and r24 (the RTL of main) meet the placement target.

Run r25 places main's RTL with every pre-route stage on the fitted layer RC, and runs r26a to r26c try the
clock tree on it: both are recorded in ``r25_fitted_rc.rst``. Runs r27 and r28 place the RTL fixes for r25's and r27's families at 4
threads with the same flow; they are recorded there too. Run r29 places ff29706, a fix of r28's north-pin paths
that stays on the branch ``rtl-timing`` because CI has not run on it; its worst family starts at
``vec_freelist.rank_select`` (-38.1 ps, 23 endpoints into the integer map).

Runs r30a to r30c place r29's netlist from its floorplan at three densities and judge each by a global route of
the placed database alone. Run r31a places the merged RTL at the density of r30c without the routability mode,
and run r31 places it at the density of r30a, which alone routed without overflow, and goes on to the clock tree
and the route. Run r31b places it again with a blockage over the band where r31's route overflowed. They are
recorded in ``r30_density.rst``.

Run r32 places main's RTL with the placer's routability mode at the density of r31, and goes on to the clock tree
with the three tree steps of ``flow/clock_post.tcl`` and the route; r32a and r32b are its placement trials. They
are recorded in ``r32_routability.rst``.

Run r33 rebuilds r32 on a new machine, repeats it to the routed block, and traces the repair stage's setup loss
to detours of its new nets around the maps; r33m aims the global route's repair 30 ps above zero. Both are
recorded in ``r33_eco_detour.rst``.

Run r34 rebuilds main from a clean clone and was stopped in its detailed route. Runs r35 to r39 change the repair
stage on the extracted routed block of r33m: slew buffers, a 15 ps setup aim, a second setup pass and a second
round on the first round's extraction. They are recorded in ``r35_eco_rounds.rst``. No run is numbered r38: its
number went to a second round alone on r36, stopped at once for r39. Run r39h traces the Liberty views' distance
from flat timing on r39's views and writes them again; it is recorded in ``r39h_handoff.rst``. Run r40, one clean ``make signoff``, and its
release run are recorded in ``r40_release.rst``. Run r41, the same for the mended RTL of ec787f4 with the flow's
hold-buffer list and the timed ``scan_en``, is recorded in ``r41_release.rst``. Runs r42a and r42 take r41's routed block
through the repair stage, the final stage and signoff; they are recorded in ``r42_release.rst``. Runs r43a and r43
lay the same RTL out again with setup repair at placement, the refitted estimate and the tree kept from repair;
they are recorded in ``r43_release.rst``. Run r44, the same RTL from an empty build folder with the estimate's wire
resistance as the extraction gives it, is recorded in ``r44_release.rst``.

Two clock tree trials without repair on r29's placed database compare the tree with and without the port register
step of ``flow/clock_post.tcl``. They are recorded in ``r29_port_skew.rst``.

The clock-pin slew at TT on the same tree, and the far register step of ``flow/clock_post.tcl`` that holds it, are
recorded in ``r29_clock_slew.rst``.

Tree trials without repair on r31's placed database, which trace its register skew to the builder's balance of
the clock gates and to the far register buffers, and drive those buffers from the net above the leaf, are recorded
in ``r31_tree_skew.rst``.

The estimate RC and the stage setup margins are compared with r10's signoff run in ``r10_correlation.rst``.

Records: ``r01_first_placement.rst``, ``r02_cell_count.rst``, ``r05_placement.rst``, ``r06_placement.rst``,
``r07_first_full_pass.rst``, ``r10_second_pass.rst``, ``r10_correlation.rst``, ``r15_eco.rst``,
``r16_placement.rst``, ``r17_placement_closure.rst``, ``r25_fitted_rc.rst``, ``r29_port_skew.rst``, ``r29_clock_slew.rst``,
``r30_density.rst``, ``r31_tree_skew.rst``, ``r32_routability.rst``, ``r33_eco_detour.rst``, ``r35_eco_rounds.rst``,
``r39h_handoff.rst``, ``r40_release.rst``, ``r41_release.rst``, ``r42_release.rst``, ``r43_release.rst``, ``r44_release.rst``.
