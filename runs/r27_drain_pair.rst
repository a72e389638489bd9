=====================================================
R27: testbench case drain_pair
=====================================================

A one-line fault of the read scheduler passed every test of CI at commit ``675158d``:
in ``vcat_read_scheduler.sv`` (line 397 of the RTL, 399 in the copies from ECO 2 on) the
frame's last index was taken from the ends of the members at the current and next SQ
positions together instead of either:

.. code-block:: text

   good:   assign last_index = |((select_current | select_next) & ends)
   faulty: assign last_index = |((select_current & select_next) & ends)

The two selected members are never the same, so with the fault only the second term
remains: a carrying member outside the two last positions that has reached its end. Section
Frame boundaries of the specification plans the switch at the read of the second-last SQ
position when any member with its next record shows the last index, the two at the last
positions by their one word left. In a group of two payload members no other member
exists, so the switch is never planned and each frame boundary costs cycles. Every case
before this one reads its groups of two at the line's rate, where a lost cycle leaves
the delivered words and their order as they were, and the only drains measured
(``workload``, ``lcas_drain``, ``drain_swap``) end with three payload members, whose
third member shows the last index. With the fault, the eleven runs without the new case
pass (run Y1 below).

The case
--------

``drain_pair`` (generator ``model/gen_cases.py``, seed 38) is an LCAS group of three VC-4
members in partitions 0 to 2, in short frames of 48 payload words, with differential
delays of 0, 11 and 80 words. Member 2 is the latest and EOS at SQ 2; from MFI 144 it is
IDLE and member 1 is EOS at SQ 1, so the two members left drain the 136 group words that
they hold ahead of member 2, more than a frame of the pair (96 words) and the switch after
it. The generator asserts the frame orders before and after the removal and that the
drain holds a whole frame of the pair; at a delay of 96 words or more the group no longer
aligns at the case's first frame. The testbench measures the drain as ``lcas_drain`` does
(``run_lcas_drain``, which now names the case it measures): the group words counter is
read every 4 cycles through the drain, and the case fails if the reads inside it count
more cycles than words. The case runs third in the ``gfp`` run (after ``gfp`` and
``drain_swap``), whose default out_ready stall is left at 0% for it, and alone with
``+test=drain_pair``.

The testbench of release 1.0 (``tb/``, ``tests/``) and the testbench patches of ECO 1 and
ECO 2 are locked, so the case enters with ECO 3's testbench patch and is generated again
by ECO 4's, whose leading member starts a warm-up frame earlier. It therefore runs in the
eight configurations of ECO 3 and ECO 4 and in none of releases 1.0 to 1.3 or the 115 MHz
grade. The patches were rebuilt from the trees of each stage, and each stage's copy
equals the earlier stage's with the case, its generator function and the testbench lines
added.

The fault shown
---------------

With the fault in ECO 4's copy, sign-off's bench check (``--only design,bench`` on a
scratch copy of ``vcat_rx_eco4``'s description, run Y1) fails the ``gfp`` run alone, and
the other eleven runs pass:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 200 s
         fail run/test=gfp,seed=4,case_root=cases: BENCH FAIL (1 errors), after: [434663.3 ns]
         ERROR: drain_pair: 136 cycles for 132 group words is slower than one word a cycle

``make drain-pair-fault`` (Y2, in CI and ``make signoff``) repeats this in the four-state
simulator on ECO 3's and ECO 4's copies: the case must pass on each copy and fail with
that error line alone once the line is changed. On commit ``97540c6``:

.. code-block:: text

   drain-pair-fault: eco4 clean: drain_pair: drain of 134 core cycles for group words 504 to 638 of the 504 to 640 drained, 1.0000 cycles a word, 0 cycles lost against one word a cycle
   drain-pair-fault: eco4 faulty: ERROR: drain_pair: 138 cycles for 134 group words is slower than one word a cycle
   drain-pair-fault: eco4 passes as it is and fails with the fault

The target itself failed on two bad inputs (Y3): a "fault" that only swaps the two
operands of ``|`` (the faulty run passes, and the target stops with "the faulty run did not
end in BENCH FAIL"), and an expected error line that the run does not print (the target
stops with "the faulty run did not fail with the drain's error line alone"). At 8.70 ns
the fault costs the same 4 cycles (137 for 133 words on ECO 4's copy, and 137 for 133 on
ECO 1's to ECO 3's RTL in scratch copies). Run alone at 9.71 ns with seeds 1 to 8, which move the
line clock's phase, the case passed on ECO 4's copy with 0 cycles lost (133 or 134 cycles
for as many words) and failed with the fault each time, 4 cycles lost.

Results
-------

Sign-off's lock, design and bench checks of the eight configurations with the case
(runs Y4 to Y11, commit ``20307b4``) pass, 16 of 16 items each. The ``drain_pair`` lines
of the ``gfp`` run:

============================ ===== ===================================================
Configuration                Run   drain_pair in the ``gfp`` run
============================ ===== ===================================================
``vcat_rx_eco4``             Y4    132 cycles for group words 507 to 639, 1.0000
``vcat_rx_g115_eco4``        Y5    132 cycles for group words 505 to 637, 1.0000
``vcat_rx_eco3``             Y6    132 cycles for group words 507 to 639, 1.0000
``vcat_rx_g115_eco3``        Y7    133 cycles for group words 504 to 637, 1.0000
``vcat_au4_eco4``            Y8    132 cycles for group words 507 to 639, 1.0000
``vcat_au4_g115_eco4``       Y9    132 cycles for group words 505 to 637, 1.0000
``vcat_au4_eco3``            Y10   132 cycles for group words 507 to 639, 1.0000
``vcat_au4_g115_eco3``       Y11   133 cycles for group words 504 to 637, 1.0000
============================ ===== ===================================================

The workload's figures are unchanged (10,995 cycles for 2,001 words and a drain of 398
for 398 at 9.71 ns; 12,438 for 2,029 and 368 for 368 at 8.70 ns). The ``gfp`` run
grows from 35,409 to 44,764 core cycles at 9.71 ns, and the bench runs took 94 to 146
s in all against sign-off's advice of 40 s. ``lcas_drain`` and ``drain_swap`` give their
earlier figures (114 for 114 and 104 for 104 words). ``make known-misses
KNOWN_MISS_ECO=3`` and ``KNOWN_MISS_ECO=4`` pass as before.

