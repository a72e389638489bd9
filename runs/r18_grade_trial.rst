=====================================================
R18: trial of both levels at 8.70 ns (115 MHz grade)
=====================================================

The 115 MHz grade runs the core clock at 8.70 ns. This trial builds release 1.2's
function anew at that period, both levels, and judges it at placement and global
route, before any detailed route: ECO 2's copy of the RTL (``make eco2-src``),
synthesized with the core clock at 8.70 ns and the line clock at 12.86 ns, the
specification's uncertainties and port delays in nanoseconds, 5% OCV, scan and clock
gates, laid on release 1.2's floorplans with the flow's normal repair. The flat
timing is read at the slow corner through the hierarchy, with the partitions'
parasitics of the global routes under each of the four copies.

The first round ran on commit ``1bce801``, which holds the trial's scripts (commit
``b410e99``) and its make include. ``make grade`` built the trial at 8.70 ns (run G1,
into ``build/grade/``), and the same recipes built a point past the grade with
``GRADE_CORE_PERIOD=8.30 GRADE=build/grade_8.30`` (G2) and a control at the released
period with ``GRADE_CORE_PERIOD=9.71 GRADE=build/grade_9.71`` (G3).
``make grade-release`` times release 1.2 as routed at 9.71 and at 8.70 ns through the
same report (G4), and ``make grade-calibration`` reads release 1.0 at global route and
as routed, at 9.71 ns, to show how far the estimates of the global routes stand from the
routed figures (G5). The second round changed the trial's own files (commits ``5bfcd0d``
and ``e7f497b``) and built G6, a second trial at 8.70 ns, and G7 to G9 at 9.00, 9.30 and
9.71 ns (section Second trial at 8.70 ns).

How the trial keeps the released floorplans
-------------------------------------------

The trial's constraints (``constraints/grade_*.sdc``) set the periods and source the
released constraint files, so the uncertainties, derates, port budgets and crossing
bounds are the released ones. The core period comes from ``CORE_PERIOD``, 8.70 ns by
default. At 9.71 ns the control's synthesis of both levels is byte for byte release
1.2's (``build/eco2/vcat_au4/1_synth.v`` and ``build/eco2/vcat_rx/1_synth.v``), so the
wrappers change nothing but the period.

The stages run the released scripts unchanged. The floorplan scripts take these numbers
from the netlist rather than from the settings:

* The partition's outline. ``flow/floorplan_au4.tcl`` adds rows until the cells of the
  scan-inserted netlist fill the rows outside the macro column at the utilization, so a
  larger netlist makes a taller outline, with wider channels and other pin and clock-pin
  places. The trial's settings (``flow/settings_grade_au4.tcl``) set the utilization to
  0.70, above what the cells fill, and the row search stops at the least height of the
  macro column, 432 rows, the released outline.
* The order of the signal pins. The pin placer orders them by the netlist's connections
  within the ranges that the scripts give: 263 of the partition's 270 pins and 92 of the
  top's 137 came out elsewhere. ``flow/grade_pins.tcl`` puts every signal pin back where
  the released floorplan has it.
* The placement regions. The partition's read-loop region takes its rows from its
  members' cell area (23 rows, as released), the channel groups take the registers and
  the logic that serves only them (394 and 395 cells at 8.70 ns, 449 and 446 released),
  and the top's pin, centre and unit regions take their sizes from their members' area
  (the scheduler and member table from x 252 to 2,281 um, 2,292 um in the control).
  These guide global placement only and are released after it.

``flow/grade_floorplan.py`` then compares the trial's floorplan DEF with the released one
and fails on any difference:

.. code-block:: text

   grade_floorplan:   outline  same, 1 entries
   grade_floorplan:   rows     same, 432 entries
   grade_floorplan:   pins     same, 270 entries
   grade_floorplan:   macros   same, 4 entries
   grade_floorplan:   grid     same, 14355 entries

The top compares the same way (1,125 rows, 137 pins, 6 macros and partitions, 47,414
grid entries). Before the pins were put back the check failed (``pins FAIL, 263 of 270
released entries differ``). ``make grade-floorplans`` holds release 1.2's routed levels
to the released floorplans on outline, rows, pins and placement, and both pass, so the
released floorplans are release 1.2's. The signal layers come from the released settings,
and the target check passes its layer item at both levels. The floorplan scripts read
the released layout constraints at 9.71 ns for their stage checks only, and nothing in the
floorplan is timed.

The global-route stage refuses a database for detailed routing on overflow and writes
its DEF all the same. The trial takes that DEF, and the session that writes the
parasitics routes it again as the stage's last full route did (10 gcell edges over
capacity and 7,124,348 um of wire, against the stage's 10 edges and 7,120,849 um).

