=====================================================
R17: functional ECO 2 at both levels
=====================================================

Release 1.1 carried three serious faults, listed in the specification's section Known
faults: E18 in the partition, E20 and E21 in the top's read scheduler. ECO 2 fixes them
in the routed databases of release 1.1, the partition's from ECO 1 and the released
top, and is the first ECO that edits the top.

E18 shown on release 1.1
------------------------

The suspected read of unwritten words after a change of mode was not shown before. The
testbench case ``mode_ahead`` (``linecfg`` run) turns one partition of a VC-4-2v group
to VC-3 while the group reads, with low counts after its resets. The write count
restarts at 0, the published count walks on from 133, and at the realignment the
margin check passes on a count about 350 words ahead of the writer. On release 1.1's
RTL:

.. code-block:: text

   ERROR: mode_ahead: 44 group words of the realigned frame delivered by line cycle 1796,
          while partition 0's member had written 9 words of it: words not yet written were read
   ERROR: mode_ahead: 5 alignment losses from the change of mode to the bound, expected the one of the change itself
   ERROR: mode_ahead: partition 0 member 0 counted 8 overflows after the change of mode; the reader passed its writer

The fault is therefore worse than the walk that the review table gave: wrong words reach
the deframer.

The changes and their review
----------------------------

The fixes were written into the specification first (changes F14 to F16), then into
``eco/eco2/rtl.patch``, and reviewed against the specification, the interface and the
changes alone:

- F14 (partition): the published count restarts with the write count at a change of
  mode, and the core's copy of the count is cleared at the request and held until four
  core cycles after its acknowledge, so the jump of every Gray bit is never sampled.
  A first form held the copy at every ``CONFIG`` request, and the ``vc3`` run failed
  (frame 2 lost): its 48 back-to-back ``CONFIG`` writes while the group aligns froze the
  count. The hold now comes only with a change of mode or a re-send after a reset.
- F15 (top): rule 1 waits for a locked member once it has sent a boundary record in
  lock. The review's case E22 showed that the first form, a ``resync`` bit set only at a
  loss of lock, left E20 standing after any loss of lock, and the form that stands
  removes the ``resync`` bits. A second review of that form found E29 to E32, of which
  E30 (the passed flag stale for one cycle after the first record) was fixed at once by
  gating the flag.
- F16 (top): a record in the order build's first cycle discards the build.

All review cases are rows E22 to E32 of the design review. E23 and E27 needed no
change, E24 and E26 changed F14's text and clear, E25 is fixed by the final F15, and
E28, E29 and E32 stay open as minor with their reasons.

Tests and models
----------------

Each new or changed case fails on release 1.1's RTL and passes on ECO 2, at seeds 1, 2,
4, 5, 6, 7, 9 and 13:

