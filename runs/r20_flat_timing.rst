==========================================
R20: flat timing of the tops by path group
==========================================

The layout flow times each released top flat, with the four partitions' routed netlists and
parasitics, at every corner and in both modes (``flow/report_flat.tcl``, the ``6_flat`` stages of
``make final-rx``, ``make eco1-rx`` and ``make eco2-rx``). Until now it printed one setup and one
hold figure a clock, labelled register to register, and its verdict rested on the insertion delay
and skew alone. The figure was the first line of a slack summary of the paths between the clock's
registers, which is the first path group that the timing tool lists. In the functional mode that
group is the asynchronous one: the recovery checks (setup side) and removal checks (hold side)
of the flops' reset pins, from the last stage of each reset synchronizer and from the reset
registers beside the partitions. In the shift mode the reset pins are driven from the ports and
the first group was the clock's own, the register paths without the clock gates' enables.

The own flat timing check had the same fault until ECO 2 (R17, commit ``0ea62e7``), but the flow's
report was left as it was.

Fix
---

The report now takes the worst path to every endpoint that a clock captures and sorts it by its
ends into four groups: register to register (flops, the delay buffers and FIFO macros, and the
clock gates' enables), from input ports, to output ports, and recovery or removal (every path
into an asynchronous pin, from a register or a port). Each summary line gives the worst slack
of each group and the worst over all of them, and a last line the worst over every path, both
clocks and the ports included. The report cross-checks the worst over the endpoints against
the worst path of each of the tool's own groups and fails where they disagree or where a figure
is missing. Its verdict on the clock trees is unchanged: it fails where a domain's insertion
delay exceeds 5.1 ns or its skew 0.7 ns. Port paths are printed and not judged, because their
budgets count from the mean clock arrival of the top's own registers, which moves in a flat run.

The old and the new summary of the released top at the slow corner in the functional mode, on
the same database:

.. code-block:: text

   before:
   Flat: slow func clk_core: register to register setup 1.004 ns, hold 0.745 ns, insertion delay 3.485 ns, skew 0.535 ns, within the limits of 5.1 and 0.7 ns
   Flat: slow func clk_line: register to register setup 4.419 ns, hold 0.908 ns, insertion delay 3.420 ns, skew 0.380 ns, within the limits of 5.1 and 0.7 ns

   after:
   Flat: slow func clk_core setup: register to register 0.601 ns, from input ports 0.313 ns, to output ports 1.310 ns, recovery 1.004 ns, worst 0.313 ns
   Flat: slow func clk_core hold: register to register 0.284 ns, from input ports 0.554 ns, to output ports 0.355 ns, removal 0.745 ns, worst 0.284 ns
   Flat: slow func clk_core: insertion delay 3.485 ns, skew 0.535 ns, within the limits of 5.1 and 0.7 ns
   Flat: slow func clk_line setup: register to register 4.275 ns, from input ports 4.284 ns, to output ports 3.748 ns, recovery 4.419 ns, worst 3.748 ns
   Flat: slow func clk_line hold: register to register 0.210 ns, from input ports 0.744 ns, to output ports 1.242 ns, removal 0.908 ns, worst 0.210 ns
   Flat: slow func clk_line: insertion delay 3.420 ns, skew 0.380 ns, within the limits of 5.1 and 0.7 ns
   Flat: slow func: worst setup 0.313 ns, hold 0.210 ns over every path

The session log names the two ends of each group's worst path, and the ``.rpt`` file holds each
of them in full. The core clock's worst register path at the slow corner runs in the deframer's
payload CRC (``u_deframer.u_payload.crc[1]`` to ``crc[7]``), and its recovery path is the one that
was printed before (``u_rst_core_sync.u_stage2`` to ``u_arbiter.stage2_be[2]``, reset pin).

Runs
----

F3, F4 and F5 are the flat report and the own flat check on the released top (release 1.0), on
ECO 1's top and on ECO 2's top, with the script of commit ``a1314ca``. They ran on copies of the
released build folders, so make's digests carried over. The 50 digests in the chain of the 18 flat
stages were computed again and compared with the stored ones: all were equal with the script of
release 1.2, and with the new script only the three ``6_flat`` digests changed. A dry run with the
others held (``make -n -o``) showed that only the 18 flat stages would run::

   make RUN_PREFIX='taskset -c 12' THREADS=1 build/vcat_rx/6_flat_slow_func.summary ... build/eco2/vcat_rx/6_flat_fast_shift.summary
   make RUN_PREFIX='taskset -c 12' THREADS=1 AU4=build/eco1/vcat_au4 RX=build/eco1/vcat_rx CHECK_OUT=... flat-timing-rx

