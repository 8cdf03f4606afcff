===========================
Garda-REN integration notes
===========================

Garda-REN is a hard block of one core, built with ``NUM_PREGS`` = 256 physical registers per file, so every tag on
its ports is 8 bits wide. It sits between the decoder to the north and the schedulers to the south, with the
retire and redirect logic to the east and the register port and scan to the west. The die is a north-south
strip of about 4:1, whose outline the LEF gives, and holds 16 register-file macros beside 94,093 cells from
synthesis (run r24). Its ports and behaviour are specified in *Garda-REN interface* and its design in
*Garda-REN*. This manual gives what a chip needs to place, clock, power and test it.

The block is not signed off yet. No routed database of the current RTL exists, so every figure below names the
run that made it, and figures that only the final run can give are left out and marked as such. Figures that
rest on the register files' typical-only model are estimates.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff`` from the final routed database, its GDS and the
extraction of the signoff run in ``build/signoff/full/parasitics``. ``make signoff`` ends with the same step.
None of the views is kept in the repository.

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
     - final netlist with every cell and the supply connections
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

Each Liberty file is written by ``write_timing_model`` in an OpenROAD session of its own, with the kit's libraries
of that corner alone and the signoff run's SPEF of the corner. With several corners loaded, the fast view gets
the slow corner's clock-to-output. The session reads the functional SDC without its ``set_driving_cell``, because
``write_timing_model`` would count the clock port's driver into every arc. In its place each input gets the edge
that the SDC's ``BUFx4_ASAP7_75t_R`` gives it at that corner (``set_input_transition``), measured in a session of
its own with the committed SDC. ``write_timing_model`` also leaves out ``set_timing_derate``, so the session
writes the delays as SDF, scales them by the SDC's 5% (10% on the register files) and reads them back before the
model is written.

The setup and hold arcs of a port count from the clock at the block's ``core_clk`` or ``cfg_clk`` pin and hold
the tree's delay to each register. They are single values, taken at those input edges. The clock pins carry the
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``. The supply ports appear as plain input
pins of no load. Because the arcs already hold the block's derates, a chip that times with its own derates must
set ``set_timing_derate -cell_delay 1.0`` (early and late) on the block's instance, or its clock-to-output arcs
are derated twice.

The SDC files are the committed constraints. They source the sign-off command's ``sdc.tcl`` to count the port
delays from the mean clock arrival at the registers (see `Port budgets`_). Read with the Liberty model in place
of the netlist, that helper finds no registers, and the delays count from the clock at the pin.

``scripts/check_handoff`` reads every view once in the tool that uses it and fails when a view is missing or
does not read. It also compares the Liberty against flat timing. At each corner it takes the port of the worst
setup path and of the worst hold path from a link input to a flop in the flat netlist with the SPEF, and times
the same port through the Liberty in a top of its own, with the same signal at the pin. The two slacks must agree
within 10 ps, which leaves room for the lumped load of the Liberty's clock pin against the extracted wire behind
it. ``make handoff-cases`` writes a slow view from the SDC with its drivers and shows that the check fails on
it.

Pins
====

Each link enters at the edge that faces its neighbour. The pins lie at least two tracks apart, clear of 1.08 um at
each corner, and their places are in the LEF.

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

``core_clk`` sits at the middle of the west edge, where the block's clock trunk starts. Signals inside the block
route on M2 to M7, and the LEF obstructs M1 to M7 over the whole extent of the block's own shapes. M8 and M9 carry
only the supply.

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

The block's tree starts at the ``core_clk`` pin and clocks the flops and the register files. The port budgets
count from the mean arrival of the clock at the block's registers, not from the pin. The chip's tree must
therefore reach the ``core_clk`` pin earlier than the neighbours' registers by the block's mean insertion delay,
so that both sides of every link are clocked together. The budgets already spend the 35 ps and 8 ps of
uncertainty, and chip-level skew between the neighbours' registers and the block's mean arrival must fit within
them.

The insertion delay of each clock at each corner is the one that the Liberty states, and
``scripts/check_handoff`` prints it.
Those figures come from the final run. The latest routed run, r16 (an earlier RTL, commit a5504bb), clocked its
2,686 port registers at a mean of 573 ps after the pin at SS, the earliest at 506 ps, and its whole signoff run
found the port registers 67 ps from their mean, against the 58.8 ps (5% of the period) that signoff allows. Run
r10 (commit 8402982) had its registers at 539 to 666 ps and its register files at 602 to 651 ps at SS on the
routed database. Because the Liberty's arcs hold each port register's own latency, a chip timed with it sees the
real spread.

``cfg_clk`` has its own tree. Every crossing between the two clocks ends in a two-flop synchronizer or in a
register held stable behind one, so no phase relation between them is needed.

Port budgets
============

The block was closed against the external delays below. They count from the mean clock arrival at the block's
registers, and every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. Every output leaves a
register. A valid or ready output also passes an AND gate with its domain's synchronized reset.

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
   * - every port
     - 4.5 ns
     - 4.5 ns
     - its own clock, scan shift

A north input therefore has 1,176 - 470 - 35 = 671 ps to its first register, and an east input 551 ps.
``rdr_group`` and ``rdr_snap`` go straight to the register files' read addresses, which leaves them 501 ps.
Those paths end on the register files' typical-only model, and their figures are estimates. The minimum delay of
every port is 0, so a neighbour may change a signal right at the edge.