Whole sign-off runs
-------------------

The machine that held the earlier builds was replaced, so the layouts of ECO 2, the
grade, ECO 3 and ECO 4 were built again from commit ``249c6db`` (run RB2: ``make -j 3
THREADS=4 eco2-au4 eco2-rx grade-final-au4 grade-final-rx``, then ``make eco3`` and ``make
eco4``, 38 minutes on twelve pinned cores). The ECO edits planned and laid the same cells
as before (ECO 4: 20 added and 11 swept at 9.71 ns, 15 and 14 at 8.70 ns). The whole
sign-off runs with ``--record`` then carry case ``drain_pair`` through every function
check, gate-level simulation included, and left ``runs/signoff.csv`` unchanged, since
every recorded figure came out as in S29 to S32 and S21 to S24:

============================= ===== ==================== ================ ============== ================
Configuration                 Run   Setup / hold (ns)    Mutants, all /   Coverage,      Verdict
                                                         control          lines / branch
============================= ===== ==================== ================ ============== ================
``vcat_au4_eco4``             S33   +0.908 / +0.088      29/30, 19/20     100 / 93.4%    PASS, 30 checks
``vcat_rx_eco4``              S34   +0.387 / +0.088      27/30, 19/20     99.2 / 95.7%   PASS, 31 checks
``vcat_au4_g115_eco4``        S35   +0.213 / +0.102      29/30, 19/20     100 / 93.4%    PASS, 30 checks
``vcat_rx_g115_eco4``         S36   +0.504 / +0.075      27/30, 19/20     99.2 / 95.7%   PASS, 31 checks
``vcat_au4_eco3``             S37   +0.909 / +0.088      29/30, 19/20     100 / 93.4%    PASS, 30 checks
``vcat_rx_eco3``              S38   +0.387 / +0.088      27/30, 19/20     99.2 / 95.8%   PASS, 31 checks
``vcat_au4_g115_eco3``        S39   +0.213 / +0.102      29/30, 19/20     100 / 93.4%    PASS, 30 checks
``vcat_rx_g115_eco3``         S40   +0.504 / +0.075      27/30, 19/20     99.2 / 95.7%   PASS, 31 checks
============================= ===== ==================== ================ ============== ================

.. code-block:: text

   SIGNOFF PASS vcat_au4_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vcat_rx_eco4: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS vcat_au4_g115_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vcat_rx_g115_eco4: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS vcat_au4_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vcat_rx_eco3: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS vcat_au4_g115_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vcat_rx_g115_eco3: 31 passed; not applicable: rebuilt, faults, record

S37 to S40 are ECO 3's four configurations (S21 to S24 before). The survivors are those
of S21 to S24 and S29 to S32: the partition's 16 and 105, the top's
10, 23, 29 and 93. The load and drain figures are unchanged (5.495 cycles and 1.000 a word at 9.71
ns; 53.332 ns a word and 1.000 at 8.70 ns), and so is the top's power (39.538 and 41.097
mW).

CI on a clean clone with an empty ``HOME`` passed in 22 min 42 s (C21 on commit
``e5a0ff9``), with ``make drain-pair-fault`` in its fourth stream. The partition's stream
(its mutants, then three bench checks) set the time. On this machine the bench check of
``vcat_rx_eco4`` before the case took 113 s for its runs in all, against 59 to 70 s on the
machine of C20 (16 min 43 s).

What failed or went unchecked
-----------------------------

- The testbenches of releases 1.0 to 1.3 and of the 115 MHz grade are locked and do not
  hold the case, so the sign-off of those configurations (``vcat_au4``, ``vcat_rx``, ECO
  1, ECO 2 and the grade) still passes with the fault in the read scheduler.
- The case's drain holds one switch between two frames of the pair inside its measured
  window: a delay of the latest member of 96 words or more, which would give a longer
  drain, keeps the group from aligning at the case's first frame. The fault costs 4
  cycles at that switch; where they go was not traced, and the case fails on any cycle
  lost.
- CI took 22 min 42 s, over its aim of 20 minutes.
- The bench runs took 94 to 158 s in all (Y4 to Y11, S33 to S40) against sign-off's
  advice of 40 s; before the case, a bench check of ``vcat_rx_eco4`` on commit ``675158d``
  took 113 s in all on this machine.
- No ``make signoff`` over the configurations on a clean checkout was run; the layouts of
  RB2 were built in the working checkout, and no earlier database was left on the
  machine to compare them with byte for byte.