The 18 sessions of the report passed in 3 minutes 17 seconds on one core, and the check passed 6
sessions at each top (about a minute each top). A checksum of every file in the four build folders
before and after showed that only the flat stages' summaries, reports, logs and digests changed:
no database, DEF, netlist, parasitics or GDS.

Results
-------

The column "printed before" is the old report's figure on the same database. In the functional
mode it was the recovery or removal figure at every corner and at every top. In the shift mode it
was the register paths' figure without the clock gates' enables, which equals the new figure at the
slow corner and lies up to 0.156 ns above it at the typical and fast corners.

Setup, func mode (ns):

========== ======= ======== ============== ==================== ================ =============== ======== ======
Top        Corner  Clock    Printed before Register to register From input ports To output ports Recovery Worst
========== ======= ======== ============== ==================== ================ =============== ======== ======
1.0 (F3)   slow    clk_core +1.004         +0.601               +0.313           +1.310          +1.004   +0.313
1.0 (F3)   slow    clk_line +4.419         +4.275               +4.284           +3.748          +4.419   +3.748
1.0 (F3)   typical clk_core +4.159         +3.940               +2.185           +2.582          +4.159   +2.185
1.0 (F3)   typical clk_line +7.513         +7.501               +5.590           +5.289          +7.513   +5.289
1.0 (F3)   fast    clk_core +5.875         +5.544               +3.119           +3.322          +5.875   +3.119
1.0 (F3)   fast    clk_line +9.211         +9.246               +5.974           +6.168          +9.211   +5.974
ECO 1 (F4) slow    clk_core +1.004         +0.601               +0.311           +1.298          +1.004   +0.311
ECO 1 (F4) slow    clk_line +4.419         +0.964               +4.282           +3.829          +4.419   +0.964
ECO 1 (F4) typical clk_core +4.159         +3.940               +2.184           +2.575          +4.159   +2.184
ECO 1 (F4) typical clk_line +7.513         +5.713               +5.589           +5.287          +7.513   +5.287
ECO 1 (F4) fast    clk_core +5.875         +5.544               +3.119           +3.309          +5.875   +3.119
ECO 1 (F4) fast    clk_line +9.211         +8.339               +5.974           +6.152          +9.211   +5.974
ECO 2 (F5) slow    clk_core +0.998         +0.453               +0.304           +1.282          +0.998   +0.304
ECO 2 (F5) slow    clk_line +4.419         +0.914               +4.279           +3.709          +4.419   +0.914
ECO 2 (F5) typical clk_core +4.155         +3.940               +2.179           +2.575          +4.155   +2.179
ECO 2 (F5) typical clk_line +7.513         +5.709               +5.587           +5.340          +7.513   +5.340
ECO 2 (F5) fast    clk_core +5.872         +5.545               +3.118           +3.309          +5.872   +3.118
ECO 2 (F5) fast    clk_line +9.211         +8.358               +5.973           +6.166          +9.211   +5.973
========== ======= ======== ============== ==================== ================ =============== ======== ======

Hold, func mode (ns):

