=======================
Sulfur-VCAT interface
=======================

Sulfur-VCAT takes the STM-4 payload on its line port and host commands on a
32-bit stream, and it sends Ethernet frames and register values on one 32-bit output
stream. The top (``vcat_rx``) shows these ports to the chip. Inside it, four
partitions (``vcat_au4``) talk to the top over the read loop, the register port and
the record port. The behaviour behind the ports is described in *Sulfur-VCAT
specification*.

On both streams a word transfers at a rising edge of ``clk_core`` at which valid
and ready are both high. Bits are numbered with 0 as the least significant bit, and
bytes within a 32-bit word are big-endian, the first byte in bits 31:24.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 103 MHz (25 MHz in shift)
   * - ``clk_line``
     - in
     - 1
     -
     - line clock, 77.76 MHz (25 MHz in shift)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``rst_line_n``
     - in
     - 1
     - async
     - line reset, active low, asserted asynchronously
   * - ``line_data``
     - in
     - 8
     - line
     - payload byte
   * - ``line_au``
     - in
     - 2
     - line
     - AU-4 number of the byte
   * - ``line_tu``
     - in
     - 2
     - line
     - TU-3 number (0 to 2), 0 for a VC-4
   * - ``line_pld``
     - in
     - 1
     - line
     - the byte is container payload
   * - ``line_j1``
     - in
     - 1
     - line
     - the byte is J1
   * - ``line_h4``
     - in
     - 1
     - line
     - the byte is H4
   * - ``host_data``
     - in
     - 32
     - core
     - command stream word
   * - ``host_valid``
     - in
     - 1
     - core
     - ``host_data`` holds a word
   * - ``host_ready``
     - out
     - 1
     - core
     - the block takes the word
   * - ``out_data``
     - out
     - 32
     - core
     - output stream word
   * - ``out_be``
     - out
     - 4
     - core
     - byte enables, ``out_be[3]`` for bits 31:24
   * - ``out_valid``
     - out
     - 1
     - core
     - ``out_data`` holds a word
   * - ``out_sop``
     - out
     - 1
     - core
     - first word of a packet
   * - ``out_eop``
     - out
     - 1
     - core
     - last word of a packet
   * - ``out_ready``
     - in
     - 1
     - core
     - the receiver takes the word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, static in each mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, static in each mode
   * - ``scan_in``
     - in
     - 20
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - shift
     - scan chain outputs

The line input format is defined in *Sulfur-VCAT specification*, section Line
input. The line port takes one byte every line cycle and has no flow control.

During a core reset ``host_ready`` and ``out_valid`` are low, and so are
``out_sop`` and ``out_eop``. A packet that was leaving when the core reset was
asserted is cut off and does not get its last word. The first packet after the reset
starts with ``out_sop``.


Host command stream
===================

The host sends commands on ``host_data``. A write is a command word followed by one
data word. A read is the command word alone. Commands are executed in the order
received.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - opcode
     - 1 write, 2 read. Any other value drops the word and counts a command error.
   * - 27:20
     - tag
     - returned in the read return's header. Unused by a write.
   * - 19:16
     - target
     - 0 the top, 1 to 4 partitions 0 to 3
   * - 15:0
     - address
     - register word address. A partition decodes bits 7:0.

A command to a target from 5 to 15 is not executed. A read then returns with the
error flag set and a value of 0. A write, command and data word both, is dropped and
counts a command error.

``host_ready`` is low:

* during a core reset,
* while the read-return queue is full. The queue has four entries. A read takes
  its entry when it is issued and frees it when its return moves on into the
  output stage in front of ``out_*`` (section Packet order). Up to six reads can
  therefore be accepted before a return leaves on ``out_*``: four in the queue and
  two whose returns wait in the output stage,
* while a command to a partition waits on that partition's ``reg_req_ready``
  (section Register access). A command that follows a ``CONFIG`` write to the same
  partition, a read as well as a write, therefore holds ``host_ready`` low until
  the line domain has acknowledged the write.

