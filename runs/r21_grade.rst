=====================================================
R21: the 115 MHz grade laid out, routed and closed
=====================================================

The 115 MHz grade runs the core clock at 8.70 ns. This record builds it in full from
release 1.2's function, ECO 2's patched copy of the RTL with no patch of the grade's own,
at both levels from synthesis to GDS and views on release 1.2's floorplans, and closes it.
The trial before it stopped at global route (R18). The grade's layout scripts and make
include are those of commits ``c36b1b1``, ``84640bf``, ``285bf2e``, ``7b74d79``, ``7f726b7``
and ``ae2a1f3``, its own checks those of ``12c122a`` and ``7b74d79``, its sign-off
configurations and copy of the function those of ``f8aa453``, and its place in ``make
signoff`` and CI that of ``b4df1e0``. Run G15 is the grade's layout, built from the files of
commit ``ae2a1f3``.

How the grade is built
----------------------

``make grade-final`` builds the partition and then the top into ``build/grade/``. Each
level runs the release's stage scripts with the grade's settings and constraints, and
each stage saves its database and digest, so a rebuild starts from the first stage whose
inputs changed. The core period is a setting (``GRADE_CORE_PERIOD``, 8.70 ns) that
reaches every stage through the grade's constraints. The stages are synthesis, the
release's floorplan held to release 1.2's and compared with it, placement, clock trees,
global route, detailed route, repair on the extracted routes, fill, routed reports at
every corner and mode, the partition's routed views for the top, GDS and a picture. The
placement is drawn with seed 2 (``GRADE_SEED``), for the reason of G14 below.

Beyond the trial, the grade adds the capture offset's buffers in front of each
``B_CLK``, the partition's scan inputs at 6.0 ns outside in the functional mode, the cut
of the top's reset bypass paths with its check, a repair on extracted routes at both
levels, and at the top the balance of the partitions' clock pins on the extracted routes
and the allocation check after the clock trees. The specification's section Speed grade
at 115 MHz describes each of them.

The release's scripts are unchanged but for options of the flat check, the flat report
and the hand-off manifest, which the grade needs. With the scripts before and after,
``make flat-timing-rx`` and ``flat-timing-au4`` on release 1.2's layouts gave the same
check lines, reports and latency lists, ``flow/report_flat.tcl`` wrote byte-identical
summaries and reports at all six corners and modes, and the manifest script wrote the
same manifest for release 1.0's views. The make digests of the release's flat reports
name ``flow/report_flat.tcl``, so those reports run once more and give the same files.

G14: the placer's own draw
--------------------------

G14 was the first full build, with no seed. The partition routed and closed, with the
read stage at +0.195 to +0.223 ns. The top's global route left one gcell edge over its
adjusted capacity by one track, although the router found free tracks there, and the
stage refused the database for detailed routing::

   Error: the global route overflows on 1 gcell edges (see 5_1_congestion.rpt), so the design is not ready for detailed routing

The edge runs horizontally on Metal3 from (892.8, 482.4) to (900.0, 489.6) um and carries
two nets of partition 0 (``reg_rsp_data[1]`` and ``rec_wcount[18]``). Partition 0's outline
starts at y = 483.84 um, so that gcell row lies only 1.44 um outside the partition and has
a capacity of 3 tracks. In a scratch run, not kept, the global route with its Metal3
reserve taken from 5% to none moved the overflow to a vertical edge at (957.6, 108.0) um in the member table, and
100 congestion iterations left the same edge. Placement seed 2 was drawn next, as G15.

G15: the grade's layout
-----------------------

