================================
r01: first placement of the RTL
================================

The first complete RTL, at 320 physical registers, went through flat synthesis, the floorplan and global and
detailed placement with the flow's settings (RVT first, LVT and SLVT allowed, 47% utilization, 8 threads). The
RTL of this run was replaced before the first commit, so the run names no commit of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (macros included)
     - 118,677
   * - standard-cell area at synthesis
     - 13,290 um2
   * - die and core
     - 95.04 x 367.20 um and 90.72 x 362.88 um
   * - utilization after global placement
     - 47%
   * - placed setup WNS and TNS at SS
     - -332 ps and -512.6 ns
   * - routing overflow estimated by the placer
     - 646 (5,386 tiles, 4.4%, early in placement)

The worst path ran from the retire record's registered valid bit through the release compare against the
shared-tag table and the duplicate-release logic to a free-list bit::

   Startpoint: retire.record_dst_valid[1]$_DFF_P_
   Endpoint: vec_freelist.free_bits[283]$_SDFF_PN1_
   -332.26   slack (VIOLATED)

The committed RTL differs from this run's on that path. ren_elim passes freed tags to the free list through a
register, so the release compare and the bit set no longer share a cycle, and the free lists give ordered ready
tags with a count. The cell count, more than twice the planned 50,000, led to run r02.

Not checked in this run: hold, clock tree, routing.