The host may change ``host_valid`` and ``host_data`` in any cycle. The block takes
a word only in a cycle where ``host_valid`` and ``host_ready`` are both high.


Output stream
=============

Each packet starts with a header word, which has ``out_sop`` high and ``out_be``
equal to 4'hF. Bits 31:30 of the header give the packet type.

Once ``out_valid`` is high, it stays high and the ``out_*`` outputs keep their
values until the word has been taken. The block may leave cycles without a valid
word inside a packet.

Read return
-----------

A read return is two words long.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Word
     - Bits
     - Content
   * - header
     - 31:30
     - 2'b01
   * -
     - 29
     - error, set for a target from 5 to 15 or an unmapped address
   * -
     - 28
     - 0
   * -
     - 27:20
     - tag of the read command
   * -
     - 19:16
     - target of the read command
   * -
     - 15:0
     - address of the read command
   * - value
     - 31:0
     - register value, 0 when the error flag is set. ``out_eop`` is high and
       ``out_be`` is 4'hF.

Frame
-----

A frame packet carries one Ethernet frame, including its FCS, that passed all checks
of the deframer. Its length is 5 to 4,048 bytes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Word
     - Bits
     - Content
   * - header
     - 31:30
     - 2'b10
   * -
     - 29:16
     - 0
   * -
     - 15:0
     - frame length L in bytes
   * - data
     - 31:0
     - frame bytes in order, four to a word, big-endian. There are ceil(L / 4)
       data words, and the last has ``out_eop`` high.

All data words but the last have ``out_be`` equal to 4'hF. The last word's byte
enables mark its valid bytes from the top.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - L mod 4
     - ``out_be`` of the last word
   * - 1
     - 4'b1000
   * - 2
     - 4'b1100
   * - 3
     - 4'b1110
   * - 0
     - 4'b1111

Packet order
------------

Packets are never interleaved. Read returns leave in the order of their read
commands, whether they read the top or a partition. Frames leave in the order in
which they were received, and only once complete.

The output stage in front of ``out_*`` holds up to five words, the port register
and four behind it. The arbiter chooses the next packet as soon as the last word of
the packet before it has entered this stage and the stage has room for one more
word. At that choice a waiting read return goes before a waiting frame. A read
return that arrives after the choice waits for the packet chosen. It can therefore
wait for the packet on ``out_*`` and up to two more frames, two only when the first
of them is 5 to 8 bytes long.


Register map
============

All registers are 32 bits wide. Bits not listed read 0, and writes to them are
ignored. A write to a read-only register that is not a counter is ignored. A
counter is read-only, and a write of any value clears it. Counters are 32 bits and
wrap.

An address that is not listed is unmapped. A read of it returns 0 with the error
flag set in the read return. A write to it is ignored. For a partition target an
address with bits 15:8 other than 0 is unmapped.

Top registers (target 0)
------------------------

