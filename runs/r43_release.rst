==================================================================
r43: the mended RTL with setup repair at placement, one clean run
==================================================================

Run r43 lays out main's RTL (ec787f4) once more, with three flow changes against r41 and r42: placement repairs
setup after the resizer (ba3e155), every pre-route stage reads the layer capacitance refitted on r42's final
block (5ba636f), and the tree's cells are kept from every repair after the tree (b456446). A fresh clone of 5ba636f
in an empty build folder ran ``make place`` and the tree stage at the pinned thread counts (r43a). The tree stage's
result led to b456446; the clone was brought to it by ``git pull`` and ran ``make signoff``, where ``make`` found
synthesis, floorplan and placement unchanged by their content keys and ran every later stage. During its global
route the clone pulled 5fe33a0, which changes only the repair stage: it releases the clock gates from the tree's
mark, since ``insert_buffer`` refuses a kept load (RSZ-3017 on ``align.entry[0].gate.gate/SE`` in a session on
r43's tree database) and the repair stage buffers the gates' enable and test enable pins. signoff 1.6d.

The placement regression
========================

Laid out by r41, the mended RTL placed at -111.8 ps at SS on the fitted RC against release 1.0's -84.6 ps (r34).
Every endpoint under -84.9 ps in r41's placed database ran through one S1 flop:

.. code-block:: text

   align.group_src_index[32]$_DFF_P_/QN (SDFHx1)   6 loads  16.8 fF  slew 266.2 ps  185.8 ps
   _107369_/Y (NOR2x2)                            21 loads  23.6 fF  slew 189.6 ps  159.5 ps
   ...
   history.slot[2].memory.memory/wdata_in[7]                                       -111.8 ps slack

The scan flop comes in one size, and ``repair_design`` buffers a net only at a slew violation. The flow's target is
320 ps less its 15% margin, 272 ps, so the QN net at 266 ps stayed unbuffered, where release 1.0's placement had
put a ``BUFx5`` on it. No setup repair ran before the tree, so the placed WNS depended on where such a net fell
against the slew target. The next endpoint not behind that flop, ``recover.redirect_slot[0]`` to
``int_map.entry[5].speculative[1]``, read -84.9 ps, release 1.0's worst path.

ba3e155 repairs setup after the resizer on the fitted RC (``flow/place_repair.tcl``). On r41's resized database
the repair took 22 s (26 buffers, 62 cells resized, 56 of them to a faster Vt), and detailed placement then read
-8.98 ps. A trial that buffered every flop output over 150 ps of clock-to-output (74 flops) reached only -89.2 ps
before detailed placement, and over 115 ps, the budgets' figure, it buffered 1,104; neither was kept.

The estimate's refit
====================

``scripts/correlate_rc --write-rc`` on r42's final database against a signoff run of the timing group on r42's
build wrote M2 to M7 at 0.1958, 0.1845, 0.2037, 0.2048, 0.1897 and 0.2139 fF/um (the r10 values were 0.1997,
0.1829, 0.2091, 0.1995, 0.1981 and 0.1990). In sample each layer is within 0.1%, but 79.4% of the 1,000 worst
endpoints lie within 30 ps, against 80.3% with the r10 values. On r42's worst path to the history write data
(``wdata_in[9]`` of ``history.slot[2]``) the estimate reads 70 ps too good: 40 ps of it is the clock (launch flop
22 ps early, the macro's clock pin 18 ps late against the extraction), the rest two loaded nets (20.5 against
25.4 fF on one). Over the 1,000 endpoints the clock and data parts of the difference each spread by about 20 ps.

r43a: the tree stage
====================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - synthesis and floorplan (about 10 minutes)
     - 93,651 cells in the synthesis report, the netlist byte for byte r41's (MD5 of ``1_2_yosys.v``)
   * - placement (22 minutes)
     - after the resizer -158.3 ps at SS on the fitted RC, 744 endpoints; the repair took 47 s (24 buffers, 82
       cells resized, 64 to a faster Vt) to +0.25 ps; detailed placement **-4.47 ps**, TNS -4.82 ps (``3_detailed_place.rpt`` on the fitted
       RC; the stage's first report on the platform's RC read +13.76 ps)
   * - clock tree (33 minutes)
     - -176.9 ps after the tree, 999 endpoints; the repair reached -35.9 ps (16 endpoints, ``align.group_gate``
       enable) and then, in its last step, read -90.7 ps on 456; **-91.0 ps** at the stage's end

The clock tree of r43a
----------------------

On r43a's tree database the worst paths ran into the S1 registers (``align.group_candidate_count[4]``,
``group_dst_count``, ``group_src_index``) at -91 ps. Their capture clock came through four tree buffers that the
repair had swapped to SLVT or resized (``clkbuf_0_core_clk``, ``clkbuf_1_0_0_core_clk``, ``clkbuf_leaf_21_core_clk``
and the buffer ahead of ``align.group_gate``); r41's tree had no buffer off RVT. The S1 branch then arrived at a
median of 558 ps at SS, against 649 ps for the other registers. The repair's main loop ran as in r43 (below) to
-35.9 ps, and its last step, which made those swaps, ended at -90.7 ps on 456 endpoints. b456446 marks every cell
that drives a clock net do-not-touch before the repair (1,355 cells: buffers and the 92 clock gates), and the mark
stays in the database for the later stages. r43a was stopped in its global route.

