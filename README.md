# Sulfur-VCAT

Sulfur-VCAT is the SDH virtual-concatenation and LCAS receive analyzer of a transport
test-set chip, ported from sky130 to IHP SG13G2 and closed at 103 MHz. It takes the
STM-4 payload from the chip's SDH framer, stores each member of a VCAT group in the
delay buffers of its AU-4, realigns the members by multiframe indicator, reads them
back in sequence-number order and deframes the GFP-F Ethernet frames that the group
carries. A host configures it and reads its status over an in-band command stream,
and frames and register returns leave on one output stream.

The design has two levels: the hardened partition `vcat_au4`, one AU-4 with four
1024x32 delay buffers, placed four times, and the top `vcat_rx` with the member
table, read scheduler, GFP-F deframer and a 1,024-word output FIFO on two 512x32
macros.

![Routed top vcat_rx with the four partitions along the north edge](doc/images/vcat_rx.png)

The routed top of commit `b75c672`, 4,253 x 2,128 um, with the partitions along the
north edge and the top's logic and FIFO macros in the south band
(`doc/images/vcat_rx.png`, written by `flow/layout_image.tcl` at 6 um a pixel;
`doc/images/vcat_au4.png` shows the partition and `doc/images/vcat_rx_units.png` the
placed band with its units marked, by `flow/unit_image.tcl`). The 115 MHz grade's routed
levels of run G15 look the same at this scale (`doc/images/vcat_rx_g115.png` at 6 um a
pixel and `doc/images/vcat_au4_g115.png` at 3.6 um, by the same script).

## Status

**Testbench case `drain_pair`** (record R27) catches a one-line fault of the read
scheduler that passed every earlier test: with `last_index` taking the ends of the members
at the current and next SQ positions together (`&`) instead of either (`|`), a group of two
payload members never plans its frame switch, and in the case's drain, which holds one
such switch, 4 cycles go without a word.
Groups of two in the earlier cases read at the line's rate, and every drain measured
before ended with three payload members, so with the fault the other eleven runs pass. In
`drain_pair` the latest of three VC-4 members is removed and the two left must drain 136
group words, across a switch, one word a cycle; it runs third in the `gfp` run. The
testbenches of releases 1.0 to 1.3 and of the 115 MHz grade are locked, so the case enters
with ECO 3's testbench patch and runs in the eight ECO 3 and ECO 4 configurations only.
Their lock, design and bench checks pass (Y4 to Y11), the fault fails the `gfp` run in
sign-off's bench check (Y1), and `make drain-pair-fault`, in CI and `make signoff`, shows
the case passing on ECO 3's and ECO 4's copies and failing with the fault (Y2). All eight,
laid again from the committed files (RB2), end in SIGNOFF PASS with the case in whole runs
with `--record` (S33 to S40), every figure and survivor as before.

**Functional ECO 4** (change F18, record R26) fixes the minor fault E43 that every ECO 3
configuration carries: in lock an H4 byte that read MFI1 = 8 in another frame started a
control packet, which then ran on in order against the prediction and counted a CRC
error that the far end never sent. With ECO 4 a packet starts only at an H4 in order, so
the packet that such a byte falls in is dropped without a count. The fix is laid into
ECO 3's routed partition at both periods, and each top is again its start's layout
unchanged, read with the ECO 4 partition. All four ECO 4 configurations end in SIGNOFF
PASS with nothing pending: `vcat_au4_eco4` (S29), `vcat_rx_eco4` (S30),
`vcat_au4_g115_eco4` (S31) and `vcat_rx_g115_eco4` (S32), and every own check passes on
them (X17 to X20, H4). The review of F18 found no fault. No `make signoff` over the
configurations on a clean checkout has been run with ECO 3 or ECO 4, so neither is a
release yet.

Since a member's first H4 is out of order, a packet that begins there is not checked, so
after a reset, a restart or a change of mode a member's first SQ and CTRL come a
multiframe later than with ECO 3 (review case E44). The testbench's cases start their
leading member a frame earlier for it, which changes the line of 32 of the 35 cases.
Left open: the points that the specification leaves open out of lock (E45); the shifted
timed cases were not measured again with the read-loop probe; `mfi_packet` drives two
positions of the errored byte and excludes the one case in 256 in which a false packet's
CRC matches; the top's branch coverage is 95.7% against ECO 3's 95.8%, since one branch
of the read scheduler (line 1020) is no longer reached at 9.71 ns; and the model test of
a small group's alignment MFI does not fail on the model's bad input.

**Functional ECO 3** (change F17, record R24) fixes three serious faults of the
partition's H4 capture that every release up to 1.3 carries, the 115 MHz grade included:
a member in lock took a received H4 value as its MFI, so one errored H4 byte lost frames
(E33) or delivered them twice (E34), and a relock took the MFI2 from before the loss
(E35). With ECO 3 a member's MFI in lock runs on from its prediction and a received
value only counts an MFI error, a loss of lock discards the MFI2, and the second of two
wrong MFI2 captures in a row ends lock, so a member whose H4 stopped for a multiple of
16 frames locks again by itself (E36). The fix is laid into release 1.2's routed
partition and into the grade's, and each top is its start's layout unchanged, read with
the ECO partition. All four ECO 3 configurations end in SIGNOFF PASS with nothing
pending: `vcat_au4_eco3` (S21), `vcat_rx_eco3` (S22), `vcat_au4_g115_eco3` (S23) and
`vcat_rx_g115_eco3` (S24), and every own check passes on them (X12 to X16, H3). Release
1.3 below keeps the three faults. The review of ECO 3's rules leaves the minor cases
E37, E38, E40 and E41 open with their reasons (design review: an errored MFI1 costs its
control packet, two single MFI2 errors in consecutive multiframes end lock, a relock
rests on one capture, and out of lock one errored byte counts two errors). The reference
model and the RTL differ for a control packet completed out of lock while no MFI2 is
held, which no case reaches, and no case drives an outage in lock whose length is not a
multiple of 16 frames.

The design is signed off. **Release 1.3 is commit `087e59d`**: release 1.2 unchanged,
with the 115 MHz speed grade added as a second implementation of both levels. One `make
signoff` on a clean checkout of it, with an empty `HOME` and the release bars, gave
SIGNOFF PASS at all eight configurations (`vcat_au4`, `vcat_rx`, `vcat_au4_eco1`,
`vcat_rx_eco1`, `vcat_au4_eco2`, `vcat_rx_eco2`, `vcat_au4_g115` and `vcat_rx_g115`),
passed every own check, and rebuilt the six earlier layouts as REL12's: the routed DEFs
and netlists byte for byte, the GDS files the same layouts but for their time stamps (run
REL13, 2 hours 59 minutes, `runs/r22_release_1_3.rst`).

