========================================
r10: estimate RC and stage setup margins
========================================

Before routing, the flow estimates wire parasitics from the platform's layer RC (``setRC.tcl``). The signoff run
extracts the routed block with the platform's rules. ``scripts/correlate_rc`` compares the two on the final
database of run r10 (commit 8402982) and the SS SPEF of its whole signoff run. ``scripts/stage_margins`` compares
each stage's setup WNS with signoff's. Both scripts only read, and the flow does not use what they found yet.
Timing is at SS with 5% derate and 35 ps uncertainty.

Wire capacitance per layer
==========================

The script extracts the final database again with the platform's rules and with segment merging off, so that each
extracted segment lies on one layer. A segment's capacitance is its ground and coupling capacitance, and its length
is the centre line of its wire shape. Each layer's value is the sum of its segments' capacitance over the sum of
their lengths. This extraction agrees with the signoff SPEF net by net: 12 of 109,540 nets are more than 1% apart
(4.6% at most), and the totals are 230,008.1 fF and 230,007.2 fF.

A least-squares fit of each net's SPEF total over its routed length on each layer was tried first and dropped.
With terms for vias and terminals, it put a quarter of the capacitance on the vias and a negative value on each
terminal, and M2 moved from 0.169 to 0.234 fF/um with the choice of terms, because M2 on this block is mostly
short stubs at the pins. The sums over segments leave no such freedom.

.. list-table::
   :header-rows: 1

   * - layer
     - estimate (fF/um)
     - extracted (fF/um)
     - estimate / extracted
     - routed length (um)
   * - M2
     - 0.1845
     - 0.1997
     - 0.924
     - 179,567
   * - M3
     - 0.1540
     - 0.1829
     - 0.842
     - 373,133
   * - M4
     - 0.1894
     - 0.2091
     - 0.906
     - 206,466
   * - M5
     - 0.1716
     - 0.1995
     - 0.860
     - 237,978
   * - M6
     - 0.1761
     - 0.1981
     - 0.889
     - 59,651
   * - M7
     - 0.1470
     - 0.1990
     - 0.739
     - 117,818

The estimate is low on every layer, by 7.6% on M2 up to 26.1% on M7, so each layer misses the 5% limit. The
placement estimate uses one value for all signal wire (``set_wire_rc -signal``, 0.1733 fF/um), which is 11.5%
under the average of all routed wire (0.1958 fF/um).

Slack at the worst endpoints
============================

Two sessions time the final database with the SS Liberty of the three Vt flavours and the register files, and
with the functional SDC read with ``clock_tree_built`` set, so that clocks are propagated and port delays follow
the tree. One estimates parasitics from the database's global-route guides (``estimate_parasitics
-global_routing``), and the other reads the SPEF. Each loads its parasitics both before and after the SDC, as
signoff does, because the SDC picks its reference registers from the arrivals at the time it is read and its port
loads reach a net only when the parasitics are loaded again. With the SPEF the session repeats signoff's figures
(WNS -77.88 ps, TNS -22.88 ns). The 1,000 worst endpoints by extracted slack run from -77.9 to +12.9 ps.

.. list-table::
   :header-rows: 1

   * - estimate RC
     - estimated WNS
     - estimated minus extracted, median
     - range
     - within 30 ps
   * - platform (``setRC.tcl``)
     - -21.9 ps
     - +50.3 ps
     - -13.0 to +96.0 ps
     - 185 of 1,000 (18.5%)
   * - platform with ``flow/estimate_rc.tcl``
     - -65.7 ps
     - +3.3 ps
     - -48.6 to +52.2 ps
     - 944 of 1,000 (94.4%)

The platform's values make the estimate about 50 ps optimistic on the worst paths, and the requirement of 90% is
missed. The largest differences with them are on the register port's answer data, the output register and the map
update loop::

   cfg.answer_data[4]$_DFF_P_/D                     extracted    -53.0  estimate     43.0
   out.out_data[200]$_DFF_P_/D                      extracted    -69.2  estimate     26.3
   int_map.entry[1].speculative[3]$_SDFFE_PN0P_/D   extracted    -68.1  estimate     22.9
   FAIL slack: 18.5% of the 1000 worst endpoints within 30 ps, under 90%

The same estimate on the global-route database ``5_1_grt.odb`` also gives -21.93 ps, where the flow's own
global-route report read -9.35 ps. That stage loads the slow and fast corners in one session. The 12.6 ps between
the two figures was not traced.

