===========================
Garda-REN integration notes
===========================

Garda-REN is a hard block of one core, built with ``NUM_PREGS`` = 256 physical registers per file, so every tag on
its ports is 8 bits wide. It sits between the decoder to the north and the schedulers to the south, with the
retire and redirect logic to the east and the register port and scan to the west. The die is a north-south
strip of 96.336 by 371.52 um (run r28, commit a180797), whose outline the LEF gives, and holds 16 register-file
macros beside the standard cells. Its ports and behaviour are specified in *Garda-REN interface* and its design in
*Garda-REN*. This manual gives what a chip needs to place, clock, power and test the block.

The block's latest whole signoff run, run r44 (RTL ec787f4, flow ed3052e; ``runs/r44_release.rst``), ends SIGNOFF
FAIL on hold in scan shift alone (two endpoints, -7.2 ps at FF), and every project script passes. It ran from a
fresh clone with an empty build folder. r44 synthesized to 93,635 cells, and its signoff record gives a die area of
35,790.8 um2 with 13,418 um2 of standard cells, setup +16.5 ps at SS and hold +13.7 ps in func. Run r43 (flow
5fe33a0), the last whole run that ended SIGNOFF PASS, gives the figures below that name it. Release 1.0 (RTL
591b40b) was built by run r40 (``runs/r40_release.rst``); figures of runs r16 to r40 below belong to release 1.0's
RTL or earlier ones. Each figure below names the run and commit that made it.
Figures that rest on the register files' typical-only model are estimates.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff`` from the final routed database, its GDS and the
extraction of the signoff run in ``build/signoff/full/parasitics``. ``make signoff`` ends with the same step.
The views are not kept in the repository. ``make handoff`` ran on r35 and within the ``make signoff`` of r36 and
r39 (``runs/r35_eco_rounds.rst``): every view was written and read back, and ``scripts/check_handoff`` found the
Liberty 10 to 15.8 ps from flat timing on one port path at each corner. Run r39h (``runs/r39h_handoff.rst``)
traced that to the comparison, not to the arcs: flat timing drove the clock pin's routed net from the SDC's
``BUFx4_ASAP7_75t_R``, where the Liberty's top drove a lumped pin, and the SDC was read before the extraction, so
its port budgets took their reference register from unextracted arrivals. With both mended, the views of r39's
final database agree with flat timing within 0.2 ps at every corner, and the check passes; in r43's ``make signoff``
the views agree with flat timing to 0.1 ps at SS, TT and FF, and the check passes.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - file
     - content
     - read back in
   * - ``garda_ren.gds``
     - routed layout with the standard cells merged
     - KLayout
   * - ``garda_ren.lef``
     - die outline, signal pins, supply pins on M8 and M9, obstructions on M1 to M7
     - OpenROAD
   * - ``garda_ren_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the ports in the functional mode, one corner each
     - OpenSTA
   * - ``garda_ren.v``
     - final netlist without fill, taps and decaps, and without supply pins
     - OpenROAD, OpenSTA
   * - ``garda_ren_physical.v``
     - final netlist with all cells and the supply connections
     - OpenROAD
   * - ``garda_ren_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the signoff run's extraction at each corner
     - OpenSTA
   * - ``garda_ren_func.sdc``, ``garda_ren_scan_shift.sdc``
     - constraints of each mode, as the routed block was timed
     - OpenSTA

The kit has no layout for the register files (``fakeregfile_64x64`` and ``fakeregfile_128x64``). The GDS holds
them as empty cells, so they stand as their LEF abstracts, and a chip GDS taken from it is complete only for the
standard cells and the wiring.

Each Liberty file is written by ``write_timing_model`` in a separate OpenROAD session, with the kit's libraries
of that corner alone and the signoff run's SPEF of the corner. With several corners loaded, the fast view would
get the slow corner's clock-to-output. The session reads the functional SDC without its ``set_driving_cell``,
because ``write_timing_model`` would count the clock port's driver into each arc. In its place each input gets
the edge that the SDC's ``BUFx4_ASAP7_75t_R`` gives it at that corner (``set_input_transition``), measured in a
separate session with the committed SDC. ``write_timing_model`` also leaves out ``set_timing_derate``, so the
session writes the delays as SDF, scales them by the SDC's 5% (10% on the register files) and reads them back
before the model is written.

