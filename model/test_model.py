#!/usr/bin/env python3
# Reference model self-test
#
# Run with --bad to feed every check a deliberately wrong input; each check must then fail.

import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from vcat_model import (CTRL_EOS, CTRL_FIXED, CTRL_IDLE, CTRL_NORM, FramePlan, GfpRx, GfpSource, Group, GroupRx, LineBuilder, LineRx, Member,
                        Scrambler, core_header, crc8_lcas, crc16_gfp, crc32_eth, ethernet_fcs_ok, flip_bit,
                        make_ethernet)

BAD = "--bad" in sys.argv
failures = 0


def check(name, condition):
    global failures
    print("%-44s %s" % (name, "ok" if condition else "FAILED"), flush=True)
    if not condition:
        failures += 1


def spoil(data, bit=3):
    return flip_bit(data, bit) if BAD else data


# CRC-8 of LCAS: CRC-8 with polynomial 0x07 and initial 0 gives 0xF4 on "123456789"
check_string = spoil(b"123456789")
nibbles = [n for byte in check_string for n in (byte >> 4, byte & 15)]
check("LCAS CRC-8 check value", crc8_lcas(nibbles) == 0xF4)
member = Member("test", 0, 0, FramePlan([(0, 16, 18, 2)]), 0,
                intended=lambda k: (0x2, 5))
packet = member.packet_nibbles(9)
if BAD:
    packet[3] ^= 1
check("LCAS packet CRC round trip", crc8_lcas(packet[:14]) == (packet[14] << 4) | packet[15])

# cHEC: CRC-16 with polynomial 0x1021 and initial 0 gives 0x31C3 on "123456789"
check("cHEC CRC-16 check value", crc16_gfp(check_string) == 0x31C3)
idle = core_header(0)
check("idle core header is B6 AB 31 E0", spoil(idle) == bytes([0xB6, 0xAB, 0x31, 0xE0]))
header = core_header(1234)
check("core header single error corrected", GfpRx.correct(flip_bit(header, 17)) == spoil(header))

# Ethernet FCS, also against zlib
frame = spoil(bytes(range(60)))
fcs = crc32_eth(frame)
check("CRC-32 check value", crc32_eth(check_string) == 0xCBF43926)
check("CRC-32 of a 60-byte frame", fcs == 0xB0EC7FEE and fcs == zlib.crc32(frame))
check("FCS of a built frame", ethernet_fcs_ok(spoil(make_ethernet(random.Random(3), 64))))

# scrambler and descrambler
rng = random.Random(5)
data = bytes(rng.randrange(256) for _ in range(500))
scrambled = Scrambler().scramble(data)
received = spoil(scrambled, 100)
check("x^43+1 round trip", Scrambler().descramble(received) == data)
late = Scrambler()
late.history = 0x5A5A5A5A5A5
check("descrambler resynchronizes after 43 bits", late.descramble(received)[6:] == data[6:])

# one small group: two VC-4 members, line to Ethernet frames
plan = FramePlan([(0, 64, 66, 2)])
sent = [make_ethernet(rng, length) for length in (64, 100, 300, 77, 64, 1000, 64, 128, 64, 500)]
queue = list(sent)


def items(position):
    if queue:
        return {"kind": "eth", "frame": queue.pop(0)}
    return {"kind": "idle"}


source = GfpSource(items)
members = [Member("s%d" % au, au, 0, plan, plan.position(16 * 3 + 7) + 10 - 30 * au,
                  intended=lambda k, au=au: (CTRL_FIXED, 1 - au)) for au in range(2)]
group = Group(members, plan, False, source)
group.layout(112, 400)
builder = LineBuilder({(m.au, 0): m for m in members})
builder.run(24000, (0, 1))
words = builder.words
if BAD:
    for k, word in enumerate(words):
        if word & 0x1000 and k > builder.j1_cycle[("s1", 16 * 7 + 6)]:
            words[k] = word ^ 0x10
            break
line = LineRx(words, {})
reader = GroupRx(line, [(0, 0), (1, 0)], False, [4096, 4096])
data, times, log, aligned = reader.read(builder.j1_cycle[("s1", 16 * 7 + 1)] + 66, len(words))
deframer = GfpRx()
deframer.run(data, times)
delivered = [frame[0] for frame in deframer.frames]
check("small group delivers the sent frames in order",
      len(delivered) >= 6 and delivered == sent[len(sent) - len(delivered):])
check("small group aligns at MFI 0x072", aligned[0] == 16 * 7 + 2)
check("small group sees no errors", deframer.counters["fcs"] + deframer.counters["thec"] == 0)

# overflow: frames that may hold refused words are not aligned to
record_cycle = builder.j1_cycle[("s0", 16 * 7 + 2)] + 5
overflows = [] if BAD else [(0, record_cycle, record_cycle + 40)]
reader = GroupRx(line, [(0, 0), (1, 0)], False, [4096, 4096], overflows)
data, times, log, aligned = reader.read(builder.j1_cycle[("s1", 16 * 7 + 1)] + 66, len(words))
check("overflow moves the alignment past lost frames", aligned[0] > 16 * 7 + 3 and reader.alignment_losses >= 1)
deframer = GfpRx()
deframer.run(data, times)
delivered = [frame[0] for frame in deframer.frames]
check("after an overflow the frames stay in order", delivered and delivered == sent[len(sent) - len(delivered):])