The release builds stay as they are. With the trial's files in place, ``make final-au4
final-rx eco1-au4 eco1-rx eco2-au4 eco2-rx`` on copies of the release builds rewrote none
of their 69 digests and ran no stage, and the routed databases and GDS of releases 1.0,
1.1 and 1.2 are byte for byte the copied ones. Only the rules that go by file dates (the
placed units' picture, the ECOs' frozen tables and netlist comparisons) ran again, because
the checkout is newer than the copies, and wrote the same files.

Built twice from synthesis on, the trial gave the same DEF at every stage, byte for byte.
On eight cores the partition took 2 s to synthesize, 1 s for its floorplan, 3 s to place,
4 s for its clock trees, 2 s for its global route and 8 s for its views, and the top
5 s, 4 s, 15 s, 27 s, 17 s and 6 s for its parasitics. The flat report takes 4 s.

Paths by class
--------------

Worst setup slack of each class, flat, at the slow corner, in ns. The release columns
are the routed layouts on their extracted parasitics, the others the estimates of the
global routes:

.. list-table::
   :header-rows: 1

   * - Class
     - G4, release 1.2 routed, 9.71
     - G4, release 1.2 routed, timed at 8.70
     - G3, control, 9.71
     - G1, trial, 8.70
     - G2, trial, 8.30
   * - 1 issue to request
     - +1.782
     - +0.772
     - +1.835
     - +1.848
     - +1.606
   * - 2 request to partition input
     - +7.548
     - +6.538
     - +6.670
     - +5.937
     - +5.666
   * - 3 partition input to delay buffer
     - +5.114
     - +4.104
     - +3.955
     - +4.303
     - +2.858
   * - 4 delay buffer to capture
     - +1.453
     - +0.443
     - +1.320
     - +0.419
     - +0.062
   * - 5 capture to partition return
     - +4.828
     - +3.818
     - +5.573
     - +4.609
     - +4.076
   * - 6 partition return to top return
     - +7.043
     - +6.033
     - +7.559
     - +6.474
     - +5.918
   * - 7 top return to crossbar output
     - +3.334
     - +2.324
     - +1.871
     - +1.313
     - +1.554
   * - host input port
     - +0.304
     - -0.706
     - +0.806
     - +0.600
     - -0.496
   * - output port
     - +3.267
     - +2.257
     - +1.529
     - +0.977
     - +0.310
   * - ``out_ready``
     - +0.950
     - -0.060
     - +1.290
     - +0.569
     - +0.030
   * - read scheduler
     - +0.453
     - -0.557
     - +1.005
     - +0.639
     - +0.024
   * - member table
     - +0.833
     - -0.177
     - +0.625
     - +0.358
     - +0.284
   * - scan outputs in the function mode
     - +1.282
     - +0.272
     - +1.351
     - -0.100
     - +0.210
   * - partition writer
     - +4.342
     - +4.342
     - +4.571
     - +5.474
     - +5.964
   * - partition counters
     - +1.550
     - +0.540
     - +1.623
     - +0.667
     - +1.357
   * - line clock, registers
     - +0.914
     - +0.914
     - +4.199
     - +3.884
     - +3.310
   * - core clock, registers
     - +0.453
     - -0.557
     - -0.117
     - +0.120
     - -0.217
   * - endpoints that miss
     - 0
     - 113
     - 1
     - 1
     - 9
   * - core clock insertion delay / skew
     - 3.495 / 0.535
     - 3.495 / 0.535
     - 4.365 / 0.930
     - 3.905 / 0.705
     - 4.210 / 0.790
   * - line clock insertion delay / skew
     - 3.475 / 0.430
     - 3.475 / 0.430
     - 3.915 / 0.610
     - 3.630 / 0.525
     - 4.305 / 0.640

The first column equals the flat figures of run F5 (R20) where both give one, the core
register paths at +0.453 ns, the input ports at +0.304 ns and the output ports at +1.282
ns. Release 1.2 as routed does not run at 8.70 ns (G4): 113 endpoints miss, 91 of them in
the read scheduler (TNS -13.0 ns). Built anew at 8.70 ns, both levels come within one
endpoint of closing on the estimates:

.. code-block:: text

   Grade:   4 delay buffer to capture            +0.419  u_au4_1/u_dbuf_0.u_macro/B_DOUT[2] -> u_au4_1/u_bank_read.u_capture_0.data_q[2]$_DFFE_PN0P_/D
   Grade:     u_au4_1/u_dbuf_0.u_macro: B_CLK at 3.410 ns, clock-to-output 7.842 ns with the late derate, 7.469 ns without it
   Grade:     u_au4_1 bank 0: B_CLK at 3.410 ns, 32 capture registers at 3.796 to 3.810 ns, late arrivals
   Grade:   host input port                      +0.600  host_valid -> u_decoder.host_ready$_DFF_PN0_/D
   Grade:   out_ready input                      +0.569  out_ready -> u_arbiter.u_queue.out_data[9]$_DFFE_PN0P_/D
   Grade:   read scheduler                       +0.639  u_read_path.u_read_scheduler.read_count[105]$_DFFE_PN0P_/Q -> u_read_path.u_read_scheduler.select_next[1]$_DFFE_PN0P_/D
   Grade:   member table                         +0.358  u_read_path.u_read_scheduler.view_mfi[2]$_DFFE_PN0P_/Q -> u_read_path.u_member_table.view_margin_ok[9]$_DFF_PN0_/D
   Grade:   scan output in the function          -0.100  u_au4_3/u_member_counters.g_member[0].g_counter[1].g_used.count_q[29]$_DFFE_PN0P_/Q -> scan_out[13]
   Grade:   core clock, registers                +0.120  u_deframer.u_packer.out_data[31]$_DFF_PN0_/Q -> u_deframer.u_payload.crc[21]$_DFFE_PN1P_/D
   Grade: clk_core insertion delay 3.905 ns at u_registers.g_counter[0].u_counter.count[28]$_DFFE_PN0P_/CLK, skew 0.705 ns to u_au4_2/u_dbuf_3.u_macro/B_CLK, over 16625 clock pins, flat

The read stage, from the delay buffer to its capture register, keeps +0.419 ns:

.. code-block:: text

                               3.410    3.410   clock network delay (propagated)
                      0.125    0.000    3.410 ^ u_au4_1/u_dbuf_0.u_macro/B_CLK (RM_IHPSG13_2P_1024x32_c2_bm_bist)
        1    0.005    0.069    7.842   11.252 ^ u_au4_1/u_dbuf_0.u_macro/B_DOUT[2] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
        1    0.004    0.065    0.158   11.410 ^ u_au4_1/_22908_/X (sg13g2_mux2_1)
                               8.700    8.700   clock clk_core (rise edge)
                               3.435   12.135   clock network delay (propagated)
                              -0.290   11.845   clock uncertainty
                               0.311   12.156   clock reconvergence pessimism
                              -0.327   11.829   library setup time
                                        0.419   slack (MET)

Its margin rests on the capture registers' clock coming about 0.4 ns after the macro's
``B_CLK``, as in the released partition (0.42 to 0.44 ns routed). The tree builder does not
hold that offset. A second build of the partition, with only a tighter budget on its scan
outputs, clocked the capture registers 0.02 to 0.07 ns after ``B_CLK``, and the stage kept
+0.065 ns:

.. code-block:: text

   Grade:   4 delay buffer to capture            +0.065  u_au4_1/u_dbuf_3.u_macro/B_DOUT[4] -> u_au4_1/u_bank_read.u_capture_3.data_q[4]$_DFFE_PN0P_/D
   Grade:     u_au4_1 bank 3: B_CLK at 3.484 ns, 32 capture registers at 3.508 to 3.518 ns, late arrivals

