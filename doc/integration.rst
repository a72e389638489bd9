===============================
Sulfur-VCAT integration notes
===============================

Sulfur-VCAT reaches the chip as one hardened block, the top ``vcat_rx``, which
contains four placements of the hardened partition ``vcat_au4`` along its north
edge. You place the top as a single macro of 4,253.28 x 2,128.14 um and connect
its clocks, resets, line input, host stream, output stream, scan ports and
supply. Each partition inside it measures 1,025.76 x 1,640.52 um. The ports,
registers and packets are defined in *Sulfur-VCAT interface*, and the design
itself in *Sulfur-VCAT specification*.

Both levels are signed off. The partition passed sign-off in S5 and the top in
S6, both with SIGNOFF PASS on the same layout, and the project's own checks pass
on that layout too (F2). A full STM-4 load takes 5.495 core cycles a word against
the 5.5 allowed (10,995 cycles for 2,001 words), and after a membership change the
block drains its backlog at one word a core cycle, as the specification asks (398
cycles for 398 words), both on the workload run of S6. Two group shapes keep a
residual cost of one cycle a frame or one for each start or stop, which
*Sulfur-VCAT specification*, section Throughput, gives. Each figure below names the
run that measured it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Run
     - What it is
   * - S5
     - sign-off of the partition, SIGNOFF PASS, on the layout built from commit
       ``b75c672`` with the testbench of commit ``32bd210``
   * - S6
     - sign-off of the top, SIGNOFF PASS, on the same layout and testbench, with the
       partitions read through their timing models
   * - F2
     - the flow's own routed reports and the project's checks on the same
       layout: routed timing at each corner, flat timing of the top with the
       partitions' netlists, scan shift, four-state reset, the sky130 reference
       synthesis, the remap record, the netlist match and the hand-off views
   * - R07 to R13
     - the run records that led to this layout: *R07 Partition channels and
       outline*, *R08 Timing correlation, Gray count bounds and the read loop*,
       *R09 Closure of the top at sign-off's parasitics*, *R10 Port checks: sky130
       reference, remap record and netlist match*, *R11 Top floorplan by data
       flow*, *R12 Read scheduler: drain at one word a cycle, and its review* and
       *R13 Testbench: read loop, drain measurement and mutant survivors*

Every figure here belongs to the layout of commit ``b75c672``. A layout built from
another commit has figures of its own, so check the manifest of your hand-off
folder for the layout and commit that the views come from.


Outline and pins
================

The outline is a 2:1 rectangle with its origin at the southwest corner. All
signal pins are 0.2 um wide and 0.72 um deep, on the edge named below. Positions
are pin centres in um from the southwest corner, along the edge, as the routed
layout places them.

.. list-table::
   :header-rows: 1
   :widths: 40 12 26 22

   * - Pins
     - Edge
     - Position
     - Layers
   * - ``clk_core``, ``clk_line``
     - south
     - x = 39.8 and 45.1
     - Metal4
   * - ``line_*``, ``rst_core_n``, ``rst_line_n``
     - south
     - x = 291 to 299
     - Metal2, Metal4
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - south
     - x = 320 to 2,126
     - Metal2, Metal4
   * - ``host_data``, ``host_valid``, ``host_ready``
     - west
     - y = 223 to 240
     - Metal3, Metal5
   * - ``out_*``
     - east
     - y = 258 to 418
     - Metal3, Metal5

The host stream sits on the lower half of the west edge, close to the southwest
corner. Host pins at the top of the west edge crowded the corner under partition 0
with the member table's wires (the run record *R11 Top floorplan by data flow*).

The block routes on Metal1 to TopMetal1, and its abstract blocks all six layers
over the whole outline, so your signals cannot cross it. TopMetal2 is left free
for the chip's power.

Each interface is registered next to its pins inside the block, the line port
registers at the southwest corner, the host registers at the west edge and the
output registers at the east edge. Place your own registers for these interfaces
near the pins too, because the external budgets below cover your register's
clock-to-output time and the whole wire.


Clocks
======

Bring both clocks from the chip's clock block to the two clock pins at the
southwest corner. ``clk_core`` runs at 103 MHz (9.71 ns) and ``clk_line`` at
77.76 MHz (12.86 ns). They are asynchronous to each other, so you need no timing
relation between them. In the shift mode both carry 25 MHz.

