=====================================================
R15: functional ECO 1 on the released layout
=====================================================

Release 1.0 kept review case W6. An arm that found the member's first unread word
overwritten was acknowledged at once, and its overflow travelled only in the
member's next record, so the group stayed aligned and read words of the previous
ring lap. The testbench's new case (second part of the ``overflow_realign`` run)
shows it on release 1.0's RTL:

.. code-block:: text

   ERROR: GROUP_STATUS after the start that found the first unread word overwritten: value 00530021 error 0, bits 00000001 must be clear
   overflow_arm: group words counter 158 before the start and 498 after it
   ERROR: overflow_arm: 340 group words delivered from the start at line cycle 10810, whose frame began on an overwritten word: words of the previous ring lap reached the deframer
   ERROR: frame of 370 bytes is not listed, frame 2 of 307 bytes was due
   BENCH FAIL (4 errors)

The earlier text of the specification (up to seven words, one FCS failure) was
wrong on both counts, and was corrected with change F12.

Fix
---

Change F12 holds the acknowledgement of such an arm until a status record of the
member with the overflow flag has crossed the record queue, so ``rec_armed`` rises
only after the scheduler has left alignment. It adds six line-domain registers
(``report_wait_q`` of each member's arm receiver, ``owed_q`` of the record
builder) and 41 synthesized cells, and keeps every partition port. The same run
passes with the patch, as do the other eleven. A fresh review of the changed
specification found cases E1 to E6 (section E of the review table). E2 to E6 are
settled in the specification. E1, a line reset or a change of mode during an arm
handshake that leaves the scheduler waiting until a core reset, was already
present in release 1.0 and is left open.

ECO on the routed partition
---------------------------

``make eco1-au4 eco1-rx`` synthesizes the patched RTL, compares it register by
register with the released synthesis (70 registers with a changed next state, 6
new, no output changed), copies the changed cones into the released database,
sweeps what goes dead, places the new cells with every start cell locked, routes
the touched nets and repairs on extracted routes. The new registers join line
clock leaves (two new leaf buffers) and line-domain scan chains.

.. code-block:: text

   ECO: 222 cells and 6 registers added, 70 pins rewired
   ECO: 171 cells swept, 0 registers removed
   ECO: new cells legalized, the farthest 18.4 um from its first place
   ECO: 432 nets touched and routed again
   Timing: -0.835 ns setup, 0.088 ns hold on the extracted routes
   Timing: round 1, 1.023 ns setup, 0.088 ns hold on the extracted routes
   Route: 1 rounds of repair, 0 violations, 0 wiring faults, 0 antenna violations

The routed netlist was proved equal to the patched synthesis by the same
comparison (``6_final_compare.rpt``: no register or output differs). The top
database is the released one, read with the ECO partition's views and streamed
again with its GDS. ``doc/images/vcat_au4_eco1.png`` marks the 251 added cells.

Results
-------

S7 is the whole sign-off run of ``vcat_au4_eco1`` with ``--record`` on commit
``00dbb16``'s ECO build (layout from the released databases of commit
``2608e30``), S8 that of ``vcat_rx_eco1``. X1 is the ECO flow's own reports and
flat timing on the same build. This first build holds change F12 alone. The build
that stands, with change F13 as well, is given in section ECO with F12 and F13
(runs S9 and S10).

========================================= ================== ============================= ======
Figure                                    Release 1.0        ECO 1                         Run
========================================= ================== ============================= ======
Partition setup, slow, func               +1.455 ns          +1.022 ns                     S7
Partition hold, fast, func                +0.087 ns          +0.088 ns                     S7
Partition line clock setup, slow          +4.275 ns          +1.023 ns                     X1
Partition shift setup / hold              +25.776 / +0.088   +25.777 / +0.088              S7
Cells added / removed / resized / moved   \-                 251 / 171 / 2 / 0             S7
Nets routed again                         \-                 835                           S7
Mutants, all / control                    27/30, 17/20       27/30, 15/20                  S7
Coverage, lines / branches                100 / 93.0%        100 / 93.3%                   S7
Static IR drop, partition                 0.042%             0.043%                        S7
Flat core recovery / removal, slow func   +1.004 / +0.745 ns +1.004 / +0.741 ns            X1
Flat core register to register, slow func +0.601 / +0.284 ns +0.601 / +0.284 ns (F12, F13) F3, F4
Flat insertion delay / skew, core, slow   3.485 / 0.535      3.495 / 0.540 ns              X1
========================================= ================== ============================= ======

X1 printed +1.004 / +0.745 ns and +1.004 / +0.741 ns as the core clock's flat register to
register figures. They were the recovery and removal checks of the flops' reset pins, because the
layout's flat report took the first path group of its report, which is the asynchronous one. The
register paths of the released top read +0.601 / +0.284 ns (F3, R20). X1's layout, with F12
alone, is not kept, so its register figure was not measured again. The ECO 1 build with F12 and
F13 reads +0.601 / +0.284 ns (F4).