**Release 1.2 is commit `29d9f5c`**: release 1.1 with
functional ECO 2 laid into the routed partition of ECO 1 and into the released top.
One `make signoff` on a clean checkout of it, with an empty `HOME` and every sign-off
run held to the release bars (`SIGNOFF_FLAGS=--release`), rebuilt both levels to
GDS, laid ECO 1 and ECO 2 into them, gave SIGNOFF PASS at `vcat_au4`, `vcat_rx`,
`vcat_au4_eco1`, `vcat_rx_eco1`, `vcat_au4_eco2` and `vcat_rx_eco2`, and passed every own
check (run REL12, 134 minutes, `runs/r17_eco2.rst`). Its ECO 2 layouts are byte for byte
those of S15 and S16. Release 1.1
is commit `88798de` (run REL11, `runs/r16_release_1_1.rst`), which changed two things
inside the partition (changes F12 and F13, R15), and release 1.0 is commit `2608e30`
(run REL, `runs/r14_release.rst`). `signoff/pending` is empty.

Release 1.2 fixes the three serious faults that release 1.1 listed (specification,
changes F14 to F16, and section Known faults):

* E18 (partition): after a change of mode the published write count walked from its old
  value, and a start judged on it read words not yet written. The bench case
  `mode_ahead` showed it on release 1.1 (44 group words delivered while the member had
  written 9). The count now restarts with the write count, and the core's copy is
  cleared and held until the jump has settled.
* E20 (top): a member that lags the payload members was never waited for after a core
  reset, so its LCAS add cost a frame. Rule 1 now waits for a locked member once it has
  sent a boundary record in lock, which also fixes the same fault after any loss of lock
  (review case E22).
* E21 (top): a record in the order build's first cycle was left out of the build and
  frames were read without the member. Such a record now discards the build.

The changes were specified first, reviewed against the specification, the interface
and the changes alone (cases E22 to E28) and, for the revised F15, once more (E29 to
E32), and laid into the databases by script: `make eco2-au4 eco2-rx` (R17). The
partition got 351 cells and removed 307, none of the start cells moved, and 1,322 nets
were routed again. The top, the first ECO of its layout, got 281 cells and removed 160
with the 12 `resync` registers, none moved, 1,161 nets routed again, its outline, pins,
partitions, macros, layers and clock tree kept (S15, S16). Seven new or changed bench
cases fail on release 1.1 and pass on ECO 2 (`mode_ahead`, `lcas_lag`, `lag_core`,
`lcas_race`, `lcas_relock`, `lag_reset`; `drain_swap` passes on both), and the read
path model takes the three fixes with the old rules failing (`make eco2-model`). ECO 2
has no known miss (`make known-misses KNOWN_MISS_ECO=2` passes all six of its cases).

These weaknesses are known and listed: the minor review cases E17, E19, E28, E29 and E32
stay open (design review); E23 and E24 have no bench case; the surviving mutants of the
ECO 2 draws are release 1.1's (top 10, 23, 29, 93; partition 106), whose proofs hold on
ECO 2's RTL, and one new one, partition 16, proved invisible to 56 events only under an
assumption that no start comes in a core reset's hold, which is argued and not proved
(`make mutant-proofs-eco2`, added after release 1.2's commit and run as X10); survivors
11 (now 10) and 93 of the top and 106 of the partition are proved invisible only to a
bounded depth, 93 under an assumed wait of 40 core cycles after a core reset that is not
proved; the proof of survivor 29 rests on the frame credit, which is not proved; a group
of one payload member drains at L words in L + 1 cycles and a group wholly in one
partition loses a cycle for each start or stop (specification, section Throughput); the
protocol-model cases R3, L1 and V1 are not reached from the ports; the testbench's
twelve runs take 61 to 77 s against sign-off's advice of 40 s; the driver of the
testbench counts a host word's accepting edge one late in Verilator; sign-off checked no
metal density; after a failed header in PRESYNC the reference model resumes the hunt
after the header that HUNT found, where the RTL, as the specification gives, resumes
after the failed header, and no case drives it. The RTL was frozen at commit `e1bae13`;
every change since stands in the specification's change list (F1 to F17) with its
reason.

**The 115 MHz speed grade** (core clock at 8.70 ns) of release 1.3 is laid, closed and
signed off at both levels:

* The grade is release 1.2's function, with no RTL change of its own, synthesized, placed,
  clock-tree built and routed anew at 8.70 ns on release 1.2's floorplans (outlines, rows,
  pins, macro and partition placement, power grid and layers, each compared with the
  released floorplan), and signed off as `vcat_au4_g115` and `vcat_rx_g115` against the
  locked limits of the grade: the released limits with `clk_core` at 8.70 ns and the load
  as a time per group word, 53.0 to 53.405 ns (`make grade-final`, run G15, record R21).
* Both whole sign-off runs, with `--record`, end in SIGNOFF PASS with nothing pending
  (S17: `vcat_au4_g115`, S18: `vcat_rx_g115`), and so do both again with the release bars
  (S19, S20). The partition keeps +0.213 ns of setup at the
  slow corner, on the read stage from each delay buffer to its capture registers, and the
  top +0.504 ns. The workload runs at 8.70 ns with 53.357 ns a group word and drains one
  word a core cycle.
* The clock structure shares out the 0.7 ns of skew a domain: buffers in front of each
  delay buffer's `B_CLK` bring the capture offset from about 0.45 ns to 0.151 to 0.167 ns
  (bound 0.30 ns), the four partitions' windows start within 0.055 ns of each other once
  their clock pins are balanced on the extracted routes, and the top's own window lies
  inside the domain's. The flat core skew is 0.425 ns and the insertion delay 3.265 ns at
  the slow corner (K1, K3).
* The project's own checks pass on the grade's layouts: flat timing at three corners in
  both modes with the skew allocation, scan shift through all 20 chains, four-state
  reset, the read loop of 7 cycles in all 16 banks at 8.70 ns, the sky130 reference of the
  grade's function and a cycle-identical workload stream on it and on the IHP netlists,
  the remap record (wrappers unchanged from release 1.2) and the hand-off views in
  `build/handoff/g115/` (K2, K3), and the top's flat check holds the read stage to
  +0.10 ns in all 16 banks (K4).
* `make grade-final` on a clean clone rebuilt the grade's synthesis, routed DEFs,
  netlists, views and reports byte for byte as G15's, and its GDS files but for their time
  stamps (RB1), and so did release 1.3's run, whose grade runs end in SIGNOFF PASS with 30
  and 31 checks and whose hand-off views of the grade come from the clean checkout (REL13).

The work before the grade (records R18 to R20) made the flat reports give each path group
by name, held the testbench's full load as a time per word so that it serves any core
period (B1 to B4, V1 to V6), passed the ECO 2 top's DRC with the kit's extra rules (D4),
and tried the grade through global route (G1 to G13).

What the grade leaves open, each listed with its reason:

* The grade's top before ECO 3 (S18, S20, REL13) had no run of the kit's extra DRC rules.
  Its layout with ECO 3's partition passes them (D6, R25); the grade's top with release
  1.2's function was not run with them.

* `make signoff` does not itself compare a rebuilt release with an earlier build. The
  comparison of REL13's six earlier layouts with REL12's was made once after the run, with
  `cmp` and KLayout's layout comparison (R22).