Each clock runs on a trunk to a tap at the centre of the south band, and from
there to the top's registers and to each partition's clock pins. The branches are
balanced at the registers, across the partitions' boundaries. The table gives the
clock arrival, measured from the clock pin, at each corner. The specification
limits the insertion delay to 5.1 ns and the skew to 0.7 ns in each domain, both
measured flat, and both hold at the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 12 34

   * - Corner
     - Clock
     - Arrival at every register and memory clock pin, flat (F2)
     - Skew (F2)
     - Mean arrival at the top's registers (S6)
   * - slow
     - core
     - 2.950 to 3.485 ns
     - 0.535 ns
     - 3.200 ns
   * - slow
     - line
     - 3.040 to 3.420 ns
     - 0.380 ns
     - 3.159 ns
   * - typical
     - core
     - not measured flat, top's own registers 1.895 to 2.147 ns
     -
     - 2.030 ns
   * - typical
     - line
     - not measured flat, top's own registers 1.973 to 2.032 ns
     -
     - 1.999 ns
   * - fast
     - core
     - 1.255 to 1.530 ns
     - 0.275 ns
     - 1.379 ns
   * - fast
     - line
     - 1.315 to 1.470 ns
     - 0.155 ns
     - 1.347 ns

Slow is 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C. The
flat figures are timed with the partitions' routed netlists and parasitics, and
the latest arrival at the slow corner is the insertion delay (3.485 ns on
``clk_core``, at a capture register of ``u_au4_3``). Flat timing was run at the
slow and fast corners only, so the insertion delay and skew at the typical corner
are not measured. The typical rows give instead the arrivals at the top's own
registers from the flow's routed report (F2), without the partitions' registers.

S6 reads the partitions through their timing models and gives the mean arrival
at the top's own registers, from which the port budgets count. The flow extracts
each level as sign-off does (the run record *R08 Timing correlation, Gray count
bounds and the read loop*), so these means agree with the flow's routed report
within 1 ps.

The timing models carry the same insertion delay as the minimum and maximum clock
tree paths of each clock pin. At the slow corner, for a clock pin slew of zero,
they give 2.914 to 3.451 ns for ``clk_core`` and 3.003 to 3.387 ns for
``clk_line`` (F2).


Port budgets
============

Every input and output budget counts from the mean clock arrival at the top's
registers, the last column of the clock table, and not from the clock pin. An
input with a budget of 3.9 ns must therefore be stable at the pin 3.9 ns after the
clock edge has reached a register of mean arrival. Every minimum delay is 0, so an
input may change as soon as that edge has passed, and an output holds its value
until then. Clock your own registers on these interfaces with the same insertion
delay as the block's, at each corner, and the budgets apply to your
clock-to-output time and wire as they stand.

.. list-table::
   :header-rows: 1
   :widths: 34 14 28 24

   * - Ports
     - Clock
     - External budget
     - Left inside the block
   * - ``line_*``
     - line
     - 5.8 ns of 12.86 ns
     - 6.67 ns
   * - ``host_data``, ``host_valid``
     - core
     - 3.9 ns of 9.71 ns
     - 5.52 ns
   * - ``host_ready``, ``out_*`` outputs
     - core
     - 4.9 ns of 9.71 ns
     - 4.52 ns
   * - ``out_ready``
     - core
     - 4.9 ns of 9.71 ns
     - 4.52 ns
   * - ``scan_in``, ``scan_out`` in the shift mode
     - the chain's (section Scan and test controls)
     - 10 ns of 40 ns
     - about 30 ns
   * - ``scan_in``, ``scan_out`` in the functional mode
     - the chain's
     - 4.9 ns of the functional period
     -
   * - ``rst_core_n``, ``rst_line_n``
     - own
     - asserted asynchronously, wire bounded to one period of its clock
     -

The budgets assume a driver like ``sg13g2_buf_4`` on each input and a load of
20 fF on each output. In S6 the port registers of each domain lie within
0.045 ns of the mean arrival at the slow corner, and the block meets every budget,
most narrowly on the host stream, where ``host_data[30]`` reaches the
``host_ready`` register with 0.393 ns of setup slack at the slow corner. The worst
output has 1.414 ns of setup slack at the slow corner (``scan_out[9]`` in the
functional mode) and 0.198 ns of hold slack at the fast corner (``out_be[2]``),
also in S6.


Resets
======

