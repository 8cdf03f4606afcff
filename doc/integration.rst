===========================
Garda-REN integration notes
===========================

Garda-REN is a hard block with 16 SRAM macros and about 85,000 cells, built with ``NUM_PREGS`` = 256 physical
registers per file, so every tag on its ports is 8 bits wide. It sits between the decoder to the north and the
schedulers to the south, with the retire and redirect logic to the east. Its ports and behaviour are specified in
``interface.rst`` and its design in ``garda_ren.rst``.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - port
     - to be provided
   * - ``core_clk``
     - 0.85 GHz (1.176 ns), entering at the middle of the west edge
   * - ``cfg_clk``
     - 100 MHz, asynchronous to ``core_clk``, declared as an asynchronous clock group
   * - ``core_rst_n``
     - active low, may assert asynchronously, held low for at least three running ``core_clk`` cycles
   * - ``cfg_rst_n``
     - active low, may assert asynchronously, held low for at least three running ``cfg_clk`` cycles

Each reset is synchronized inside the block, so either may be released at any time and each domain may be
reset alone. During scan test both clocks run at 100 MHz with ``scan_en`` high. There are eight chains, 0 to 6
on ``core_clk`` and 7 on ``cfg_clk``. Both resets are held high during scan test. The reset synchronizers are
outside the chains, so the synchronized resets can be set only through these pins.

Port budgets
============

The block is built to these external delays. Every output leaves a register, and every port is characterized
with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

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
     - ``core_clk`` and ``cfg_clk``, func
   * - every port
     - 4.5 ns
     - 4.5 ns
     - scan shift at 100 MHz

The pins lie on the edge that faces each neighbour. ``dec_`` pins are on the north edge and ``ren_`` pins on the
south edge, both on M5 and M7. ``ret_`` and ``rdr_`` pins are on the east edge, and ``cfg_``, ``scan_``, clocks and
resets on the west edge, all on M6. Signals inside the block use M2 to M7, and the supply pins are on M9.

Obligations of the neighbours
=============================

The block relies on its neighbours for the following. The complete rules are in the interface specification.

* Retire groups in order, oldest first.
* Send an exception at least one cycle after the retire link accepted the group before the cut.
* Send no redirect during a core reset.
* Keep stack offsets within 8 bytes either way, and send larger adjustments as explicit RSP accesses.
* Follow the four-phase handshake on the register port.

Power
=====

The grid inside the block is built for a static IR drop of at most 2.5% per rail, with 1.0 mW for each 64x64
macro and 1.4 mW for each 128x64 macro. The chip grid's own drop adds to this, so the chip budget must leave room
for both levels.

Hand-off views
==============

The Makefile builds every view from a clean checkout and the installed tools. None of them is kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - content
   * - GDS
     - routed layout with the macros and the ASAP7 cells
   * - LEF
     - abstract with pins, blockages and supply pins
   * - Liberty
     - timing model of the block's ports
   * - netlist
     - routed Verilog netlist with the scan chains stitched
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - constraints by mode, func and scan shift

Status
======

The block is not signed off yet. All twelve bench runs pass at ``NUM_PREGS`` = 256. The timing budgets are
estimates, and the macro figures rest on a typical-only model. The measured cell count, outline and timing are
recorded in ``runs/``, and each item still open stands in ``signoff/pending`` with its figure.
