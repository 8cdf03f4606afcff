=====================================================================
r44: wire resistance as extracted, one clean run from an empty folder
=====================================================================

Run r44 lays out main's RTL (ec787f4) with the flow of ed3052e. Against r43 (5fe33a0) it changes one input of the
flow: ``flow/estimate_rc.tcl`` gives M2 to M7 the wire resistance per length that the extraction gives them, and
keeps r42's fitted capacitance. ``scripts/correlate_rc`` now also measures each layer's resistance. A fresh clone of
809bf91 in an empty build folder started synthesis. It was brought to ed3052e by ``git pull`` before the floorplan;
ed3052e changes neither synthesis input. The clone then ran ``make signoff`` at the pinned thread counts, and
``make`` found synthesis unchanged by its content key and ran every later stage. signoff 1.6d.

The estimate's resistance
=========================

The platform's layer resistance for M2, M3 and M4 is 46.2, 36.3 and 20.3 ohm/um. The extraction rules give a wire
of each layer's width 29.7, 31.3 and 18.0 ohm/um. M5 to M7 differ by under 2%. In the extraction, a segment's
resistance holds its wire and the vias that the extractor lumps into it, 17.2 ohm each from V1 to V3. The layers
session of ``scripts/correlate_rc`` therefore takes each layer's resistance per length as the slope of a
least-squares line through its segments' resistance over their length. On r44's final block that slope reads 30.1,
31.4, 18.2, 19.0, 12.0 and 12.5 ohm/um for M2 to M7, within 1.3% of the rules' values, and the estimate's via
resistance is the platform's, which the extraction also uses. On r43's final block the estimate had read 14.9 ps
worse than the extraction at the median endpoint.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - synthesis and floorplan (about 10 minutes)
     - 93,635 cells in the synthesis report, as in r41 and r43
   * - placement (23 minutes)
     - after the resizer -97.8 ps at SS on the fitted RC, 207 endpoints; the repair took 30 s (16 buffers, 47 cells
       resized, 40 of them to a faster Vt) to +0.36 ps; detailed placement **-18.87 ps**, TNS -30.29 ps
       (``3_detailed_place.rpt``)
   * - clock tree (32 minutes)
     - -194.4 ps after the tree; the repair took 853 s to **-1.10 ps**; 63 hold buffers, hold -16.41 ps at the
       stage's end
   * - global route and its repair (68 minutes)
     - no overflow after the router's extra iterations; +7.11 ps at the stage's first report after its repair
   * - detailed route (42 minutes at 14 threads, 21.7 GB peak)
     - 0 violations
   * - repair stage (82 minutes)
     - extraction before: setup -25.43 ps, hold -7.98 ps at fast, 62 slew pins. Round 1: 4 slew buffers, 562
       cells resized (558 to a faster Vt), 87 hold buffers; with ``scan_en`` freed hold read -47.74 ps at slow on
       53 endpoints and the repair inserted nothing (RSZ-0064); 859 nets changed. Its route stopped on a pin
       without access point (DRT-1231) in two sessions (``align.entry[7].value[12]``, ``out.out_data[638]``) and
       routed in the third. Extraction: setup +4.29 ps, hold +12.84 ps. Round 2: with ``scan_en`` freed hold read
       -47.68 ps on 35 endpoints; the repair inserted 2 hold buffers and ended at -6.95 ps on
       ``cfg.read_data[10]`` (RSZ-0066); 14 nets changed, routed in one session. Extraction: **setup +16.55 ps,
       hold +12.83 ps**, no slew or capacitance pin
   * - final stage, then ``make signoff`` (signoff run at 8 jobs, 38 minutes)
     - see below

Results
=======

- signoff: **SIGNOFF FAIL** on slack alone, 26 passed; frozen, antenna, rebuilt, levels, faults and record not
  applicable, and lock not compared, because the clone's folder held no copy of the locked limits. Lock passes in
  a run of its own on the same clone (``signoff run --only lock,design``). The failure: hold in scan shift, from
  ``scan_en`` to ``cfg.read_data[10]$_SDFF_PN0_/SE``, -6.4 ps at SS, -4.9 at TT and -7.2 at FF, two of 22,405
  endpoints. Those are the endpoints that the repair stage's scan enable step left in round 2.
- Setup +16.5 ps at SS in func (``align.group_dst_index[1]`` to ``history.slot[0]`` write data), +152.3 at TT,
  +224.5 at FF, +63.5 at SS in scan shift. Hold in func +21.8 ps at SS, +21.2 at TT, +13.7 at FF.
- Port skew in func 44.1 ps at SS, 39.9 at TT, 43.3 at FF against 58.8; clock slew 46.5 ps at TT; worst slew
  317.7 ps at SS, no pin over; IR 1.91% and 1.84%; 127.57 mW; 107,370 cells, 13,418 um2; 1.363 m of wire;
  0 router and DRC violations.
- ``scripts/stage_margins`` **passes**: placement -18.87 ps, 35.42 ps under signoff's +16.55 ps (margin 110), the
  tree -1.10 ps, 17.65 under (40), the global route +7.11 ps, 9.44 under (30).