G15 builds both levels with seed 2. Each passed every stage. The stage figures are the
flow's own, setup at the slow corner and hold over the slow and fast corners:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage, setup / hold (ns)
     - Partition ``vcat_au4``
     - Top ``vcat_rx``
   * - Synthesis
     - 15,397 cells, 3,021 registers
     - 34,120 cells, 10,138 registers
   * - Placement
     - 114 synchronizer nets held
     - no routability passes, 2 synchronizer nets held, reset paths absent in both modes
   * - Clock trees
     - +0.197 / +0.101
     - +0.405 / +0.100
   * - Global route, gcell edges over
     - +0.196 / +0.101, 0
     - +0.670 / +0.097, 0
   * - Detailed route, violations
     - 0
     - 0
   * - Repair on extracted routes
     - +0.212 / +0.102, no round
     - +0.504 / -0.022, one round to +0.504 / +0.075
   * - Routed, slow, functional, core setup / hold
     - +0.212 / +0.402
     - +0.504 / +0.253
   * - Routed, slow, functional, line setup / hold
     - +4.570 / +0.208
     - +4.714 / +0.302
   * - Routed, typical, functional, core setup / hold
     - +1.452 / +0.222
     - +1.905 / +0.171
   * - Routed, fast, functional, core setup / hold
     - +1.780 / +0.103
     - +2.454 / +0.075
   * - Routed, fast, functional, line setup / hold
     - +5.925 / +0.102
     - +6.096 / +0.101
   * - Routed, shift mode, slow setup / fast hold
     - +26.126 / +0.103
     - +26.754 / +0.075
   * - Own core window at the slow corner
     - 1.199 to 1.471 ns (0.271)
     - 2.895 to 3.265 ns (0.371)

The top's global route has its tightest area at (907, 130) um, at 119% of what detailed
routing can fill, with 4.2% of the die above 100%. The stage placed 75 diodes at the top's
input pins and 1,076 at the partitions' inputs and the gates that they drive. The target check
(``make grade-targets``) passes every item at both levels, the partition's starting
utilization at 52.4% (308,515 um2 of cells over 589,180 um2). Synthesis estimated the
partition to meet 8.70 ns with 0.01 ns to spare.

Capture offset
~~~~~~~~~~~~~~

The partition's clock-tree stage read the capture offsets of the four banks at 0.446 to
0.450 ns on the placement estimates, and three ``sg13g2_buf_2`` in front of each ``B_CLK``
brought them to 0.145 to 0.158 ns::

   Clock: bank 0 capture offset 0.446 ns, 0.145 ns with 3 buffers in front of B_CLK
   Clock: bank 1 capture offset 0.450 ns, 0.158 ns with 3 buffers in front of B_CLK

Routed, the partition alone gives each bank's offset and read stage at the slow corner:

.. code-block:: text

   Read loop: slow bank 0: B_CLK at 1.275 ns, 32 capture registers at 1.420 to 1.435 ns, read path slack 0.218 ns
   Read loop: slow bank 1: B_CLK at 1.295 ns, 32 capture registers at 1.460 to 1.465 ns, read path slack 0.237 ns
   Read loop: slow bank 2: B_CLK at 1.315 ns, 32 capture registers at 1.465 to 1.470 ns, read path slack 0.217 ns
   Read loop: slow bank 3: B_CLK at 1.305 ns, 32 capture registers at 1.455 to 1.465 ns, read path slack 0.212 ns

The read stage keeps the offset plus about 0.06 ns, more than the +0.10 ns that the
specification asks for. It is the partition's worst setup path, from
``u_dbuf_3.u_macro/B_DOUT[16]`` through the bank multiplexer to
``u_bank_read.u_capture_3.data_q[16]``, with the delay buffer's access at 7.817 ns
derated.

Partition windows
~~~~~~~~~~~~~~~~~

At the clock-tree stage the top balanced each partition's clock pins on its placement
estimates and then on a global route of the built trees, which added two or three buffers
at each core pin and three to five at each line pin. The allocation check that follows
printed the windows on the estimates and passed, with every domain under 0.7 ns:

.. code-block:: text

   Allocation: clk_core top window 2.957 to 3.295 ns, partition starts 0.095 ns apart and ends 0.095 ns apart, domain 0.464 ns on the estimates
   Allocation: clk_line top window 2.824 to 2.846 ns, partition starts 0.185 ns apart and ends 0.185 ns apart, domain 0.573 ns on the estimates

