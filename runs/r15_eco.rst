======================================
r15: repair stage on the routed block
======================================

The eco stage sits between routing and the final views and repairs what routing left on the extracted block. It
runs four OpenROAD sessions on the routed and filled block (``5_3_fillcell.odb``):

.. list-table::
   :header-rows: 1

   * - session
     - script
     - work
   * - extraction before
     - ``flow/extract.tcl``
     - extracts with the platform's rules, writes ``5_4_eco_before.spef``, reports setup at SS and hold at FF
   * - repair
     - ``flow/eco.tcl``
     - reads that SPEF for each corner, removes the fill, opens incremental global routing, repairs slew, the
       worst setup endpoint and then hold, legalizes only new and resized cells, removes the wires of nets whose
       pins changed or moved, and closes global routing
   * - routing
     - ``flow/eco_route.tcl``
     - routes, repairs antennas, fails on any router violation or unrouted net, fills and writes ``5_4_eco.odb``
   * - extraction after
     - ``flow/extract.tcl``
     - the same figures on ``5_4_eco.odb``

``make eco`` runs them and copies ``5_4_eco.odb`` to ``5_route.odb``, where the final stage reads it. Timing is at
SS with 5% derate and 35 ps uncertainty, hold at FF with 8 ps, from the stage's own extraction.

Cause of r14
============

r14 extracted the block in the session that later routed it. Extraction rewrites every wire of the database in its
own order. On the platform's small test block (gcd, 441 nets), ``extract_parasitics`` alone changed the encoding of
431 wires. With nothing else changed, the router then found pins that those wires no longer reached on 51 nets,
reported 5,699 violations in its first pass against 4 without the extraction, and stopped with a connectivity
error (DRT-0206). On r07 the same
order of steps gave the 2,415,480 violations of r14.

Two more faults rerouted nets that kept their pins. r14 compared nets by their cells' master names, so each of the
2,374 Vt swaps put the nets of its cell on the list to route again and let the cell move in legalization. Every
ASAP7 cell has the same pins and routing obstructions in its three Vt flavours (all 424 pairs compared), so a swap
needs no routing. And global routing removes the wire of every net it routes again: ``global_route -end_incremental``
routes each net of a swapped cell again, and with global-route estimates the resizer does it during repair. On
r07 the first repair of this run lost 3,411 wires that way, beyond the 2,793 nets that had changed.

Fix
===

- Extraction runs in sessions of its own, and the repair reads only the SPEF.
- Nets are compared by their cells' places and routing shapes, so a Vt swap keeps its cell locked and its nets'
  wires. Nets on swapped cells have their wires detached and their guides saved while global routing closes, and
  get both back afterwards.
- Changed nets get placement estimates in place of global-route ones, and hold is repaired after setup, so that
  the faster cells of the setup repair are covered.
- Routing runs in a session without timing. After pin access the router had 8.2 GB in the repair session,
  against 2.0 GB alone.

Run on r07
==========

The stage ran on a copy of r07's routed block at 4 threads with the flow of commit e47def6, one session after the
other through the same make commands as ``make eco``::

   5_4_eco_before: setup slow wns -250.58 tns -155206.10, hold fast wns -44.97 tns -2608.88, slew 157 cap 0
   [INFO RSZ-0038] Inserted 30 buffers in 34 nets.
   [INFO RSZ-0051] Resized 2107 instances: 7 up, 0 up match, 0 down, 2100 VT
       final |       0 |     217 |            0 |    +0.6% |  15.005 |   0.000 | align.entry[12].value[11]$_DFF_P_/SI
   eco: 1499 new cells, 1507 cells to legalize
   eco: 2861 of 108324 nets changed
   eco: 3551 nets on swapped cells kept, 2868 nets to route
   [INFO DRT-0199]   Number of violations = 5907.
   [INFO DRT-0199]   Number of violations = 546.
   [INFO DRT-0199]   Number of violations = 420.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   eco: the router also changed the wires of 261 kept nets
   5_4_eco: setup slow wns -188.72 tns -94881.90, hold fast wns 10.43 tns 0.00, slew 16 cap 0

