#!/usr/bin/env python3
# Flat timing of a level at each corner and mode, a session each

import argparse
import os
import re
import shlex
import subprocess
import sys

CHECKS = os.path.dirname(os.path.abspath(__file__))
CLOCKS = ("clk_core", "clk_line")
READ_LOOP_STAGES = 7


# Sections of a session's output that it did not print
def missing_sections(lines, corner, mode, with_block, banks=0, core_period=None):
    expected = {}
    for side in ("setup", "hold"):
        expected["worst %s slack" % side] = r"%s %s worst %s slack -?[\d.]+ ns" % (corner, mode, side)
        for clock in CLOCKS:
            expected["%s %s slack" % (clock, side)] = \
                r"%s %s %s register to register %s slack -?[\d.]+ ns" % (corner, mode, clock, side)
    for clock in CLOCKS:
        expected["%s insertion delay and skew" % clock] = \
            r"%s %s %s: insertion delay -?[\d.]+ ns .* skew -?[\d.]+ ns" % (corner, mode, clock)
    if with_block and mode == "func":
        for stage in range(1, READ_LOOP_STAGES + 1):
            expected["read loop stage %d" % stage] = r"%d\s+\D.*\s[+-][\d.]+\s+[+-][\d.]+\s" % stage
    if core_period is not None and mode == "func":
        expected["clk_core period"] = r"%s %s clk_core period %.3f ns" % (corner, mode, core_period)
    if banks and mode == "func":
        prefix = r"%s %s clk_core " % (corner, mode)
        expected["allocation verdict"] = prefix + r"allocation: %d capture offsets, \d+ windows, skew" % banks
        if with_block:
            expected["partition windows"] = prefix + r"partition windows: starts"
            expected["top window"] = prefix + r"top window: \d+ clock pins"
            expected["packer against CRC"] = prefix + r"packer: \d+ registers"
            line_prefix = r"%s %s clk_line " % (corner, mode)
            expected["clk_line allocation verdict"] = line_prefix + r"allocation: 0 capture offsets, \d+ windows, skew"
            expected["clk_line partition windows"] = line_prefix + r"partition windows: starts"
            expected["clk_line top window"] = line_prefix + r"top window: \d+ clock pins"
    text = [line[len("flat_timing:"):].strip() for line in lines]
    absent = [name for name, pattern in expected.items() if not any(re.match(pattern, line) for line in text)]

    # Every bank's capture offset, each on a line of its own
    if banks and mode == "func":
        offsets = [line for line in text if re.match(r"%s %s clk_core capture offset .*: B_CLK at" % (corner, mode), line)]
        if len(offsets) != banks:
            absent.append("capture offset of each of %d banks (%d printed)" % (banks, len(offsets)))
    return absent


def main():
    parser = argparse.ArgumentParser(description="Time a level flat, with its blocks' netlists and parasitics")
    parser.add_argument("--runner", required=True, help="timing tool command, which takes the Tcl script last")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file; the top's first, then its block's")
    parser.add_argument("--spef", required=True, help="the top's parasitics, with {corner} in the name")
    parser.add_argument("--block", default="", help="module of the hardened block")
    parser.add_argument("--block-spef", default="", help="the block's parasitics, with {corner} in the name")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode in place of constraints/TOP_MODE.sdc")
    parser.add_argument("--core-period", type=float, help="core period in ns that the functional constraints must give")
    parser.add_argument("--allocation", type=int, default=0, metavar="BANKS",
                        help="read the skew allocation of both clocks in the functional mode, over this many delay buffers")
    parser.add_argument("--read-stage-floor", type=float, metavar="NS",
                        help="least setup slack of the read loop's stage from delay buffer to capture, in the functional mode")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    constraints = {}
    for item in arguments.sdc:
        mode, _, path = item.partition("=")
        if mode not in arguments.modes or not path:
            parser.error("--sdc %s names no mode of %s and a file" % (item, " ".join(arguments.modes)))
        if not os.path.isfile(path):
            print("flat_timing: FAIL, no constraints %s for the %s mode" % (path, mode))
            sys.exit(1)
        constraints[mode] = path

    verdicts = []
    for corner in arguments.corners:
        for mode in arguments.modes:
            print("flat_timing: %s, %s corner, %s mode" % (arguments.top, corner, mode), flush=True)
            environment = dict(os.environ)
            environment.update({
                "FLAT_TOP": arguments.top,
                "FLAT_NETLISTS": " ".join(arguments.netlist),
                "FLAT_SPEF": arguments.spef.format(corner=corner),
                "FLAT_BLOCK": arguments.block,
                "FLAT_BLOCK_SPEF": arguments.block_spef.format(corner=corner),
                "FLAT_OUT": arguments.work,
                "CORNER": corner,
                "MODE": mode,
            })
            if mode in constraints:
                environment["FLAT_SDC"] = constraints[mode]
            if arguments.core_period is not None:
                environment["CORE_PERIOD"] = "%.2f" % arguments.core_period
                environment["FLAT_CORE_PERIOD"] = "%.3f" % arguments.core_period
            if arguments.allocation:
                environment["FLAT_ALLOCATION"] = "1"
            if arguments.read_stage_floor is not None:
                environment["FLAT_READ_STAGE_FLOOR"] = "%.3f" % arguments.read_stage_floor
            command = shlex.split(arguments.runner) + [os.path.join(CHECKS, "flat_timing.tcl")]
            log_path = os.path.join(arguments.work, "%s_%s.log" % (corner, mode))
            verdict = None
            printed = []
            with open(log_path, "w") as log:
                process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment)
                for line in process.stdout:
                    log.write(line)
                    if line.startswith("flat_timing:"):
                        printed.append(line)
                        sys.stdout.write("  " + line)
                        sys.stdout.flush()
                        if line.startswith("flat_timing: PASS") or line.startswith("flat_timing: FAIL"):
                            verdict = line.split()[1]
                    elif "ERROR" in line or line.startswith("Error"):
                        sys.stdout.write("  " + line)
                status = process.wait()

            # A PASS counts only with every figure of the session printed
            absent = missing_sections(printed, corner, mode, bool(arguments.block), arguments.allocation,
                                      arguments.core_period)
            if verdict == "PASS" and absent:
                print("  flat_timing: FAIL %s %s, the session printed no %s" % (corner, mode, ", no ".join(absent)))
                verdict = "FAIL"
            if verdict is None or status != 0:
                if verdict is None:
                    print("  flat_timing: FAIL %s %s, the session ended without a verdict (see %s)" % (corner, mode, log_path))
                verdict = "FAIL"
            verdicts.append((corner, mode, verdict))

    failed = ["%s %s" % (corner, mode) for corner, mode, verdict in verdicts if verdict != "PASS"]
    if failed:
        print("flat_timing: FAIL, %s: %s" % (arguments.top, ", ".join(failed)))
        sys.exit(1)
    print("flat_timing: PASS, %s: %d sessions" % (arguments.top, len(verdicts)))


if __name__ == "__main__":
    main()