In a chip timed with the Liberty model, the arcs replace these delays. A setup arc gives the time that a signal
must be at the pin before the edge at the clock pin, and a clock-to-output arc the time from that edge to the
output, as a table of load.

``core_rst_n`` and ``cfg_rst_n`` have no external delay. Each enters only the clear and set pins of its
synchronizers, bounded by one period of the clock it is released on.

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
       is ignored. Every core-side state returns to its reset value: map entry *i* of each file holds tag *i*,
       every other tag is free, the stack delta is 0 and both rings are empty. CTRL keeps its value. After the
       pin rises, ``dec_ready`` and ``ret_ready`` go high by the fourth rising edge of ``core_clk``. A register
       port request for core-side state waits until the core is out of reset. A request that the core served
       before the reset is not served again, and its answer completes with the data it was raised with.
   * - ``cfg_rst_n``
     - From the moment the pin falls, ``cfg_ack`` is low and the request in progress is abandoned. CTRL returns
       to 0x7 at the next edge of ``cfg_clk``, and the core keeps running and takes the new modes at a group
       boundary. An abandoned write may or may not have taken effect. A request held high through the reset is
       served as a new one after it.

The neighbours must send no redirect while the core is in reset. During scan test both resets are held high,
because the synchronizers are outside the chains and the synchronized resets follow only these pins.

Register port
=============

The register port is a four-phase handshake on ``cfg_clk``. The requester raises ``cfg_req`` with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` stable, the block raises ``cfg_ack``, the requester drops ``cfg_req``, and the
block drops ``cfg_ack``. A new request starts only after ``cfg_ack`` is low, and ``cfg_rdata`` is valid while
``cfg_ack`` is high.

CTRL and the unassigned addresses are served in the ``cfg_clk`` domain. STATUS, the error counters and the map
readback are served by the core. Such a request crosses to ``core_clk`` as a level through a two-flop
synchronizer, with its fields held from the start of the request until its answer. The core writes the answer
data before it raises the answer level, which crosses back through a two-flop synchronizer. The time to
``cfg_ack`` therefore depends on both clocks, and the requester must wait for it rather than count cycles. Each
CTRL bit crosses to ``core_clk`` through its own synchronizer and takes effect for every group whose micro-ops
were all accepted at least four ``core_clk`` cycles after ``cfg_ack`` rose for the write.

Power
=====

The supply pins are ``VDD`` and ``VSS`` on M9 and M8. Each net has vertical straps 1.6 um wide at a pitch of
20.6 um on M9 and horizontal straps 1.6 um wide at a pitch of 21.6 um on M8, all listed in the LEF as pins. The
chip's grid joins the block on its M9 straps and must keep its own M8 and M9 clear of the block's straps of the
other net. Inside the block the grid runs from M1 and M2 rails through M5 and M6 straps (with a
macro grid on M5 over the register files) and M7 straps to M8 and M9.

The specification gives the block a static IR drop of at most 2.5% per rail, fed at its M9 pins, with 1.0 mW for
each 64x64 register file and 1.4 mW for each 128x64 register file. The chip's own drop to the pins comes on top,
so the chip budget must leave room for both. The whole signoff run of r16 read 1.90% on ``VDD`` and 1.83% on
``VSS`` with the current grid (commit dae84fc), and 126.3 mW at TT over the bench's workload. Both are estimates,
because signoff adds the specification's 1.0 or 1.4 mW to each register file's own typical-only Liberty power of
4.7 mW. The final run's drop and power come from its own signoff run.

Test
====

Every register but the reset synchronizers is a scan flop (``SDFHx1``, with only a QN output). The chains are
stitched QN to SI, so each stage inverts, and a chain of an odd length shifts out the inverse of what was shifted
in. ``scan_en`` selects the scan inputs and opens every clock gate (``ICGx1_ASAP7_75t_R``) through its test
enable, and functional mode holds it low.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - chain
     - clock
     - flops
   * - 0 to 6
     - ``core_clk``
     - in bands of equal count from north to south, 985 each in chains 0 to 5 and 982 in chain 6 (r23)
   * - 7
     - ``cfg_clk``
     - 33, the register port (r23)

The lengths are those of the placed database of r23 (commit 21cd11b), which ``scripts/scan_shift.py`` shifted as
stitched. The final run's lengths are in its ``scan_chains.txt`` report. Shift runs at 100 MHz on both clocks,
with every port at 4.5 ns, and no chain ends on a synchronizer's first stage.

Cells
=====

The specification allows SLVT cells in at most 28% of the instances. The placed database of r24 (commit 5ac86b9,
the RTL of main but for a later change proven equivalent) has 10,996 SLVT cells among 97,899, or 11.2%. The
final run's share comes from ``scripts/slvt_share.py`` on its database.

Obligations of the neighbours
=============================

The block relies on its neighbours for the following. The full rules are in *Garda-REN interface*, section
Obligations of the neighbouring units.

* Retire groups in order, oldest first.
* Send an exception at least one cycle after the retire link accepted the group before the cut.
* Send no redirect during a core reset.
* Keep stack offsets within 8 bytes either way, and send larger adjustments as explicit RSP accesses.
* Follow the four-phase handshake on the register port.