========== ======= ======== ============== ==================== ================ =============== ======= ======
Top        Corner  Clock    Printed before Register to register From input ports To output ports Removal Worst
========== ======= ======== ============== ==================== ================ =============== ======= ======
1.0 (F3)   slow    clk_core +0.745         +0.284               +0.554           +0.355          +0.745  +0.284
1.0 (F3)   slow    clk_line +0.908         +0.210               +0.744           +1.242          +0.908  +0.210
1.0 (F3)   typical clk_core +0.416         +0.179               +0.324           +0.136          +0.416  +0.136
1.0 (F3)   typical clk_line +0.532         +0.137               +0.406           +0.699          +0.532  +0.137
1.0 (F3)   fast    clk_core +0.240         +0.089               +0.193           +0.105          +0.240  +0.089
1.0 (F3)   fast    clk_line +0.330         +0.087               +0.229           +0.417          +0.330  +0.087
ECO 1 (F4) slow    clk_core +0.742         +0.284               +0.555           +0.353          +0.742  +0.284
ECO 1 (F4) slow    clk_line +0.908         +0.223               +0.746           +1.242          +0.908  +0.223
ECO 1 (F4) typical clk_core +0.414         +0.179               +0.325           +0.135          +0.414  +0.135
ECO 1 (F4) typical clk_line +0.532         +0.146               +0.407           +0.699          +0.532  +0.146
ECO 1 (F4) fast    clk_core +0.239         +0.089               +0.193           +0.079          +0.239  +0.079
ECO 1 (F4) fast    clk_line +0.330         +0.088               +0.230           +0.429          +0.330  +0.088
ECO 2 (F5) slow    clk_core +0.735         +0.286               +0.557           +0.229          +0.735  +0.229
ECO 2 (F5) slow    clk_line +0.908         +0.223               +0.748           +1.313          +0.908  +0.223
ECO 2 (F5) typical clk_core +0.410         +0.178               +0.326           +0.133          +0.410  +0.133
ECO 2 (F5) typical clk_line +0.532         +0.146               +0.408           +0.697          +0.532  +0.146
ECO 2 (F5) fast    clk_core +0.236         +0.089               +0.194           +0.078          +0.236  +0.078
ECO 2 (F5) fast    clk_line +0.330         +0.088               +0.230           +0.417          +0.330  +0.088
========== ======= ======== ============== ==================== ================ =============== ======= ======

Setup, shift mode (ns):

========== ======= ======== ============== ==================== ================ =============== ======== =======
Top        Corner  Clock    Printed before Register to register From input ports To output ports Recovery Worst
========== ======= ======== ============== ==================== ================ =============== ======== =======
1.0 (F3)   slow    clk_core +30.891        +30.891              +26.759          +26.500         +34.346  +26.500
1.0 (F3)   slow    clk_line +31.414        +31.414              +26.324          +25.788         +32.014  +25.788
1.0 (F3)   typical clk_core +34.273        +34.230              +27.976          +27.772         +36.427  +27.772
1.0 (F3)   typical clk_line +34.641        +34.641              +27.651          +27.329         +34.979  +27.329
1.0 (F3)   fast    clk_core +35.990        +35.834              +28.660          +28.512         +37.581  +28.512
1.0 (F3)   fast    clk_line +36.386        +36.386              +28.388          +28.208         +36.618  +28.208
ECO 1 (F4) slow    clk_core +30.891        +30.891              +26.761          +26.488         +34.307  +26.488
ECO 1 (F4) slow    clk_line +28.104        +28.104              +26.322          +25.869         +31.999  +25.869
ECO 1 (F4) typical clk_core +34.273        +34.230              +27.977          +27.765         +36.405  +27.765
ECO 1 (F4) typical clk_line +32.853        +32.853              +27.650          +27.327         +34.970  +27.327
ECO 1 (F4) fast    clk_core +35.990        +35.834              +28.661          +28.499         +37.570  +28.499
ECO 1 (F4) fast    clk_line +35.479        +35.479              +28.388          +28.192         +36.613  +28.192
ECO 2 (F5) slow    clk_core +30.743        +30.743              +26.752          +26.472         +34.302  +26.472
ECO 2 (F5) slow    clk_line +28.054        +28.053              +26.319          +25.749         +31.951  +25.749
ECO 2 (F5) typical clk_core +34.273        +34.230              +27.972          +27.765         +36.403  +27.765
ECO 2 (F5) typical clk_line +32.849        +32.849              +27.648          +27.380         +34.944  +27.380
ECO 2 (F5) fast    clk_core +35.991        +35.835              +28.658          +28.499         +37.568  +28.499
ECO 2 (F5) fast    clk_line +35.498        +35.498              +28.387          +28.206         +36.599  +28.206
========== ======= ======== ============== ==================== ================ =============== ======== =======

Hold, shift mode (ns):