The setup and hold arcs of a port count from the clock at the block's ``core_clk`` or ``cfg_clk`` pin and hold
the tree's delay to each register. They are single values, taken at those input edges. The clock pins carry the
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``. The supply ports appear as plain input
pins of no load. The arcs already hold the block's derates. A chip that times with its own derates must therefore
set ``set_timing_derate -cell_delay 1.0`` (early and late) on the block's instance, or its clock-to-output arcs
are derated twice.

The SDC files are the committed constraints. They source the signoff command's ``sdc.tcl`` to count the port
delays from the mean clock arrival at the port registers (see `Clocks`_). Read with the Liberty model in place of
the netlist, that helper finds no registers, and the delays count from the clock at the pin.

``scripts/check_handoff`` reads each view in the tool that uses it and fails when a view is missing or does not
read. It also compares the Liberty against flat timing. At each corner it takes the port of the worst setup path
and of the worst hold path from a link input to a flop in the flat netlist with the SPEF, and times the same port
through the Liberty in a separate top. Both analyses read the SDC that the Liberty was written from, with each
input's driver replaced by its edge, so that the clock and the port reach the block's pins at the same time and
slew in both; flat timing reads it after the SPEF, as signoff does. The two slacks must agree within 2 ps.
``make handoff-cases`` writes a slow view from the SDC with its drivers and shows that the check fails on it (30 ps
apart on r39h).

The Liberty gives each pin its load as one lumped capacitance, 30.2 fF on ``core_clk``. A driver sees the routed
wire behind the pin as less, since the wire's resistance shields part of it: at SS, on r39's views, the SDC's
``BUFx4_ASAP7_75t_R`` reaches the pin 50.3 ps (early) and 55.6 ps (late) after the edge into the lumped load, and
41.4 ps and 46.7 ps in flat timing. A chip timed with the Liberty and a weak clock driver at the pin therefore
sees the block's clock about 9 ps late: its setup on port paths reads that much better, and its hold that much
worse, than flat timing would. A strong driver next to the pin makes the difference small.

Pins
====

Each link enters at the edge that faces its neighbour. The pin placer puts the pins at least two tracks apart and
clear of 1.08 um at each corner, and their places are in the LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 42 10 12

   * - edge
     - ports
     - pins
     - layers
   * - north
     - ``dec_``
     - 512
     - M5, M7
   * - south
     - ``ren_``
     - 646
     - M5, M7
   * - east
     - ``ret_``, ``rdr_``
     - 166
     - M6
   * - west
     - ``cfg_``, ``scan_``, ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     - 96
     - M6

``core_clk`` sits on M6 at the middle of the west edge, where the block's clock trunk starts. Signals inside the
block route on M2 to M7, and the LEF obstructs M1 to M7 over the whole extent of the block's shapes. M8 and M9
carry only the supply.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - port
     - to be provided
   * - ``core_clk``
     - 0.85 GHz (1,176 ps), with 35 ps of setup and 8 ps of hold uncertainty in the block's budgets
   * - ``cfg_clk``
     - 100 MHz, asynchronous to ``core_clk``
   * - both, scan shift
     - 100 MHz each, with ``scan_en`` high

The block's tree starts at the ``core_clk`` pin and clocks the flops and the register files. ``cfg_clk`` has a
small tree of its own for the register port. The port budgets count from the mean arrival of ``core_clk`` at the
block's port registers, not from the pin. The chip's tree must therefore reach the ``core_clk`` pin earlier than
the neighbours' registers by the block's mean insertion delay, so that both sides of each link are clocked
together. The budgets already spend the 35 ps and 8 ps of uncertainty, and the chip-level skew between the
neighbours' registers and the block's mean arrival must fit within them. Inside the block, signoff holds each port
register within 58.8 ps (5% of the period) of the mean at SS, TT and FF.