* The placer's own draw of the top (G14) overflowed its global route on one gcell edge at
  partition 0's pin row, an edge row almost wholly inside the partition with free tracks;
  the grade is drawn with placement seed 2.
* The layout constraints of the grade's top cut the paths from the reset synchronizers
  straight into the partitions' reset pins, which need `scan_mode` low and high at once;
  `flow/grade_reset_paths.tcl` shows under each mode's constraints that no such path
  exists, and sign-off's own timing of both modes never had it.
* The testbench at 8.70 ns (locked): `arm_record`'s aim is known only at 9.71 ns (review
  P3), the read-return priority bound widens from 64 to 72 core cycles although a
  register read is core-only (P5), and one branch of the read scheduler
  (`vcat_read_scheduler.sv` line 1020, member entry 11 lowest in the scan sweep) that
  `overflow_realign` reached once at 9.71 ns is not reached at 8.70 ns (V8).
* The grade's mutant survivors are ECO 2's (partition 16 and 106, top 10, 23, 29 and 93),
  with ECO 2's proofs rerun on the grade's copy (X11); their bounds and assumptions are
  those listed above for release 1.2.

Weaknesses found before the grade and left open: `arm_reset`'s window may be a cycle too
wide at 12.0 ns (R19); the release flow, whose later repairs hold nothing on the
synchronizer nets, could meet a buffer between two synchronizer stages, although the six
released layouts were checked clean (R18); the own flat check's register figure still
takes the recovery and removal checks with it, and port paths are printed but not judged
in a flat run (R20).

## Power

Sign-off's power check on the workload at the typical corner, on the routed layouts of
release 1.2 and of the grade (runs P1 to P4 from commit `164a7ca`, `make power-release`,
record R23):

| Level | `power_mw` | Clock | Sequential | Combinational | Macro | Leakage |
|---|---|---|---|---|---|---|
| `vcat_au4_eco2` (release 1.2, P1) | 4.432 | 1.958 | 2.191 | 0.266 | 0.017 | 0.007 |
| `vcat_rx_eco2` (release 1.2, P2) | 39.454 | 8.800 | 11.604 | 1.243 | 17.808 | 0.014 |
| `vcat_au4_g115` (grade, P3) | 4.595 | 2.004 | 2.353 | 0.221 | 0.017 | 0.007 |
| `vcat_rx_g115` (grade, P4) | 41.000 | 8.664 | 12.747 | 1.132 | 18.457 | 0.013 |

Figures are in mW. The top's macro class holds its four partitions, each at its own
run's figure, and the two FIFO macros. Nearly all of the power is clock: 2,493 of the
top's 10,138 flip-flops and 541 of the partition's 3,021 are clocked every cycle and
draw 10.5 and 2.1 mW, nearly all of it in their clock pins, and the ungated clock trees
draw 8.2 and 1.8 mW (`make power-breakdown`). The activity comes from a run without cell
delays, so glitch power is left out and every figure is an estimate.

