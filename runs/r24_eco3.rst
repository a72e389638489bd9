=====================================================
R24: functional ECO 3 at both periods
=====================================================

Every release up to 1.3, the 115 MHz grade included, let a member's MFI follow the
received H4 value in lock, in a wrong frame too. One errored H4 byte then lost or doubled
frames (known faults E33 to E35), and a relock took the MFI2 from before the loss. ECO 3
lets the MFI run on from its prediction (change F17) and lays the fix into release 1.2's
routed partition and into the grade's. Both tops are their starts' layouts, unchanged,
read with the ECO partitions' views.

The faults shown
----------------

The four new testbench cases fail on release 1.2's RTL under ECO 3's testbench (``make
known-misses KNOWN_MISS_ECO=3`` on a copy without ``eco/eco3/rtl.patch``, each exactly
as listed in ``tools/known_miss.mk``) and pass with it:

=============== ====== ============== ==================================================
Case            Fault  Run            On release 1.2
=============== ====== ============== ==================================================
``mfi_error``   E33    ``jump``       two MFI errors and two alignment losses for one
                                      byte, frame 15 lost
``mfi_zero``    E34    ``jump``       the group leaves alignment, four frames that must
                                      come are missing, nine more losses
``mfi_relock``  E35    ``delay``      relocked on MFI 063 while the line was at 073, 31
                                      alignment losses
``mfi_silence`` E36    ``reset_min``  stays locked on the wrong MFI2, no loss of lock
=============== ====== ============== ==================================================

.. code-block:: text

   ERROR: mfi_error: partition 1 member 0 MFI errors rose by 2, expected exactly 1
   ERROR: frame 15 (67 bytes) not delivered, frame 19 came instead
   ERROR: mfi_relock: partition 1 member 0 is locked at line cycle 3143 with H4 MFI 063, after its
          loss of lock at 2911 and before the first frame that brings it a whole MFI2 again, at 4067
   ERROR: mfi_silence: partition 1 member 0 losses of multiframe rose by 0, expected exactly 1

Three existing cases changed with the rule: ``vc3`` (a wrong MFI2 capture and a single
wrong MFI1 in lock count one error each, where the old rule also counted the next
frame), ``start_lom`` (its third wrong MFI1 was the true one under the new rule, so it
sends 4 in place of 5) and ``lcas_relock`` (the relock waits for a fresh MFI2, at MFI
129 in place of 120). The testbench at 8.70 ns passes all twelve runs too.

The change and its review
-------------------------

The rules were written into the specification first (section H4 and LCAS, change F17),
then into ``eco/eco3/rtl.patch``, which changes only ``vcat_h4_capture.sv``, keeps its
ports and adds two registers a member (the valid flag of the MFI2 high nibble and the
wrong-capture flag). A review of the rules against the specification, the interface and
the faults alone gave cases E37 to E42. Four points of the text that the review found
open (E39) are now stated as built, and the others stay listed with their reasons.

The layouts
-----------

Synthesis at either period changes the next state of 60 registers (the MFI registers of
the three members) and adds 6. At 9.71 ns, on ECO 2's routed partition (L1):

.. code-block:: text

   ECO: 311 cells and 6 registers added, 60 pins rewired
   ECO: 178 cells swept, 0 registers removed
   ECO: 605 nets touched and routed again
   Timing: -1.806 ns setup, 0.088 ns hold on the extracted routes
   Timing: round 1, 0.906 ns setup, 0.088 ns hold on the extracted routes

The -1.806 ns came from 29 nets of the copied cones over the fanout limit, which the
repair's first step buffered (33 buffers). At 8.70 ns, on the grade's routed partition
(L2), the new registers of members 0 and 2 found every leaf of their gated line clocks
full, so each got a twin of its leaf's driver. The grade's trees end in inverters
(``sg13g2_inv_8``), where the edit had assumed a buffer's output pin, and its first run
stopped there; the edit now takes the driver's own output pin, which leaves ECO 1's and
ECO 2's edits byte for byte as before (their edit databases compared by SHA-256).

.. code-block:: text

   ECO: 321 cells and 6 registers added, 60 pins rewired
   ECO: g_member\[0\].u_h4_capture.mfi2_wrong_q$_DFFE_PN0P_ on clk_line leaf eco3_clknet_0 (1 sinks), 25.4 um to its nearest pin
   ECO: 191 cells swept, 0 registers removed
   ECO: 622 nets touched and routed again
   Timing: 0.212 ns setup, 0.102 ns hold on the extracted routes

Both routed netlists were proved equal to their patched synthesis, both abstracts equal
their starts', and both tops' DEF, netlist and synthesis equal their starts' byte for
byte, with the functional parasitics equal too. The pictures
``doc/images/vcat_au4_eco3.png`` and ``doc/images/vcat_au4_g115_eco3.png`` mark the
added cells, near members 0 to 2's H4 capture at the top of the logic column.

Results
-------

S21 to S24 are the whole sign-off runs of the four ECO 3 configurations with
``--record``, S21 and S22 on the release-period layouts of commit ``a7c30ef`` (L1), S23
and S24 on the grade's layouts of commit ``38ac607`` (L2). The columns before give the
starts' figures: ECO 2's from S15 and S16, the grade's from S17 and S18.