``rst_core_n`` and ``rst_line_n`` are active low. You may assert them at any time,
asynchronously, and release them at any time too, because the block synchronizes
the release in each domain at the southwest corner. A reset synchronizer takes two
edges of its clock and one more register beside each partition follows, so every
partition leaves reset at the third clock edge after the pin is released.

Hold a reset low for at least 205.8 ns, which is 16 line cycles and 21 core
cycles. The same minimum applies to each reset alone and to both together, and it
is derived in *Sulfur-VCAT specification*, section Minimum reset length.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Reset
     - What it clears
     - What you must do after it
   * - core alone
     - every core register of both levels. The group is disabled, the member
       table and output FIFO are emptied, a packet leaving on ``out_*`` is cut off
       without its last word, and every member is disarmed. The line domain keeps
       capturing and writing.
     - write the group configuration and each partition's ``CONFIG`` again
   * - line alone
     - the line domain of every partition and the top's line input registers.
       Every member loses multiframe lock and the group leaves alignment. The core
       keeps its registers and counters and sends ``CONFIG`` to the line domain
       again.
     - nothing, because the group realigns once the members regain lock
   * - both
     - everything, the sending side of every crossing included, as at power-up
     - configure the block

During a core reset ``host_ready`` and ``out_valid`` are low. During a line reset
a command to a partition waits, with ``host_ready`` low. *Sulfur-VCAT
specification*, section Resets, and *Sulfur-VCAT interface*, section Top ports,
give the details.


Scan and test controls
======================

Scan is full, and the two test controls are static levels in each mode.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks and resets
   * - ``func``
     - 0
     - 0
     - 103 MHz on ``clk_core``, 77.76 MHz on ``clk_line``
   * - ``shift``
     - 1
     - 1
     - 25 MHz on both clock pins, both reset pins held high

``scan_mode`` opens every clock gate through its test enable and bypasses the
reset synchronizers, so that the reset pins drive the flops directly. This is why
both reset pins must stay high while you shift. A chain stays in one clock domain
and needs no lockup latch.

The top has 20 chains through 22,186 flops. Chain ``c`` of partition ``p`` runs
from ``scan_in[4p + c]`` to ``scan_out[4p + c]``, and the top's own chains use
indices 16 to 19. The lengths are those that the scan shift check traced and
shifted through (F2).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Chains
     - Clock
     - Flops in each chain
   * - 4p and 4p + 1 (partition p, chains 0 and 1)
     - ``clk_core``
     - 833 and 798
   * - 4p + 2 and 4p + 3 (partition p, chains 2 and 3)
     - ``clk_line``
     - 712 and 666
   * - 16, 17 and 18
     - ``clk_core``
     - 3,357, 3,356 and 3,356
   * - 19
     - ``clk_line``
     - 81

The longest chain takes 3,357 shift cycles, 134.3 us at 25 MHz. Only the shift
mode is constrained and signed off. Capture with ``scan_en`` low and
``scan_mode`` high is not constrained or timed, and no test patterns come with the
block.


Power
=====

The supply pins are vertical TopMetal1 straps, 2.2 um wide, over the full height
of the die. ``VDD`` and ``VSS`` alternate, each net at a pitch of 75.6 um. The 57
``VSS`` straps start at x = 14.42 um and the 56 ``VDD`` straps at x = 52.22 um,
and three shorter ``VDD`` straps lie near the west and east edges and in the south
band. Feed them from your TopMetal2 grid through TopVia2. The block has no other
supply, because the SRAM array supply is joined to ``VDD`` inside it. Inside, the
top's straps reach the partitions' Metal5 straps through TopVia1.

Static IR drop is limited to 3% a rail for the block, and since the drops of the
two levels add, the limit is shared out between them.

.. list-table::
   :header-rows: 1
   :widths: 24 20 28 28

   * - Level
     - Share of the 3%
     - ``VDD`` drop
     - ``VSS`` drop
   * - top ``vcat_rx``
     - 1.5% a rail
     - 0.051%, 0.61 mV (S6)
     - 0.047%, 0.56 mV (S6)
   * - partition ``vcat_au4``
     - 1.5% a rail
     - 0.042%, 0.51 mV (S5)
     - 0.037%, 0.44 mV (S5)

Both runs fed every supply pin shape of their level as an ideal source, so the
figures are estimates. Your grid must feed the straps evenly over the die to come
near them, and the drop of your own grid down to the TopMetal1 pins comes on top
of the 3%.