=============== ============ =========================== ============================================
Case            Review case  Run                         On release 1.1
=============== ============ =========================== ============================================
``mode_ahead``  E18          ``linecfg``                 unwritten words read, 5 losses, 8 overflows
``lcas_lag``    E20          ``lcas``                    frame 4 lost, one FCS error, one loss
``lag_core``    E20          ``reset_min``               frame 8 lost, one FCS error, one loss
``lcas_race``   E21          ``lcas``                    member 3 left out, frames 4 and 21 lost
``lcas_relock`` E22          ``delay``                   frame 8 lost (also on F15's first form)
``lag_reset``   E22          ``reset_line``              frame 16 lost (also on F15's first form)
``drain_swap``  review ask   ``gfp``                     passes: 104 cycles for 104 words
=============== ============ =========================== ============================================

``make known-misses KNOWN_MISS_ECO=2`` runs the six failing cases on ECO 2's copy: all
pass, and with ``eco/eco2/rtl.patch`` left out all six fail as listed. The twelve runs
took 53 s before and 61 to 77 s after on the shared machine, against sign-off's advice
of 40 s (not met).

The read path model takes the three fixes, with the old rules selectable
(``MODEL_BREAK_READ_PATH`` 7 to 10), a check at every frame switch that the new frame's
order names every member that carries payload in it, and two new runs: a change of mode
(``read_path_mode``) and a lagging member that loses lock and later carries payload
(``read_path_lag``). ``make eco2-model`` passed all seven runs on the patched copy (X8):

.. code-block:: text

   model read_path: 5152382 states, 16806950 rules fired in 232s.
   model read_path_mode: 1636540 states, 5342141 rules fired in 72s.
   model read_path_lag: 1311257 states, 4275313 rules fired in 62s.
   model arm_handshake_owed: 1281240 states, 3035691 rules fired in 103s.

The old rules fail: 7 (E20) and 8 (E21) in ``read_path``, 9 (E18, the walking count)
in ``read_path_mode`` with "armed member's word overwritten before it was read", and 10
(E22) in ``read_path_lag``.

The layouts
-----------

The partition's ECO starts from ECO 1's routed database. Its synthesis changes 120
registers (the published, Gray and core copies of the three write counts and three
clock-gate enables) and adds three (``count_settle``), which join existing core clock
leaves and a core scan chain:

.. code-block:: text

   ECO: 335 cells and 3 registers added, 120 pins rewired
   ECO: 307 cells swept, 0 registers removed
   ECO: 641 nets touched and routed again
   Timing: 0.875 ns setup, 0.088 ns hold on the extracted routes
   Timing: round 1, 0.913 ns setup, 0.088 ns hold on the extracted routes

The top's ECO edits the released top, read with ECO 2's partition views. Its synthesis
changes 54 registers and removes the 12 ``resync`` registers, and adds none, so the
clock tree loses only their leaves and each core chain is closed round them. Twelve
loads of the removed registers, in cones that the comparison proved independent of
them, are tied low. New cells are placed where their signals meet, and inputs read the
nearest buffered copy of their signal. The router runs first with every wired net held.

.. code-block:: text

   ECO: 271 cells and 0 registers added, 54 pins rewired
   ECO: 25 inputs of new cells read a nearer buffered copy of their signal
   ECO: 148 cells swept, 12 registers removed
   ECO: 638 nets touched and routed again
   Timing: -1.200 ns setup, 0.089 ns hold on the extracted routes
   Timing: round 1, 0.386 ns setup, 0.089 ns hold on the extracted routes

Both routed netlists were proved equal to their patched synthesis. The pictures
``doc/images/vcat_au4_eco2.png`` and ``doc/images/vcat_rx_eco2.png`` mark the added
cells.

Results
-------

S15 is the whole sign-off run of ``vcat_au4_eco2`` with ``--record`` on commit
``e8cf7d3``, S16 that of ``vcat_rx_eco2`` on the same commit. The column before gives
release 1.1's figures from its release run REL11, and coverage and IR drop from its
whole runs S11 and S13.

========================================== ================ ================= =====
Figure                                     Before (1.1)     ECO 2             Run
========================================== ================ ================= =====
Partition setup, slow, func                +0.966 ns        +0.916 ns         S15
Partition hold, fast, func                 +0.088 ns        +0.088 ns         S15
Partition cells added / removed / moved    \-               351 / 307 / 0     S15
Partition nets routed again                \-               1,322             S15
Partition mutants, all / control           30/30, 19/20     29/30, 19/20      S15
Partition coverage, lines / branches       100 / 93.3%      100 / 93.4%       S15
Partition static IR drop, VDD              0.043%           0.045%            S15
Top setup, slow, func                      +0.393 ns        +0.387 ns         S16
Top hold, fast, func                       +0.089 ns        +0.088 ns         S16
Top cells added / removed / moved          0 / 0 / 0        281 / 160 / 0     S16
Top nets routed again                      0                1,161             S16
Top mutants, all / control                 26/30, 19/20     27/30, 19/20      S16
Top coverage, lines / branches             99.1 / 95.6%     99.2 / 95.8%      S16
Top static IR drop, VDD                    0.051%           0.051%            S16
Load / drain, core cycles a word           5.495 / 1.000    5.495 / 1.000     S16
========================================== ================ ================= =====

Both runs ended in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS vcat_au4_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vcat_rx_eco2: 31 passed; not applicable: rebuilt, faults, record

Every frozen item found 0 changes beyond the listed exceptions: at the partition the 3
new registers and the 307 swept cells, at the top the 12 removed registers and the 148
swept cells, with the top's outline, pins, ports, placement, clock tree and the layers
TopMetal2 and TopVia2 kept. The partition's worst setup path now runs in the writer
(+0.916 ns, ``count_q`` to the record slot), and the top's stays at its port
(``host_data`` to ``host_ready``, +0.387 ns).

The draws' survivors are those of release 1.1 with their mutations unchanged (top 10,
23, 29 and 93, which are release 1.1's 11, 23, 29 and 93, and the partition's 106), and
one new one, partition 16 (the reset status's age reduction stuck at 0 in the logic of
member 0's line-side clear). Release 1.1's top survivor 0 mutated the ``resync`` bits,
which ECO 2 removes.

The flat timing check
---------------------

The top's repair began at -1.200 ns, and the own flat timing check passed that
database at +1.000 ns. Its register-to-register figure was the first path group of a
report, the reset pins' recovery group. The check now takes the worst over every group,
fails that database with ``clk_core setup slack -1.200376 ns``, and reads ECO 1's top at
+0.601 ns (core) and +0.964 ns (line) at the slow corner, where it printed +1.004 and
+4.419 ns before. The flat figures that R15 and R16 give for register to register are
therefore the recovery paths'. The layout's own flat report (``flow/report_flat.tcl``)
prints its figures in the same way and is left unchanged, because its verdict rests on
insertion delay and skew.

The sentence on R15 and R16 was too broad. R16 gives no flat slack, and of R15's flat figures
only the row of X1 (+1.004 / +0.745 and +1.004 / +0.741 ns) was a recovery figure. The figures of
X2, X6 and T1 in R15 and the README's flat rows are the worst over every path, ports included.
F3 and F4 read those of T1, X6 and the README again on the same layouts, and X2's layout is not
kept. The layout's flat report has since been fixed and reports each path group by name (R20).

Release run
-----------

Release 1.2 is commit ``29d9f5c``. One ``make signoff`` on a clean clone of it, with an
empty ``HOME`` and all six sign-off runs held to the release bars, rebuilt both levels
from RTL to GDS, laid ECO 1 and ECO 2 into them and passed every step in 134 minutes on
twelve pinned cores (run REL12)::

   env HOME=EMPTY make signoff SIGNOFF_FLAGS=--release THREADS=12 RUN_PREFIX='taskset -c 0-11'

   SIGNOFF PASS vcat_au4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vcat_rx: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS vcat_au4_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS vcat_rx_eco1: 32 passed; not applicable: rebuilt, faults
   eco_compare: plan: 335 cells and 3 flops to add, 120 pins to rewire, 0 registers to remove
   SIGNOFF PASS vcat_au4_eco2: 31 passed; not applicable: rebuilt, levels, faults
   eco_compare: plan: 271 cells and 0 flops to add, 54 pins to rewire, 12 registers to remove
   SIGNOFF PASS vcat_rx_eco2: 32 passed; not applicable: rebuilt, faults
   scan_shift: PASS, vcat_au4: 4 chains, 3021 flops
   scan_shift: PASS, vcat_rx: 20 chains, 22222 flops
   four_state: PASS, every control output known after reset
   flat_timing: PASS, vcat_rx: 6 sessions
   read-loop: PASS on the ECO 2 sources, every read returned within 7 core cycles
   handoff: vcat_rx: 11 views in build/handoff/eco2/vcat_rx, commit 29d9f5c813d8 (clean)
   signoff: SIGNOFF PASS at both levels of release 1.0, of ECO 1 (release 1.1) and of ECO 2, and every own check passed

The rebuilt ECO 2 DEFs of both levels are byte for byte those of S15 and S16, and the
record check found every figure within its bounds of ``runs/signoff.csv``. The ECO 2
checks ran with the fixed flat timing check. The top's abstract of ECO 2 is the same
file as ECO 1's. The proofs of ECO 2's survivors (``make mutant-proofs-eco2``) came
after this commit and are not part of REL12 (X10 below).

Surviving mutants
-----------------

No bench case can show any survivor of the two draws. ``make mutant-proofs-eco2`` (X10,
the files of commit ``60571c4``, 30 minutes on two cores) reruns every proof of release
1.1 on ECO 2's RTL, with the CONFIG harness comparing ``resent`` and the count
receiver's new clear tied low as in the design. Every run ended as on release 1.1's
RTL, at the same events (reach 26 for 106, 42 for 11, 70 for 93, and the bad inputs at
6, 42, 50 and 30), and release 1.1's own ``make mutant-proofs`` still passes with all 20
runs as expected.

- Partition 106: ``106-bounded`` passes 60 events with ``resent`` compared. A new bad
  input, in which the line acknowledges a request met by a core reset only after that
  reset, fails at event 46 on ``resent``.
- Partition 16 never clears member 0's arm acknowledge at a reset of both domains. It
  shows at the partition's own ports when a start comes in the core's hold after a core
  reset while the line stays in reset: the one-cycle ``rec_armed`` answer comes later
  (``16-start-in-hold`` fails at event 50). The top's scheduler starts a member only
  after a record, which the core takes only once its hold ends, so the proof assumes no
  start before that. Under that assumption ``16-bounded`` passes 56 events and
  ``16-reach`` covers at event 34. The assumption is argued, not proved, and the proof
  is bounded (60 events did not finish in 20 minutes, an unbounded attempt left one of
  six comparisons undecided).
- Top 29's frame credit depends on the read scheduler, which ECO 2 changes. A probe of
  the frame FIFO, outside the project, found no write without space in the twelve runs
  on ECO 2's RTL (the most stored at a write was 1,021 words, in ``gfp``), and fails with
  a credit made 8 words too large. The credit is still not proved.

CI
--

C7 ran ``.ci/run`` on a clean clone of commit ``b6e0bc1`` with an empty ``HOME``, with
the lock, design and bench checks of both ECO 2 configurations added: pass in 13
minutes 35 seconds. It runs release 1.1's short mutant proofs, not ECO 2's.

The top's DRC with the kit's extra rules
----------------------------------------

Release runs leave the kit's extra rules out above 10,000 cells. D4 ran sign-off's drc
check alone with them on the ECO 2 top's merged GDS, as D1 and D3 did on the released and
the ECO 1 tops (``signoff run signoff/vcat_rx_drc.toml -D build=build/eco2 --only drc``,
commit ``5e00071``, 6,921 s, the maximal deck 6,628 s on one core)::

   PASS  drc          3 of 3 items passed, 6921 s
           note: black boxes, not checked inside: vcat_au4 (passed in .../S15_vcat_au4_eco2/report.json)
   Rule M5.d: 6 error(s)
   Number of DRC errors for maximum rule set: 6

No marker is counted. The six raw markers are six of the seven M5.d pads of D1 and D3, at
the same coordinates, each a 0.29 x 0.2 um Metal5 pad where a Via4 lands at the end of a
partition's own Metal5 wire (two each in ``u_au4_0``, ``u_au4_1`` and ``u_au4_3``), which
the merged GDS holds apart from its wire as R15 explains. The seventh, in ``u_au4_0`` at
y = 608 um, is gone because ECO 2 routed that partition net again. The partition's own
extra-rule run in S15 (862 rules) has no marker, so none of the six is a fault of ECO 2's
layout, and nothing was changed in ECO 2's stages.

What failed or went unchecked
-----------------------------

- E23 (a record in the switch-planning cycle) has no bench case. The conditions of the
  plan and of an unplanned switch exclude such a record, and the sweep of ``lcas_race``
  plans no switch.
- E24 and E26 cannot be seen at the ports, and no probe checks the cycle at which
  ``rec_wcount`` follows the restarted writer.
- The model's change of mode covers one member, once, with nothing in flight, and does
  not model the core side's hold.
- The bench's twelve runs take 61 to 77 s against the advice of 40 s.
- The top's targets were raised once, with the reason in change F15, when the revised
  rule made the difference 271 cells instead of 71.