The macro's ``B_CLK`` and the capture registers' clock gate hang on one root buffer in the
channel (``flow/clock_roots_au4.tcl``), and the tree builder balances ``B_CLK`` against
the 32 registers behind the gate. In the trial it put one buffer on the branch to
``B_CLK``, in the second build four, which took the offset away. Taking each ``B_CLK``
straight from its root again (a scratch edit of the second build's tree) clocked the
capture registers 0.52 to 0.57 ns after ``B_CLK`` and gave the stage +0.578 ns, but the
macros then came earliest in the domain and the flat core skew rose to 1.040 ns. The
offset has to come from the capture side, inside the domain's 0.7 ns.

At 8.30 ns (G2) the stage keeps +0.062 ns with the offset, and the host input misses by
0.496 ns and the deframer's CRC by 0.217 ns.

Estimates against routes
------------------------

Release 1.0 read the same way at global route and as routed (both at 9.71 ns, G5) shows
how the estimates stand. The routed column equals the routed figures of R13 stage for stage:

.. list-table::
   :header-rows: 1

   * - Class
     - Global route
     - Routed
   * - read loop stages 1, 3, 5, 6
     - +2.062, +5.489, +5.308, +7.275
     - +1.782, +5.171, +4.881, +7.048
   * - 4 delay buffer to capture
     - +1.429
     - +1.455
   * - host input, ``out_ready``
     - +0.195, +0.799
     - +0.313, +0.954
   * - read scheduler, member table
     - +0.831, +0.477
     - +1.126, +0.840
   * - core clock, registers
     - +0.424
     - +0.601
   * - core clock insertion delay / skew
     - 4.085 / 0.630
     - 3.485 / 0.535

The estimates read the top's logic 0.12 to 0.36 ns worse than the routed layout, which
the top's repair on extracted routes also improves, the read stage within 0.03 ns, stages
1, 3, 5 and 6 of the read loop 0.23 to 0.43 ns better, and the skew 0.1 ns higher.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - G3, control, 9.71
     - G1, trial, 8.70
   * - Synthesized cells, partition / top
     - 15,384 / 34,985
     - 15,397 / 34,327
   * - Registers, partition / top
     - 3,021 / 10,138
     - 3,021 / 10,138
   * - Starting utilization, partition at the released outline (target check)
     - 52.1%
     - 52.4% (308,515 over 589,180 um2)
   * - Cells at global route, partition: all, scan flops, clock gates, clock buffers,
       other buffers and inverters, delay cells, ties, diodes, other logic
     - 19,345: 3,021, 71, 603, 5,175, 179, 1,033, 99, 9,160
     - 19,376: 3,021, 71, 655, 5,240, 203, 1,033, 99, 9,050
   * - Cells at global route, top: all, scan flops, clock gates, clock buffers, other
       buffers and inverters, delay cells, ties, diodes, other logic
     - 46,934: 10,138, 285, 2,870, 12,449, 240, 530, 1,151, 19,265
     - 49,184: 10,138, 285, 3,202, 13,903, 545, 530, 1,148, 19,427
   * - Standard-cell area at global route, partition / top (um2)
     - 342,595 / 998,936
     - 344,669 / 1,031,085
   * - Partition's own tree, core: arrivals and skew (ns)
     - 1.170 to 1.610, 0.440
     - 1.145 to 1.570, 0.425
   * - Partition's own tree, line: arrivals and skew (ns)
     - 1.060 to 1.425, 0.365
     - 0.840 to 1.190, 0.350
   * - Top's own tree, core, over its registers and FIFO macros: arrivals and skew (ns)
     - 3.440 to 4.365, 0.925
     - 3.405 to 3.905, 0.500
   * - Global route overflow, partition / top (gcell edges)
     - 0 / 0
     - 0 / 10
   * - Top's tightest area, share of the die above 100%
     - 120%, 2.8%
     - 122% at (748.8, 201.6) um, 7.4%
   * - Flow's own report on global routes, partition setup / hold
     - +1.172 / +0.100
     - +0.420 / +0.101
   * - Flow's own report on global routes, top setup / hold
     - -1.632 / +0.100
     - -1.803 / +0.015

The release's partition synthesized to 15,340 cells and its top to 34,153 (release 1.0),
and its partition measured 51.9% at the same outline. The flow's own reports time both
modes at once with the test controls free, and their worst top path, in the control and
in the trial, runs from the core reset synchronizer through the reset bypass into
``u_au4_3/rst_core_n``, a path that no mode has (R09). The flat report times the
functional mode.

What misses in G1
-----------------

* ``scan_out[13]`` in the functional mode, -0.100 ns. Outside shift the top keeps the
  output interface's 4.9 ns on the scan outputs, which leaves 3.51 ns at 8.70 ns from
  partition 3's last core-chain flop to the pin on the south edge. The partition budgets
  its own scan outputs at 2.0 ns, so it left the chain end on a single 1x buffer with
  0.154 pF and 0.98 ns of slew, and spent 2.34 ns of the 3.51 inside. With the
  partition's scan outputs budgeted at 6.5 ns in the function mode (a scratch copy of its
  layout constraints), its repair upsized that buffer and the path kept +0.933 ns.
* The top's global route overflows on 10 gcell edges, 8 of them on Metal3, all between
  x 720 and 930 um across the band's height, under partition 0's pins and inside the
  member table's region. Release 1.0's global route had its tightest area there too (121% at
  (705.6, 316.8) um, 8.1% of the die above 100%) and no overflow, and the control had
  none. The 8.30 ns point overflowed on 10 edges as well. Routing the trial's tree
  database again with no Metal3 held back (a scratch copy of the settings) left 12 edges,
  so the route's reserve is not the cause.
* The core clock's flat skew reads 0.705 ns against 0.7. The estimates read release 1.0's
  skew 0.095 ns above its routed 0.535 ns. The control at 9.71 ns read 0.930 ns, with the
  top's own registers spread over 0.925 ns, so the top's tree does not repeat within the
  limit from build to build.

Nothing else misses. The closest are the deframer's CRC (+0.120 ns, 14 XOR gates in series from
``u_packer.out_data`` to ``u_payload.crc``), the member table's margin check (+0.358 ns),
the read stage (+0.419 ns, or +0.065 ns without the capture offset), ``out_ready``
(+0.569 ns) and the host input (+0.600 ns). Hold at the slow corner is +0.152 ns flat,
and the flow's own report on the top's global routes reads +0.015 ns over both corners.

Not checked in G1
-----------------

* Nothing was routed in detail, and no sign-off check ran on the trial. Every trial figure
  is an estimate of the global routes, from each level's own wire values.
