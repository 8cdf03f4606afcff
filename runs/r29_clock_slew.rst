=====================================
r29 tree trials: clock-pin slew at TT
=====================================

These trials build the clock tree on run r29's placed database (``3_place.odb``, ff29706) as the flow does,
without repair (``flow/clock_pre.tcl``, the builder with the flow's ``CTS_ARGS``, a detailed placement, then
``flow/clock_post.tcl`` up to ``repair_timing_helper``), in a session of their own. Trial B is the flow before
this change and is the trial B of the port skew record. Trial C adds the far register step of
``flow/clock_post.tcl``. Slews and arrivals were taken one corner at a time on the placement estimate of the
fitted RC, with propagated clocks and no derating, at every register and register file clock pin. The slack
figures are the flow's own, SS and FF in one session with derating, read before any repair.

Cause
=====

Signoff holds the slew at every clock pin to 60 ps at TT. The flow times SS and FF against the Liberty limit of
320 ps, so no repair sees these pins. In trial B all 19 pins over 60 ps sit below a clock gate, on trees of 25 to
139 registers for which the builder makes no leaf buffers. Their registers hang on the last branching buffers,
which the builder leaves at the branching points, and registers placed apart from their group are sent to a
branch far away.

::

   net39744 (wire39753)                           4 recover.walk_release_file  150 to 154 um  171.1 to 171.5 ps
   clknet_4_3__leaf_retire.record_clock           retire.record_new_tag[20]    143 um         138.8 ps
   clknet_1_1_0_recover.kind_copy[0].copy.clock   6 recover.kind_copy          26 to 70 um    60.2 to 76.3 ps
   clknet_3_6_0_recover.walk_clock                8 recover.walk_release_tag   61 to 67 um    66.4 to 67.8 ps

The four ``recover.walk_release_file`` registers lie about 165 um from the nearest leaf of the walk gate's tree,
whose leaves all sit below y = 170 um. The builder hung them on ``clkbuf_3_5_0_recover.walk_clock``, and its clock
net repair (``-repair_clock_nets``, the only long wire it reported) put ``wire39753`` beside that buffer, ahead of
the whole wire. The retire record's register is 143 um from its leaf, although a leaf of the same gate lies within
5 um of it. The kind copies and the walk tags lie up to 70 um from leaf buffers that sit at the branching points,
and the wire to the farthest slows the nearer registers of the same leaf too.

Fix
===

After the register files are hung on the tree and before the port register step, every register more than 55 um
from the driver of its clock net moves to the nearest leaf of the same gate within 55 um. The others are grouped
by location, and each group gets a ``BUFx12`` at its centre, driven from the leaf. On r29's placement one
register moved (``retire.record_new_tag[20]`` to ``clknet_4_11__leaf_retire.record_clock``) and seven buffers
were added, on the leaves of ``recover.redirect_gate`` (two), ``recover.settle_gate`` (one) and
``recover.walk_gate`` (four). The port register step then added 55 buffers, two more than in trial B, on the
two leaves that lost a long branch and now arrive early.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - tree trial on r29's placement
     - B: flow before the change
     - C: with the far register step
   * - clock-pin slew at TT: worst, pins over 60 ps, over 50 ps
     - 171.5 ps, 19, 33
     - 41.5 ps, 0, 0
   * - clock-pin slew at SS: worst
     - 175.6 ps
     - 56.2 ps
   * - port registers from their mean, SS / TT / FF (ps)
     - -27.2/+23.4, -16.8/+33.1, -13.8/+36.5
     - -25.0/+23.3, -14.7/+33.0, -13.8/+36.5
   * - all registers at SS: earliest, latest, skew (ps)
     - 475.2, 588.6, 113.4
     - 475.2, 651.7, 176.5
   * - all registers at TT
     - 340.1, 426.6, 86.5
     - 340.1, 477.3, 137.2
   * - all registers at FF
     - 261.9, 337.8, 75.9
     - 261.9, 374.5, 112.6
   * - setup before repair: WNS, TNS, endpoints
     - -159.76 ps, -15.23 ns, 444
     - -159.76 ps, -15.02 ns, 435
   * - hold before repair: WNS, TNS, endpoints
     - -86.67 ps, -12.04 ns, 803
     - -82.59 ps, -12.21 ns, 813
   * - scan links with the capture clock over 24 ps late, FF
     - 94 (worst 53.1 ps)
     - 96 (worst 72.8 ps)
   * - buffers added after the tree
     - 53
     - 62 (7 far, 55 port), one register moved

The all-register figures are those of ``scripts/clock_report.py``. The register files' clock pins stay at 538.5
to 587.9 ps at SS in both trials. The worst clock-pin slew at TT in trial C is a leaf of the output register
(``clknet_leaf_47_out.out_clock``) that the step does not touch. The highest slew on a buffer input of the tree is
165.1 ps at SS, at the input of the buffer for the four walk registers, under the Liberty limit.

The four ``recover.walk_release_file`` registers now arrive 68 ps later at SS, 51 ps at TT and 37 ps at FF,
because their buffer sits at the end of 165 um of wire and switches on a slow input. They are not port registers.
Without them the latest register arrival is the same as in trial B at every corner, so they alone set the rise
in skew and insertion delay. They also take the four worst scan links (65 to 73 ps at FF, into their scan
inputs).

Other trials
============

The same placement and tree were used for four further trials, none taken.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - trial
     - result
   * - ``repair_clock_nets -max_wire_length 35`` after the port register step
     - 163 buffers in 95 nets, hold before repair -226.3 ps and -38.86 ns, setup TNS -45.18 ns
   * - the far register step after the port register step, buffers only, 35 um
     - 23 buffers, setup TNS before repair -18.35 ns over 530 endpoints
   * - the same at 55 um
     - ``retire.record_new_tag[20]`` 72.6 ps after the port registers' mean at TT, hold WNS -133.5 ps
   * - the far buffers fed from the net above the leaf
     - worst slew at TT 61.5 ps, on a leaf of ``recover.redirect_gate`` that the port register step no longer
       buffered, and the walk registers only 6 ps earlier at SS

A tree without ``-repair_clock_nets``, with the step (buffers only) after the port register step, left
``recover.walk_release_file[5]`` at 69.3 ps at TT, because its leaf then drives the long wire to the new buffer.
The clock net repair stays in ``CTS_ARGS``.

Not run or not checked
======================

No trial was repaired, routed or extracted, and signoff has not run on either database, so the slews after
routing and the hold buffers that the late walk registers need are not known. Slew was read at the clock pins of
registers and register files, not at the clock gates' own clock pins. Cloning the walk gate beside its four far
registers, or placing them nearer the gate, would keep them at the tree's level and was not tried. The reach of
55 um was chosen from this one placement, and 45 or 65 um were not tried.
