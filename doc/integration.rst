===============================
Sulfur-VCAT integration notes
===============================

Sulfur-VCAT reaches the chip as one hardened block, the top ``vcat_rx``, which
contains four placements of the hardened partition ``vcat_au4`` along its north
edge. You place the top as a single macro of 4,337.76 x 2,169.72 um and connect
its clocks, resets, line input, host stream, output stream, scan ports and
supply. The ports, registers and packets are defined in *Sulfur-VCAT interface*,
and the design itself in *Sulfur-VCAT specification*.

The partition is signed off. The top is not signed off yet, because its mutant
draw catches 24 of 30 mutants against the 26 required. Its timing, layout,
power and IR-drop checks pass. The other open items of the project do not change
the ports or the views, but one of them shows at the ports. After a membership
change the block drains its backlog at 1.09 core cycles a word (S3, S4), against the
one word a cycle that the specification asks for. The views described here are
therefore built from the best routed layout, and each figure names the run that
measured it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Run
     - What it is
   * - S3
     - sign-off of the partition, SIGNOFF PASS, on the layout built from commit
       ``a2a7e25`` (the run record *R06 Whole sign-off of both levels*)
   * - S4
     - sign-off of the top, SIGNOFF OPEN, on the same layout (same record)
   * - F1
     - the flow's own routed timing reports, flat timing of the top with the
       partitions' netlists, and the project's checks, on the same layout

Every figure from these runs belongs to that layout. The final layout is built
again by the same Makefile, so its figures will differ somewhat. Take them from
its own reports, and check the manifest of your hand-off folder for the layout
and commit that the views come from.


Outline and pins
================

The outline is a 2:1 rectangle with its origin at the southwest corner. All
signal pins are 0.2 um wide and 0.72 um deep, on the edge named below. Positions
count in um from the southwest corner, along the edge.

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
     - x = 320 to 2,168
     - Metal2, Metal4
   * - ``host_data``, ``host_valid``, ``host_ready``
     - west
     - y = 439 to 467
     - Metal3, Metal5
   * - ``out_*``
     - east
     - y = 255 to 376
     - Metal3, Metal5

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
clock arrival at the registers, measured from the clock pin, at each corner. The
specification limits the insertion delay to 5.1 ns and the skew to 0.7 ns in each
domain.

.. list-table::
   :header-rows: 1
   :widths: 12 12 28 14 34

   * - Corner
     - Clock
     - Arrival, flat over all registers (F1)
     - Skew (F1)
     - Mean arrival at the top's registers (S4)
   * - slow
     - core
     - 2.505 to 2.955 ns
     - 0.450 ns
     - 2.898 ns
   * - slow
     - line
     - 2.755 to 3.200 ns
     - 0.445 ns
     - 3.214 ns
   * - typical
     - core
     - not measured flat, top's own registers 1.621 to 1.779 ns
     -
     - 1.841 ns
   * - typical
     - line
     - not measured flat, top's own registers 1.905 to 1.911 ns
     -
     - 2.071 ns
   * - fast
     - core
     - 1.095 to 1.325 ns
     - 0.230 ns
     - 1.252 ns
   * - fast
     - line
     - 1.210 to 1.400 ns
     - 0.190 ns
     - 1.421 ns

Slow is 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C. The
flat figures are timed with the partitions' routed netlists and parasitics. S4
reads the partitions through their timing models and uses sign-off's own
extraction, which has heavier wires at the slow corner (section Hand-off views),
so its arrivals run a little later than F1's. The flat timing was run at the slow
and fast corners only.

The timing models carry the same insertion delay as the minimum and maximum clock
tree paths of each clock pin. At the slow corner, for a clock pin slew of zero,
they give 2.468 to 2.918 ns for ``clk_core``.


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
     - the chain's (section Scan)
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
20 fF on each output. The port registers of each domain lie within 0.086 ns of
the mean arrival at the slow corner (S4). The worst output has 1.563 ns of setup
slack at the slow corner (``host_ready``) and 0.295 ns of hold slack at the fast
corner (``out_data[22]``), both in S4.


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

The top has 20 chains. Chain ``c`` of partition ``p`` runs from
``scan_in[4p + c]`` to ``scan_out[4p + c]``, and the top's own chains use indices
16 to 19. The lengths are those of the scan shift check (F1).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Chains
     - Clock
     - Flops in each chain
   * - 4p and 4p + 1 (partition p, chains 0 and 1)
     - ``clk_core``
     - 832 and 799
   * - 4p + 2 and 4p + 3 (partition p, chains 2 and 3)
     - ``clk_line``
     - 691 and 645
   * - 16, 17 and 18
     - ``clk_core``
     - 3,267, 3,268 and 3,267
   * - 19
     - ``clk_line``
     - 81

