==================================
r31 tree trials: register skew
==================================

These trials build the clock tree on run r31's placed database (``3_place.odb``, the merged RTL placed at a target
density of 0.52) as the flow does, without repair (``flow/clock_pre.tcl``, the builder, a detailed placement, then
``flow/clock_post.tcl`` up to ``repair_timing_helper``), in a session of their own at 2 or 3 threads. Trial A is
the flow of f82a306, which has the far register and port register steps that run r31 did not have in full. The
all-register figures are those of ``scripts/clock_report.py`` (earliest and latest arrival, propagated clocks,
placement estimate, no derating). The port register spread and the clock-pin slew were taken one corner at a time
with the same estimate, from the latest rising arrival. The slack figures are the flow's own, SS and FF in one
session with derating, read before any repair. Run r31's own clocked database (``4_cts_r31.odb``) was read the same
way for the cause.

Cause
=====

The builder splits ``core_clk`` into a tree for the 91 clock gates and a tree for the 2,547 registers that are not
gated, and balances the two with 38 delay buffers by its own estimate. Six of them sit in series at the root of
the register tree (``delaybuf_32_core_clk`` to ``delaybuf_37_core_clk``), and chains of one to six sit ahead of
some gates. In trial A the registers that are not gated are 13 or 14 buffers from the port and arrive at 571 to
641 ps at SS (mean 616 ps). The three large gated groups hang at the third or fourth level of the gate tree::

   gate                  registers  levels above / below  gate at (um)   registers' centre (um)  SS arrival ps
   out.out_gate             644     3 / 6 to 7             (47.6, 141.5)  (38.6, 94.6)            558.6 to 606.4
   out.skid_gate            644     3 / 6                  (47.6, 142.3)  (37.5, 102.0)           569.3 to 620.4
   align.group_gate         638     4 / 5                  (38.9, 184.9)  (29.1, 198.5)           568.5 to 605.4

Fifteen of the 18 ``align.entry`` gates (85 registers each) arrive at 560 to 580 ps, the other three at 591 to 603
ps. The latest gated registers are the map entries behind the longest delay chains (``int_map.entry[1]``, ``[2]``
and ``[5]``, 15 buffers, 659 ps).

Below ``recover.redirect_gate`` the builder makes a tree of two branch buffers and no leaf buffers for 25 registers
spread over 194 um in y. The far register step moved one of them and hung two groups (five and four registers) on
a ``BUFx12`` below each leaf, which adds a stage at the end of a long wire. These nine are the latest registers in
trial A (671.8 and 697.6 ps at SS), the worst hold endpoint before repair (``recover.redirect_slot[1]``,
-166.78 ps), and the latest port registers (+115.9 ps from the mean at SS). The leaf ``clknet_1_0_0`` keeps the
wire to its far buffer, and its 13 registers have up to 91.5 ps of clock slew at TT.

Run r31's database was read after repair. Setup repair swapped ``clkbuf_0_core_clk``, ``clkbuf_1_0_0_core_clk`` and
``clkbuf_leaf_21_core_clk`` (above both output gates) and ``delaybuf_17_core_clk`` (above ``align.group_gate``) to
SLVT. The same registers arrive 79.4 ps earlier there than in trial A (``out.out_gate`` mean 497.5 against 577.4 ps
at SS) and ``align.group_gate`` 96 ps earlier, which accounts for most of the gap between the earliest arrivals of
r31's clock report (455.6 ps) and trial A (540.1 ps). The tree structure is otherwise the same in both.

Fix
===

The far register step drives each new buffer from the net above the leaf, so that the group is clocked at the
level of the leaf (trial B). On r31's placement it moves the same registers and adds the same two buffers. The
nine far registers arrive at 635.7 and 638.6 ps at SS, and the leaf above loses its long wire.

