=========================================================================
r42: the mended RTL through the repair stage, the final stage and signoff
=========================================================================

Run r42 takes r41's routed block (``r41_release.rst``: a fresh clone of ec787f4 placed in an empty build folder
at the pinned thread counts, with the hold-buffer commits before the tree stage) through the repair stage, the
final stage and ``make signoff`` in the same clone. The clone was brought to each commit below by ``git pull``,
and each time ``make`` found the inputs of synthesis, floorplan, placement, tree and route unchanged (their
content keys), so those stages are r41's and are what a clean build of these commits makes at the pinned thread
counts. signoff 1.6d.

Repair stage of f4724b0 (r42a)
==============================

f4724b0 ends the router's session where it stops on a pin without access point (DRT-1231), and starts a new one
that first removes the wires of every net on the listed cells (``r41_release.rst`` gives the cause of r41's
failed routes). The stage took 75 minutes:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - step
     - result
   * - extraction before
     - setup -44.37 ps, hold -1.71 ps, two slew pins (r41's figures)
   * - round 1 repair
     - the same repair as r41's third attempt: the ``scan_en`` port buffer for 17 loads, one ``repair_design``
       buffer, 980 cells swapped to a faster Vt, 2 setup buffers, 174 hold buffers; 595 nets changed
   * - round 1 route
     - session 1 stopped at ``align.row_select[7]``/SE, session 2 at ``history.walk_mask[106]``/SE (about 10
       minutes each); session 3 began at 761 violations and reached 0 at its 6th pass, 991 s of detailed
       routing at 8 threads; 51 kept nets rewired
   * - extraction after round 1
     - setup +10.86 ps, hold +11.36 ps, no slew or capacitance pin
   * - round 2
     - one cell sized up, 3 nets changed, routed in one session (0 violations), 6 kept nets rewired
   * - extraction after round 2
     - setup +15.36 ps, hold +11.36 ps, no slew or capacitance pin

The first ``make signoff`` (06:58) was stopped after its crossing check failed: scan shift, which no longer holds
``scan_en`` by case analysis, showed the six reset crossings that only func's entry listed. 0b2e543 gives scan
shift entries of its own. A ``make final-images`` started while that ``make signoff`` was still in its final
stage ran the final stage a second time beside it, so the final stage was run again alone (final key removed)
before the second ``make signoff`` (07:06) of 0b2e543, called r42a here:

- signoff: **SIGNOFF FAIL**, 27 passed, slack failed alone: hold in scan shift -20.4 ps at SS, -10.2 ps at TT,
  -5.3 ps at FF, on 12 scan enable pins of ``align.entry[0]``, ``[6]`` and ``[12]``, which the new port buffer
  of ``scan_en`` drives directly. Setup +15.36 ps at SS in func, +159.9 at TT, +227.4 at FF, +68.9 at SS in
  scan shift; hold in func +18.8 ps at SS, +16.2 at TT, +11.9 at FF; port skew in func 54.3 ps at SS against
  58.8; clock slew 53.0 ps at TT; IR 1.91%; 127.67 mW; 108,150 cells, 13,507 um2.
- Project scripts: scan shift (8 chains), clock report, four-state run, SLVT share (14.7%) and floorplan pass.
  ``scripts/stage_margins`` fails on placement (-111.84 ps, 127.20 ps from signoff's +15.36 ps, margin 110), and
  ``make correlation`` then stopped before ``scripts/correlate_rc`` (677cfe8 runs both). The run was stopped in
  its hand-off step, since the repair stage had to run again.

A session on r42a's final database with the signoff extraction, ``scan_en`` freed and given the scan shift SDC's
minimum delay of 0 from the mean arrival, read the same 12 endpoints, at -21.1 ps at SS and -7.6 ps at FF.
0d6ff8f repairs them in the repair stage: each round frees the pin after its hold repair, sets those delays,
repairs hold again with the hold buffers alone, and holds the pin low again.

Repair stage of 0d6ff8f (r42)
=============================

The clone was brought to 677cfe8 (0d6ff8f's flow; 677cfe8 changes only the Makefile's ``correlation`` target)
and ran ``make signoff`` at 07:55. The repair stage took 63 minutes:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - step
     - result
   * - extraction before
     - setup -44.37 ps, hold -1.71 ps, two slew pins, as in r42a
   * - round 1 repair
     - r42a's repair, then with ``scan_en`` freed: hold -19.68 ps at slow and -9.18 ps at fast on 16 endpoints,
       taken to +12.1 ps by 2 hold buffers (``BUFx2_ASAP7_75t_R`` or ``BUFx3_ASAP7_75t_R``); 302 new cells,
       605 nets changed
   * - round 1 route
     - the same two SE pins stopped sessions 1 and 2; session 3 began at 763 violations and reached 0 at its
       6th pass, 850 s of detailed routing at 8 threads; 51 kept nets rewired
   * - extraction after round 1
     - setup +10.86 ps, hold +11.37 ps, no slew or capacitance pin
   * - round 2
     - hold with ``scan_en`` freed +18.81 ps at slow, +11.34 ps at fast, nothing to repair; one cell sized up for
       setup, 3 nets changed, routed in one session, 6 kept nets rewired
   * - extraction after round 2
     - setup +15.36 ps, hold +11.37 ps, no slew or capacitance pin

The final stage took 9 minutes and the ``make signoff`` steps 55 (the signoff run at 8 jobs 32
minutes, then the scripts, the correlation and the hand-off views); the whole ``make signoff`` 2 hours 7 minutes.

Results
=======

- signoff: **SIGNOFF PASS**, 28 passed (lock included); frozen, antenna, rebuilt, levels, faults and record not
  applicable. Setup +15.36 ps at SS in func (``align.group_dst_index[0]`` to ``history.slot[0]`` write data),
  +161.6 at TT, +226.5 at FF, +68.9 at SS in scan shift; hold +18.0 ps at SS, +18.1 at TT, +11.4 at FF in both
  modes, the worst ``scan_en`` path in the scan shift reports +33.7 ps at SS, +22.0 at TT, +11.6 at FF. Port skew
  in func 54.3 ps at SS against 58.8, clock slew 53.0 ps at TT; worst slew 319.6 ps at SS against 320, no pin
  over; IR 1.91% and 1.84%; 127.67 mW; 108,157 cells, 13,507 um2; 1.379 m of wire. ``--record`` wrote
  ``runs/signoff.csv``.
- scan shift (8 chains: 987 flops in chains 0 to 5, 983 in chain 6, 33 in chain 7), clock report, four-state
  run, SLVT share (14.7%), floorplan and ``check_handoff`` (Liberty equal to flat timing to 0.1 ps at SS, TT
  and FF) pass.
- ``scripts/stage_margins`` fails on placement, as in r42a: -111.84 ps, 127.20 ps from signoff, margin 110.
- ``scripts/correlate_rc`` fails: M2 to M6 within 5% (-2.6 to +4.4%), M7 7.0% under; 80.3% of the 1,000 worst
  endpoints within 30 ps against 90% (estimated WNS -0.7 ps against +15.4 ps); the largest differences are
  ``vec_elim.pending_tag[41]`` (75 ps) and the history macros' write data (up to 70 ps), read too good by the
  estimate.

Release run
===========

``signoff run signoff/garda_ren.toml --release -j 8 --out build/signoff/release`` on r42's build, after the clone
was brought to d99e1dc (documents, ``runs/signoff.csv`` and ``signoff/pending``; no stage input):
**SIGNOFF PASS**, 29 passed (record included, 16 of 16 figures within their bounds); frozen, antenna, rebuilt,
levels and faults not applicable. No release is named from it.

The layout picture ``doc/layout_final.png`` and the congestion estimate ``doc/congestion_final.png`` are r42's
final database, drawn by ``make final-images`` after the run and scaled to half size.
