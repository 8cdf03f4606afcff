===================================
CI time through global placement
===================================

``make ci`` took 93 minutes in CI on commit e93fec1, where the specification's Verification and sign-off aims at
20 minutes. ``scripts/ci.sh`` ran its steps one after another: signoff's function run (lock, design, bench,
coverage, mutants), the four-state run, ``make place`` from synthesis through detailed placement, the early
signoff run on ``3_place.odb``, the floorplan, SLVT and scan checks, and the bad inputs, one case at a time.

Each of those steps was timed again on a53d457 at 4 threads (``FLOW_CORES=4``, ``signoff -j 4``) while other
flows shared the machine. The function run was timed at ``-j 3``, beside synthesis. The full run of d1bc8b5 below
used the same four threads: ``.ci/run`` from a clean build folder with an empty ``HOME``, and
``CI_FLOW_CORES=4 CI_SIGNOFF_CORES=3 CI_EARLY_CORES=2 CI_CHECK_THREADS=4``. The load average stood at 14 to 17
during that run, against 6 to 7 during the timing of a53d457. Its flow stages were slower by that much (global
placement 1,061 s against 667 s, ABC 657 s against 600 s).

Cause
=====

Placement was most of the time, and most of placement was work that CI does not need:

- ``make place`` took 67.7 minutes. Resizing, detailed placement and the checks on ``3_place.odb`` took 25.5 of
  them, and they belong to ``make place`` alone.
- The flow's timing reports (``report_metrics``) took 2.8 minutes of the floorplan, 3.7 of global placement, 5.2
  of resizing and 11.4 of detailed placement, measured from each report file's creation to its last write. No
  check reads them.
- The bad inputs took 23.9 minutes one after another. Each of the four flow cases opened the detailed placement
  in a session of 3.7 minutes.

Synthesis took 14.8 minutes, 600 s of it in one ABC run on the flat design, and global placement 16 minutes, 667 s
of it in the timing-driven placer. Both are single-threaded for the most part, so four threads or eight change
little.

Fix
===

``make global-place`` (7188878) runs the placement stages up to ``3_3_place_gp.odb`` under a stamp of its own, and
``make place`` and every later stage stay as they were. ``ci.sh`` (d1bc8b5) passes ``SKIP_REPORT_METRICS=1`` to
the flow. The databases are unchanged by it: the flow's own hashes of ``2_1_floorplan.odb``,
``3_1_place_gp_skip_io.odb``, ``3_2_place_iop.odb`` and ``3_3_place_gp.odb`` (``6a83cad2c3a49526840a``) equal
those of the run with reports.

``flow/checks.tcl`` takes ``FLOW_CHECK_GLOBAL`` for a global placement. The buffers that timing-driven placement
adds meet the supplies only when ``flow/place_post.tcl`` runs the global connection rules after detailed
placement, so without them the checks stopped on the good database::

   FLOW CHECK FAILED supply pin place35226/VDD is not on a POWER net
   FLOW CHECK FAILED supply pin place35226/VSS is not on a GROUND net

The rules now run first, and any bad input is applied after them, so the floating macro supply is still found.
Row legality and the grid check of each instance are left to detailed placement, because globally placed cells
lie off the rows (``check_power_grid`` without ``-floorplanning`` gives PSM-0069 on ``3_3_place_gp.odb``). The
macro checks are unchanged.

``ci.sh`` starts the function run, the four-state run and the bad inputs on the sources beside the flow. Once the
block is placed, the early run (4 sessions), the checks and every bad input on the placed block run side by side
on one thread each, up to 15 threads. Every case now also finds the line of the failure that it must cause, so a
crash no longer counts as a catch.

Result
======

The full run of d1bc8b5 took 55 minutes 36 seconds and ended with 22 steps passed and one failed,
``check-floorplan``::

   FAIL macros/keepout: 486 cells inside a keep-out ['place40837 near ckpt.word\\[0\\].memory.memory', ...]
   check_floorplan FAIL: 1 checks failed

Every other check and case passed, and every case found its failure line. The early run judged the taps by the
98,050 of 98,495 cells that lie on a row.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - step
     - a53d457, 4 threads, in turn
     - d1bc8b5, 4 threads, side by side
     - expected on 15 cores
   * - function run (signoff)
     - 871 s at ``-j 3``
     - 943 s at ``-j 3``, beside the flow
     - beside the flow at ``-j 6``
   * - four-state run and its case
     - 8 s and 11 s
     - 10 s and 10 s, beside the flow
     - beside the flow
   * - synthesis
     - 14.8 min
     - 16.6 min
     - 14.8 min
   * - floorplan, with its checks
     - 8.0 min
     - 6.9 min
     - 5.2 min
   * - placement
     - 44.6 min to ``3_place.odb``
     - 22.6 min to ``3_3_place_gp.odb``
     - 15 min
   * - early signoff run
     - 317 s on ``3_place.odb``
     - 467 s at ``-j 2``
     - 259 s at ``-j 4``, timed on the same database
   * - floorplan, SLVT and scan checks
     - 17 s, 3 s, 52 s
     - 15 s (failed), 2 s, 96 s
     - beside the early run
   * - bad inputs
     - 1,435 s, of which 904 s for the four flow cases
     - 8 s to 241 s each, side by side
     - beside the early run, 241 s the longest
   * - checks after placement
     - the rows above, in turn
     - 559 s
     - about 4.5 min
   * - whole run
     - 112.7 min summed, 93 min in CI on e93fec1
     - 55.6 min
     - about 40 min, not measured

