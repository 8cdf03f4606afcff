==========================================
r40: one clean make signoff of the flow
==========================================

A fresh clone of 70df013 in an empty build folder (``build/`` a link to an empty cache folder) ran ``make
floorplan``, ``place``, ``cts``, ``route``, ``eco`` and ``final`` in turn at the thread counts that the flow
pins (placement 5, route 14, the rest 8), then pulled bd89581 and ran ``make signoff``. The commits between
70df013 and bd89581 change the hand-off scripts (``flow/handoff_*.tcl``, ``scripts/check_handoff*``), the
Makefile's ``handoff-cases`` target and documents; no stage's input, so no stage ran again. signoff 1.6d.

Stage times
===========

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - minutes
     - note
   * - synthesis and floorplan
     - 10.7
     -
   * - placement
     - 22.8
     - ``3_place.odb`` byte for byte r34's (MD5)
   * - clock tree
     - 48.7
     - ``4_cts.odb`` byte for byte r34's
   * - route
     - 135.6
     - global route and its repair 95.4 (5.5 GB), detailed route 39.9 at 14 threads (21.9 GB peak), no violation
   * - repair of the routed block (two rounds)
     - 59.1
     - extraction before: setup -35.11 ps, hold -13.29 ps, one slew pin; after round 1 -7.24 ps, after round 2
       +14.59 ps, hold +9.85 ps
   * - fill, final views, GDS
     - 8.5
     -
   * - ``make signoff`` steps (signoff run at 8 jobs, scripts, correlation, hand-off)
     - 41.9
     -
   * - whole run
     - 327
     - 5 hours 27 minutes, beside a CI run and the r39h sessions in its first two hours

The detailed route at 14 threads gave the same database as r33m's at 7: ``5_2_route.odb`` and ``6_final.odb``
have the MD5 of r39's, so r40's figures are r39's to the last digit, and ``runs/signoff.csv`` was rewritten
unchanged by ``--record``.

Results
=======

- signoff: **SIGNOFF PASS**, 28 passed (lock included, since the clone had the locked limits beside it);
  frozen, antenna, rebuilt, levels, faults and record not applicable. Setup +14.6 ps at SS in func, +155.6 at
  TT, +216.5 at FF, +91.5 at SS in scan_shift; hold +13.5 ps; no slew pin; IR 1.91% and 1.84%; 128.27 mW.
- scan shift (8 chains: 985 flops in chains 0 to 5, 983 in chain 6, 33 in chain 7), clock report, four-state
  run, SLVT share, floorplan, stage margins and ``check_handoff`` pass.
- ``scripts/correlate_rc`` fails, as on r39: M7 8.1% under the extraction, 89.8% of the 1,000 worst endpoints
  within 30 ps.

Release run
===========

``signoff run signoff/garda_ren.toml --release -j 8 --out build/signoff/release`` on r40's build, after ``make
signoff``: **SIGNOFF PASS**, 29 passed (record included: figures within 2% of ``runs/signoff.csv``); frozen,
antenna, rebuilt, levels and faults not applicable.

Correlation: a refit, not adopted
=================================

``scripts/correlate_rc --write-rc`` on r39's final database (the same as r40's) fits M2 to M7 at 0.1955, 0.1849,
0.2035, 0.2058, 0.1901 and 0.2164 fF/um (now 0.1997, 0.1829, 0.2091, 0.1995, 0.1981, 0.1990). With those values
the script passes on that database: each layer within 0.1%, 915 of the 1,000 worst endpoints (91.5%) within
30 ps, estimated WNS -7.9 ps. The figure is in-sample. The values are not committed, since every pre-route
stage reads them: adopting them means a whole new run, whose placement, tree and route would differ.