The longest chain takes 3,268 shift cycles, 130.7 us at 25 MHz. Only the shift
mode is constrained and signed off. Capture with ``scan_en`` low and
``scan_mode`` high is not constrained or timed, and no test patterns come with the
block.


Power
=====

The supply pins are vertical TopMetal1 straps, 2.2 um wide, over the full height
of the die. ``VDD`` and ``VSS`` alternate, each net at a pitch of 75.6 um. The 58
``VSS`` straps start at x = 14.42 um and the 57 ``VDD`` straps at x = 52.22 um,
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
     - 0.088%, 1.05 mV (S4)
     - 0.052%, 0.62 mV (S4)
   * - partition ``vcat_au4``
     - 1.5% a rail
     - 0.037%, 0.45 mV (S3)
     - 0.037%, 0.44 mV (S3)

Both runs fed every supply pin shape of their level as an ideal source, so the
figures are estimates. Your grid must feed the straps evenly over the die to come
near them, and the drop of your own grid down to the TopMetal1 pins comes on top
of the 3%. On the workload run at the typical corner the block draws 36.2 mW, of
which each partition takes 4.24 mW (S4, S3). The activity comes from a simulation
without cell delays, so glitch power is left out and this figure is an estimate.


Hand-off views
==============

``make handoff`` writes the views of both levels from the routed and filled
layouts, one folder a level, and lists them with their sizes and checksums in a
``MANIFEST.rst`` in each folder. The manifest also gives the commit of the
sources and whether the checkout was clean, and the checksum of the routed DEF,
which the sign-off record names too. Each GDS file carries the time it was
written, so its checksum changes with every build of it even where the layout
does not. The target fails when a view is missing or empty. It builds whatever
layout is not yet built, and a stage runs again only when the content of its
inputs changes.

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
     - parasitics of the routed layout, for flat timing with the netlists
   * - ``LEVEL_MODE.sdc``
     - func, shift
     - the block's constraints of each mode

Use the top's views to build the chip. The partition's views are those that the
top was built and signed off on, and you need them only for flat timing or
gate-level simulation, where the partition's netlist and parasitics enter once for
each of its instances (``u_au4_0`` to ``u_au4_3``).

Each timing model is written in a session of its own, one corner a session,
because a session with several corners loaded gives the fast model the slow
clock-to-output times, which would hide hold misses. The models are written from
the functional constraints without port drivers, because the model would
otherwise count the driver into every arc. The models include the clock tree
paths of both clock pins, and the top's models contain the partitions' own models.

The constraints are written by the timer on the routed layout from the project's
constraints of each mode, so they stand alone. Each port delay refers to the
clock pin of the register nearest the mean clock arrival at the slow corner
(``-reference_pin``), which is how the budgets count from the mean arrival. The
reason for each exception is given beside it in the project's constraints, and
the written file has none of these comments. The partition's constraints hold its
crossing bounds.

The parasitics and the timing models rest on the flow's extraction, which uses the
kit's one set of nominal rules at every corner. The three SPEF files of a level
therefore hold the same parasitics, and the slow and fast models see nominal wires.
Sign-off extracts its own parasitics and scales the wire capacitance of the nominal
rules by 1.12 at the slow corner and 0.88 at the fast one. The top's internal setup
slack at the slow corner is 0.930 ns in the flow's reports (F1) and 0.166 ns in
sign-off (S4), and the minimum period in the slow model (8.78 ns for ``clk_core``)
follows the flow's figure. Time the chip's paths into the block with margin for
this, or extract the block's parasitics at your own corners.

The sky130 reference synthesis, the remap record and the netlist-match run are
not done yet and are not part of the hand-off.


Estimates and open items
========================

These figures are estimates and are marked as such above:

* the top's sign-off timing (S4), since it reads the partitions through their
  timing models. The flat timing (F1) confirms the insertion delay and skew
  limits at the slow and fast corners.
* the static IR drop of both levels, fed ideally at every supply pin shape,
* the power of 36.2 mW, from an activity without cell delays,
* the timing models and parasitics at the slow and fast corners, which see the
  flow's nominal wires.

These were not measured:

* the flat insertion delay and skew at the typical corner,
* capture timing in the test mode,
* the sky130 reference figures, because its synthesis is not done.


What the chip provides
======================

* The STM-4 payload from the SDH framer, one byte a line cycle, with pointers
  processed and J1 and H4 marked, as *Sulfur-VCAT specification*, section Line
  input, defines it.
* A host that sends the command stream and a receiver that takes the output
  stream, both with valid and ready.
* The two clocks and two resets at the southwest corner.
* The TopMetal2 supply grid over the block.
* The external-memory path for any group whose differential delay exceeds the
  block's reach of about 861 us.