A low-power implementation, `vcat_au4_lp` and `vcat_rx_lp`, is planned and not yet
built. Its first step, R23, measured release 1.2 by unit and class and tried the levers.
One lever pays: clock gates in the top's RTL on its every-cycle registers
(`lp/rtl.patch`). A routed trial at 9.71 ns on release 1.2's floorplans (`make
power-trial`, runs T14, S_t8_au4 and S_t14_rx) drew 28.444 mW at the top and 4.352 mW a
partition, with every sign-off timing, power and IR check passing. The proposed goals
are 30.0 mW and 4.40 mW. The trial also passes the scan shift through every chain, the
four-state reset, flat timing at three corners (insertion delay 3.360 ns, skew 0.570 ns)
and sign-off's gate-level, equivalence, RTL-match, structure and crossing checks. Its
top passes DRC; its LVS fails one item, since the trial partition inside it has no
sign-off run of its own. It is not a release: its top mutant score is 26 of 30, one
below release 1.2's, and its netlist match was not run.

## Targets and results

Figures name the run that made them. `S5` and `S6` are the whole sign-off runs of the
partition and the top (`signoff run`, with `--record`) on the layouts built from
commit `b75c672` (`make final-au4 final-rx`) with the testbench of commit `32bd210`;
`F2` is the flow's own routed reports and the project's checks (`make checks
read-loop targets-au4 targets-rx sky130-synth remap netlist-match handoff`) on the
same layouts; `A1` is the strict antenna run; `REL` is the release run of `make
signoff` on a clean checkout (`runs/r14_release.rst`). `R07` to `R13` are the records
in `runs/`. `D1` is the top's DRC with the kit's extra rules on the released layout
(`signoff/vcat_rx_drc.toml`, commit `bfd5968`), `T1` the flat timing at the typical corner
on the released layouts (commit `26d9860`), `S9` and `S10` the whole sign-off runs of the ECO 1 configurations on the ECO build of
commit `a78a851` (changes F12 and F13), `S11` and `S12` the same on the testbench of
commit `cb8d766`, `X6` the own checks on its netlists (`make
checks-eco1`), `H2` its hand-off views (`make handoff`, commit `2c6831f`), and `D2` and
`D3` the top's extra-rule DRC on the ECO tops (`runs/r15_eco1.rst`; S7 and S8 were the
first ECO build, with F12 alone). `S13` is the whole run of `vcat_rx_eco1` with its
frozen check started from the released netlist (commit `ef24d38`), `S14` a whole run of
`vcat_au4_eco1` with the new testbench, `MD1` the protocol models on the patched copy,
`X7` the mutant proofs (`X10` those of ECO 2's survivors, commit `60571c4`), and `REL11` the release run of release 1.1 on a clean checkout of
commit `88798de` (`runs/r16_release_1_1.rst`). `S15` and `S16` are the whole runs of
`vcat_au4_eco2` and `vcat_rx_eco2` with `--record` on commit `e8cf7d3`, `X8` the protocol
models on ECO 2's copy (`make eco2-model`, commit `e8cf7d3`), and `REL12` the release run of release 1.2 on a clean checkout of
commit `29d9f5c` (`runs/r17_eco2.rst`). After release 1.2, `F3` to `F8` are the flat
timing by path group on the three released tops (script of commit `a1314ca`, check of
commit `9469fd0`, `runs/r20_flat_timing.rst`), `B1` to `B4` the testbench at other core
periods and `V1` to `V6` sign-off's lock, design, bench, coverage and mutant checks of the
six configurations with the changed testbench (commit `0dbdcf1`,
`runs/r19_bench_period.rst`), `D4` the ECO 2 top's extra-rule DRC (`runs/r17_eco2.rst`),
and `G1` to `G13` the trial of the 115 MHz grade (commits `1bce801`, `e7f497b` and
`3138bba`, `runs/r18_grade_trial.rst`), and `REL13` the release run of release 1.3 on a clean
checkout of commit `087e59d` (`runs/r22_release_1_3.rst`). `L1` and `L2` are ECO 3's
layouts at 9.71 and 8.70 ns (`make eco3`, commits `a7c30ef` and `38ac607`), `S21` to `S24`
the whole sign-off runs of its four configurations with `--record`, `X12` to `X16` and `H3`
its own checks, mutant proofs, known misses and hand-off views (`runs/r24_eco3.rst`), and
`D6` the grade top's extra-rule DRC with ECO 3's partition (`runs/r25_grade_drc.rst`; D5
was a first try that ran out of memory). `L3` and `L4` are ECO 4's layouts at 9.71 and
8.70 ns (`make eco4`, commit `b9047af`), `S25` to `S28` the whole sign-off runs of its four
configurations with `--record` on the testbench of commit `da31fc9`, `S29` to `S32` the
same on the testbench of commit `994ce43`, and `X17` to `X20` and `H4` its known miss,
mutant proofs, own checks and hand-off views, and `C20` the CI run (`runs/r26_eco4.rst`). `Y1`
to `Y11` are the runs of testbench case `drain_pair` (commits `20307b4` and `97540c6`),
`RB2` the layouts built again from commit `249c6db`, and `S33` to `S40` the whole
sign-off runs of ECO 4's and ECO 3's configurations on them, and `C21` the CI run
(`runs/r27_drain_pair.rst`). The rows above the ECO rows describe
release 1.0. REL on commit `2608e30` reproduced the S5 and S6 figures exactly, and its
rebuilt top is byte for byte the layout of S6. Slow is 1.08 V and 125 C, fast 1.32 V and
-40 C, with 5% OCV.

| Target (the specification's) | Required | Measured | Run | Met |
|---|---|---|---|---|
| Core clock, partition setup, slow | >= 0 at 9.71 ns | +1.455 ns | S5 | yes |
| Hold, partition, fast | >= 0 | +0.087 ns | S5 | yes |
| Core clock, top setup, slow | >= 0 at 9.71 ns | +0.393 ns | S6 | yes |
| Hold, top, fast | >= 0 | +0.089 ns | S6 | yes |
| Shift mode at 25 MHz, setup slow / hold fast (partition, top) | >= 0 | +25.776 / +0.088 ns, +25.762 / +0.089 ns | S5, S6 | yes |
| Line clock setup, slow (partition / top) | >= 0 at 12.86 ns | +4.275 / +3.531 ns | F2 | yes |
| Flat setup / hold, slow corner, func and shift, worst over every path | >= 0 | +0.313 / +0.210 ns, +25.788 / +0.210 ns; register to register in func +0.601 / +0.284 ns (core), +4.275 / +0.210 ns (line) | F2, F3 | yes |
| Flat setup / hold, fast corner, func and shift, worst over every path | >= 0 | +3.119 / +0.087 ns, +28.208 / +0.087 ns; register to register in func +5.544 / +0.089 ns (core), +9.246 / +0.087 ns (line) | F2, F3 | yes |
| Insertion delay, flat through the hierarchy | <= 5.1 ns | 3.485 ns core, 3.420 ns line (slow); 1.530 and 1.470 ns (fast) | F2 | yes |
| Skew per domain, flat, registers and macro clock pins | <= 0.7 ns | 0.535 ns core, 0.380 ns line (slow); 0.275 and 0.155 ns (fast) | F2 | yes |
| Read request to returned data | <= 7 core cycles | 7 in each of the 16 banks, in the workload and the drain; the loop's worst stage keeps +1.455 ns (macro to capture, slow, flat) | F2 (`make read-loop`), R13 | yes |
| Throughput at full STM-4 load | <= 5.5 core cycles a word | 5.495 (10,995 cycles for 2,001 words) | S6 (`test=workload`) | yes |
| Drain after a membership change | one word a cycle | 1.000 (398 cycles for 398 words) | S6 (`test=workload`) | yes |
| Differential delay | 0.85 ms | 3,978 words (0.85 ms at VC-4 rate) aligned, 4,060 refused | S6 (`test=delay`) | yes |
| Static IR drop, partition / top | <= 1.5% each | 0.042% / 0.051% | S5, S6 | yes |
| Starting utilization, partition | 52% | 51.9% | R07, F2 (`make targets-au4`) | yes |
| Outline, partition (1.6:1) | <= 1,690,000 um2 | 1,682,780 um2, 1,025.76 x 1,640.52 um | S5 | yes |
| Outline, top (2:1) | <= 9,080,000 um2 | 9,051,575 um2, 4,253.28 x 2,128.14 um | S6 | yes |
| Channels between partitions | <= 30 um | 29.76 um | F2 (`make targets-rx`) | yes |
| Cells, partition (planned 15,000) | ceiling 30,000 | 15,336 synthesized, 9 counters a member | S5 | yes |
| Cells, top's own logic (planned 35,000 by unit) | ceiling 28,000, sign-off's size bar 1.5 times | 34,147 synthesized | S6 | yes |
| DRC and LVS, partition / top | clean | 0 / 0 markers, LVS clean / clean | S5, S6 | yes |
| Antennas, kit's deck made strict at the diode rule, top's merged GDS | no marker (ratio up to 220 may stand) | 0 markers | A1 | yes |
| Mutants, partition | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | S5 | yes |
| Mutants, top | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | S6 | yes |
| Coverage, lines and branches | 90% | 100% and 93.0% (partition), 99.1% and 95.6% (top) | S5, S6 | yes |
| Scan shift through every chain | passes | 20 chains, 22,186 flops | F2 | yes |
| Four-state: no control output unknown after reset | passes | passes | F2 | yes |
| Remap record | every sky130 SRAM and clock cell listed | 478 wrapper instances paired, `doc/remap.rst` | F2, R10 | yes |
| sky130 reference synthesis | both levels | 12,115 and 28,534 cells (estimates, typical-only SRAM models) | F2, R10 | yes |
| Netlist match on the workload | cycle-identical output stream | 23,160 core cycles identical | F2, R10 | yes |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | all written, with manifests | F2 (`make handoff`) | yes |
| Flat setup / hold, typical corner, func, worst over every path | >= 0 | +2.185 / +0.136 ns; register to register +3.940 / +0.179 ns (core), +7.501 / +0.137 ns (line) | T1, F3 | yes |
| DRC with the kit's extra rules, top | clean | 0 markers counted | D1 | yes |
| DRC with the kit's extra rules, ECO top | clean | 0 markers counted | D3 | yes |
| DRC with the kit's extra rules, ECO 2 top | clean | 0 markers counted (6 raw M5.d pads inside the partitions, six of D1's seven) | D4 | yes |
| ECO 1, partition: cells added / removed / moved, nets routed again | <= 300 / 200 / 0, <= 1,000 | 273 / 172 / 0, 918 | S9, REL11 | yes |
| ECO 1, partition setup / hold | >= 0.5 / 0.05 ns | +0.966 / +0.088 ns | S9, REL11 | yes |
| ECO 1, partition sign-off | SIGNOFF PASS | SIGNOFF PASS | S9, S11, S14, REL11 | yes |
| ECO 1, W6 and E1 cases fail on the old RTL and pass | both | both (`overflow_realign`, `reset_line` second case) | R15, S9 | yes |
| ECO 1, scan shift, four-state and flat timing at three corners | pass | pass; 22,222 flops on 20 chains, flat slow setup / hold +0.311 / +0.223 ns over every path, register to register +0.601 / +0.284 ns (core), +0.964 / +0.223 ns (line) | X6, F4 | yes |
| ECO 1, top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks in S13 and 32 in REL11: frozen from the released netlist (ports, netlist, logic and clock tree unchanged; 0 cells added, removed, resized), setup +0.393 ns, hold +0.089 ns | S13, REL11 | yes |
| ECO 1, top: cells moved, nets routed again | 0, 0 | 0, 0: DEF, netlist and synthesis byte for byte the released ones | REL11 (`make eco1-rx`) | yes |
| Release 1.1: one `make signoff --release` on a clean checkout | SIGNOFF PASS at four configurations, every own check passes | SIGNOFF PASS at `vcat_au4` (30 checks), `vcat_rx` (31), `vcat_au4_eco1` (31) and `vcat_rx_eco1` (32); own checks: see R16 | REL11 | yes |
| Mutants, ECO partition / ECO top (release draws) | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 (survivor 106); 26 of 30 and 19 of 20 (survivors 0, 11, 23, 29 and 93) | REL11 | yes |
| Serious review cases: a test or a model check each | every one | W4, E2, E8 to E11: bench cases; E3, E8, E10, E15 also in the arm handshake model; W5 drain 114 cycles for 114 words | R16, MD1 | yes |
| Survivors of the draws: a better test or a shown reason | every one | 92, 99, 108, 109, 27 caught by new cases; 23 and 29 proved; 11, 93, 106 proved to a bounded depth (93 under an unproved wait); 0 shows fault E20 | R16, X7 | yes |
| Known faults found by that work | none open | E18, E20, E21 open in release 1.1, fixed by ECO 2 (rows below) | R16, R17 | yes, in 1.2 |
| ECO 1, hand-off views | both levels beside 1.0's | written, with manifests | H2, REL11 | yes |
| ECO 2, partition: cells added / removed / moved, nets routed again | <= 700 / 400 / 0, <= 2,500 | 351 / 307 / 0, 1,322 | S15 | yes |
| ECO 2, partition setup / hold | >= 0.5 / 0.05 ns | +0.916 / +0.088 ns | S15 | yes |
| ECO 2, top: cells added / removed / moved, nets routed again | <= 300 / 200 / 0, <= 1,200 | 281 / 160 / 0, 1,161 | S16 | yes |
| ECO 2, top setup / hold | >= 0.3 / 0.05 ns | +0.387 / +0.088 ns | S16 | yes |
| ECO 2, frozen: partition outline, pins, ports, clock tree, placement; top also partitions, macros and layers | unchanged but the listed ECO cells | 0 changes at both levels | S15, S16 | yes |
| ECO 2, sign-off of both levels | SIGNOFF PASS | SIGNOFF PASS, 30 and 31 checks (31 and 32 in REL12, with the record check) | S15, S16, REL12 | yes |
| ECO 2, E18, E20, E21 (and E22): a case that fails on release 1.1 and passes | each | `mode_ahead`; `lcas_lag`, `lag_core`; `lcas_race`; `lcas_relock`, `lag_reset` | R17 | yes |
| ECO 2, protocol models on the patched copy, old rules failing | pass, and fail with the old rules | 7 runs pass; old rules 7 to 10 fail | X8 | yes |
| ECO 2, mutants, partition / top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (survivors 16, 106); 27 of 30, 19 of 20 (survivors 10, 23, 29, 93) | S15, S16 | yes |
| ECO 2, survivors: a better test or a shown reason | every one | release 1.1's proofs of 10 (its 11), 23, 29, 93 and 106 rerun on ECO 2's RTL, 106 with `resent`; 16 proved to 56 events under an argued start assumption | X10 (`make mutant-proofs-eco2`), R17 | yes, bounded |
| ECO 2, load / drain | <= 5.5 / 1.0 cycles a word | 5.495 / 1.000 | S16 | yes |
| ECO 2, flat timing at three corners and both modes | pass | pass; slow setup / hold +0.304 / +0.223 ns over every path, register to register +0.453 / +0.286 ns (core), +0.914 / +0.223 ns (line); insertion delay 3.495 ns, skew 0.535 ns (core, slow) | F5, F8 | yes |
| Load at a core period of 8.70 ns (ECO 2's RTL, for the faster grade) | <= 53.405 ns a word | 53.352 ns (12,271 cycles of 8.70 ns for 2,001 words); drain 1.000 | B1 | yes |
| Testbench at 8.70, 9.71 and 12.0 ns on ECO 2's RTL | 12 of 12 runs pass, no check weaker at 9.71 ns | 12 of 12 at each; at 9.71 ns every FIGURE and check line as before | B1 to B4 | yes |
| Bench, coverage and mutants of all six configurations with the changed testbench | pass | pass, REL12's figures and survivors | V1 to V6 | yes |
| Trial at 8.70 ns (115 MHz grade), flat at global route, slow | no endpoint short, no overflow, skew <= 0.7 ns | no overflow; read stage +0.524 to +0.535 ns; deframer CRC short by 0.020 and 0.066 ns on two draws; skew 0.580 to 0.700 ns; one draw of three closes (three draws) | G10 | no (trial, not a target of release 1.2) |
| Release 1.2: one `make signoff --release` on a clean checkout | SIGNOFF PASS at six configurations, every own check passes | SIGNOFF PASS at `vcat_au4` (30), `vcat_rx` (31), `vcat_au4_eco1` (31), `vcat_rx_eco1` (32), `vcat_au4_eco2` (31), `vcat_rx_eco2` (32); own checks: see R17 | REL12 | yes |
| ECO 3, partition: cells added / removed / moved, nets routed again | <= 700 / 400 / 0, <= 2,500 | 351 / 178 / 0, 919 | S21 | yes |
| ECO 3, partition setup / hold | >= 0.5 / 0.05 ns | +0.909 / +0.088 ns | S21 | yes |
| ECO 3, top: cells added / removed / resized; DEF, netlist and parasitics | 0 / 0 / 0; ECO 2's | 0 / 0 / 0; byte for byte ECO 2's | S22, L1 | yes |
| ECO 3, top setup / hold | >= 0.3 / 0.05 ns | +0.387 / +0.088 ns | S22 | yes |
| ECO 3, sign-off of both levels | SIGNOFF PASS | SIGNOFF PASS, 30 and 31 checks, with `--record` | S21, S22 | yes |
| ECO 3, E33 to E36: a case that fails on release 1.2 and passes | each | `mfi_error`, `mfi_zero`, `mfi_relock`, `mfi_silence`: each fails as listed without the RTL patch and passes with it | X16 | yes |
| ECO 3, mutants, partition / top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (survivors 16, 105); 27 of 30, 19 of 20 (survivors 10, 23, 29, 93): ECO 2's | S21, S22 | yes |
| ECO 3, survivors: a better test or a shown reason | every one | ECO 2's proofs pass on ECO 3's RTL (105 is ECO 2's 106) | X14 | yes, bounded |
| ECO 3, coverage, lines and branches | 90% | 100% and 93.4% (partition), 99.2% and 95.8% (top) | S21, S22 | yes |
| ECO 3, load / drain | <= 5.5 / 1.0 cycles a word | 5.495 / 1.000 | S22 | yes |
| ECO 3, scan shift, four-state, flat timing at three corners | pass | pass; 22,246 flops on 20 chains; flat slow setup / hold +0.304 / +0.223 ns over every path, register to register +0.453 / +0.286 ns (core), +0.906 / +0.223 ns (line); insertion delay 3.495 ns, skew 0.535 ns (core, slow) | X12 | yes |
| ECO 3, read loop, sky130 reference, netlist match, remap record | pass | 7 cycles in each of the 16 banks; 23,160 core cycles identical; wrappers release 1.2's, 478 instances paired | X13 | yes |
| ECO 3, hand-off views | both levels | written, with manifests, in `build/handoff/eco3/` | H3 | yes |
| ECO 4, partition: cells added / removed / moved, nets routed again | <= 100 / 100 / 0, <= 500 | 22 / 11 / 0, 114 | S29 | yes |
| ECO 4, partition setup / hold | >= 0.5 / 0.05 ns | +0.908 / +0.088 ns | S29 | yes |
| ECO 4, top: cells added / removed / resized; DEF, netlist and parasitics | 0 / 0 / 0; ECO 2's | 0 / 0 / 0; byte for byte ECO 2's | S30, L3 | yes |
| ECO 4, top setup / hold | >= 0.3 / 0.05 ns | +0.387 / +0.088 ns | S30 | yes |
| ECO 4, sign-off of both levels | SIGNOFF PASS | SIGNOFF PASS, 30 and 31 checks, with `--record` | S29, S30 | yes |
| ECO 4, E43: a case that fails on ECO 3 and passes | the case | `mfi_packet` fails as listed without the RTL patch and passes with it | X17 | yes |
| ECO 4, mutants, partition / top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (survivors 16, 105); 27 of 30, 19 of 20 (survivors 10, 23, 29, 93): ECO 3's | S29, S30 | yes |
| ECO 4, survivors: a better test or a shown reason | every one | ECO 2's proofs pass on ECO 4's RTL | X18 | yes, bounded |
| ECO 4, coverage, lines and branches | 90% | 100% and 93.4% (partition), 99.2% and 95.7% (top) | S29, S30 | yes |
| ECO 4, load / drain | <= 5.5 / 1.0 cycles a word | 5.495 / 1.000 | S30 | yes |
| ECO 4, scan shift, four-state, flat timing at three corners | pass | pass; 22,246 flops on 20 chains; flat slow setup / hold +0.303 / +0.223 ns over every path, register to register +0.453 / +0.286 ns (core), +0.906 / +0.223 ns (line); insertion delay 3.495 ns, skew 0.535 ns (core, slow) | X19 | yes |
| ECO 4, read loop, sky130 reference, netlist match, remap record | pass | 7 cycles in each of the 16 banks; 23,223 core cycles identical; wrappers release 1.2's, 478 instances paired | X19 | yes |
| ECO 4, hand-off views | both levels | written, with manifests, in `build/handoff/eco4/` | H4 | yes |
| Drain of a group of two payload members across its frame switch (ECO 3, ECO 4) | one word a cycle | 132 cycles for 132 words at 9.71 ns, 132 and 133 for as many at 8.70 ns, in all eight configurations' bench checks | Y4 to Y11 | yes |
| ECO 4 and ECO 3, sign-off of all eight configurations with case `drain_pair` | SIGNOFF PASS | SIGNOFF PASS, 30 and 31 checks, figures and survivors of S29 to S32 and S21 to S24 | S33 to S40 | yes |
| Read scheduler fault in `last_index` (`&` for `|`): a test that fails on it | a failing test | `gfp` run fails, `drain_pair` 136 cycles for 132 words (ECO 4); fails on ECO 3's copy too; not in the locked testbenches of releases 1.0 to 1.3 and the grade | Y1, Y2 | yes, from ECO 3 |

### The 115 MHz grade

The grade's figures come from its layouts of run G15 (`make grade-final`, commit
`ae2a1f3`), read by the flow's routed reports (G15), sign-off's whole runs with `--record`
(S17, S18, on the configurations of commit `ae2a1f3`), sign-off's lock, design, bench,
coverage and mutant checks at 8.70 ns (V7, V8), the project's own checks (K1 to K3, commits
`ae2a1f3`, `eac6d4e` and `6ccbed1`), ECO 2's mutant proofs on the grade's copy (X11) and a
rebuild on a clean clone (RB1), all in
`runs/r21_grade.rst`, and from release 1.3's run REL13 on a clean checkout of commit
`087e59d` (`runs/r22_release_1_3.rst`), which rebuilt the same layouts and gave the same
figures. The rows of ECO 3 on the grade come from record R24 (L2, S23, S24, X15), and those
of ECO 4 from record R26 (L4, S31, S32, X20). The
slow corner is 1.08 V and 125 C, the fast 1.32 V and -40 C, with 5% OCV.

| Target (the specification's) | Required | Measured | Run | Met |
|---|---|---|---|---|
| Core clock at 8.70 ns, partition setup, slow / hold, fast | >= 0 | +0.213 / +0.102 ns | S17 | yes |
| Core clock at 8.70 ns, top setup, slow / hold, fast | >= 0 | +0.504 / +0.075 ns | S18 | yes |
| Read stage, delay buffer to capture, slow, derated access | >= +0.10 ns | +0.212 to +0.237 ns in the four banks; +0.212 ns flat over all 16 | G15, S17, K4 | yes |
| Capture offset, each of the 16 delay buffers, flat | <= 0.30 ns | 0.151 to 0.167 ns (slow) | K1 | yes |
| Partitions' windows, flat, starts / ends | within 0.10 ns | 0.055 / 0.060 ns core, 0.060 / 0.065 ns line (slow) | K1, K3 | yes |
| Top's own window inside the domain's | inside | 2.895 to 3.265 ns in 2.840 to 3.540 ns (core, slow) | K1 | yes |
| Packer registers after the CRC registers | <= 0.15 ns | 0.000 ns (slow), 0.010 ns (typical, fast) | K3 | yes |
| Insertion delay, flat through the hierarchy | <= 5.1 ns | 3.265 ns core, 3.210 ns line (slow) | K1 | yes |
| Skew per domain, flat | <= 0.7 ns | 0.425 ns core, 0.450 ns line (slow); 0.200 and 0.230 ns (fast) | K1 | yes |
| Flat setup / hold, slow, func, worst over every path | >= 0 | +0.212 / +0.208 ns | K1 | yes |
| Load at full STM-4 load | 53.0 to 53.405 ns a word | 53.357 ns (12,272 cycles of 8.70 ns for 2,001 words) | V8, S18 | yes |
| Drain after a membership change | one word a cycle | 1.000 (368 cycles for 368 words) | V8, S18 | yes |
| Read request to returned data | <= 7 core cycles | 7 in each of the 16 banks at 8.70 ns | K2 | yes |
| Starting utilization, partition, at the released outline | 52% | 52.4% | K3 (`make grade-targets`) | yes |
| Floorplans, pins and layers of release 1.2 | the same | outline, rows, pins, macros and grid the same at both levels | G15 | yes |
| Static IR drop, partition / top | <= 1.5% each | 0.032% / 0.070% | S17, S18 | yes |
| DRC and LVS, partition / top | clean | clean / clean; the partition with the kit's extra rules (862 rules), the top without them (590 rules, as every sign-off run of a top over 10,000 cells) | S17, S18 | yes |
| DRC with the kit's extra rules, top (with ECO 3's partition) | clean | 0 markers counted, 862 rules (5 raw M5.d pads and 8 raw M2.a and M2.b edge pairs inside the partitions, which their own run S23 passes) | D6 | yes |
| Coverage, lines and branches | 90% | 100% and 93.4% (partition), 99.2% and 95.7% (top) | S17, V8 | yes |
| Mutants, partition / top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 / 27 of 30, 19 of 20, ECO 2's survivors | S17, V8 | yes |
| Scan shift, four-state after reset | pass | 20 chains, 22,222 flops; every control output known | K2 | yes |
| Netlist match on the workload at 8.70 ns, sky130 reference of the grade's function | cycle-identical | 25,846 core cycles identical | K2 | yes |
| Remap record | every sky130 SRAM and clock cell listed | wrappers unchanged from release 1.2, 478 instances paired | K2 | yes |
| Hand-off views of both grade levels | GDS, LEF, Liberty, netlist, SPEF, SDC | written, with manifests, in `build/handoff/g115/`; again from a clean checkout | K2, REL13 | yes |
| Sign-off of both grade levels | SIGNOFF PASS, nothing pending | SIGNOFF PASS at `vcat_au4_g115` (29 checks) and `vcat_rx_g115` (30); with the release bars 30 and 31 | S17, S18, S19, S20, REL13 | yes |
| Release 1.3: one `make signoff --release` on a clean checkout | SIGNOFF PASS at eight configurations, every own check passes, six layouts byte for byte REL12's | SIGNOFF PASS at `vcat_au4` (30), `vcat_rx` (31), `vcat_au4_eco1` (31), `vcat_rx_eco1` (32), `vcat_au4_eco2` (31), `vcat_rx_eco2` (32), `vcat_au4_g115` (30), `vcat_rx_g115` (31); every own check passed; DEFs and netlists of the six byte for byte REL12's, GDS the same layouts | REL13 | yes |
| ECO 3 on the grade, partition: cells added / removed / moved, nets routed again | <= 700 / 400 / 0, <= 2,500 | 348 / 191 / 0, 963 | S23 | yes |
| ECO 3 on the grade, partition setup, slow / hold, fast | >= 0.15 / 0.05 ns | +0.213 / +0.102 ns | S23 | yes |
| ECO 3 on the grade, top: cells added / removed / resized; DEF, netlist and parasitics | 0 / 0 / 0; the grade's | 0 / 0 / 0; byte for byte the grade's | S24, L2 | yes |
| ECO 3 on the grade, top setup, slow / hold, fast | >= 0.3 / 0.05 ns | +0.504 / +0.075 ns | S24 | yes |
| ECO 3 on the grade, load / drain | 53.0 to 53.405 ns a word / 1.0 | 53.357 ns / 1.000 | S24 | yes |
| ECO 3 on the grade, sign-off of both levels | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 30 and 31 checks, with `--record` | S23, S24 | yes |
| ECO 3 on the grade, own checks | all of the grade's | pass: capture offsets 0.146 to 0.166 ns, skew 0.425 ns core, insertion delay 3.265 ns, flat +0.212 / +0.208 ns, read loop 7 cycles at 8.70 ns, 25,846 cycles identical, hand-off views in `build/handoff/eco3/g115/` | X15 | yes |
| ECO 4 on the grade, partition: cells added / removed / moved, nets routed again | <= 100 / 100 / 0, <= 500 | 15 / 14 / 0, 96 | S31 | yes |
| ECO 4 on the grade, partition setup, slow / hold, fast | >= 0.15 / 0.05 ns | +0.213 / +0.102 ns | S31 | yes |
| ECO 4 on the grade, top: cells added / removed / resized; DEF, netlist and parasitics | 0 / 0 / 0; the grade's | 0 / 0 / 0; byte for byte the grade's | S32, L4 | yes |
| ECO 4 on the grade, top setup, slow / hold, fast | >= 0.3 / 0.05 ns | +0.504 / +0.075 ns | S32 | yes |
| ECO 4 on the grade, load / drain | 53.0 to 53.405 ns a word / 1.0 | 53.332 ns (12,438 cycles for 2,029 words) / 1.000 | S32 | yes |
| ECO 4 on the grade, sign-off of both levels | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 30 and 31 checks, with `--record` | S31, S32 | yes |
| ECO 4 on the grade, own checks | all of the grade's | pass: capture offsets 0.146 to 0.166 ns, skew 0.425 ns core, insertion delay 3.265 ns, flat +0.212 / +0.208 ns, read loop 7 cycles at 8.70 ns, 25,917 cycles identical, hand-off views in `build/handoff/eco4/g115/` | X20 | yes |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/ihp.f` and `rtl/sky130.f` pick the memory, clock-gate and synchronizer wrappers of each kit |
| `tb/`, `tests/cases/` | self-checking testbench, the read-loop probe, and the vectors that the reference model writes |
| `model/` | Python reference model and vector generator; `model/murphi/` the protocol models of release 1.0 (the patch in `eco/eco1/` adds the arm handshake's) |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the layout and view modes) |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, repair, extraction, GDS, hand-off and picture scripts |
| `checks/` | the project's own checks: scan shift, four-state reset, flat timing, remap record, netlist match, mutant proofs (`checks/mutants/`) |
| `eco/` | functional ECOs 1 to 4: the RTL and testbench patches and the make includes that apply them to copies |
| `grade/` | the 115 MHz grade's copy of the function, made by make from ECO 2's copy, and its design descriptions at 8.70 ns |
| `lp/` | the power trial: its RTL patch after ECO 2's, the make include that applies it to a copy, the lever trials' settings, the trial's sign-off configurations and the power measurement targets |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, remap record, review table and protocol models |
| `runs/` | the run table and the record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and which tool runs each step |

## Running it

The test command, which `.ci/run` calls on a clean checkout, is:

    make ci

It runs three streams side by side: the sign-off command's lock, design, bench,
coverage and mutant checks of each level, and the layout stream, which takes the
partition through placement with its stage checks and equivalence, places the top on
the placed partition's views, runs the sign-off command's early checks of both placed
levels, the floorplan and scan target checks and the read-loop probe. It first applies
the ECO patches to copies, and the partition's and the layout stream then run the lock,
design and bench checks of ECO 1's and ECO 2's configurations at 9.71 ns and of the
grade's at 8.70 ns, a fourth stream those of ECO 4 at both periods, and the layout stream
the mutant proofs but their three longest runs. ECO 4's copy holds ECO 3's patches and
runs its cases, so ECO 3's configurations are left to `make signoff`. The fourth stream
also runs `make drain-pair-fault`, on copies built before the streams. On a clean clone
with an empty `HOME` it took 22 minutes 42 seconds on this machine's 15 cores (run C21 on
commit `e5a0ff9`, `runs/r27_drain_pair.rst`), over the aim of 20 minutes; on the earlier
machine, whose bench runs took about half as long, it took 16 minutes 43 seconds (C20). ECO 2's mutant proofs are not in CI.