The Liberty model states the insertion delay of each clock at each corner, and ``scripts/check_handoff`` prints
it. The table gives the figures that the runs have measured. Because the Liberty's arcs hold each port register's latency, a chip timed with it
sees the real spread.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - figure
     - value
     - run, commit
   * - port registers' greatest distance from their mean arrival, routed block (signoff)
     - 39.0 ps at SS, 38.6 ps at TT, 43.5 ps at FF, limit 58.8 ps, none of 2,700 port registers over; mean
       arrival 619.8 ps at SS, 435.6 ps at TT, 331.1 ps at FF
     - r43, 5fe33a0
   * - clock slew at the clock pins, routed block (signoff)
     - 51.8 ps at TT, limit 60 ps, none of 6,946 pins over
     - r43, 5fe33a0
   * - register insertion delay, routed block (``scripts/clock_report.py``, no derating)
     - 577.3 to 747.5 ps at SS (170.2 ps apart), 406.6 to 539.0 ps at TT, 306.7 to 418.6 ps at FF; register-file
       clock pins 611.8 to 646.5 ps at SS
     - r43, 5fe33a0
   * - ``core_clk`` insertion delay in the Liberty views (``scripts/check_handoff``)
     - 518.5 to 750.7 ps at SS, 370.3 to 547.9 ps at TT, 280.1 to 426.8 ps at FF
     - r43, 5fe33a0
   * - ``cfg_clk`` insertion delay, routed block (``scripts/clock_report.py``)
     - 155.3 to 166.7 ps at SS over 35 registers
     - r43, 5fe33a0
   * - register insertion delay after the tree, placement estimate
     - 563.3 to 664.0 ps at SS, a skew of 100.7 ps at SS, 83.8 ps at TT and 77.8 ps at FF
     - r32, be767dd
   * - register-file clock pins after the tree, placement estimate
     - within 50.1 ps of each other at SS
     - r32, be767dd
   * - port register insertion delay, routed block (signoff)
     - mean 573 ps at SS, earliest 506 ps
     - r16, RTL a5504bb
   * - insertion delay, routed block
     - registers 539 to 666 ps and register files 602 to 651 ps at SS
     - r10, RTL 8402982
   * - ``cfg_clk`` insertion delay after the tree, placement estimate
     - 175.3 to 195.9 ps at SS over 35 registers
     - r07, RTL 55d950b

Each crossing between the two clocks ends in a two-flop synchronizer or in a register held stable behind one, so
no phase relation between them is needed.

Port budgets
============

The block was closed against the external delays below. They count from the mean arrival of the clock at the
block's port registers, and each port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. Each output
leaves a register. A valid or ready output also passes an AND gate with its domain's synchronized reset.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - ports
     - input delay
     - output delay
     - clock, mode
   * - ``dec_*``, ``ren_*``
     - 470 ps
     - 470 ps
     - ``core_clk``, func
   * - ``ret_*``, ``rdr_*``
     - 590 ps
     - 590 ps
     - ``core_clk``, func
   * - ``cfg_*``
     - 4.5 ns
     - 4.5 ns
     - ``cfg_clk``, func and scan shift
   * - ``scan_*``
     - 470 ps
     - 470 ps
     - ``core_clk`` (chain 7 ``cfg_clk``), func
   * - all ports
     - 4.5 ns
     - 4.5 ns
     - the port's clock, scan shift

A north input therefore has 1,176 - 470 - 35 = 671 ps to its first register, and an east input 551 ps.
``rdr_group`` and ``rdr_snap`` go straight to the register files' read addresses, which leaves them 501 ps.
Those paths end on the register files' typical-only model, and their figures are estimates. The minimum delay of
each port is 0, so a neighbour may change a signal right at the edge.

