=======================================================
r34 to r39: the repair stage's slew buffers and rounds
=======================================================

Runs r35 to r39 start from r33m's routed block: r33's tree database (commit 5cac174's flow, RTL 591b40b), routed by
the route stage of 66b3e1a, whose repair aims 30 ps above zero, at 7 threads. Each changes only the repair stage on
the extracted routed block (``make eco``, ``flow/eco.tcl``) and is judged by a whole signoff run (signoff 1.6d).
Run r34 is a rebuild of main from a clean clone with an empty build folder.

r34: a clean rebuild, stopped
=============================

A fresh clone of 65bca32 with an empty build folder ran ``make floorplan``, ``place``, ``cts`` and ``route`` at the
thread counts that 65bca32 pins (placement 5, route 14, the rest 8). Synthesis and floorplan took 9.7 minutes,
placement 21.8, the tree 47.1 (beside other runs). The placed database (``3_place.odb``) and the tree database
(``4_cts.odb``) were byte for byte those of r33 (same MD5), and the global route's repair took the same steps as
r33m's and ended at the same -3.24 ps. It was stopped during the detailed route at 03:05, 3 hours 8 minutes in,
because it could not reach the end of a whole signoff run within the session, and its detailed route memory (20 GB)
risked the trials below. A clean ``make signoff`` of main has therefore still not run to its end.

r35: buffers for the slew misses, setup aimed 15 ps up
======================================================

r33m left one pin over the 320 ps slew limit, ``clone_1_recover.walk_gate.gate/SE`` at 514 ps at SS. A session on
r33m's repaired block with its extraction showed the cause:

- The pin is on ``net43022``, a scan enable branch driven by ``load_slew43031`` (BUFx12f) at (40.8, 171.2) um. Its
  21 other loads lie within 10 um of the driver; the copy of the walk's clock gate that the tree stage's repair
  made (``clone_1_recover.walk_gate.gate``) stands at (67.8, 331.6) um, 160 um away. The slew is 514, 499 and
  493 ps at SS, TT and FF: the wire's own resistance (9.0 kohm in all on the net), not the driver.
- ``repair_design -slew_margin 15`` run again on that session found 5 slew misses and inserted 3 buffers, and the
  pin stayed at 514.47 ps: the command buffers along the net's estimated tree, which does not see the routed
  wire.
- ``insert_buffer`` with that load alone, at the midpoint between driver and load, left no slew miss in the same
  session.

The repair stage now gives every load that is still over the limit after ``repair_design`` a BUFx4f halfway from
its driver, moved out of any map. Its setup repair aims 15 ps above zero (r33 read 4.5 ps and r33m 5.8 ps worse
on the extraction than on the repair's own estimate).

- Repair: 60 buffers by ``repair_design``, one load buffered at (54.81, 251.50) um, 847 cells swapped to a faster
  Vt and 1 buffer by the setup repair (228 endpoints under 15 ps before, 24 after, worst +3.97 ps on its
  estimate), 335 hold buffers.
- Extraction after the stage's route: setup -1.45 ps (TNS -2.70 ps), hold +9.70 ps, no slew miss.
- Whole signoff run (flow of fc6eedd with this repair stage): setup -1.4 ps at SS in func on 2 of 15,358
  endpoints (2.7 ps in all; ``align.group_dst_index[2]`` to ``out.out_data[296]``), hold +14.2 ps, no pin over the
  slew limit. It ended SIGNOFF FAIL only because ``signoff/pending`` still held the electrical row. Power 128.25
  mW, cell area 13,577 um2, 1.4042 m of wire.
- ``make handoff`` on r35: ``scripts/check_handoff`` fails (below).

r36: a second setup pass
========================

A second ``repair_timing`` pass over every endpoint still under the margin (at most 100) took the 24 endpoints of
r35 to +15.19 ps on the estimate in 73 s: 14 buffers, 52 cells resized (5 up, 47 Vt), 15 pin swaps.

- Extraction: setup -2.70 ps (TNS -5.18 ps), hold +9.54 ps, no slew miss. The estimate was 17.9 ps better than
  the route on the worst endpoint, ``align.group_dst_index[12]`` to ``history.slot[2].memory.memory/wdata_in[16]``,
  whose last two buffers drive 20 and 9 fF towards the west map column.
- Whole signoff run, ``make signoff`` with d8edc70's every-step recipe: SIGNOFF FAIL, 26 passed, slack failed
  (-2.7 ps at SS on 3 endpoints, 5.2 ps in all; the pending row had been taken out for this trial); hold +14.2
  ps. Project scripts: scan shift through all 8 chains, clock report (register skew 92.6 ps at SS), four-state
  run, SLVT share 13.6%, floorplan and stage margins pass; ``correlate_rc`` fails (M7 8.0% under, 87.1% of the
  1,000 worst endpoints within 30 ps); ``check_handoff`` fails as on r35.

The first round's new and changed nets are timed on placement estimates, which read 5 to 18 ps better than their
routes. A larger margin would only add changes of the same kind.

r37: a second round on the first round's extraction
===================================================

A second round of the stage, on r36's repaired block and its extraction, run by hand with the scripts of 285249e
(``FLOW_ECO_ROUND=2``: hold is repaired without margin, so that endpoints that pass are not given buffers):

- Before: setup -2.70 ps, 29 endpoints under 15 ps, hold +9.54 ps.
- Repair: 5 buffers by ``repair_design``, 223 cells swapped to a faster Vt and 2 pin swaps; one endpoint was left
  under the margin and the second pass took it to +15.17 ps. 14 nets changed; the router also changed the wires
  of 332 kept nets. The stage took 5 minutes of repair, 27 of routing and 3 of extraction.
- Extraction: setup +12.25 ps, hold +9.78 ps, one slew miss, ``_144230_/A1`` at 331.7 ps.

That pin (``net30167``, a BUFx5 at (44.8, 218.4) um with loads 81 um north and 32 um east) read 313 ps on r36's
extraction: inside the limit, but over the flow's target of 272 ps (320 ps less ``SLEW_MARGIN``, 15%), which
``repair_design`` had judged met on its estimated tree. On r36's extraction 21 load pins lay between 272 and 320
ps, and 9 output ports over 272 ps (``ren_src_tag[53]`` at 323 ps, where the SDC's load is the port's only
limit; signoff's electrical check passed on r36). The buffer step now takes every load pin over that target, one
buffer for the loads of each net, and leaves the ports.

Whole signoff run of r37 (the rounds above, then ``make signoff`` of d8edc70 with the repair stage's files of
285249e): **SIGNOFF OPEN**, 26 checks passed, electrical open. Setup +12.2 ps at SS in func (``align.group_dst_index[12]``
to ``history.slot[2].memory.memory/wdata_in[16]``), +155.9 ps at TT, +216.5 ps at FF, +92.4 ps at SS in scan_shift;
hold +14.3 ps (FF), +19.8 ps at SS. One pin over the slew limit, ``_144230_/A1`` at 331.7 ps at SS (310.7 at TT, 300.7
at FF). Port skew 29.2, 26.2 and 31.4 ps at SS, TT and FF; clock slew 51.7 ps at TT; IR drop 1.91%; power 128.27
mW at TT; cell area 13,579 um2; 1.4041 m of wire; no DRC or router violation.

r39: the committed repair stage on r33m's routed block
======================================================

``make signoff`` in a worktree of 285249e with the repair stage of 9e60bef, on a copy of r33m's build folder
whose stage keys up to the route matched, so that ``make eco`` ran both rounds as committed (66 minutes, beside
other runs):

- Round 1: the buffer step took 17 loads on four nets over 272 ps (among them ``net34800``, 14 loads, and
  ``net43022``, the scan enable branch of r33m), then setup repair as in r36; extraction -7.24 ps (TNS -10.4 ps),
  hold +9.88 ps, no slew miss. The router rewired 543 kept nets besides the changed ones.
- Round 2: 33 endpoints under 15 ps; 4 buffers by ``repair_design``, no load over the slew target, 286 cells swapped
  to a faster Vt and 1 pin swap, no endpoint left under the margin; 10 nets changed, 228 kept nets rewired.
  Extraction +14.59 ps, hold +9.85 ps, no slew miss.
- Whole signoff run: **SIGNOFF PASS**, 27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record
  not applicable (the lock check finds no locked copy beside the worktree; ``signoff run --only lock`` passes in
  main's checkout). Setup +14.6 ps at SS in func (``align.group_src_index[65]`` to ``out.out_data[168]``), +155.6
  ps at TT, +216.5 ps at FF, +91.5 ps at SS in scan_shift; hold +13.5 ps at FF (``out.skid_data[355]`` to
  ``align.group_src_file[3]``'s scan input), +20.8 ps at SS. No pin over the slew limit, the worst 271.8 ps at SS.
  Port skew 30.0, 25.9 and 31.1 ps at SS, TT and FF; clock slew 51.8 ps at TT; IR drop 1.91% on VDD and 1.84%
  on VSS; power 128.27 mW at TT; 109,299 cells of 13,579 um2; 1.404 m of wire; no DRC or router violation. Its
  figures are in ``runs/signoff.csv``.
- Project scripts in the same ``make signoff``: scan shift through all 8 chains, clock report, four-state run,
  SLVT share 13.9% (15,183 of 109,299), floorplan (52.1% of the core used) pass. ``scripts/stage_margins`` passed
  with the worktree's old margins (190, 190, 100 ps) and passes with ce2e63c's, run by hand on the same database:
  placement -99.2 ps from signoff (110), tree -14.9 (40), global route -17.8 (30). ``scripts/correlate_rc`` fails:
  M2 to M6 within 5% (-3.1 to +4.2%), M7 8.1% under, and 89.8% of the 1,000 worst endpoints within 30 ps (estimated
  WNS -8.0 ps), the widest gaps on the history macros' write data (54 to 62 ps too good). ``make handoff`` ran last and wrote every view; ``scripts/check_handoff`` failed as on
  r36 (up to 15.8 ps between Liberty and flat timing at SS), and ``make signoff`` ended naming the correlation and
  the hand-off steps.

r39 is the block's first SIGNOFF PASS. It is not a release build: its routed block was routed at 7 threads where
main pins 14, and no single clean ``make signoff`` has made it.

Hand-off views
==============

``make handoff`` ran on r35 and within the ``make signoff`` of r36 and r39. The GDS, LEF, netlists, SPEF and SDC were written
and read back: the GDS holds the block with the register files as abstracts, the LEF is 96.336 by 371.52 um with
1,420 signal pins, the netlists hold 109,294 cells and 136,220 more with fill, taps and decaps, and the scan shift
of the written netlist passes at SS. The Liberty views fail the comparison with flat timing, whose tolerance is
10 ps (r36):

.. list-table::
   :header-rows: 1
   :widths: 10 50 13 13 14

   * - corner
     - path
     - flat ps
     - Liberty ps
     - apart ps
   * - SS
     - setup, ``dec_src_index[2]`` to ``align.ready_flop``
     - 46.3
     - 61.5
     - +15.3
   * - SS
     - hold, ``rdr_group[3]`` to ``recover.redirect_in_flight``
     - -7.4
     - -22.2
     - -14.8
   * - TT
     - setup, ``rdr_group[0]`` to ``history.slot[5].memory.memory/wen_in``
     - 192.9
     - 205.1
     - +12.2
   * - FF
     - hold, ``dec_disp[102]`` to ``align.entry[7].value[42]``
     - -2.4
     - -12.4
     - -10.1

The Liberty's setup slack is larger and its hold slack smaller by about the same amount at each corner, as if its
clock arrived 10 to 15 ps later than in flat timing. The cause is not traced. The views' insertion delays are core_clk
509.9 to 660.3 ps at SS, 358.4 to 475.9 ps at TT and 270.9 to 374.4 ps at FF.