`make signoff` rebuilds both levels from RTL to GDS, lays ECO 1 into the released
partition (`make eco1-au4 eco1-rx`) and ECO 2 into ECO 1's partition and the released
top (`make eco2-au4 eco2-rx`), builds the 115 MHz grade (`make grade-final`), runs
`signoff run` at the partition, the top, the four configurations of ECO 1 and ECO 2, the
two grade configurations and the four each of ECO 3 and ECO 4, one at a time, and the project's own checks on release 1.0, on ECO 1
(`make checks-eco1`), on ECO 2 (`make checks-eco2`) and on the grade (`make
checks-g115-all`): scan shift, four-state
reset, flat timing in every mode and corner (insertion delay, skew and the read loop's
stages), the read-loop probe, the floorplan and scan targets, the sky130 reference
synthesis, the remap record, the netlist match and the hand-off views (`make
handoff`, into `build/handoff/`, with the ECO levels' views in `build/handoff/eco1/` and
`build/handoff/eco2/`)
and the mutant proofs (`make mutant-proofs`, and since commit `60571c4`
`make mutant-proofs-eco2`). It fails unless every verdict is SIGNOFF
PASS and every check passes. The top's DRC with the kit's extra rules runs as `signoff
run signoff/vcat_rx_drc.toml --only drc` (`-D build=build/eco3/g115` for the grade's top
with ECO 3), after the partition's own sign-off run has passed, so that the partitions
are black boxes (about 50 minutes with four parts at a time; checked flat, each part takes
up to 20 GB). `make antenna-strict-rx`
runs the kit's antenna deck made strict at the diode rule on the top's merged GDS (about
20 minutes on one core), `make model` the protocol models of release 1.0 and `make
eco1-model` all five on the patched copy (outside CI; they need the Debian package
rumur, and `read_path` needs two cores or `MODEL_TIME_LIMIT=900`). `make eco2-model` runs all seven models on ECO 2's copy. `make known-misses`
runs the testbench cases that release 1.1 is known to fail (`lcas_lag` and `lcas_race`),
and fails while they fail as listed; `make known-misses KNOWN_MISS_ECO=2` runs ECO 2's six
cases of the faults that it fixes, which pass.