* Each period is a single draw. The flow repeats byte for byte, so only a changed input
  draws again, and the second build of the partition shows that such a draw can move the
  read stage by 0.35 ns and the skew by 0.1 ns.
* The port classes count from the mean clock arrival of every register in the flat
  session, the partitions' included, where sign-off counts from the top's own.
* Hold was read flat at the slow corner only. The fast corner's hold rests on the flow's
  own repair at both corners.
* The partition's views for the top come from its global routes and tree, not from a
  routed and extracted partition.
* The three scratch builds (the partition's scan-output budget, its tree with ``B_CLK``
  straight from the root, and the top's route with no Metal3 reserve) used copies of the
  constraints, settings and an edit of the tree that are not part of the project. The
  first two were timed flat against the trial's top, which was not built again on their
  views.
* Release 1.2's routed line-clock paths read +0.914 ns (the ECO's published-count path
  into the record slots), against +3.884 ns built anew. The grade keeps the line clock,
  so this was not followed further.

Second trial at 8.70 ns (G6)
----------------------------

G6 builds the same netlists as G1 with the changes below, each taken from G1's reports
and made in the trial's own files. The stages still run the release's scripts, with three
trial scripts around them: ``flow/grade_place.tcl`` hands a placement seed
(``GRADE_SEED``) to global placement at both levels, ``flow/grade_clock_roots_au4.tcl``
keeps each bank's read clock net from the tree builder, and
``flow/grade_clock_balance_rx.tcl`` balances the partitions' clock pins on a global route
of the built trees. G6 was drawn four times, with no seed and with seeds 2, 3 and 4, and
the same flow was run at 9.00 ns (G7), 9.30 ns (G8) and 9.71 ns (G9). The thread count
draws nothing new: G6 built on two threads gave every database and the parasitics byte
for byte as on four.

Capture offset
~~~~~~~~~~~~~~

In G1 the tree builder put one buffer between each bank's root and ``B_CLK``, in the
second partition build four, and the capture clock gate hung on the root in both. The
offset was thus the builder's choice on the branch to ``B_CLK``. The root script now marks
each bank's read clock net dont_touch once the root is in, so ``B_CLK`` and the capture
clock gate stay together on the root's net, and the capture registers follow ``B_CLK`` by
the gate and the subtree behind it. That fixed delay needs no added cell::

   Clock: bank 0 read clock net bank0_read_clock4857 kept from the tree builder
   Grade:     u_au4_0 bank 0: B_CLK at 3.968 ns, 32 capture registers at 4.434 to 4.455 ns, late arrivals
   Grade:     u_au4_0 bank 1: B_CLK at 4.015 ns, 32 capture registers at 4.485 to 4.495 ns, late arrivals

The offset came out at 0.46 to 0.51 ns in all four draws and the read stage at +0.524
to +0.535 ns, so both now repeat. The offset is 0.07 to 0.1 ns larger than G1's, and it
sets the partition's own core skew at 0.505 to 0.520 ns, ``B_CLK`` first and the capture
registers last, against 0.425 ns in G1.

Scan outputs
~~~~~~~~~~~~

The partition's flow and functional constraints budget its scan outputs at 6.0 ns outside
in place of the ports' 2.0 ns: the top's 4.9 ns and the 1.0 ns that G1's top took from
partition 3's pin to ``scan_out[13]``. The partition's repair then drives its chain ends,
and the scan outputs kept +0.242 to +0.888 ns (G1: -0.100 ns).

Clock balance
~~~~~~~~~~~~~

On G1's placement estimates the tree stage had put each partition's window of clock
arrivals within 0.07 ns of the top's, but the global routes read the windows 0.12 to
0.24 ns early: they read the top's deep tree later against the partitions' short
branches. The balance step routes the built trees in a session of its own, reads each
partition's window against the top's on those routes, and adds buffers at each partition
pin for the lag, counted on the placement estimates since the new cells have no route::

   Clock: u_au4_1/clk_core window's middle 0.198 ns before the top's 3.924 ns on the global routes
   Clock: u_au4_1/clk_core from 2.010 to 2.200 ns by 2 more buffers, for a lag of 0.198 ns on the global routes

A global route inside the tree stage's own session stopped on congestion (485% near
(4176, 562) um), as it did on G1's placed database, while a new session on the written tree
database routed normally, so the step runs apart. Over the four draws of G6 it added 0 to
5 buffers a pin for lags of 0.03 to 0.42 ns, and the partitions' windows then stood
between 0.03 ns early and 0.22 ns late against the top's on the final routes.

