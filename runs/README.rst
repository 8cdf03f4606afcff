====
Runs
====

Each row is one run of the flow or of synthesis that decided something, failed runs included. Slack is setup at
the slow corner (SS, 0.63 V, 100 C) with 5% derate and 35 ps uncertainty, from the flow's own report at the stage
reached, with ideal clocks before the clock tree. Area is the standard-cell area of the stage's database, without
macros, fill or taps. A run whose RTL was not yet committed names the first commit that holds its successor.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 10 10 12 8 8 8 10 10

   * - run
     - commit
     - stage reached
     - NUM_PREGS
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - r01
     - before f2ef5d9
     - global placement
     - 320
     - 118,677
     - -332
     - -512.6
     - not timed
     - 646 (GPL estimate)
     - not routed
     - 13,290 (synthesis)
   * - r02
     - b9a509e
     - synthesis
     - 256, 320, 384
     - 84,823, 92,077, 95,382
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - 10,045, 10,925, 11,300

   * - r05
     - d18e99e
     - detailed placement
     - 256
     - 95,097
     - -134
     - -2.3
     - not timed
     - 127 (GPL estimate)
     - not routed
     - 12,366 (placed)

   * - r06
     - 6ea8d73
     - detailed placement
     - 256
     - 96,086
     - -271
     - -75.2
     - not timed
     - 81 (GPL estimate)
     - not routed
     - 12,638 (placed)

Runs r03 (commit 75bf2ea) and r04 (commit 4cb7942) were stopped during synthesis and placement because later
commits replaced their RTL, and they gave no figures.

Records: ``r01_first_placement.rst``, ``r02_cell_count.rst``, ``r05_placement.rst``, ``r06_placement.rst``.