On the clock-tree estimates the top's core window started 0.098 ns before the earliest
partition's. On the extracted routes after the detailed route it was the other way round,
by more: the partitions' core windows started 0.135 to 0.230 ns after the top's earliest
register. The balance on the extracted routes took one or two buffers out of each core
pin's chain and two and one out of two line pins' chains, gave one more line pin a
smaller driving buffer, and routed and extracted again after each of its two rounds. The
second round moved no pin. Each window start below is the pin's arrival plus the earliest
clock tree path of the partition's slow view (1.140 ns core, 0.809 ns line), as the
balance reads it. The last figure of each start is the flat check's (K1).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Slow corner (ns)
     - Core pin before, after
     - Core window start before, after, flat
     - Line pin before, after
     - Line window start before, after, flat
   * - ``u_au4_0``
     - 1.925, 1.760
     - 3.065, 2.900, 2.885
     - 2.135, 1.940
     - 2.944, 2.749, 2.765
   * - ``u_au4_1``
     - 1.890, 1.715
     - 3.030, 2.855, 2.845
     - 2.105, 1.970
     - 2.914, 2.779, 2.760
   * - ``u_au4_2``
     - 1.985, 1.715
     - 3.125, 2.855, 2.840
     - 1.950, 1.950
     - 2.759, 2.759, 2.770
   * - ``u_au4_3``
     - 1.945, 1.770
     - 3.085, 2.910, 2.895
     - 1.915, 1.970
     - 2.724, 2.779, 2.820
   * - top's earliest register
     - 
     - 2.895
     - 
     - 2.785

The aims were 1.725 ns for the core pins and 1.946 ns for the line pins. After the
balance the extracted routes read -0.022 ns of hold, which one round of repair brought to
+0.075 ns.

Reset bypass
~~~~~~~~~~~~

In the first build of the grade's top, whose database was not kept, the flow timed a path
from ``u_rst_core_sync.u_stage2`` through the synchronizer's bypass multiplexer
and the reset register's bypass into ``u_au4_3/rst_core_n``. That path needs ``scan_mode``
low at the first multiplexer and high at the second, so no mode has it. It read -0.366 ns
at 8.70 ns, and the repair strung 24 ``sg13g2_buf_16`` and ``sg13g2_inv_16`` along the
reset net. The top's layout constraints now cut each synchronizer's last stage from the
partitions' reset pins of its domain, and ``flow/grade_reset_paths.tcl`` shows after the
placement that the constraints of neither mode hold such a path:

.. code-block:: text

   Resets: constraints/grade_rx_func.sdc, no max path from u_rst_core_sync.u_stage2 to u_au4_*/rst_core_n
   Resets: constraints/vcat_rx_shift.sdc, no min path from u_rst_line_sync.u_stage2 to u_au4_*/rst_line_n

Run on the release's layout constraints, which leave the test controls free and do not
cut the paths, the check fails (``Error: ... times a max path from u_rst_core_sync.u_stage2
to u_au4_*/rst_core_n``, with 1.72 ns of slack at ``u_au4_3/rst_core_n`` there).

Q1: sign-off's timing checks on G15
-----------------------------------

Q1 ran sign-off's slack, electrical and clock checks of both grade configurations on
G15's layouts, with a copy of the grade's design description in the build folder
(``--only slack,electrical,clocks``). Both passed every item:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Q1
     - ``vcat_au4_g115``
     - ``vcat_rx_g115``
   * - Slack, electrical, clocks: items passed
     - 42, 19, 16 of 42, 19, 16
     - 45, 19, 16 of 45, 19, 16
   * - Setup, slow, functional
     - +0.213 ns, the read stage of bank 3
     - +0.504 ns, ``u_decoder.command[7]`` to ``u_registers.cfg_enable``
   * - Hold, fast
     - +0.102 ns
     - +0.075 ns
   * - Output setup, slow, functional
     - +0.899 ns, ``u_reg_slave.response_data_q[22]`` to ``scan_out[1]``
     - +1.208 ns, ``u_au4_3/scan_out[1]`` to ``scan_out[13]``
   * - Recovery, slow, functional
     - +0.448 ns, ``rst_core_n`` to a member counter
     - +1.565 ns, ``u_rst_core_sync.u_stage2`` to a register link
   * - Port skew, core, slow (at most 0.5 ns)
     - 0.196 ns over 1,345 port registers
     - 0.125 ns over 92 port registers
   * - Clock slew, typical (at most 150 ps)
     - 55.7 ps
     - 64.8 ps

The top reads the partitions through the grade partition's timing views, not flat, so
K1 below measures the hierarchy.

K1: the flat checks on G15
--------------------------

K1 ran ``make flat-timing-au4-g115 flat-timing-rx-g115 flat-report-g115``: the own flat
check of each level and the layout's flat report by path group, at the three corners in
both modes on the grade's constraints, with the skew allocation in every functional
session. All passed. The top's slow functional session:

.. code-block:: text

   flat_timing: slow func clk_core period 8.700 ns in constraints/grade_rx_func.sdc
   flat_timing: slow func clk_core: insertion delay 3.265 ns at u_read_path.u_return_crossbar.g_return[0].data[3]$_DFF_PN0_/CLK, earliest 2.840 ns at u_au4_2/g_member[1].u_write_count_rx.count_q[11]$_DFFE_PN0P_/CLK, skew 0.425 ns over 16625 clock pins (registers alone 2.840 to 3.265 ns)
   flat_timing: slow func clk_core partition windows: starts 2.840 to 2.895 ns (spread 0.055), ends 3.105 to 3.165 ns (spread 0.060), within 0.10 ns each
   flat_timing: slow func clk_core top window: 10061 clock pins at 2.895 to 3.265 ns, inside the 2.840 to 3.540 ns that the partitions leave
   flat_timing: slow func clk_core allocation: 16 capture offsets, 4 windows, skew 0.425 ns, PASS

The sixteen capture offsets read 0.151 to 0.167 ns at the slow corner, 0.098 to 0.110 ns
at the typical one and 0.068 to 0.075 ns at the fast one. The read loop's seven stages at
the slow corner, flat:

.. code-block:: text

   flat_timing:   Stage Path                                Setup     Hold  Worst setup path
   flat_timing:   1     issue to request                   +1.679   +1.330  u_read_path.u_read_scheduler.issue_valid$_DFF_PN0_/Q to u_read_path.g_request[3].request[26]$_DFF_PN0_/D
   flat_timing:   2     request to partition input         +5.788   +1.180  u_read_path.g_request[2].request[20]$_DFF_PN0_/Q to u_au4_2/u_bank_read.addr_q[7]$_DFF_PN0_/D
   flat_timing:   3     partition input to delay buffer    +4.323   +0.676  u_au4_1/u_bank_read.op_q[1]$_DFF_PN0_/Q to u_au4_1/u_dbuf_3.u_macro/B_MEN
   flat_timing:   4     delay buffer to capture            +0.212   +7.098  u_au4_0/u_dbuf_3.u_macro/B_DOUT[16] to u_au4_0/u_bank_read.u_capture_3.data_q[16]$_DFFE_PN0P_/D, clock-to-output 7.817 ns
   flat_timing:   5     capture to partition return        +4.951   +0.569  u_au4_0/u_bank_read.u_capture_3.data_q[0]$_DFFE_PN0P_/Q to u_au4_0/u_bank_read.return_data_q[0]$_DFFE_PN0P_/D
   flat_timing:   6     partition return to top return     +6.558   +0.594  u_au4_0/u_bank_read.return_valid_q$_DFF_PN0_/Q to u_read_path.u_return_crossbar.g_return[0].u_return_gate.u_cell/GATE
   flat_timing:   7     top return to crossbar output      +2.205   +1.611  u_read_path.u_return_crossbar.return_valid[0]$_DFF_PN0_/Q to u_read_path.u_return_crossbar.word_valid$_DFF_PN0_/D

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - K1, flat, functional
     - Slow
     - Typical
     - Fast
   * - Core insertion delay / skew (ns)
     - 3.265 / 0.425
     - 2.055 / 0.245
     - 1.430 / 0.200
   * - Line insertion delay / skew (ns)
     - 3.210 / 0.450
     - 2.050 / 0.315
     - 1.410 / 0.230
   * - Spread of partition window starts / ends, core (ns)
     - 0.055 / 0.060
     - 0.045 / 0.050
     - 0.045 / 0.040
   * - Core register to register, setup / hold (ns)
     - +0.212 / +0.253
     - +3.519 / +0.171
     - +5.319 / +0.075
   * - Line register to register, setup / hold (ns)
     - +4.570 / +0.208
     - +7.751 / +0.141
     - +8.363 / +0.101

The partition timed alone reads a core skew of 0.270 ns at the slow corner, its own
window with the offset. Every shift session passes, its worst setup +27.061 ns and hold
+0.075 ns flat.

Bench, coverage and mutants at 8.70 ns
--------------------------------------

``make grade-src`` makes the grade's function in ``build/grade/src``: ECO 2's patched copy,
with ``grade/rtl.patch`` on top where one is committed. None is, so ``diff -r
build/eco2/src build/grade/src`` prints nothing. It also writes the grade's design
descriptions, which point at that copy and at the grade's functional constraints and
give ``clk_core`` a ``period_ns`` and ``target_ns`` of 8.70 ns, so every bench, coverage
and mutant run of the grade is at 8.70 ns. The target fails where a description lacks
either value or still names ECO 2's copy.

