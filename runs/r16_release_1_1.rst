=====================================================
R16: release 1.1
=====================================================

Release 1.1 is release 1.0 with functional ECO 1 (changes F12 and F13) laid into the
routed partition. Before it could be recorded, the top's frozen check needed a start
that sign-off accepts, the serious review cases without a test needed one, and the
mutants that survived the last draws needed a better test or a shown reason. That work
found five more cases (E17 to E21), three of them serious, which are open and listed.

The ECO top's frozen check
--------------------------

The fix lies inside the partition, so the top's layout is the released DEF and the
command refused it as a start ("frozen.start is the final layout itself"), while the
released database file could not be read (schema 0.139 against the reader's 0.129).
The table of ``vcat_rx_eco1`` now starts from the released top's netlist and keeps
ports, netlist, logic and clock tree, the kinds that the ECO could disturb at the top.
Its goals are cells added, removed and resized, at most 0 each, and the setup slack
of at least 0.3 ns. Cells moved and nets routed again are not figures of a netlist
start. They are 0 by the byte comparison of the top's DEF, netlist and synthesis in
``make eco1-rx``, which ``make signoff`` runs and which fails on any difference. The
four ``tool:`` rows left ``signoff/pending``, which is empty again.

S13 is the whole run of ``vcat_rx_eco1`` with ``--record`` on commit ``ef24d38``, on the
layout and testbench of S12:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 177 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS vcat_rx_eco1: 31 passed; not applicable: rebuilt, faults, record

The frozen items (ports, netlist, logic, clock tree) each found 0 changes, and the
figures were 0 cells added, removed and resized, setup +0.393 ns and hold +0.089 ns.
Its mutant draw was S12's, 26 of 30 and 15 of 20.

Tests for the open review cases
-------------------------------

Each serious review case whose test column said none now has a bench case, or a
protocol-model check where the ports cannot show it. The new bench cases are chained
into existing runs, because sign-off allows twelve.

============ ========================= =========================================================
Case         Run, case                 Fails on
============ ========================= =========================================================
W4           ``delay``, ``start_lom``  a scheduler that drops a start when the group leaves
                                       alignment (out of alignment past the bound, 6 frames
                                       missing)
W5           ``lcas``, ``lcas_drain``  a switch that is not planned (118 cycles for 115 words)
E2           ``lcas``, ``arm_record``  a record that does not take the overflow of its own
                                       cycle (332 stale group words)
E8           ``reset_line``,           a start taken during the reset and dropped (out of
             ``start_in_reset``        alignment past the bound)
E9, E11      ``reset_core``,           the armed state kept through a line reset (19 words after
             ``reset_read``            it, at most 6 allowed); a member table that keeps a
                                       partition's entries at a change of mode (4 overflows)
E10          ``reset_core``,           the RTL without F13 (out of alignment past the bound)
             ``mode_leave``
E15          ``reset_core``,           the RTL without F13, and the armed state kept through
             ``held_reset``            the reset (56 stale group words)
============ ========================= =========================================================

The W5 drain took 114 core cycles for 114 group words, one word a cycle, with nothing
lost against the rule. The probe build counts 120 cycles for the 120 words after the
last word before the removal. The cycle that change F10 saves is not seen at the
ports: with F10 taken out the switch comes a cycle later, but the reinterleaver's lag
takes it up. The figure is given in note lines, so sign-off's drain goal still takes
the workload's drain. Case E3 (two owed records at once) has no bench case, because at
the ports the first overflow record already takes the group out of alignment and a
lost second record would show only in a realignment about seven frames later.

The protocol models had no part of the arm handshake that F12 and F13 change. A new
model, ``arm_handshake`` in *Sulfur-VCAT protocol models*, follows it cycle by cycle in
one partition with two members, and its second run makes both arms overflow at once
(E3). ``make eco1-model`` runs all five models on the patched copy (run MD1, one core):

================== =========== ======== ======
Run                States      Time     Result
================== =========== ======== ======
lcas_messages      3,340,454   31 s     pass
read_path          5,153,234   469 s    pass
read_path_stalls   1,230,945   116 s    pass
arm_handshake      1,370,435   43 s     pass
arm_handshake_owed 1,281,240   112 s    pass
================== =========== ======== ======

Seven broken rules (``MODEL_BREAK_ARM=1`` to ``7``: the arm acknowledged at once, the
flag not taken with the record of its own cycle, two owed records together, no single
cycle, ``rec_armed`` masked for an absent member, a start cancelled by a reset it was
taken in, a line reset that does not end the start) each fail. The model found A1, a
one-cycle rise of ``rec_armed`` at an asynchronous line reset that zero-delay simulation
cannot reach (review case E17).

Surviving mutants
-----------------

S12 left survivors 0, 11, 23, 29, 92, 93, 99, 108 and 109 at the top (10 of an older
list is this draw's 11; the draw's own 10 was proved equivalent by sign-off), and S11
left 27 and 106 at the partition. Each was applied by hand to a scratch copy, or run
from sign-off's mutated netlist, against the new checks.

========== ============================================= =============================================
Survivor   Change                                        Result
========== ============================================= =============================================
top 99     a failed order ignored while reading          caught by ``m1a_sq_clash`` (``regs``): two
                                                         members with one SQ
top 108    the record limit of partition 1's member 0    caught by ``m1a_record_limit`` (``regs``): its
                                                         J1 record waits behind two others
top 92,    a restart ignored in partition 1's writer     caught by ``mode_restart`` (``linecfg``):
top 109                                                  nine changes of mode against a word in the
                                                         writer
part. 27   bit 0 of the ring length in the arm check     caught by ``m1a_arm_edge`` (``jump``): an arm
                                                         at exactly a ring less one
top 0      a lost lock of partition 3's member 0         visible, and the better test shows fault E20:
           not marked for a later wait                   the design fails ``lcas_lag`` and the mutant
                                                         passes it (a known miss)
top 23     the carry into byte 3 of a refused-word       visible only after 16,776,960 events, about
           counter                                       2.7 hours of simulation; the counter step is
                                                         proved in ``make mutant-proofs``
top 29     the output FIFO's overrun flag never set      invisible under the frame credit, proved at
                                                         the FIFO bounded and by induction; the credit
                                                         itself is not proved
top 11     a Gray read count kept through a reset of     not seen within 60 clock events of the arm
           both domains                                  handshake, both clocks free (bounded proof);
                                                         later starts rest on reasoning
top 93     the arm request set by the clear of both      not seen within 80 events if no start comes
           resets                                        within 40 core cycles of a core reset's hold
                                                         (bounded proof under that assumption, which is
                                                         not proved); seen with a start after 24 cycles
part. 106  the CONFIG acknowledge toggle set by the      not seen within 60 events for resets of the
           clear of both resets                          specified length (bounded proof); seen with
                                                         resets of two edges
========== ============================================= =============================================

The proofs and their reasoning are in ``checks/README.rst`` (section Mutant proofs).
The proofs of 11, 93 and 106 run on the arm and ``CONFIG`` handshakes with both clocks
free (one or two core edges between line edges), synchronizers that may resolve a
cycle late and resets of at least 16 cycles. They are bounded, and each has a cover
run that shows the depth reaches the handshake after the difference, and a run that
fails on a visible mutation or a broken assumption. ``make mutant-proofs`` runs them
all (X7, about 25 minutes on one core). The equivalence checker of the team was
tried on the FIFO first. It takes no assumption on the inputs, so it reported the
difference that a read of the empty FIFO makes (``tools/log/mutant_proof_equivalence.txt``).

S14, a whole run of ``vcat_au4_eco1`` without ``--record`` with the testbench of commit
``609aee8`` (its mutant draw ran on that of ``bc54de2``, which adds only a known miss's
labels), gave SIGNOFF PASS with 31 checks and the partition's draw at 30 of 30 and 19 of
20, survivor 106 alone.

Faults found on the way
-----------------------

The probe of survivor 0 found that the top's read scheduler never waits for a member
that lags the payload members after a core reset, because every ``resync`` bit is set
from the reset and a lagging member never clears its own (E20). When LCAS adds such a
member, its first payload record is late, the group leaves alignment and a frame is
lost. The ``lcas`` case with member 3 ten words behind member 1 shows it, on release
1.0's RTL as on ECO 1's. A second probe at member 1's delay found that a boundary record
arriving in the cycle in which the order builder starts is left out of that build,
which is not discarded (E21). The order is taken without the member, the group stays
aligned, and 42 of 80 frames went without member 3. Both lie in the top, which ECO 1
leaves unchanged, so both stay open. Each is kept as a testbench case outside
sign-off's runs, and ``make known-misses`` runs them:

.. code-block:: text

   ERROR: frame 3 (600 bytes) not delivered, frame 5 came instead
   ERROR: read tag 21 (target 0 address 0017): value 00000001, expected 00000000 under mask ffffffff
   known-misses: lcas_lag FAILS as listed (2 errors)
   ERROR: frame 3 (600 bytes) not delivered, frame 9 came instead
   ERROR: read tag 04 (target 0 address 0003): value 00d80031, expected 00000041 under mask f000ffff
   ERROR: frame 12 (154 bytes) not delivered, frame 19 came instead
   known-misses: lcas_race FAILS as listed (3 errors)

In scratch copies, setting a ``resync`` bit only when a locked entry loses lock, and
discarding a build in the cycle in which it starts, made both cases pass with all
twelve sign-off runs still passing. Neither change was reviewed, and a later ECO of the
top would carry them. The bench work on changes of mode found E18: after a change of
mode the published count walks from its old value to the new write count, up to 8,192
line cycles, and the group cannot align on the member until it arrives (in one trial
it went from 2,623 to 4,737 while the write count went from 8 to 144). A start whose
margin check passes on a count still ahead of the writer might read words not yet
written, which no run has shown. E19 is a staggered reset in which the core clears and
the line does not, so that records queued during the core reset cross afterwards as
locked, which cost one alignment loss in a trial. The specification lists E18, E20 and
E21 in its section Known faults.

Testbench time
--------------

========================== ================ ===============
Run                        S13 (us)         now (us)
========================== ================ ===============
workload                   225              225
vc3                        613              556
lcas                       171              443
gfp                        277              256
regs                       250              357
delay                      299              324
overflow_realign           1,016            867
linecfg                    210              235
reset_core                 103              422
reset_line                 346              417
reset_min                  166              166
jump                       247              405
all                        3,923            4,673
========================== ================ ===============

The twelve runs simulate 19% more line time than before. overflow_realign, delay, vc3
and gfp were cut where the cases kept every property that the generator asserts and
every mutant they had caught, but the new cases cost more than that saved. Sign-off
measured 53 to 61 s of runs on a loaded machine, against its advice of 40 s.

Release run
-----------

Release 1.1 is commit ``88798de``. One ``make signoff`` on a clean clone of it, with an
empty ``HOME`` and all four sign-off runs held to the release bars, rebuilt both levels
from RTL to GDS, laid ECO 1 into the partition and passed every step (run REL11, thirteen
pinned cores)::

   env HOME=EMPTY make signoff SIGNOFF_FLAGS=--release THREADS=12 RUN_PREFIX='taskset -c 0-3,6-14'

   SIGNOFF PASS vcat_au4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vcat_rx: 31 passed; not applicable: frozen, rebuilt, faults
   eco_compare: plan: 239 cells and 9 flops to add, 73 pins to rewire, 0 registers to remove
   SIGNOFF PASS vcat_au4_eco1: 31 passed; not applicable: rebuilt, levels, faults
   copy: the ECO top's DEF, netlist and synthesis equal the released ones
   SIGNOFF PASS vcat_rx_eco1: 32 passed; not applicable: rebuilt, faults
   scan_shift: PASS, vcat_rx: 20 chains, 22186 flops
   scan_shift: PASS, vcat_rx: 20 chains, 22222 flops
   four_state: PASS, every control output known after reset
   flat_timing: PASS, vcat_rx: 6 sessions
   read-loop: PASS, every read returned within 7 core cycles
   remap: PASS, 478 wrapper instances paired
   netlist_match: PASS, 23160 core cycles of out_valid, out_ready, out_data, out_be, out_sop, out_eop and host_ready alike
   handoff: vcat_rx: 11 views in build/handoff/eco1/vcat_rx, commit 88798de1a6c2 (clean)
   mutant-proofs: PASS top 93: not visible within 80 clock events if starts wait 40 core cycles after a core reset, ...
   signoff: SIGNOFF PASS at both levels of release 1.0 and of ECO 1 (release 1.1), and every own check passed

   real    91m17.966s

Every own check passed at both levels of both releases (scan shift, four-state, flat
timing at three corners and both modes, the target checks with 8 and 7 items). The
record check of each run passed against ``runs/signoff.csv``, and the rebuilt DEFs of
both released levels and the ECO partition's DEF and netlist are byte for byte those of
S13 and S14, so the flow repeats.

============================== ============ ============ ============== ==============
Figure                         vcat_au4     vcat_rx      vcat_au4_eco1  vcat_rx_eco1
============================== ============ ============ ============== ==============
Setup, slow, func (ns)         +1.455       +0.393       +0.966         +0.393
Hold, fast, func (ns)          +0.087       +0.089       +0.088         +0.089
Cells added / removed /        \-           \-           273 / 172 / 0  0 / 0 / 0
resized
Mutants, all                   27 of 30     26 of 30     30 of 30       26 of 30
Mutants, control               17 of 20     15 of 20     19 of 20       19 of 20
Coverage, lines / branches     100 / 93.0%  99.1 / 95.6% 100 / 93.3%    99.1 / 95.6%
Bench runs, sign-off's sum     41 s         46 s         61 s           62 s
============================== ============ ============ ============== ==============

The ECO draws left survivor 106 at the partition and 0, 11, 23, 29 and 93 at the top,
each with its proof or known miss above. The release 1.0 configurations run release
1.0's testbench, as before.

A first attempt stopped twice before this run. The machine's disk filled while the top
was reported, and a clean run then found that ``make signoff`` did not build the ECO
configurations' design descriptions, which earlier runs had found from an earlier
``make eco1-src``. The sign-off steps of both ECO configurations now build them.

C6 ran ``.ci/run`` on a clean clone of commit ``6c9b79a`` with an empty ``HOME``: pass in
16 min 17 s. CI runs the mutant proofs but the three longest bounded runs (11-bounded,
11-reach and 93-reach), which ``make signoff`` runs.

What failed or went unchecked
-----------------------------

* Faults E18, E20 and E21 are open. The known misses ``lcas_lag`` and ``lcas_race`` fail
  as listed and stay outside sign-off's runs, because a failing bench would measure no
  mutant. E19 and E17 are minor and open.
* The proofs of survivors 11, 93 and 106 are bounded, not unbounded (an unbounded
  attempt on 106 did not end in 10 minutes). Survivor 93's proof assumes a wait of 40
  core cycles after a core reset before a start, which is not proved and is shortest
  where only the core side clears. The frame credit that the proof of 29 assumes is not
  proved.
* Survivor 23 is visible only after 2.7 hours of simulation, which no run makes.
* E3 has no bench case, and E8's arm after the reset is hidden at the ports by the lost
  lock, so only the protocol model checks those parts.
* The aims of ``arm_record``, ``start_in_reset`` and ``mode_restart`` rest on the
  design's latencies. A change of latency can make such a case pass without reaching its
  cycle, which only a probe build shows.
* The testbench's driver counts the accepting edge of a host word one edge late in
  Verilator, where a delayed nonblocking assignment suspends the process. ``mode_restart``
  now takes the edge at the port, but ``arm_reset`` and ``mode_leave`` still use the
  driver's count, with a tolerance of one cycle.
* Lost records at a partition's record queue cannot be seen at the ports: a burst that
  dropped 1,883 records in a trial passed the bench.
* The protocol model of the arm handshake is small (two members, a queue of two, one
  reset), and leaves out core resets and resets of both domains.
