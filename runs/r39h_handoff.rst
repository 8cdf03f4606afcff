===================================================
r39h: the Liberty views against flat timing, traced
===================================================

Runs r36 and r39 wrote every hand-off view and read each back, and ``scripts/check_handoff`` failed on the Liberty
views: on one port path at each corner they lay 10 to 15.8 ps from flat timing, with the Liberty's setup slack
larger and its hold slack smaller, as if its clock came later. Run r39h traced that on r39's views and final
database (worktree of 285249e with the repair stage of 9e60bef), and ran ``make handoff`` and ``make
handoff-cases`` again there with the scripts as they now stand in ``flow/`` and ``scripts/``. The routed block,
its extraction and signoff run are r39's; nothing before the hand-off step was run again.

The trace
=========

Two OpenSTA sessions timed the SS hold path from ``rdr_group[3]`` (rise) to ``recover.redirect_in_flight`` with
``report_checks -format full_clock_expanded``: one flat (``garda_ren.v``, ``garda_ren_SS.spef``, the committed
``garda_ren_func.sdc``, as the check read them) and one with the Liberty in a top of its own.

- The clock pin. Both give ``core_clk`` the SDC's ``BUFx4_ASAP7_75t_R``. In the Liberty's top it drives a lumped
  30.24 fF and reaches the pin 50.28 ps (early) and 55.58 ps (late) after the edge. In flat timing it drives the
  routed net behind the pin, whose resistance shields part of the same capacitance, and the pin's delay is
  41.36 ps (early, setup capture) and 46.71 ps (late, hold capture). The Liberty's clock is therefore about 9 ps
  late at the pin: setup reads 9 ps better and hold 9 ps worse. The check had given each data port the same
  arrival at the pin in both analyses, but not the clock.
- The rest, up to 15.8 ps, came from the data pins, whose edge the same driver gives differently into the lumped
  and the routed load. Timed with the SDC that the Liberty was written from (each driver replaced by the edge
  that it gives, ``build/handoff/work/garda_ren_func_CORNER.sdc``) in both analyses, the old views agreed with
  flat timing within 0.2 ps at every corner.
- The order of reading. The check's flat session, and the sessions that write the slews and the Liberty, read
  the SDC before the SPEF. The SDC's port budgets take their reference register from the clock arrivals as timed
  when it is read (``at_mean_arrival``), so they were chosen on unextracted arrivals. Flat timing with the
  committed SDC then read the hold on this path at -5.9 ps, where signoff reads +20.8 ps. With the SPEF read
  first, the same session gave +21.4 ps hold and +14.6 ps worst setup, signoff's figures.

The fix
=======

- ``scripts/check_handoff.tcl``: the flat and the Liberty sessions both read
  ``work/garda_ren_func_CORNER.sdc``, the SDC that the Liberty of the corner was written from, and the flat session
  reads the SPEF first. ``scripts/check_handoff`` requires that file among the views, and its tolerance goes from
  10 to 2 ps.
- ``flow/handoff_slews.tcl`` and ``flow/handoff_liberty.tcl`` read the SPEF before the SDC.
- ``make handoff-cases`` links the case's SDC of the slow corner beside its views.

The views written in the old order also agreed with flat timing within 0.2 ps under the new comparison, before
the order was changed (SS: setup 55.0 and 112.6 ps, hold -16.3 and 35.8 ps in both). The order moves the slacks,
through the port budgets' reference register, not the agreement.

Figures
=======

``make handoff`` on r39's final database, then ``scripts/check_handoff`` (all views written and read back; the
insertion delays as the Liberty states them):

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12

   * - corner
     - path
     - flat (ps)
     - Liberty (ps)
     - before (ps)
   * - SS
     - setup, ``dec_src_index[2]`` (rise) to ``align.ready_flop``
     - 27.3
     - 27.3
     - 46.2 / 61.6
   * - SS
     - hold, ``rdr_group[3]`` (rise) to ``recover.redirect_in_flight``
     - 9.4
     - 9.4
     - -5.9 / -20.8
   * - TT
     - setup, ``rdr_group[0]`` (rise) to ``history.slot[5]`` write enable
     - 189.5
     - 189.5
     - 192.3 / 204.5
   * - TT
     - hold, ``rdr_group[3]`` (rise) to ``recover.redirect_in_flight``
     - 14.2
     - 14.2
     - 1.4 / -11.9
   * - FF
     - setup, ``rdr_group[0]`` (rise) to ``history.slot[5]`` write enable
     - 238.2
     - 238.1
     - 243.5 / 253.6
   * - FF
     - hold, ``rdr_group[3]`` (rise) to ``recover.redirect_in_flight``
     - 14.6
     - 14.6
     - 24.2 (hold from ``dec_disp[102]``) / 14.1

"before" gives flat and Liberty as r39's ``make signoff`` read them with the old comparison. The flat slacks now
come without port drivers, so they differ from signoff's port paths (SS hold +20.8 ps with the drivers).
``scripts/check_handoff`` passes; ``core_clk`` insertion delay 509.4 to 661.2 ps at SS, 358.0 to 475.7 at TT,
270.6 to 374.3 at FF.

``make handoff-cases`` wrote the slow view from the SDC with its drivers, and the check failed on it as it must:
setup 30.1 and 30.0 ps apart, hold -23.8 and -25.8 ps apart.

What a chip sees
================

A chip timed with the Liberty and a weak driver at ``core_clk`` gets the lumped load's delay, about 9 ps more
than the routed net gives with the same driver at SS. That is stated in ``doc/integration.rst``; the check does
not measure it, since it gives both analyses the same edge at the pin.

Not done: the flow's own repair stage (``flow/eco.tcl``) also loads the design, and with it the SDC, before it
reads the extraction, so its port paths are timed against a reference register chosen on the routed database's
estimate. Its port paths were not compared with signoff's; changing it changes the stage's inputs.