On the workload run at the typical corner release 1.2 draws 39.45 mW (run P2), of
which each partition takes 4.43 mW (P1). The 115 MHz grade draws 41.00 mW and 4.60 mW
a partition (P3, P4). The activity comes from a simulation without cell delays, so
glitch power is left out and these figures are estimates. Budget for the classes below,
in mW; nearly all of the power is clock, so an idle block with its clocks running draws
most of it (about 36 mW, an estimate).

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - Clock network
     - Flip-flops
     - Other logic
     - Macros
     - Leakage
   * - top ``vcat_rx``, partitions included
     - 39.454
     - 8.800
     - 11.604
     - 1.243
     - 17.808
     - 0.014
   * - partition ``vcat_au4``
     - 4.432
     - 1.958
     - 2.191
     - 0.266
     - 0.017
     - 0.007

The top's macro figure holds its four partitions and the two FIFO macros (0.081 mW).


Metal fill and density
======================

The block comes without fill shapes. The gaps in its rows hold the kit's plain
filler cells, but neither level carries fill on Activ, GatPoly, the metal layers
or TopMetal1, and no layer is marked to keep fill out. Both sign-off runs found no
shape on any filler layer (S5, S6).

Metal fill and density belong to chip integration. Fill the block together with
the rest of the chip, in the chip's own GDS, and then run the kit's density rules
on the filled chip. Neither level was checked for density by sign-off (S5, S6),
and the release runs did not run the density rules, so the block's density is not
known. Fill changes the capacitance of the block's wires, which the parasitics and
timing models of the hand-off views leave out.


Hand-off views
==============

``make handoff`` writes the views of both levels from the routed and filled
layouts, one folder a level, and lists them with their sizes and checksums in a
``MANIFEST.rst`` in each folder. The manifest also gives the commit of the
sources and whether the checkout was clean, and the checksum of the routed DEF,
which the sign-off record names too. For this layout the routed DEF of the
partition has the SHA-256 checksum beginning ``de917b3180f0`` and that of the top
``2429caf9430f``. Each GDS file carries the time it was written, so its checksum
changes with every build of it even where the layout does not. The target fails
when a view is missing, empty or cut short, or when the folder holds a file that
is not a view. It builds whatever layout is not yet built, and a stage runs again
only when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - File in ``build/handoff/LEVEL/``
     - Corner or mode
     - Content and use
   * - ``LEVEL.gds``
     - none
     - layout, with the kit's cells and SRAMs merged in. The top's contains the
       partition's cell ``vcat_au4``, placed four times.
   * - ``LEVEL.lef``
     - none
     - abstract with the outline, signal pins, supply pins and a blockage of each
       routing layer over the whole outline, for your floorplan and router
   * - ``LEVEL_CORNER.lib``
     - slow, typ, fast
     - timing model, for timing the chip with the block as one cell
   * - ``LEVEL.v``
     - none
     - routed netlist with the scan chains stitched, fill cells included and
       supply connections left out. The top instantiates ``vcat_au4``, whose module
       is in the partition's netlist.
   * - ``LEVEL_CORNER.spef``
     - slow, typ, fast
     - parasitics of the routed layout at the corner, for flat timing with the
       netlists
   * - ``LEVEL_MODE.sdc``
     - func, shift
     - the block's constraints of each mode

Use the top's views to build the chip. The partition's views are those that the
top was built and signed off on, and you need them only for flat timing or
gate-level simulation, where the partition's netlist and parasitics enter once for
each of its instances (``u_au4_0`` to ``u_au4_3``).

The parasitics and the timing models are extracted from the routed layouts with
the extractor and rules that sign-off uses, and the capacitance is scaled to the
corner as sign-off scales it: 1.12 times the kit's nominal rules at the slow
corner, nominal at the typical one and 0.88 times at the fast one. Each timing
model is written in a session of its own, one corner a session, from the
parasitics of its corner, because a session with several corners loaded gives the
fast model the slow clock-to-output times, which would hide hold misses. The
partition's models, which the top reads, are written in the same way. The models
are written from the functional constraints without port drivers, because the
model would otherwise count the driver into every arc. They include the clock tree
paths of both clock pins, and the top's models contain the partitions' own models.