The resizer's own count of hold buffers (RSZ-0032, 217) covers only its last pass. The database has 1,462 new
hold buffers, 30 slew buffers and 7 setup buffers, 0.6% more cell area. The setup repair worked on the worst
endpoint only, as in r14.

.. list-table::
   :header-rows: 1

   * - figure
     - r07 routed
     - r14
     - r15
   * - setup WNS, TNS at SS
     - -250.58 ps, -155.2 ns
     - -213.8 ps on the resizer's estimate, not routed
     - -188.72 ps, -94.9 ns
   * - hold WNS, TNS at FF
     - -44.97 ps, -2.61 ns
     - +15.0 ps on the resizer's estimate, not routed
     - +10.43 ps, 0
   * - pins over the slew limit at SS
     - 157
     - not routed
     - 16
   * - buffers for slew, setup, hold
     -
     - 30, 0, 1,547
     - 30, 7, 1,462
   * - cells resized for setup (Vt, size)
     -
     - 2,374, 11
     - 2,100, 7
   * - nets routed again
     -
     - 6,955
     - 2,868, with 3,551 nets of swapped cells kept
   * - router passes (violations, minutes)
     -
     - 2,415,480 at 30% of the first pass, stopped
     - 5,907 in 17.8, 546 in 19.8, 420 in 4.0, 6 in 2.7, 0
   * - router peak memory
     -
     - 27.3 GB at 8 threads, at 30% of the first pass
     - 18.0 GB

At SS, hold after the stage is +18.9 ps, and at FF setup is +120 ps. The hold repair aimed at the flow's 15 ps
margin on placement estimates and lost 4.6 ps to the real wires. r07's own routing had given 65,907 violations in
a first pass of 35 minutes at 8 threads.

The stage took 91 minutes: 6 for each extraction, 16 for the repair and 63 for routing. Of the router's
59 minutes, pin access over every cell took 13 and track assignment 1.5, and its first two passes swept the whole
block at about 18 minutes each, as in a full routing. That part does not shrink with the size of the change, and
neither does the memory.

What failed or went unchecked
=============================

- The first repair of this run used global-route estimates. It inserted 1,399 hold and 57 slew buffers, lost the
  wires of 3,411 nets on swapped cells and left 6,188 nets to route. Routed in the repair session, the router had
  14.3 GB at 10% of its first pass, and the run was stopped when the machine's free memory fell under 12 GB. In a
  routing session of its own it was stopped twice more for memory, at 20% of the first pass and in pin access,
  while another routing and a signoff run shared the machine.
- A trial that took the guides off every net far from the change, to keep the router away from them, was stopped
  in pin access for memory and not repeated. On gcd the router could not clear violations on such nets.
- ``make eco`` itself was not run on r07, because the copy of the block has no stamps of the earlier stages. Its
  four sessions were run by a script in the run folder with the same make commands.
- The stop on router violations was seen to fail on gcd, with the router cut off after its second pass (6
  violations left, exit status 2, no ``5_4_eco.odb``). ``design_is_routed``, which the stage uses for unrouted
  nets, returned 0 on a gcd database with one wire removed. Neither was tried on r07.
- The retry on a pin without access point (DRT-1231) and the antenna repair never ran: no such pin came up, and
  the kit has no antenna rules.
- signoff has not judged the result. Hold at TT is not in the flow's corners, and signoff found -23 ps there on
  r07.
- 16 pins are still over the slew limit, 11 of them on one net (``net32429``, a BUFx5 with eleven loads, worst
  ``_117381_/B`` at 464 ps), which the slew repair left alone. This was not examined.
- The router changed the wires of 261 nets it was not given, near the changed ones.
