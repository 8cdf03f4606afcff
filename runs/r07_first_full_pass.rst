======================================
r07: first full pass, placement to GDS
======================================

The RTL of commit 55d950b (the aligner's sync count back to a plain sum) went through the whole flow of commit
1f33059 at 8 threads: synthesis, floorplan, scan swap and stitching, placement, clock tree, global and detailed
routing, fill and GDS. This is the RTL freeze. Timing is at SS with 5% derate and 35 ps setup uncertainty, hold at FF
with 8 ps, from the flow's own reports unless a line says otherwise.

Placement
=========

With the aligner's sum restored, placed setup at SS went from -271 ps (r06) to -65 ps. The sync count written as
two full adders in 6ea8d73 had put the window select on the worst path. The same flow and the RTL of 6ea8d73 gave
-279 ps again in a placement started alongside, which was stopped at detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (6ea8d73)
     - r07 (55d950b)
   * - synthesized cells (macros included)
     - 96,086
     - 95,420
   * - die
     - 96.34 x 375.84 um
     - 96.336 x 371.52 um
   * - utilization at the floorplan, after placement
     - 47%, 48%
     - 46.9%, 48.3%
   * - placed setup WNS at SS
     - -271 ps
     - -65 ps
   * - placed setup TNS at SS
     - -75.2 ns
     - -0.91 ns
   * - failing endpoints
     - 781
     - 55
   * - SLVT share of placed instances
     - not measured
     - 13.5% (13,301 of 98,791)

The 55 failing endpoints are the pin paths seen in r05 and a few aligner paths::

   align.ready_flop$_SDFF_PN0_/D        -64.97   from dec_uop_valid
   recover.redirect_valid$_SDFF_PN0_/D  -58.02   from rdr_group
   out.skid_valid$_SDFFE_PP0P_/D        -57.92   from rdr_group
   align -> int_map, vec_map            44 endpoints
   align -> history                     6 endpoints

``scripts/check_floorplan.py`` passes (chains 0 to 5 of 951 flops, chain 6 of 946, chain 7 of 33 on
``cfg_clk``), and ``signoff --early`` passes sdc, constrained and exceptions on the placed database.

Clock tree
==========

The clock stage buffers ``scan_en`` first (315 buffers; the functional case analysis had kept repair off it), takes
the 32 register-file clock pins off the net, builds the tree with BUFx4 to BUFx12 and clock wires estimated on M5,
and then hangs each register file on the nearest leaf of the register tree. The first attempt matched the leaves of
the clock-gate tree by mistake. It put the register files up to 94 um from their drivers and about 350 ps ahead of
the flops, and the slack after the constraints were read again was -383 ps setup and -431 ps hold. It was stopped.
On the register tree's leaves every register file sits within 12 um of a driver.

The tree builder treats the 90 clock gates as macro sinks on a tree of their own and builds a second tree behind
each gate. ``scripts/clock_report.py`` on the clock-tree database (placement parasitics, no derate)::

   corner   clock     sinks      pins  earliest ps  latest ps  skew ps
   slow     core_clk  registers  6654  464.7        603.6      138.9
   slow     core_clk  macros     32    557.6        601.2      43.6
   slow     cfg_clk   registers  35    175.3        195.9      20.6
   fast     core_clk  registers  6654  251.8        360.7      108.9
   fast     core_clk  macros     32    290.4        330.8      40.4

With the constraints read again against the tree, setup was -264 ps and hold -132 ps. The worst endpoints were the
enables of the queue-entry and group clock gates, whose clock pins sit on the short gate tree about 300 ps ahead of
the registers that drive them. Repair took setup to -61 ps (10 endpoints, TNS -0.27 ns) and hold to +14 ps with
4,094 hold buffers, in 40 minutes.

Routing
=======

Global routing found no overflow (46% of the resources, M3 66%, M5 59%, 1.52 m of wire). The repair on
global-route parasitics was left out of this pass for time. Timing on global-route parasitics was -154 ps setup
(TNS -90.6 ns), with the worst path from the aligner into an integer map entry, and 20 pins over the 320 ps slew
limit (up to 524 ps) on long nets that the repair would have buffered.

Detailed routing at 8 threads gave these marker counts after its passes: 65,907, 22,508, 21,105, 1,339, 193, 54,
38, 21, 21 and 0. The first three passes took about 35 minutes and 18 GB each, the later ones a few minutes, and
the routed block has 1.305 m of wire and 1.52 million vias on M2 to M7. The second pass's markers were::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   1672      0    696      0    347      0     78
   Metal Spacing       93    502      0   2536      0    239      0     53
   Short                0   1539     97   1088     15    393      7     77
   eolKeepOut           0   7806      0   2161      0   1679      0    357

Most markers sat on M2 and M3, where the cells' pins are reached, at 50% utilization after 4,094 hold buffers. Fill
and the final database, netlist, SDC and SPEF followed, and the GDS was written with every macro and cell. The
flow's final report on the extracted database::

   finish report_wns          wns max -250.58
   finish report_tns          tns max -155206.09
   min path (FF)              -46.07 slack (VIOLATED)
   VDD  Worstcase IR drop: 1.85e-02 V   Percentage drop: 2.94 %
   VSS  Worstcase IR drop: 2.20e-02 V   Percentage drop: 3.49 %

Setup lost another 100 ps from global route to extraction, hold missed at FF after routing, and the drop estimate
(the flow's vectorless power, not signoff's workload) is over the 2.5% limit. The next pass should keep the repair at
global route (r08 had taken setup from -154 to -116 ps when it was stopped), and a layer adjustment on M2 and M3 in
global routing may shorten the first three routing passes.

``doc/layout_final.png`` is ``flow/image.tcl``'s picture of ``6_final.odb``, scaled to half size with ImageMagick.

Whole signoff run
=================

``signoff run signoff/garda_ren.toml -j 4`` (signoff 1.6d) judged r07's final database with the configuration and
constraints of commit 1f33059, both modes at SS, TT and FF, in 4,687 s on a shared machine. Every check ran. Apart
from rows of that commit's ``signoff/pending`` that had nothing left to cover, these were the misses::

   ir           drop/VDD 2.7529 % (at most 2.5), 19.3 mV at ckpt.word[6].memory.memory (89.996, 264.48)
                drop/VSS 3.2289 % (at most 2.5), 22.6 mV at ckpt.word[6].memory.memory (89.996, 264.48)
   slack        setup/func/SS -0.25058 ns, align.head_row[1] to align.group_src_index[28]; 2074 of 14956 endpoints
                hold/func/FF -0.044973 ns, vec_freelist.start[0] to out.out_data[345]/SI; 259 of 14950 endpoints
                hold/func/TT -0.023299 ns (43 endpoints), hold/func/SS -0.00762 ns (3 endpoints), scan_shift alike
   clocks       port_skew/func/SS/core_clk 0.075266 ns (at most 0.0588), 208 of 2652 port registers over
                slew/func/TT 171.66 ps (at most 60), recover.walk_release_file[0]/CLK; 159 of 6689 pins over
   electrical   slew/func/SS 155 pins over; worst _117381_/B 0.4637 ns (at most 0.32)
   record       runs/signoff.csv has no row for garda_ren (the run was made without --record)

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, routing (0 router markers, no open or short), antenna (the kit has no antenna rules), power, drc (76 of 380
windows drawn, 0 violations beyond the stock blocks' 19 rules), lvs (metal and vias traced to the cells' pins, as
the kit has no LVS deck), corners, parasitics, sdc, constrained and exceptions. Setup passes at TT (+81 ps) and FF
(+158 ps), and in scan_shift at every corner. Power at TT over the bench's workload is 126.1 mW, of which 93.7 mW is
the register files: 4.7 mW a macro from the fake register files' Liberty plus the 1.0 or 1.4 mW that the limits add
to each.

A second whole run with ``--record`` (8 cores, 2,618 s), with the pending list of commit 0c8f5c3 in place of that
commit's, gave the same figures. It wrote ``runs/signoff.csv`` and ended ``SIGNOFF FAIL`` only on the pending row
for the record itself, which that run's writing made empty::

   SIGNOFF FAIL garda_ren (not signed off): 24 passed; failed: record; open: ir, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

The misses have four causes. The worst setup path starts at a flop on an overloaded leaf: two register-file clock
pins of 25 fF each hang on ``clknet_leaf_61_core_clk_regs``, whose slew at the flops is 188 ps at SS. The same
hanging explains the clock slew at TT. Long nets behind weak cells (slew up to 464 ps) are what the repair on
global-route parasitics would have buffered, and hold at FF missed after routing with no repair after the tree.
The drop is worst at the centre of the east column's register files, where each macro draws 5.9 mW.

Placement of the RTL after the freeze (r09)
===========================================

Commit d18618c adds the queue acceptance rule (a group is accepted only when the window of its cycle leaves at most
five micro-ops, found one cycle ahead from the next window's syncs) and the register-port reset of the core side.
Placed with the flow of r07 at 4 threads it gave -156 ps and -44.6 ns, with 617 failing endpoints and 95,860
synthesized cells::

   align.ready_flop/D                         -156.30   from rdr_group[0], a magnitude compare of MAJ gates
   history.slot[5].memory/wdata_in[63]        -135.80
   out.skid_valid/D                           -122.69   from rdr_group[0]
   int_map.entry[23].speculative[0]/D         -121.65   from vec_elim.room[3]
   vec_elim -> int_map, vec_map               512 endpoints

The look-ahead lengthened the logic behind the redirect's in-flight compare, and the placement moved the
elimination path into the map entries onto the worst list. These paths need RTL work before the next full pass.

``doc/layout_cts.png`` held the layout picture that ``flow/image.tcl`` draws of r07's clock-tree database, scaled
to half size with ImageMagick, until run r25's replaced it.