V7 and V8 ran sign-off's lock, design, bench, coverage and mutant checks of
``vcat_au4_g115`` and ``vcat_rx_g115`` (``--only lock,design,bench,coverage,mutants``, 14
and 20 minutes on four cores). Each passed all five, and the bench check confirms the
period at both levels::

   clock/clk_core  pass  period_ns is 8.7; the runs applied 8.7 ns

.. list-table::
   :header-rows: 1
   :widths: 14 24 26 16 20

   * - Run
     - Configuration
     - Load, drain (cycles for words)
     - Lines / branches (%)
     - Mutants, all / control, survivors
   * - V5
     - ``vcat_au4_eco2``, 9.71 ns
     - 10,995 for 2,001, 398 for 398
     - 100.0 / 93.4
     - 29/30, 19/20; 16, 106
   * - V7
     - ``vcat_au4_g115``, 8.70 ns
     - 12,272 for 2,001 (53.357 ns a word), 368 for 368
     - 100.0 / 93.4
     - 29/30, 19/20; 16, 106
   * - V6
     - ``vcat_rx_eco2``, 9.71 ns
     - 10,995 for 2,001, 398 for 398
     - 99.2 / 95.8
     - 27/30, 19/20; 10, 23, 29, 93
   * - V8
     - ``vcat_rx_g115``, 8.70 ns
     - 12,272 for 2,001 (53.357 ns a word), 368 for 368
     - 99.2 / 95.7 (838 of 876)
     - 27/30, 19/20; 10, 23, 29, 93

Every mutant of both draws has V5's and V6's place, change and verdict. The top misses one
branch that V6 reached, the ``then`` arm of the occupancy scan's last entry in
``vcat_read_scheduler.sv``, taken when member entry 11 holds the sweep's lowest fill at its
sample. One run of V6 reached it once, and at 8.70 ns the samples fall at other phases of
the line's writes. ``make mutant-proofs-grade`` (X11, 16 minutes on four cores) ran ECO 2's
proofs of the survivors on the grade's copy, and all 24 runs ended as expected at the
events of X10.

The load goal's floor (review finding P1) was shown once. V9 ran sign-off's design,
bench and goal checks of the grade's top on a copy of its configuration, in the build
folder, whose description keeps ``clk_core`` at 9.71 ns. The workload then runs 11 core
cycles for every 2 group words, and the floor fails it:

.. code-block:: text

   signoff run build/cfg/p1/vcat_rx_g115.toml --only design,bench,goals -j 4 --out build/cfg/p1_971

   PASS  bench        16 of 16 items passed, 90 s
   FAIL  goals        2 of 4 items passed, 0 s
           fail load_ns_per_word/min: 47.804 (at least 53)
   figures: bench_load_cycles=10995 bench_load_words=2001 bench_drain_cycles=398 bench_drain_words=398 bench_cycles=23191 load_ns_per_word=47.804 drain_cycles_per_word=1

V10 is the same command on ``signoff/vcat_rx_g115.toml``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 93 s
   figures: bench_load_cycles=12272 bench_load_words=2001 bench_drain_cycles=368 bench_drain_words=368 bench_cycles=25879 load_ns_per_word=53.357 drain_cycles_per_word=1

In both runs the goal ``die_area_um2`` is an error, because no layout was read under
``--only``, and that is V10's only failing item.

Whole sign-off
--------------

S17 is the whole sign-off run of ``vcat_au4_g115`` with ``--record``, and S18 that of
``vcat_rx_g115``, on G15's layouts and the configurations of commit ``ae2a1f3``, one after
the other, on eleven pinned cores. S17 passes every check that applies:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 37 s
   PASS  lvs          10 of 10 items passed, 407 s
   PASS  drc          3 of 3 items passed, 602 s
   PASS  mutants      2 of 2 items passed
           note: survivor 16 (all): .../rtl/au4/vcat_reset_status.sv:50: '&own_age_q' stuck at 0, ...
           note: survivor 106 (control): .../rtl/au4/vcat_config_rx.sv:39: bit 0 of a constant inverted ...
   figures: ... synth_cells=15393 cell_area_um2=3.4271e+05 power_mw=4.5951 period_ns=8.7 setup_slack_ns=0.21273 hold_slack_ns=0.10241 load_ns_per_word=53.357
   SIGNOFF PASS vcat_au4_g115: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its static IR drop is 0.026% on VDD and 0.032% on VSS (at most 1.5% each), its coverage
