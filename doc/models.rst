Protocol models
===============

Two Murphi models check the LCAS control protocol and the read path before
the member table and scheduler RTL is written. The first follows the LCAS control messages of one group from the
source to this block, multiframe by multiframe. The second follows the member
table, the read scheduler and the partitions' write side cycle by cycle, with
the crossings between the line and core clocks. Both run at the smallest size
at which requests collide, and both stop at the first broken property with a
trace. A third model, added with functional ECO 1, follows the arm handshake that
changes F12 and F13 change (section Arm handshake model). Functional ECO 2
changes rules of the read path model and adds two runs of it (section
Functional ECO 2).

Running the models
------------------

``make model`` runs both models. It is not part of CI. It needs the Debian
package ``rumur`` (``apt-get install -y rumur``) and fails if it is missing.
Each model is translated to C by rumur, compiled with ``cc -O2 -mcx16`` and run
with two threads. The checker's log is kept in ``build/model/<run>.log``, with
the trace of any failure. A run prints ``PASS`` or ``FAIL``, and a run that is
not finished after five minutes fails.

.. list-table:: Make variables
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``MODEL_BREAK_LCAS``
     - 0
     - brings back one rule of the message model as first written (1 to 3)
   * - ``MODEL_BREAK_READ_PATH``
     - 0
     - brings back one rule of the read path model as first written (1 to 6)
   * - ``MODEL_THREADS``
     - 2
     - checker threads
   * - ``MODEL_TIME_LIMIT``
     - 300
     - seconds a run may take

``make model-lcas_messages``, ``make model-read_path`` and
``make model-read_path_stalls`` run one model each.

.. list-table:: Results (two threads)
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``lcas_messages``
     - 3,340,454
     - 8,986,738
     - 18 s
     - no error, no deadlock
   * - ``read_path``
     - 5,153,234
     - 16,808,942
     - 242 s
     - no error
   * - ``read_path_stalls``
     - 1,230,945
     - 3,980,875
     - 55 s
     - no error

The three runs take about six minutes together, compilation included. The
``read_path`` run grew by a quarter with the frame switch on the last read and
the stops and starts at frame boundaries, and by a few percent more with the
alignment on payload members and the limits of rule 1. It keeps about 58 s of its
five minutes, so a further rule may need the model cut down.

LCAS message model
------------------

``model/murphi/lcas_messages.m`` has three members. At the start member 0
carries payload with NORM and SQ 0, member 1 with EOS and SQ 1, and member 2 is
IDLE. The source can run each of these procedures once, in any order and at any
multiframe:

* add member 2: it sends ADD, waits for the far end's MST = OK, and then sends
  EOS for member 2 and NORM for the former last member;
* remove member 0: it sends IDLE and renumbers the others;
* member 1 fails (DNU) and later recovers (NORM or EOS).

After each renumbering the source waits for the far end's RS-Ack before it
completes an add or starts a removal, so an add and a removal overlap whenever
the removal falls between ADD and MST = OK. Every packet carries CTRL, SQ, GID,
MST and RS-Ack. The far end's answers are events of the model, because this
block only receives.

Each member's packets reach the sink on their own path, one packet in flight a
member, so one member can be up to two multiframe starts ahead of another. One
packet in the whole run may fail its CRC. The sink keeps each good packet's SQ
and CTRL as pending fields with the multiframe they apply to, moves them in
force at the J1 of that multiframe's first frame, and writes a boundary record
with the fields in force into the member table (four multiframes a member). The
scheduler reads a multiframe as soon as every member's record for it is in.

The model checks:

* order: every member's packets arrive in multiframe order, and pending fields
  are put in force at exactly the multiframe they name;
* ownership: in every multiframe the payload-carrying members (NORM or EOS in
  force) have distinct SQs, so every payload position has exactly one owner;
* data: the scheduler's member order for each multiframe is the order in which
  the source distributed that multiframe's payload;
* unexpected messages: every CTRL change that the scheduler sees is one that a
  G.7042 source makes, and a member that carries no payload does not take the
  group out of alignment;
* deadlock: no state is left without a rule to fire.

A CRC error makes the sink keep the previous fields for one multiframe, so the
data check and the CTRL-change check are waived for the multiframe that the
failed packet names and the one after it. Ownership is never waived: two
carrying members may share an SQ only after a CRC error, and the group then
leaves alignment (finding L1).

The model leaves out the frames inside a multiframe (all sixteen share the
fields in force), the H4 nibble capture, the CRC computation and multiframe
lock (a CRC error or a loss of lock is an event), the use of GID (carried but
not checked by the block), non-LCAS groups and CTRL = FIXED, the group's
start-up before the first good packet (the sink starts in step with the
source), and the timing of records and reads, which the read path model covers.

Read path model
---------------

``model/murphi/read_path.m`` models two members, each in its own partition. A
member's frame has three payload words, and its line-side events are J1 (with
the boundary record), word 0, H4 (with the status record), words 1 and 2 and one
overhead slot, one event every third line cycle. The member streams are offset
by up to six line cycles (two words) either way, fixed for the run.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - ring
     - 5 words
     - 1,365 to 4,096 words
   * - write and read counts
     - modulo 8 (the ring does not divide it, so the offset is carried)
     - modulo 8,192
   * - MFI
     - modulo 4
     - modulo 4,096
   * - member table
     - 2 MFI slots a member
     - 8
   * - alignment margin
     - 2 words
     - 64 words
   * - record queue
     - 2 records
     - 4
   * - output FIFO
     - 5 words (3 in the stall run)
     - 1,024 words

