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
flat timing on the same build.

========================================== ============== ================ =====
Figure                                     Release 1.0    ECO 1            Run
========================================== ============== ================ =====
Partition setup, slow, func                +1.455 ns      +1.022 ns        S7
Partition hold, fast, func                 +0.087 ns      +0.088 ns        S7
Partition line clock setup, slow           +4.275 ns      +1.023 ns        X1
Partition shift setup / hold               +25.776 / +0.088 +25.777 / +0.088 S7
Cells added / removed / resized / moved    \-             251 / 171 / 2 / 0 S7
Nets routed again                          \-             835              S7
Mutants, all / control                     27/30, 17/20   27/30, 15/20     S7
Coverage, lines / branches                 100 / 93.0%    100 / 93.3%      S7
Static IR drop, partition                  0.042%         0.043%           S7
Flat core register to register, slow func  +1.004 / +0.745 +1.004 / +0.741  X1
Flat insertion delay / skew, core, slow    3.485 / 0.535  3.495 / 0.540 ns X1
========================================== ============== ================ =====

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
marker. Sign-off counts them as inside the black-boxed partition. The ECO top's run
(``-D build=build/eco1``) has not been made.

T1 added the typical corner to the flat timing of both levels (``make flat-timing-au4
flat-timing-rx``, and the flow's flat reports). On the released layouts the top gave
setup +2.185 ns and hold +0.136 ns in the functional mode (ports included), +27.329 and
+0.136 ns in shift, insertion delay 2.240 ns and skew 0.380 ns on the core clock, and
2.170 and 0.235 ns on the line clock. The check now also fails where a session leaves
out any of its figures, which was seen with the typical parasitics removed.

C3 ran ``.ci/run`` on a clean clone of commit ``5568b6a`` with an empty ``HOME``. With
the lock, design and bench checks of both ECO configurations added to the partition's
and the layout stream, it passed in 17 min 59 s, as C2 did without them.

What failed or went unchecked
-----------------------------

* Three mutants in the new logic survive the draw (91, 101 and 110: the held
  acknowledgement or the owed record stuck), besides the old ones. No run aims at
  a record entering in the check's own cycle (E2), or at two owed records at once
  (E3).
* Review case E1 is open (see above).
* The extra-rule DRC of the ECO top has not been run.
* The hand-off views of the ECO levels (``make handoff``) are not written yet.
* Release 1.1, one ``make signoff`` on a clean checkout covering all four
  configurations, has not been run.