========================================== ================ ================= =====
Figure                                     Before           ECO 3             Run
========================================== ================ ================= =====
Partition setup, slow, func (9.71 ns)      +0.916 ns        +0.909 ns         S21
Partition hold, fast, func (9.71 ns)       +0.088 ns        +0.088 ns         S21
Partition cells added / removed / moved    \-               351 / 178 / 0     S21
Partition nets routed again                \-               919               S21
Partition mutants, all / control           29/30, 19/20     29/30, 19/20      S21
Partition coverage, lines / branches       100 / 93.4%      100 / 93.4%       S21
Top setup / hold (9.71 ns)                 +0.387 / +0.088  +0.387 / +0.088   S22
Top cells added / removed / resized        \-               0 / 0 / 0         S22
Top mutants, all / control                 27/30, 19/20     27/30, 19/20      S22
Load / drain, core cycles a word           5.495 / 1.000    5.495 / 1.000     S22
Top power, typical, workload               39.454 mW        39.522 mW         S22
Grade partition setup / hold (8.70 ns)     +0.213 / +0.102  +0.213 / +0.102   S23
Grade cells added / removed / moved        \-               348 / 191 / 0     S23
Grade partition nets routed again          \-               963               S23
Grade top setup / hold (8.70 ns)           +0.504 / +0.075  +0.504 / +0.075   S24
Grade load, ns a group word / drain        53.357 / 1.000   53.357 / 1.000    S24
Grade top power, typical, workload         41.000 mW        41.094 mW         S24
========================================== ================ ================= =====

All four runs ended in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS vcat_au4_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vcat_rx_eco3: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS vcat_au4_g115_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vcat_rx_g115_eco3: 31 passed; not applicable: rebuilt, faults, record

The first run of ``vcat_au4_g115_eco3`` failed its electrical check (16 pins over the
fanout limit of 8, worst ``rebuffer1041/Y`` with 15 loads): the edit had loaded start
cells' nets with the new cells' inputs, and the repair, whose timing met its aims at
once, ran no round. The repair now runs a round while any pin is over its slew,
capacitance or fanout limit (commit ``38ac607``). ECO 1's, ECO 2's and release 1.2's
ECO 3 repair databases came out byte for byte as before, and the grade's took one round
and left no pin over. The frozen check found no change beyond the listed exceptions at
either partition (the 6 new registers, 2 leaf twins at the grade, and the swept cells),
and none in the tops' ports, netlist, logic or clock tree.

The draws' survivors are ECO 2's: the partition's 16 and 105 (ECO 2's 106, renumbered by
the changed H4 capture) and the top's 10, 23, 29 and 93. ECO 2's proofs of them pass on
ECO 3's RTL (``make mutant-proofs-eco3``, X14). No mutant of the H4 capture survived.

The own checks pass at both periods:

- X12 (``make checks-eco3``): scan shift through 20 chains and 22,246 flops, four-state
  reset, flat timing at three corners in both modes (slow: +0.304 / +0.223 ns over every
  path; core insertion delay 3.495 ns, skew 0.535 ns).
- X13 (``make port-eco3``): read loop of 7 cycles in all 16 banks at 9.71 ns, sky130
  reference of ECO 3's function (12,610 and 30,548 cells), workload stream identical on
  both netlists for 23,160 core cycles, remap record with release 1.2's wrappers, 478
  instances paired.
- X15 (``make checks-eco3-g115``): the grade's checks on its ECO 3 levels, with capture
  offsets of 0.146 to 0.166 ns, core skew 0.425 ns, insertion delay 3.265 ns, flat
  +0.212 / +0.208 ns, packer late by 0.000 ns, read loop at 8.70 ns, netlist match for
  25,846 core cycles and the hand-off views.
- X16 (``make known-misses KNOWN_MISS_ECO=3``), H3 (``make handoff-eco3``).

CI on a clean clone with an empty ``HOME``, which now runs the lock, design and bench
checks of the four ECO 3 configurations too, passed in 14 min 6 s (C16 on commit
``eab5533``).

Release 1.3 stays the last release run. ECO 3 is signed off level by level on the
layouts built from commit ``a7c30ef``; no ``make signoff --release`` over all twelve
configurations was run.

What failed or went unchecked
-----------------------------

- No ``make signoff`` over all twelve configurations on a clean checkout was run, so ECO 3
  is not yet a release. The hand-off views of X15 and H3 come from a checkout with
  uncommitted records.
- The review's cases E37, E38, E40 and E41 stay open as minor with their reasons (design
  review): an errored MFI1 costs its control packet, two single MFI2 errors in
  consecutive multiframes end lock, a relock rests on one capture, and out of lock one
  errored byte counts two errors.
- A packet completed out of lock while no MFI2 is held takes its MFI of application
  from the MFI2 that the member carries on; the reference model takes the packet's own
  MFI2 nibbles there. No case reaches this.
- No case drives an outage of a length other than a multiple of 16 frames in lock.
- The testbench checks a member's MFI only through the ``H4`` register, sampled once a
  frame, and through the frames delivered.
- The sign-off runs advise 40 s for the testbench, and the runs took 49 to 51 s in all.