The partition's worst setup moved to the line clock. Before repair it was
-0.835 ns, on the new cone's longest path, and one round of repair brought it to
+1.023 ns, against the ECO's target of 0.5 ns. The core clock's read loop is
unchanged (+1.454 ns at the capture registers).

S8, the whole run of ``vcat_rx_eco1`` with ``--record``, passed 29 checks, among them
bench (12 runs on the patched RTL), mutants (26 of 30 and 14 of 20), coverage (99.1%
and 95.6%), equivalence, rtl, slack (setup +0.393 ns, hold +0.089 ns with the ECO
partition's views), drc, lvs and ir (0.051%). Its verdict was SIGNOFF FAIL on two
checks that the command cannot serve here:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 9 s
           error run: frozen.start is the final layout itself
   ERROR goals        4 of 7 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...

The fix lies inside the partition, so the ECO top's database is the released one,
byte for byte, and the frozen check refuses a start equal to its final layout. The
ECO's figures on the top (cells added and moved, nets routed again) come from that
check, so their goals have no figure. All four items stand as ``tool:`` rows in
``signoff/pending``, with the byte comparison of the top's DEF, netlist and
synthesis and the comparison of its parasitics in ``make eco1-rx`` standing in. A
later ``--only frozen,slack,goals`` run showed frozen as OPEN and the three goals
carrying their rows. The top of ECO 1 is therefore not signed off.

X2 ran the project's own checks on the ECO netlists (``make checks-eco1``, commit
``00dbb16``'s build). Scan shift passed through every chain: 4 chains and 3,015 flops
in the partition, 20 chains and 22,210 flops at the top, so the six new registers sit
on line-domain chains. The four-state reset simulation passed. Flat timing of the top
with four ECO partitions passed at every corner and mode: setup +0.311 ns and hold
+0.227 ns at the slow corner, +2.184 and +0.135 ns at the typical and +3.119 and
+0.088 ns at the fast corner (functional mode, ports included).

Hand-off gaps of release 1.0
----------------------------

D1 ran sign-off's drc check alone with the kit's extra rules on the released top's
merged GDS (``signoff run signoff/vcat_rx_drc.toml --only drc``, 3,089 s, the longest
extra deck 2,807 s on one core): 3 of 3 items passed, 0 markers counted. The report
holds seven raw markers of rule M5.d (minimum Metal5 area), each a 0.29 x 0.2 um pad
where a Via4 lands at the end of a partition's own Metal5 wire (three in ``u_au4_0``,
two each in ``u_au4_1`` and ``u_au4_3``). Sign-off keeps the partition's metal within
3 um of the top's shapes, and the streamed GDS gives wires a net-name property and via
cells none, so the pad and its wire stay separate shapes there. In the layout they are
one shape of 0.34 to 10.2 um2, and the partition's own extra-rule run reports no M5.d
marker. Sign-off counts them as inside the black-boxed partition. D2 ran the same check
on the ECO top of the first build (``-D build=build/eco1``, 3,219 s): 3 of 3 items
passed, 0 markers counted. It holds the same seven raw M5.d markers and an eighth of the
same shape inside ``u_au4_2``, on a net that the ECO routed again, and the partition's
own extra-rule run in S9 has no marker. D3 ran it on the ECO top of the build that
stands (6,637 s, the extra deck on two cores as one job): 3 of 3 items passed, 0
markers counted, and its raw markers are exactly D1's seven.