The minimum period of ``clk_core`` in the top's slow model is 9.109 ns, the period
less the worst setup slack between the top's own registers (0.601 ns, F2). With
the port paths included, the top's setup slack at the slow corner is 0.394 ns in
the flow's report (F2) and 0.393 ns in sign-off (S6), so the views and sign-off
see the same wires.

The constraints are written by the timer on the routed layout from the project's
constraints of each mode, so they stand alone. Each port delay refers to the
clock pin of the register nearest the mean clock arrival at the slow corner
(``-reference_pin``), which is how the budgets count from the mean arrival. The
reason for each exception is given beside it in the project's constraints, and
the written file has none of these comments. The partition's constraints hold its
crossing bounds.

``make handoff`` also writes the views of functional ECO 1, release 1.1
(*Sulfur-VCAT specification*, section Status), to
``build/handoff/eco1/vcat_au4/`` and ``build/handoff/eco1/vcat_rx/``. They have the
same file names, checks and manifests as the views of release 1.0. The ECO changes
the partition's netlist and layout only. The partition keeps its pins, outline and
clock tree, and the top's database is that of release 1.0, unchanged. The routed DEF
of the ECO partition has the SHA-256 checksum beginning ``38ae11c3bc62``, and the
top's is the one given above. The table compares each ECO view with the view of the
same name in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - View
     - Partition
     - Top
   * - GDS
     - differs, with the ECO's cells and routes
     - differs, because it contains the ECO partition
   * - LEF
     - the same file
     - the same file, so the outline and pins are unchanged
   * - Liberty
     - differs
     - differs, because the top's models contain the ECO partition's models.
       At the slow corner no value of the tables moves by more than 60 ps, and
       the minimum period of ``clk_core`` stays at 9.109 ns.
   * - Verilog
     - differs
     - the same file
   * - SPEF
     - differs
     - the same parasitics, and only the date line differs
   * - SDC
     - the same constraints, with some port delays referred to the clock pin
       of another register, because the ECO's clock arrivals differ slightly
     - the same files

Both ECO 1 levels passed sign-off in release 1.1's run (*R16: release 1.1*).

``make handoff-eco2``, which ``make signoff`` runs, writes the views of functional
ECO 2, release 1.2, to ``build/handoff/eco2/vcat_au4/`` and
``build/handoff/eco2/vcat_rx/``, with the same file names, checks and manifests.
ECO 2 changes the netlist and layout of both levels. The partition keeps its pins,
outline and clock tree, so its abstract is the same file as before. The top keeps its
outline, pins, partitions, macros, layers and clock tree, and loses the leaves of 12
removed registers. Its GDS, Liberty, Verilog and SPEF differ from release 1.1's, and
you must take all of the top's views of release 1.2 together, with the partition's.

``make handoff-eco3`` writes the views of functional ECO 3 on release 1.2 to
``build/handoff/eco3/vcat_au4/`` and ``build/handoff/eco3/vcat_rx/``, and ``make
handoff-eco3-g115`` those of ECO 3 on the 115 MHz grade to ``build/handoff/eco3/g115/``,
both with the same file names, checks and manifests. ECO 3 changes the partition's
netlist and layout inside its H4 capture and keeps its pins, outline and abstract. The
top's layout and netlist are those of its start, byte for byte, but its GDS holds the
ECO partition and its timing models read the ECO partition's, so you take the top's
views of an ECO 3 build together with that build's partition views.

``make handoff-eco4`` and ``make handoff-eco4-g115`` write the views of functional ECO
4 in the same way to ``build/handoff/eco4/`` and ``build/handoff/eco4/g115/``. ECO 4
changes the partition's netlist and layout inside its LCAS check, on ECO 3's layout of
the same period, and keeps its pins, outline and abstract. As with ECO 3, you take the
top's views of an ECO 4 build together with that build's partition views.

The hand-off folders hold the IHP views only. The sky130 reference is delivered
with the repository and rebuilt by make, not copied by ``make handoff``:

* ``make sky130-synth`` synthesizes both levels from the sky130 file list into
  ``build/sky130/LEVEL/1_synth.v``, the reference netlists.
* *Remap record* lists every SRAM, clock-gate and synchronizer cell of the two
  sky130 netlists against its replacement in the routed IHP netlists of this
  layout, and ``make remap`` writes it again from them.