========== ======= ======== ============== ==================== ================ =============== ======= ======
Top        Corner  Clock    Printed before Register to register From input ports To output ports Removal Worst
========== ======= ======== ============== ==================== ================ =============== ======= ======
1.0 (F3)   slow    clk_core +0.285         +0.285               +0.554           +0.355          \-      +0.285
1.0 (F3)   slow    clk_line +0.210         +0.210               +0.744           +1.242          \-      +0.210
1.0 (F3)   typical clk_core +0.179         +0.179               +0.324           +0.136          \-      +0.136
1.0 (F3)   typical clk_line +0.137         +0.137               +0.406           +0.699          \-      +0.137
1.0 (F3)   fast    clk_core +0.089         +0.089               +0.193           +0.105          \-      +0.089
1.0 (F3)   fast    clk_line +0.087         +0.087               +0.229           +0.417          \-      +0.087
ECO 1 (F4) slow    clk_core +0.285         +0.285               +0.555           +0.353          \-      +0.285
ECO 1 (F4) slow    clk_line +0.223         +0.223               +0.746           +1.242          \-      +0.223
ECO 1 (F4) typical clk_core +0.179         +0.179               +0.325           +0.135          \-      +0.135
ECO 1 (F4) typical clk_line +0.146         +0.146               +0.407           +0.698          \-      +0.146
ECO 1 (F4) fast    clk_core +0.089         +0.089               +0.193           +0.079          \-      +0.079
ECO 1 (F4) fast    clk_line +0.088         +0.088               +0.230           +0.429          \-      +0.088
ECO 2 (F5) slow    clk_core +0.286         +0.286               +0.557           +0.230          \-      +0.230
ECO 2 (F5) slow    clk_line +0.223         +0.223               +0.748           +1.313          \-      +0.223
ECO 2 (F5) typical clk_core +0.178         +0.178               +0.326           +0.133          \-      +0.133
ECO 2 (F5) typical clk_line +0.146         +0.146               +0.408           +0.697          \-      +0.146
ECO 2 (F5) fast    clk_core +0.089         +0.089               +0.194           +0.078          \-      +0.078
ECO 2 (F5) fast    clk_line +0.088         +0.088               +0.230           +0.417          \-      +0.088
========== ======= ======== ============== ==================== ================ =============== ======= ======

Insertion delay and skew (ns), the same in both modes, and the same figures in the own check:

========== ======= ==================== ========= ==================== =========
Top        Corner  Core insertion delay Core skew Line insertion delay Line skew
========== ======= ==================== ========= ==================== =========
1.0 (F3)   slow    3.485                0.535     3.420                0.380
1.0 (F3)   typical 2.240                0.380     2.170                0.235
1.0 (F3)   fast    1.530                0.275     1.470                0.155
ECO 1 (F4) slow    3.490                0.535     3.470                0.430
ECO 1 (F4) typical 2.240                0.380     2.200                0.265
ECO 1 (F4) fast    1.535                0.280     1.495                0.180
ECO 2 (F5) slow    3.495                0.535     3.475                0.430
ECO 2 (F5) typical 2.240                0.375     2.210                0.275
ECO 2 (F5) fast    1.535                0.280     1.495                0.180
========== ======= ==================== ========= ==================== =========

Every one is within the limits of 5.1 ns and 0.7 ns, and each equals the figure printed before.

In the functional mode the worst setup of each clock is a port path, but for the line clock of
ECO 1's and ECO 2's tops at the slow corner, whose register paths from the partition's writer to
its record slots (+0.964 and +0.914 ns) are worse. The worst over every path equals the figure that
the own check prints with "ports included" in all 18 sessions of each top. The check's per-clock
figures in F3 to F5 agree with the register figures above but for the cases in the next section,
which its fix corrects. ECO 2's slow
shift line figure differs from the one printed before by rounding only (+28.053 against +28.054 ns,
the same path).

The own check's register figure
-------------------------------

The check fixed in R17 took the worst of every tool group between the registers of a clock. Against
the report's groups it had two faults:

* It left out the clock gates' enables, because a clock gate is no register to the timing tool.
  At the typical and fast corners of every top the core clock's worst register path ends at the
  enable of ``g_link[3].u_reg_link.u_request_gate`` (from ``u_decoder.word[16]``), which the check
  did not see. A negative slack at a clock gate's enable would have passed it.
* It counted each delay buffer as a register of both clocks, so a path into a buffer's read port,
  which the core clock captures, stood in the line clock's figure, and a path into its write port in
  the core clock's.