T1 added the typical corner to the flat timing of both levels (``make flat-timing-au4
flat-timing-rx``, and the flow's flat reports). On the released layouts the top gave
setup +2.185 ns and hold +0.136 ns in the functional mode (ports included), +27.329 and
+0.136 ns in shift, insertion delay 2.240 ns and skew 0.380 ns on the core clock, and
2.170 and 0.235 ns on the line clock. The check now also fails where a session leaves
out any of its figures, which was seen with the typical parasitics removed.

C3 ran ``.ci/run`` on a clean clone of commit ``5568b6a`` with an empty ``HOME``. With
the lock, design and bench checks of both ECO configurations added to the partition's
and the layout stream, it passed in 17 min 59 s, as C2 did without them.

Change F13: the fix of review case E1
-------------------------------------

The review of change F12 left case E1 open. A line reset or a change of mode during
an arm handshake ended the handshake with the member unarmed, ``rec_armed`` never
rose, and the scheduler held the member as starting until a core reset. Change F13
answers such a start with a single core cycle of ``rec_armed``: a flag a member,
set by a start and cleared once the member is armed, gives the cycle once the start
is no longer wanted and no handshake is in flight. The scheduler takes the member as
armed, sees it fall, stops it and aligns again. It adds 3 core-domain registers and
65 synthesized cells (15,446 against 15,381). A review of F13 against the
requirements and the changed specification gave cases E7 to E16. None needed an RTL
change. The specification now states the stop after the single cycle, starts taken
during a reset, the armed state at a line reset, absent members and the member table
after a change of mode.

The testbench's new case ``arm_reset``, the second case of the ``reset_line`` run,
resets the line 26 core cycles after the latest J1 of an alignment, inside the arm
handshake, and later writes ``CONFIG`` of the same partition 25 cycles after it.
Each time the group must align again within a bound that the vector generator
derives. With change F12 alone both parts fail:

.. code-block:: text

   ERROR: arm_reset: the group is still out of alignment at line cycle 2619, the bound after the line reset at core cycle 30814
   ERROR: arm_reset: the group is still out of alignment at line cycle 4039, the bound after the change of mode at core cycle 33330

With F13 they pass, on seeds 1 to 20 as well. The aims were found by a sweep of 16
line phases on the RTL without F13 (the group stays out of alignment for a reset 22
to 30 cycles after the J1, and for a write 22 to 29 cycles after it). Checks in the
case fail if the reference alignment time drifts out of 34 to 42 cycles, or if the
group is aligned before the reset lands. The top ports cannot show the start request
itself, so a separate build with the read-loop probe showed the reset 3 core cycles
after the last start request reached the partitions.

The same patch tests the three mutants that had survived S7. Each was applied by hand
and now fails a check:

================ ==================== =========================================================
Mutant           Run                  Check that fails
================ ==================== =========================================================
91, member 2's   ``overflow_realign`` GROUP_STATUS at the pair check, now with member 2
held ack                              overflowing
101, owed        ``reset_line``       an H4 register read 48 line cycles after a line reset
record                                that falls between H4 bytes
110, member 0's  ``overflow_realign`` the group-words check, with the record queue held full
held ack                              while the overflowed arm waits (68 stale words)
================ ==================== =========================================================

ECO with F12 and F13
--------------------

``make eco1-au4 eco1-rx`` took the patch with both changes into the released
database (X3). The plan added 239 cells and 9 registers and rewired 73 pins,
among them the buffers of the three ``rec_armed`` ports, which now take the flag's
single cycle. The flow's register comparison first stopped on a changed output, and
was corrected to take output ports before register pins. The new core-domain flags
joined core clock leaves and core chains.

The first sign-off look at the layout (P1) failed the frozen placement: repair had
resized six start cells, and legalization moved them as if they were new. Repair now
holds every start cell as it is (X4). That left the edit's two worst endpoints to
new cells only: sizing them gave 0.966 ns, and repair then buffered 52 more cells to
reach its aim of 1.0 ns, which took the ECO to 325 cells added against its target of
300 (P2). With the aim at 0.9 ns the repair sizes and stops (X5):

.. code-block:: text

   ECO: 239 cells and 9 registers added, 73 pins rewired
   ECO: 172 cells swept, 0 registers removed
   ECO: 481 nets touched and routed again
   Timing: 0.555 ns setup, 0.088 ns hold on the extracted routes
   Timing: round 1, 0.964 ns setup, 0.088 ns hold on the extracted routes

============================================ ========== ========== ========== =====
Figure                                       P1         P2         X5, S9     Target
============================================ ========== ========== ========== =====
Cells added                                  \-         325        273        300
Start cells moved                            6          0          0          0
Nets routed again                            \-         \-         918        1,000
Partition setup, slow, func                  +1.075 ns  +1.454 ns  +0.966 ns  0.5
============================================ ========== ========== ========== =====

S9 is the whole sign-off run of ``vcat_au4_eco1`` with ``--record`` on this build
(commit ``a78a851``): SIGNOFF PASS, 30 checks. Setup +0.966 ns and hold +0.088 ns,
273 cells added, 172 removed, none resized or moved, 918 nets routed again, mutants
29 of 30 and 19 of 20 (survivors 27 and 106, both of release 1.0's logic), coverage
100% of lines and 93.3% of branches, static IR drop 0.044%. The testbench's runs took
61 s against sign-off's advice of 40 s. The own checks on the new ECO netlists (X6,
``make checks-eco1``) pass: scan shift through 4 chains and 3,018 flops in the
partition and 20 chains and 22,222 flops at the top, four-state reset, and flat
timing at three corners (top, slow func: setup +0.311 ns, hold +0.223 ns).

``doc/images/vcat_au4_eco1.png`` now marks the 273 cells added by this build.

S10 is the whole run of ``vcat_rx_eco1`` with ``--record`` on the same build. Its
verdict is SIGNOFF OPEN: 29 checks pass, among them bench (12 runs on the patched
testbench), mutants (26 of 30 and 14 of 20), coverage (99.1% of lines and 95.5% of
branches), equivalence, rtl, slack (setup +0.393 ns, hold +0.089 ns with the ECO
partition's views), drc, lvs and ir (0.051%). Frozen and the three goals on its figures
stay open on their ``tool:`` rows, as in S8:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 12 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        4 of 7 items passed, 0 s
   SIGNOFF OPEN vcat_rx_eco1 (not signed off): 29 passed; open: frozen, goals

The frozen rows were tried again with the same version of the command (1.6d). A start
from the released top's database file stops on its newer schema (``incompatible
database schema revision 0.139 > 0.129``). A start from the released top's netlist
passes, but it checks only netlist, logic, ports and clock tree, and gives no
``cells_moved`` or ``nets_rerouted``, so two goals would still have no figure and the
placement, pins, outline and layers of the top would go unchecked. The table therefore
keeps the released DEF as its start, and ``make eco1-rx`` compares the top's DEF,
netlist and synthesis byte for byte and its parasitics at each corner.

S10's draw left survivors 0, 23 and 29 (release 1.0's, explained in R13), and 11, 92,
93, 99, 103, 108 and 109. Of these only 103 lies in ECO 1's logic: the record path of
the held acknowledgement stuck at 0, in partition 3's member 0, which no run then
overflowed at an arm (tested since, in S11 and S12).

