===============================
Sulfur-VCAT integration notes
===============================

Sulfur-VCAT is delivered as one hardened top, ``vcat_rx``, which contains four
placements of the hardened partition ``vcat_au4``. You place the top as a single
macro of 4,328 x 2,166 um, with its north edge along the partitions and its pins on
the sides given below. The ports, registers and packets are defined in
*Sulfur-VCAT interface*, and the design itself in *Sulfur-VCAT specification*.


Hand-off views
==============

The Makefile builds all views of both levels from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - the top with the four partitions merged, and the partition alone
   * - LEF
     - outline, pins, supply pins and routing blockages of each level
   * - Liberty
     - timing views of each level at the slow (1.08 V, 125 C) and fast corners
   * - Netlist
     - the routed Verilog netlist of each level, scan chains stitched
   * - SPEF
     - extracted parasitics of each level, for flat timing
   * - SDC
     - constraints of each level by mode, ``func`` and ``shift``

The sky130 reference synthesis and the remap record come with the views. The
reference is synthesized only, and its figures are estimates because the sky130
SRAM has only typical-corner models.


Pins and placement
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Edge
   * - ``clk_core``, ``clk_line``, ``rst_core_n``, ``rst_line_n``, ``line_*``
     - southwest corner
   * - ``host_*``
     - west edge
   * - ``out_*``
     - east edge
   * - ``scan_*``
     - south edge

The block routes on Metal1 to TopMetal1 over its whole area, so your signals cannot
cross it. TopMetal2 is left free for the chip's power.


Clocks and resets
=================

Bring both clocks from the chip's clock block to the southwest corner. They are
asynchronous to each other, so no timing relation between them is needed. In shift
mode both carry 25 MHz. The block's own trees reach at most 5.1 ns of insertion
delay with at most 0.7 ns of skew in each domain, and the latency to the port
registers at each corner is in the timing views. Clock your own registers on the
line, host and output interfaces in step with those port registers, because the
port budgets below count from them.

Both resets are active low, and you may assert them asynchronously. The block
synchronizes them at the southwest corner. Hold each reset, alone or together, for
at least the length given in *Sulfur-VCAT specification*, section Minimum reset
length. Its section Resets also says what each reset clears and what you must
configure again. Hold both reset pins high while shifting, because ``scan_mode``
connects them straight to the flops.


Port budgets
============

The external budgets assume a driver like ``sg13g2_buf_4`` on each input and a
load of 20 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - External delay allowed
   * - ``line_*``
     - 5.8 ns of the 12.86 ns line period
   * - ``host_data``, ``host_valid``
     - 3.9 ns of the 9.71 ns core period
   * - ``host_ready``, ``out_*`` outputs
     - 4.9 ns
   * - ``out_ready``
     - 4.9 ns
   * - ``scan_in``, ``scan_out``
     - 10 ns of the 40 ns shift period


Supply
======

The supply pins are the TopMetal1 straps, which cover the whole die. Feed them from
your TopMetal2 grid through TopVia2. The block has one supply net (``VDD``) and one
ground net (``VSS``), and the SRAM array supply is joined to ``VDD`` inside the
block. The static IR drop of the block stays within 3% a rail from its TopMetal1
pins, 1.5% in the top and 1.5% in the partitions. The drop of your own grid down to
those pins comes on top of that.


Scan
====

The top has 20 chains on ``scan_in`` and ``scan_out``. Their numbering and the clock
domain of each are given in *Sulfur-VCAT specification*, section Scan, and the
levels of ``scan_en`` and ``scan_mode`` in its section Modes. Drive both as static
levels in each mode.


What the chip provides
======================

* The STM-4 payload from the SDH framer, one byte a line cycle, with pointers
  processed and J1 and H4 marked, as *Sulfur-VCAT specification*, section Line
  input, defines it.
* A host that sends the command stream and a receiver that takes the output
  stream, both with valid and ready.
* The two clocks and two resets at the southwest corner.
* Power on TopMetal2 over the block.
* The external-memory path for any group whose differential delay exceeds the
  block's reach of about 861 us.