The top's own tree was the larger part of the skew. Under the release's bound of 0.25 ns
the builder left 270 and 315 ps in it (G1 and G6's first draw), and the global routes
spread the top's registers and FIFO macros over 0.445 to 0.705 ns. The top's settings now
bound its tree at 0.15 ns. On the same partitions and netlists (five draws at 8.70 and
9.00 ns) that narrowed the top's window from 0.445 to 0.705 ns to 0.455 to 0.630 ns and
the flat core skew on four draws of five:

.. list-table::
   :header-rows: 1

   * - Draw
     - Flat core skew, bound 0.25 ns
     - Flat core skew, bound 0.15 ns
   * - 8.70 ns, no seed
     - 0.640
     - 0.560
   * - 8.70 ns, seed 2
     - 0.770
     - 0.695
   * - 8.70 ns, seed 3
     - 0.650
     - 0.745
   * - 9.00 ns, no seed
     - 0.700
     - 0.670
   * - 9.00 ns, seed 2
     - 0.745
     - 0.630

Congestion
~~~~~~~~~~

G1's global route was read from its guides (a map of the horizontal demand on Metal3 and
Metal5 gcell by gcell, drawn over the placed units). About 1,930 horizontal wires cross
x = 760 um in the band, 29 a gcell row against a capacity of 29 to 31, while 1,400 cross
at x = 500 um and 1,500 at x = 1,200 um. The vertical demand there is about twice that of
the columns around it. Three bands of the map run hot: the northern lane under
partition 0's pins, the middle of the member table, and the southern lane. The columns
hold the west part of the member table, which is packed to 69% in its region during
global placement while the band's other cells stand at 26%, and every net between the
west end and the centre, partition 0's buses among them. Besides, 233 clock nets cross
x = 800 um, 221 of them behind the top's clock gates and half of them over 338 um long,
because the registers behind one gate lie far apart in the table.

The attempt aimed the routability-driven placement at 90% of the route capacity
(``-routability_target_rc_metric 0.9``), to leave room for the repairs after placement.
On G6's partition and netlist it overflowed on 52 gcell edges against 8 without it
(tightest area 131% at (864, 475) um), and the placer's own estimate read its top 1% at
4 to 5 times the aim either way, so the aim does not act where the global route crowds.
It was dropped. The density of the unit regions was not lowered: R09's trial T3 with the
guides at 0.6 overflowed on 81 edges, and a wider table region would push the deframer's
region east under partition 2's pins (x 2,840 to 3,140 um). The overflow stays, on 7 to 177 gcell edges over the four draws,
its tightest area in the same columns each time.

Paths by class
~~~~~~~~~~~~~~

Worst setup slack of each class, flat, at the slow corner, in ns, on the estimates of the
global routes, for G1 and the four draws of G6 (no seed and seeds 2 to 4):

.. list-table::
   :header-rows: 1

   * - Class
     - G1
     - G6
     - G6, seed 2
     - G6, seed 3
     - G6, seed 4
   * - 1 issue to request
     - +1.848
     - +1.199
     - +2.106
     - +2.302
     - +1.365
   * - 2 request to partition input
     - +5.937
     - +6.499
     - +5.818
     - +6.359
     - +6.555
   * - 3 partition input to delay buffer
     - +4.303
     - +3.690
     - +4.239
     - +3.835
     - +3.902
   * - 4 delay buffer to capture
     - +0.419
     - +0.524
     - +0.535
     - +0.525
     - +0.526
   * - 5 capture to partition return
     - +4.609
     - +4.678
     - +5.022
     - +5.003
     - +4.511
   * - 6 partition return to top return
     - +6.474
     - +6.112
     - +6.132
     - +6.062
     - +6.118
   * - 7 top return to crossbar output
     - +1.313
     - +1.220
     - +1.555
     - +1.946
     - +1.254
   * - host input port
     - +0.600
     - -0.100
     - -0.151
     - -0.024
     - +0.014
   * - output port
     - +0.977
     - +0.610
     - +1.188
     - +1.081
     - +0.567
   * - ``out_ready``
     - +0.569
     - +0.290
     - +0.436
     - +0.744
     - +0.770
   * - read scheduler
     - +0.639
     - +0.486
     - +0.405
     - +0.125
     - -0.459
   * - member table
     - +0.358
     - -0.021
     - +0.253
     - -0.129
     - +0.025
   * - scan outputs in the function mode
     - -0.100
     - +0.888
     - +0.403
     - +0.242
     - +0.514
   * - partition writer
     - +5.474
     - +4.985
     - +5.028
     - +2.979
     - +4.836
   * - partition counters
     - +0.667
     - +0.720
     - +1.441
     - +1.210
     - +0.652
   * - line clock, registers
     - +3.884
     - +4.985
     - +4.268
     - +2.968
     - +4.836
   * - core clock, registers
     - +0.120
     - -0.021
     - -0.095
     - -0.129
     - -0.459
   * - endpoints that miss
     - 1
     - 2
     - 5
     - 5
     - 2
   * - core clock insertion delay / skew
     - 3.905 / 0.705
     - 4.285 / 0.560
     - 4.170 / 0.695
     - 4.630 / 0.745
     - 4.450 / 0.675
   * - line clock insertion delay / skew
     - 3.630 / 0.525
     - 4.190 / 0.470
     - 3.790 / 0.505
     - 4.060 / 0.480
     - 3.905 / 0.400
   * - capture registers after ``B_CLK``
     - 0.39 to 0.42
     - 0.46 to 0.49
     - 0.48 to 0.49
     - 0.47 to 0.51
     - 0.47 to 0.51
   * - top's global route, gcell edges over
     - 10
     - 7
     - 21
     - 10
     - 177

