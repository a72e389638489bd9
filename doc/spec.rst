==========================
Sulfur-VCAT specification
==========================

Sulfur-VCAT is the SDH virtual-concatenation and LCAS receive analyzer of the
transport test-set chip. It takes the STM-4 payload from the chip's SDH framer,
stores each member of a VCAT group in the delay buffers of its AU-4, realigns the
members by multiframe indicator (MFI), reads them back in sequence-number (SQ)
order and deframes the GFP-F frames that the group carries. Ethernet frames and
register read results leave on one output stream. You configure the block and read
its status over an in-band command stream.

The block analyzes one VCAT group at a time, of up to four VC-4 members or twelve
VC-3 members. The H4 and LCAS fields of all four AU-4s are captured and counted
whether or not its members belong to the group. Delays longer than the buffers hold
go to the chip's external-memory path, which is outside this block.

The ports, registers and packet formats are defined in *Sulfur-VCAT interface*,
and what the chip must provide in *Sulfur-VCAT integration notes*.


Data flow
=========

The data moves through the block in this order::

   line_*  -> port register (southwest) -> line register beside each partition
           -> vcat_au4 x4 (line clock) with AU-4 select, H4 and LCAS, writer
           -> delay buffers, 4 per partition (written on the line clock,
              read on the core clock)
           -> bank read path (core clock) -> rd_rsp_*
           -> crossbar -> byte reinterleaver -> GFP-F deframer
           -> output frame FIFO -> output arbiter -> out_*

   host_*  -> configuration decoder -> top registers, reg_req_* to partitions
           -> read returns -> output arbiter -> out_*

Each partition publishes how far each of its members has written, and sends a
record at the start of each frame and at each H4 byte. The top's member table
collects these records, and its scheduler reads the delay buffers word by word once
all members of the group have written the word.


Levels
======

The design has two levels. The partition is hardened once and placed four times,
with one netlist and one layout.

