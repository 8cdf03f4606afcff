=========================================
r33: the repair stage's detours on the maps
=========================================

Run r33 rebuilds main's RTL (merge 591b40b) with the flow of be767dd on a new machine whose build folder began
empty, at the thread counts of r32: synthesis, floorplan and the tree at 8, placement at 5, the route and the
repair stage at 14. Every stage up to the routed block repeated r32 exactly:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - r32
     - r33
   * - placement, setup at SS
     - -84.64 ps, TNS -8.059 ns
     - -84.64 ps, TNS -8.059 ns
   * - tree, before and after repair
     - -219.24 / -73.65 ps, then -0.27 / -25.68 ps
     - the same
   * - global route after its repair
     - -10.52 ps (17 endpoints), hold +15.01 ps
     - the same
   * - detailed route
     - no violation, 1,401,924 um
     - the same
   * - extraction before the repair stage
     - -70.51 ps (TNS -8.05 ns), hold -10.23 ps
     - the same

Cause
=====

The repair stage (``flow/eco.tcl``) was run again with two report points added, after the repairs and after the
legalization. On its own estimate (extracted parasitics, placement estimates on the changed nets) setup was
-23.3 ps after the repairs and after legalization; the largest legalization move was 9.1 um, a hold buffer at the
east edge. The extraction after its route read -353.31 ps again, with 48 slew pins, so the loss came in routing.

The path from ``cfg.request_address[3]`` to ``cfg.answer_data[1]`` (-50.9 ps, the family that signoff had reported
in scan_shift) ran through ``wire50078``, one of the 70 buffers of the stage's slew repair, and the OR3 gate on
its output net (``net50069``) took 395 ps, against 47 to 106 ps for the other gates of the path. The worst slew pin,
``place39474/A``, sat on ``net50028`` behind another of them (``wire50037``). The guides that the stage's
incremental global route gave these nets ran far outside their pins::

   net        pins  pins' extent (x, um)   guides  guides' extent (x, um)   guides on M2
   net50069   15    44.1 to 72.2           338     12.5 to 74.1             162
   net50028   12    53.3 to 70.8           415     12.5 to 83.8             165

Both detour west around the maps. The incremental route counts the capacity of each tile less the platform's
track reserve of 25%, and the tiles beside the maps, which the route stage had filled, left it no room there, so
it sent the new nets around them on long M2 and M3 paths. The tiles' usage itself was not read.

Fix
===

5cac174 drops the track reserve for the repair stage's incremental route, where the detailed router settles about
1,200 changed nets on the real tracks, and routes them by resistance as the route stage does. The stage now
prints how far the changed nets' guides reach beyond their pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after the repair stage (flow's extraction)
     - be767dd
     - 5cac174
   * - setup at SS
     - -353.31 ps, TNS -54.43 ns
     - -27.77 ps, TNS -0.737 ns
   * - hold at FF
     - +13.15 ps
     - +12.48 ps
   * - slew pins over the limit
     - 48
     - 1
   * - changed nets 20 um or more beyond their pins
     - not counted
     - 3, the most 47.8 um (``dec_stack_offset[28]``)
   * - detailed route of the stage
     - 7 passes, no violation
     - 7 passes (4,021 violations after the first), no violation; 404 kept nets rerouted

The stage's inputs and repairs were the same in both: 70 slew buffers on 65 nets, the setup repair on the worst
of 411 endpoints (1,357 Vt swaps, 73 s), and 240 hold buffers. The repair database of 5cac174 was made with the
two report points still in the script, which add reports only; the stage key was written for the committed
script, and ``make final`` then ran on it.

A setup repair over all 411 endpoints was tried in the same stage and stopped after 80 moves in 5.5 minutes
(about 4 s a move), with the worst endpoint at -44.5 ps: at that rate the whole repair would take an hour or
more, so the stage keeps its repair of the worst endpoint.

Whole signoff run
=================