* ``make netlist-match`` runs the workload on the sky130 netlists and on the routed
  IHP netlists. On this layout both gave the same output stream and
  ``host_ready`` in each of 23,160 core cycles (F2). The simulation has no timing,
  so it shows that the two netlists behave alike cycle by cycle, not that either
  meets timing.

The reference is synthesized only, never placed or routed. Its figures rest on the
typical-only timing model of the sky130 SRAM and are estimates, marked (E) below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level (F2)
     - sky130 cells
     - sky130 cell area (um2)
     - sky130 worst slack
     - IHP cells, synthesized
   * - partition ``vcat_au4``
     - 12,115 (E)
     - 132,887 (E)
     - -2.994 ns (E)
     - 15,336
   * - top ``vcat_rx``, own logic
     - 30,595 (E)
     - 388,428 (E)
     - -1.614 ns (E)
     - 34,147

Cells are standard cells after synthesis, without macros. The slack is the
synthesis estimate at the slow corner with ideal clocks, before any repair. The
run record *R10 Port checks: sky130 reference, remap record and netlist match*
describes these checks and how each was seen to fail.


Speed grade at 115 MHz
======================

The 115 MHz grade is release 1.2's function laid out anew with ``clk_core`` at 8.70 ns
(*Sulfur-VCAT specification*, section Speed grade at 115 MHz). It is a second
implementation of the same block, not an ECO, so its netlists, layouts and views are all
its own. It keeps release 1.2's face to the chip, and you can place it wherever release
1.2's top would stand, with the same floorplan, pin and supply constraints. You take one
of the two, never a mix of their views. The figures below name runs of the record *R21:
the 115 MHz grade laid out, routed and closed*: G15 is the flow's own routed reports, Q1
sign-off's timing, electrical and clock checks, and K1 the project's flat checks, all on
the same layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - In the grade
   * - ``clk_core``
     - 115 MHz (8.70 ns) in the functional mode, with the same uncertainties. ``clk_line``
       stays at 77.76 MHz and shift at 25 MHz on both clock pins.
   * - Outline, pins, layers, supply pins
     - release 1.2's. Each level's floorplan is compared with release 1.2's (outline,
       rows, pins, macros, partition placement and power grid) and the flow fails on any
       difference. The block routes on Metal1 to TopMetal1 and leaves TopMetal2 free.
   * - Ports, registers, packets, resets and modes
     - release 1.2's, as *Sulfur-VCAT interface* gives them
   * - External port budgets
     - the same in nanoseconds: 3.9 ns on the host inputs and 4.9 ns on the outputs and
       ``out_ready``, now of the 8.70 ns period, and 5.8 ns of 12.86 ns on the line inputs
   * - Netlists and layouts
     - new: 15,397 cells synthesized in the partition and 34,120 in the top's own logic
       (G15)
   * - Clock arrivals
     - new, in the table below. The partitions' clock pins are reached 1.715 to 1.770 ns
       (``clk_core``) and 1.940 to 1.970 ns (``clk_line``) after the top's clock pins at
       the slow corner (G15).
   * - Scan chains
     - the same 20 chains and indices, 22,222 flops: 853, 784, 714 and 670 in each
       partition's chains 0 to 3, and 3,353, 3,352, 3,352 and 81 in the top's chains 16
       to 19 (G15)

The clock arrivals below are measured from the clock pin, flat through the hierarchy
(K1), and the port budgets count from the mean arrival at the top's own registers, as
in section Port budgets (Q1).

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 12 34

   * - Corner
     - Clock
     - Arrival at every register and memory clock pin, flat (K1)
     - Skew (K1)
     - Mean arrival at the top's registers (Q1)
   * - slow
     - core
     - 2.840 to 3.265 ns
     - 0.425 ns
     - 3.020 ns
   * - slow
     - line
     - 2.760 to 3.210 ns
     - 0.450 ns
     - 2.810 ns
   * - typical
     - core
     - 1.810 to 2.055 ns
     - 0.245 ns
     - 1.913 ns
   * - typical
     - line
     - 1.735 to 2.050 ns
     - 0.315 ns
     - 1.790 ns
   * - fast
     - core
     - 1.230 to 1.430 ns
     - 0.200 ns
     - 1.298 ns
   * - fast
     - line
     - 1.180 to 1.410 ns
     - 0.230 ns
     - 1.219 ns