In scan shift ``scan_en`` has the 4.5 ns against both clocks, because it drives the scan flops and clock gates of
each. Each scan enable pin is checked against its own clock, and the path from the other, asynchronous clock is
bounded by 10 ns. The functional mode holds ``scan_en`` low and does not time it. In run r43's signoff (5fe33a0)
scan shift passes setup by 85.2 ps and hold by 11.2 ps at SS and 6.4 ps at FF over all its paths, those of
``scan_en`` included. In run r44's signoff (ed3052e) scan shift misses hold on two scan enable pins, by up to
7.2 ps at FF from ``scan_en`` to ``cfg.read_data[10]`` (``runs/r44_release.rst``). In r43 ``scan_en`` enters the
repair stage's ``BUFx4f_ASAP7_75t_R`` port buffer at the pin; in r44 it enters a ``BUFx16f_ASAP7_75t_R``
(``wire41404``) that an earlier stage's repair put there, and the repair stage added none.

In a chip timed with the Liberty model, the arcs replace these delays. A setup arc gives the time that a signal
must be at the pin before the edge at the clock pin, and a clock-to-output arc the time from that edge to the
output, as a table of load.

``core_rst_n`` and ``cfg_rst_n`` have no external delay. Each enters only the clear and set pins of its
synchronizers, and the constraints bound the path from the pin to them to 1,176 ps for ``core_rst_n`` and 10 ns
for ``cfg_rst_n``.

Resets
======

Each reset pin is active low, may be asserted at any time, and is released inside the block through two-flop
synchronizers of ``DFFASRHQNx1_ASAP7_75t_R`` cells, which assert at once and release on their clock.
``core_rst_n`` has one on ``core_clk``, and ``cfg_rst_n`` one on ``cfg_clk`` and one on ``core_clk`` for the core
side of the register port. Each pin must be held low for at least three cycles of its clock, with the clock
running. Either can be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect alone
   * - ``core_rst_n``
     - From the moment the pin falls, ``dec_ready``, ``ret_ready`` and ``ren_valid`` are low and ``rdr_valid``
       is ignored. Each core-side state returns to its reset value. Map entry *i* of each file holds tag *i*,
       the other tags are free, the stack delta is 0 and both rings are empty. CTRL keeps its value. After the
       pin rises, ``dec_ready`` and ``ret_ready`` go high by the fourth rising edge of ``core_clk``. A register
       port request for core-side state made during the reset is answered after it. A request that the core
       served before the reset is not served again, and its answer completes with the data it was raised with.
   * - ``cfg_rst_n``
     - From the moment the pin falls, ``cfg_ack`` is low and the request in progress is abandoned. CTRL returns
       to 0x7 at the next edge of ``cfg_clk``, and the core keeps running and takes the new modes at a group
       boundary. An abandoned write may or may not have taken effect. A request held high through the reset, or
       raised in the first ``cfg_clk`` cycle after it, is served as a new one, and its answer may wait until the
       core has finished the abandoned one.

During scan test both resets are held high, because the synchronizers are outside the chains and the
synchronized resets follow only these pins.

Register port
=============

