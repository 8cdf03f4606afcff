=====================================
r02: cell count against NUM_PREGS
=====================================

The RTL of commit b9a509e was synthesized flat with the flow's settings (ORFS synthesis at the WC corner, no adder
map, RVT, LVT and SLVT libraries) at the two ends and the middle of the allowed range of physical registers, to
choose the size nearest the planned 50,000 cell instances.

.. list-table::
   :header-rows: 1

   * - NUM_PREGS
     - cells (16 macros included)
     - of which buffers
     - flip-flops
     - standard-cell area (um2)
   * - 256
     - 84,823
     - 9,978
     - 6,238 + 4 synchronizer flops
     - 10,045
   * - 320
     - 92,077
     - 11,488
     - 6,624 + 4
     - 10,925
   * - 384
     - 95,382
     - 11,910
     - 6,752 + 4
     - 11,300

NUM_PREGS is set to 256, the nearest to 50,000 (commit 75bf2ea). The design stays well off the planned size at
every value: even at 256 it holds 1.7 times the planned cell count, or 1.5 times without synthesis buffers. Most
of the logic is the 24 read ports of each map, the free lists with their six lanes, the shared-tag tables and the
window select of S1, whose size follows from the function and not from NUM_PREGS. No function was cut and nothing
was added to reach a size. The cell area is 1.36 times the plan's estimate of 7,400 um2, so the core at 47%
utilization is larger than the plan's 78 x 312 um.

The bench passes at 256 (all twelve runs, 6.0 slots per cycle).
