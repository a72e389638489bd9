=============================
Sulfur-VCAT design review
=============================

The plan was reviewed before any design work, against the requirements and the
plan alone. The review worked concrete cases through the design and kept only the
faults that it could show. Findings R1 to R11 come from that review. The fixes
changed the architecture, so the changed plan was reviewed again in the same way,
which gave cases C1 to C5. Cases V1 to V5 were found afterwards, V1 and V2 by the
read-path protocol model and V3 to V5 by testbench runs that failed until the fix.
Cases D1 to D5 are the misses and weaknesses that the sign-off run, the protocol
models and reasoning left after the RTL freeze, and their fixes changed the read
scheduler (section Changes since the RTL freeze). That change was reviewed again
in the same way, against the requirements and the changed specification alone,
which gave cases W1 to W12. Functional ECO 1 (change F12), the fix of W6 on the
released layout, was reviewed once more in the same way, which gave cases E1 to E6,
and its change F13, the fix of E1, gave cases E7 to E16 in a review of its own. Cases
E17 to E21 were found while the open review cases and the surviving mutants of
ECO 1 were given tests: E17 by the arm handshake's protocol model, E18 and E19 by
bench work on changes of mode and resets, and E20 and E21 by probes of the top's
surviving mutant 0. Functional ECO 2 (changes F14 to F16) fixes E18, E20 and E21.
Its changes were reviewed in the same way, against the specification, the interface
and the changes alone, which gave cases E22 to E28, and the form of change F15 that
the first of those cases led to was reviewed once more, which gave cases E29 to E32.
After the trial of the 115 MHz grade, the grade's plan, its draft section of the
specification, the trial's record and its limits were reviewed once in the same way,
against the budgets and at the changed ratio of the clocks, which gave findings P1 to P6.
Cases E33 to E35 are faults of the partition's H4 capture in every release up to 1.3,
and E36 is the open point of the specification that their fix exposes. Functional ECO 3
(change F17) fixes them. Its rules were reviewed in the same way, against the
specification, the interface and the faults alone, which gave cases E37 to E42.
Case E43 is a fault of the partition's LCAS check in every ECO 3 configuration, which
functional ECO 4 (change F18) fixes. Its rule was reviewed once more in the same way,
with a model of the specification run against the RTL of the H4 capture and the LCAS
check, which found no fault and gave cases E44 and E45.
The fixes below are part of *Sulfur-VCAT specification*.

