==================================================
r06: placement after three more timing changes
==================================================

Commit 6ea8d73 adds three changes to the RTL of r05: each free-list lane finds its next free tag with a balanced
tree, the history record's tag parity is computed in balanced pairs, and the aligner counts syncs with two full
adders. It was placed with the same flow and settings as r05.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (d18e99e)
     - r06 (6ea8d73)
   * - synthesized cells (macros included)
     - 95,097
     - 96,086
   * - die
     - 95.90 x 371.52 um
     - 96.34 x 375.84 um
   * - placer's routing overflow at the end of global placement
     - 127 (1.7% of tiles)
     - 81 (1.3% of tiles)
   * - placed setup WNS at SS
     - -134 ps
     - -271 ps
   * - placed setup TNS at SS
     - -2.3 ns
     - -75.2 ns

The run failed its purpose. The worst path now starts at the queue head and ends at the window's payload
register::

   Startpoint: align.head_col[2]$_SDFFE_PN0P_
   Endpoint: align.group_payload[101]$_DFF_P_
   -270.70   slack (VIOLATED)

At global placement the worst path ran from ``align.head_row`` to ``align.group_candidate_count`` (-279 ps). Both
pass through the aligner's window select, whose sync count changed in this commit, so the new count is the first
suspect. It was not isolated, because no run placed the three changes separately. The next run should place
d18e99e's aligner with 6ea8d73's free list and history, and read the mapped netlist of the sync count.

A second placement of the same RTL in the flow's own folder gave the same -270.7 ps, with 781 failing endpoints
(align to align 446, recovery to the maps 319, align to the vector map 7, redirect pins 8), hold WNS at FF of
-8.0 ps at ``ckpt.word[9]/raddr_in``, which the redirect pins feed directly, and no overflow in a global-route
probe (M3 at 58.8%, 41.1% overall).

r05 stays the best placed result. Not checked in this run: hold, clock tree, routing, the scan_shift mode.