A read of a top register returns the value that the register holds after the core
clock edge at which the host stream takes the read command, whenever the read
return leaves on the output stream.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5643_0100
     - block identifier
   * - 0x0001
     - ``GROUP_CTRL``
     - RW
     - 0
     - [0] enable, which lets the scheduler align and read.
       [1] lcas, set for a group that uses LCAS.
   * - 0x0002
     - ``GROUP_MEMBERS``
     - RW
     - 0
     - [11:0] member enable, bit 3p + m for member m of partition p. A VC-4
       partition uses only m = 0.
   * - 0x0003
     - ``GROUP_STATUS``
     - RO
     - 0
     - [0] aligned. [7:4] number X of payload-carrying members in the frame being
       read. [27:16] MFI of the frame being read.
   * - 0x0004
     - ``GFP_STATUS``
     - RO
     - 0
     - [1:0] deframer state, 0 hunt, 1 presync, 2 sync
   * - 0x0010 to 0x001A
     - counters
     - RO, write clears
     - 0
     - see the table below
   * - 0x0020 to 0x002B
     - ``MEMBER_STATUS`` j
     - RO
     - 0
     - entry j = 3p + m, fields below

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Address
     - Top counter
   * - 0x0010
     - frames delivered. A frame is counted one core cycle after its last word
       leaves on ``out_*``.
   * - 0x0011
     - frames dropped for a bad FCS
   * - 0x0012
     - frames dropped as oversize
   * - 0x0013
     - cHEC errors corrected
   * - 0x0014
     - cHEC errors not correctable, and losses of sync
   * - 0x0015
     - frames dropped for a tHEC error
   * - 0x0016
     - idle frames
   * - 0x0017
     - alignment losses
   * - 0x0018
     - command errors
   * - 0x0019
     - group words delivered
   * - 0x001A
     - frames dropped for a type mismatch

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - ``MEMBER_STATUS`` field
   * - 0
     - member is in the group
   * - 1
     - member carries payload in the frame being read
   * - 2
     - member is in multiframe lock
   * - 11:4
     - SQ in force for the member's newest frame, from its last boundary record
       in lock
   * - 15:12
     - CTRL in force for the member's newest frame, from its last boundary record
       in lock
   * - 28:16
     - differential delay in words against the group's latest member, 0 while the
       group is not aligned

Partition registers (targets 1 to 4)
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CONFIG``
     - RW, line domain
     - 0
     - [0] vc3, 0 for one VC-4 member, 1 for three VC-3 members
   * - 0x01
     - ``STATUS``
     - RO
     - see fields
     - [2:0] member m in multiframe lock (reset 0). [5:3] member m armed, bit
       3 + m (reset 0). [8] line domain in reset. Requests wait during a line
       reset, so only a read taken just as the reset begins returns [8] = 1.
   * - 0x10 + 16m
     - ``H4`` of member m
     - RO
     - 0
     - [11:0] the member's MFI at its last H4, which in lock is the predicted
       MFI (*Sulfur-VCAT specification*, section H4 and LCAS). [19:12] SQ,
       [23:20] CTRL, [24] GID and [25] RS-Ack, all from the last control packet
       that passed its CRC check.
   * - 0x11 + 16m
     - ``MST`` of member m
     - RO
     - 0
     - [7:0] MST of the last control packet that passed its CRC check
   * - 0x12 + 16m
     - ``FILL`` of member m
     - RO
     - 0
     - [12:0] occupancy in words, the published write count less the read count,
       valid while the member is armed
   * - 0x14 + 16m + i
     - counter i of member m
     - RO, write clears
     - 0
     - counter i of the list in *Sulfur-VCAT specification*, section Counters,
       for i below ``COUNTERS_PER_MEMBER``

Member m runs from 0 to 2 in both modes. With ``COUNTERS_PER_MEMBER`` at 9,
member 1's block holds ``H4`` at 0x20, ``MST`` at 0x21, ``FILL`` at 0x22 and its
counters at 0x24 to 0x2C. Addresses 0x13 + 16m and 0x1D + 16m to 0x1F + 16m are
unmapped. The partition itself answers 0 for an unmapped address, and the top's
decoder, which knows the map, sets the error flag.

In VC-4 mode members 1 and 2 are absent. Their registers, their ``STATUS`` bits and
their fields of ``rec_wcount`` read 0, and a read of them returns no error flag.

A read of ``CONFIG`` returns the value held on the core side, which is the last
value written. The line copy takes that value within the handshake, a few line
cycles later. What a change of ``CONFIG.vc3`` does is given in *Sulfur-VCAT
specification*, section Change of mode and absent members.


Partition ports
===============