A new step after it takes each clock gate's registers' mean arrival at SS against the mean of the registers that
are not gated (647.3 ps with the flow's derating), and gives each gate more than 25 ps ahead one ``BUFx12`` at
its clock pin (trial C). It buffered 38 gates in one round, among them ``out.out_gate`` (42.4 ps early),
``retire.record_gate`` (45.7 ps), ``recover.settle_gate`` (41.9 ps), ``align.group_gate`` (34.5 ps),
``out.skid_gate`` (28.9 ps) and 17 ``align.entry`` gates (43.8 to 51.8 ps). A second round found none. The port
register step then buffered no leaf. The gates' enables gain the buffer's delay, and setup before repair rose by
33 ps. The latest registers are still the map entries behind the builder's longest delay chains (659.0 ps at SS),
and the latest port registers at TT and FF are the two south-east leaves of the output register
(``clknet_leaf_57_out.out_clock``, about (79, 3) um), whose wire delay does not scale with the corner.

Both steps are in ``flow/clock_post.tcl``.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - tree trial on r31's placement
     - A: flow of f82a306
     - B: far buffers above the leaf
     - C: B and the gate step
   * - all registers, SS: earliest, latest, skew (ps)
     - 540.1, 697.6, 157.5
     - 540.1, 659.0, 118.9
     - 559.3, 659.0, 99.7
   * - all registers, TT
     - 377.9, 502.2, 124.3
     - 377.9, 466.3, 88.4
     - 390.6, 467.1, 76.5
   * - all registers, FF
     - 285.7, 388.4, 102.7
     - 285.7, 355.6, 69.9
     - 294.5, 369.0, 74.5
   * - port registers from their mean, SS / TT / FF (ps)
     - -23.1/+115.9, -21.3/+91.9, -19.5/+75.2
     - -23.1/+56.9, -21.2/+42.6, -19.4/+40.4
     - -21.1/+30.6, -16.7/+40.4, -16.0/+43.5
   * - clock-pin slew at TT: worst, pins over 50 ps
     - 91.5 ps, 13
     - 49.4 ps, 0
     - 49.4 ps, 0
   * - setup before repair: WNS, TNS, endpoints
     - -282.89 ps, -72.57 ns, 1,226
     - -282.89 ps, -54.20 ns, 1,206
     - -249.63 ps, -56.93 ns, 1,161
   * - hold before repair: WNS, TNS, endpoints
     - -166.78 ps, -12.23 ns, 873
     - -101.40 ps, -12.04 ns, 876
     - -100.66 ps, -11.67 ns, 807
   * - cells added by the tree step
     - 2,174 (636 dummy loads, 2 far and 4 port buffers)
     - 2,174 (the same)
     - 2,208 (636 dummy loads, 2 far and 38 gate buffers, no port buffer)
   * - hold repair alone (15 ps margin): cells added, hold WNS after
     - 2,551, -3.38 ps (TNS -5.56 ps)
     - 2,548, -3.38 ps (TNS -5.56 ps)
     - 2,799, -19.60 ps (TNS -19.60 ps)

Hold repair alone was run on each trial's database with the flow's margins (``repair_timing_helper -hold``),
without setup repair. It found 2,641 endpoints inside the margin in trial A, 2,637 in trial B and 2,879 in trial C,
and in every trial it stopped with ``out.skid_data[13]`` (scan input) unrepaired. Setup TNS after it is -73.23 ns
in trial A, -54.78 ns in trial B and -56.74 ns in trial C. The gate step thus costs 251 more cells than trial B and
leaves that endpoint 16 ps worse, although hold before repair is slightly better. Run r31 inserted 4,024 hold
buffers after its setup repair, so its count is not comparable with these.

Other trials
============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - builder option added to ``CTS_ARGS``
     - result
   * - ``-balance_levels``
     - the builder reports it obsolete (CTS-0132) and builds the same tree, stopped
   * - ``-delay_buffer_derate 0.5`` and ``0``
     - the same 38 delay buffers and the same tree as trial A, stopped
   * - ``-sink_clustering_size 16 -sink_clustering_max_diameter 30``
     - 1,400 cells; registers at 557.7 to 697.3 ps at SS (latest arrival), port registers -24.4/+115.2 ps at SS,
       91.5 ps slew at TT, setup -287.41 ps, hold -161.47 ps; the redirect gate's tree is unchanged, because
       the builder does not cluster a tree of 25 sinks
   * - ``-no_insertion_delay``
     - the gates go into the register tree with no latency balance, so every gated group hangs below a leaf;
       ``clock_post.tcl`` stops, as there is no ``core_clk_regs`` leaf
   * - ``-macro_clustering_size 1``
     - the builder stops with ORD-2008 (unknown master term type)

Not checked
===========

No trial was routed or extracted, and none ran setup repair, so whether repair still swaps the gate tree to SLVT is
not known. The skew over all registers stays above the target of 50 ps at SS. The port registers lie within 40 ps
of their mean at SS in trial C only, and stay 0.4 ps over at TT and 3.5 ps over at FF. In trials A and B they are
over at every corner. The worst clock-pin slew at TT in trials B and C (49.4 ps) is 0.6 ps inside the flow's 50 ps.
Hold at the gate enables after the gate step was not read on its own. Neither step was run again on r29's
placement, and the far step's case of a leaf driven by a cell other than a buffer did not occur here.