S11 and S12 repeat S9 and S10, with ``--record``, on the same layout with the
testbench of commit ``cb8d766``. There the overflow at the arm (second part of
``overflow_realign``) runs in partition 3's member 0, with members 1 and 2 of that
partition keeping its record queue full, so that survivor 103 fails:

.. code-block:: text

   ERROR: leader's overflow counter after the start, one overflow found at the arm: value 00000033 error 0, expected 00000001
   ERROR: 7 listed frames that must come are missing

Without the record path the arm is applied again once the overflow has been reported,
finds the same overflow and loops. S11 gave SIGNOFF PASS with S9's figures (mutants 29
of 30 and 19 of 20, survivors 27 and 106). S12 gave SIGNOFF OPEN as S10, 29 checks
passing, with mutants 26 of 30 and 15 of 20. Its black-box note for the partition's drc
and lvs names S9's report, which is of the same layout. The survivors left are of
release 1.0's logic, and none was caught by a new check in the time given:

* 92 and 109 (a restart ignored in partition 1's writer) need a change of mode of
  partition 1 in the line cycle of a pending word. No case changes its mode, and the
  reference model does not predict the counters across a change of mode to the cycle.
* 93 (the arm request value set by the clear of both resets) adds a disarm handshake
  after a reset of both domains, and 106 at the partition delays the first ``CONFIG``
  handshake after such a reset by a few cycles. Neither was seen at the ports, and
  neither is proved invisible.
* 11 (a read count not cleared by both resets) is replaced at the member's next arm,
  and no case reads FILL before that arm.
* 27 at the partition needs an arm at a distance of exactly the ring length less one.
* 99 and 108 were not analysed.

H2 is ``make handoff`` on this build: the ECO views in ``build/handoff/eco1/`` beside
release 1.0's. The partition's LEF is the released one, its netlist, Liberty, SPEF and
SDC differ. The top's LEF, netlist and constraints equal release 1.0's, its SPEF differs
only in the date line, and its Liberty differs by the partition's models (no table
value moves by more than 60 ps at the slow corner, the core clock's minimum period stays
9.109 ns).

C4 ran ``.ci/run`` on a clean clone of commit ``6446bf1`` with an empty ``HOME``, with
the new testbench patch in the ECO configurations' bench checks: pass in 17 min 11 s. C5 did the same
on commit ``528d8b6``, with the testbench of S11 and S12: pass in 17 min 38 s.

What failed or went unchecked
-----------------------------

* The ECO top is not signed off: frozen and three goals stay open on their ``tool:``
  rows (S8, S10). Release 1.1, one ``make signoff`` on a clean checkout with SIGNOFF
  PASS at all four configurations, cannot be reached while they stand, and was not run.
* Survivors of the draws: 27 and 106 at the partition (S11), and at the top 11, 92, 93,
  99, 108 and 109 of release 1.0's logic besides 0, 23 and 29 (S12), without a better
  test. 99 and 108 were not analysed.
* No run aims at a record entering in the check's own cycle (E2), at two owed records
  at once (E3), at a start of an absent member or a member leaving the mode during its
  start (E10), or at a line reset during the held acknowledgement of an overflowed arm.
* ``make model`` was not rerun on the patched copy.
* The testbench's runs take 45 to 61 s against sign-off's advice of 40 s.