The partition's core ports are driven and sampled by the top's boundary
registers, and its line ports are driven by the top's line register beside the
partition. The partition sees every line byte and keeps those of its own AU-4.

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 8 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``clk_line``
     - in
     - 1 each
     -
     - clocks
   * - ``rst_core_n``, ``rst_line_n``
     - in
     - 1 each
     - own
     - resets from the registers beside the partition
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - static in each mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - shift
     - chains 0 to 3, outputs tied low until stitching
   * - ``au_index``
     - in
     - 2
     -
     - tie-off, the AU-4 that this partition keeps
   * - ``line_data``, ``line_au``, ``line_tu``, ``line_pld``, ``line_j1``,
       ``line_h4``
     - in
     - 8, 2, 2, 1, 1, 1
     - line
     - line bus from the top's line register
   * - ``rd_req_valid``
     - in
     - 1
     - core
     - read loop request, at most one a cycle
   * - ``rd_req_op``
     - in
     - 2
     - core
     - 0 read, 1 start, 2 stop
   * - ``rd_req_member``
     - in
     - 2
     - core
     - member 0 to 2
   * - ``rd_req_addr``
     - in
     - 12
     - core
     - word address, bank in bits 1:0, row in bits 11:2 (read)
   * - ``rd_req_count``
     - in
     - 13
     - core
     - first word count to be read (start)
   * - ``rd_rsp_valid``, ``rd_rsp_data``
     - out
     - 1, 32
     - core
     - read data (section Read loop)
   * - ``reg_req_valid``, ``reg_req_write``
     - in
     - 1 each
     - core
     - register request, and whether it writes
   * - ``reg_req_addr``, ``reg_req_wdata``
     - in
     - 8, 32
     - core
     - register address and write data
   * - ``reg_req_ready``
     - out
     - 1
     - core
     - the partition takes the request
   * - ``reg_rsp_valid``, ``reg_rsp_data``
     - out
     - 1, 32
     - core
     - read data (section Register access)
   * - ``rec_valid``
     - out
     - 1
     - core
     - one cycle for each record
   * - ``rec_boundary``
     - out
     - 1
     - core
     - 1 boundary record (J1), 0 status record (H4, or after an arm that found
       its first word overwritten)
   * - ``rec_member``
     - out
     - 2
     - core
     - member of the record
   * - ``rec_count``
     - out
     - 13
     - core
     - write count of the frame's first word (boundary record)
   * - ``rec_offset``
     - out
     - 12
     - core
     - ring offset of that word (boundary record)
   * - ``rec_mfi``
     - out
     - 12
     - core
     - predicted MFI in a boundary record, the member's MFI at the H4 in a status record
   * - ``rec_sq``, ``rec_ctrl``
     - out
     - 8, 4
     - core
     - SQ and CTRL in force for the frame (boundary record)
   * - ``rec_locked``
     - out
     - 1
     - core
     - member in multiframe lock
   * - ``rec_overflow``
     - out
     - 1
     - core
     - overflow since the member's last record, as *Sulfur-VCAT
       specification*, section Records, defines it
   * - ``rec_wcount``
     - out
     - 39
     - core
     - published write count of member m in bits 13m + 12 to 13m, binary, every
       cycle. A ``CONFIG`` write that changes the mode, and the re-send of
       ``CONFIG`` after a reset, set every field to 0, and the fields keep that
       value up to the third cycle after ``reg_req_ready`` rises again
   * - ``rec_armed``
     - out
     - 3
     - core
     - member m armed (overflow check active), every cycle. After an arm that
       finds its first word overwritten, it rises only after the record that
       reports the overflow has been presented on ``rec_*``. A start that ends
       without arming the member sets it for one cycle, although the member is
       not armed, and the top must then stop the member.
   * - ``rec_vc3``
     - out
     - 1
     - core
     - ``CONFIG.vc3`` as held on the core side, every cycle

Read loop
---------

A request with ``rd_req_valid`` high in cycle ``t`` is taken without any
handshake. A read gives ``rd_rsp_valid`` high with its data in cycle ``t + 4``,
after the request input register, the macro's address register, the read-data
capture register and the return register.
``rd_rsp_data`` is undefined in cycles without ``rd_rsp_valid``. Start and stop
requests give no response. A read of a member that is not armed returns the word
at that address, which may already have been overwritten.