100% of lines and 93.4% of branches, its mutants 29 of 30 and 19 of 20 with ECO 2's
survivors 16 and 106, and its DRC ran the deck's 862 rules with no marker.

S18 passes every check that applies, the partition level's check reading S17's verdict:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 213 s
   PASS  drc          3 of 3 items passed, 945 s
   PASS  lvs          11 of 11 items passed, 947 s
   PASS  mutants      2 of 2 items passed, 1291 s
           note: survivor 10 (all): .../rtl/au4/vcat_arm_control.sv:143: u_au4_0.g_member[0].u_arm_control.both_clear stuck at 0 ...
           note: survivor 23 (all): .../rtl/au4/vcat_member_counters.sv:53: ... count_q[8] stuck at 1 in '&byte_full[b-1:0]' ...
           note: survivor 29 (all): .../rtl/top/vcat_frame_fifo.sv:61: 'end_valid || restart' stuck at 1 ...
           note: survivor 93 (control): .../rtl/au4/vcat_arm_control.sv:122: bit 0 of a constant inverted ...
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... synth_cells=34114 die_area_um2=9.0516e+06 cell_area_um2=1.0161e+06 power_mw=41 period_ns=8.7 setup_slack_ns=0.50383 hold_slack_ns=0.074705 ... load_ns_per_word=53.357
   SIGNOFF PASS vcat_rx_g115: 30 passed; not applicable: frozen, rebuilt, faults, record

Its static IR drop is 0.070% on VDD and 0.065% on VSS, its coverage 99.2% of lines and
95.7% of branches, its mutants 27 of 30 and 19 of 20 with ECO 2's survivors 10, 23, 29 and
93, its DRC ran the deck's 590 rules with no marker, and its load goal reads 53.357 ns a
word against the bounds of 53.0 and 53.405 ns. ``signoff/pending`` is empty, so both grade
levels are signed off with nothing pending. Both runs wrote their figures to
``runs/signoff.csv``.


S19 and S20 ran both configurations again on the same layouts with the release bars
(``--release``, commit ``5aac1df``), as release 1.3's run REL13 later did (R22). Both end in SIGNOFF PASS, with
30 checks at the partition and 31 at the top, where the record check finds each of its 22
figures as S18 wrote them:

.. code-block:: text

   SIGNOFF PASS vcat_au4_g115: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS vcat_rx_g115: 31 passed; not applicable: frozen, rebuilt, faults

K2 is the rest of the own checks on G15, ``make checks-g115-all`` (commit ``ae2a1f3``,
four pinned cores), and every target passes:

.. code-block:: text

   scan_shift: PASS, vcat_au4: 4 chains, 3021 flops
   scan_shift: PASS, vcat_rx: 20 chains, 22222 flops
   four_state: PASS, every control output known after reset
   read-loop: PASS at 8.70 ns, all 16 banks read, every read returned within 7 core cycles
   synth_figures: vcat_au4 sky130: 12214 cells, 3025 flops, 71 clock gates, 8 macros, cell area 133900 um2, macro area 2276308 um2
   synth_figures: vcat_rx sky130: 30788 cells, 10138 flops, 285 clock gates, 2 macros, cell area 389243 um2, macro area 569077 um2, 4 partition instances
   netlist_match: PASS, 25846 core cycles of out_valid, out_ready, out_data, out_be, out_sop, out_eop and host_ready alike
   netlist-match: PASS at 8.70 ns
   remap: PASS, 478 wrapper instances paired
   handoff: vcat_rx: 11 views in build/handoff/g115/vcat_rx, commit ae2a1f35d6cd (not clean, 14 files changed or new)

The hand-off manifest names a checkout with uncommitted files, the records and
documents of this work, so the views are to be written again by the release run. The
sky130 figures rest on the typical-only SRAM models and are estimates.