At 8.70 ns the block leaves 4.51 ns inside on the host inputs and 3.51 ns on the outputs
and ``out_ready``. In Q1 every port path of the top keeps at least the setup slack of its
worst register path, +0.504 ns at the slow corner, and the closest output is
``scan_out[13]`` in the functional mode, with +1.208 ns.

``make handoff-g115`` writes the grade's views of both levels from the routed and filled
layouts, in the same way as ``make handoff`` and with the same checks, to
``build/handoff/g115/vcat_au4/`` and ``build/handoff/g115/vcat_rx/``. Each folder's
``MANIFEST.rst`` names the grade and its core period, and the target also fails where a
functional constraint file does not give ``clk_core`` 8.70 ns. For the layout of run G15
the routed DEF of the partition has the SHA-256 checksum beginning ``f6c343ae8b2f`` and
that of the top ``892d1468b521``.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - File in ``build/handoff/g115/LEVEL/``
     - Corner or mode
     - Content and use
   * - ``LEVEL.gds``
     - none
     - the grade's layout, with the kit's cells and SRAMs merged in. The top's contains
       the grade's partition cell ``vcat_au4``, placed four times.
   * - ``LEVEL.lef``
     - none
     - abstract with release 1.2's outline, pins, supply pins and routing blockages
   * - ``LEVEL_CORNER.lib``
     - slow, typ, fast
     - timing model at 8.70 ns, a corner a session. The top's contains the grade
       partition's models.
   * - ``LEVEL.v``
     - none
     - routed netlist with the grade's scan chains, fill cells included and supply
       connections left out
   * - ``LEVEL_CORNER.spef``
     - slow, typ, fast
     - parasitics of the grade's routes, for flat timing with the netlists
   * - ``LEVEL_func.sdc``
     - func
     - constraints of the functional mode, ``clk_core`` at 8.70 ns
   * - ``LEVEL_shift.sdc``
     - shift
     - the release's constraints of the shift mode, written on the grade's layout

Time the chip with the grade's functional constraints and models, and connect the pins
and supply exactly as for release 1.2. Flat timing and gate-level simulation need the
grade partition's netlist and parasitics under each of ``u_au4_0`` to ``u_au4_3``, never
release 1.2's. The grade's sky130 reference is synthesized from the same function at
8.70 ns by ``make sky130-synth-g115``, and ``make remap-g115`` and ``make
netlist-match-g115`` check it against the grade's routed netlists. The grade keeps
release 1.2's wrappers, so *Remap record* stands for it.

The grade's whole sign-off runs S17 and S18 give SIGNOFF PASS at both levels with nothing
pending, and its hand-off views and the rest of its own checks pass in run K2. Release 1.3's
run REL13 (record *R22: release 1.3 with the 115 MHz grade*) wrote the views again from a
clean checkout of commit ``087e59d``, the same files as K2's but for the time stamps in the
GDS and SPEF headers and the manifests. The abstracts have not been
compared file for file with release 1.2's. The top's sign-off timing reads the grade's
partitions through their timing models, so it is an estimate in the same way as the
release's (section Estimates and open items), and the flat timing of K1 confirms the
insertion delay and skew at all three corners.


Estimates and open items
========================

These figures are estimates and are marked as such above:

* the top's sign-off timing (S6), since it reads the partitions through their
  timing models. The flat timing (F2) confirms the insertion delay and skew
  limits at the slow and fast corners.
* the static IR drop of both levels, fed ideally at every supply pin shape,
* the power, from an activity without cell delays,
* every sky130 reference figure that rests on the typical-only SRAM model (cells,
  areas and slack).

These were not measured or not checked:

* the flat insertion delay and skew at the typical corner,
* capture timing in the test mode,
* the metal density of either level (section Metal fill and density), and the
  kit's extra DRC rules at the top, which sign-off leaves out in a design of this
  size (S5, S6),
* the sky130 reference beyond synthesis, because it is never placed or routed.


What the chip provides
======================

* The STM-4 payload from the SDH framer, one byte a line cycle, with pointers
  processed and J1 and H4 marked, as *Sulfur-VCAT specification*, section Line
  input, defines it.
* A host that sends the command stream and a receiver that takes the output
  stream, both with valid and ready.
* The two clocks and two resets at the southwest corner.
* The TopMetal2 supply grid over the block.
* Metal fill over the block and the density check of the filled chip.
* The external-memory path for any group whose differential delay exceeds the
  block's reach of about 861 us.
