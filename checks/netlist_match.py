#!/usr/bin/env python3
# Output stream match of the sky130 reference and the IHP netlists

import argparse
import json
import os
import shlex
import subprocess
import sys

CHECKS = os.path.dirname(os.path.abspath(__file__))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FIELDS = ("out_valid", "out_ready", "out_data", "out_be", "out_sop", "out_eop", "host_ready")
CONTROL = ("out_valid", "out_ready", "out_be", "out_sop", "out_eop", "host_ready")


# Cell and memory models of each kit, functional and without timing
def kit_models(kit):
    if kit == "sky130":
        root = os.path.join(PDK_ROOT, "sky130A", "libs.ref")
        cells = os.path.join(root, "sky130_fd_sc_hd", "verilog")
        return ["+define+FUNCTIONAL", "+define+UNIT_DELAY=",
                "-v %s" % os.path.join(cells, "primitives.v"),
                "-v %s" % os.path.join(cells, "sky130_fd_sc_hd.v"),
                "-v %s" % os.path.join(root, "sky130_sram_macros", "verilog", "sky130_sram_2kbyte_1rw1r_32x512_8.v")]
    root = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
    cells = os.path.join(root, "sg13g2_stdcell", "verilog")
    memories = os.path.join(root, "sg13g2_sram", "verilog")
    return ["+define+FUNCTIONAL",
            "-v %s" % os.path.join(cells, "sg13g2_stdcell.v"),
            "-v %s" % os.path.join(cells, "sg13g2_udp.v"),
            "-v %s" % os.path.join(memories, "RM_IHPSG13_2P_1024x32_c2_bm_bist.v"),
            "-v %s" % os.path.join(memories, "RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
            "-v %s" % os.path.join(memories, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]


def simulate(kit, netlists, bench_files, arguments):
    work = arguments.work
    dump = os.path.join(work, "%s.dump" % kit)
    log_path = os.path.join(work, "%s.log" % kit)
    if os.path.exists(dump):
        os.remove(dump)

    # List the models, the netlists, the testbench and the stream dump
    lines = kit_models(kit) + [os.path.abspath(path) for path in netlists]
    lines += [os.path.abspath(path) for path in bench_files] + [os.path.join(CHECKS, "stream_dump.sv")]
    files = os.path.join(work, "%s.f" % kit)
    with open(files, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Run from the project's root, where the testbench finds its cases
    command = shlex.split(arguments.simulator) + [files] + shlex.split(arguments.plusargs) + ["+stream_dump=%s" % dump]
    print("netlist_match: simulating %s: %s" % (kit, ", ".join(netlists)), flush=True)
    bench_lines = []
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            text = line.rstrip("\n")
            if text.startswith(("BENCH", "FIGURE")) or "ERROR" in text:
                bench_lines.append(text)
                print("netlist_match: %s: %s" % (kit, text), flush=True)
        status = process.wait()
    verdicts = [line for line in bench_lines if line.startswith("BENCH")]
    if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in " ".join(verdicts):
        print("netlist_match: %s: the testbench did not end with its pass message (exit %d, see %s)" % (kit, status, log_path))
        return dump, False
    return dump, True


def read_dump(path):
    if not os.path.isfile(path):
        return None, "no dump %s" % path
    phase = None
    cycles = []
    ended = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "line_phase" and len(words) == 2:
                phase = words[1]
            elif words[0] == "not_functional":
                return None, "%s: scan_en or scan_mode is not 0 at cycle %s" % (path, words[1])
            elif words[0] == "end" and len(words) == 2:
                ended = int(words[1])
            elif len(words) == len(FIELDS) + 1 and ended is None:
                cycles.append(words[1:])
            else:
                return None, "%s line %d is not read: %s" % (path, number, line.strip())
    if phase is None:
        return None, "%s holds no line clock phase" % path
    if ended is None or ended != len(cycles):
        return None, "%s ends early, after %d cycles, without its end line" % (path, len(cycles))
    return {"phase": phase, "cycles": cycles}, None


def compare(first_path, second_path, names):
    problems = []
    dumps = []
    for path in (first_path, second_path):
        dump, error = read_dump(path)
        if error:
            problems.append(error)
        dumps.append(dump)
    if problems:
        return problems, 0

    # Check both dumps on their own first
    first, second = dumps
    for name, dump in zip(names, dumps):
        transfers = sum(1 for cycle in dump["cycles"] if cycle[0] == "1" and cycle[1] == "1")
        unknown = [index for index, cycle in enumerate(dump["cycles"])
                   if any(set(cycle[FIELDS.index(field)]) - set("01") for field in CONTROL)
                   or (cycle[0] == "1" and set(cycle[2].lower()) - set("0123456789abcdef"))]
        print("netlist_match: %s: %d cycles, %d output transfers, line clock phase %s ns" % (name, len(dump["cycles"]),
              transfers, dump["phase"]), flush=True)
        if transfers == 0:
            problems.append("%s: no output word was transferred" % name)
        if unknown:
            problems.append("%s: unknown output values in %d cycles, first cycle %d" % (name, len(unknown), unknown[0]))
    if first["phase"] != second["phase"]:
        problems.append("the runs started the line clock at different phases (%s and %s ns)" % (first["phase"], second["phase"]))

    # Compare cycle by cycle
    differing = 0
    shown = 0
    for index in range(min(len(first["cycles"]), len(second["cycles"]))):
        a = first["cycles"][index]
        b = second["cycles"][index]
        if a == b:
            continue
        differing += 1
        if shown < 5:
            fields = ", ".join("%s %s/%s" % (field, x, y) for field, x, y in zip(FIELDS, a, b) if x != y)
            print("netlist_match: cycle %d differs (%s/%s): %s" % (index, names[0], names[1], fields))
            shown += 1
    if differing:
        problems.append("%d cycles differ" % differing)
    if len(first["cycles"]) != len(second["cycles"]):
        problems.append("%s has %d cycles, %s %d" % (names[0], len(first["cycles"]), names[1], len(second["cycles"])))
    return problems, len(first["cycles"])


def main():
    parser = argparse.ArgumentParser(description="Run the workload on both kits' netlists and compare the output streams")
    parser.add_argument("--simulator", help="simulator command, which takes a file list and then the plusargs")
    parser.add_argument("--sky130", action="append", default=[], help="sky130 netlist; the top's first, then the partition's")
    parser.add_argument("--ihp", action="append", default=[], help="IHP netlist; the top's first, then the partition's")
    parser.add_argument("--plusargs", default="+test=workload +seed=1")
    parser.add_argument("--design", default="design.json", help="names the testbench files")
    parser.add_argument("--work", required=True)
    parser.add_argument("--compare", nargs=2, metavar=("SKY130_DUMP", "IHP_DUMP"), help="compare two dumps, and run nothing")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    names = ("sky130", "ihp")

    if arguments.compare:
        problems, cycles = compare(arguments.compare[0], arguments.compare[1], names)
    else:
        # Check the inputs before any run
        problems = []
        if not arguments.simulator:
            problems.append("no simulator command")
        for kit, netlists in (("sky130", arguments.sky130), ("ihp", arguments.ihp)):
            if not netlists:
                problems.append("no %s netlist" % kit)
            for path in netlists:
                if not os.path.isfile(path):
                    problems.append("no netlist %s" % path)
        try:
            with open(arguments.design) as handle:
                bench_files = json.load(handle)["bench"]["files"]
        except (OSError, KeyError, ValueError) as error:
            problems.append("no testbench files in %s (%s)" % (arguments.design, error))
        if problems:
            for problem in problems:
                print("netlist_match: %s" % problem)
            print("netlist_match: FAIL, the runs cannot start")
            sys.exit(1)

        # Run both netlists, then compare
        dumps = []
        for kit, netlists in (("sky130", arguments.sky130), ("ihp", arguments.ihp)):
            dump, passed = simulate(kit, netlists, bench_files, arguments)
            if not passed:
                problems.append("the %s run failed" % kit)
            dumps.append(dump)
        more, cycles = compare(dumps[0], dumps[1], names)
        problems += more

    for problem in problems:
        print("netlist_match: %s" % problem)
    if problems:
        print("netlist_match: FAIL, the output streams do not match")
        sys.exit(1)
    print("netlist_match: PASS, %d core cycles of out_valid, out_ready, out_data, out_be, out_sop, out_eop and "
          "host_ready alike" % cycles)


if __name__ == "__main__":
    main()