The runs named in the last column are testbench runs, selected with the plusarg
``+test=NAME``, the protocol models that ``make model`` runs, and sign-off or
measurement runs of the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - VC-4-2v with member B 0.80 ms behind member A. Reading a whole frame at a
       time, frame n waits for B's record of frame n + 1. By then A has written
       585 + 0.80 x 4,680 = 4,329 words into its ring of 4,096 and overflows. The
       reach was 750 us for VC-4 and 778 us for VC-3, short of 0.85 ms.
     - serious
     - Read word by word against the synchronized Gray write counts, with a
       boundary record at J1 and a status record at H4. The reach becomes 875 us
       less the synchronizer delay.
     - ``+test=delay``, at the largest delay the buffer holds (scaled to short
       frames) and just past it
   * - R2
     - The reader is held at word 300 of frame m by ``out_ready`` low. Record
       m + 7 still shows one free word, the writer then overwrites words 300 to
       583, and bytes of frame m + 7 leave as frame m. The fault shows only as an
       FCS drop.
     - serious
     - The read counts return to the line domain in Gray code. The writer checks
       each write, refuses any that would overtake the oldest unread word and flags
       the overflow.
     - ``+test=overflow_realign``, checking the alarm and that no overwritten word is
       delivered
   * - R3
     - Eight counter reads back to back while a 1,518-byte frame leaves.
       ``host_ready`` fell only when the four-entry queue was full, after all
       eight had been accepted, so returns 5 to 8 had no room. A top read could
       also overtake a partition read.
     - serious
     - The decoder reserves a queue entry when it issues a read and holds
       ``host_ready`` low while queued and outstanding reads fill the queue.
       Returns keep request order.
     - ``+test=regs``, with top and partition reads during a maximum-length
       frame and ``out_ready`` stalls
   * - R4
     - Two writes to line-domain registers in consecutive core cycles flip the
       crossing toggle and flip it back within 9.71 ns. In the 24.5% of phases
       with no line edge in that window, neither write reaches the line copy.
     - serious
     - A request and acknowledge handshake for each partition
       (``reg_req_ready``), which holds the next line-domain write until the
       acknowledge.
     - ``+test=linecfg``, at random clock phases, checked by read-back and by the
       line domain's behaviour
   * - R5
     - A core reset clears a counter's edge reference while the line toggle
       stands at 1, so the first read after the reset shows a count that never
       happened. A line reset during a record transfer clears the holding
       register while the core captures it.
     - serious
     - Sending-side toggles, Gray counts and holding registers are cleared only
       while both domains are in reset. A receiver's reference follows its
       synchronizer during reset, and a receiver ignores a sender in reset.
     - ``+test=reset_core``, ``+test=reset_line`` and ``+test=reset_min``, from a
       random start state and at each cycle of a record transfer, with a register
       read in the first cycle after the reset
   * - R6
     - After a line reset the line copy of the VC-4 or VC-3 choice is back at
       its reset value while the core register keeps the written one. The writer
       then fills one ring while the scheduler reads three.
     - serious
     - The core re-sends every line-domain configuration register when the line
       domain leaves reset, and holds host writes to them during the line reset.
     - ``+test=reset_line``, checking realignment with the configuration and
       that no host write is lost
   * - R7
     - The top's clock branches were balanced at the partition pins. The
       partition's own insertion delay to macro 3, about 1.8 mm of clock wire and
       1.0 to 1.5 ns, then adds to its registers only, which gives 0.7 to 1.2 ns
       of flat skew against a limit of 0.7 ns.
     - serious
     - Balance at the registers, taking the partition's latency from its timing
       view at each corner.
     - flat skew and insertion-delay measurement of the top, at each corner and
       mode
   * - R8
     - With 3.7% overhead bytes the load gives 103 / (19.44 x 0.963) = 5.502
       cycles a word, over the goal of 5.5. A window that includes the first
       alignment wait also fails.
     - serious
     - The workload carries at most 3.6% overhead bytes (5.496). The window opens
       at the first delivered word and spans whole group frames.
     - ``+test=workload`` with its ``FIGURE`` lines, against the locked goal
   * - R9
     - The reset from the southwest corner reaches partition 3's pins about
       2.5 ns after its clock, against the 2.0 ns budget of the other partition
       ports.
     - minor
     - One more register of each reset beside each partition.
     - sign-off timing of the partition's reset ports
   * - R10
     - A macro and its 32 capture registers on one clock leaf make 33 sinks,
       against a fanout limit of 8 on clock nets.
     - minor
     - One subtree rooted in the channel. The extra derated stage costs about
       0.02 ns of the 1.57 ns.
     - the read-cycle paths in the partition's sign-off timing
   * - R11
     - The read-return queue is empty during a core reset, so ``host_ready`` would
       be high and the port would take words while the decoder is in reset.
     - minor
     - ``host_ready`` is low while the core domain is in reset.
     - ``+test=reset_core``, with a host word offered in the last cycle of the
       reset and in the first cycle after it
   * - C1
     - The writer refuses writes that would overtake the read count from power-up.
       If the group is configured late, all rings have filled, all writes are
       refused and all records carry overflow, so the group can never align and
       nothing frees the rings.
     - serious
     - A member that is not armed overwrites freely without an alarm. The overflow
       check starts only when a start request arms the member.
     - ``+test=overflow_realign``, with the configuration written after the rings have
       filled
   * - C2
     - A VC-3 word address taken as base plus the count modulo 1,365 jumps when
       the 13-bit count wraps, because 8,192 is 2 more than six rings. After the
       wrap the reader reads words two places away from those written.
     - serious
     - The writer keeps a ring offset that wraps at the ring length, and the
       boundary record carries it with the count. The reader steps the offset
       itself, and the count serves only for occupancy.
     - ``+test=vc3``, a VC-3-12v group run past the count wrap
   * - C3
     - The reader lags the writer by up to seven frames, but it ordered the words
       by the SQ and membership last received. With differential delay, an LCAS
       add, remove or SQ change reorders frames that were sent under the old
       values.
     - serious
     - SQ and CTRL of a packet apply from MFI ``{k+1, 0}``. The partition puts
       them in force at that J1, the boundary record carries them, the member
       table stores them with each frame, and order and X change only at a frame
       boundary.
     - ``+test=lcas``, including an SQ change under differential delay
   * - C4
     - Aligning at the MFI carried by H4 waits about 69 us after the latest
       member's J1, while the earliest member must still hold that frame's start.
       The reach falls to about 875 - 69 = 806 us, short of 0.85 ms.
     - serious
     - Align at MFI M + 1 on the boundary records, which arrive as the latest
       member starts that frame, and check each start against the ring with a
       64-word margin.
     - ``+test=delay``
   * - C5
     - At alignment the read count jumps to the start count. A Gray crossing
       carries only single steps, so the line side can sample a mix of old and new
       bits and see a false overflow or miss a real one.
     - serious
     - The start request sets the read count and then arms the member through a
       request and acknowledge handshake. The line side takes the synchronized
       count only once it has settled, and after the start the count moves only
       by single steps.
     - ``+test=jump``, with a jump of many bits at alignment
   * - V1
     - An unarmed member overwrites freely while its start request and the arm
       handshake travel. A frame start that passed the 64-word margin check can
       be overwritten before the member is armed. The line side then takes an
       overwritten word as the oldest unread one, raises no alarm, and words of a
       later frame are read as the aligned frame.
     - serious
     - At the arm the line side compares (``wc`` - ``rc``) mod 8,192 with the ring
       length less one. If the first unread word is gone it raises overflow at
       once, counted by counter 4, and the group realigns.
     - Read-path protocol model. No testbench run reaches this case.
   * - V2
     - The group leaves alignment while a member's start is being acknowledged.
       The stop meets the arm acknowledge and is lost, and the member stays armed
       although nothing reads it. Its read count stands still, so its writes are
       refused and its records carry overflow.
     - serious
     - The partition queues a start or stop that meets a busy handshake, and the
       latest request wins. The scheduler sends no request into a handshake of
       its own that is still in flight.
     - Read-path protocol model. No testbench run reaches this case.
   * - V3
     - The latest member of an LCAS group returns from DNU to NORM. The scheduler
       switched to the next frame on the boundary records of the carriers alone,
       before the returning member's record had arrived, so it could not start
       that member at its frame start. The group lost alignment and a frame.
     - serious
     - At each frame boundary the scheduler also waits for the records of the
       members in ADD or DNU, which can take up payload at once.
     - ``+test=lcas``, member 1 from DNU to NORM 20 words behind the others
   * - V4
     - A frame that nearly fills the 1,024-word FIFO alone. The scheduler asked
       for more credit than the words in flight and stopped short of the frame's
       last words, so the frame never completed and reading stopped for good.
       With three or more members, the reinterleaver block that holds the last
       byte of a 4,096-byte frame could not be read at all.
     - serious
     - A read is issued while the credit is at least the words in flight, the
       credit already reserving the word that may arrive in the current cycle.
       Frames over 4,048 bytes are dropped as oversize, so one block always fits.
     - ``+test=gfp``, a two-member group with frames of 4,048 and 4,049 bytes.
       No run sends a full-size frame through three or more members.
   * - V5
     - ``CONFIG`` writes to partitions 2 and 3, outside a VC-4-2v group on
       partitions 0 and 1. Each change of mode took the group out of alignment,
       and its frames were lost.
     - serious
     - A change of mode realigns the group only if that partition has an enabled
       member.
     - ``+test=linecfg``
   * - D1
     - The workload's drain after a membership change took 449 core cycles for 411
       words, against one word a cycle: two idle cycles at each frame boundary, one
       issue slot for each start or stop request, and a wait for a removed
       member's boundary record.
     - serious
     - The next frame's order and start are prepared during the current frame and
       the switch is planned one read ahead; start and stop requests leave from a
       control register of their own beside the issue register; the next frame's
       order is taken once its payload members hold SQ 0 to the EOS member
       (changes F1 to F3).
     - ``+test=workload`` (drain figures, goal ``drain_cycles_per_word``) and the
       read-loop probe's cycle-exact drain count (``make read-loop``)
   * - D2
     - An LCAS member removed from the payload (IDLE) loses multiframe lock. The
       group left alignment and lost frames, although the member carries nothing.
     - serious
     - Loss of lock, overflow and record faults realign the group only for a
       payload member (change F4, model finding L4).
     - ``+test=lcas``, whose removed member loses lock and locks again: it fails
       on the frozen RTL and passes since F4; read-path model
   * - D3
     - A member overflows; the writer refuses words before the overflow alarm
       reaches the core in the next record, and a realignment picks a frame whose
       words were refused. Words of the ring's previous lap leave as payload and
       fail the FCS check.
     - serious
     - An overflow record marks the member's newest stored frame lost, and every
       frame up to one after its disarm; alignment takes no lost frame (change F5).
     - ``+test=overflow_realign`` (FCS-error counter 2 on the frozen RTL, 0 since
       F5)
   * - D4
     - The 7-cycle read loop held by construction and was measured nowhere.
     - minor
     - A probe times every read from the issue register to the crossbar's output
       register, for each of the 16 banks, in the workload and the drain, and fails
       above 7 cycles. The bench of sign-off cannot reach inside the design, so the
       probe runs in a build of its own.
     - ``make read-loop`` (``FIGURE read_loop_cycles 7``); flat timing prints the
       loop's worst slack by stage
   * - D5
     - Model findings without a testbench run: R2 (words out of SQ order), R3 (a
       read past the end of a frame), L1 (two carrying members with one SQ), L4 (a
       member outside the payload realigns the group), and the arm-time cases of
       review V1, V2 and V4.
     - minor
     - Runs added where the ports can reach the case: L4 (D2), V2 (disables near the
       arm), V4 (a 4,048-byte frame through three members behind a held frame), R2
       in part (reads dropped in the loop at a loss of alignment are counted, and
       the frames after it checked intact). Not reached from the ports: V1 needs
       more than 64 words written between the margin check and the arm; the exact
       R3 case needs a boundary record queued behind a status record, which the
       line format's H4 position excludes; L1 needs the reference model to
       realign on an ambiguous order, which it stops on.
     - ``+test=lcas``, ``+test=jump``, ``+test=gfp``, ``+test=overflow_realign``;
       R3, L1 and V1 by the protocol models only
   * - W1
     - An LCAS group whose enabled, locked members are all IDLE aligned with no
       payload member. With no read of the frame, the switch to the next never
       came, and a member added later got no start.
     - serious
     - The group aligns only on a member whose newest record is NORM or EOS, and
       leaves alignment on a frame without a payload member (change F6).
     - reference model check; no bench run yet
   * - W2
     - A member outside the payload (IDLE, ADD, DNU, FIXED) far behind the payload
       members made every alignment attempt out of reach, or paced the reads at
       the frame boundaries until the payload members overflowed.
     - serious
     - Alignment and its margin checks take the alignment frame's payload members
       only, and the boundary stops waiting for a member outside the payload once
       a payload member's next start nears the end of its ring (change F7). The
       read-path model then found R9, a member left out at alignment that named
       itself in that frame, fixed in the same change.
     - read-path model (break setting 6 brings R9 back and fails); no bench run yet
   * - W3
     - A DNU member's boundary record is lost in a full record queue; the frame
       boundary waited for it for good and the reads stopped.
     - serious
     - The boundary does not wait for a member outside the payload whose newest
       record is 2 to 8 frames past the frame being read (change F8).
     - read-path model only
   * - W4
     - A start in flight when the group leaves alignment: the member reported armed
       later and nothing disarmed it.
     - serious
     - A member that reports armed while the scheduler does not hold it armed is
       stopped, and realignment waits until no member is armed (change F9, which
       the RTL already did; the specification now says so).
     - the second case of the ``delay`` run (``start_lom``: the earlier member's loss of lock
       reaches the scheduler while the alignment's starts are in flight; the group
       must read nothing, stop both members and align again by a derived bound), and
       the change of mode in the ``arm_reset`` case
   * - W5
     - The latest member, at the second-last SQ position, is removed during a drain;
       the switch could not be planned and one idle cycle fell in the drain.
     - serious
     - The switch is planned from any payload member's stored record of the next
       frame (change F10). A group of one payload member still loses one cycle a
       frame, and a group wholly in one partition one cycle for each start or
       stop, because the partition's request port is frozen.
     - the second case of the ``lcas`` run (``lcas_drain``: the latest member, at the second-
       last SQ position, is removed; 114 core cycles for 114 group words, given in
       note lines). The cycle that F10 saves is not seen at the ports, because the
       reinterleaver's lag takes it up
   * - W6
     - An overflow at the arm: the margin check can read a published count that is
       still walking, and overwritten words are read until the member's next
       record reports the overflow (340 group words in the testbench's case).
     - minor
     - The line side sends a status record with the overflow flag and holds the
       arm's acknowledgement until the core side has taken it, so ``rec_armed``
       rises only after the overflow is known and no read reaches the lost words
       (change F12, functional ECO 1, inside the partition with its ports kept).
     - the second part of the ``overflow_realign`` run (a start soon after the disarm
       that follows an overflow, at a frame start near the ring's end), which
       fails on release 1.0's RTL and passes with ECO 1; and the protocol model
       run ``arm_handshake`` (``make eco1-model``), which fails with
       ``MODEL_BREAK_ARM=1``
   * - W7 to W12
     - A boundary's cost with a joining member's arm stated as one cycle; a read
       issued at zero credit with nothing in flight; reads in flight and the
       reinterleaver's blocks when the group leaves alignment; stale throughput
       figures; a wrong section pointer; a table that did not parse.
     - minor
     - Wording fixed in both documents; no read issues at zero credit (change F11);
       the RTL already discarded reads in flight and cleared the blocks, now stated.
     - W8: none yet
   * - E1
     - ECO 1: a line reset or a change of mode while an overflowed arm waits for
       its record (or during any arm handshake, as in release 1.0) ends the
       handshake with the member unarmed, ``rec_armed`` never rises, and the
       scheduler holds the member as starting until a core reset.
     - serious
     - Change F13 in ECO 1: a start that ends without arming its member sets
       ``rec_armed`` for one core cycle, so the scheduler takes the member as
       armed, sees it fall, stops it and aligns the group again without a core
       reset.
     - the second case of the ``reset_line`` run (``arm_reset``: a line reset and a
       change of mode during an arm handshake), which fails with change F12
       alone and passes with F13; and the protocol model run ``arm_handshake``
       (``make eco1-model``), which fails with ``MODEL_BREAK_ARM=4``
   * - E2
     - ECO 1: a J1 or H4 record of the member that enters the queue in the
       check's cycle could clear the overflow flag and take the status record's
       place without carrying it.
     - serious
     - The RTL takes the flag of a record together with the events of its own
       cycle, so that record carries it. The specification now says so.
     - the third case of the ``lcas`` run (``arm_record``: the overflowed arm's own H4
       record enters the queue in the check's cycle, at a fixed line phase; no
       word of the overwritten frame may be read); and the protocol model run
       ``arm_handshake`` (``make eco1-model``), which fails with
       ``MODEL_BREAK_ARM=2``
   * - E3
     - ECO 1: two owed status records of one partition in one cycle had no order.
     - minor
     - One record a cycle, J1 and H4 first, then owed status records in member
       order, as the RTL does. Stated in the specification.
     - the protocol model run ``arm_handshake_owed`` (``make eco1-model``: at most one
       record a cycle, no owed record meets a full queue, and neither member is
       armed before its own flagged record has crossed), which fails with
       ``MODEL_BREAK_ARM=3``. No bench case: at the ports the first overflow
       record already takes the group out of alignment, and a lost second
       record would show only in a realignment about seven frames later
   * - E4
     - ECO 1: after an overflow at the arm the published count cannot stop at
       the first lost word, and FILL does not show the ring length less one.
     - minor
     - The specification states that the count stops where it stands.
     - none
   * - E5
     - ECO 1: the interface said that a status record is always sent.
     - minor
     - The interface names the member's own J1 or H4 record as an alternative.
     - none
   * - E6
     - ECO 1: the change list gave no numbers for the ECO's targets.
     - minor
     - Targets set in change F12 before the sign-off runs.
     - the ECO configurations' goals
   * - E7
     - F13: after the single cycle of ``rec_armed`` the scheduler stops a member
       that is not armed, so nothing would end its stopping state if that state
       waited for a fall.
     - serious
     - The stopping state ends on a low ``rec_armed``, as built in release 1.0,
       so the member is off at once. Its disarm handshake can then still run
       when the next start comes, and the partition queues that start. The
       specification states the exception to rule V2.
     - the E1 case above (the group aligns again after the cycle)
   * - E8
     - F13: a start taken while the core side already sees a line reset gets no
       later event that would cancel it, so no single cycle would come.
     - serious
     - None needed. Such a start is not cancelled: its handshake waits until
       the reset has ended and then arms the member. Stated in the
       specification.
     - the third case of the ``reset_line`` run (``start_in_reset``: a line reset that
       the partitions see before the realignment's starts arrive; the group
       must align again by its bound, and the case fails when such a start is
       dropped). The arm that follows the reset is hidden at the ports by the
       lost lock; and the protocol model run ``arm_handshake`` (``make
       eco1-model``), which fails with ``MODEL_BREAK_ARM=6``
   * - E9
     - F13: a line reset after the arm leaves the member armed on the core side
       until the record with the lost lock arrives, while the line side writes
       unchecked.
     - serious
     - The RTL of release 1.0 already clears the armed state when the core side
       sees the line reset or sends a change of mode, so ``rec_armed`` falls at
       once and the group leaves alignment. Stated in the specification.
     - the ``reset_read`` case of the ``reset_core`` run: a line reset while the group reads
       a long frame, with at most the words written before the reset reaching the
       deframer
   * - E10
     - F13: a member that becomes absent during its start (a change to VC-4)
       could stay starting if its ``rec_armed`` were masked.
     - serious
     - ``rec_armed`` is never masked for an absent member, and a start of an
       absent member gets the single cycle. Stated in the specification.
     - the ``mode_leave`` case of the ``reset_core`` run: partitions 0 and 2 change to
       VC-4 during and just before their members' starts; fails without change
       F13; and the protocol model run ``arm_handshake`` (``make eco1-model``),
       which fails with ``MODEL_BREAK_ARM=5``
   * - E11
     - F13: after a change of mode the scheduler could realign at once on frame
       starts stored before the change.
     - serious
     - The member table already marks the entries of a partition whose mode
       changes as out of lock, so the next alignment waits for new records.
       Stated in the specification.
     - the second part of the ``reset_read`` case: a change of mode with a stale frame start
       stored, with no alignment, loss or overflow allowed until the member can lock
       again
   * - E12
     - F13: a ``CONFIG`` change that reaches the line side before the arm request
       lets the line side arm although the core side ends the start without an
       arm.
     - minor
     - The core side's last request was an arm, so the stop that follows sends
       a disarm. As in release 1.0.
     - none
   * - E13
     - F13: a ``CONFIG`` write that keeps ``vc3`` must not cancel a start.
     - minor
     - Only a change of ``vc3`` is a change of mode. As built.
     - none
   * - E14
     - F13: a joining member's single cycle can let the first read of the next
       frame go out before the fall is seen.
     - minor
     - The fall takes the group out of alignment and the read is discarded with
       the reads in flight. Stated in the specification.
     - none
   * - E15
     - F13: a line reset during F12's held acknowledgement flushes the owed
       status record.
     - minor
     - Every member loses lock at that reset, so no frame stored before it is
       used again. Stated in the specification.
     - the ``held_reset`` case of the ``reset_core`` run: a line reset while an
       overflowed arm waits for its record; no stale word is read, and the
       group aligns again without a core reset (fails without change F13); and
       the protocol model run ``arm_handshake`` (``make eco1-model``), which
       fails with ``MODEL_BREAK_ARM=7``
   * - E16
     - F13: a stop at the partition's port that replaces a queued start still
       gives the single cycle after the stop.
     - minor
     - The scheduler never sends such a stop. The cycle leaves the member off.
     - none
   * - E17
     - The arm handshake's protocol model (finding A1): the partition's line reset
       asserts asynchronously, so it can land less than a core cycle before the
       line edge that releases F12's held acknowledgement. If the core side's
       synchronizer of the reset status resolves one cycle later than that of
       the acknowledgement, ``rec_armed`` is high for one core cycle before the
       overflow at the arm is known. Zero-delay simulation cannot reach it.
     - minor
     - None. The effect is that of F13's single cycle: the scheduler leaves
       alignment, which the line reset causes anyway, and the reads of that
       cycle are discarded, but counter 8 can take that cycle's distance.
       Release 1.0 had the same race at every arm acknowledged at a line reset.
     - the protocol model run ``arm_handshake`` (``make eco1-model``), which
       allows the rise only while the line is in reset and checks that it falls
       in the next cycle
   * - E18
     - ECO 1 tests: after a change of mode the write count restarts at 0, but the
       published count keeps its old value and walks to the new count one step a
       line cycle, through the wrap of 8,192 (in one trial from 2,623 to 4,737
       while the write count went from 8 to 144). Until it arrives the margin
       check of a start fails, so a group that waits for the member cannot align
       for up to 105 us. Where the check passes on a count still ahead of the
       writer, the scheduler could read words not yet written; no run has shown
       that.
     - serious
     - F14: the published count restarts with the write count, and the core's
       copy is cleared at the change and held until the jump has settled. The
       suspected read was shown on release 1.1: in ``mode_ahead`` the margin check
       of a realignment passed on a count some 350 words ahead of the writer, and
       44 group words of the realigned frame were delivered while the member had
       written 9 of them, followed by 8 overflows and 5 alignment losses.
     - the ``mode_ahead`` case of the ``linecfg`` run (a VC-4-2v group, one
       partition turned to VC-3 while the group reads), which fails on release 1.1
       and passes with F14
   * - E19
     - ECO 1 tests: a line reset that begins within a few core cycles of the end
       of a core reset lets the core clear while the line side does not, so
       records queued on the line side during the core reset cross afterwards
       marked as locked.
     - minor
     - Open. In a trial it cost one alignment loss and delivered no wrong data.
       The specification does not say what happens to records queued during a
       core reset.
     - none
   * - E20
     - Survivor 0 of the top's mutant draw: an LCAS add of a member that lags the
       payload members. Every ``resync`` bit of the scheduler is set from the core
       reset, because no entry is locked then, and is cleared only by a record of
       the viewed frame that arrives while it is viewed, which a lagging member
       never gives. Rule 1 of section Preparing the next frame therefore never
       waits for it, its first payload record is late, the group leaves alignment
       and a frame is lost. Releases 1.0 and 1.1 alike.
     - serious
     - F15: rule 1 waits for a locked member once it has sent a boundary record
       in lock, and the ``resync`` bits are gone.
     - the testbench cases ``lcas_lag`` of the ``lcas`` run (the ``lcas`` case
       with member 3 ten words behind member 1) and ``lag_core`` of the
       ``reset_min`` run (the same after a core reset alone), which fail on
       release 1.1 and pass with F15
   * - E21
     - ECO 1 tests: a boundary record of frame n + 1 that names a payload member
       and arrives in the cycle in which the order builder starts is not in that
       build's view, and the build is discarded only while the builder is busy
       or done. The order is taken without the member. The record is neither late
       nor outside a fixed order, so the group stays aligned and the frames read
       without the member are lost with no alignment loss counted (42 of 80
       frames in the case). Releases 1.0 and 1.1 alike.
     - serious
     - F16: such a record discards the build, which starts again.
     - the testbench case ``lcas_race`` of the ``lcas`` run (member 3 at member 1's
       delay, then a sweep of its delay that puts its record from 5 cycles before
       to 6 after the order build's start), which fails on release 1.1 and passes
       with F16
   * - E22
     - Review of ECO 2, first form of F15 (``resync`` set only when a locked entry
       loses lock): a member that loses and regains lock after the core reset (a
       loss of multiframe, a line reset, a change of mode) and lags the payload
       members is again never waited for, because its ``resync`` bit is cleared
       only by a record of the viewed frame that arrives while it is viewed. Its
       LCAS add is late and a frame is lost, as in E20.
     - serious
     - F15 as revised: a member is waited for from its first boundary record in
       lock after any lock, so ``resync`` is not needed.
     - the testbench cases ``lcas_relock`` of the ``delay`` run (member 3 loses
       and regains multiframe lock before its add) and ``lag_reset`` of the
       ``reset_line`` run (a line reset while the group reads, then the add), which
       fail on release 1.1 and on the first form of F15 and pass with F15
   * - E23
     - Review of ECO 2: a record that names a payload member and arrives in the
       cycle in which the switch is planned, or in the cycle of a switch that is
       not planned, has no outcome in the specification.
     - minor
     - No fault. The RTL plans no switch and makes no unplanned switch in a cycle
       with such a record, and builds the order again. The specification's
       section Preparing the next frame already rebuilds while the switch is not
       yet planned, which covers that cycle.
     - none; the conditions of the plan and of an unplanned switch in the read
       scheduler both exclude such a record. The delay sweep of ``lcas_race``
       plans no switch, so it does not reach this cycle.
   * - E24
     - Review of ECO 2: the core's copy of the write count was cleared only at a
       ``CONFIG`` write that changes the mode. After a request dropped in a reset,
       or a core reset that returns the core's ``CONFIG`` to VC-4 while the line
       copy holds VC-3, the re-send restarts the line side while the copy shows the
       old count, ahead of the restarted writer, for a few cycles.
     - minor
     - F14 as revised: the re-send after a reset clears the copy too. No start
       could be judged on it in that time, because the restart drops every lock.
     - none at the ports; the count is held and cleared by the same register as
       in ``mode_ahead``
   * - E25
     - Review of ECO 2, first form of F15: a member that locks for the first time
       at an H4 record has sent its frame's boundary record out of lock, which is
       not stored. Rule 1 waited for that record until the member's next one,
       pausing the reads for up to about 56 us once.
     - minor
     - F15 as revised waits for a member only from its first boundary record in
       lock.
     - none
   * - E26
     - Review of ECO 2: the four cycles of F14's hold were not tied to a port, and
       the section Crossings read as if the jump came before the acknowledge.
     - minor
     - Text: the hold is given against ``reg_req_ready`` in both documents, and
       the section Crossings gives the order of acknowledge and jump.
     - none
   * - E27
     - Review of ECO 2: a ``CONFIG`` write that keeps the mode, made while the hold
       of a change of mode runs, extends the hold to four cycles after its own
       acknowledge, against the text that such a write holds nothing.
     - minor
     - Text: the specification states the extension. The count is held, never
       ahead of the writer.
     - none
   * - E28
     - Review of ECO 2: with F15, rule 1 waits for a locked member in ADD, DNU or
       FIXED that lags the payload members. In an LCAS group whose payload SQs
       have a gap, so that rule 2 never holds, a member beyond reach then holds
       every frame boundary until the 64-word margin, and the group runs with
       about 860 us of latency.
     - minor
     - None in ECO 2. This is rule 1 and change F7 as written. A member whose
       newest record is six or more frames behind could be left out, as the
       mirror of the passed exception, in a later change.
     - none
   * - E29
     - Second review of ECO 2: a member without payload whose first boundary record
       after a lock is 10 to 16 frames past the frame being read is waited for,
       because the four bits of the passed flag wrap and its cleared slots do not
       show the frame as gone. With a member in DNU between the payload SQs the
       reads stall for about seven frames, until the reach rule ends the wait.
     - minor
     - None in ECO 2. The member is beyond reach and no data is lost. A wider
       comparison of the passed flag would end the stall.
     - none
   * - E30
     - Second review of ECO 2: in the cycle after a member's first boundary record
       in lock, the passed flag still came from the newest record kept from before
       the lock and could read 1, so a record of another member completing rule 1
       in that cycle could take the order without the member.
     - minor
     - F15 as revised: the passed flag is set only for a member that has sent a
       boundary record since it locked, so it reads 0 in that cycle and the member
       is waited for.
     - none; no far end that follows LCAS reaches the cycle
   * - E31
     - Second review of ECO 2: section Events that realign the group still gave
       the old rule (a relocked member waited for only once it shows the next
       frame's record), and rule 1's exceptions did not name the new one.
     - minor
     - Text: both sections give F15's rule.
     - none
   * - E32
     - Second review of ECO 2: a member without payload that lags the payload
       members by more than eight frames is waited for past the table's eight
       slots, so a payload member's unread slot of the next frame is overwritten
       and the group leaves alignment at every output stall. With the frame
       lengths of SDH the reach rule ends the wait first, at about 6.9 frames, so
       only test frames shorter than an eighth of the ring meet it.
     - minor
     - None in ECO 2, because it needs frames shorter than SDH gives. A wait could
       end once a payload member's newest record is eight frames ahead.
     - none
   * - E33
     - H4 capture: a member in lock takes a wrong MFI1 as its MFI, so the next two
       boundary records name the wrong MFI and the group loses good frames.
       Releases 1.0 to 1.3 and the 115 MHz grade alike.
     - serious
     - F17: in lock the MFI runs on from its prediction, and a received value only
       counts an MFI error.
     - the testbench case ``mfi_error`` of the ``jump`` run, which fails on release 1.2 and
       passes with F17
   * - E34
     - H4 capture: an H4 byte in lock whose MFI1 reads 0 steps MFI2, so the member
       reports MFIs a multiframe ahead until its next capture and the group
       delivers frames twice.
     - serious
     - F17: MFI2 steps only at the member's own wrap of MFI1.
     - the testbench case ``mfi_zero`` of the ``jump`` run, which fails on release 1.2 and
       passes with F17
   * - E35
     - H4 capture: a loss of lock never discards the MFI2, so a member that loses
       lock across a multiframe boundary locks again two frames later on the MFI2
       from before the loss and reports MFIs a multiframe behind the line.
     - serious
     - F17: a loss of lock discards the MFI2, and lock needs one captured since.
     - the testbench case ``mfi_relock`` of the ``delay`` run, which fails on release 1.2
       and passes with F17
   * - E36
     - Specification, with the prediction of E33 running on: MFI2 is checked once
       a multiframe, so three bad frames in a row never come from MFI2 alone. A
       member whose H4 stops for exactly 16 frames comes back with MFI1 in order
       and MFI2 a multiframe off, and would stay locked on it for good, so a group
       without LCAS would never align again.
     - serious
     - F17: the second of two MFI2 captures in a row that differ from the
       prediction also loses lock, and the member locks again on the received
       MFI2.
     - the testbench case ``mfi_silence`` of the ``reset_min`` run, which fails on release
       1.2 and passes with F17
   * - E37
     - Review of F17: in lock a byte whose MFI1 differs from the prediction breaks
       its control packet. When that packet carries an LCAS member's change from
       ADD to NORM or EOS, the change takes force a multiframe later and the
       group's payload of that multiframe is lost. Out of lock a packet completed
       while no MFI2 is held takes its MFI of application from an MFI2 that the
       member no longer holds.
     - minor (the review rated it serious)
     - None in ECO 3. An errored nibble in the same packet fails its CRC with the
       same cost, which LCAS accepts, and release 1.2 also dropped such a packet.
       The specification states the rule. An out-of-lock packet only sets the
       SQ and CTRL that take force once the member locks again.
     - none
   * - E38
     - Review of F17: two single errored MFI2 nibbles in consecutive
       multiframes take a member out of lock, so a payload member's group
       realigns.
     - minor
     - None in ECO 3. It needs errored bytes at MFI1 = 0 or 1 in two multiframes
       running. Requiring the second capture to agree with the first costs eight
       registers a member.
     - none
   * - E39
     - Review of F17: the text left open the MFI2 captured at the frame that loses
       lock, whether a multiframe without a capture breaks a row of wrong
       captures, the state after a reset or a restart, and the MFI that a status
       record and the ``H4`` register carry in lock.
     - minor
     - Text: the specification and the interface state the rules as built.
     - the testbench cases of E33 to E36
   * - E40
     - Review of F17: a relock rests on one capture, so an errored MFI2 nibble at
       that capture locks the member on a wrong MFI2 until the MFI2 rule takes it
       out of lock again, up to two multiframes later.
     - minor
     - None. Two agreeing captures would delay every lock by a multiframe.
     - none
   * - E41
     - Review of F17: out of lock one errored byte counts two MFI errors, because
       the next frame is judged against the errored MFI1.
     - minor
     - None. The specification states it.
     - none
   * - E42
     - Review of F17: the text gave exactly 16 or 32 frames for the silence that
       the MFI2 rule ends, where any multiple of 16 frames behaves so.
     - minor
     - Text.
     - none
   * - E43
     - LCAS check, ECO 3 configurations: in lock an H4 byte at MFI1 = 2 to 5 or 9
       to 13 that reads MFI1 = 8 starts a control packet. With the prediction of
       F17 the frames after it are in order, so the packet runs to the next MFI1 = 7
       and counts a CRC error that the far end never sent. In about one case in 256
       its CRC matches and it is taken, with MST bits 7:4 from the errored byte.
     - minor
     - F18: a packet starts only at an H4 in order, so the packet that the byte
       falls in is dropped without a count and none begins at the byte.
     - the testbench case ``mfi_packet`` of the ``linecfg`` run, which fails on ECO
       3 and passes with F18
   * - E44
     - Review of F18: a member's first H4 after a reset, a restart or a change of
       mode is out of order, so a packet that begins there is dropped and the first
       fields come a multiframe later than ECO 3 took them. Out of lock an errored
       byte at MFI1 = 7 also costs the packet after it, because the next frame is
       judged against the errored value.
     - minor
     - None. Both follow the rules of the specification, which said so before F18
       (E41).
     - the model's own tests, and ``arm_reset``, whose realignment after its line
       reset comes a multiframe later
   * - E45
     - Review of F18: the specification leaves open, out of lock, at which frame
       the SQ and CTRL of a packet taken out of lock apply when an errored byte
       moves the member's MFI1 (up to six frames early or two late in the review's
       cases), whether a newer packet replaces one still pending and what a loss
       of lock does to it (a member that jumped back in lock and relocked never
       applied its pending packet and stayed FIXED for about 30 frames), which
       MFI2 a packet takes when its own capture is discarded, that a packet that
       spans an H4 gap of whole multiframes is checked and counts a CRC error, and
       that an H4 in the cycle of a restart is not taken.
     - minor
     - None in ECO 4, which adds no feature. Each needs an error out of lock, a
       jump back in lock or a gap of whole multiframes, and the far end sends its
       packet again every multiframe.
     - none
   * - P1
     - Grade review: the bench runs at the core period of the design description, which
       the lock does not hold. A grade configuration whose description still gives
       9.71 ns runs 10,995 cycles for 2,001 words, and a goal of cycles over words times
       8.70 ns reads 47.8 ns and passes. The bench, coverage and mutants then never see
       the ratio of 8.70 ns to 12.86 ns.
     - serious
     - The load goal of both grade levels has a floor of 53.0 ns beside its bound of
       53.405 ns. The words arrive at the line's rate, about 53.35 ns apart, so only a
       run at the grade's period lands between the two.
     - the goal ``load_ns_per_word`` of both grade configurations in every sign-off run;
       run V9, the grade's top on a description at 9.71 ns, fails it at 47.804 ns
   * - P2
     - Grade review: each partition's window is set by its capture offset, 0.47 to
       0.59 ns in the trial. With the partitions' windows up to 0.20 ns apart on the
       final routes the flat skew reaches 0.79 ns before the top's own window of 0.35 to
       0.57 ns is placed, and five of twelve trial draws read 0.71 to 0.76 ns. The read
       stage needs little of the offset, since its slack is about the offset plus
       0.03 ns.
     - serious
     - The offset is a designed delay of at most 0.30 ns, made by buffers in front of
       each ``B_CLK``, and the read stage keeps at least +0.10 ns at the slow corner. The
       0.7 ns is allocated as the offset, at most 0.10 ns between the partitions'
       windows, and the top's own window nested inside the domain's, with the
       partitions' clock pins balanced on the final routes.
     - the allocation checks at the clock-tree stage and the flat checks on the final
       routes at each corner (G15, K1: offsets 0.151 to 0.167 ns, windows 0.055 and
       0.060 ns apart, skew 0.425 ns, slow); the read stage in the partition's sign-off
       timing (+0.212 ns in G15, Q1, S17) and held to +0.10 ns in the top's flat check
       (K4)
   * - P3
     - Grade review: the testbench is locked without coverage and mutants at 8.70 ns, so
       a survivor or an uncovered branch that shows only there could not be answered by
       a better test. Before the lock, on ECO 2's RTL at 8.70 ns, the bench, coverage and
       mutants gave ECO 2's figures and survivors. ``arm_record`` is aimed at 9.71 ns.
     - minor
     - Listed weakness of the bench at 8.70 ns. A later change of the testbench goes
       into the lock with its reason.
     - coverage and mutants of both grade configurations at 8.70 ns (V7, V8), with ECO
       2's survivors and their proofs on the grade's RTL (X11); the one branch of the top
       reached at 9.71 ns only is listed
   * - P4
     - Grade review: the partition's scan inputs keep the ports' 2.0 ns outside in the
       functional mode. The top spends 4.9 ns at its scan pins and about 1.0 ns of wire
       before a partition's scan input, and the scan flop's scan input is timed in the
       functional mode, so about 2.4 ns, not 6.4 ns, is left inside at 8.70 ns. The trial
       did not miss.
     - minor
     - The partition's scan inputs are budgeted 6.0 ns outside in the functional mode,
       as its scan outputs are.
     - the partition's functional constraints and its sign-off port entry for
       ``scan_*`` in the functional mode (Q1, S17); the flat timing of the scan ports in
       the functional mode (K1)
   * - P5
     - Grade review: at 8.70 ns the bench's read-return priority bound grows from 64 to
       72 core cycles, although a register read runs on the core clock alone. A frame
       that overtakes a waiting read return 65 to 72 cycles after its accept passes. The
       J1 margin stays at 8 line cycles.
     - minor
     - Listed weakness of the bench at 8.70 ns, with ``arm_record``. A later change of
       the testbench scales each bound by its line and core parts.
     - listed in the specification, section Speed grade at 115 MHz, and in the README
   * - P6
     - Grade review: the specification's "5.5 times the arrival rate" and "1.22 x B" hold
       at 9.71 ns only and read 6.14 times and 1.19 x B at 8.70 ns. The locked pending
       row ``*`` lets the project list any item, so a grade configuration could stand
       OPEN.
     - minor
     - The grade's section gives both figures at 8.70 ns. The grade is signed off only
       with SIGNOFF PASS and nothing pending at both grade levels.
     - the specification, section Speed grade at 115 MHz; SIGNOFF PASS with nothing
       pending in the grade's whole runs (S17, S18), with the release bars (S19, S20),
       and in release 1.3's run over all eight configurations (REL13)