``signoff run signoff/garda_ren.toml --record -j 8`` on r33's ``6_final.odb`` (flow 5cac174, signoff 1.6d)
ended ``SIGNOFF OPEN``: 26 checks passed, slack and electrical open, against r32's ``SIGNOFF FAIL``::

   slack       setup/func/SS  -0.027774 ns, align.group_window_disp[25]$_DFF_P_/QN to out.out_data[448]$_DFF_P_/D;
               84 of 15358 endpoints miss, by 0.7368 ns in all; 47 of 48 items pass (TT, FF, scan_shift, hold)
   electrical  slew/func/SS  1 pins over; worst clone_1_recover.walk_gate.gate/SE 0.5364 ns (at most 0.32),
               also at TT (0.5211), FF (0.5158) and in scan_shift
   figures     setup_slack_ns=-0.027774 hold_slack_ns=0.013722 power_mw=128.04 cell_area_um2=13540
               wire_length_um=1.4021e+06

The setup misses of r32 at TT (-17.7 ps) and in scan_shift (-50.9 ps, ``cfg.request_address`` to
``cfg.answer_data``) are gone; the worst path of that family reads +78.1 ps in func at SS on the flow's
extraction.
The slew pin is the scan enable's branch to a copy of the walk's clock gate; the stage's slew repair leaves it
over the limit, and why is not yet traced.

Trial r33m: a setup margin at the global route
==============================================

r33m took r33's tree database into a worktree of its own (7 threads) and aimed the route stage's repair 30 ps
above zero (``PRE_GLOBAL_ROUTE_TCL`` setting ``SETUP_SLACK_MARGIN``), for the 60 ps that r32 lost from the global
route's estimate to the extraction. The repair then worked on 1,571 endpoints instead of 703 and took 88 minutes
instead of 34 (the stage 1 h 55 min against 56 min):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after the global route's repair
     - r33 (margin 0)
     - r33m (margin 30 ps)
   * - setup at SS, estimate
     - -10.52 ps, 17 endpoints
     - -3.24 ps, 1 endpoint
   * - hold at FF, estimate
     - +15.01 ps
     - +3.43 ps
   * - cells, area
     - 112,668, 13,610 um2
     - 112,891, 13,642.7 um2

Its detailed route ended with no violation, and the repair stage of 5cac174 then ran on it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - repair stage (flow's extraction)
     - r33
     - r33m
   * - before: setup at SS, hold at FF
     - -70.51 ps (411 endpoints, TNS -8.05 ns), -10.23 ps
     - -35.11 ps (103 endpoints, TNS -0.925 ns), -13.29 ps
   * - repairs
     - 70 slew buffers on 65 nets, 1,357 Vt swaps, 240 hold buffers
     - 60 slew buffers on 57 nets, 494 Vt swaps, 334 hold buffers
   * - changed nets 20 um or more beyond their pins
     - 3
     - 6, the most 47.8 um (``dec_stack_offset[28]``)
   * - after: setup at SS, hold at FF, slew pins
     - -27.77 ps (TNS -0.737 ns), +12.48 ps, 1
     - -5.83 ps (TNS -0.011 ns), +9.61 ps, 1

66b3e1a takes the margin into main's flow. The whole signoff run of r33m's final database (in its worktree, so
the lock check was not applicable) ended ``SIGNOFF OPEN`` with 25 checks passed::

   slack       setup/func/SS  -0.005833 ns, align.group_window_disp[25]$_DFF_P_/QN to out.out_data[450]$_DFF_P_/D;
               4 of 15358 endpoints miss, by 0.0107 ns in all; 47 of 48 items pass
   electrical  slew/func/SS  1 pins over; worst clone_1_recover.walk_gate.gate/SE 0.5145 ns (at most 0.32)
   figures     hold_slack_ns=0.014179 power_mw=128.23 cell_area_um2=13576 wire_length_um=1.4041e+06

``runs/signoff.csv`` holds this run's figures.