# LCAS group of three: member 2 is IDLE and never in lock, member 1 lags and is removed
def lcas_group(removal, never_locked):
    global queue
    queue = list(sent)
    lcas_plan = FramePlan([(0, 64, 66, 2)])
    first = 16 * 3 + 7

    def schedule(k, multiframe):
        if k == 2:
            return (CTRL_IDLE, 2)
        if removal is not None and multiframe >= removal:
            return (CTRL_IDLE, 1)
        return (CTRL_EOS, 1)

    wrong = {f: (7 * f) % 16 for f in range(0, 16 * 30)} if never_locked else {}
    lcas_members = []
    for k in range(3):
        # member 0 carries EOS once member 1 is gone
        if k == 0:
            intended = (lambda m: (CTRL_EOS, 0) if removal is not None and m >= removal else (CTRL_NORM, 0))
        else:
            intended = (lambda m, k=k: schedule(k, m))
        lcas_members.append(Member("l%d" % k, k, 0, lcas_plan, lcas_plan.position(first) + 10 - 40 * (k == 1),
                                   intended=intended, mfi1_sent=wrong if k == 2 else None))
    lcas = Group(lcas_members, lcas_plan, True, GfpSource(items))
    lcas.layout(16 * 7 + 2, 400)
    line_builder = LineBuilder({(m.au, 0): m for m in lcas_members})
    line_builder.run(24000, (0, 1, 2))
    lcas_line = LineRx(line_builder.words, {})
    return line_builder, GroupRx(lcas_line, [(0, 0), (1, 0), (2, 0)], not BAD, [4096] * 3)


line_builder, reader = lcas_group(None, True)
result = reader.read(line_builder.j1_cycle[("l1", 16 * 7 + 1)] + 66, len(line_builder.words))
check("LCAS group aligns without its unlocked member", result is not None and result[3][3][2] is None)
delivered = []
if result is not None:
    deframer = GfpRx()
    deframer.run(result[0], result[1])
    delivered = [frame[0] for frame in deframer.frames]
check("LCAS group delivers the sent frames", len(delivered) >= 5 and delivered == sent[len(sent) - len(delivered):])

# rule 2: the frame after member 1's removal does not wait for member 1's next J1
removal = 9
line_builder, reader = lcas_group(removal if not BAD else None, False)
data, times, log, aligned = reader.read(line_builder.j1_cycle[("l1", 16 * 7 + 1)] + 66, len(line_builder.words))
entry = [e for e in log if e[0] == 16 * removal][0] if any(e[0] == 16 * removal for e in log) else None
late_j1 = line_builder.j1_cycle[("l1", 16 * removal)]
check("removed latest member is not waited for", entry is not None and times[entry[3]] < late_j1)



# LCAS group of two payload members and an IDLE member at its own delay
def idle_group(idle_lag, empty_from, lcas):
    global queue
    queue = list(sent)
    idle_plan = FramePlan([(0, 64, 66, 2)])
    first = 16 * 3 + 7

    def intended(k, multiframe):
        if k == 2 or (empty_from is not None and multiframe >= empty_from):
            return (CTRL_IDLE, k)
        return (CTRL_NORM, 0) if k == 0 else (CTRL_EOS, 1)

    idle_members = [Member("i%d" % k, k, 0, idle_plan, idle_plan.position(first) + 10 - (idle_lag if k == 2 else 0),
                           intended=lambda m, k=k: intended(k, m)) for k in range(3)]
    idle = Group(idle_members, idle_plan, True, GfpSource(items))
    idle.layout(16 * 7 + 2, 400)
    line_builder = LineBuilder({(m.au, 0): m for m in idle_members})
    line_builder.run(40000, (0, 1, 2))
    idle_line = LineRx(line_builder.words, {})
    return line_builder, GroupRx(idle_line, [(0, 0), (1, 0), (2, 0)], lcas, [4096] * 3)


# an IDLE member nine frames behind neither sets nor blocks the alignment
line_builder, reader = idle_group(9 * 66, None, not BAD)
result = reader.read(line_builder.j1_cycle[("i0", 16 * 7 + 1)] + 66, len(line_builder.words))
check("IDLE member far behind does not block alignment",
      result is not None and result[3][0] <= 16 * 7 + 4 and reader.alignment_losses == 0)

# a frame without payload members ends the alignment
empty = 9
line_builder, reader = idle_group(0, empty if not BAD else None, True)
data, times, log, aligned = reader.read(line_builder.j1_cycle[("i0", 16 * 7 + 1)] + 66, len(line_builder.words))
check("frame without payload members ends alignment", log and log[-1][0] == 16 * empty - 1)

# loss of multiframe: three wrong MFI1 values while locked, then lock again
plan = FramePlan([(0, 4, 6, 2)])
wrong = {16 * 3 + 3: 11, 16 * 3 + 4: 13, 16 * 3 + 5: 11 if not BAD else 14}
errored = Member("e", 0, 0, plan, 0, mfi1_sent=wrong)
builder = LineBuilder({(0, 0): errored})
builder.run_channel(6 * 16 * 5, 0, 0)
rx = LineRx(builder.words, {}).members[(0, 0)]
check("loss of multiframe counted once", len(rx.events["lom"]) == 1 and rx.locked)
check("MFI errors of a loss of multiframe", len(rx.events["mfi"]) == 4)

if failures:
    print("MODEL TEST FAIL (%d checks)" % failures)
    sys.exit(1)
print("MODEL TEST PASS")