The core clock runs one or two cycles between line cycles. The read count
reaches the line side in one or two line cycles, chosen at each cycle, the arm
request in one. The published write count and the record toggles cross in one
cycle. The core side has the member table with start count, offset, SQ,
carries-payload, EOS and a lost flag per MFI slot, the latest published count and
armed flag, the scheduler and the read loop. The scheduler waits for the MFIs of
the members whose newest record names them payload members, waits for their
records of M + 1, checks the margin of the payload members of M + 1, starts them
and waits for ``rec_armed``. A record of M + 1 that names a member left out of the
order while the members are started takes the group out of alignment. While it
reads frame n it takes the order of n + 1 by rule 1 (the records of n + 1 are in
from both members, except a member without payload whose record of n + 1 is lost
or passed, or any member without payload once a payload member's start of n + 1
is within the margin of its ring's end) or rule 2 (the payload members in hand
hold SQ 0 to the EOS member's SQ and one of them carries payload in n), starts a
member that joins the payload at its own start of n + 1, and stops a member that
leaves it after its last read. Its last read of n switches the frame when the
order of n + 1 is taken and the joining member is armed, and otherwise the
switch follows one cycle later. A record that names a new payload member of
n + 1 makes it take the order again, and one for the frame being read takes the
group out of alignment. The loop's seven registers are cut to four: the top's
issue register (reads) beside its control register (starts and stops), each
partition's request input register (edge 2, where the read count steps and
where a start or stop waits while a read takes the partition), the bank sample
(edge 3, where the ring is read) and one return register for edges 4 to 7. The
credit check counts the reads in these registers. The partition side has the
writer, the published Gray count with its hold at unacknowledged frame starts,
the record queue and holding register, the arm handshake and the overflow check.
An overflow record marks the member's newest stored frame lost, and every later
one until the member is disarmed, and one more.

The source chooses the group order of each frame: member 0 then 1, member 1
then 0, or member 0 alone (member 1 then carries no payload and is stopped, and
started again when it joins). It may change the order once a run. A member may
lose multiframe lock once. A payload member's loss takes the group out of
alignment. That of member 1 while it carries no payload clears its table entries
and nothing else, and the source then gives it no payload, as an LCAS source does
for a failed member. The ``read_path`` run has no output stall. The
``read_path_stalls`` run lets the output stall once, for any number of cycles,
with a smaller FIFO, a delay of up to one line cycle, one group order and no
loss of lock, so that it finishes in time.

The model checks:

* ownership: every bank read returns the word with the MFI and index it was
  issued for, so no word is read before it is written or after it is
  overwritten, and no write overwrites a word of an armed member that the
  partition's read count has not passed;
* data and order: group words leave in frame, index and SQ order of the
  source's order for that MFI, and the first word after an alignment is word 0
  of a frame;
* the FIFO never receives a word it has no room for;
* no start or stop reaches a partition while its arm handshake is busy, and
  no read reaches a member that is not armed;
* the model has no skip request, so a member without payload that stayed armed
  would overflow and fail the next check;
* no member overflows unless the output stalled or the group left alignment;
* progress: with no output stall, a group word leaves at least once every four
  frames of member 0, so the group aligns and keeps reading when the delay is
  within reach (``read_path`` only).

Counts and offsets matter only relative to each other, so the model shifts
every state to a canonical form (the writer's count and offset at 0). Fields
that are idle (empty loop registers, consumed records, stale source orders) are
undefined.

The model leaves out VC-3 partitions with three members sharing one record
queue and one read port, and so a start or stop that waits behind a read of its
own partition (each member here has a partition of its own), more than two
members, reinterleaving of bytes and the reads held when X falls (it checks the
member word order that the reinterleaver receives), the GFP deframer, resets,
changes of cfg_* (a loss of lock stands for every cause of an alignment loss),
the difference between IDLE and ADD (a member without payload may take it up at
once, so rule 1 waits for both members within the limits above), a frame without
any payload member (the source's orders always name one, so leaving alignment on
such a frame, change F6 of the specification, is not modelled), the search for a
wider frame switch plan (change F10, which only saves a cycle), the check of a
leaving member's late
record against its read count (all frames have the same length), differential
delay that changes during a run, delays beyond reach, a CRC or lock failure of
the records themselves, and the hold of the published count, which its rates
never needed (the boundary record always arrived before the frame's first word
was published). With three words a frame and a ring of five, no run reaches a
realignment onto a frame with refused words, so the lost flags are checked only
in that they keep every other check passing.

Arm handshake model
-------------------

``model/murphi/arm_handshake.m`` follows the arm handshake of changes F12 and
F13 cycle by cycle, in one partition with two members. Neither earlier model
has it. The read path model acknowledges every arm at once, as release 1.0
did, and has no resets, no change of mode and no absent member, so every
start there ends armed.

On the line side the model has each member's arm receiver (request
synchronizer, the two-cycle wait, the held acknowledgement and the armed
flag), the record builder with its owed status records and overflow flags,
and the record queue with its holding register. On the core side it has each
member's arm control (requested state, start flag of change F13 and armed
flag), the record receiver, the ``CONFIG`` handshake and the reset status of
the line. The top is reduced to the scheduler's arm state of each member
(off, starting, on, stopping) with its start and stop rules and its register
on ``rec_armed``. Every crossing is a two-flop synchronizer, and the core side's
synchronizers of the arm acknowledgements, the record toggle and the line
reset status may each resolve one cycle late, as after metastability. The
core clock runs one or two cycles between line cycles.