r43: from the tree on
=====================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - clock tree (38 minutes)
     - -176.9 ps after the tree, as in r43a; the repair's main loop ran r43a's course to -35.9 ps, and its last
       step ended at **+0.01 ps** with no endpoint left; after the hold repair and detailed placement **-2.14 ps**.
       Hold ended at -52.9 ps at FF on eight scan inputs (``recover.walk_release_file``, TNS -316 ps), where the
       capture clock runs through ``clkbuf_far_4``, 106 ps at FF (r43a's tree stage ended hold at +13.4 ps)
   * - global route and its repair (82 minutes)
     - no overflow after the router's extra iterations; -65.8 ps on global-route parasitics before the repair
       (r41: -76.3 ps), which took 56 minutes (395 buffers, 3,458 cells resized, 2,899 of them to a faster Vt) to
       +1.24 ps, 222 endpoints under its aim of +30 ps; hold from 250 endpoints to +15.0 ps with 119 hold
       buffers; **+1.24 ps** at the stage's end
   * - detailed route (38 minutes at 14 threads, 21.6 GB peak)
     - 0 violations, 1.366 m of wire
   * - repair stage (93 minutes)
     - extraction before: setup -47.77 ps, hold -9.24 ps, six slew pins. Round 1: 985 cells to a faster Vt,
       33 hold buffers, then with ``scan_en`` freed hold -41.53 ps at slow on 37 endpoints taken to +10.1 ps;
       585 nets changed. Its route stopped on a pin without access point (DRT-1231) in three sessions
       (``align.entry[16].value[34]``, ``align.entry[3].value[22]``, ``vec_map.entry[12].speculative[6]``) and
       routed in the fourth without a violation; 87 kept nets rewired. Extraction: setup -9.12 ps (one endpoint),
       hold +14.89 ps. Round 2: 2 cells resized, 4 nets changed, routed in one session, 11 kept nets rewired.
       Extraction: **setup +12.63 ps, hold +14.85 ps**, no slew or capacitance pin
   * - final stage, then ``make signoff`` (signoff run at 8 jobs, 38 minutes)
     - see below

Results
=======

- signoff: **SIGNOFF PASS**, 28 passed (lock included); frozen, antenna, rebuilt, levels, faults and record not
  applicable. Setup +12.6 ps at SS in func (``align.group_src_index[15]`` to ``int_map.entry[11].speculative[6]``),
  +166.4 at TT, +230.5 at FF, +85.2 at SS in scan shift; hold in func +15.1 ps at SS, +11.7 at TT, +6.4 at FF.
  Port skew in func 39.0 ps at SS, 38.6 at TT, 43.5 at FF against 58.8 (r42: 54.3 ps at SS); clock slew 51.8 ps at
  TT; worst slew 318.2 ps at SS, no pin over; IR 1.91% and 1.84%; 127.60 mW; 108,248 cells, 13,519 um2; 1.367 m
  of wire. ``--record`` wrote ``runs/signoff.csv``.
- Scan shift (8 chains: 987 flops in chains 0 to 5, 983 in chain 6, 33 in chain 7), the four-state run, SLVT share
  (16,176 of 108,248 cells, 14.9%) and floorplan pass. Insertion delay at SS (``scripts/clock_report.py``):
  registers 577.3 to 747.5 ps, register-file clock pins 611.8 to 646.5 ps.
- ``scripts/stage_margins`` **passes**: placement -4.47 ps, 17.10 ps under signoff's +12.63 ps (margin 110), the tree
  -2.14 ps, 14.77 under (40), the global route +1.24 ps, 11.39 under (30). r42 had placed 127.20 ps under.
- ``scripts/correlate_rc`` **fails** in slack: M2 to M7 within 1% of the extraction (0.993 to 1.008), 76.0% of the
  1,000 worst endpoints within 30 ps against 90% (estimated WNS -17.7 ps against +12.6 ps, median difference
  -14.9 ps, from -64.7 to +63.6 ps). The estimate reads ``align.group_prefix`` up to 65 ps too bad and the history
  write data and ``vec_elim.pending_tag`` up to 63 ps too good. r42: 80.3% (M7 7.0% under); release 1.0: 89.8%.
- ``scripts/check_handoff`` passes: every view read back, and the Liberty equal to flat timing on the worst setup
  and hold port paths at SS, TT and FF. ``make signoff`` ended failing on ``make correlation`` alone.

The layout picture ``doc/layout_final.png`` and the congestion estimate ``doc/congestion_final.png`` are r43's
final database, drawn by ``make final-images`` after the final stage and scaled to half size.