The check now takes the worst path from a register to every endpoint that the clock captures, so
that a clock gate's enable counts and a buffer's pin counts under the clock of its own port. Output
ports are left out as before, and the recovery and removal checks from registers still count. Its
line names the two ends of the worst path. F6, F7 and F8 are the fixed check (commit
``9469fd0``) on the same three tops: each passes its 6 sessions, and each figure now equals the
report's register figure or, where that is worse, its recovery or removal figure from a register
(release 1.0's line clock at the fast corner, +9.211 ns). ``make flat-timing-au4`` passes its 6
sessions at the three partitions too. The figures that changed:

========== ======= ===== ======== ===== ================= ======= ==================================
Top        Corner  Mode  Clock    Check Before (F3 to F5) Fixed   Change
========== ======= ===== ======== ===== ================= ======= ==================================
1.0 (F6)   slow    func  clk_core hold  +0.210            +0.284  line path into a buffer left out
1.0 (F6)   slow    shift clk_core hold  +0.210            +0.285  line path into a buffer left out
1.0 (F6)   typical func  clk_core setup +3.984            +3.940  enable of a clock gate now counted
1.0 (F6)   typical func  clk_core hold  +0.137            +0.179  line path into a buffer left out
1.0 (F6)   typical func  clk_line setup +6.917            +7.501  core path into a buffer left out
1.0 (F6)   typical shift clk_core setup +34.273           +34.230 enable of a clock gate now counted
1.0 (F6)   typical shift clk_core hold  +0.137            +0.179  line path into a buffer left out
1.0 (F6)   fast    func  clk_core setup +5.700            +5.544  enable of a clock gate now counted
1.0 (F6)   fast    func  clk_core hold  +0.087            +0.089  line path into a buffer left out
1.0 (F6)   fast    func  clk_line setup +7.849            +9.211  core path into a buffer left out
1.0 (F6)   fast    shift clk_core setup +35.990           +35.834 enable of a clock gate now counted
1.0 (F6)   fast    shift clk_core hold  +0.087            +0.089  line path into a buffer left out
ECO 1 (F7) slow    func  clk_core hold  +0.223            +0.284  line path into a buffer left out
ECO 1 (F7) slow    shift clk_core hold  +0.223            +0.285  line path into a buffer left out
ECO 1 (F7) typical func  clk_core setup +3.984            +3.940  enable of a clock gate now counted
ECO 1 (F7) typical func  clk_core hold  +0.146            +0.179  line path into a buffer left out
ECO 1 (F7) typical shift clk_core setup +34.273           +34.230 enable of a clock gate now counted
ECO 1 (F7) typical shift clk_core hold  +0.146            +0.179  line path into a buffer left out
ECO 1 (F7) fast    func  clk_core setup +5.700            +5.544  enable of a clock gate now counted
ECO 1 (F7) fast    func  clk_core hold  +0.088            +0.089  line path into a buffer left out
ECO 1 (F7) fast    func  clk_line setup +7.846            +8.339  core path into a buffer left out
ECO 1 (F7) fast    shift clk_core setup +35.990           +35.834 enable of a clock gate now counted
ECO 1 (F7) fast    shift clk_core hold  +0.088            +0.089  line path into a buffer left out
ECO 2 (F8) slow    func  clk_core hold  +0.223            +0.286  line path into a buffer left out
ECO 2 (F8) slow    shift clk_core hold  +0.223            +0.286  line path into a buffer left out
ECO 2 (F8) typical func  clk_core setup +3.984            +3.940  enable of a clock gate now counted
ECO 2 (F8) typical func  clk_core hold  +0.146            +0.178  line path into a buffer left out
ECO 2 (F8) typical shift clk_core setup +34.273           +34.230 enable of a clock gate now counted
ECO 2 (F8) typical shift clk_core hold  +0.146            +0.178  line path into a buffer left out
ECO 2 (F8) fast    func  clk_core setup +5.701            +5.545  enable of a clock gate now counted
ECO 2 (F8) fast    func  clk_core hold  +0.088            +0.089  line path into a buffer left out
ECO 2 (F8) fast    func  clk_line setup +7.831            +8.358  core path into a buffer left out
ECO 2 (F8) fast    shift clk_core setup +35.991           +35.835 enable of a clock gate now counted
ECO 2 (F8) fast    shift clk_core hold  +0.088            +0.089  line path into a buffer left out
========== ======= ===== ======== ===== ================= ======= ==================================

A copy of the released top's slow parasitics with the enable branch of that clock gate made 10,000
times as resistive, and its pin load 0.01 pF, fails the fixed check and passed the one before:

.. code-block:: text

   before:
   flat_timing: slow func worst setup slack -3.893 ns, ports included
   flat_timing: slow func clk_core register to register setup slack 0.601 ns
   flat_timing: PASS vcat_rx slow func

   fixed:
   flat_timing: slow func worst setup slack -3.893 ns, ports included
   flat_timing: slow func clk_core register to register setup slack -3.893 ns, u_decoder.command[2]$_DFF_PN0_/Q to g_link[3].u_reg_link.u_request_gate.u_cell/GATE
   flat_timing: FAIL vcat_rx slow func: clk_core setup slack -3.893354 ns

Records corrected
-----------------

Of the flat figures in the records up to R17, one row was a recovery figure: R15's table row "Flat
core register to register, slow func" (run X1), +1.004 / +0.745 ns at release 1.0 and +1.004 /
+0.741 ns on ECO 1's first build. The register paths of the released top read +0.601 / +0.284 ns
(F3). X1's build, with change F12 alone, is not kept, so its figure was not measured again. The
ECO 1 build that stands reads +0.601 / +0.284 ns (F4). R15 keeps both figures with the reason.

The other flat figures stand. The README's flat rows (F2 at the slow and fast corners, T1 at the
typical corner, X6 for ECO 1) and R15's X2, X6 and T1 give the worst over every path, ports
included. F3 and F4 read the same figures on the layouts of F2, T1 and X6 (+0.313 / +0.210 ns
slow, +2.185 / +0.136 ns typical and +3.119 / +0.087 ns fast at release 1.0, +0.311 / +0.223 ns
slow at ECO 1). X2's layout, the first ECO 1 build, is not kept. The setup figure of these rows is
a host input path (``host_data[30]`` to ``u_decoder.host_ready``), not a register path. R14 and R16
give no flat slack. R17's statement that R15 and R16 give recovery figures for register to
register holds for R15's X1 row alone, and R17 now says so.