The read stage, the offset and the scan outputs now hold in every draw. The top does not,
and each draw leaves 2 to 5 endpoints short: at the host input in three draws
(``host_data`` and ``host_valid`` into ``host_ready``, -0.024 to -0.151 ns), in the host
decoder's paths from ``u_decoder.word`` into the return queue in one (-0.095 ns), at the
member table's margin check (``view_mfi`` into ``view_margin_ok``) in two (-0.021 and
-0.129 ns, and +0.253 ns at best), and in the read scheduler in the draw of seed 4
(-0.459 ns, with 177 gcell edges over). The host input and the decoder's paths start at
the west end of the band, and the other two run between the member table and the
scheduler. The draw of seed 2 lists among its failing endpoints::

   -0.151 clk_core host input port                  host_data[28] -> u_decoder.host_ready$_DFF_PN0_/D
   -0.095 clk_core top, other                       u_decoder.word[11]$_DFF_PN0_/Q -> u_return_queue.g_slot[3].data_held[14]$_DFF_PN0_/D

The same flow at longer periods, G7 at 9.00 ns (no seed and seed 2), G8 at 9.30 ns (no
seed and seed 3) and G9 at 9.71 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - G7, 9.00
     - G7, seed 2
     - G8, 9.30
     - G8, seed 3
     - G9, 9.71
   * - 1 issue to request
     - +1.416
     - +2.154
     - +2.459
     - +1.701
     - +1.737
   * - 2 request to partition input
     - +6.792
     - +6.923
     - +7.146
     - +7.197
     - +7.501
   * - 3 partition input to delay buffer
     - +4.488
     - +4.004
     - +3.575
     - +3.679
     - +4.545
   * - 4 delay buffer to capture
     - +0.882
     - +0.811
     - +1.085
     - +1.099
     - +1.480
   * - 5 capture to partition return
     - +4.472
     - +4.740
     - +4.922
     - +5.274
     - +5.605
   * - 6 partition return to top return
     - +6.564
     - +6.273
     - +6.816
     - +6.891
     - +7.092
   * - 7 top return to crossbar output
     - +2.141
     - +1.404
     - +2.308
     - +2.069
     - +2.643
   * - host input port
     - +1.161
     - +0.814
     - +1.066
     - +0.798
     - +1.232
   * - output port
     - +1.510
     - +1.456
     - +1.612
     - +1.807
     - +2.014
   * - ``out_ready``
     - +1.104
     - +0.908
     - +1.289
     - +1.203
     - +1.486
   * - read scheduler
     - +0.709
     - +0.704
     - +0.826
     - +0.693
     - +0.488
   * - member table
     - -0.198
     - +0.570
     - +0.346
     - +0.334
     - +0.292
   * - scan outputs in the function mode
     - +1.272
     - +0.737
     - +1.216
     - +0.792
     - +1.708
   * - partition writer
     - +4.727
     - +5.265
     - +4.746
     - +5.105
     - +4.721
   * - partition counters
     - +1.629
     - +1.267
     - +1.211
     - +1.237
     - +1.785
   * - line clock, registers
     - +3.969
     - +4.606
     - +4.051
     - +4.417
     - +4.373
   * - core clock, registers
     - -0.198
     - +0.491
     - +0.346
     - +0.304
     - +0.292
   * - endpoints that miss
     - 2
     - 0
     - 0
     - 0
     - 0
   * - core clock insertion delay / skew
     - 4.115 / 0.670
     - 4.590 / 0.630
     - 4.245 / 0.600
     - 3.915 / 0.640
     - 4.220 / 0.735
   * - line clock insertion delay / skew
     - 4.000 / 0.540
     - 3.960 / 0.550
     - 3.725 / 0.450
     - 3.845 / 0.465
     - 4.115 / 0.560
   * - capture registers after ``B_CLK``
     - 0.53 to 0.58
     - 0.46 to 0.53
     - 0.47 to 0.51
     - 0.47 to 0.52
     - 0.48 to 0.53
   * - top's global route, gcell edges over
     - 0
     - 1
     - 0
     - 1
     - 0

