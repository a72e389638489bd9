=====================================================
R26: functional ECO 4 at both periods
=====================================================

With ECO 3 a member's MFI runs on from its prediction in lock. The LCAS check still
started a control packet at any H4 whose received MFI1 was 8, so in lock an errored byte
at MFI1 = 2 to 5 or 9 to 13 that read 8 opened a packet whose later frames were all in
order against the prediction. The packet was checked at the next MFI1 = 7 and counted a
CRC error that the far end never sent (known fault E43, in every ECO 3 configuration).
ECO 4 starts a packet only at an H4 in order (change F18) and lays the fix into ECO 3's
routed partition at both periods. Both tops are again their starts' layouts, unchanged,
read with the ECO 4 partitions' views.

The fault shown
---------------

The new case ``mfi_packet``, chained into the ``linecfg`` run, sends two H4 bytes of a
locked member that read MFI1 = 8, at MFI 99 (MFI1 = 3) and MFI 139 (MFI1 = 11), while
the far end changes its MST from packet to packet. Around each byte the testbench checks
one MFI error, no CRC error, no loss of lock or alignment, the previous packet's MST
until the next packet and that packet's MST after it. The generator asserts that a
packet begun at either byte would fail its CRC, so the fault shows as a count and not as
a taken packet. On ECO 3's RTL under ECO 4's testbench (``make known-misses
KNOWN_MISS_ECO=4`` with ``eco/eco4/rtl.patch`` left out of ``ECO4_PATCHES``, run X17b)
it fails exactly as listed in ``tools/known_miss.mk``, and with the patch it passes (X17):

.. code-block:: text

   ERROR: mfi_packet byte 1: partition 1 member 0 CRC errors rose by 1, expected exactly 0
   ERROR: mfi_packet byte 2: partition 1 member 0 CRC errors rose by 1, expected exactly 0
   ERROR: read tag 14 (target 2 address 0017): value 00000002, expected 00000000 under mask ffffffff

The reference model had the same fault and now starts a packet only at a frame in order.
Its own tests gain three checks (a packet begun at the first H4 is dropped, an MFI1 read
as 8 in lock costs its packet, a packet begun out of order out of lock is dropped), each
of which fails with ``--bad``.

The first H4 after a reset or a restart is out of order, so the rule also drops a packet
that begins there, as the specification already said. Every case whose leading member
opened a packet at its first H4 then had its SQ and CTRL a multiframe late, and 10 of the
12 testbench runs failed on ECO 4's RTL with ECO 3's cases. The generator now starts the
leading member one warm-up frame earlier, at MFI1 = 7, so the packet at MFI1 = 8 is the
first one checked and still brings SQ and CTRL into force at the alignment. This shifts
the line of 28 cases by one warm-up frame with the same frames and reads, adds a J1 and
two words to the counts of the four ECO 3 cases, one optional frame to ``jump``, and
moves ``arm_reset``'s realignment after its line reset from MFI 112 to 128, since both
members' first H4 there is MFI1 = 8. ``vc3`` and ``reset_min`` keep their files, and
``mode_restart`` kept its line and changed later for a survivor (below).

The change and its review
-------------------------

``eco/eco4/rtl.patch`` changes one line of ``vcat_lcas_check.sv``, so that ``sequence_q``
needs every byte from MFI1 = 8 on in order, the first included. A review of the rule
against the specification, with a model of the specification run against the RTL of the
H4 capture and the LCAS check (490 random seeds of 3,000 frames, every single wrong MFI1
at 16 phases and 56 positions, and every pair of wrong values 0, 1, 6, 7, 8 and 15 within
8 frames), found no difference and no other place where a received MFI1 stands for the
member's own order. It gave cases E44 (the visible effects) and E45 (points that the
specification leaves open), both minor.

The layouts
-----------

Synthesis at either period changes the next state of the three ``sequence_q`` registers
and adds none. At 9.71 ns, on ECO 3's routed partition (L3):

.. code-block:: text

   ECO: 20 cells and 0 registers added, 3 pins rewired
   ECO: 11 cells swept, 0 registers removed
   ECO: 46 nets touched and routed again
   Timing: 2 pins over their slew, capacitance or fanout limit
   Timing: round 1, 0.906 ns setup, 0.088 ns hold on the extracted routes