- ``scripts/correlate_rc`` **passes**: M2 to M7 within 0.7% of the extraction in capacitance; 94.1% of the 1,000
  worst endpoints within 30 ps (estimated WNS +2.3 ps against +16.5 ps, median difference -7.6 ps, from -53.4 to
  +73.2 ps). The largest differences are the history macros' write data, where the estimate reads up to 73 ps too
  good. With r43's estimate file (the platform's resistance) the same block reads 91.6% and a median of -11.2 ps.
- Scan shift (8 chains: 987 flops in chains 0 to 5, 983 in chain 6, 33 in chain 7), the clock report, the
  four-state run, the SLVT share (15,094 of 107,370 cells, 14.1%) and the floorplan check pass. Insertion delay at
  SS (``scripts/clock_report.py``): registers 546.5 to 663.5 ps, register-file clock pins 587.8 to 626.5 ps.
- ``scripts/check_handoff`` passes: every view read back, and the Liberty equal to flat timing on the worst setup
  and hold port paths at SS, TT and FF. ``make signoff`` took 5 hours 16 minutes after synthesis and ended failing
  on the signoff run alone.

The correlation before the repair stage
=======================================

On the routed block before the repair stage (``5_3_fillcell.odb`` against the repair stage's own extraction), the
same comparison reads 81.3% within 30 ps with r44's estimate and 85.4% with r43's, the estimate then reading
10.0 ps and 4.5 ps better than the extraction at the median. On 380 of the 1,000 worst endpoints both analyses
take the same launch register, and there the difference splits into the launch clock (median -13.9 ps, spread
11.2 ps), the capture clock (+0.7, 7.6) and the data path (+0.6, 18.8). Two causes were traced:

- The clock tree's long nets. ``clknet_1_0_0_core_clk`` runs 122.5 um on M7 from a ``BUFx12`` to the branch of the
  S1 clock gate. Its capacitance agrees (28.9 fF estimated, 28.4 fF extracted), but the extraction puts most of
  the long segment's coupling capacitance on its far node, while the estimate halves each segment's capacitance
  between its ends. The driver's reduced load then reads Rpi 1.53 kohm extracted against 1.01 kohm estimated, and
  the estimate reaches the next buffer 8.7 ps early with a slew of 86 against 109 ps. Along the S1 branch
  (``align.group_gate``) the estimate's clock runs 14 to 17 ps early, so it reads paths from the S1 registers too
  good; along the register tree's delay chain it runs 5 ps late.
- Long data nets with a heavy load: on the path from ``align.group_dst_index[2]`` to ``history.slot[0]``'s write
  data the estimate gains 58 ps along the path, most of it on three nets whose slew it reads 35 to 40 ps under the
  extraction (``_035594_``, 228 against 267 ps; ``net30059``, 101 against 134 ps).

Scaling every layer's resistance by 1.5 on that block took the median to -26.5 ps and the share to 58.4%, so no
uniform resistance closes the spread. After the repair stage, on the final block, the estimate reads 7.6 ps worse
than the extraction at the median, and the share passes. Why the repair stage turns the median from 10 ps too
good to 7.6 ps too bad is not traced.

Scan enable hold
================

The repair stage frees ``scan_en`` for one hold repair in each round (``flow/eco.tcl``). In round 1 that repair found
53 endpoints at -47.74 ps and inserted no buffer in 50 iterations; in round 2 it found 35 at -47.68 ps, inserted
two buffers and stopped at -6.95 ps on ``cfg.read_data[10]``, the register port's read data on ``cfg_clk``, with
RSZ-0066. r43's round 1 took the same step from -41.53 ps to +10.1 ps.

Sessions on r44's blocks traced the refusal. The step gave the pin ``-max 470`` against ``core_clk`` and kept the
functional mode's bound of one ``core_clk`` period across the clocks, so the paths from the pin read setup up to
2.6 ns short on the block before round 1 (``out.skid_data[24]``'s scan enable pin) and 37.8 ps short into
``cfg.read_data[10]`` on the block before round 2, and the hold repair does not slow a path short of setup. Scan
shift gives the pin 4.5 ns against each clock of its 10 ns period. With setup from the pin cut, the hold repair
alone took the block before round 1 to +11.7 ps at FF with ``scan_en`` free (88 buffers); with setup into the
``cfg_clk`` registers cut, it mended ``cfg.read_data[10]`` and ``[9]`` on the block before round 2 with one buffer
(+48.2 ps). ``flow/eco.tcl`` after r44 cuts setup from the pin in that step; no run has yet taken it through the
repair stage and signoff. In r44 the pin drives a ``BUFx16f_ASAP7_75t_R`` (``wire41404``) that a repair before
the repair stage inserted, so the repair stage's port buffer step, which buffers the pin only where it has more than
one load, added none; r43's pin drove the step's ``BUFx4f_ASAP7_75t_R``.

The layout picture ``doc/layout_final.png`` and the congestion estimate ``doc/congestion_final.png`` are r44's
final database, drawn by ``flow/image.tcl`` (the command of ``make final-images``) after ``make signoff`` and scaled
to half size.