G8 with seed 2 stopped at the top's placement. Timing-driven global placement had put a
buffer (``rebuffer9448``, ``sg13g2_buf_1``) between the two stages of the core reset
synchronizer, and the scan stitching refuses that::

   Error: synchronizer stage u_rst_core_sync.u_stage1 drives no second stage

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - G1
     - G6, four draws
   * - Read stage, delay buffer to capture (ns)
     - +0.419 (+0.065 in a second build of the partition)
     - +0.524 to +0.535
   * - Capture registers after ``B_CLK`` (ns)
     - 0.39 to 0.42 (0.02 to 0.07)
     - 0.46 to 0.51
   * - Partition's own core skew (ns)
     - 0.425
     - 0.505 to 0.520
   * - Scan outputs in the function mode (ns)
     - -0.100
     - +0.242 to +0.888
   * - Partitions' windows against the top's, middle to middle (ns)
     - 0.12 to 0.24 early
     - 0.03 early to 0.22 late
   * - Top's own window on the global routes (ns)
     - 0.500
     - 0.485 to 0.630
   * - Flat core skew / insertion delay (ns)
     - 0.705 / 3.905
     - 0.560 to 0.745 / 4.170 to 4.630
   * - Endpoints that miss, worst slack (ns)
     - 1, -0.100
     - 2 to 5, -0.100 to -0.459
   * - Top's global route, gcell edges over
     - 10
     - 7, 21, 10 and 177
   * - Flow's own report on global routes, partition setup / hold (ns)
     - +0.420 / +0.100
     - +0.524 to +0.535 / +0.100 to +0.103

The insertion delay grew by 0.3 to 0.7 ns, because the balance delays the partitions'
pins and because the top's tree came out later (its last register at 3.34 to 3.61 ns at
the tree stage, against 3.24 ns in G1). It stays under the specification's 5.1 ns.

What stays open
~~~~~~~~~~~~~~~

* The top's global route overflows in the columns under partition 0's pins on every draw
  at 8.70 ns, on 7 to 177 gcell edges. The attempt on the placement failed, and no guide
  was found that relieves those columns without pushing a unit under another partition's
  pins. This needs a change of the top's floorplan or of its units' guides, tried over
  several draws.
* The flat core skew reads 0.560 to 0.745 ns. The offset takes 0.46 to 0.51 ns of the
  domain's 0.7 ns, and the top's own window on the global routes alone spans 0.485 to
  0.630 ns. G9 read 0.735 ns at the released period. The global routes read release 1.0's
  skew 0.095 ns above its routed figure (G5), so the routed skew may meet the limit, but
  that is not shown.
* The top's logic misses by 0.024 to 0.151 ns at the host input and in the decoder, by up
  to 0.129 ns at the member table's margin check, and by 0.459 ns in the read scheduler on
  the most crowded draw. The estimates read the top's logic 0.12 to 0.36 ns worse than routed (G5),
  and the top's repair on extracted routes would follow, but neither is shown. The member
  table's margin check is one of the RTL changes listed for a faster grade.
* A placement seed can make global placement put a buffer between the stages of the core
  reset synchronizer, which the scan stitching refuses (G8, seed 2). The release's builds
  and the other draws did not meet it, and the trial does not guard against it.

Reach
~~~~~

8.70 ns is not shown reachable at global route with the read loop, the floorplan and the
interface as they are. The read stage and the scan outputs close in every draw, but no
draw closes the top: each leaves endpoints short, and every one overflows the top's global
route. The fastest period that closed at global route is 9.30 ns (107.5 MHz): G8 with no
seed had no endpoint short, no gcell edge over and a flat core skew of 0.600 ns. Its draw
with seed 3 had no endpoint short and a skew of 0.640 ns, but one gcell edge over, and
its draw with seed 2 stopped at placement. At 9.00 ns one draw missed the member table's
margin check by 0.198 ns and the other overflowed on one gcell edge. No period faster than
the release's closed on every draw.

Not checked in G6
~~~~~~~~~~~~~~~~~

* As in G1, nothing was routed in detail and no sign-off check ran. Every figure is an
  estimate of the global routes.
* The skew bound was compared with the release's on five draws only, and the placement aim
  on one. The balance step was not compared with the release's balance alone on the same
  draws, and G1 is the only build without it.
* The congestion map and the counts of wires across the columns came from scratch scripts
  on the guides of the global route, which are not part of the project.
* The scan outputs' budget of 6.0 ns comes from partition 3's path in G1, the longest.
  Another placement of the top can need more.
* The balance step reads the routes of the built trees once. The final global route
  routes them again, and each partition's window ended up to 0.22 ns from where the step
  aimed it.
* Hold was read flat at the slow corner only, as in G1.
* The draws other than G6's first ran before two comments in the top's settings and the
  balance script were reworded. G6 built again on the final files gave the same databases
  byte for byte.
* The make rule removes the tree database when the balance step fails, so that the next
  run repeats the step. That path was not exercised.