K3 repeats K1's flat checks after the allocation was extended to the line clock and to
the deframer's packer (commit ``eac6d4e``), and ``make grade-targets`` on G15's placed
levels. Each passes. The packer's 32 registers are clocked with the CRC registers (late
by 0.000 ns at the slow corner and 0.010 ns at the typical and fast corners, bound
0.15 ns), so the top's tree bound of 0.15 ns and its placement hold them together with no
step of its own. The line clock's partition windows start 0.060 ns apart and end 0.065 ns
apart, with the top's 81 line registers at 2.785 to 2.845 ns inside them. With the
windows' bound at 0.04 ns and the packer's at -0.01 ns in a scratch copy, the check
failed as it should::

   flat_timing: slow func clk_core allocation: 16 capture offsets, 4 windows, skew 0.425 ns, FAIL: partition window starts 0.055 ns apart, over 0.04, partition window ends 0.060 ns apart, over 0.04, packer registers clocked 0.000 ns after the CRC registers, over -0.01
   flat_timing: slow func clk_line allocation: 0 capture offsets, 4 windows, skew 0.450 ns, FAIL: partition window starts 0.060 ns apart, over 0.04, partition window ends 0.065 ns apart, over 0.04

The target check gives the partition's starting utilization as 52.4% (308,515 um2 of
scan-inserted cells over 589,180 um2), within 0.5 points of the specification's 52%, and
passes every item at both levels.

K4 adds a floor of +0.10 ns on the read loop's stage from delay buffer to capture to the
top's flat check (``--read-stage-floor``, commits ``43f3da9`` and ``6ccbed1``),
because sign-off fails that stage only below 0. On G15 it passes at every corner, the
stage reading +0.212 ns at the slow corner over all 16 banks. With the floor at 0.5 ns
in a scratch run it failed as it should::

   flat_timing: FAIL vcat_rx slow func: read stage setup slack 0.212 ns, under the floor of 0.500 ns

RB1 rebuilt the grade with ``make grade-final`` on a clean clone of commit ``e4d0873``,
with an empty ``HOME`` and four threads where G15 had eight. Its released floorplans, the
synthesized netlists, the routed DEFs and netlists, the partition's views and the routed
summaries are byte for byte G15's, and its GDS files hold the same records but for the
time stamps of the library and of each cell.

K5 ran the release's own checks that ``make signoff`` runs, on the existing layouts of
releases 1.0, 1.1 and 1.2 with the flat scripts changed for the grade (``make -k final-rx
checks checks-eco1 checks-eco2 read-loop targets-au4 targets-rx handoff handoff-eco2``,
commit ``a714474``). Only the flat reports of release 1.0's top ran again, since their
digests name ``flow/report_flat.tcl``, and every check passed: scan shift, four-state and
flat timing at three corners and both modes of all three releases, the read-loop probes,
the target checks and the hand-off views.

C11 ran ``.ci/run`` on a clean clone of commit ``fee35ec`` with an empty ``HOME``. It
passed in 18 minutes 39 seconds, with the lock, design and bench checks of both grade
configurations at 8.70 ns among the others. C12 did the same on commit ``0c6523f``, after
the read stage's floor and the records of S19 and S20, and passed in 16 minutes 50
seconds.

Worst paths by class
--------------------

Worst slack of each class on G15, in ns, at the slow corner for setup and the fast
corner for hold unless named, functional mode:

.. list-table::
   :header-rows: 1
   :widths: 28 10 50 12

   * - Class
     - Slack
     - Path
     - Run
   * - Core, register to register, flat
     - +0.212
     - ``u_au4_0/u_dbuf_3.u_macro/B_DOUT[16]`` to ``u_au4_0/u_bank_read.u_capture_3.data_q[16]``
     - K1
   * - Core, top's own registers
     - +0.504
     - ``u_decoder.command[7]`` to ``u_registers.cfg_enable``
     - G15, Q1
   * - Core, from input ports, flat
     - +0.880
     - ``out_ready`` to ``u_arbiter.u_queue.out_sop``
     - K1
   * - Core, to output ports, flat
     - +1.001
     - ``u_au4_3/u_reg_slave.response_data_q[22]`` to ``scan_out[13]``
     - K1
   * - Core, recovery, flat
     - +1.500
     - ``u_rst_core_reg_1.held_n`` to a member counter of ``u_au4_1``
     - K1
   * - Core, removal, flat, slow
     - +1.368
     - ``u_rst_core_sync.u_stage2`` to ``g_link[0].u_reg_link.reg_req_wdata[8]``
     - K1
   * - Core, hold
     - +0.075
     - ``u_read_path.u_member_table.g_entry[11].g_slot[1].data[24]`` to the scan input of
       ``g_slot[0].data[29]``
     - G15, K1
   * - Line, register to register
     - +4.570
     - ``u_au4_3/u_write_packer.member_q[1]`` to ``u_au4_3/u_buffer_write.g_bank[2].row_q[9]``
     - K1
   * - Line, recovery
     - +4.200
     - ``u_rst_line_sync.u_stage2`` to ``u_rst_line_reg_3.held_n``
     - K1
   * - Line, hold
     - +0.101
     - ``u_rst_line_sync.u_stage1`` to ``u_rst_line_sync.u_stage2``
     - G15, K1
   * - Partition scan output, functional
     - +0.899
     - ``u_reg_slave.response_data_q[22]`` to ``scan_out[1]``
     - Q1