The environment decides when the scheduler wants each member, when a J1 or
H4 byte comes, whether an arm finds its first word overwritten, when the line
reset is asserted (asynchronously, as at the partition's reset port) and when
the host writes a ``CONFIG`` that changes the mode. Each of these is limited
by a budget a run.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - members in the partition
     - 2 (member 1 absent in VC-4 mode)
     - 3
   * - record queue
     - 2 records
     - 4
   * - hold after a reset
     - 2 cycles
     - 4
   * - line reset
     - 4 line cycles
     - at least 16

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Members started
     - Budgets
   * - ``arm_handshake``
     - member 1
     - one J1 or H4 byte, one overflow at the arm, one line reset, one change
       of mode and three changes of the scheduler's wish, from VC-3 or VC-4
       mode
   * - ``arm_handshake_owed``
     - members 0 and 1
     - two bytes and two overflows at the arm, from VC-3 mode, with no reset
       and no change of mode

The model checks:

* ``rec_armed`` never rises for a member whose arm found its first word
  overwritten before the core side has taken a record of that member with
  the overflow flag (change F12), with the one exception of finding A1 below;
* at most one record enters the queue in a cycle, and an owed status record
  never meets a full queue (review case E3);
* a start that no longer waits for a handshake and is no longer wanted
  reaches the scheduler as an arm within two cycles (change F13);
* the single cycle of ``rec_armed`` answers only a start that a stop, a line
  reset first seen after the start, a change of mode or the member's absence
  has ended (review case E8);
* from every state the model can reach a state in which every member's arm
  state is off or on, no acknowledgement is held and no member is armed on
  the line side while the scheduler holds it off (progress, checked as
  liveness properties).

Each run must also reach the cases that it aims at. These are cover
properties, and a cover that is never reached fails the run: a record of the
member that enters the queue in its check's cycle (E2), two owed status
records at once (E3), a start taken while the core side sees a line reset
(E8), a start of an absent member and a member that leaves the mode during its
start (E10), a line reset while an overflow at the arm is still unknown to the
core side (E15), the single cycle of ``rec_armed``, a held acknowledgement that
ends with the member armed, and finding A1. A case that a run does not aim at
holds in every state of that run.

``make eco1-model`` runs all five models on the patched copy of the sources
(``build/eco1/src/model/murphi``), with the rules of that copy's ``model.mk``,
and keeps the logs in ``build/eco1/model``. ``MODEL_BREAK_ARM`` (1 to 7) brings
back one rule of the arm handshake model as first written, as the other
``MODEL_BREAK_*`` settings do. The patch leaves the three earlier models as
they are, so their results on the patched copy are those of release 1.0.

.. list-table:: Results on the patched copy (one core, two threads)
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``lcas_messages``
     - 3,340,454
     - 8,986,738
     - 31 s
     - no error, no deadlock
   * - ``read_path``
     - 5,153,234
     - 16,808,942
     - 469 s
     - no error
   * - ``read_path_stalls``
     - 1,230,945
     - 3,980,875
     - 116 s
     - no error
   * - ``arm_handshake``
     - 1,370,435
     - 3,063,862
     - 43 s
     - no error
   * - ``arm_handshake_owed``
     - 1,281,240
     - 3,035,691
     - 112 s
     - no error

These times were taken with both threads on one core, so ``read_path`` needed
``MODEL_TIME_LIMIT=900`` and fails the default limit there. The table above
gives 242 s for it with two cores, which was not measured again. The
``arm_handshake`` run needs about 105 MB.

The model leaves out the core reset and the reset of both domains (a core
reset clears the scheduler with the flag), the counts and ring offsets (an
overflow at the arm is a choice of the environment), refused writes after the
arm, reads, the third member, changes of mode back and forth, and more than
one reset a run.

Finding A1
~~~~~~~~~~

A line reset that ends a held acknowledgement can reach the core side one
cycle after the acknowledgement. The partition's reset port asserts
asynchronously, so the line reset status can change less than a core cycle
before the line edge that sends the acknowledgement. If the core side's
synchronizer of the reset status then resolves one cycle later than that of
the acknowledgement, the arm control sees the handshake end while its start
is still wanted, and sets the member armed. ``rec_armed`` is then high for one
core cycle before the overflow at the arm is known, and falls in the next
cycle when the line reset is seen. Zero-delay simulation cannot show this,
because both synchronizers resolve in the same cycle there, and the line reset
status then wins.

The effect is that of the single cycle of change F13. The scheduler takes the
member as armed, sees the fall and leaves alignment, which the line reset
causes anyway, and reads issued in that cycle are discarded. The armed flag
also feeds the peak-occupancy counter for that cycle. Release 1.0 had the same
race for every arm acknowledged at a line reset. The model allows such a rise
only while the line is in reset, and checks that ``rec_armed`` falls in the
next cycle.

Note that a line reset alone does not empty the record queue. It clears the
owed status record and the held acknowledgement, while records already queued
are sent after the reset or dropped by the core side's hold. The model follows
the RTL here, and every check passes either way.

.. list-table:: Broken rules of the arm handshake model
   :header-rows: 1

   * - Setting
     - Run
     - Failing check
   * - ``MODEL_BREAK_ARM=1``
     - both
     - rec_armed rose before the overflow at the arm was known (the arm
       acknowledged at once, as in release 1.0)
   * - ``MODEL_BREAK_ARM=2``
     - ``arm_handshake``
     - rec_armed rose before the overflow at the arm was known (the record of
       the check's cycle settles the owed record without the flag, E2)
   * - ``MODEL_BREAK_ARM=3``
     - ``arm_handshake_owed``
     - two records enter the queue in one cycle (owed records of both members
       sent together, E3)
   * - ``MODEL_BREAK_ARM=4``
     - ``arm_handshake``
     - start neither armed nor answered by a single cycle of rec_armed (no
       single cycle, release 1.0 and change F12 alone)
   * - ``MODEL_BREAK_ARM=5``
     - ``arm_handshake``
     - start neither armed nor answered by a single cycle of rec_armed
       (``rec_armed`` masked for an absent member, E10)
   * - ``MODEL_BREAK_ARM=6``
     - ``arm_handshake``
     - single cycle of rec_armed for a start that nothing ended (a start taken
       during a line reset is cancelled by it, E8)
   * - ``MODEL_BREAK_ARM=7``
     - ``arm_handshake``
     - liveness property "every start and stop is answered" (a line reset
       does not end the core side's start, E15)

Functional ECO 2
----------------

ECO 2 fixes faults E18, E20 and E21 of the specification (section Known
faults). Two of the rules that it changes belong to the read path model: the
wait of rule 1 on a member that has locked again (E20) and the build of the
next frame's order (E21). The third, the published write count after a change
of mode (E18), was in neither model. The patched copy of the read path model
follows the fixed rules, and ``MODEL_BREAK_READ_PATH`` 7 to 10 bring back the
rules that ECO 2 replaces. Setting 10 is the first draft of the E20 fix, which
waited again for a member only once its record of the viewed frame was in
(review finding E22). The LCAS message model and the arm handshake model have
none of these rules and are unchanged.

The release model has no core reset, and its start state has every member's
wait flag clear, which is the rule of ECO 2 rather than that of the releases.
With every flag set in its start state, as the releases set them, it fails
("member words not in SQ order", 867,029 states in 36 s). It cannot show the
other old rules. Its source never gives a member payload again once it has lost
lock, which E22 needs. It builds and takes the next order in one step, from the
table as it stands, so no record can arrive between the start of the build and
the check of its rules. With no discard for a record of that cycle it still
passes (5,153,234 states in 222 s). The read path model has no change of
mode, and the arm handshake model has no counts, so neither has E18.

The patched model therefore adds the least behaviour that lets each old rule
fail:

* At every frame switch the order of the new frame must name every member
  that the source gave payload in that frame, so that a frame taken without
  one of them is seen before its words leave. The alignment frame is not
  checked, because a late record is expected there (finding R9).
* The rules of the next order see the records that arrive in the cycle in which
  the build starts, as in the design, where they are checked only once the
  build is done.
* ``MAX_MODE_CHANGES`` allows a change of mode of member 1, which restarts its
  write count and ring offset at any values relative to its other counts,
  disarms it, flushes its record queue and clears its lock as the loss-of-lock
  rule does, in the same states and under the same source limits.
* ``RECOVER`` lets a member that has lost lock take up payload again once it has
  sent a boundary record, as an LCAS source may after the far end has seen the
  member recover.
* ``MIN_LEAD`` limits the offset between the members from below, so that a run
  can keep member 1 behind member 0.

.. list-table:: Rules of the patched read path model
   :header-rows: 1
   :widths: 8 46 46

   * - Fault
     - Rule in the patched model
     - Rule brought back
   * - E20
     - A member's wait flag (``unsynced``) is set in the start state, which
       follows a core reset, and at each loss of lock. The member's next boundary
       record clears it. While the flag is set, rule 1 does not wait for the
       member's record of the next frame.
     - ``MODEL_BREAK_READ_PATH=7``: the flag is set in the start state and at a
       loss of lock, and cleared only when the member's record of the next frame
       is in while that frame is prepared (releases 1.0 and 1.1).
   * - E22
     - As for E20.
     - ``MODEL_BREAK_READ_PATH=10``: the flag is set only at a loss of lock and
       cleared as with setting 7 (first draft of the E20 fix).
   * - E21
     - The build starts once a stored record of the next frame names a payload
       member, or the rules hold on the table. A record that names a payload
       member and arrives in the cycle in which the build starts discards it,
       and the order is built again in a later cycle.
     - ``MODEL_BREAK_READ_PATH=8``: that record is neither in the build nor
       discards it.
   * - E18
     - At a change of mode the published count restarts with the write count,
       and the core side's copy is cleared with it.
     - ``MODEL_BREAK_READ_PATH=9``: the published count walks from its old value
       to the new write count, one step a line cycle, and may pause in any line
       cycle without a write.

The pause of setting 9 stands for the length of the design's walk, up to 8,192
line cycles, which the model's count of eight words cannot show. It is taken
only in a line cycle without a write, so the walking count never loses ground
against the writer, as in the design.

``make eco2-model`` runs every model on ECO 2's patched copy
(``build/eco2/src/model/murphi``) with the rules of that copy's ``model.mk``,
and keeps the logs in ``build/eco2/model``. It has two runs more than
``make eco1-model``, both cut down to finish in time.

.. list-table:: Runs added for ECO 2
   :header-rows: 1

   * - Run
     - Settings
     - Aimed at
   * - ``read_path_mode``
     - one change of mode of member 1, both members carrying payload (first
       orders 0 and 1), a lead of at most one line cycle, no loss of lock and no
       change of order
     - E18
   * - ``read_path_lag``
     - ``RECOVER`` set, member 1 four to six line cycles behind member 0, the
       other limits of ``read_path``
     - E20 and E22

.. list-table:: Results of ``make eco2-model`` (two cores, two threads)
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``lcas_messages``
     - 3,340,454
     - 8,986,738
     - 14 s
     - no error, no deadlock
   * - ``read_path``
     - 5,152,382
     - 16,806,950
     - 232 s
     - no error
   * - ``read_path_stalls``
     - 1,230,945
     - 3,980,875
     - 59 s
     - no error
   * - ``read_path_mode``
     - 1,636,540
     - 5,342,141
     - 74 s
     - no error
   * - ``read_path_lag``
     - 1,311,257
     - 4,275,313
     - 61 s
     - no error
   * - ``arm_handshake``
     - 1,370,435
     - 3,063,862
     - 31 s
     - no error
   * - ``arm_handshake_owed``
     - 1,281,240
     - 3,035,691
     - 96 s
     - no error

The seven runs take 10 min 49 s together, compilation included. The
``read_path`` run has 852 states fewer than in release 1.1, all from the changed
wait flag, and it keeps about a minute of its five.

.. list-table:: Old rules and the traces that the model finds
   :header-rows: 1
   :widths: 12 54 34

   * - Setting
     - Counterexample
     - Test
   * - ``7``, run ``read_path`` (E20)
     - Member 1 runs six line cycles behind member 0. The source starts with
       member 0 alone and adds member 1 from frame n + 1 (member 0 SQ 0,
       member 1 SQ 1 with EOS). The group aligns at n on member 0. Member 1's
       flag is still set from the start, because each of its records arrives
       after its frame is being read. Member 0's record of n + 1 arrives, rule 1
       takes the order of n + 1 with member 0 alone in the next core cycle, and
       the last read of n switches the frame. Member 1's record of n + 1 follows
       six line cycles later and is late.
     - LCAS add of a member that lags the payload member (case ``lcas_lag``).
       Expect no alignment loss and no lost frame.
   * - ``10``, run ``read_path_lag`` (E22)
     - Member 1 runs five line cycles behind member 0 and carries no payload.
       It loses lock while the group starts member 0 at frame n, locks again at
       once and sends its record of n + 1. The source then adds it from
       n + 2. The flag that the loss of lock set is never cleared, for the reason
       above, and the order of n + 2 is taken with member 0 alone.
     - As ``lcas_lag``, with the lagging member out of lock for one frame before
       the add. Expect no alignment loss and no lost frame.
   * - ``8``, run ``read_path`` (E21)
     - Both members carry payload (member 1 SQ 0, member 0 SQ 1 with EOS), and
       member 1 runs six line cycles ahead of member 0. While n is read, member
       1's record of n + 1 is stored, and the build starts from it in the core
       cycle in which member 0's record of n + 1 arrives. Rule 1 then holds, the
       order of n + 1 is taken with member 1 alone, and the last read of n
       switches the frame.
     - Two payload members whose records of n + 1 reach the top one core cycle
       apart (case ``lcas_race`` has the same race with a member that joins).
       Expect every frame read with both members.
   * - ``9``, run ``read_path_mode`` (E18)
     - Both members carry payload (member 1 SQ 0, member 0 SQ 1 with EOS), and
       member 1 runs one line cycle ahead. While the group reads its first
       frame, member 1's partition changes mode, and the restarted write count
       lies three words behind the published count. The group leaves alignment
       and aligns again on both members at the frame whose J1 follows the
       change. The walking count pauses, so at the margin check it stands three
       words past member 1's frame start, inside the margin, and the member is
       started. The scheduler reads member 1's words 0 to 2 as soon as it is
       armed, word 2 before it is written, and the writer then writes a position
       that the read count has passed.
     - Change ``CONFIG.vc3`` of a partition while a member's write count is
       still less than the ring length less 64 past its last restart, and
       align a group on that member before its published count has walked
       round. Expect no word read before it is written.

.. list-table:: Old rules on the patched copy
   :header-rows: 1

   * - Setting
     - Run
     - Failing check
     - States
     - Time
   * - ``MODEL_BREAK_READ_PATH=7``
     - ``read_path``
     - frame switched without a member that carries payload in it
     - 352,822
     - 14 s
   * - ``MODEL_BREAK_READ_PATH=7``
     - ``read_path_lag``
     - frame switched without a member that carries payload in it
     - 105,416
     - 4 s
   * - ``MODEL_BREAK_READ_PATH=8``
     - ``read_path``
     - frame switched without a member that carries payload in it
     - 870,128
     - 38 s
   * - ``MODEL_BREAK_READ_PATH=9``
     - ``read_path_mode``
     - armed member's word overwritten before it was read
     - 3,441,531
     - 199 s
   * - ``MODEL_BREAK_READ_PATH=10``
     - ``read_path_lag``
     - frame switched without a member that carries payload in it
     - 475,798
     - 20 s

With the fixed rules every run passes. ``make eco2-model
MODEL_BREAK_READ_PATH=7`` fails in its ``read_path`` run, after 52 s. Settings
9 and 10 change nothing until a run has a change of mode or a member that takes
up payload after a loss of lock, so you should give them to the run that has
it, for example::

   $ make -f build/eco2/src/model/murphi/model.mk model-read_path_mode \
       MODEL_SOURCE=build/eco2/src/model/murphi MODEL_BUILD=build/eco2/model \
       MODEL_BREAK_READ_PATH=9

The models still leave out several parts of the ECO 2 changes. The core side's
copy of the published count crosses in the model as one value in one cycle, so
the hold of that copy after a change of mode, which keeps a count whose Gray
bits all change at once from being taken half-changed, is not checked. The
change of mode is made only while no handshake, record or read of the member is
in flight, once a run, on member 1, with both members carrying payload and no
loss of lock. The model's source gives a member that lost lock payload again
only in ``read_path_lag``. The build of the next order takes one cycle in the
model, where the design's builder takes several, so a record that arrives while
the builder is busy is covered by the model's discard of a taken order rather
than by the builder's own discard.

Findings
--------

Each finding is a counterexample that a model found under the rules as
first written, with the rule that the model now checks and a test for the
testbench. Where a ``MODEL_BREAK_*`` setting is named, it brings the first
rule back.

.. list-table::
   :header-rows: 1
   :widths: 4 40 30 26

   * - Finding
     - Counterexample
     - Rule
     - Test
   * - R1
     - Member 1 carries no payload (CTRL IDLE, ADD or DNU in force) after
       alignment. It is armed, but no read ever names it, so its read count
       stays at its frame start. Five words later its writer refuses a write,
       the overflow record takes the group out of alignment, and this repeats
       every ring length. (``MODEL_BREAK_READ_PATH=1``)
     - First answered with a skip request. The model now follows the design: a
       member that leaves the payload is stopped after its last read, and one
       that joins it is started at its own frame start while the frame before
       is read. (``MODEL_BREAK_READ_PATH=1`` leaves the leaving member armed.)
     - Group of two VC-4 members, member B IDLE in force for more frames than
       its ring holds. Expect no overflow and no alignment loss.
   * - R2
     - A loss of lock arrives while member 1's read of word 0 is in the loop.
       The group leaves alignment and ``payload_restart`` pulses, and the stale
       word then reaches the deframer as the first word after the restart.
       (``MODEL_BREAK_READ_PATH=2``)
     - Every read carries the alignment epoch (one bit that flips at each
       alignment loss). Returns of an older epoch are dropped, and the
       reinterleaver is emptied at ``payload_restart``.
     - Take a member out of lock in the cycle after the first read of a frame
       is issued. Expect no group word between ``payload_restart`` and word 0
       of the new alignment.
   * - R3
     - Member 1 leads. Its boundary record of frame n+1 is stored and its
       published count lies inside frame n+1, while member 0's boundary n+1 is
       still on its way. The scheduler, which switches frames only when every
       boundary n+1 is stored, reads member 1's word 3 of a 3-word frame as
       part of frame n. (``MODEL_BREAK_READ_PATH=3``)
     - A member's word i of frame n is read only while i is below that
       member's frame length, whenever its boundary n+1 is stored. The frame
       ends at the length that any payload member's stored boundary n+1 gives,
       and the group moves to frame n+1 once its order is taken.
       (``MODEL_BREAK_READ_PATH=3`` now takes both rules away.)
     - Two members, the leading one ahead by one word, the other's boundary
       record delayed behind a status record. Expect no word of frame n+1 in
       frame n.
   * - R4
     - The output stalls until member 0 overflows and then drains at once.
       The refused writes still step the write count and the published count,
       so the scheduler reads the lost positions before the overflow record
       arrives, and the ring still holds the words of the previous lap there.
       They leave as group data. (``MODEL_BREAK_READ_PATH=4``, stall run)
     - After a refused write the published count stops at the count of the
       first lost word until the member is disarmed. The write count and
       offset still step.
     - Overflow run: ``out_ready`` low until a member overflows, then high.
       Expect the overflow alarm and no delivered byte from the previous
       ring lap (every delivered frame is one that was sent).
   * - R5
     - In an earlier configuration of the model, with payload every other
       line cycle and a margin of one word, the margin check passed with two words published past the frame start. The
       member was armed three words later, with the ring full, and overflowed
       at once. One word later the start word would have been overwritten
       before the arm, and the line side would have armed on a lost word.
       The present rates and margin do not reach this case.
     - When the line side takes an arm request and finds the start word gone
       (wc - rc_sync greater than the ring length), it arms, sets the
       overflow flag and stops the published count. The margin must cover the
       words written from the check to the arm, about ten line cycles.
     - Align with the latest member's frame start just inside the margin and
       delay the arm (starts issued late). Expect alignment without overflow,
       and with the start just outside it an alignment retry.
   * - R6
     - A loss of lock in the cycle after a start request was issued makes the
       scheduler send a stop while the member's arm handshake is still
       running. ``rec_armed`` alone does not show a handshake in flight.
       (``MODEL_BREAK_READ_PATH=5``)
     - The scheduler keeps a pending flag a member. It sends a stop only after
       the start's ``rec_armed`` rose, and a start only after ``rec_armed``
       fell. A start or stop never reaches a busy handshake.
     - Loss of lock in each of the ten cycles after the first start request.
       Expect the group to realign.
   * - R7
     - Member 1 carries no payload and its record of frame n + 1 is stored. It
       loses lock, which clears its table entries, and locks again at once.
       The scheduler, which waited for the next record of every member that may
       take up payload, waited for a record that had already come. Reading
       stopped, and member 0 overflowed with the output never stalled.
     - A member that lost lock is not waited for until it has shown the
       record of the next frame again.
     - LCAS run: a member in ADD loses and regains lock while the group reads.
       Expect no alignment loss and no stall.
   * - R8
     - With the order of frame n + 1 taken from member 0's record alone,
       member 1 loses lock and then carries payload in n + 1. The group read
       n + 1 as member 0 alone, and the words left in the wrong order.
     - Not a rule of the design: a member that has lost lock carries payload
       again only after the far end has seen it recover, as LCAS does for a
       failed member. The model's source keeps to this. If it does not, the
       member's late record takes the group out of alignment, and the frames
       read before fail their FCS check.
     - LCAS run: remove a member's lock for one frame and put payload on it in
       the next. Expect an alignment loss and FCS errors for that frame only.
   * - R9
     - The group aligns on member 0 alone, because member 1's newest record
       names no payload, and the order of M + 1 holds member 0 only. Member 1's
       record of M + 1 then arrives and names it a payload member while member 0
       is being started. The group read M + 1 as member 0 alone, and the words
       left in the wrong order. (``MODEL_BREAK_READ_PATH=6``)
     - From the cycle the order of the alignment frame is built, a record of that
       frame or an older one that names a payload member outside the order is
       late and starts the alignment again.
     - LCAS run: a member in ADD lags the payload member by a frame, and its
       first NORM frame is the one at which the group aligns. Expect one
       alignment loss, then alignment with both members and no frame in the
       wrong order.
   * - L1
     - Member 0 is removed: its packet says IDLE and member 1's says EOS with
       SQ 0. Member 0's packet fails its CRC, so in the next multiframe the
       sink holds NORM with SQ 0 for member 0 and EOS with SQ 0 for member 1.
       Two carrying members claim SQ 0. (``MODEL_BREAK_LCAS=2``)
     - If the carrying members in force for a frame do not have distinct SQs,
       the group leaves alignment (counted as an alignment loss) and realigns.
     - LCAS run: remove a member with its removal packet CRC-errored. Expect
       one alignment loss and no frame delivered from that multiframe.
   * - L2
     - Member 1 (EOS) fails, and the source's packet that changes it to DNU
       fails its CRC at the sink. For one multiframe the sink still reads
       member 1 while the source has stopped putting payload in it. A CRC
       error on the packet that completes an add does the same. No rule of
       the sink can see this, so the model waives the data check for that
       multiframe.
     - A CRC error on a packet that changes CTRL or SQ can misorder one
       multiframe. Its frames fail the FCS check and are dropped and counted.
     - LCAS run: DNU packet CRC-errored on the last member. Expect FCS errors
       for that multiframe only and frames again from the next.
   * - L3
     - If the scheduler takes each member's SQ and CTRL in force at read time
       instead of those stored with the frame's MFI, a renumbering reaches the
       leading member a multiframe before the scheduler reads it, and the
       order is wrong. (``MODEL_BREAK_LCAS=1``)
     - The order of frame n comes from the SQ and CTRL stored with MFI n.
     - LCAS run: SQ change with one multiframe of differential delay.
   * - L4
     - Member 0 has been removed (IDLE) and then loses multiframe lock as its
       path is torn down. The rule that any member's loss of lock takes the
       group out of alignment makes this LCAS removal a hit for the whole
       group. (``MODEL_BREAK_LCAS=3``)
     - Only a payload member's loss of lock, overflow or lost record takes the
       group out of alignment. A member without payload is not armed, so it
       needs no disarm, and it joins again through a start at its own frame
       start.
     - LCAS run: remove a member, then drop its lock. Expect no alignment
       loss.

The models found no fault in these rules, which stay as written: the read
count is set at edge 2 and the arm request leaves a core cycle later, with the
line side acting one line cycle after it sees the request (the model lets the
read count cross one line cycle later than the request); records reach the
table before the words of their frame; and the member table copes with a
member two words ahead.

How the design answers the findings
-----------------------------------

The RTL does not follow every rule of the models word for word. Where it took
another way, the table says which, and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 60 34

   * - Finding
     - In the design
     - Covered by
   * - R1
     - As the model: only members that carry payload in the frame being read,
       or in the next frame once its order is taken, are armed. Stops and
       starts leave from the top's control register beside the reads.
     - bench runs ``test=lcas`` and ``test=workload`` (member removed by LCAS)
   * - R2
     - No epoch bit. When the group leaves alignment, the crossbar marks every read
       still in the loop as dead and drops its return, and the reinterleaver is
       emptied.
     - reasoning on ``vcat_return_crossbar``; no bench run loses lock while reads
       are in the loop
   * - R3
     - As the model: a member's word is read only below its frame length once its
       next boundary is stored.
     - the read path's unit tests; no bench run delays one member's boundary
       record behind a status record
   * - R4
     - As the model: the published count stops at the first lost word until the
       member is disarmed.
     - the partition's own unit test; the bench's ``test=overflow_realign`` run passes
       with and without the rule, so it does not show it
   * - R5
     - As the model: overflow is raised at the arm when the start word is gone.
     - the partition's own unit test; no bench run reaches it
   * - R6
     - The scheduler sends a stop only after ``rec_armed`` rose and a start only
       after it fell, and the partition also queues a request that meets a busy
       handshake.
     - the partition's own unit test; no bench run reaches it
   * - R7
     - In releases 1.0 and 1.1 with a flag a member that is set while the member
       is out of lock, and from the core reset, and cleared only when the member
       table shows its record of the viewed frame, which a lagging member never
       does (fault E20). With functional ECO 2 a member is waited for again from
       its first boundary record after it locks, as in the patched model.
     - the testbench case ``lcas_lag`` of ``make known-misses`` (E20). No bench
       run loses lock in a lagging member.
   * - R8
     - As the model. The specification lists the outcome.
     - no bench run
   * - R9
     - As the model: the late-record check runs from the cycle the alignment
       frame's order is built (change F7 of the specification).
     - no bench run
   * - L1
     - Two carrying members with one SQ take the group out of alignment.
     - no bench run
   * - L2
     - As the model: the specification says that such a multiframe can be
       misordered and its frames are dropped by the FCS check.
     - no bench run
   * - L3
     - As the model: SQ and CTRL are stored with each MFI.
     - bench run ``test=lcas``
   * - L4
     - As the model: only payload members' events take the group out of
       alignment, and in an LCAS group a member out of lock is not waited for.
     - no bench run

Decisions taken for the models
------------------------------

* Count differences are unsigned distances. A count up to two words short of
  another counts as behind it, so the margin check accepts a published count
  that has not yet reached the frame start. In the design the VC-4 ring is half
  the count space, so no check may read the top bit of a difference as a sign.
* Words written while a member is not armed are never checked. Ownership
  applies from the arm to the disarm.
* The group's alignment targets the MFI after the newest one reported by the
  latest member whose newest record names it a payload member. If such a
  member's entry for that MFI is gone, the target moves on by one MFI. Only the
  payload members of the target frame have their margin checked. If the target
  frame has no payload member, the search starts again.
* The last read of a frame switches the frame when the next frame's order is
  taken and a joining member is armed. Otherwise the switch takes one cycle
  with no read, after the last read.
* Rule 1 waits for the next record of both members, because a member without
  payload here may take it up at once. It does not wait for a member without
  payload whose next record is lost or whose newest record is newer, nor for any
  member without payload once a payload member's start of the next frame is
  within the margin of its ring's end. Rule 2 lets the group go on without a
  member that leaves the payload.
* In the model a refused write makes the member refuse every later write until
  it is disarmed. The model needs this because its count space is only eight
  words. In the design the 8,192-word count leaves 4,096 words before the
  distance wraps, far more than are written before the stop arrives.
* One loss of lock and one change of group order are allowed a run, so that
  the ``read_path`` run finishes in five minutes.

Seeing a model fail
-------------------

Each ``MODEL_BREAK_*`` value brings one rule back as first written. For
example::

   $ make model-read_path MODEL_BREAK_READ_PATH=5
   model read_path: generating the checker
   model read_path: BROKEN = 5
   model read_path: checking (limit 300 s)
   model read_path: Assertion failed: build/model/read_path.m:544.5-545.44: stop while the arm handshake is busy
   model read_path: 1 error(s) found.
   model read_path: 27799 states, 79498 rules fired in 1s.
   model read_path: FAIL (trace in build/model/read_path.log)
   make: *** [model/murphi/model.mk:38: model-read_path] Error 1

   $ make model-lcas_messages MODEL_BREAK_LCAS=2
   model lcas_messages: generating the checker
   model lcas_messages: BROKEN = 2
   model lcas_messages: checking (limit 300 s)
   model lcas_messages: Assertion failed: build/model/lcas_messages.m:462.5-75: two carrying members share an SQ in one multiframe
   model lcas_messages: 1 error(s) found.
   model lcas_messages: 6076 states, 13591 rules fired in 0s.
   model lcas_messages: FAIL (trace in build/model/lcas_messages.log)
   make: *** [model/murphi/model.mk:38: model-lcas_messages] Error 1

.. list-table:: Broken rules and the check that fails
   :header-rows: 1

   * - Setting
     - Run
     - Failing check
   * - ``MODEL_BREAK_READ_PATH=1``
     - ``read_path``
     - overflow while the output was never stalled (R1)
   * - ``MODEL_BREAK_READ_PATH=2``
     - ``read_path``
     - first word after alignment is not a frame start (R2)
   * - ``MODEL_BREAK_READ_PATH=3``
     - ``read_path``
     - read past the end of a frame (R3)
   * - ``MODEL_BREAK_READ_PATH=4``
     - ``read_path_stalls``
     - read returned a word that was not written or was overwritten (R4)
   * - ``MODEL_BREAK_READ_PATH=5``
     - ``read_path``
     - stop while the arm handshake is busy (R6)
   * - ``MODEL_BREAK_READ_PATH=6``
     - ``read_path``
     - member words not in SQ order (R9)
   * - ``MODEL_BREAK_LCAS=1``
     - ``lcas_messages``
     - group order differs from the source's (L3)
   * - ``MODEL_BREAK_LCAS=2``
     - ``lcas_messages``
     - two carrying members share an SQ in one multiframe (L1)
   * - ``MODEL_BREAK_LCAS=3``
     - ``lcas_messages``
     - group taken out of alignment by a member that carries no payload (L4)

With ``MODEL_BREAK_READ_PATH=4`` the ``read_path`` run passes, because
its output never stalls.