The die area in the top's sign-off configurations
--------------------------------------------------

The comment on the DRC decks in the top's three sign-off configurations gave the die as 9.4 mm2,
while the outline is 4,253.28 x 2,128.14 um (9,051,575 um2 in the DEF, the merged GDS and
sign-off's ``die_area_um2``). The comment was written (commit ``112d640``) on the partition's
outline of that time, 1,046.88 x 1,674.54 um with channels of 60 um, from which the top's rule
(four partitions, three channels of 30 um and an end margin of 30 um, at 2:1) made a die of
4,337.76 x 2,169.72 um, 9.41 mm2. The partition was then shrunk to 1,025.76 x 1,640.52 um (R07,
commit ``fa00418``), and the top with it. The comment now gives 9.05 mm2
(commit ``c369c6d``). The choice of decks rests on the cell count, which stays over 10,000.

Seen to fail
------------

A copy of the report with the skew limit lowered to 0.5 ns failed the released top at the slow
corner, and make would have kept the summary as ``.missed``:

.. code-block:: text

   Flat: slow func clk_core: insertion delay 3.485 ns, skew 0.535 ns, over the limits of 5.1 and 0.5 ns
   Flat: slow func clk_line: insertion delay 3.420 ns, skew 0.380 ns, within the limits of 5.1 and 0.5 ns
   Error: the clock trees miss the insertion delay or skew limit in 1 domains

On ECO 2's top before its repair round, the database on which the own check was seen to fail in
R17, the old report printed ``register to register setup 1.000 ns`` for the core clock. The new one
prints the path that was missed:

.. code-block:: text

   Flat: slow func clk_core setup, register to register: -1.200 ns, u_read_path.mode_vc3[1]$_DFF_PN0_/Q to u_read_path.u_read_scheduler.u_order_builder.sq_value[2]$_DFFE_PN0P_/D
   Flat: slow func clk_core setup: register to register -1.200 ns, from input ports 0.304 ns, to output ports 1.282 ns, recovery 1.000 ns, worst -1.200 ns

The report still passes that database, because its verdict rests on the clock trees. Slack is
judged by sign-off and by the own check.

What failed or went unchecked
-----------------------------

* X1's layout (ECO 1 with change F12 alone) is not kept, so its register figure was not measured
  again. R15 gives the figure of the build that stands beside it.
* The report does not fail on negative slack, as before. A negative register path is printed
  (as on ECO 2's top before repair) and left to sign-off and the own check.
* The own check's register figure still takes the recovery and removal checks from registers with
  it, as since R17, so it is the register figure or the recovery figure, whichever is worse. Port
  paths are not judged by it.
* At the fast corner the worst hold over every path of ECO 1's and ECO 2's tops is at an output
  port (``u_arbiter.u_queue.out_be[2]`` to ``out_be[2]``, +0.079 and +0.078 ns). Port paths are not
  judged in a flat run. Sign-off's own hold at that corner is +0.089 and +0.088 ns.
* No sign-off run was made. The report and the check ran on copies of the released layouts and
  changed none of them.