At 8.70 ns, on the grade's ECO 3 partition (L4):

.. code-block:: text

   ECO: 15 cells and 0 registers added, 3 pins rewired
   ECO: 14 cells swept, 0 registers removed
   ECO: 43 nets touched and routed again
   Timing: 0.212 ns setup, 0.102 ns hold on the extracted routes
   Route: 0 rounds of repair, 0 violations, 0 wiring faults, 0 antenna violations

The two fanout violations at 9.71 ns were buffered in one round of repair. Both routed
netlists were proved equal to their patched synthesis, both abstracts equal their
starts', and both tops' DEF, netlist and synthesis equal their starts' byte for byte,
with the functional parasitics equal too. The ECO 3 recipes serve ECO 4 as templates
that take the ECO's number, and ECO 3's digests, databases and frozen tables came out
unchanged by that. ``doc/images/vcat_au4_eco4.png`` and ``doc/images/vcat_au4_g115_eco4.png``
mark the added cells.

A survivor and a better test
----------------------------

S25 to S28 are the first whole sign-off runs of the four ECO 4 configurations with
``--record``, on the layouts of commit ``b9047af`` (L3, L4) and the testbench of commit
``da31fc9``. All four passed, but the control draw of ``vcat_rx_g115_eco4`` (S28) left
mutant 92 alive, which ECO 3's run S24 had caught:

.. code-block:: text

   92,control,survived,,"vcat_buffer_write.sv:91: '~restart' stuck at 1 in 'req_valid &
      req_word_valid & (req_member == 2'(m)) & ~restart', in the logic of
      u_au4_1.u_buffer_write.g_member[1].step"

The mutant writes a word that stands in the writer in the cycle of a restart.
``mode_restart`` aims four tries of member 1 at that cycle, 121 line cycles apart, which
steps the restart against the core clock by 2.46 ns a try at 9.71 ns but by 1.24 ns at
8.70 ns. At 8.70 ns the four covered under half of the core period, and with the
``linecfg`` run one warm-up frame longer none met the mutant's window in sign-off's
simulator. ``mode_restart`` now makes eight such tries, which cover the whole core period
at either period (commit ``994ce43``). With the mutant in every member, the ``linecfg``
run fails with four errors of member 1 at both periods in the simulator, and the RTL
passes. The four configurations were then signed off again on that testbench (S29 to
S32).

Results
-------

S29 to S32 are the whole sign-off runs of the four ECO 4 configurations with
``--record`` on the testbench of commit ``994ce43``. The columns before give ECO 3's
figures (S21 to S24).

========================================== ================ ================= =====
Figure                                     ECO 3            ECO 4             Run
========================================== ================ ================= =====
Partition setup, slow, func (9.71 ns)      +0.909 ns        +0.908 ns         S29
Partition hold, fast, func (9.71 ns)       +0.088 ns        +0.088 ns         S29
Partition cells added / removed / moved    351 / 178 / 0    22 / 11 / 0       S29
Partition nets routed again                919              114               S29
Partition mutants, all / control           29/30, 19/20     29/30, 19/20      S29
Partition coverage, lines / branches       100 / 93.4%      100 / 93.4%       S29
Top setup / hold (9.71 ns)                 +0.387 / +0.088  +0.387 / +0.088   S30
Top cells added / removed / resized        0 / 0 / 0        0 / 0 / 0         S30
Top mutants, all / control                 27/30, 19/20     27/30, 19/20      S30
Top coverage, lines / branches             99.2 / 95.8%     99.2 / 95.7%      S30
Load / drain, core cycles a word           5.495 / 1.000    5.495 / 1.000     S30
Top power, typical, workload               39.522 mW        39.538 mW         S30
Grade partition setup / hold (8.70 ns)     +0.213 / +0.102  +0.213 / +0.102   S31
Grade cells added / removed / moved        348 / 191 / 0    15 / 14 / 0       S31
Grade partition nets routed again          963              96                S31
Grade top setup / hold (8.70 ns)           +0.504 / +0.075  +0.504 / +0.075   S32
Grade top mutants, all / control           27/30, 19/20     27/30, 19/20      S32
Grade load, ns a group word / drain        53.357 / 1.000   53.332 / 1.000    S32
Grade top power, typical, workload         41.094 mW        41.097 mW         S32
========================================== ================ ================= =====

The cells added at 9.71 ns are the edit's 20 and the 2 buffers of the repair, and the
removed ones the edit's 11 swept cells, 2 of them buffers of the start. The grade's
workload figure moves because its case now runs one warm-up frame longer and its load
window holds 2,029 words in 12,438 cycles (2,001 in 12,272 before). All four runs ended
in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS vcat_au4_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vcat_rx_eco4: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS vcat_au4_g115_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vcat_rx_g115_eco4: 31 passed; not applicable: rebuilt, faults, record

The draws' survivors are ECO 3's: the partition's 16 and 105 and the top's 10, 23, 29 and
93, and ECO 2's proofs of them pass on ECO 4's RTL (``make mutant-proofs-eco4``, X18). No
mutant of the LCAS check survived.

The own checks pass at both periods:

- X19 (``make checks-eco4 port-eco4``): scan shift through 20 chains and 22,246 flops,
  four-state reset, flat timing at three corners in both modes (slow: +0.303 / +0.223 ns
  over every path; core insertion delay 3.495 ns, skew 0.535 ns), read loop of 7 cycles
  in all 16 banks at 9.71 ns, sky130 reference of ECO 4's function, workload stream
  identical on both netlists for 23,223 core cycles, remap record with release 1.2's
  wrappers, 478 instances paired.
- X20 (``make checks-eco4-g115``): the grade's checks on its ECO 4 levels, with capture
  offsets of 0.146 to 0.166 ns, core skew 0.425 ns, insertion delay 3.265 ns, flat +0.212
  / +0.208 ns, packer late by 0.000 ns, read loop at 8.70 ns, netlist match for 25,917
  core cycles and the hand-off views.
- X17 (``make known-misses KNOWN_MISS_ECO=4``), H4 (``make handoff-eco4``).

X19, X20 and H4 ran on the testbench of commit ``da31fc9``, whose workload, read-loop and
netlist-match runs the later change of ``mode_restart`` leaves as they were.

CI on a clean clone with an empty ``HOME`` with the lock, design and bench checks of the
four ECO 4 configurations added passed in 23 min 1 s (C18 on commit ``994ce43``), and
in 22 min 34 s with ECO 3's four left to ``make signoff`` (C19), since ECO 4's copy holds
ECO 3's patches and runs its cases. The partition's stream and the top's mutants (1,121
s) set the time, so CI now runs ECO 4's configurations in a fourth stream and the top's
mutants on seven threads, and it passed in 16 min 43 s (C20 on commit ``2b25b3e``).

What failed or went unchecked
-----------------------------

- No ``make signoff`` over the configurations on a clean checkout was run, so neither
  ECO 3 nor ECO 4 is a release. The hand-off views of X20 and H4 come from a checkout
  with uncommitted records.
- The first CI run with ECO 4 (C17) was stopped after about six minutes, once the
  testbench was to change.
- The timed aims of the shifted cases (``arm_reset`` and ``start_in_reset``,
  ``arm_record`` at 9.71 ns, ``m1a_arm_edge``, ``reset_min``'s sweep) rest on their
  passes and the generator's asserts and were not measured again with the read-loop
  probe. ``arm_reset``'s bound after its line reset is a multiframe looser.
- ``mfi_packet`` tests two positions of the errored byte (MFI1 = 3 and 11), and the one
  case in 256 in which a false packet's CRC matches is excluded by the generator, not
  driven. In lock the old model already gave the case's counts, so the case checks the
  RTL's fault; the model's fix shows only in its own tests, and no bench case drives a
  packet begun out of order out of lock.
- The top's branch coverage is 95.7% against ECO 3's 95.8%: the branch of the read
  scheduler at ``vcat_read_scheduler.sv`` line 1020 (member entry 11 lowest in the scan
  sweep) is no longer reached at 9.71 ns with the shifted cases.
- The model test "small group aligns at MFI 0x072" does not fail with ``--bad``, as
  before ECO 4.
