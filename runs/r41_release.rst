==================================================================
r41: one clean make signoff of the mended RTL and the flow with it
==================================================================

A fresh clone of ec787f4 (the RTL that refuses a group only when the window leaves six or more micro-ops, and
counts every release of a free tag in ERR_FREE) ran ``make place`` in an empty build folder at the thread counts
that the flow pins. It then pulled the hold-buffer commits (8fcfe66, 9b70557) and ran ``make final``. During the
route stage it pulled f423b8c, which changes only the repair stage (``flow/eco.tcl``) and the scan_shift SDC,
neither of them an input of an earlier stage. signoff 1.6d.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - stage
     - result
   * - synthesis and floorplan
     - 93,635 cells, 11,843.4 um2 as scan netlist (92,982 and 11,756.0 before the mend), core 92.016 by 367.2 um as
       before, 47.0% at the floorplan
   * - placement
     - -111.8 ps at SS, TNS -24.06 ns, on the fitted RC (r34: -84.6 ps, -8.06 ns). The worst endpoints are the
       history macros' write data, the map loop and the S2 output, as in r34, not the look-ahead of ``dec_ready``
   * - clock tree (37 minutes)
     - setup +0.03 ps, hold -23.1 ps at FF on placement parasitics (r32: -0.27 and -25.7 ps). The hold pass
       inserted only ``BUFx2_ASAP7_75t_R`` and ``BUFx3_ASAP7_75t_R`` (34 other buffers barred)
   * - global route and its repair
     - no overflow, -0.69 ps after the repair on global-route parasitics (r34: -3.24 ps). ``align.ready_flop`` was
       among the worst endpoints of the setup repair (-11.5 ps at one point, +6.0 ps after the tree)
   * - detailed route (40 minutes at 14 threads)
     - 0 violations
   * - repair stage, first attempt
     - extraction before it: setup -44.37 ps, hold -1.71 ps, two slew pins (r40: -35.11 ps, -13.29 ps, one).
       The scan_en port buffer went in for 17 loads. The route of the first round **failed**: 1,668 violations

The failed route
================

The first round's ``repair_design``, with the flow's 15% slew margin, found 38 slew violations on the
extraction and buffered 37 long nets between the maps with ``BUFx12f`` and ``BUFx16f`` cells (``wire*`` and
``load_slew*`` drivers of 5 to 10 loads spread over up to 100 um). The detailed router could not finish their
new nets: 1,671 violations after its 5th pass and 1,668 after its 64th, 97% of them within x 40 to 70 um and
y 200 to 320 um (779 shorts, 528 end-of-line keep-outs, 170 cut spacing, 77 end-of-line spacing), and the stage
stopped. e89c0d8 has the repair keep the libraries' limits only, and leaves the loads over the margin's target
to the stage's own slew step, which buffers them with a ``BUFx4f`` halfway to the loads. The repair stage then
ran again from the routed block.

The second attempt's repair fixed the libraries' limits only and then buffered, in its own slew step, the loads
of 35 nets over the 272 ps target, the same long nets. Its route met a pin without access point twice
(``align.row_select[7]`` and ``history.walk_mask[106]``, both SE pins, DRT-1231); the retry of 0c852c8 removed the
wires of each cell's nets and started again, and the third try got past pin access. The first attempt's route
had met the same two pins and passed them the same way (its make log; the route log was written over), the
first run of the retry in any run.
The route then stopped at 1,765 violations from its 5th pass on, 1,644 of them listed in x 40 to 70 um, y 200 to
300 um, mostly on M6 and M7 (519 and 419), on those nets and their new slew nets. It was stopped, and 8ba66f6
buffers only loads over the libraries' 320 ps, which signoff judges.

The third attempt (8ba66f6) changed 595 nets: ``repair_design`` found one slew violation and added one buffer,
and the slew step found no load over 320 ps. Its route met the same two SE pins without access point, passed
them by the retry, and then stopped at 438 violations from about its 5th pass on (410 listed: 206 shorts, 132
end-of-line keep-outs; M7 97, M2 79, M6 78). The most, 50, are on the one net that ``repair_design`` added, a
``BUFx16f`` (``wire49126``) at (41.7, 229.8) um driving eight cells at x 56 to 57 um, y 322 to 348 um, and the
rest are spread over x 10 to 60 um, y 200 to 360 um. The run was stopped there, at 04:06 after 5 h 40 min, since
the session could not fit another repair stage, the final stage and the signoff run.

A trial of the third attempt's round 1 with a 25% track reserve in the repair stage's incremental global route
(a scratch copy of ``flow/eco.tcl``, not committed) made the same repair (595 changed nets), met the same two SE
pins, and stopped at 434 violations from its 5th pass on, against 438 without the reserve. The reserve is
therefore not the cure.

What failed
===========

No attempt of the repair stage routed r41's block, so r41 has no final database and no signoff run. The
record above put the failures down to the new long nets in the band between the maps. That was wrong. Each
attempt's route met the DRT-1231 stop, and the retry of 0c852c8 then called ``detailed_route`` again in the same
session. The router went on from the stopped call's state: the first call's progress lines kept coming after its
error, and each final call stopped at a fixed count from about its 5th pass on, each pass taking about a second.

A fresh router session showed it. The third attempt's repaired block with the track reserve (the trial above), routed
in a fresh session at 8 threads with the wires of the two cells' nets removed first (a scratch copy of
``flow/eco_route.tcl``), began at 784 violations, reached 0 at its 6th pass and finished in 11 minutes of
detailed routing. f4724b0 therefore ends the session at a stop and starts a new one, and run r42
(``r42_release.rst``) takes r41's routed block through the repair stage as committed in 8ba66f6 and f4724b0.
