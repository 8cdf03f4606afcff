===============================
r05: placement at NUM_PREGS 256
===============================

Commit d18e99e, with the first seven timing changes of the RTL, went through flat synthesis, the floorplan, the
scan swap and stitching, and timing-driven global and detailed placement at 6 threads. Timing is at SS with ideal
clocks, 5% derate and 35 ps uncertainty, from the flow's report after detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - r01 (320, before f2ef5d9)
     - r05 (256, d18e99e)
   * - synthesized cells (macros included)
     - 118,677
     - 95,097
   * - die
     - 95.04 x 367.20 um
     - 95.90 x 371.52 um
   * - utilization after global placement
     - 47%
     - 48%
   * - placer's routing overflow at the end of global placement
     - not recorded
     - 127 (1,867 tiles, 1.7%)
   * - placed setup WNS at SS
     - -332 ps
     - -134 ps
   * - placed setup TNS at SS
     - -512.6 ns
     - -2.3 ns

The worst path starts at the north link's valid bits and ends at the register of ``dec_ready``::

   Startpoint: dec_uop_valid[0] (input port clocked by core_clk)
   Endpoint: align.ready_flop$_SDFF_PN0_
   470.00  470.00 v input external delay
   ...     MAJx2, NOR2, OR3, AO21, OA211, AO221 after the slot decode
   -134.43   slack (VIOLATED)

A report of the placed database (``report_checks -format end`` at SS after ``estimate_parasitics -placement``)
gives 85 failing endpoints, nearly all fed from the pins: the north link's valid bits into ``dec_ready``, the queue
count and the clock-gate enables of the queue entries (-134 to -68 ps), the redirect pins into ``redirect_valid``,
``redirect_error`` and the output and skid valid bits (-103 to -86 ps), and the incoming window's displacement and
payload registers (-26 ps and better). The delta loop itself meets with +70 ps (``stack.delta_zero``), so the
window select and prefix sums of finding R7 fit in one cycle once placed.

The RTL prepares the next queue count for every incoming count and lets the pins select one, but synthesis folds
the select back into the adder, so the incoming count still passes a full adder after the 470 ps input delay. The
next step is to keep the prepared values apart, for example as registered one-hot candidates that only an and-or
of the contiguous valid bits selects, and to check the mapped netlist for the adder. The second path, from
``rdr_snap`` to a checkpoint macro's read address (-30 ps), needs the macro's address buffered near the east edge.

The placed report also shows 6,778 slew violations, all on the scan enable net, which reaches every scan flop
unbuffered because the functional SDC holds ``scan_en`` at 0 and repair skips a constant net. The scan enable must
get a buffer tree before the clock tree is built. The first path keeps placed setup WNS at -134 ps against the
placement target of -59 ps (5% of the period), so that target is missed.

Not checked in this run: hold, clock tree, routing, the scan_shift mode.