Open when measured
==================

The first two items were settled later: ``scripts/check_floorplan.py --stage global`` notes the cells in a keep-out
after global placement and fails the rest of its checks as before, and the clean clones below passed 24 of 24 steps
in 16.6 to 21.2 minutes on 15 cores. The third and fourth stand as written.

- ``scripts/check_floorplan.py`` fails a global placement on its keep-outs: 405 of the 486 cells are the tie cells
  that the floorplan puts beside the register files' pins, and the rest are cells that the global placer left
  there. Detailed placement takes them out. The script needs a stage for global placement that notes these cells
  and fails the rest of its checks as before. Until then ``make ci`` fails on this step.
- Synthesis, the floorplan and global placement take about 35 minutes on their own before any check on the placed
  block can start, so the run stays near 40 minutes on 15 cores. The 20 minutes that the specification aims at
  need a shorter synthesis (600 s of it in one ABC run) or global placement without timing: ``3_3_place_gp`` alone
  took 4 minutes 6 seconds at 4 threads with ``GPL_TIMING_DRIVEN=0``, against 12 minutes with it and without
  reports. Neither was taken, because CI would then check a netlist or placement that ``make place`` never makes.
- The lock check found no locked copies beside this checkout and was not applicable in either run, so the limits
  were not compared with them here.
- The time on 15 cores is an estimate from the steps above, since only 4 threads were used.

Clean clone of be767dd
======================

``.ci/run`` on a clean clone of be767dd, with an empty ``HOME``, at 8 flow threads with ``CI_CHECK_THREADS=10``
and ``CI_SIGNOFF_CORES=4``, on a 15-core machine that ran run r32's clock tree at the same time, passed 24 of 24
steps in 993 s (16.6 minutes). The steps' own times, from its log::

   place (synthesis, floorplan, global placement)   892 s
   function (bench, coverage, mutants)              364 s, beside place
   early (signoff --early on the global placement)  101 s
   flow cases, each                                  32 s, side by side
   scan, clock and floorplan checks and their cases  1 to 77 s each, side by side

The whole run is under the 20 minutes that the specification aims at on this machine. The earlier clean clones
(31.6 to 54.4 minutes) ran on slower machines beside other runs, so the gain is the machine's as much as the
flow's.

Clean clone of 810b7ec
======================

``.ci/run`` on a clean clone of 810b7ec with an empty ``HOME`` and the default thread counts passed 24 of 24
steps in 1,274 s (21.2 minutes), beside run r33m's repair stage and final stage at 7 threads, a signoff run at
8 jobs and ``make correlation``. Synthesis, floorplan and global placement took 1,134 s of it (892 s in the
run of be767dd beside one clock tree), the function step 316 s and ``signoff --early`` 140 s. On a loaded
machine the run is just over the 20 minutes aimed at.

Clean clones of ce2e63c and 3fc714b
===================================

``.ci/run`` on a clean clone of ce2e63c with an empty ``HOME`` passed 24 of 24 steps in 1,452 s (24.2 minutes),
beside the repair stages and signoff runs of r37 and r39; a clean clone of 3fc714b passed 24 of 24 in 1,201 s
(20.0 minutes), beside r39's signoff run. Later commits change documents and the text of two ``signoff/pending``
rows.

Clean clone of bdcec8f
======================

``.ci/run`` on a clean clone of bdcec8f (the hand-off check's new comparison, which CI does not run, and the
``handoff-cases`` target of the Makefile) with an empty ``HOME`` passed 24 of 24 steps in 1,396 s (23.3 minutes),
beside the clock tree stage of the clean run r40 at 8 threads and the hand-off and correlation sessions of r39h.

Clean clones of 5ba636f and b456446
===================================

``.ci/run`` on a clean clone of 5ba636f with an empty ``HOME`` passed 24 of 24 steps in 1,185 s (19.8 minutes),
beside the synthesis and placement of run r43a; a clean clone of b456446 passed 24 of 24 in 1,266 s (21.1
minutes), beside r43's clock tree stage; a clean clone of 5fe33a0 passed 24 of 24 in 1,301 s (21.7 minutes), beside
r43's global route.

Clean clone of ed3052e
======================

``.ci/run`` on a clean clone of ed3052e with an empty ``HOME`` passed 24 of 24 steps in 1,333 s (22.2 minutes),
beside the synthesis and placement of run r44.