.. list-table::
   :header-rows: 1
   :widths: 11 12 20 11 13 33

   * - Level
     - Module
     - Instances
     - Planned cells
     - Synthesized cells
     - Macros
   * - Partition
     - ``vcat_au4``
     - ``u_au4_0`` to ``u_au4_3``
     - 15,000
     - 15,044
     - 4 x ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` (delay buffer)
   * - Top
     - ``vcat_rx``
     - one
     - 35,000 of its own
     - 34,153 of its own
     - 2 x ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (output frame FIFO)

The plan estimated the top's own logic at 14,000 cells, and this specification
corrects the figure to 35,000. The table below gives the cells of each unit, from a
synthesis that keeps the units as modules (``make unit-cells``, which counts about
2% more cells than the flat synthesis of the layout, 34,153). The member table
holds about 4,500 registers, because each of its 12 entries keeps the start count,
start offset, MFI, SQ and CTRL of 8 MFI slots. Review case C3 requires these fields
for each frame rather than once a member, and the 8 slots give the delay reach
(section Delay reach), so the table cannot be made smaller. The scheduler reads
these slots for every member and position through its view multiplexers. The
changes after the RTL freeze (section Changes since the RTL freeze) added about
2,000 cells, most of them for the lost flags of the MFI slots and the frame-end
compares.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Unit
     - Cells
     - Area (um2)
     - Share
   * - member table
     - 9,302
     - 281,915
     - 27%
   * - read scheduler
     - 9,068
     - 125,350
     - 26%
   * - GFP-F deframer
     - 3,847
     - 67,513
     - 11%
   * - reinterleaver
     - 3,752
     - 68,875
     - 11%
   * - registers, return queue, register links, decoder
     - 3,721
     - 75,652
     - 11%
   * - output arbiter, frame FIFO logic, FIFO credit
     - 3,030
     - 59,104
     - 9%
   * - read path registers and return crossbar
     - 1,863
     - 52,945
     - 5%
   * - line, reset and other top registers
     - 342
     - 6,292
     - 1%
   * - total
     - 34,925
     - 737,646
     -

The sign-off size check holds the top's synthesized cells to one and a half times
the ceiling of 28,000 that the first plan set, and the top passes it. The
partition's size is set by ``COUNTERS_PER_MEMBER`` (section Partition size and
counters).

Because the top instantiates a hardened block, it cannot override the partition's
parameters. The partition therefore learns its AU-4 number from the tie-off port
``au_index``, and ``COUNTERS_PER_MEMBER`` is a default in the package
``vcat_pkg``. The sign-off ceilings were set at twice the first planned sizes,
30,000 cells for the partition and 28,000 for the top's own logic.


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 12 18 18

   * - Clock
     - Port
     - Frequency
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - Core
     - ``clk_core``
     - 103 MHz
     - 9.71 ns
     - 0.29 ns
     - 0.05 ns
   * - Line
     - ``clk_line``
     - 77.76 MHz
     - 12.86 ns
     - 0.39 ns
     - 0.05 ns
   * - Shift
     - both ports
     - 25 MHz
     - 40 ns
     - as in function
     - 0.05 ns

The core and line clocks are asynchronous to each other. Both enter the top at its
southwest corner from the chip's clock block.

Resets
------

``rst_core_n`` and ``rst_line_n`` are active low and asserted asynchronously. At
the top's southwest corner each passes a reset synchronizer (``vcat_reset_sync``)
of its own domain, which asserts at once and releases after two clock edges. The
synchronized reset then passes one more register of its own domain beside each
partition (``u_rst_core_reg_p`` and ``u_rst_line_reg_p``), which drives that
partition's reset port. The partition's reset ports are therefore timed like its
other inputs, and the four partitions leave reset in the same cycle, one cycle
after the synchronizer releases. Inside the partition the flops reset
asynchronously from these ports, except the sending side of the crossings.

Each reset clears its own domain only. No port accepts a transfer while the logic
behind it is in reset, as *Sulfur-VCAT interface* gives for each port. Each domain
learns the other's reset status through a synchronizer.

A reset of one domain alone must not create a transfer between the domains, and it
must not leave either side waiting. The following rules achieve this.

* The sending side of a crossing (toggles, Gray counts and holding registers)
  keeps its state through a reset of its own domain alone. These flops are cleared
  only while both domains are in reset, by a synchronous clear that acts once their
  own reset has lasted six cycles and the synchronized status of the other domain
  also shows reset. The wait lets the other domain see the reset status before it
  sees a cleared toggle.
* The records, ``CONFIG`` and the arm requests cross by two-phase toggle
  handshakes. The acknowledge is the receiver's reference register, which follows
  its synchronizer while the receiver is in reset. A transfer sent into a reset is
  therefore lost, and its handshake completes, so the sender does not wait on a
  receiver in reset.
* The receiving synchronizers are not cleared by their own domain's reset alone, so
  no false edge appears when a reset ends.
* A receiver ignores a sender whose synchronized reset status is asserted, and for
  four cycles after it clears.

The core side of each partition sends ``CONFIG`` to the line domain again after
the end of a core reset and after the end of a line reset. The line copy thus
always equals the core copy.

Core reset alone
~~~~~~~~~~~~~~~~

All core registers of both levels return to their reset values. The group is then
disabled and the member table is empty. The output FIFO is emptied, and a packet
that was leaving on ``out_*`` is cut off without its last word. All members are
disarmed, because the line side sees the core reset status and returns to free
overwrite. The line domain goes on capturing H4 bytes, writing the delay buffers and
counting words. Records sent during the reset are discarded. ``CONFIG`` is back at
its reset value (one VC-4 member), and a partition whose line copy held VC-3 takes
this as a change of mode when the value is sent again. After the reset you must
write the group configuration and each partition's ``CONFIG`` again.

Line reset alone
~~~~~~~~~~~~~~~~

The line domains of all partitions and the top's line input registers are reset.
All members lose multiframe lock, and the group leaves alignment. The write
counts, ring offsets and Gray counts keep their values, because they are the
sending side of a crossing. The core keeps its registers and counters, and the
line copy of ``CONFIG`` is restored by the re-send. Register requests to a
partition wait during its line reset and the re-send. Once the members have
regained lock, the group realigns without any host action.

Both resets
~~~~~~~~~~~

When both resets are asserted together the sending sides of all crossings are also
cleared, including the write counts and ring offsets. The block then starts as from
power-up, and you must configure it.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be asserted for at least 16 cycles of the line clock and 16 cycles
of the core clock. The line clock is the slower one, so the minimum is 205.8 ns,
which is 16 line cycles and at least 21 core cycles. The rule applies to each reset
alone and to both together, and the testbench uses this length.

The length must cover the longest chain of steps that a reset starts while it is
asserted. That chain occurs when both resets are asserted together. Each step in
the table runs in both domains at once and is counted in the clock of the domain
that performs it.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Step
     - Line cycles
     - Core cycles
   * - Own domain enters reset (asynchronous through the synchronizer and the
       register beside the partition)
     - 0
     - 0
   * - Own reset lasts six cycles before the clear may act. The other domain's
       reset status crosses in the same time (two synchronizer stages and one
       cycle of phase).
     - 6
     - 6
   * - Both-in-reset clear of the sending side
     - 1
     - 1
   * - Cleared toggles and Gray counts cross to the other domain, and its
       reference registers follow them (two stages, one of phase, one reference)
     - 4
     - 4

The line side is cleared after 7 line cycles, and the core side sees the cleared
values 4 core cycles later, which gives 7 x 12.86 + 4 x 9.71 = 128.9 ns. The other
direction takes 7 x 9.71 + 4 x 12.86 = 119.4 ns. The minimum of 205.8 ns leaves
77 ns of margin over the longer one. A reset of one domain alone needs less,
because only the status crossing (3 cycles of the other clock) and the references
(3 cycles of the own clock) must settle. After the pin is released, the
synchronizer takes two edges and the register beside the partition one more. The
partitions thus leave reset at the third edge of their clock.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 103 MHz on ``clk_core``, 77.76 MHz on ``clk_line``
   * - ``shift``
     - 1
     - 1
     - 25 MHz on both clock ports

Both signals are static within a mode. ``scan_mode`` opens all clock gates through
its test enable and bypasses the reset synchronizers, so that the reset pins drive
the flops directly. Hold both reset pins high while shifting. Register banks of
eight or more flops with a common enable that is idle most of the time
(counters, member table slots, configuration registers, FIFO descriptor slots and
holding registers) are clocked through the clock-gate wrapper ``vcat_clock_gate``.


Line input
==========

The framer delivers one byte a line clock cycle. The pointers are already
processed, and the J1 and H4 bytes are marked. The block therefore does not count
frame length.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Meaning
   * - ``line_data[7:0]``
     - the byte
   * - ``line_au[1:0]``
     - AU-4 number of the byte (0 to 3)
   * - ``line_tu[1:0]``
     - TU-3 number (0 to 2), 0 for a VC-4
   * - ``line_pld``
     - the byte is container payload
   * - ``line_j1``
     - the byte is J1
   * - ``line_h4``
     - the byte is H4 of the VC (for a VC-3 member, of that TU-3's VC-3)

A byte with none of ``line_pld``, ``line_j1`` and ``line_h4`` set is ignored, so
overhead bytes are idle cycles with any AU and TU number. A member's frame runs from
one J1 to the next, and its payload is the set of ``line_pld`` bytes in between. H4
comes after J1 and before most of the payload. In an STM-4 it is the sixth POH byte,
about 69 us after J1. A test frame places it after the first few payload bytes.

The frame payload must be a multiple of 4 bytes (C-4 2,340 bytes, C-3 756 bytes).
Tests may use short frames, for example 64 to 256 bytes, as long as all members of a
group use the same length. Payload bytes are packed big-endian into 32-bit words,
the first byte into bits 31:24. Packing restarts at each J1. A partial word left at
J1 is written padded with zero bytes and counted by no counter.

Partition ``p`` keeps the bytes whose ``line_au`` equals its ``au_index``. With
``CONFIG.vc3`` at 0 it has one VC-4 member (member 0) and ignores ``line_tu``. With
``CONFIG.vc3`` at 1 it has three VC-3 members, member ``m`` taking the bytes with
``line_tu`` equal to ``m``. Bytes with ``line_tu`` equal to 3 are then ignored.

In an STM-4 the four AU-4s take the line bytes in turn, so the J1 and H4 bytes of
one partition's members lie at least four line cycles apart. The line-side record
queue (section Records) relies on this spacing, and test streams must keep it too.
Closer J1 and H4 bytes can overflow the queue. Each lost record sets its member's
overflow flag, so a payload member's group realigns (section Events that realign
the group).


H4 and LCAS
===========

Each member has its own H4 capture in the line domain. H4 bits 3:0 carry MFI1,
which counts frames from 0 to 15. Bits 7:4 carry one nibble of the multiframe
(MFI2) or of the LCAS control packet, chosen by MFI1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - MFI1
     - H4 bits 7:4
   * - 0, 1
     - MFI2 bits 7:4, then 3:0
   * - 2
     - CTRL
   * - 3
     - ``{3'b000, GID}``
   * - 4, 5
     - reserved (0)
   * - 6, 7
     - CRC-8 bits 7:4, then 3:0
   * - 8, 9
     - MST bits 7:4, then 3:0
   * - 10
     - ``{3'b000, RS-Ack}``
   * - 11 to 13
     - reserved (0)
   * - 14, 15
     - SQ bits 7:4, then 3:0

The MFI is ``{MFI2, MFI1}``, 12 bits. A control packet runs from MFI1 = 8 of one
multiframe to MFI1 = 7 of the next. Its CRC-8 (polynomial x^8 + x^2 + x + 1,
initial value 0, most significant bit first) covers the 14 nibbles from MFI1 = 8 to
MFI1 = 5 in the order received and is compared with the nibbles at MFI1 = 6 and 7.
A packet that fails the check is discarded, its fields keep their previous values,
and the error is counted. The MFI2 of a packet is the one of the multiframe in
which its MFI1 = 0 and 1 fall. A packet is checked only if all of its nibbles from
MFI1 = 8 on arrived with MFI1 in order. Any other packet, such as one begun before
a line reset, a change of mode or the member's first H4, is dropped without a
count. In order has the meaning given below, so in lock a byte whose MFI1 differs
from the prediction costs its packet, as an errored nibble would, and a byte that
reads MFI1 = 8 in another frame starts no packet.

A frame is in order when its MFI1 is the member's MFI1 plus 1. Out of multiframe
lock the member's MFI1 is the one last received, and its MFI2 steps by 1 at each
frame in order with MFI1 = 0. MFI2 is captured at a frame in order with MFI1 = 1
whose previous frame arrived with MFI1 = 0, from the nibbles of those two frames.
Out of lock the captured value replaces the MFI2 held, and a frame out of order
discards it. After a reset or a restart the member holds no MFI1 and no MFI2, so
its first H4 is out of order.

A member enters lock after two consecutive frames in order whose MFI2, where
captured, agrees with the MFI2 held. Lock also needs an MFI2 held, so it rests on
an MFI2 captured since the member last lost lock, and a locked member always
reports a whole MFI. The two frames may be the ones that carry MFI2, so lock can
come at MFI1 = 1.

In lock the MFI runs on from its prediction. Each H4 advances it by one frame, and
a received value never replaces it. A frame whose MFI1 differs from the predicted
MFI1, or whose MFI2 at its capture differs from the predicted MFI2, is one MFI
error, and the member stays locked on its predicted MFI. The member loses lock
(LOM) after three consecutive frames with an MFI error, or at the second of two
MFI2 captures in a row that differ from the prediction. A multiframe without a
capture does not break the row. A member whose H4 bytes stop for a multiple of 16
frames while the far end runs on comes back with MFI1 in order, so the MFI2 rule
takes it out of lock, and it locks again on the received MFI2 one multiframe later.
At a loss of lock the member discards its MFI2, together with any MFI2 captured at
that frame. A member out of lock reports no valid MFI (``rec_locked`` is 0).

MFI errors are counted in and out of lock. Out of lock an MFI error is a frame out
of order, other than the first H4 after a reset or a restart, or a captured MFI2
that differs from the MFI2 held. Because out of lock the member's MFI1 is the one
last received, one errored byte there counts two errors, at its own frame and at
the next.

SQ and CTRL validity
--------------------

The reader may be up to seven frames behind the writer. A field must therefore apply
to the frame it was sent for, not to the frame being read. The SQ and CTRL of a
packet whose CRC check ends at MFI1 = 7 of multiframe ``k`` apply to frames from MFI
= ``{k+1, 0}`` onwards. The partition holds them as pending, with that MFI of
application, and puts them in force at the J1 of that frame. Each boundary record
carries the SQ and CTRL in force for its frame, and the member table stores them
with the frame. Before the first valid packet a member has SQ = 0 and CTRL = FIXED.

In a group without LCAS (``GROUP_CTRL.lcas`` = 0) all enabled members carry payload
and CTRL is ignored. In an LCAS group a member carries payload in a frame only when
its CTRL in force for that frame is NORM or EOS. ADD, IDLE, DNU and FIXED carry
none. The group's payload is spread over the payload-carrying members in increasing
SQ order.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - CTRL
     - Code
     - Payload in an LCAS group
   * - FIXED
     - 0x0
     - no
   * - ADD
     - 0x1
     - no
   * - NORM
     - 0x2
     - yes
   * - EOS
     - 0x3
     - yes
   * - IDLE
     - 0x5
     - no
   * - DNU
     - 0xF
     - no


Partition
=========

Word space and delay buffers
----------------------------

Each partition has four two-port delay buffers of 1024 x 32 bits, 4 x 1024 x 32 =
128 kbit in all. Port A writes on the line clock and port B reads on the core clock.
Together they form one space of 4,096 words, in which word ``w`` lies in bank
``w mod 4`` (delay buffer ``u_dbuf_<bank>``) at row ``w div 4``. Consecutive words
of a member thus fall in consecutive banks.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Mode
     - Member
     - Ring base
     - Ring length
     - Words a frame
   * - VC-4
     - 0
     - 0
     - 4,096
     - 585
   * - VC-3
     - 0
     - 0
     - 1,365
     - 189
   * - VC-3
     - 1
     - 1,365
     - 1,365
     - 189
   * - VC-3
     - 2
     - 2,730
     - 1,366
     - 189

Change of mode and absent members
---------------------------------

When the line copy of ``CONFIG.vc3`` changes, the write counts and ring offsets of
all three members restart from 0, their multiframe lock is lost, all of them return
to free overwrite, and the line-side record queue is flushed. In VC-4 mode members 1
and 2 are absent. Their records are dropped, a start request for them arms nothing
and is answered by a single cycle of ``rec_armed`` (section Read counts, arming and
overflow), and their lock, their H4 and MST copies and their counters are cleared when they
leave. What their registers show is given in *Sulfur-VCAT interface*.

The restart also clears the H4 and LCAS fields that member 0 holds in the line
domain, so its ``H4`` and ``MST`` registers show the cleared LCAS fields from the
first status record that it sends after the restart. The SQ and CTRL in force of
all three members return to 0 and FIXED, so an SQ other than 0 or a CTRL other
than FIXED in the next packet put in force counts as a change (counters 6 and 7).

A word that stands in the writer before the line cycle of the restart is written and
counted. A word that stands in the writer in that cycle, or leaves the packer then, is
lost. The published write count restarts from 0 in the same line cycle as the write
count (change F14).

The core side's copy of each write count drops to 0 in the core cycle of the
``CONFIG`` write that changes the mode, and in the cycle in which ``CONFIG`` is sent
again after a reset, since either can restart the line side. It is held from that
request until four core cycles after the request's acknowledge, because the restart
can make every bit of the Gray count change at once. At the partition's ports the
acknowledge is the cycle in which ``reg_req_ready`` rises again, so the copy follows
the published count from the fourth cycle after that. The copy therefore never runs
ahead of the restarted writer, and ``rec_wcount`` shows no count of the old mode once
the change is acknowledged. The start margin check of section Alignment then judges a
start on that member against the new count. A ``CONFIG`` write that keeps the mode
starts no hold and clears nothing, but one made while a hold runs extends the hold to
four cycles after its own acknowledge.

A re-send that finds the line copy equal, after a line reset alone, restarts nothing.
The copy then shows 0 until the hold ends and then takes up the kept count again.
Every member was disarmed by the line reset, so no read depends on the count then.

Write counts and ring offsets
-----------------------------

Each member has a 13-bit write count ``wc``, the number of words written or
refused since it was last cleared, which wraps at 8,192. It also has a ring offset
``wo`` from 0 to the ring length less one, which steps with each written word and
wraps at the ring length. The word with count ``c`` lies at address base + offset.
Because 8,192 is not a multiple of 1,365, the offset cannot be derived from the
count and is carried explicitly. The count serves only to measure occupancy.

The writer packs each member's payload bytes into words and writes each word
through port A of its bank. A partition writes at most one word every four line
cycles, because the line carries one byte a cycle.

The published write count is the Gray count that the core side receives through
one synchronizer a bit. It steps by at most one each line cycle towards ``wc``, and
restarts with ``wc`` at a change of mode (section Change of mode and absent
members). At a J1 it is held at the frame's start count until the core side has acknowledged the
frame's boundary record. The boundary record therefore reaches the core before any
word of its frame. The core side decodes the count to binary and drives it on
``rec_wcount``.

Read counts, arming and overflow
--------------------------------

Each member also has a 13-bit read count ``rc`` in the core domain and an armed
flag. The read count returns to the line domain as a Gray count, through one
synchronizer a bit. The read path takes three kinds of request (``rd_req_op``).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Request
     - Effect
   * - start
     - Sets ``rc`` to ``rd_req_count``, which may be a jump of many bits, and sends
       an arm request to the line side. A start for an armed member disarms it
       first, so that ``rc`` jumps only while the line side ignores it. The line
       side applies the arm two line cycles after it sees the request, when the
       synchronized ``rc`` has settled. It takes ``rc`` as the oldest unread word,
       enables the overflow check and acknowledges, and the core side then sets
       ``rec_armed[m]``. An arm that finds its first word overwritten is
       acknowledged later, as given below.
   * - read
     - Reads word ``rd_req_addr``. For an armed member ``rc`` steps by one, so
       after the arm the Gray count moves only by single steps.
   * - stop
     - Disarms the member through the same handshake. ``rec_armed[m]`` falls when
       the line side has acknowledged.

A start or stop that meets a busy handshake is queued, and it leaves once the
acknowledge is back. The latest request wins. The scheduler issues no read of a
member before its ``rec_armed`` bit is set. How the top sends start and stop
requests is given in section Start and stop requests.

A member that is not armed overwrites its oldest words freely and raises no alarm.
This lets the rings fill before a group is configured and still align later. For
an armed member the line side compares the distance (``wc`` - ``rc``) mod 8,192,
with ``rc`` as synchronized to the line side. A write is refused when the distance
is at least the ring length less one. The write count and offset still step, so
the word is lost rather than delayed and later frames keep their positions. At the
arm itself, a distance above the ring length less one means that the first unread
word was already overwritten, and overflow is raised at once. Either way the
member's overflow flag is sent in its next record (boundary or status), and the
scheduler realigns the group.

After a refused write, or an overflow at the arm, the published write count stops
at the count of the first lost word and stays there until the member is disarmed
(a stop, a reset or a change of mode). The scheduler therefore never reaches
the lost positions, which still hold the words of the previous ring lap, while the
overflow record is on its way. FILL and the peak-occupancy counter stop at the ring
length less one in that time. Once the member is disarmed, the published count
walks on to ``wc``, past the lost positions. The member table therefore marks every
frame of that member that may hold a lost word as lost (section Member table), and
a realignment never picks such a frame.

An overflow at the arm needs one step more, because the published count can
already be past the lost positions when the arm finds them. After a disarm the
count may still be walking on to ``wc`` when the scheduler checks a start's
margin, so the check can pass on a count that lags the writer. The case needs a
start less than a ring length of line cycles (53 us for a VC-4) after the disarm
that follows an overflow, at a frame start that lies near the end of the ring. The
line side therefore holds the acknowledgement of such an arm until the overflow
is known on the core side:

#. In the cycle of the check the member is armed, its overflow flag is set and
   counter 4 counts the event, as at any overflow. The acknowledgement is not
   sent. A record of the member that enters the queue in this cycle carries the
   flag, because the flag of a record is taken together with the events of its
   own cycle, and settles the status record below.
#. The line side sends a status record of the member (section Records). It enters
   the record queue one line cycle after a cycle whose byte is neither J1 nor H4,
   in which no other record enters and the queue has room, so it meets no other
   record and is never dropped. A record of the member that enters the queue
   earlier carries the flag and takes its place.
#. Once that record has entered the queue and the queue and holding register are
   empty again, the core side has taken every record up to it, and the line side
   acknowledges. ``rec_armed[m]`` rises a few core cycles later.

Only one record enters the queue in a cycle. J1 and H4 records come first, and
owed status records of several members follow one a cycle, member 0 first. After
an overflow at the arm the published count stops where it stands, which is already
past the lost positions, so FILL and the peak-occupancy counter show that
distance rather than the ring length less one until the member is stopped.

The scheduler thus sees the overflow record of a member that it is starting before
it sees the member armed. It takes the group out of alignment (section Events that
realign the group), issues no read of the member, and stops it once
``rec_armed[m]`` has risen. The wait lasts until the queue has drained, which is
the crossing of the records ahead of the status record and of any that enter
after it, each about three cycles of each clock. The next alignment attempt can
meet the same case until the published count has caught up with ``wc``, and each
such attempt again ends before any read. A reset of either domain, or a change of
mode, during the wait acknowledges the arm at once and leaves the member unarmed,
as in any handshake that meets a reset.

A start that ends without arming the member still answers the scheduler (change
F13). The core side keeps a flag for each member, which a start sets and which is
cleared once the member is armed. When the flag is set, the member's start is no
longer wanted and no handshake of the member is in flight, ``rec_armed[m]`` is set
for exactly one core cycle and the flag is cleared. A start is no longer wanted
after a line reset, a change of mode, the member's leaving the mode or a stop, and
a start for an absent member is answered in the same way. The pulse is never
masked for an absent member. A core reset clears the flag without the pulse,
because it clears the scheduler too. A start that the core side takes while it
sees a reset of either domain, or while a ``CONFIG`` handshake is in flight, is
not cancelled by that reset or handshake. It waits, and its arm handshake goes out
once they have ended.

An armed member's ``rec_armed[m]`` falls one cycle after the core side first sees a
line reset or sends a change of mode, so the scheduler takes a payload member's
group out of alignment at once, without waiting for the record that shows the lost
lock.

The scheduler takes the pulse as the member's arm and sees ``rec_armed[m]`` fall in
the next cycle, so it takes the group out of alignment, counts an alignment loss if
the group was being read, and stops the member. Reads issued in the cycle of the
pulse are discarded with the rest of the reads in flight. A line reset or a change
of mode takes the group out of alignment anyway, through the lost lock or the
changed ``CONFIG``, so the pulse costs no alignment that would otherwise be kept.
The member table marks the entries of a partition whose mode changes as out of
lock, so the next alignment waits for their new records. The group aligns again
once its members are locked, without a core reset.

A line reset during the wait of change F12 clears the owed status record and ends
the held acknowledgement, and the start is answered by the single cycle. Records
already in the queue are sent after the reset or dropped by the core side's hold.
Every member of every partition loses lock at that reset, so no frame stored before
it is used again until the members' new records have come.

The stop that follows the pulse disarms a member whose last request was an arm,
through an ordinary handshake. The scheduler's arm state of the member returns to
off as soon as ``rec_armed[m]`` is low, which can be while that handshake is still
in flight, and a start sent then waits in the partition behind it (a start or stop
that meets a busy handshake is queued).

Without change F13, in release 1.0 and with change F12 alone, ``rec_armed[m]`` never
rose in this case, and the scheduler held the member as starting, and the group out
of alignment, until the next core reset (review finding E1). Change F12 had
lengthened that window from a few cycles to the drain of the record queue.

Release 1.0 acknowledged every arm at once and reported the arm's overflow only in
the member's next record, at its next J1 or H4 (review case W6). Until then the
group stayed aligned and read words of the previous ring lap. In the testbench's
case (run ``overflow_realign``, second part) release 1.0 delivered 340 group words
from the overwritten frame start, which the deframer's hunt took without an FCS
error, and then frames that the line never sent.

All count comparisons in the design, on both sides, are unsigned 13-bit distances
of this kind. The VC-4 ring fills half of the count space, so a signed difference
would misread a full ring.

A core reset alone disarms all members, because the line side sees the core reset
status and returns to free overwrite. A line reset alone keeps ``wc``, ``wo`` and
the Gray counts but clears lock.

Records
-------

The line side sends two kinds of record for each member. A boundary record is sent
at each J1 and a status record at each H4. An arm that finds its first word
overwritten sends one more status record of that member (section Read counts,
arming and overflow). It carries the member's fields as they stand, as a status
record at H4 would, with the overflow flag set.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Field
     - Boundary record (J1)
     - Status record (H4)
   * - ``rec_count``
     - write count of the frame's first word
     - unused
   * - ``rec_offset``
     - ring offset of that word
     - unused
   * - ``rec_mfi``
     - predicted MFI of the frame
     - the member's MFI at the H4 (in lock the predicted one)
   * - ``rec_sq``, ``rec_ctrl``
     - SQ and CTRL in force for the frame
     - unused
   * - ``rec_locked``
     - member in multiframe lock
     - member in multiframe lock
   * - ``rec_overflow``
     - a write was refused, an arm found its first word overwritten, or a record
       was lost, since the last record
     - as for a boundary record

Records cross to the core in order, through a holding register qualified by a
toggle synchronizer, from a queue of four records on the line side. A record that
is lost because the queue is full sets the member's overflow flag. The status
record of an overflowed arm waits for room instead and is never lost. The core side
presents each record on ``rec_*`` for exactly one cycle with ``rec_valid``.
``rec_wcount``, ``rec_armed`` and ``rec_vc3`` are levels updated every cycle.

Bank read path
--------------

A request on ``rd_req_*`` is registered at the request input register. The
addressed delay buffer samples its address and enables from that register through
the bank decode. The read-data capture register of that bank, placed in the channel
at the macro's pins, takes the macro's output, and a 4:1 bank multiplexer feeds the
return register that drives ``rd_rsp_*``. These are edges 2 to 5 of the read loop
(section Read loop), and the timing at the ports is given in *Sulfur-VCAT
interface*. Start and stop requests pass the same pipeline but give no response.

Counters
--------

The per-member counters are in the core domain, 32 bits wide, and wrap. Events
from the line domain cross by one toggle synchronizer a counter. A host write to a
counter clears it, and an event in the same cycle counts after the clear, so the
counter then reads 1.

The counters are listed in priority order. A partition built with
``COUNTERS_PER_MEMBER`` = N implements counters 0 to N - 1. The plan allows N
from 4 to 12, and the design is built with N = 9 (section Partition size and
counters), so counters 0 to 8 exist.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Index
     - Counts
   * - 0
     - frames received (J1)
   * - 1
     - payload words written. A write refused by the overflow check is not
       counted, although it steps the write count.
   * - 2
     - MFI errors (MFI1 or MFI2 not as predicted)
   * - 3
     - LCAS CRC errors
   * - 4
     - writes refused by the overflow check, and overflows raised at an arm
   * - 5
     - entries into loss of multiframe
   * - 6
     - SQ changes (in force)
   * - 7
     - CTRL changes (in force)
   * - 8
     - peak occupancy in words (the largest published ``wc`` less ``rc`` of an
       armed member since the last clear)
   * - 9
     - GID changes
   * - 10
     - RS-Ack changes
   * - 11
     - records dropped because the line-side queue was full

A partition holds counters for three members in either mode. With N = 9 that
is 3 x 9 x 32 = 864 counter flops a partition. The core side also keeps each
member's occupancy, the published write count less the read count, for the
``FILL`` register.


Top
===

Configuration decoder
---------------------

The decoder executes host commands in order. Register writes go to the top's
registers or, over ``reg_req_*``, to a partition. A read reserves a slot in the
four-entry read-return queue when it is issued, and its return leaves on the
output stream in request order. A write to the line-domain register ``CONFIG``
completes through a request and acknowledge handshake inside the partition. The
flow control that follows from this is given in *Sulfur-VCAT interface*, sections
Host command stream and Register access.

Member table
------------

The member table has 12 entries, entry ``3p + m`` for member ``m`` of partition
``p``. Each entry keeps eight MFI slots, indexed by MFI bits 2:0. A slot holds, from
the boundary record of a locked member:

* a valid bit and MFI bits 11:3,
* the frame's start count and start offset,
* SQ bits 3:0 and a flag that SQ is below 16,
* CTRL.

The entry also holds the member's latest published write count and its armed flag.
The group consists of the enabled entries whose partition's mode has that member.
A VC-4 partition has only member 0.

A record with ``rec_locked`` low clears all slots of its entry. A record with
``rec_overflow`` set, boundary or status, reports writes refused since the
member's previous record. They fall in the frame of the newest boundary record
already stored, or later, while every frame before it had ended before the first
refused write. The entry therefore marks the newest stored frame *lost*. It then
marks every boundary record lost until the member is disarmed, and also the first
boundary record that arrives after the core has seen ``rec_armed`` low. That frame
may have started before the line side took the disarm, while writes were still
refused. The scheduler treats a lost frame as an overwritten start. The next
boundary record is stored normally. A realignment therefore picks either a frame
that ended before the first refused write or one that started after the disarm.

The status record of an arm that found its first word overwritten arrives while
``rec_armed`` is still low, so it marks the newest stored frame and the next
boundary record lost. The member then refuses every write until it is stopped,
and each later record that follows a refused write carries the flag again, so the
same marking covers its frames up to the one after the disarm.

This rule assumes that the record queue delivers a boundary record less than one
frame after its J1, so that at most one frame starts before the disarm and is
reported after it. The queue holds four records, each crossing takes a handshake
of a few core cycles, and the shortest frame of 16 words lasts 256 line cycles.

The newest MFI, SQ and CTRL of the entry follow every boundary record of a locked
member, stored or dropped.

Alignment
---------

The alignment waits for the *aligning members*. In a group without LCAS these are
all enabled members, and the group aligns once all of them are locked. In an LCAS
group they are the enabled members in multiframe lock whose newest boundary record
has CTRL NORM or EOS, and the group aligns once there is at least one. A member
that is not in lock cannot report its CTRL, so it is taken to carry no payload
until it is locked again. A member in IDLE, ADD, DNU or FIXED neither sets the
alignment frame nor is waited for, however far behind or ahead it is. An LCAS
group without an aligning member is not aligned and reads nothing. Let M be the
newest MFI reported by the aligning member that is furthest behind. The group
aligns at MFI M + 1, in these steps:

#. The scheduler waits for the boundary records of MFI M + 1 from all aligning
   members.
   The latest member's record arrives at its next J1. That frame's start is
   therefore known as soon as it is written.
#. It builds the order of M + 1 from the stored records of M + 1 of all enabled
   members. If no member carries payload in M + 1, the attempt ends without being
   counted and the alignment starts again from the search for M.
#. It checks that the start of M + 1 of each member that carries payload in
   M + 1 is still in its ring with a margin of 64 words, that is, published write
   count less start count at most the ring length less 64.
#. It sends a start request with that count to each of these members.
#. It waits for their ``rec_armed`` bits and then begins to read.

If an aligning member's start of M + 1 has already been overwritten or dropped
(section Member table), or a payload member fails the margin, the delay is beyond
reach. The attempt fails, is counted as an
alignment loss and is retried at the next MFI. Until the order of M + 1 is taken, a
loss of lock, an overflow or a lost record of an aligning member starts the
alignment again. No word has been read at that point. A member that does not align
may still send a record of M + 1 that names it a payload member after the order
of M + 1 has been built. Such a record is late and starts the alignment again.

Reading
-------

Word ``i`` of frame ``n`` is read for each payload-carrying member of that frame,
in SQ order, as soon as the member's published write count exceeds
``start(n) + i``. The set of payload-carrying members and their order come from the
SQ and CTRL stored with MFI ``n``. A member's frame ends at index ``i`` equal to its
frame length ``L = start(n+1) - start(n)``. All members of a group must have the
same frame length. The read order and the number of payload members X change only
at a frame boundary. The scheduler issues at most one read a cycle, to any of the
16 banks.

Only members that carry payload in the frame being read, or in the next frame once
its order is taken, are armed. A member that carries no payload is overwritten
freely and never raises an alarm.

Preparing the next frame
------------------------

While frame ``n`` is read, the scheduler prepares frame ``n + 1``. It builds the
order of ``n + 1`` from the boundary records of ``n + 1`` that are already stored,
and builds it again whenever a record of ``n + 1`` that names a payload member
arrives, including one that arrives in the cycle in which a build starts (change
F16). The order is *taken* when one of these holds:

#. The records of ``n + 1`` are stored from every member that carries payload in
   ``n`` and from every other locked member whose latest CTRL is not IDLE (the
   members in ADD, DNU or FIXED, which can take up payload at once), except those
   that are not waited for as given below.
#. In an LCAS group, the stored records of ``n + 1`` name payload members with the
   SQs 0 to ``s``, one member each, and the member with SQ ``s`` has CTRL EOS. At
   least one member that carries payload in ``n`` must be among them. A member
   whose record of ``n + 1`` is still missing is then taken to carry no payload in
   ``n + 1``.

Rule 1 does not wait for a member without payload in ``n`` in these cases:

* It is locked but has sent no boundary record since it locked (section Events
  that realign the group).
* Its record of ``n + 1`` is stored but marked lost, or its slot already holds a
  newer frame.
* Its newest record is of ``n + 2`` to ``n + 8``. Its record of ``n + 1`` was
  lost in the record queue and will not come.
* The start of ``n + 1`` of a member that carries payload in ``n`` has come
  within the 64-word alignment margin of the end of its ring. Waiting longer for a
  member without payload would let the payload members overflow, so from then on
  none is waited for.

A member that is not waited for is taken to carry no payload in ``n + 1``. If its
record later names it a payload member of ``n + 1``, the order is built again
while the switch is not yet planned. Once the switch is planned, or once ``n + 1``
is being read, such a record takes the group out of alignment (sections Frame
boundaries and Events that realign the group).

Rule 2 lets the group leave the latest member behind when LCAS removes it, without
waiting for that member's next frame start. The frame length of ``n`` is the same
for every member, so the end of ``n`` for a member whose record of ``n + 1`` is
missing follows from the members whose records are stored.

If the order of ``n + 1`` holds no payload member, the scheduler switches to
``n + 1`` at the end of ``n`` as usual, waits until every word of ``n`` has passed
to the deframer, and then leaves alignment. This is not counted as an alignment
loss. The group aligns again, in the steps of section Alignment, once a locked
member's newest record names it a payload member.

Once the order is taken, the scheduler sends a start request to each member that
joins the payload in ``n + 1``, at that member's own start count of ``n + 1``. The
margin check of section Alignment applies to it, and a joining member that fails
it takes the group out of alignment. A member that leaves the payload is sent a
stop request once its last read of frame ``n`` has been issued.

Frame boundaries
----------------

The last read of frame ``n`` is the read of index ``L - 1`` at the last SQ
position. The scheduler decides one read earlier, at the read at the second-last
SQ position, whether that read is of index ``L - 1``. Any member that carries
payload in ``n`` and has its boundary record of ``n + 1`` stored shows this,
because every member has the same frame length: the members at the second-last
and last positions have one word of ``n`` left, and every other member has none.
If at that read the order of ``n + 1`` is taken and every member that joins in
``n + 1`` is armed, the switch is planned. The last read of ``n`` then switches the
frame, and the first read of ``n + 1`` (index 0, first SQ position) follows in the
next cycle. Such a boundary costs no cycle.

In every other case the switch is not planned. The scheduler then finds the end
of ``n`` after the last read of ``n`` and switches in the first cycle in which the
order of ``n + 1`` is taken and the joining members are armed. The first read of
``n + 1`` follows in the cycle after that, so the boundary costs one cycle after
both the order and the arming are ready. This happens in a group of one payload
member (X = 1), which has no second-last position, when no member that carries
payload in ``n`` has its record of ``n + 1`` stored at the read before the last,
and when the order or the joining members' ``rec_armed`` come later.

At the switch every member that carries payload in ``n`` and has a stored record
of ``n + 1`` must have reached its start of ``n + 1``. A member that has not, or
that reached it before the last index, has another frame length, and the group
leaves alignment.

When X falls at a boundary, the byte reinterleaver still emits the last blocks of
``n`` while the blocks of ``n + 1`` fill, and its two block buffers must not be
overwritten. The scheduler keeps a lag flag, which is set when the reinterleaver's
output runs one cycle behind its input. A switch from X(n) to a smaller X(n + 1)
holds the first read of ``n + 1`` for ``X(n) - X(n+1) - 1`` cycles, one more if the
lag flag is set, and then sets the flag. A cycle without a read that is not such a
hold clears it, and so does a switch to a larger X. Dropping one member from a
group therefore costs no cycle, and the next drop in a row costs one.

Once the switch is planned, the order of ``n + 1`` is fixed. A record of ``n + 1``
that arrives later is checked instead of rebuilding the order:

* if it names a payload member outside the order, the group leaves alignment,
* if its member carried payload in ``n`` and had no stored record of ``n + 1`` at
  the switch, its start count must equal the member's read count after its last
  read of ``n``, otherwise the frame lengths differ and the group leaves
  alignment,
* otherwise it is stored and changes nothing.

The words of a frame in which a length difference is found may already have been
delivered. The Ethernet frame that holds them fails its FCS check.

Start and stop requests
-----------------------

Start and stop requests do not use the scheduler's issue register. They leave
from a control register of their own, beside the issue register, and load the
request register of the member's partition (read loop edge 1) in a cycle in
which no read goes to that partition. The partition sees them on ``rd_req_*``
with ``rd_req_op`` 1 or 2, unchanged.

The scheduler prepares at most one start or stop a cycle. If a read and a start or
stop go to the same partition in the same cycle, the read goes and the start or
stop waits in the control register. It goes in the first cycle in which no read
goes to that partition. A start or stop that has waited four cycles holds every
read for one cycle and goes in the next. Reads of one partition fill every cycle
only while every member of the frame being read lies in that partition and the
group drains, so only such a group pays one cycle for a start or stop. The wait
is bounded, so the margin check of a start still covers the words written until
its arm. The partition's request register is its only way in, so a group whose
members all lie in one partition loses one cycle for each start or stop during a
drain. This cannot be avoided without a change of the partition's ports.

The scheduler sends no start or stop into a handshake of its own that is still in
flight (review case V2), with one exception. After a start that ended without an
arm (change F13), the member's stop can still be in its handshake when the next
start is sent, and the partition queues that start. It sends a stop only after the member's start has set
``rec_armed``, and a start only after ``rec_armed`` has fallen. It issues no read of
a member before the member's ``rec_armed`` bit is set. A partition takes the
requests of its request register in the order in which they were loaded, so a stop
that follows a member's last read always reaches the partition after that read.

The scheduler keeps its own arm state of each member (off, starting, on,
stopping). Every member that is on and no longer wanted is sent a stop. A member
that is starting gets its stop once its ``rec_armed`` has risen, and a start that
still waits in the control register goes first and is stopped in the same way.
A member whose ``rec_armed`` is set while the scheduler holds it off is also
sent a stop. Together these leave no member armed that the scheduler does not
want armed, whatever the state of its handshake when the group leaves alignment.

Events that realign the group
-----------------------------

A *payload member* is a member that carries payload in the frame being read, in the
next frame once its order is taken, or in the next frame as its stored boundary
record says, and while the group aligns, a member that carries payload in the frame
at which it aligns (from the cycle that frame's order is taken). In a group without
LCAS every enabled member is a payload member.

The group leaves alignment on:

* a record of a payload member with ``rec_locked`` low (loss of lock),
* a record of a payload member with ``rec_overflow`` set,
* a payload member's ``rec_armed`` falling while the scheduler holds it armed,
* a frame length that differs between payload members, or an MFI slot of a payload
  member that is overwritten before it is read,
* a late record, that is a boundary record that names a payload member for the
  frame being read or an older one, or for the alignment frame or an older one once
  the alignment frame's order is being built,
* two payload members with one SQ, or a record of ``n + 1`` that names a payload
  member outside the order already fixed for the switch,
* a host write that changes ``GROUP_CTRL`` or ``GROUP_MEMBERS``, and a change of mode
  (``CONFIG.vc3``) of a partition with an enabled member.

Loss of lock, overflow and a lost record of any other member, for example one in
IDLE, ADD or DNU, or one that is disabled, never takes the group out of alignment
and never stalls a read. Such a member is not armed, its events are counted in its
partition as before, and its MFI slots are cleared (loss of lock) or marked lost
(see section Member table). In an LCAS group a member that is not in lock is not
waited for, neither at alignment nor at a frame boundary. After it locks again it
is not waited for at a frame boundary until it has sent a boundary record in lock,
because its earlier records were cleared. The same holds for a member that locks for
the first time, since its lock comes after the boundary record of its frame. From
that record on the member is waited for like any locked member, whether the record
is of the next frame, of a later one or of an earlier one (change F15). A member that lags the payload members then
holds the frame boundary until its record arrives, and an LCAS add of it keeps the
group aligned, after a core reset as after a loss of lock. It can join the payload again
once its record names it. A far end that follows LCAS gives a failed member
payload only after it has seen it recover. If a member that lost lock names
itself a payload member of a frame whose order was already taken without it, its
record is late and takes the group out of alignment, and the Ethernet frames read
from that frame fail their FCS check.

When the group leaves alignment, every read in flight is discarded at the
crossbar, the reinterleaver's two block buffers, a partly filled one included,
and the lag flag are cleared, the deframer is sent back to hunt and the frame in
progress is dropped. Stop requests go to every member that is armed or has a
start in flight, as section Start and stop requests gives. Alignment starts again
once the scheduler's arm state shows every member off and no ``rec_armed`` bit of
a present member is set.

Read loop
---------

A read takes exactly seven core cycles from the scheduler's issue register to the
crossbar output register, which is the most that the requirements allow. No
register may be added to the loop, so the scheduler-to-bank and crossbar paths
cannot be pipelined further.

.. list-table::
   :header-rows: 1
   :widths: 8 38 12 42

   * - Edge
     - Register
     - Level
     - Placed
   * - 0
     - scheduler issue register
     - top
     - centre of the south band
   * - 1
     - request register
     - top
     - beside the partition's request pins
   * - 2
     - request input register
     - partition
     - south end of the logic column
   * - 3
     - delay buffer samples its address
     - partition
     - macro
   * - 4
     - read-data capture register
     - partition
     - channel, at the macro's pins
   * - 5
     - return register after the 4:1 bank multiplexer
     - partition
     - south end of the logic column
   * - 6
     - return register
     - top
     - beside the partition's return pins
   * - 7
     - crossbar output register
     - top
     - centre of the south band

The macro cycle, from edge 3 to edge 4, binds. The macro's clock-to-output time is
7.48 ns at the slow corner and 7.85 ns with the 5% derate. That leaves
9.71 - 0.29 - 7.85 = 1.57 ns for the capture register's setup, the wire and the
clock skew between the macro's ``B_CLK`` and the capture register. The macro's
clock pin and its 32 capture registers therefore hang on one clock subtree rooted in
the channel. A single leaf would carry 33 sinks against the fanout limit of 8 on
clock nets, and the extra stage of the subtree costs about 0.02 ns (estimate). The
capture registers may be clocked later than the macro, within the domain skew of
0.7 ns.

Crossbar and reinterleaver
--------------------------

The crossbar returns the words of the four partitions to one stream. The
reinterleaver collects the X member words of index ``i`` in SQ order and emits X
words of the group's byte-interleaved payload. Group byte ``4w + b`` of index
``i`` (``w`` from 0 to X - 1, ``b`` from 0 to 3, byte 0 in bits 31:24) is byte
``(4w + b) div X`` of the word of member ``(4w + b) mod X``.

Backpressure comes from the deframer and FIFO as a credit (``fifo_credit``) of
group words that they can still take. The credit already reserves the word that may
arrive in the current cycle. The scheduler issues a read while the credit is not
zero and is at least the number of words in flight, those issued and not yet
passed to the deframer, so nothing in flight is dropped. A credit of zero stops
the reads even with nothing in flight, because the credit cannot tell a FIFO with
one free word from a full one.

GFP-F deframer
--------------

The deframer takes the group payload as a byte stream, big-endian within each
word, and follows ITU-T G.7041.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Rule
   * - Core header
     - PLI (16 bits) and cHEC (CRC-16, x^16 + x^12 + x^5 + 1, initial 0, over the
       two PLI bytes). The four bytes are XORed with B6 AB 31 E0. A header is
       judged once the group word after the one in which it starts has reached
       the deframer. A header in the last word before the group's data stops
       therefore counts nothing until the next group word comes, and nothing at
       all if the group leaves alignment first.
   * - Hunt
     - A correct cHEC at any byte offset moves HUNT to PRESYNC. In PRESYNC the
       next core header, PLI + 4 bytes later, must be correct, else the state
       returns to HUNT. One correct header there makes SYNC. The frame whose
       header was found in HUNT (the PRESYNC frame) is neither delivered nor
       counted. After a failed header in PRESYNC the hunt resumes at the byte
       after the first byte of the header that failed.
   * - In SYNC
     - A single-bit error in the core header is corrected and counted. A
       multi-bit error is counted and returns the state to HUNT, and the hunt
       resumes at the next byte.
   * - Idle and control
     - PLI = 0 is an idle frame, counted, with no payload. PLI of 1 to 3 is a
       control frame and is skipped.
   * - Descrambler
     - x^43 + 1, self-synchronous, over the payload-area bytes only. It runs over
       the PRESYNC frame and over control frames too, and keeps its state from
       one frame to the next. Neither a hunt nor the group's leaving alignment
       resets it.
   * - Payload header
     - Type (16 bits) and tHEC (CRC-16 over the type). A tHEC error drops the
       frame and is counted. The type must have PTI = 000, EXI = 0000 and UPI =
       0x01 (Ethernet), with either PFI. Any other type drops the frame, counted as
       a type mismatch. With PFI = 1 the last four payload bytes are the pFCS,
       which is removed and not checked.
   * - Ethernet frame
     - The payload information is the Ethernet frame with its FCS (CRC-32, IEEE
       802.3). A bad FCS drops the frame and is counted. A frame shorter than 5
       bytes counts as an FCS error. A frame longer than 4,048 bytes is oversize,
       dropped and counted. The limit is the FIFO's 1,024 words less one
       reinterleaver block of 12 words, so that the block holding a frame's last
       byte can always be read.

When the group leaves alignment, the deframer returns to HUNT and drops the frame in
progress without counting it.

Whether the frame whose header confirms SYNC counts an idle frame or an error is
free. After a core reset the descrambler starts from zero, so a frame that it cannot
yet resolve is dropped, and whether that frame is counted is free.

Output FIFO and arbiter
-----------------------

The two 512 x 32 macros form one store-and-forward FIFO of 1,024 words, with word
address bit 9 selecting the macro. A descriptor queue of 16 entries in flops holds
the byte length of each complete frame. A frame is written as it arrives, and a
dropped frame's words are discarded by moving the write pointer back to the
frame's start. A frame leaves only when it is complete. The credit that the
deframer returns covers both free words and free descriptor entries.

The output arbiter sends frames and read returns as whole packets without
interleaving them. It chooses the next packet as soon as the last word of the
packet before it has entered the output stage in front of ``out_*`` and that stage
has room for one more word. At that choice it takes a waiting read return before a
frame. A read return that arrives later waits for the packet chosen. The size of
the stage and the wait that follows from it are given in *Sulfur-VCAT interface*,
section Packet order.


Crossings
=========

Nothing else crosses between the clock domains, and no port of the top crosses.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - From
     - To
     - Scheme
   * - raw resets
     - reset synchronizers
     - reset synchronizer
   * - write counts (line)
     - core, in the partition
     - Gray count, one synchronizer a bit
   * - read counts (core)
     - line, in the partition
     - Gray count, one synchronizer a bit
   * - arm and disarm (core)
     - line, in the partition
     - two-phase toggle handshake
   * - frame records (line)
     - record register (core), in the partition
     - holding register, two-phase toggle handshake
   * - counter events (line)
     - counters (core), in the partition
     - one toggle synchronizer a counter
   * - configuration (core)
     - line copies, in the partition
     - holding register, two-phase toggle handshake
   * - reset status
     - other domain
     - synchronizer

Each bit that crosses goes through the synchronizer wrapper ``vcat_sync``, two
flops a bit (``u_stage1`` and ``u_stage2``). Each bit of a Gray count is bounded to
the core period, the smaller of the two, in both directions, because the read count
can step on every core edge and no first stage may see two steps of a count at once.
The published write count also jumps to 0 at a change of mode. The acknowledge
leaves the line side one line cycle before the jump, and the core side takes no copy
of the count from a request that changes the mode, or a re-send after a reset, until
four core cycles after the acknowledge. Those cycles cover the line cycle and the
synchronizer, so a mixed value is never taken.
Every other crossing path is bounded to one period of its destination clock. Each
bound is set with ``set_max_delay -ignore_clock_latency``, and the hold check of
the path is removed with ``set_false_path -hold``.


Sizes and margins
=================

Delay reach
-----------

A VC-4 member writes 149.76 Mbit/s, which is 4.68 million words a second. Its ring
of 4,096 words therefore holds 4,096 / 4.68 = 875 us, or seven frames of 585 words.
The alignment margin of 64 words leaves 4,032 words, 861 us. The count crossings
take about three cycles of each clock, some 70 ns, while the member writes a word
every 214 ns, so their delay costs less than one word. The reach thus covers the
0.85 ms that the requirements ask for.

A VC-3 member writes 756 bytes a frame, 1.512 million words a second. Its ring of
1,365 words (1,366 for member 2) holds 903 us, and 860 us after the margin.

The member table keeps eight MFI slots, the frame being aligned or read and the
seven after it. A member can therefore run up to seven frames, 875 us, ahead of the
latest one, which matches the VC-4 ring.

The group aligns at MFI M + 1, whose start is known when the latest member begins
that frame. Aligning at the H4 of frame M instead would have cost the time from J1
to H4, about 69 us, and cut the reach to about 806 us.

Throughput
----------

Each stage from the scheduler to the output port takes one word a cycle. A full
STM-4 load carries 4 x 149.76 Mbit/s, which is 18.72 million words a second. At
103 MHz that is one group word every 103 / 18.72 = 5.502 core cycles. Exact STM-4
framing has 3.70% overhead bytes, 622.08 Mbit/s at the line against 599.04 Mbit/s of
payload. The goal of 5.5 cycles a word therefore holds only for a load with less
overhead. The workload's frames carry at most 3.6% overhead bytes, which offers
19.44 x 0.964 = 18.74 million words a second, one word every 5.496 cycles.

The workload run measures the goal at the ports. It takes two delivered frames
whose headers found the output idle, so that neither waited behind the packet
before it, and counts the core cycles between their headers
(``FIGURE load_cycles``). It divides them by the group words between the two frames'
ends (``FIGURE load_words``), which the model gives for each frame as
``frame_end_word``. The window opens after the first alignment and is chosen to
span whole group frames as nearly as the frame ends allow.

The goal is a time a group word, 5.5 core cycles at 9.71 ns, which is 53.405 ns.
At another core period the testbench holds the run to the same time (about 6.14
core cycles a word at 8.70 ns). It compares integers, twice the window's core
cycles times the core period in picoseconds against 11 times 9,710 times the group
words, so at 9.71 ns the check is exactly 5.5 cycles a word. Sign-off's runs stay
at 9.71 ns, and ``make bench-period PERIOD_NS=P`` runs the twelve runs at another
period.

After a membership change, or after an output stall, the scheduler drains the
buffered backlog at one word a cycle. That is 5.5 times the arrival rate. A backlog
of B group words therefore clears in about 1.22 x B cycles. Both figures hold at
9.71 ns, and section Speed grade at 115 MHz gives them at 8.70 ns. A frame boundary costs
no cycle when the switch is planned (section Frame boundaries), and a start or
stop takes no read slot unless every member of the frame lies in its partition
(section Start and stop requests). Two cases keep a residual cost. A group of one
payload member cannot plan its switch, so it drains at L words in L + 1 cycles
(585 words of a VC-4 frame in 586 cycles). A group whose members all lie in one
partition loses one cycle for each start or stop.
The workload run measures the drain at the ports from reads of the group words
counter. A read of a top register returns the value after the edge at which its
command is taken, so a read taken in core cycle t counts the group words delivered
up to and including cycle t. ``FIGURE drain_cycles`` and ``FIGURE drain_words`` are
the differences in cycle and count between the first and the last such read that
count at least the words before the removal (``drain_from_word``) and fewer than
those plus the backlog (``drain_words_model``). The testbench reads the counter every
4 cycles through the drain, and fails if the reads inside it cover less than three
quarters of the backlog. The read-loop probe (``make read-loop``) counts the words
leaving the reinterleaver cycle by cycle and gives the same count over the same
window.

From ECO 3 on, the testbench also measures the drain of a group of two payload
members, whose planned switch rests on the two members at the last SQ positions
alone, since no other member shows the frame's last index (section Frame
boundaries). In case ``drain_pair``, the third case of the ``gfp`` run, the latest of
three VC-4 members of an LCAS group is removed, and the two members left drain their
backlog across a switch between two of their frames. The case measures the drain as
the workload does, in note lines, and fails if the counter reads inside it count more
cycles than words. The testbenches of releases 1.0 to 1.3 and of the 115 MHz grade
are locked and do not hold the case.

Both figures come from the testbench's ``FIGURE`` lines of the run
``+test=workload +seed=1`` of the bench check, on the RTL of change F11. The RTL
of changes F12 and F13 gives the same figures (runs S11 and S12).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Figure
     - Goal
     - Measured
   * - Load
     - 5.5 cycles a word at most
     - 10,995 cycles for 2,001 words, 5.495 cycles a word (11,144 for 2,029 in the
       four-state simulator, whose window closes one frame later)
   * - Drain
     - one word a cycle
     - 398 cycles for 398 words, 1.000 cycles a word; the probe counts the whole
       drain at 408 cycles for 408 words

With the core clock at 8.70 ns the same run of ECO 2's RTL in the four-state
simulator gives 12,271 cycles for 2,001 words, 53.352 ns a word, and the drain 368
cycles for 368 words (run B1). At 12.0 ns it gives 8,896 cycles for 2,001 words,
53.349 ns a word (run B3).

Partition size and counters
---------------------------

``COUNTERS_PER_MEMBER`` is set to 9, the count that brings the partition nearest
its planned 15,000 cells. Trial synthesis of the partition gave these sizes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``COUNTERS_PER_MEMBER``
     - Partition cells
   * - 8
     - 14,287
   * - 9
     - 14,769
   * - 10
     - 15,425
   * - 11
     - 16,465
   * - 12
     - 16,665

Later fixes brought the partition, with 9 counters, to the size given in section
Levels.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Port
     - External budget
     - Left inside the block
   * - ``line_*``
     - 5.8 ns of 12.86 ns
     - 12.86 - 5.8 - 0.39 = 6.67 ns
   * - ``host_data``, ``host_valid``
     - 3.9 ns of 9.71 ns
     - 9.71 - 3.9 - 0.29 = 5.52 ns
   * - ``out_*`` and ``host_ready``
     - 4.9 ns of 9.71 ns
     - 9.71 - 4.9 - 0.29 = 4.52 ns
   * - ``out_ready``
     - 4.9 ns of 9.71 ns
     - 4.52 ns
   * - ``scan_in``, ``scan_out`` in shift
     - 10 ns of 40 ns
     - about 30 ns
   * - partition ports, resets included
     - 2.0 ns, from and to the top's boundary registers
     - 9.71 - 0.29 - 2.0 = 7.42 ns (core)

The line, host and output ports of the top are registered next to their pins. The
line port registers stand at the southwest corner, the host registers at the west
edge and the output registers at the east edge.

Static IR drop is limited to 3% a rail for the hierarchy. Because the drops of the
two levels add, the limit is split into 1.5% a rail in the partition and 1.5% a rail
in the top.


Floorplan and clocking
======================

Partition floorplan
-------------------

The partition is a 1.6:1 rectangle, taller than wide, of 1,025.76 x 1,640.52 um
(1,682,780 um2). The four delay buffers form one column on the west side,
unrotated, so that their Metal2 pins on the long edge keep straight vertical access.
Metal3 is blocked over the whole macro, and the macro strips block Metal1 to Metal4
under the delay buffers. From the south the column holds:

#. macro 0, flipped, pins north,
#. the south channel,
#. macro 1, pins south,
#. macro 2, flipped, pins north, 2 um above macro 1,
#. the north channel,
#. macro 3, pins south.

Macros 1 and 2 face each other with their pinless edges. Both have n-well up to
those edges, so 2 um of p-well must part them (rule NW.b1 asks 1.8 um).

Each channel opens east onto the logic column, and every wire between its two
buffers and the rest of the partition leaves through that mouth. The tied pins of a
buffer (byte masks, BIST inputs, ``B_DIN``, delay selects and unused enables, 258 a
buffer) are fed by a tie cell at each pin and stay in the channel. These wires cross
one mouth:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Wires
     - One buffer
     - Two buffers
   * - write data ``A_DIN``
     - 32
     - 64
   * - write address ``A_ADDR``
     - 10
     - 20
   * - write enable (``A_MEN``, ``A_WEN``)
     - 1
     - 2
   * - read address ``B_ADDR``
     - 10
     - 10 (one bus)
   * - read enable (``B_MEN``, ``B_REN``)
     - 1
     - 2
   * - read data ``B_DOUT``
     - 32
     - 64
   * - clocks ``A_CLK``, ``B_CLK``
     - 2
     - 4
   * - total
     -
     - 166

Only Metal3 and Metal5 run east and west across a mouth, both at a pitch of
0.42 um. The global route holds 10% of Metal3 in reserve for pin access, which
leaves 2.14 tracks a micron. On Metal5 the grid's straps, two of 2.2 um every
37.8 um with their spacing, take 13.9% and leave 2.05 tracks a micron. At 90% of
these 4.19 tracks a micron, the 166 wires need a channel of 44.0 um.

With 44.0 um channels the column is 4 x 385.37 + 2 x 44.0 + 2.0 = 1,631.48 um high,
which takes 432 rows of 3.78 um. The starting utilization of 52%, the standard-cell
area of the scan-inserted netlist (305,893 um2) over the core outside the macros and
their 5 um keep-outs, asks for about 588,300 um2 outside the column, and 432 rows
come nearest it. The height that the whole rows leave over widens both channels to
44.73 um. With one row of margin at the south and north edges the height is
1,640.52 um. The width is 1,640.52 / 1.6, rounded up to whole sites with four sites
of margin at each side, 1,025.76 um. The logic column east of the macros and their
keep-outs is 331.4 um wide. The floorplan target check measures 51.9%.

Each channel holds the write registers, the read-data capture registers and the
hold multiplexers of the two buffers that face it, with the ties at their pins and
the capture clock subtrees rooted beside ``B_CLK``. One registered bus of each
buffer then crosses the mouth. The floorplan holds these cells in a region over
their channel during global placement, and the buffers that placement makes for
them alone (resets, scan enables, hold selects) are drawn into the channel before
the region is released, so that each such tree crosses the mouth once. The ties,
repair buffers and clock buffers that come later can then stand beside them. Left
free, the placer leaves some of these registers in the logic column and moves other
logic into the channels, and the mouths overflow at global route (run R07).

The partition's pins lie on its south edge under the logic column, from x = 697 um
to 998 um, with the clock pins at its middle (``clk_core`` at x = 856.80 um and
``clk_line`` at x = 861.60 um, on Metal4). Signals route on Metal2 to Metal5.

The power grid has Metal1 rails, Metal4 straps over the logic and the channels, and
Metal5 straps over the whole partition that cross the macros' Metal4 supply pins.
The Metal5 straps are the partition's supply pins.

Top floorplan
-------------

The top is a 2:1 rectangle of 4,253.28 x 2,128.14 um (9,051,600 um2). Its width is
four partition outlines, three channels of 30 um and an end margin of 30 um at each
side, 4 x 1,025.76 + 5 x 30 = 4,253.04 um, rounded to whole sites. Partitions 0 to 3
stand in a row along the north edge, west to east, with plain channels of 30 um at
most. The south band below them, 480 um high, holds the top logic in data-flow order:

* at the west, the reset synchronizers, the line input registers and the host input,
* at the centre, the member table, the scheduler and the crossbar,
* towards the east, the reinterleaver, the deframer and the FIFO,
* at the east edge, the output arbiter and registers.

Regions hold each partition's request and return registers beside its pins and the
scheduler's issue register and the crossbar's output register at the centre of the
band. During global placement further regions hold the reinterleaver east of the
centre, the deframer over the western FIFO macro and the output arbiter at the east
edge, each with the logic that feeds only its registers. They are released once
placed, so that the clock trees and repairs can reach into them. The member table,
the largest unit, fills the band west of the scheduler.

The FIFO macros (685.49 x 219.77 um each) lie along the south edge in the east
half, flipped so that their pins face north. The line pins and both clock pins sit
at the southwest corner, the host stream on the lower half of the west edge, the
output stream on the east edge and the scan pins on the south edge. Host pins at
the top of the west edge crowded the corner under partition 0 with the member
table's wires, and the global route overflowed there. Top signals route on Metal2
to TopMetal1.

TopMetal1 straps cover the whole die, reach the partitions' Metal5 pins through
TopVia1 and are the top's supply pins. They are fed from the chip's TopMetal2, which
the block does not use.

Clock tree
----------

Both clocks run from the southwest corner on a trunk to a tap at the centre of the
south band. Branches go from there to each partition's clock pins and to the top's
register clusters. The branches are balanced at the registers, not at the pins. A
partition's own insertion delay, about 1.0 to 1.5 ns from its pin to macro 3
(estimate), is taken from its timing view at each corner. The branches to the
partition pins are shorter than those to the top's clusters by that much.

Insertion delay must not exceed 5.1 ns through the hierarchy, and skew must not
exceed 0.7 ns in either domain. Both are measured flat, across the hierarchy, at
each corner and mode. The skew comes out of the read loop's margin, because the
core clock starts in one corner while three partitions' macros lie across the die.
The 115 MHz grade shares this skew out between the capture offset, the partitions'
windows and the top's own window (section Speed grade at 115 MHz).


Scan
====

Scan is full. The chains are stitched by location after the first global placement.
A chain stays in one clock domain, which makes lockup latches unnecessary. Each
synchronizer's first stage is stitched right before its own second stage, so no
chain ends on one.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chain
     - Top index
     - Domain
   * - partition ``p``, chains 0 and 1
     - 4p and 4p + 1
     - ``clk_core``
   * - partition ``p``, chains 2 and 3
     - 4p + 2 and 4p + 3
     - ``clk_line``
   * - top, chains 16 to 18
     - 16 to 18
     - ``clk_core``
   * - top, chain 19
     - 19
     - ``clk_line``

Chain ``c`` of partition ``p`` therefore runs from ``scan_in[4p + c]`` to
``scan_out[4p + c]`` of the top. The scan ports stand in the RTL at both levels,
with their outputs tied low until stitching.


Reference build and remap record
================================

The sky130 reference is synthesized only and kept as a second source for supply. It
shares all RTL files with the IHP build except the memory, clock-gate and
synchronizer wrappers, which the file lists select (``rtl/ihp.f`` and
``rtl/sky130.f``). Both netlists must give a cycle-identical output stream on the
workload run.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Wrapper
     - IHP SG13G2
     - sky130 reference
   * - ``vcat_dbuf_ram`` (1024 x 32)
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 2 x ``sky130_sram_2kbyte_1rw1r_32x512_8``, writes on the read-write port
   * - ``vcat_fifo_ram`` (512 x 32)
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 1 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
   * - ``vcat_clock_gate``
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_1``
   * - ``vcat_sync`` flops
     - ``sg13g2_dfrbpq_1``
     - ``sky130_fd_sc_hd__dfrtp_1``
   * - ``vcat_reset_sync`` flops
     - ``sg13g2_dfrbpq_1``
     - ``sky130_fd_sc_hd__dfrtp_1``
   * - ``vcat_reset_sync`` scan bypass
     - ``sg13g2_mux2_1``
     - ``sky130_fd_sc_hd__mux2_1``

The sky130 SRAM has only typical-corner timing models. All sky130 figures of the
reference synthesis are therefore estimates. *Remap record* lists every
SRAM and clock-cell instance of both netlists against each other, and ``make
sky130-synth``, ``make remap`` and ``make netlist-match`` build the reference, write
the record and compare the workload's output stream on both netlists (run R10).


Status
======

The RTL was frozen at commit ``e1bae13``. From there on, a change of the RTL needs
a reason from a report, a review or a failing test, and the change and its reason
are recorded in the change list below. The RTL of release 1.0 (commit ``2608e30``)
holds changes F1 to F11. Functional ECO 1, release 1.1 (commit ``88798de``), adds
changes F12 and F13 as a patch on the RTL of release 1.0 that is laid into its routed
partition, which keeps its pins, outline and placement. Functional ECO 2, release 1.2
(commit ``29d9f5c``), adds changes F14 to F16 as a patch after ECO 1's, laid into ECO
1's routed partition and into the released top, which keep their pins and outlines
and the placement of every cell that the ECO does not remove. The figures
of this specification that rest on the typical-only sky130 SRAM models stay
estimates.

Release 1.3 (commit ``087e59d``) adds the 115 MHz grade of section Speed grade at
115 MHz, release 1.2's function laid out and closed at both levels at 8.70 ns on release
1.2's floorplans, and keeps the six configurations of release 1.2 unchanged. Its release
run over all eight configurations passed, and it rebuilt the six earlier layouts as
release 1.2's (record R22).

Functional ECO 3 adds change F17 as a patch after ECO 2's, laid into release 1.2's routed
partition and into the grade's, which keep their pins, outlines and the placement of
every cell that the ECO does not remove. Each top is its start's layout unchanged. All
four ECO 3 configurations pass sign-off (record R24).

Functional ECO 4 adds change F18 as a patch after ECO 3's, laid into ECO 3's routed
partition at each period in the same way, and each top is again its start's layout
unchanged. All four ECO 4 configurations pass sign-off (record R26). No release run
includes ECO 3 or ECO 4 yet.

Speed grade at 115 MHz
----------------------

The 115 MHz grade runs ``clk_core`` at 8.70 ns. The line clock stays at 77.76 MHz and
shift at 25 MHz, and the uncertainties, the 5% derates and the port budgets keep their
values in nanoseconds (sections Clocks and Port budgets). The grade is release 1.2's function, the RTL with
the patches of ECO 1 and ECO 2 and no change of its own, synthesized, placed, clock-tree
built and routed anew at both levels on release 1.2's floorplans (outlines, rows, pins,
macro and partition placement, power grid and layers). Its interface, its read loop of
seven core cycles and its drain of one word a core cycle are those of release 1.2, so
everything that this specification says about function holds for the grade. It is signed
off as ``vcat_au4_g115`` and ``vcat_rx_g115``. ``make grade-final`` builds both levels into
``build/grade/``, and ``make checks-g115-all`` runs the project's own checks on them
(record R21).

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 12 18 18

   * - Clock
     - Port
     - Frequency
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - Core
     - ``clk_core``
     - 115 MHz
     - 8.70 ns
     - 0.29 ns
     - 0.05 ns

Budgets at 8.70 ns
~~~~~~~~~~~~~~~~~~

Each budget below is what the period leaves inside the block after the external budget
and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Item
     - At 9.71 ns
     - At 8.70 ns
   * - Register to register, core clock
     - 9.42 ns
     - 8.41 ns
   * - Read loop edge 3 to 4, after the delay buffer's 7.85 ns of derated access
     - 1.57 ns
     - 0.56 ns
   * - ``host_data``, ``host_valid`` (3.9 ns outside)
     - 5.52 ns
     - 4.51 ns
   * - ``out_*``, ``host_ready`` and ``out_ready`` (4.9 ns outside)
     - 4.52 ns
     - 3.51 ns
   * - Partition ports, resets included (2.0 ns outside)
     - 7.42 ns
     - 6.41 ns
   * - Partition scan ports in the functional mode
     - 7.42 ns (2.0 ns outside)
     - 2.41 ns (6.0 ns outside)
   * - ``line_*`` (5.8 ns of 12.86 ns)
     - 6.67 ns
     - 6.67 ns
   * - Gray count bits, both directions, and toggles into the core
     - 9.71 ns
     - 8.70 ns

The 0.56 ns of edge 3 to 4 must hold the capture register's setup time (about 0.33 ns),
the bank multiplexer in front of it (0.16 ns) and the wire, which leaves less than 0.1 ns.
The stage's margin therefore comes from clocking the capture registers later than their
delay buffer's ``B_CLK``, by the capture offset of the next section. The stage keeps about
the offset plus 0.06 ns at the slow corner.

The partition's scan inputs and outputs are budgeted 6.0 ns outside in the functional
mode, the top's 4.9 ns at its own scan pins and about 1.0 ns of the top's wire and buffers
to a partition's pins. The scan flop's scan input is timed in the functional mode too.
With the 2.0 ns of the other partition ports the partition would count on 6.41 ns inside,
where the top leaves it about 2.4 ns. The shift mode keeps its budgets.

The time-based rules of the design still hold at 8.70 ns. The minimum reset stays 205.8
ns (16 line cycles, at least 23 core cycles), and the longest chain that it must cover
takes 7 x 12.86 + 4 x 8.70 = 124.8 ns. The four core cycles that hold the core's copy of a
write count after a change of mode (34.8 ns) still cover a line cycle and the two
synchronizer stages (12.86 + 2 x 8.70 = 30.3 ns). Four core periods of the layout
constraints' multicycle on ``scan_mode`` (34.8 ns) stay within the 40 ns shift period.

Throughput at 8.70 ns
~~~~~~~~~~~~~~~~~~~~~

Full STM-4 load keeps its time per group word, 53.405 ns, which is 5.5 core cycles at
9.71 ns and 6.14 at 8.70 ns. The drain of one word a core cycle is therefore 6.14 times the
arrival rate at 8.70 ns, and a backlog of B group words clears in about
B / (1 - 1 / 6.14) = 1.19 x B core cycles. Section Throughput gives the figures at 9.71 ns.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - At 9.71 ns
     - At 8.70 ns
   * - Core cycles a group word at full load
     - 5.5
     - 6.14
   * - Drain against the arrival rate
     - 5.5 times
     - 6.14 times
   * - Core cycles to clear a backlog of B group words
     - 1.22 x B
     - 1.19 x B
   * - Time to clear it
     - 11.9 x B ns
     - 10.4 x B ns

The words arrive at the line's rate, about 53.35 ns apart, at any core period. The grade's
load goal is therefore a time per group word with a floor, at least 53.0 ns and at most
53.405 ns, so that only a workload run at 8.70 ns passes it. At 8.70 ns the run gives
12,272 cycles for 2,001 words (53.357 ns a word) and drains 368 words in 368 cycles (runs
V7 and V8). The same run counted at 9.71 ns reads 47.804 ns a word and fails the floor
(run V9).

Clock structure and skew allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock trees follow section Clock tree. The grade adds a designed capture offset in
the partition and a balance of the partitions' clock pins on the final routes, and it
shares out the core domain's skew of 0.7 ns as the table below gives.

Each bank's read clock root in the partition drives ``B_CLK`` and the capture clock gate
on one net, which the tree builder must leave as it is. The capture registers then follow
``B_CLK`` by the gate and its subtree, about 0.45 ns at the slow corner, which alone would
take most of the domain's skew. Once the trees are built, the flow therefore puts
``sg13g2_buf_2`` buffers in front of each ``B_CLK``, one at a time, until the offset is
under 0.22 ns, with four buffers at most. The clock-tree stage fails where a buffer takes
the offset under 0.12 ns, which would cost the read stage its margin, or where the offset
stays over 0.30 ns. Both nets of each branch and the added buffers are then held from
later repairs. The capture offset is the mean clock arrival of a bank's 32 capture
registers less the arrival at its ``B_CLK``, each arrival midway between its early and
late value.

At the top, the partitions' clock pins are balanced at the clock-tree stage, first on the
placement estimates and then on a global route of the built trees, one buffer (about
0.095 ns) at a time, and the top's own tree is bounded at 0.15 ns. The final routes move
every window again. After the detailed route, the repair stage therefore balances each
partition clock pin on the extracted routes: buffers come out of or go into the pin's
balance chain, and the size of the buffer that drives the pin (``sg13g2_buf_1`` to
``sg13g2_buf_8``) then takes up the rest. Each pin is aimed so that its partition's window
starts 0.03 ns before the top's earliest register, within 0.02 ns, in at most two rounds,
each routed again and extracted. The top's own window then lies inside the domain's.

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Share of the 0.7 ns
     - Limit
     - At the clock-tree stage
     - On the final routes
   * - Capture offset of each delay buffer
     - 0 to 0.30 ns
     - the partition fails over 0.30 ns
     - flat checks, each corner, 16 delay buffers at the top and 4 in the partition alone
   * - Spread of the four partitions' window starts, and of their ends
     - 0.10 ns each
     - printed
     - flat checks, each corner
   * - Top's own window of registers and FIFO macros
     - from the earliest partition start to that start plus 0.7 ns
     - the top fails where a domain spans over 0.7 ns on the estimates
     - flat checks, each corner
   * - Read stage, slow corner, derated access
     - at least +0.10 ns
     - the offset's floor of 0.12 ns
     - the top's flat check, 16 delay buffers

A partition's window is the spread of its own tree from its clock pin, capture offset
included (0.271 ns at the slow corner in run G15). The clock-tree stage judges the
allocation on estimates only, because the balance on the final routes sets it. Sign-off
fails the read stage only below 0 ns, so the top's flat check holds it to its floor of
+0.10 ns in all 16 banks at each corner (run K4), and the partition's sign-off report
shows it as the worst setup path. The allocation is checked
on both clocks: the line clock's partition pins are balanced in the same way, and its
partitions' windows and the top's own window are held to the same bounds, with no capture
offset. Insertion delay stays under 5.1 ns through the hierarchy, measured flat as before.

The deframer's packer registers, behind their clock gate, must not be clocked more than
0.15 ns, the top's own tree bound, after the CRC registers that they feed through the
longest logic of the top. The trial's draws clocked them 0.34 to 0.40 ns late, and the CRC
missed. The top's tree bound and its placement now hold them together, with no step of
their own, and the flat check judges it: the packer is late by 0.000 ns at the slow corner
and the CRC paths keep +0.969 ns (runs G15 and K3).

Layout
~~~~~~

The grade keeps release 1.2's floorplan scripts and stage scripts, with the grade's
settings and constraints, which take the period as a setting. Each floorplan is compared
with release 1.2's (outline, rows, pins, macros and grid), and the stage fails on any
difference. These choices differ from the release's layout:

* The top's global placement runs timing-driven without its routability passes, which
  spread the top and made its global route overflow under partition 0's pins in the
  trial. The partition keeps both.
* Every synchronizer's stage net is held free of buffers from global placement on, and the
  placement stage fails unless each first stage still drives its second stage directly.
* The placement is drawn with seed 2 (``GRADE_SEED``). The placer's own draw left one gcell
  edge of the top's global route over its capacity (run G14).
* The partition's scan inputs and outputs are budgeted 6.0 ns outside in the functional
  mode (section Budgets at 8.70 ns), in its layout constraints and in its sign-off
  configuration.
* The repair on extracted routes runs at both levels, at the top after the balance of the
  partitions' clock pins above.

The top's layout constraints leave the test controls free, so they would time a path that
no mode has: from the core reset synchronizer's last stage through its scan bypass and the
reset register's bypass into a partition's ``rst_core_n``, which needs ``scan_mode`` low at
the first multiplexer and high at the second. In a first build of the grade's top that path
missed, and the repair strung strong buffers along the reset net (record R21). The top's
layout constraints therefore cut the paths from each reset synchronizer's last
stage to the partitions' reset pins of its domain (``set_false_path``). After the top's
placement, ``flow/grade_reset_paths.tcl`` times those paths under the functional and the
shift constraints, one session each, and fails where either mode finds a path, setup or
hold. Both modes find none on the grade. On the release's layout constraints, which do not
cut them, the check fails. Sign-off's constraints of each mode never held these paths.

Results
~~~~~~~

Runs G15 (the flow's own reports), Q1 (sign-off's slack, electrical and clock checks),
K1 (the project's flat checks), V7 to V9 (bench, coverage and mutants) and the whole
sign-off runs S17 and S18 are described in record R21, with the paths behind each figure.
Release 1.3's run REL13 (record R22) rebuilt the same routed DEFs and netlists byte for
byte from a clean checkout and passed the same checks. Slow is 1.08 V and 125 C, fast 1.32 V and -40 C, with
5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 34 18 34 14

   * - Figure
     - Required
     - Measured
     - Run
   * - Setup, slow, functional, partition / top
     - >= 0 at 8.70 ns
     - +0.212 / +0.504 ns (sign-off +0.213 / +0.504 ns)
     - G15, Q1
   * - Hold, fast, functional, partition / top
     - >= 0
     - +0.102 / +0.075 ns
     - Q1
   * - Read stage, delay buffer to capture, slow, in the four banks
     - >= +0.10 ns
     - +0.212 to +0.237 ns
     - G15
   * - Line clock setup, slow, partition / top
     - >= 0 at 12.86 ns
     - +4.570 / +4.714 ns
     - G15
   * - Shift mode, setup slow / hold fast, partition and top
     - >= 0
     - +26.126 / +0.103 ns, +26.754 / +0.075 ns
     - G15
   * - Capture offsets
     - 0 to 0.30 ns
     - 0.145 to 0.158 ns at the clock-tree stage, 0.151 to 0.167 ns routed (slow, flat)
     - G15, K1
   * - Spread of the partitions' window starts / ends, slow
     - <= 0.10 ns
     - 0.055 / 0.060 ns
     - K1
   * - Top's window inside the domain's, slow
     - yes
     - 2.895 to 3.265 ns, inside 2.840 to 3.540 ns
     - K1
   * - Insertion delay, flat, slow, core / line
     - <= 5.1 ns
     - 3.265 / 3.210 ns
     - K1
   * - Skew, flat, core / line, slow, typical, fast
     - <= 0.7 ns
     - 0.425 / 0.450, 0.245 / 0.315, 0.200 / 0.230 ns
     - K1
   * - Flat register to register, slow, functional, core setup / hold
     - >= 0
     - +0.212 / +0.253 ns
     - K1
   * - Global route overflow, detailed route violations
     - 0
     - 0 and 0 at both levels
     - G15
   * - Starting utilization, partition at the released outline
     - 52%
     - 52.4%
     - G15
   * - Synthesized cells, partition / top
     - ceilings of 30,000 / 28,000, the top's at 1.5 times
     - 15,397 / 34,120
     - G15
   * - Load at full STM-4 load
     - 53.0 to 53.405 ns a word
     - 53.357 ns (12,272 cycles for 2,001 words)
     - V7, V8
   * - Drain after a membership change
     - one word a cycle
     - 368 cycles for 368 words
     - V7, V8
   * - Whole sign-off of ``vcat_au4_g115``
     - SIGNOFF PASS, nothing pending
     - SIGNOFF PASS, 29 checks, nothing pending; setup +0.213 ns, hold +0.102 ns; with
       the release bars 30 checks, again on the layout rebuilt from a clean checkout
     - S17, REL13
   * - Whole sign-off of ``vcat_rx_g115``
     - SIGNOFF PASS, nothing pending
     - SIGNOFF PASS, 30 checks, nothing pending; setup +0.504 ns, hold +0.075 ns; with
       the release bars 31 checks, again on the layout rebuilt from a clean checkout
     - S18, REL13
   * - Scan shift, four-state, read loop, netlist match, remap record, hand-off views
     - pass
     - all pass: 20 chains and 22,222 flops shift; every control output known after reset;
       7 cycles in all 16 banks at 8.70 ns; 25,846 core cycles alike; 478 wrapper
       instances paired; 11 views a level
     - K2

Testbench at 8.70 ns
~~~~~~~~~~~~~~~~~~~~

The testbench is locked as it stands for the grade, and every bench, coverage and mutant
run of the grade configurations is at 8.70 ns. Coverage and mutants at 8.70 ns are those
of ECO 2 at 9.71 ns, but for one branch of the top (record R21). These weaknesses of the
bench at 8.70 ns are known and listed:

* The case ``arm_record`` was aimed at 9.71 ns. At 8.70 ns it passes, but nothing shows that
  its record reaches the cycle of the arm's check (review finding P3).
* The read-return priority bound widens from 64 to 72 core cycles at 8.70 ns, although a
  register read runs on the core clock alone. A frame that overtakes a waiting read return
  65 to 72 cycles after its accept therefore passes. The J1 margin stays at 8 line cycles
  (review finding P5).
* One branch of the read scheduler, the ``then`` arm of the occupancy scan's last entry, is
  reached at 9.71 ns only (run V8).

Trial
~~~~~

Before the routed build, a trial laid release 1.2's function at 8.70 ns through global
route only, in thirteen runs and three rounds (record R18). It found the fixed capture
offset that the read stage needs, the scan-output budget and the placement without routability
passes that the grade keeps, and it left the flat core skew and the deframer's CRC short
on some draws, both read pessimistically by the global route. The routed grade closed both
without any change of the RTL, the read loop, the floorplan or the interface.

Known faults
------------

Releases 1.0 and 1.1 have the serious faults E18, E20 and E21 below, which
functional ECO 2 fixes. Every release up to 1.3, the 115 MHz grade included, has the
serious faults E33 to E35, which functional ECO 3 fixes. Every ECO 3 configuration has
the minor fault E43, which functional ECO 4 fixes. With ECO 4 the only known faults are
the minor cases E17, E19, E28, E29, E32, E37, E38, E40, E41 and E45 of *Sulfur-VCAT
design review*, which stay open, each with its reason there.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Case
     - Fault
     - Fixed by
   * - E18
     - After a change of mode the published write count walks from its old value to
       the new write count (up to 105 us). A start whose margin check passes on a
       count still ahead of the writer reads words not yet written (testbench case
       ``mode_ahead``).
     - change F14 (partition)
   * - E20
     - A member that lags the payload members is never waited for at a frame
       boundary after a core reset, so its LCAS add is late, the group leaves
       alignment and a frame is lost (testbench case ``lcas_lag``). After any loss
       of lock the same holds (review case E22, testbench case ``lcas_relock``).
     - change F15 (top)
   * - E21
     - A boundary record that arrives in the cycle in which the order builder starts
       is not seen by that build, and the build is not discarded, so the frame's
       order is taken without the member and frames are lost without an alignment
       loss (testbench case ``lcas_race``).
     - change F16 (top)
   * - E33
     - A wrong MFI1 in lock replaces the member's MFI, so the next boundary records
       name the wrong MFI and the group loses good frames (testbench case
       ``mfi_error``).
     - change F17 (partition)
   * - E34
     - An H4 byte in lock whose MFI1 reads 0 steps MFI2, so the member reports MFIs
       a multiframe ahead until its next MFI2 capture and the group delivers frames
       twice (testbench case ``mfi_zero``).
     - change F17 (partition)
   * - E35
     - A member that loses lock across a multiframe boundary locks again on the
       MFI2 from before the loss and reports MFIs a multiframe behind the line
       (testbench case ``mfi_relock``).
     - change F17 (partition)
   * - E43
     - In lock an H4 byte that reads MFI1 = 8 in another frame starts a control
       packet, which is checked at the next MFI1 = 7 and counts a CRC error that
       the far end never sent (testbench case ``mfi_packet``).
     - change F18 (partition)

Changes since the RTL freeze
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Row
     - Change
     - Reason
   * - F1
     - The scheduler prepares the next frame during the current one, plans the
       frame switch one read ahead and switches with the last read of the frame.
       The read after a switch no longer waits for the member table's view. A
       fallen X holds the reads only as long as the reinterleaver needs. Sections
       Preparing the next frame and Frame boundaries.
     - The locked goal ``drain_cycles_per_word`` of at most 1.0 failed:
       ``+test=workload`` gave 449 cycles for 411 words, with two idle cycles at
       each frame boundary and one cycle of hold when X fell.
   * - F2
     - In an LCAS group the order of the next frame is taken once its payload
       members with SQ 0 to the EOS member's SQ are known (rule 2), so a removed
       latest member is not waited for.
     - Same failing goal. The drain's first boundary waited about 15 cycles for
       the removed member's next boundary record and 8 more to build the order
       again.
   * - F3
     - Start and stop requests leave from a control register of their own and
       use a partition's request register in a cycle without a read to that
       partition. The issue register holds reads only, and its fields
       ``issue_op`` and ``issue_count`` are gone. Section Start and stop requests.
     - Same failing goal: each start or stop took one issue slot.
   * - F4
     - Loss of lock, overflow and lost records of a member that carries no payload
       no longer take the group out of alignment. In an LCAS group a member that is
       not locked is not waited for, and one that locked again is not waited for
       until it shows the next frame's record. Sections Alignment and Events that
       realign the group.
     - Protocol model finding L4: a member removed by LCAS that then loses lock
       took the whole group out of alignment. Read-path model finding R7: a member
       without payload that lost and regained lock was waited for on a record
       that its loss of lock had cleared, and reading stopped.
   * - F5
     - After an overflow record the member table marks lost the member's frames
       that may hold refused words, from its newest stored frame to the first
       frame after its disarm. Sections Read counts, arming and overflow and Member
       table.
     - Known weakness of the specification: after an overflow, a realignment
       could pick a frame whose words the writer had refused.
   * - F6
     - A frame whose order holds no payload member ends alignment once the words
       before it have left, without counting a loss. An LCAS group aligns only
       when a locked member's newest record names it a payload member. Sections
       Alignment and Preparing the next frame.
     - Review finding W1: the specification gave no end to a frame without payload
       members, so an LCAS group whose members were all IDLE or DNU would never
       switch frames and a member added later would get no start. The RTL stepped
       such frames on the records of every locked member, reported the group
       aligned with no member, and let IDLE members pace it.
   * - F7
     - An LCAS group aligns on the members whose newest record has CTRL NORM or
       EOS, and checks the margin of the payload members of the alignment frame
       only. A record of the alignment frame that names a member left out of its
       order is late from the cycle the order is built. Rule 1 stops waiting for a
       member without payload once a payload member's next frame start comes
       within the alignment margin of the end of its ring. Sections Alignment and
       Preparing the next frame.
     - Review finding W2: a member in IDLE, ADD, DNU or FIXED far behind made
       every alignment attempt fail, and one behind the payload members paced the
       reads until they overflowed. Read-path model finding R9 on the first
       version of this change: a member left out at alignment that named itself in
       the alignment frame went unseen, and its frame was read in the wrong order.
   * - F8
     - Rule 1 does not wait for a member without payload whose newest record is
       two to eight frames past the frame being read. Section Preparing the next
       frame.
     - Review finding W3: the boundary record of a DNU member lost in the record
       queue stopped the reads for good.
   * - F9
     - Specification only. The scheduler's arm state and its stops on leaving
       alignment are described as built. Sections Start and stop requests and
       Events that realign the group.
     - Review finding W4: the specification sent stops to armed members only, so
       a member with a start in flight would have stayed armed. The RTL already
       stopped such a member once its ``rec_armed`` rose.
   * - F10
     - The switch is planned at the read at the second-last SQ position from the
       stored record of any member that carries payload in the frame, not only
       from the member at that position. Section Frame boundaries.
     - Review finding W5, against the locked goal ``drain_cycles_per_word``: when
       the latest member sits at the second-last position and is removed, its
       record of the next frame can still be missing at that read, so the switch
       was not planned and cost one cycle where the drain window opens.
   * - F11
     - A credit of zero stops the reads even with nothing in flight. Section
       Crossbar and reinterleaver.
     - Review finding W8: with nothing in flight a read was issued at a credit of
       zero, and reads went on one at a time into a full FIFO.
   * - F12
     - Functional ECO 1, release 1.1. An arm that finds its first word overwritten
       sends a status record of the member with the overflow flag and is
       acknowledged only once the core side has taken that record, so
       ``rec_armed`` never rises before the overflow is known and no read reaches
       the lost words. The change lies inside the partition and keeps its ports.
       Synthesis of the partition adds 41 cells, 6 of them registers (15,381
       cells against 15,340). Sections Read counts, arming and overflow and
       Records. Targets of the ECO on the routed partition: at most 300 cells
       added and 200 removed, no start cell moved, at most 1,000 nets routed
       again, and a setup slack of at least 0.5 ns and a hold slack of at least
       0.05 ns. The top database stands unchanged: no cell added, removed,
       resized or moved, no net routed again, and its setup slack stays at
       least 0.3 ns.
     - Review case W6: an overflow found at an arm was acknowledged at once. The
       margin check of a start could pass on a published count still walking
       after a disarm, and words of the previous ring lap were delivered until
       the member's next record reported the overflow (340 group words in the
       testbench's case).
   * - F13
     - Functional ECO 1, release 1.1. A start that ends without arming the member
       sets ``rec_armed`` for one core cycle, so the scheduler stops the member
       and no longer holds it as starting until a core reset. The change lies in
       the partition's core side and keeps its ports, and ``rec_armed`` gains the
       single cycle. Synthesis of the partition adds 65 cells, 3 of them
       registers (15,446 cells against 15,381 with change F12 alone). It is laid
       into the routed partition together with change F12 and under F12's
       targets. Section Read counts, arming and overflow.
     - Review finding E1 on change F12: a line reset or a change of mode during an
       arm handshake ended the handshake with the member unarmed, ``rec_armed``
       never rose, and the scheduler held the member as starting, and the group
       out of alignment, until the next core reset. Release 1.0 had the same
       fault, in a window of a few cycles.
   * - F14
     - Functional ECO 2, release 1.2. At a change of mode the published write
       count restarts from 0 with the write count. The core side's copy of every
       write count is cleared at the ``CONFIG`` write that changes the mode and at
       a re-send after a reset, and it is held from that request until four core
       cycles after its acknowledge. The change lies in the partition
       and keeps its ports. Sections Write counts and ring offsets, Change of mode
       and absent members, and Crossings. Its synthesis changes the next state of
       117 registers (the published and Gray counts and the core's copies of the
       three write counts) and adds 3 (``count_settle``), which laid into ECO 1's
       routed partition makes 335 logic cells and 3 registers to add. Targets of
       the ECO on the partition: at most 700 cells added and 400 removed, no start
       cell moved, at most 2,500 nets routed again, a setup slack of at least 0.5
       ns and a hold slack of at least 0.05 ns, at the slow and fast corners with
       the derating of sign-off.
     - Review case E18: the published count walked from its old value to the new
       write count, up to 8,192 line cycles (105 us), and a start whose margin
       check passed on a count still ahead of the writer could read words not
       yet written.
   * - F15
     - Functional ECO 2, release 1.2. Rule 1 waits for a locked member only once
       it has sent a boundary record in lock since it locked, after a first lock
       as after a loss of lock. The scheduler's ``resync`` bits, which waited for a
       record of the viewed frame after a loss of lock, are removed, and the flag
       of a member whose newest record is two to eight frames ahead is set only
       once it has sent such a record. The change lies in the top's read
       scheduler. Sections Events that
       realign the group and Preparing the next frame. Together with change F16
       its synthesis changes the next state of 13 registers and adds 12
       (``locked_q``) in its first form, which laid into the released top makes 59
       logic cells and 12 registers to add. The form after review adds no
       register, removes the 12 ``resync`` registers and changes the next state
       of 54, which makes 271 logic cells to add. Targets of the ECO on the top,
       with ECO 2's partition views, set for the first form at 200 cells added,
       150 removed and 800 nets routed again and raised with the revised
       difference: at most 300 cells added and 200 removed, no start cell moved, at
       most 1,200 nets routed again, the partitions, macros, ports, pins, outline
       and layers unchanged, the clock tree unchanged but for the removed
       registers, a setup slack of at least 0.3 ns and a hold slack of at
       least 0.05 ns, at the slow and fast corners with the derating of
       sign-off.
     - Review case E20: every ``resync`` bit was set from the core reset, and a
       member that lags the payload members never showed the viewed frame's
       record while it was viewed, so it was never waited for. When LCAS added
       it, its record was late, the group left alignment and a frame was lost.
       Review case E22 found the same after any loss of lock, which the first
       form of this change, a ``resync`` bit set only at a loss of lock, kept.
   * - F16
     - Functional ECO 2, release 1.2. A record that names a payload member and
       arrives in the cycle in which the order builder starts discards that
       build, as one that arrives while the builder is busy or done already did,
       and the order is built again. The change lies in the top's read scheduler.
       Section Preparing the next frame It is laid into
       the top together with change F15 and under F15's targets.
     - Review case E21: such a record was not in that build's view and the build
       was kept, so the order was taken without the member. The group stayed
       aligned and the frames read without the member were lost with no
       alignment loss counted.
   * - F17
     - Functional ECO 3. In lock a member's MFI runs on from its prediction, and a
       received MFI1 or MFI2 only counts an MFI error. MFI2 is captured only from
       a frame in order at MFI1 = 1 that follows a frame with MFI1 = 0, steps only
       at the member's own wrap of MFI1, and is discarded at a loss of lock and,
       out of lock, at a frame out of order. A member also loses lock at the
       second of two MFI2 captures in a row that differ from the prediction. The
       change lies in the partition's H4 capture and keeps its ports. Section H4
       and LCAS. Its synthesis adds 6 registers (two a member) and changes the
       next state of the MFI registers, which laid into ECO 2's routed partition
       makes 311 logic cells and 6 registers to add. It is laid into ECO 2's
       routed partition and into the 115 MHz grade's, and each top is its start's
       layout unchanged, read with the ECO partition's views. Targets on each
       partition: at most 700 cells added and 400 removed, no start cell moved, at
       most 2,500 nets routed again, a hold slack of at least 0.05 ns, and a setup
       slack of at least 0.5 ns (release 1.2) or 0.15 ns (the grade, whose read
       stage keeps +0.213 ns). Targets on each top: no cell added, removed or
       resized, the DEF and netlist equal to the start's, a setup slack of at least
       0.3 ns and a hold slack of at least 0.05 ns, at the slow and fast corners
       with the derating of sign-off.
     - Cases E33 to E35 of *Sulfur-VCAT design review*: the member's MFI followed
       the received H4 value, also in lock and in a wrong frame, so one errored
       H4 byte lost or doubled frames, and a relock took the MFI2 from before the
       loss. With the prediction running on, a member whose H4 stopped for
       exactly 16 or 32 frames would have stayed locked on a wrong MFI2 (case
       E36), which the MFI2 rule ends.
   * - F18
     - Functional ECO 4. A control packet starts only at an H4 in order with MFI1 =
       8, so in lock a byte that reads MFI1 = 8 in another frame starts none and
       the packet that it falls in is dropped without a count. The change lies in
       the partition's LCAS check and keeps its ports. Section H4 and LCAS. Its
       synthesis changes the next state of 3 registers (``sequence_q``, one a
       member) and adds none, which laid into ECO 3's routed partition makes 20
       logic cells to add at 9.71 ns and 15 at 8.70 ns. It is laid into ECO 3's
       routed partition at each period, and each top is again its start's layout
       unchanged, read with the ECO 4 partition's views. Targets on each partition:
       at most 100 cells added and 100 removed, no start cell moved, at most 500
       nets routed again, a hold slack of at least 0.05 ns, and a setup slack of at
       least 0.5 ns (release 1.2) or 0.15 ns (the grade). Targets on each top: as
       F17's.
     - Case E43 of *Sulfur-VCAT design review*: a byte in lock that read MFI1 = 8
       in another frame started a packet, which with F17's prediction ran on in
       order and was checked, so a CRC error was counted that the far end never
       sent.