The deframer's CRC, short on some trial draws, read +0.708 ns at G15's global route and
keeps +0.969 ns routed, with the packer's registers clocked with the CRC registers (K3).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure, slow corner unless named
     - Release 1.2 as routed, timed at 8.70 ns (G4)
     - Trial, global route, three draws (G10)
     - Grade, routed (G15, K1)
   * - Endpoints that miss
     - 113
     - 0 to 2
     - 0
   * - Read stage, delay buffer to capture (ns)
     - +0.443
     - +0.524 to +0.535
     - +0.212
   * - Capture offset (ns)
     - 0.42 to 0.44
     - 0.46 to 0.51
     - 0.151 to 0.167
   * - Core register paths, worst (ns)
     - -0.557
     - -0.066 to +0.525
     - +0.212
   * - Input ports, worst (ns)
     - -0.706
     - +0.010 to +0.499
     - +0.880
   * - Core skew / insertion delay, flat (ns)
     - 0.535 / 3.495
     - 0.580 to 0.700 / 4.250 to 4.405
     - 0.425 / 3.265
   * - Top's gcell edges over, global route
     - 0 (release 1.0's)
     - 0
     - 0
   * - Routed to the end
     - yes
     - no
     - yes

The read stage gives up 0.31 to 0.32 ns against the trial, where the offset was left at
about 0.5 ns. That offset now serves the skew, which falls by 0.155 to 0.275 ns, about
0.1 ns of it the trial's estimates reading high.

What failed or went unchecked
-----------------------------

- G14, the placer's own draw, overflowed one gcell edge of the top's global route and
  stopped there. The grade is one draw (seed 2), and no other draw of the top was
  routed.
- At the clock-tree stage the allocation is printed on estimates and judged only against
  the domain's 0.7 ns. There the line clock's partition windows started 0.185 ns apart and
  the top's core window before the partitions'; the balance on the final routes set both
  (K1, K3).
- Until run K4 no check failed on its own where the routed read stage falls between 0
  and +0.10 ns. The top's flat check now holds it to +0.10 ns in all 16 banks.
- The packer's clock gate has no balance step of its own. The top's tree bound holds it
  with the CRC registers (0.000 ns late at the slow corner), and the flat check of K3
  judges it against 0.15 ns.
- Clock-tree slew has no limit in the constraints, so the project measures none. Sign-off's
  clock check reads 55.7 and 64.8 ps at the typical corner.
- Q1 ran with a copy of the design description outside the commit. The whole runs S17 and
  S18 take the committed one.
- The first build's reset bypass path (-0.366 ns) comes from a database that was not kept.
- The stand-in runs on release 1.2's layouts, which showed the grade's checks failing
  where they should, are not runs of the grade. Each check's bad input is listed in
  *Checks of the routed levels*, section 115 MHz grade.
- G15 itself was built once. RB1 above and release 1.3's run REL13 (R22) rebuilt it from
  clean checkouts with the same routed DEFs and netlists.
- The proofs of survivors 16 and 93 rest on argued waits after a core reset, and that of
  29 on the frame credit, as for ECO 2. The frame FIFO's probe was not repeated at 8.70 ns.
- The bench's twelve runs took 63 s at each level in V7 and V8, against sign-off's advice
  of 40 s.
- The testbench's weaknesses at 8.70 ns stand (review findings P3 and P5, the
  specification's section Speed grade at 115 MHz), with the one branch of the top above.