Fitted values
=============

``scripts/correlate_rc --write-rc flow/estimate_rc.tcl`` writes the extracted values as ``set_layer_rc`` lines for
M2 to M7, with the platform's resistance repeated because ``set_layer_rc`` clears a value that it is not given.
The file is generated and committed with its generator. The flow does not read it yet. Sourced after
``setRC.tcl`` (for example by a ``SET_RC_TCL`` of the flow's own that sources both), it would change every estimate
made from global-route guides, that is the repair and the report of the global-route stage. That repair would then
see the worst paths about 50 ps later than now, as signoff sees them, and would fix them before detailed routing,
at the cost of more run time and buffers in a stage that already took 1 hour 53 minutes. Placement and the clock
tree use ``set_wire_rc``, which the file leaves as it is.

Stage margins
=============

A stage's distance is its setup WNS at SS minus signoff's. The placement figure is the "worst slack max" of
``3_detailed_place.rpt``, the clock tree's the last one in ``4_1_cts.log`` (the stage's own report is written
before the repair in ``flow/clock_post.tcl`` and reads -517.38 ps on r10), and global routing's that of
``5_global_route.rpt``. Signoff's is ``setup_slack_func_SS_ns`` of its ``report.json``.

.. list-table::
   :header-rows: 1

   * - stage
     - r07 WNS (ps)
     - r07 distance (ps)
     - r10 WNS (ps)
     - r10 distance (ps)
     - margin (ps)
   * - placement
     - -64.97
     - +185.61
     - -132.28
     - -54.40
     - 190
   * - clock tree
     - -60.95
     - +189.63
     - -61.49
     - +16.39
     - 190
   * - global route
     - -154.33
     - +96.25
     - -9.35
     - +68.53
     - 100
   * - routed (flow's final report)
     - -250.58
     - 0.00
     - -77.88
     - 0.00
     - none
   * - signoff
     - -250.58
     -
     - -77.88
     -
     -

Each margin is the largest distance of the two runs, rounded up to 10 ps. On the final run, each of the three
stages must lie within its margin of signoff's WNS, and ``scripts/stage_margins`` fails when one does not or when a
figure can't be read. r10 passes, as it must, since its own figures went into the margins. r07's large distances
after placement and the tree come from a flow without repair at global route, which lost 93 ps in that stage. With
the flow of r10 the distances were -54, +16 and +69 ps, and margins from that flow alone would be 60, 20 and 70 ps,
but they would rest on a single run.

Runs and run times
==================

Both scripts ran in the worktree with ``build/flow`` and ``build/signoff/full`` linked to r10's flow and signoff
folders. ``correlate_rc`` runs three openroad sessions at one thread each (layers, estimated and extracted slack),
which took 4 to 5 minutes together and up to 2.8 GB each::

   scripts/correlate_rc --write-rc flow/estimate_rc.tcl            5 min, FAIL on M2 to M7 and on slack
   scripts/correlate_rc --rc $FLOW_HOME/platforms/asap7/setRC.tcl --rc flow/estimate_rc.tcl
                                                                   5 min, PASS
   scripts/stage_margins                                           under 1 s, PASS
   make correlation-cases                                          5 min, both FAIL lines found

On the bad input, every layer reads "FAIL M2: the estimate is 30.0% below the extraction" and so on, and 17 of the
1,000 endpoints are within 30 ps (estimated WNS +4.3 ps).

``make correlation`` runs both scripts on the build's final database and signoff run, and ``make signoff`` ends with
it. On r10 it took 5 minutes and stopped on ``correlate_rc``, which is listed in ``signoff/pending``. The bad inputs
are ``tests/cases/correlate_rc_low_cap.tcl`` (every layer 30% under the extraction) and
``tests/cases/stage_margins_far`` (a global-route WNS 118 ps from signoff's). The second runs in ``make
check-cases``. The first needs the routed block, so ``make correlation-cases`` runs it outside CI. ``make
check-cases`` as a whole was not run here, because it starts from placement, which would have written into r10's
folders through the links. Its new lines were run by hand.

Not checked
===========

- Wire resistance and via resistance of the estimate against the extraction.
- Hold, the TT and FF corners and the scan shift mode.
- The slack of the placement and clock-tree estimates (``set_wire_rc``) against extraction.
- A flow run with ``flow/estimate_rc.tcl`` read by the global-route stage.
- The 12.6 ps between the flow's global-route WNS and this session's estimate on the same database.
