=====================================
r29 tree trials: port register skew
=====================================

Two clock tree trials were run on run r29's placed database (``3_place.odb``, ff29706). Each builds the tree
without repair as the flow does (``flow/clock_pre.tcl``, the builder with the flow's ``CTS_ARGS``, a detailed
placement, then ``flow/clock_post.tcl`` up to ``repair_timing_helper``) in a session of its own at 4 threads.
Trial A runs ``clock_post.tcl`` without the port register step and trial B runs it with the step. The arrivals
below were taken one corner at a time on the placement estimate of the fitted RC, with propagated clocks and no
derating. The port registers are the 2,689 registers with a path from or to a ``core_clk`` port, leaving out
clocks, resets, scan ports and the ``cfg_`` ports. The slack figures are the flow's own, SS and FF in one session
with derating, read before any repair.

Cause
=====

In trial A every port register more than 40 ps early at SS sits below a clock gate. There are 134 of them, all
behind ``out.out_gate`` (the output register) or ``retire.record_gate``. The output register is spread from
y = 4 to 223 um, and its gate at (44.2, 113.7) um feeds a north and a south branch of the same depth. The north
leaves (y = 116 to 223 um) were clocked 25 to 51 ps before the mean at SS and the south leaves up to 25 ps after
it. The whole retire record tree was 31 to 43 ps early. The south leaves of the output register are the latest
port registers at FF (+39.0 ps), because their wire delay does not scale with the corner.

::

   clknet_leaf_36_out.out_clock   7 registers  -50.7 ps SS  -19.8 ps FF  (52.7, 152.2) um
   clknet_leaf_51_out.out_clock   3 registers  +24.7 ps SS  +35.9 ps FF  (73.0, 24.0) um

Trial B buffers 52 leaves in the first round (37 of the output register and 15 of the retire record). The mean
rose by 4.6 ps at SS, which left one leaf of ``recover.redirect_gate`` 29.2 ps early, and the second round
buffered it. The buffered registers moved by 31.0 ps at SS, 21.7 ps at TT and 16.1 ps at FF on average.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - tree trial on r29's placement
     - A: without the step
     - B: with the step
   * - port registers at SS: earliest, latest, mean (ps)
     - 497.5, 576.3, 548.2 (-50.7, +28.1)
     - 525.7, 576.3, 552.9 (-27.2, +23.4)
   * - port registers at TT
     - 356.1, 422.6, 386.3 (-30.2, +36.3)
     - 372.7, 422.6, 389.5 (-16.8, +33.1)
   * - port registers at FF
     - 273.5, 333.6, 294.6 (-21.1, +39.0)
     - 283.3, 333.6, 297.1 (-13.8, +36.5)
   * - register files' read clocks on port paths, from the mean, SS
     - +3.7 to +39.7 ps
     - -1.0 to +35.0 ps
   * - all registers, SS / TT / FF skew
     - 96.5 / 75.4 / 67.7 ps
     - 96.5 / 75.4 / 67.7 ps
   * - clock-pin slew at TT: worst, pins over 60 ps
     - 171.5 ps, 27 (15 port registers)
     - 171.5 ps, 19 (7 port registers)
   * - setup before repair: WNS, TNS, endpoints
     - -159.69 ps, -15.73 ns, 456
     - -159.76 ps, -15.23 ns, 444
   * - hold before repair: WNS, TNS, endpoints
     - -86.39 ps, -9.15 ns, 705
     - -86.67 ps, -12.04 ns, 803
   * - scan links with the capture clock over 24 ps late, FF
     - 87 (worst 56.4 ps)
     - 94 (worst 53.1 ps)
   * - buffers added
     - none
     - 53

Every port register is within 40 ps of the mean at all three corners in trial B. The latest at FF are still the
south leaves of the output register, 3.5 ps inside the aim, and no step in the flow moves them earlier.

The step costs hold. The north half of the output register sits among the S1 register's flops
(``align.group_gate``), which are clocked as early and are not port registers. Twenty-eight scan links from
those flops into the output register now have 24 to 40 ps of skew at FF, beyond the plan's 24 ps, and 21 other
links fell under it. Hold TNS before repair rose by 2.9 ns over 98 more endpoints. Setup TNS improved by
0.5 ns, and the worst setup and hold slacks moved by less than 0.3 ps.

Not run or not checked
======================

No trial was repaired, routed or extracted, so the hold buffers that the step costs and the skew after routing
are not known, and signoff has not run on either database. The register files' read clocks stay up to 35 ps late
at SS, and it is not checked whether signoff counts them among the port registers. The worst clock-pin slews
at TT come from causes that the step does not touch. Four ``recover.walk_gate`` flops hang on a buffer
(``wire39753``) that is not in the placed database and drives them from the gated clock net, so that the tree
builder took it as a sink (171.5 ps), and one flop of the retire record
hangs on a long leaf (138.8 ps). Both are over signoff's 60 ps. Delaying the S1 register's leaves beside the
output register, which would keep those scan links together, was not tried.
