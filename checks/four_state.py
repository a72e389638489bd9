#!/usr/bin/env python3
# Four-state reset simulation of the top's netlist

import argparse
import os
import shlex
import subprocess
import sys

CHECKS = os.path.dirname(os.path.abspath(__file__))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MACROS = ("RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")


def main():
    parser = argparse.ArgumentParser(description="Reset the top from an unknown state and watch its control outputs")
    parser.add_argument("--simulator", required=True, help="four-state simulator command, which takes a file list last")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file; the top's first, then its blocks'")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    for path in arguments.netlist:
        if not os.path.isfile(path):
            print("four_state: FAIL, no netlist %s" % path)
            sys.exit(1)
    os.makedirs(arguments.work, exist_ok=True)

    # List the kit's cell and memory models, the netlists and the testbench
    cells = os.path.join(PDK, "sg13g2_stdcell", "verilog")
    memories = os.path.join(PDK, "sg13g2_sram", "verilog")
    lines = ["-v %s" % os.path.join(cells, "sg13g2_stdcell.v"), "-v %s" % os.path.join(cells, "sg13g2_udp.v")]
    lines.append("+define+FUNCTIONAL")
    for macro in MACROS:
        lines.append("-v %s" % os.path.join(memories, "%s.v" % macro))
    lines.append("-v %s" % os.path.join(memories, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    lines += [os.path.abspath(path) for path in arguments.netlist]
    lines.append(os.path.join(CHECKS, "four_state_tb.sv"))
    files = os.path.join(arguments.work, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Run and pass the testbench's lines through as they come
    print("four_state: simulating %s" % ", ".join(arguments.netlist), flush=True)
    command = shlex.split(arguments.simulator) + [files]
    output = []
    with open(os.path.join(arguments.work, "run.log"), "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            output.append(line.rstrip("\n"))
            if "warning" not in line:
                sys.stdout.write(line)
                sys.stdout.flush()
        status = process.wait()

    passed = status == 0 and "FOUR STATE PASS" in output and "FOUR STATE FAIL" not in output
    if passed:
        print("four_state: PASS, every control output known after reset")
    elif "FOUR STATE FAIL" in output:
        print("four_state: FAIL, see %s/run.log" % arguments.work)
    else:
        print("four_state: FAIL, the simulation did not run to its end (exit %d, see %s/run.log)" % (status, arguments.work))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
