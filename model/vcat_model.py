# Sulfur-VCAT reference model

import random

CTRL_FIXED = 0x0
CTRL_ADD = 0x1
CTRL_NORM = 0x2
CTRL_EOS = 0x3
CTRL_IDLE = 0x5
CTRL_DNU = 0xF

CORE_SCRAMBLE = bytes([0xB6, 0xAB, 0x31, 0xE0])
# largest frame: the FIFO's 1,024 words less one reinterleaver block of 12
MAX_FRAME_BYTES = 4048
RING_MARGIN = 64
TABLE_MFIS = 8
VC3_RINGS = (1365, 1365, 1366)
VC4_RING = 4096


# CRC-8 of the LCAS control packet, x^8+x^2+x+1, MSB first, initial 0
def crc8_lcas(nibbles):
    crc = 0
    for nibble in nibbles:
        for bit in range(3, -1, -1):
            feedback = ((crc >> 7) & 1) ^ ((nibble >> bit) & 1)
            crc = (crc << 1) & 0xFF
            if feedback:
                crc ^= 0x07
    return crc


# CRC-16 of the GFP core and type headers, x^16+x^12+x^5+1, initial 0
def crc16_gfp(data):
    crc = 0
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


# CRC-32 of IEEE 802.3, reflected, complemented
def crc32_eth(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0xEDB88320
            else:
                crc >>= 1
    return crc ^ 0xFFFFFFFF


def ethernet_fcs_ok(frame):
    if len(frame) < 5:
        return False
    return crc32_eth(frame[:-4]).to_bytes(4, "little") == bytes(frame[-4:])


def make_ethernet(rng, length, ethertype=0x0800):
    body_length = length - 4
    header = bytes([0x02, 0x00, 0x5E, rng.randrange(256), rng.randrange(256), rng.randrange(256),
                    0x02, 0x11, 0x22, rng.randrange(256), rng.randrange(256), rng.randrange(256)])
    header += ethertype.to_bytes(2, "big")
    body = (header + bytes(rng.randrange(256) for _ in range(max(0, body_length - 14))))[:body_length]
    return body + crc32_eth(body).to_bytes(4, "little")


class Scrambler:
    """x^43+1 self-synchronous scrambler; bits go MSB first."""

    def __init__(self):
        self.history = 0

    def scramble(self, data):
        out = bytearray()
        for byte in data:
            result = 0
            for bit in range(7, -1, -1):
                scrambled = ((byte >> bit) & 1) ^ ((self.history >> 42) & 1)
                self.history = ((self.history << 1) | scrambled) & ((1 << 43) - 1)
                result = (result << 1) | scrambled
            out.append(result)
        return bytes(out)

    def descramble(self, data):
        out = bytearray()
        for byte in data:
            result = 0
            for bit in range(7, -1, -1):
                received = (byte >> bit) & 1
                result = (result << 1) | (received ^ ((self.history >> 42) & 1))
                self.history = ((self.history << 1) | received) & ((1 << 43) - 1)
            out.append(result)
        return bytes(out)


def core_header(pli):
    raw = pli.to_bytes(2, "big") + crc16_gfp(pli.to_bytes(2, "big")).to_bytes(2, "big")
    return bytes(a ^ b for a, b in zip(raw, CORE_SCRAMBLE))


def gfp_type(pfi=0, upi=0x01, pti=0, exi=0):
    return (pti << 13) | (pfi << 12) | (exi << 8) | upi


def flip_bit(data, bit):
    data = bytearray(data)
    data[bit // 8] ^= 0x80 >> (bit % 8)
    return bytes(data)


# GFP-F transmit stream

class GfpSource:
    """Builds the scrambled GFP-F byte stream that the group carries.

    plan(position) returns the next item: a dict with 'kind' ('eth' or 'idle'),
    'frame' (the Ethernet frame, FCS included), 'pfi', 'type', and 'error' (None,
    'chec1', 'chec2', 'thec', 'fcs'). Quiet windows are byte ranges in which no
    Ethernet frame may lie, so idle frames fill them.
    """

    def __init__(self, plan, quiet=()):
        self.plan = plan
        self.quiet = list(quiet)
        self.stream = bytearray()
        self.scrambler = Scrambler()
        self.items = []
        self.held = None

    def _in_quiet(self, start, length):
        for low, high in self.quiet:
            if start < high and start + length > low:
                return high
        return None

    def _emit_idle(self):
        self.items.append({"kind": "idle", "start": len(self.stream), "end": len(self.stream) + 4})
        self.stream += core_header(0)

    def _emit(self, item):
        frame = item["frame"]
        info = frame
        if item.get("pfi"):
            info = frame + crc32_eth(frame).to_bytes(4, "big")
        type_value = item.get("type", gfp_type(pfi=1 if item.get("pfi") else 0))
        type_bytes = type_value.to_bytes(2, "big")
        area = type_bytes + crc16_gfp(type_bytes).to_bytes(2, "big") + info
        error = item.get("error")
        if error == "thec":
            area = flip_bit(area, 5)
        if error == "fcs":
            area = flip_bit(area, 8 * 20 + 3)
        header = core_header(len(area))
        if error == "chec1":
            header = flip_bit(header, 9)
        if error == "chec2":
            header = flip_bit(flip_bit(header, 3), 20)
        record = dict(item)
        record["start"] = len(self.stream)
        self.stream += header + self.scrambler.scramble(area)
        record["end"] = len(self.stream)
        self.items.append(record)

    def ensure(self, length):
        while len(self.stream) < length:
            start = len(self.stream)
            if self._in_quiet(start, 1) is not None:
                self._emit_idle()
                continue
            item = self.held if self.held is not None else self.plan(start)
            self.held = None
            if item["kind"] == "idle":
                self._emit_idle()
                continue
            total = 8 + len(item["frame"]) + (4 if item.get("pfi") else 0)
            if self._in_quiet(start, total) is not None:
                self._emit_idle()
                self.held = item
                continue
            self._emit(item)

    def byte(self, position):
        self.ensure(position + 1)
        return self.stream[position]


def deliverable(item):
    """True when a correct receiver in sync must deliver this item."""
    if item["kind"] != "eth":
        return False
    if item.get("error") in ("chec2", "thec", "fcs"):
        return False
    type_value = item.get("type", gfp_type(pfi=1 if item.get("pfi") else 0))
    if (type_value & 0xEFFF) != 0x0001:
        return False
    frame = item["frame"]
    return len(frame) <= MAX_FRAME_BYTES and ethernet_fcs_ok(frame)


# Transmitter: members, LCAS packets and the line

class FramePlan:
    """Frame sizes by frame number, shared by the members of a group.

    segments: list of (first frame, payload bytes, period in slots, payload bytes before H4).
    """

    def __init__(self, segments):
        self.segments = sorted(segments)
        self.starts = []
        position = 0
        previous = None
        for segment in self.segments:
            if previous is not None:
                position += (segment[0] - previous[0]) * previous[2]
            self.starts.append(position)
            previous = segment

    def segment(self, frame):
        index = 0
        for i, segment in enumerate(self.segments):
            if segment[0] <= frame:
                index = i
        return index

    def position(self, frame):
        index = self.segment(frame)
        first, _, period, _ = self.segments[index]
        return self.starts[index] + (frame - first) * period

    def payload(self, frame):
        return self.segments[self.segment(frame)][1]

    def locate(self, position):
        index = 0
        for i, start in enumerate(self.starts):
            if start <= position:
                index = i
        first, payload, period, h4_position = self.segments[index]
        offset = position - self.starts[index]
        return first + offset // period, offset % period, payload, h4_position


class Member:
    """One VC-4 or VC-3 member as sent by the far end.

    Member slot s carries stream position q = s + phase. Slots before first_position
    are idle, so the member appears at a chosen frame. Frame layout: J1, the payload
    bytes before H4, H4, the rest of the payload, idle slots.
    """

    def __init__(self, name, au, tu, plan, phase, intended=None, corrupt=(), gid=0, mst=0,
                 rs_ack=None, first_position=0, mfi1_sent=None, mfi2_sent=None):
        self.name = name
        self.au = au
        self.tu = tu
        self.plan = plan
        self.phase = phase
        self.intended = intended or (lambda multiframe: (CTRL_FIXED, 0))
        self.corrupt = set(corrupt)
        self.gid = gid
        self.mst = mst
        self.rs_ack = rs_ack or (lambda multiframe: 0)
        self.first_position = first_position
        # MFI errors: the MFI1 sent in a frame, and the MFI2 sent in a multiframe's packet
        self.mfi1_sent = dict(mfi1_sent or {})
        self.mfi2_sent = dict(mfi2_sent or {})
        self.group = None
        self.effective_cache = {}
        self.cache = None

    def effective(self, multiframe):
        """SQ and CTRL in force for a multiframe, as a correct sink applies them."""
        if multiframe not in self.effective_cache:
            value = self.intended(multiframe)
            if (multiframe - 1) in self.corrupt:
                value = self.effective(multiframe - 1)
            self.effective_cache[multiframe] = value
        return self.effective_cache[multiframe]

    def packet_nibbles(self, multiframe):
        """The 16 nibbles, in MFI1 order 8..15 then 0..7, of the packet ending in this multiframe."""
        ctrl, sq = self.intended(multiframe + 1)
        mst = self.mst(multiframe) if callable(self.mst) else self.mst
        gid = self.gid(multiframe) if callable(self.gid) else self.gid
        rs_ack = self.rs_ack(multiframe)
        mfi2 = self.mfi2_sent.get(multiframe, multiframe % 256)
        first = [mst >> 4, mst & 15, rs_ack & 1, 0, 0, 0, sq >> 4, sq & 15]
        second = [mfi2 >> 4, mfi2 & 15, ctrl, gid & 1, 0, 0]
        crc = crc8_lcas(first + second)
        if multiframe in self.corrupt:
            second[2] ^= 0x4
        return first + second + [crc >> 4, crc & 15]

    def h4(self, frame):
        mfi1 = frame % 16
        multiframe = frame // 16
        if mfi1 >= 8:
            nibble = self.packet_nibbles(multiframe + 1)[mfi1 - 8]
        else:
            nibble = self.packet_nibbles(multiframe)[mfi1 + 8]
        return (nibble << 4) | self.mfi1_sent.get(frame, mfi1)

    def slot(self, s):
        """Returns (kind, frame, index) for member slot s."""
        q = s + self.phase
        if q < self.first_position:
            return ("idle", None, 0)
        frame, position, payload, h4_position = self.plan.locate(q)
        if position == 0:
            return ("j1", frame, 0)
        if position == h4_position + 1:
            return ("h4", frame, 0)
        index = position - 1 if position <= h4_position else position - 2
        if index < payload:
            return ("pld", frame, index)
        return ("idle", frame, index)


class Group:
    """The far end's VCAT group: distributes the GFP stream over its members."""

    def __init__(self, members, plan, lcas, source):
        self.members = members
        self.plan = plan
        self.lcas = lcas
        self.source = source
        for member in members:
            member.group = self
        self.frame_start = {}
        self.first_frame = None

    def carriers(self, frame):
        multiframe = frame // 16
        chosen = []
        for member in self.members:
            ctrl, sq = member.effective(multiframe)
            if not self.lcas or ctrl in (CTRL_NORM, CTRL_EOS):
                chosen.append((sq, member))
        chosen.sort(key=lambda pair: pair[0])
        return [member for _, member in chosen]

    def layout(self, first, last):
        self.first_frame = first
        self.last_frame = last
        position = 0
        for frame in range(first, last + 1):
            self.frame_start[frame] = position
            position += len(self.carriers(frame)) * self.plan.payload(frame)
        self.frame_start[last + 1] = position

    def byte(self, member, frame, index):
        if frame > self.last_frame:
            raise ValueError("frame %d is past the group layout" % frame)
        carriers = self.carriers(frame)
        if member not in carriers or frame < self.first_frame:
            return filler(member.name, frame, index)
        rank = carriers.index(member)
        return self.source.byte(self.frame_start[frame] + index * len(carriers) + rank)


def filler(name, frame, index):
    return ((frame * 131 + index * 29 + len(name) * 7) & 0xFF) ^ 0x5A


class LineBuilder:
    """Byte-interleaves the channels of the four AU-4s onto the line."""

    def __init__(self, channels, vc3_aus=(), seed=1):
        self.channels = channels            # (au, tu) -> Member
        self.au_vc3 = {au: au in vc3_aus for au in range(4)}
        self.channel_slot = {}
        self.au_slot = {au: 0 for au in range(4)}
        self.words = []
        self.rng = random.Random(seed)
        self.ready = {}                     # (member name, frame, word) -> line cycle
        self.j1_cycle = {}                  # (member name, frame) -> line cycle

    def idle(self, cycles):
        for _ in range(cycles):
            au = len(self.words) % 4
            self.words.append((au << 8) | self.rng.randrange(256))

    def _emit(self, au, tu):
        member = self.channels.get((au, tu))
        if member is None:
            self.words.append((tu << 10) | (au << 8) | self.rng.randrange(256))
            return
        s = self.channel_slot.get((au, tu), 0)
        self.channel_slot[(au, tu)] = s + 1
        kind, frame, index = member.slot(s)
        cycle = len(self.words)
        flags = 0
        if kind == "j1":
            flags = 1 << 14
            data = 0x4A
            self.j1_cycle[(member.name, frame)] = cycle
        elif kind == "h4":
            flags = 1 << 13
            data = member.h4(frame)
        elif kind == "pld":
            flags = 1 << 12
            data = member.group.byte(member, frame, index) if member.group else filler(member.name, frame, index)
            if index % 4 == 3:
                self.ready[(member.name, frame, index // 4)] = cycle
        else:
            data = self.rng.randrange(256)
        self.words.append(flags | (tu << 10) | (au << 8) | data)

    def run(self, cycles, aus=(0, 1, 2, 3)):
        for k in range(cycles):
            au = aus[k % len(aus)]
            if self.au_vc3[au]:
                tu = self.au_slot[au] % 3
            else:
                tu = 0
            self.au_slot[au] += 1
            self._emit(au, tu)

    def run_channel(self, cycles, au, tu):
        for _ in range(cycles):
            self._emit(au, tu)

    def run_channels(self, cycles, channels):
        """Gives the line to the listed (au, tu) channels in turn."""
        for k in range(cycles):
            self._emit(*channels[k % len(channels)])

    def truncate(self, cycles):
        """Cuts the line to its first cycles, with the events that lie in them."""
        del self.words[cycles:]
        self.ready = {key: cycle for key, cycle in self.ready.items() if cycle < cycles}
        self.j1_cycle = {key: cycle for key, cycle in self.j1_cycle.items() if cycle < cycles}


# Receiver: works from the line words alone

class FrameRecord:
    __slots__ = ("j1", "start", "mfi", "locked", "sq", "ctrl", "words", "cycles", "h4")

    def __init__(self, j1, start, mfi, locked, sq, ctrl):
        self.j1 = j1
        self.start = start
        self.mfi = mfi
        self.locked = locked
        self.sq = sq
        self.ctrl = ctrl
        self.words = []
        self.cycles = []
        self.h4 = None


class MemberRx:
    """One member as its partition sees it: lock, control packets and the counter events.

    events holds, for each per-member counter, the line cycles of its events: frames (J1),
    words (whole payload words), mfi (MFI errors), crc (control packets with a CRC error),
    lom (entries into loss of multiframe), sq and ctrl (changes in force), gid and rs_ack
    (changes in an accepted packet). A change of mode restarts the member but keeps the
    events, because the counters sit in the core domain.
    """

    EVENTS = ("frames", "words", "mfi", "crc", "lom", "sq", "ctrl", "gid", "rs_ack")

    def __init__(self, key):
        self.key = key
        self.events = dict((name, []) for name in self.EVENTS)
        self.crc_errors = 0
        self.packets = 0
        self.packet_log = []
        self.partial_packet = False
        self.lock_events = []
        self.clear()

    def clear(self, cycle=None):
        if cycle is not None and self.locked:
            self.lock_events.append((cycle, False))
        self.count = 0
        self.bytes = []
        self.frames = []
        self.frame = None
        self.locked = False
        self.good = 0
        self.bad = 0
        self.expected = None
        self.mfi2 = None
        self.mfi2_high = None
        self.mfi = None
        self.nibbles = {}
        self.pending = None
        self.sq = 0
        self.ctrl = CTRL_FIXED
        self.sq_received = 0
        self.ctrl_received = CTRL_FIXED
        self.gid = 0
        self.mst = 0
        self.rs_ack = 0

    def counted(self, name, first, last):
        """Events of a counter in the line cycles first to last."""
        return sum(1 for cycle in self.events[name] if first <= cycle <= last)

    def locked_at(self, cycle):
        state = False
        for event_cycle, value in self.lock_events:
            if event_cycle > cycle:
                break
            state = value
        return state

    def word_done(self, cycle):
        value = 0
        for byte in self.bytes:
            value = (value << 8) | byte
        if len(self.bytes) == 4:
            self.events["words"].append(cycle)
        value <<= 8 * (4 - len(self.bytes))
        self.bytes = []
        if self.frame is not None:
            self.frame.words.append(value)
            self.frame.cycles.append(cycle)
        self.count += 1

    def j1(self, cycle):
        self.events["frames"].append(cycle)
        if self.bytes:
            self.word_done(cycle)
        mfi = None
        if self.mfi is not None:
            mfi = (self.mfi + 1) % 4096
        if self.pending is not None and mfi is not None and self.pending[0] == mfi:
            _, sq, ctrl = self.pending
            if sq != self.sq:
                self.events["sq"].append(cycle)
            if ctrl != self.ctrl:
                self.events["ctrl"].append(cycle)
            self.sq, self.ctrl = sq, ctrl
            self.pending = None
        self.frame = FrameRecord(cycle, self.count, mfi, self.locked, self.sq, self.ctrl)
        self.frames.append(self.frame)

    def h4(self, cycle, value):
        mfi1 = value & 15
        nibble = value >> 4
        first = self.expected is None
        mfi1_good = not first and mfi1 == self.expected
        good = mfi1_good

        # MFI2 from the nibbles at MFI1 = 0 and 1, taken when MFI1 places them
        if mfi1 == 0:
            self.mfi2_high = nibble
            if self.mfi2 is not None:
                self.mfi2 = (self.mfi2 + 1) % 256
        if mfi1 == 1 and mfi1_good and self.mfi2_high is not None:
            received = (self.mfi2_high << 4) | nibble
            if self.mfi2 is not None and received != self.mfi2:
                good = False
            self.mfi2 = received
        if not first and not good:
            self.events["mfi"].append(cycle)

        # multiframe lock, which also needs MFI2
        if self.locked:
            self.bad = 0 if good else self.bad + 1
            if self.bad >= 3:
                self.locked = False
                self.good = 0
                self.lock_events.append((cycle, False))
                self.events["lom"].append(cycle)
        else:
            self.good = self.good + 1 if good else 0
            if self.good >= 2 and self.mfi2 is not None:
                self.locked = True
                self.bad = 0
                self.lock_events.append((cycle, True))
        self.expected = (mfi1 + 1) % 16
        if self.mfi2 is not None:
            self.mfi = (self.mfi2 << 4) | mfi1
            if self.frame is not None and self.frame.mfi is None:
                self.frame.mfi = self.mfi
        if self.frame is not None:
            self.frame.h4 = (cycle, value)

        # Collect the control packet, MFI1 8..15 then 0..7. MFI1 places each nibble, so a
        # frame with an unexpected MFI1 breaks the packet, and one with a wrong MFI2 does not.
        if mfi1 == 8:
            self.nibbles = {8: nibble}
        elif mfi1_good and self.nibbles:
            self.nibbles[mfi1] = nibble
        else:
            if self.nibbles or mfi1 != 8:
                self.partial_packet = True
            self.nibbles = {}
        if mfi1 == 7:
            if len(self.nibbles) == 16:
                order = [self.nibbles[i] for i in list(range(8, 16)) + list(range(0, 8))]
                if crc8_lcas(order[:14]) == (order[14] << 4) | order[15]:
                    mfi2 = (order[8] << 4) | order[9]
                    apply = ((mfi2 + 1) % 256) << 4
                    gid = order[11] & 1
                    rs_ack = order[2] & 1
                    if gid != self.gid:
                        self.events["gid"].append(cycle)
                    if rs_ack != self.rs_ack:
                        self.events["rs_ack"].append(cycle)
                    self.sq_received = (order[6] << 4) | order[7]
                    self.ctrl_received = order[10]
                    self.pending = (apply, self.sq_received, self.ctrl_received)
                    self.gid = gid
                    self.mst = (order[0] << 4) | order[1]
                    self.rs_ack = rs_ack
                    self.packets += 1
                    self.packet_log.append((cycle, self.gid, self.mst, self.rs_ack))
                else:
                    self.crc_errors += 1
                    self.events["crc"].append(cycle)
            self.nibbles = {}

    def payload(self, cycle, byte):
        self.bytes.append(byte)
        if len(self.bytes) == 4:
            self.word_done(cycle)


class LineRx:
    """Deframes every member of every AU-4 from the line words."""

    def __init__(self, words, vc3_changes):
        self.members = {}
        self.vc3 = {au: 0 for au in range(4)}
        changes = sorted((cycle, au, value) for au, items in vc3_changes.items() for cycle, value in items)
        for k, word in enumerate(words):
            while changes and changes[0][0] <= k:
                _, au, value = changes.pop(0)
                if value != self.vc3[au]:
                    self.vc3[au] = value
                    for m in range(3):
                        if (au, m) in self.members:
                            self.members[(au, m)].clear(k)
            j1 = (word >> 14) & 1
            h4 = (word >> 13) & 1
            pld = (word >> 12) & 1
            if not (j1 or h4 or pld):
                continue
            au = (word >> 8) & 3
            tu = (word >> 10) & 3
            if self.vc3[au]:
                if tu == 3:
                    continue
                key = (au, tu)
            else:
                key = (au, 0)
            member = self.members.setdefault(key, MemberRx(key))
            if j1:
                member.j1(k)
            elif h4:
                member.h4(k, word & 0xFF)
            else:
                member.payload(k, word & 0xFF)


def unwrap(mfi, reference):
    return reference + ((mfi - reference + 2048) % 4096) - 2048


class GroupRx:
    """Alignment and word-by-word reading of one group configuration.

    overflows lists, for a member k, the line cycles at which its overflow record
    reaches the core and at which it is disarmed: (k, record_cycle, disarm_cycle).
    """

    def __init__(self, line, keys, lcas, ring, overflows=()):
        self.members = [line.members[key] for key in keys]
        self.keys = keys
        self.lcas = lcas
        self.ring = ring
        self.overflows = list(overflows)
        self.alignment_losses = 0

    def locked_at(self, member, cycle):
        return member.locked_at(cycle)

    def newest(self, member, cycle):
        newest = None
        for frame in member.frames:
            if frame.j1 > cycle:
                break
            if frame.mfi is not None:
                newest = frame
        return newest

    def frame_of(self, member, mfi_abs, reference):
        for index, frame in enumerate(member.frames):
            if frame.mfi is not None and unwrap(frame.mfi, reference) == mfi_abs:
                return index
        return None

    def count_at(self, member, cycle):
        count = 0
        for frame in member.frames:
            if frame.j1 > cycle:
                break
            count = frame.start
            for word_cycle in frame.cycles:
                if word_cycle > cycle:
                    break
                count += 1
        return count

    def lost(self, k, index):
        """Whether frame index of member k may hold words refused before an overflow record.

        Refused writes fall in the newest frame whose J1 came before the overflow record,
        or in a frame that starts before the member is disarmed. One frame more is lost,
        because a frame that starts just before the disarm can be reported after it.
        """
        frames = self.members[k].frames
        for member, record, disarm in self.overflows:
            if member != k:
                continue
            newest = max((i for i, f in enumerate(frames) if f.j1 <= record), default=None)
            after = [i for i, f in enumerate(frames) if f.j1 > disarm]
            last = after[0] if after else len(frames)
            if newest is not None and newest <= index <= last:
                return True
        return False

    def reach_end(self, carriers, indices):
        """Line cycle at which a payload member's next frame start leaves the alignment
        margin of its ring, or None when the line ends first."""
        earliest = None
        for k in carriers:
            frames = self.members[k].frames
            if indices[k] + 1 >= len(frames):
                continue
            limit = frames[indices[k] + 1].start + self.ring[k] - RING_MARGIN
            for frame in frames[indices[k] + 1:]:
                if frame.start + len(frame.cycles) > limit:
                    cycle = frame.cycles[limit - frame.start]
                    earliest = cycle if earliest is None else min(earliest, cycle)
                    break
        return earliest

    def aligning(self, cycle):
        """Members that alignment waits for: all of them, or in an LCAS group the locked ones
        whose newest record names them payload members (CTRL NORM or EOS)."""
        if not self.lcas:
            return list(range(len(self.members)))
        waited = []
        for k, member in enumerate(self.members):
            newest = self.newest(member, cycle)
            if self.locked_at(member, cycle) and newest is not None and newest.ctrl in (CTRL_NORM, CTRL_EOS):
                waited.append(k)
        return waited

    def align(self, cycle, end):
        """Returns (aligned MFI, ready cycle, reference, frame indices) or None.

        In an LCAS group a member out of lock is not waited for and has no frame index.
        """
        while cycle < end:
            waited = self.aligning(cycle)
            newest = [self.newest(self.members[k], cycle) for k in waited]
            complete = (len(waited) == len(self.members)) if not self.lcas else bool(waited)
            if not complete or None in newest:
                later = [f.j1 for m in self.members for f in m.frames if f.j1 > cycle]
                later += [c for m in self.members for c, v in m.lock_events if c > cycle]
                if not later:
                    return None
                cycle = min(later)
                continue
            reference = newest[0].mfi
            target = min(unwrap(frame.mfi, reference) for frame in newest) + 1
            indices = [None] * len(self.members)
            for k in waited:
                indices[k] = self.frame_of(self.members[k], target, reference)
            if any(indices[k] is None for k in waited):
                return None
            ready = max(self.members[k].frames[indices[k]].j1 for k in waited)
            if ready >= end:
                return None
            # only the members that carry payload in the target frame need their margin
            good = True
            for k in waited:
                member, index, ring = self.members[k], indices[k], self.ring[k]
                if self.lcas and member.frames[index].ctrl not in (CTRL_NORM, CTRL_EOS):
                    continue
                occupancy = self.count_at(member, ready) - member.frames[index].start
                latest = unwrap(self.newest(member, ready).mfi, reference)
                if occupancy > ring - RING_MARGIN or latest - target > TABLE_MFIS - 1 or self.lost(k, index):
                    good = False
            if good:
                return target, ready, reference, indices
            self.alignment_losses += 1
            cycle = ready + 1
        return None

    def read(self, cycle, end):
        """Reads from alignment until end; returns (bytes, read cycles, frame log, alignment).

        Frame n is read once its order is taken (rule 1 or, in an LCAS group, rule 2 of the
        specification's section Preparing the next frame). Rule 1 waits for the boundary
        records of frame n from the members that carried payload in frame n-1 and from the
        locked members in ADD or DNU in frame n-1. Rule 2 waits only for the payload members
        of frame n, once they hold SQ 0 to the EOS member's SQ. An idle member, and in an
        LCAS group a member out of lock, never holds the group back. The last frame on the
        line is read as far as every payload member has written it.
        """
        aligned = self.align(cycle, end)
        if aligned is None:
            return None
        target, ready, reference, indices = aligned
        indices = list(indices)
        data = bytearray()
        times = []
        log = []
        offset = 0
        required = [k for k in range(len(self.members)) if indices[k] is not None]
        previous = list(required)
        floor = ready
        while True:
            # a member without a frame index joins once it is locked at the frame's MFI
            for k, member in enumerate(self.members):
                if indices[k] is None:
                    indices[k] = self.frame_of(member, target + offset, reference)
            present = [index is not None and index < len(member.frames) and member.frames[index].j1 < end
                       and (member.frames[index].locked or not self.lcas)
                       for member, index in zip(self.members, indices)]
            if not all(present[k] for k in previous):
                return data, times, log, aligned
            required = [k for k in required if present[k]]

            # payload members in SQ order, each with its frame length if the next J1 is known
            carriers = []
            for k, (member, index) in enumerate(zip(self.members, indices)):
                if not present[k]:
                    continue
                frame = member.frames[index]
                if self.lcas and frame.ctrl not in (CTRL_NORM, CTRL_EOS):
                    continue
                following = member.frames[index + 1] if index + 1 < len(member.frames) else None
                length = following.start - frame.start if following is not None and following.j1 < end else None
                carriers.append((frame.sq, k, frame, length))
            carriers.sort(key=lambda item: item[0])
            sqs = [item[0] for item in carriers]
            if len(set(sqs)) != len(sqs):
                raise ValueError("ambiguous member order at MFI %d" % (target + offset))

            # a frame without payload members ends alignment
            if not carriers:
                return data, times, log, aligned

            # the frame's order is taken by rule 1, or by rule 2 when it comes first
            gate = max(self.members[k].frames[indices[k]].j1 for k in required)
            dense = (self.lcas and carriers[-1][2].ctrl == CTRL_EOS and sqs == list(range(len(sqs)))
                     and any(item[1] in previous for item in carriers))
            if dense:
                gate = min(gate, max(item[2].j1 for item in carriers))
            for item in carriers:
                if item[1] not in required and item[2].j1 > gate:
                    raise ValueError("member %d takes up payload at MFI %d from IDLE" % (item[1], target + offset))

            lengths = set(item[3] for item in carriers)
            if None in lengths:
                length = min(len(item[2].cycles) for item in carriers)
                last = True
            elif len(lengths) != 1:
                raise ValueError("members differ in frame length at MFI %d" % (target + offset))
            else:
                length = lengths.pop()
                last = False
            count = len(carriers)
            log.append((target + offset, count, length, len(data), sqs))
            for i in range(length):
                if i >= min(len(item[2].cycles) for item in carriers):
                    return data, times, log, aligned
                # words are read in order, so no word is ready before the one ahead of it
                when = max(max(item[2].cycles[i], floor, gate) for item in carriers)
                floor = when
                if when >= end:
                    return data, times, log, aligned
                words = [item[2].words[i] for item in carriers]
                for j in range(4 * count):
                    word = words[j % count]
                    data.append((word >> (24 - 8 * (j // count))) & 0xFF)
                    times.append(when)
            if last:
                return data, times, log, aligned

            # Members the next frame waits for under rule 1: the payload members, and a
            # member in ADD, DNU or FIXED until a payload member's start of the next frame
            # nears the end of its ring.
            previous = [item[1] for item in carriers]
            required = list(previous)
            if self.lcas:
                reach = self.reach_end(previous, indices)
                for k, (member, index) in enumerate(zip(self.members, indices)):
                    if not present[k] or k in required or member.frames[index].ctrl not in (CTRL_ADD, CTRL_DNU, CTRL_FIXED):
                        continue
                    following = member.frames[index + 1] if index + 1 < len(member.frames) else None
                    if reach is None or (following is not None and following.j1 <= reach):
                        required.append(k)
            indices = [index + 1 if index is not None else None for index in indices]
            offset += 1


class GfpRx:
    """GFP-F deframer: hunt, presync, sync, cHEC correction, descrambling, checks."""

    def __init__(self):
        self.counters = {"fcs": 0, "oversize": 0, "corrected": 0, "uncorrectable": 0,
                         "thec": 0, "idle": 0, "type": 0, "delivered": 0, "false_presync": 0}
        self.events = []
        self.frames = []
        self.state = 0
        self.descrambler = Scrambler()

    def count(self, name, when):
        self.counters[name] += 1
        self.events.append((when, name))

    def since(self, cycle):
        counts = dict((name, 0) for name in self.counters)
        for when, name in self.events:
            if when >= cycle:
                counts[name] += 1
        return counts

    @staticmethod
    def header_ok(header):
        raw = bytes(a ^ b for a, b in zip(header, CORE_SCRAMBLE))
        return crc16_gfp(raw[:2]) == int.from_bytes(raw[2:], "big")

    @staticmethod
    def correct(header):
        for bit in range(32):
            candidate = flip_bit(header, bit)
            if GfpRx.header_ok(candidate):
                return candidate
        return None

    @staticmethod
    def length(header):
        return int.from_bytes(bytes(a ^ b for a, b in zip(header, CORE_SCRAMBLE))[:2], "big")

    def run(self, data, times, base=0):
        """Deframes one aligned stream; every call starts in hunt.

        base is the count of group words delivered before this stream, so that each
        delivered frame carries the group word count up to and including its last byte.
        """
        self.state = 0
        position = 0
        presync_from = None
        while position + 4 <= len(data):
            header = bytes(data[position:position + 4])
            if self.state == 0:
                if self.header_ok(header):
                    self.state = 1
                    presync_from = position
                    end = position + 4 + self.length(header)
                    self.descrambler.descramble(bytes(data[position + 4:end]))
                    position = end
                else:
                    position += 1
                continue
            if self.state == 1:
                if self.header_ok(header):
                    self.state = 2
                else:
                    self.count("false_presync", times[position])
                    self.state = 0
                    position = presync_from + 1
                    continue
            elif not self.header_ok(header):
                fixed = self.correct(header)
                if fixed is None:
                    self.count("uncorrectable", times[position])
                    self.state = 0
                    position += 1
                    continue
                self.count("corrected", times[position])
                header = fixed
            end = position + 4 + self.length(header)
            if end > len(data):
                break
            area = self.descrambler.descramble(bytes(data[position + 4:end]))
            if end == position + 4:
                self.count("idle", times[position])
            elif end >= position + 8:
                self._frame(area, times[end - 1], 4 * base + position + 8)
            position = end

    def _frame(self, area, when, info_start):
        type_bytes = area[:2]
        if crc16_gfp(type_bytes) != int.from_bytes(area[2:4], "big"):
            self.count("thec", when)
            return
        type_value = int.from_bytes(type_bytes, "big")
        if (type_value & 0xEFFF) != 0x0001:
            self.count("type", when)
            return
        info = area[4:]
        if type_value & 0x1000:
            info = info[:-4]
        if len(info) > MAX_FRAME_BYTES:
            self.count("oversize", when)
            return
        if not ethernet_fcs_ok(info):
            self.count("fcs", when)
            return
        self.count("delivered", when)
        self.frames.append((bytes(info), when, (info_start + len(info) - 1) // 4 + 1))