`make grade-final` builds the 115 MHz grade at both levels, from synthesis at 8.70 ns on
release 1.2's floorplans to GDS, routed reports at every corner and mode and the
partition's views, into `build/grade/` (about fifteen minutes on eight cores once the
released floorplans exist), and `make checks-g115-all` runs the project's own checks on it
and writes its hand-off views into `build/handoff/g115/`. `make grade-src` makes the
grade's copy of the function and its design descriptions, which the grade's sign-off
configurations `signoff/vcat_au4_g115.toml` and `signoff/vcat_rx_g115.toml` read, and
`make mutant-proofs-grade` runs ECO 2's mutant proofs on it. `make signoff` includes all
of these. `make grade` still runs the trial's report at global route, with
`GRADE_CORE_PERIOD`, `GRADE_SEED` and `GRADE` for another period, draw or folder, and
`make grade-congestion`, `grade-release` and `grade-calibration` the trial's other reports
(record R18).

`make power-release` runs sign-off's power check on release 1.2's and the grade's routed
levels into `build/power/`, and `make power-breakdown` splits those runs by unit and class
and writes the clock-gating tables. `make power-cts` and `make power-final` lay a power
trial at 9.71 ns on release 1.2's floorplans into `build/power/trial` (`POWER_TRIAL` for
another folder, `POWER_LIST`, `POWER_AU4_SETTINGS`, `POWER_RX_SETTINGS` and the gating
options for its levers), `make power-trial` lays the routed trial with the patch of `lp/`,
and `make power-trial-signoff` runs sign-off's timing, power and IR checks on it. `make
power-estimate` runs the workload on a stage's netlist and reports the flow's power
estimate (`POWER_DB`, `POWER_LEVEL`, `POWER_TOOL=openroad`). Make calls that reach ECO 2's
copy of the sources must run one at a time. Record R23 gives the figures.

`make eco3` lays functional ECO 3 into release 1.2's routed partition and into the
grade's, and copies both tops with the ECO partitions' views and GDS, into
`build/eco3/vcat_au4/`, `build/eco3/vcat_rx/` and `build/eco3/g115/` (about ten minutes
on twelve cores once the starts exist). `make checks-eco3` and `make port-eco3` run the
own checks of release 1.2's ECO 3 levels (scan shift, four-state reset, flat timing, read
loop, sky130 reference, netlist match and remap at 9.71 ns), `make checks-eco3-g115` all
of the grade's own checks on its ECO 3 levels with their hand-off views, `make
handoff-eco3` the views of release 1.2's ECO 3 levels, `make mutant-proofs-eco3` ECO 2's
mutant proofs on ECO 3's copy, and `make known-misses KNOWN_MISS_ECO=3` the four cases of
the faults that ECO 3 fixes, which pass (with `eco/eco3/rtl.patch` left out of
`ECO3_PATCHES`, in another `ECO3` folder, they fail as listed). `make signoff` includes
all of these but the known misses.

`make eco4` lays functional ECO 4 into ECO 3's routed partition at each period and copies
both tops again with the ECO 4 partitions' views and GDS, into `build/eco4/vcat_au4/`,
`build/eco4/vcat_rx/` and `build/eco4/g115/` (about five minutes on twelve cores once ECO
3's layouts exist). `make checks-eco4`, `port-eco4`, `checks-eco4-g115`, `handoff-eco4`
and `mutant-proofs-eco4` run the same checks on it as ECO 3's targets do on ECO 3, and
`make known-misses KNOWN_MISS_ECO=4` the case `mfi_packet`, which passes (with
`ECO4_PATCHES='$(ECO3_PATCHES) eco/eco4/tb.patch'` and another `ECO4` folder it fails as
listed). `make signoff` includes all of these but the known misses.

`make drain-pair-fault` runs the testbench case `drain_pair` on ECO 3's and ECO 4's copies,
where it must pass, and with the read scheduler's `last_index` fault put into a copy of
each one's RTL, where it must fail with the drain's error line alone (about a minute). CI
and `make signoff` run it.

`make bench-period PERIOD_NS=8.70` runs sign-off's twelve testbench runs on ECO 2's copy
at the given core period, in the simulator with the read-loop probe, and fails unless each
passes. The testbench holds full load as a time, 53.405 ns a group word, so it serves any
core period.

The sign-off command `signoff` is a required tool. The tools that the flow runs, their
versions and which step each runs, are listed in `tools/README.rst`.