The register port is a four-phase handshake on ``cfg_clk``. The requester raises ``cfg_req`` with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` stable, the block raises ``cfg_ack``, the requester drops ``cfg_req``, and the
block drops ``cfg_ack``. A new request starts only after ``cfg_ack`` is low. ``cfg_rdata`` holds one value while
``cfg_ack`` is high and has no defined value in the answer to a write.

CTRL and the unassigned addresses are served in the ``cfg_clk`` domain. STATUS, the error counters and the map
readback are served by the core through the crossings below, and a request for them is not answered while the
core is in reset. The time to ``cfg_ack`` therefore depends on both clocks, and the requester must wait for it
rather than count cycles. A CTRL write takes effect for each group whose micro-ops were all accepted at least
four ``core_clk`` cycles after ``cfg_ack`` rose for the write.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - signal
     - direction
     - crossing
   * - request level
     - ``cfg_clk`` to ``core_clk``
     - two-flop synchronizer
   * - request fields (write, address, write data)
     - ``cfg_clk`` to ``core_clk``
     - held from the start of the request until its answer, and read by the core only after the synchronized
       request level rises
   * - answer level
     - ``core_clk`` to ``cfg_clk``
     - two-flop synchronizer
   * - answer data
     - ``core_clk`` to ``cfg_clk``
     - written before the answer level rises and held until the next request
   * - CTRL bits
     - ``cfg_clk`` to ``core_clk``
     - one two-flop synchronizer for each bit, sampled once per output group

Power
=====

The supply pins are ``VDD`` and ``VSS``. The block's grid has its pins on M9, where each net has vertical straps
1.6 um wide at a pitch of 20.6 um. The LEF also lists the horizontal M8 straps, 1.6 um wide at a pitch of
21.6 um, as pins of the same nets, since they join the M9 straps. The chip's grid joins the block on its M9 straps
and must keep its M8 and M9 clear of the block's straps of the other net. Inside the block the grid runs from M1
and M2 rails through M5 and M6 straps (with a macro grid on M5 over the register files) and M7 straps to M8 and
M9.

The block's static IR drop is limited to 2.5% per rail, fed at its M9 pins, with each 64x64 register file drawing
1.0 mW and each 128x64 register file 1.4 mW (*Garda-REN*, section Floorplan). The drop that the chip's grid adds
up to these pins comes on top of the block's, so the chip's budget must hold both.

.. list-table::
   :header-rows: 1
   :widths: 40 16 20 24

   * - figure
     - limit
     - measured
     - run, commit
   * - static IR drop on ``VDD``, signoff
     - 2.5%
     - 1.91%
     - r43, 5fe33a0
   * - static IR drop on ``VSS``, signoff
     - 2.5%
     - 1.84%
     - r43, 5fe33a0
   * - power at TT over the bench's workload, signoff
     - none
     - 127.60 mW
     - r43, 5fe33a0

The drop is worst at the register file ``ckpt.word[1]``, with the grid of commit dae84fc. Both the drop and the
power are estimates, because signoff adds the specified 1.0 or 1.4 mW to each register file's typical-only
Liberty power of 4.7 mW.

Test
====

Each register is a scan flop (``SDFHx1``, with only a QN output) except the two flops of each of the three reset
synchronizers and of the register port's request synchronizer, which the register-port reset clears asynchronously.
These eight flops stay off the chains. The chains are stitched QN to SI, so each stage inverts, and a chain of an
odd length shifts out the inverse of what was shifted in. ``scan_en`` selects the scan inputs and opens each clock
gate (``ICGx1_ASAP7_75t_R``) through its test enable. Functional mode holds it low. Shift holds it high and runs
both clocks at 100 MHz, with each port at 4.5 ns. No chain ends on the first stage of a data synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 12 16 28 44

   * - chain
     - clock
     - pins
     - flops (r43)
   * - 0 to 6
     - ``core_clk``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - in bands of equal count from north to south, 987 each in chains 0 to 5 and 983 in chain 6
   * - 7
     - ``cfg_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 33, the register port

The lengths are those of the routed database of run r43 (commit 5fe33a0, RTL ec787f4), which
``scripts/scan_shift.py`` shifted as stitched through all 8 chains. The stitching step
writes each run's chains to ``scan_chains.txt`` among the flow's reports.

Cells
=====

At most 28% of the instances may be SLVT cells. The placed database of run r24 (commit 5ac86b9, an earlier RTL) has
10,996 SLVT cells among 97,899, or 11.2%, and the routed database of run r10 (RTL 8402982) had 12.1% of 108,454
cells. The routed database of run r39 (RTL 591b40b) has 15,183 SLVT cells among 109,299, or 13.9%, and that of run
r43 (RTL ec787f4) 16,176 among 108,248, or 14.9%. ``scripts/slvt_share.py`` gives the share on a database.

Obligations of the neighbours
=============================

The block relies on its neighbours for the following. The full rules are in *Garda-REN interface*, section
Obligations of the neighbouring units.

* Retire groups in order, oldest first.
* Send an exception at least one cycle after the retire link accepted the group before the cut.
* Send no redirect during a core reset.
* Keep stack offsets within 8 bytes either way, and send larger adjustments as explicit RSP accesses.
* Follow the four-phase handshake on the register port.