Register access
---------------

A request transfers when ``reg_req_valid`` and ``reg_req_ready`` are both high. A
read taken in cycle ``t`` gives ``reg_rsp_valid`` with its data in cycle ``t + 2``.
A write gives no response.

``reg_req_ready`` is a register. It is low:

* during a core reset and in the cycle after it,
* from the cycle after a ``CONFIG`` write is taken until the line domain's
  acknowledge returns,
* during a line reset,
* while the re-send of ``CONFIG`` after a reset is pending.

Every request waits in these cycles, reads as well as writes.

During a core reset ``rd_rsp_valid``, ``reg_rsp_valid``, ``rec_valid`` and
``rec_armed`` are low.


Where requests meet
===================

The table gives, for each place where two requests can meet on one address or
resource, either the outcome or the statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - A delay-buffer word is written and read in the same cycle
     - Cannot happen. The reader reads only words that the published write count
       shows as written, and the writer never overtakes an armed reader, because a
       write that would reach the oldest unread word is refused.
   * - A write lands in the line cycle in which its member becomes armed
     - The write is made unchecked, because the member is armed from the next line
       cycle. The 64-word alignment margin keeps the first word to be read out of
       the writer's reach during the arm handshake, and the check at the arm
       reports it if it was reached.
   * - An arm finds the member's first unread word already overwritten
     - The partition sends a record of the member with ``rec_overflow`` set (a
       status record, or the member's own J1 or H4 record if that enters the
       queue first) and sets ``rec_armed`` only once that record has been
       presented. The
       scheduler takes the group out of alignment before any read of the member
       and stops it, as *Sulfur-VCAT specification*, section Read counts, arming
       and overflow, gives. No word of the previous ring lap is delivered.
   * - A start or stop request meets a busy arm handshake of the same member
     - The request is queued, as *Sulfur-VCAT specification*, section Read
       counts, arming and overflow, gives.
   * - A change of mode, seen on ``rec_wcount``
     - Every field reads 0 from the cycle after the ``CONFIG`` write and follows
       the restarted writer from the fourth cycle after ``reg_req_ready`` rises
       again. No field runs ahead of the writer, so a start judged on it never
       reaches words not yet written. A re-send after a reset clears the fields
       in the same way.
   * - A line reset or a change of mode meets a member's start before the
       member is armed
     - The start ends without an arm, and ``rec_armed`` is set for one cycle once
       no handshake of the member is in flight. The scheduler takes the group out
       of alignment and stops the member, as *Sulfur-VCAT specification*, section
       Read counts, arming and overflow, gives. The group aligns again without a
       core reset.
   * - A read and a start or stop go to the same partition in the same cycle
     - The read takes the partition's request register. The start or stop waits
       in the top's control register and goes in the first cycle without a read
       to that partition. After four cycles of waiting it holds all reads for one
       cycle and goes then.
   * - A read and a start or stop go to different partitions in the same cycle
     - Both go in that cycle, each on its own partition's ``rd_req_*``.
   * - Reads of two members in one bank
     - Cannot meet. The scheduler issues at most one read a cycle, and each
       partition's request register takes at most one request a cycle.
   * - A stop follows a member's last read
     - It enters the request register at least one cycle after that read, and
       the partition takes both in that order, so the read count steps before the
       member is disarmed.
   * - The frame boundary falls while a joining member's arm handshake runs
     - The scheduler does not switch to the next frame until the member's
       ``rec_armed`` is set. It stops after the last read of the frame and
       switches once the bit is seen. The first read of the next frame comes one
       cycle after both the next frame's order and the arming are ready.
   * - The group leaves alignment while a start is in flight or waits in the
       control register
     - The start goes, and the member is sent a stop once its ``rec_armed`` has
       risen. A member whose ``rec_armed`` is set while the scheduler holds it
       off is also stopped. The group aligns again only when no member is armed.
   * - A record of the next frame arrives after the scheduler has fixed that
       frame's order
     - A record that names a payload member outside the order takes the group out
       of alignment. A record of a member that left the payload is checked
       against the member's read count. Any other record is stored.
   * - A membership change (LCAS add or remove) during a drain
     - The scheduler reads each frame with the members and order stored with its
       MFI. A leaving member is stopped after its last read. A joining member is
       started at its own frame start while the frame before is still read, and
       the drain goes on at one word a cycle if it is armed one read before the
       frame's last read.
   * - A member that carries no payload loses lock, overflows or loses a record
     - Counted in its partition. The group stays aligned and the reads go on. A
       lost boundary record of such a member is not waited for at the next frame
       boundary.
   * - A member without payload lags the payload members at a frame boundary
     - The next frame waits for its record only until a payload member's start of
       that frame comes within 64 words of the end of its ring.
   * - The next frame's order holds no payload member
     - The group reads the frame before it to its end and then leaves alignment
       without counting a loss. It aligns again when a member's record names it a
       payload member.
   * - An overflow record and a boundary record of the same member
     - The member table marks lost every frame of that member that may hold a
       refused word, as *Sulfur-VCAT specification*, section Member table, gives.
       A realignment never picks such a frame.
   * - Two host writes to one register
     - Executed in order, and the last one wins. A read after a write returns the
       written value.
   * - Two host writes to one partition's ``CONFIG`` in consecutive cycles
     - The second is held (``host_ready`` low) until the first has reached the line
       domain. Both reach it in order, and neither is lost.
   * - A write to ``CONFIG`` during a line reset
     - Held off with ``host_ready`` low until the line domain is out of reset and
       the core has re-sent the configuration, then executed. It is not lost.
   * - Reads of the top and of partitions
     - Their returns leave in request order.
   * - More reads than the read-return queue holds
     - ``host_ready`` is low while outstanding reads and returns that have not
       moved on into the output stage fill the queue's four entries (section Host
       command stream). No read and no return is lost.
   * - A read return meets a frame on the output
     - A frame that has started leaves whole. A read return that waits when the
       arbiter chooses the next packet goes first. One that arrives later waits
       for the packets already chosen, as section Packet order gives.
   * - A counter clear meets a counter event in the same cycle
     - The event counts after the clear, and the counter reads 1.
   * - A counter read meets a counter event in the same cycle
     - The order is free. The read returns the count before or after the event.
   * - The output FIFO is full
     - The scheduler stops issuing reads while ``fifo_credit`` is zero or below
       the words in flight, and nothing already in flight is dropped. The members' rings keep filling. If the stall lasts until an armed
       member would be overwritten, that member reports overflow and the group
       realigns.
   * - A frame over 4,048 bytes arrives
     - It is dropped and counted at 0x0012. The FIFO is not blocked.
   * - A FIFO word is written and read in the same cycle
     - Cannot happen. Only complete frames are read, and the write pointer of a
       dropped frame moves back only over that frame's own words.
   * - Records from several partitions in the same cycle
     - All are taken, because each partition writes only its own member table
       entries.
   * - A record meets a full line-side record queue
     - The record is lost and the member's overflow flag is set, so the group
       realigns. Counter 11, which counts such losses, is not built with 9
       counters a member. The status record of an arm that found its first word
       overwritten waits for room instead and is never lost.
   * - A host write that changes ``GROUP_CTRL`` or ``GROUP_MEMBERS`` while the
       group is aligned
     - The group leaves alignment and counts an alignment loss (0x0017). The
       Ethernet frame in progress is dropped without being counted, and alignment
       starts again with the new configuration.
   * - A ``CONFIG`` write changes the mode of a partition while the group is
       aligned
     - The partition's members lose lock and restart their write counts, as
       *Sulfur-VCAT specification*, section Change of mode and absent members,
       gives. If the partition has an enabled member, the group leaves alignment
       (section Events that realign the group).
