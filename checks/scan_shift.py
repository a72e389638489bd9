#!/usr/bin/env python3
# Scan shift simulation of a routed netlist

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

CHECKS = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
MACROS = ("RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")


class ChainError(Exception):
    pass


def base(bit):
    return bit.split("[")[0]


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.nets = {}
        self.segments = {}
        self.clocks = {}

    def connectivity(self, name):
        if name not in self.nets:
            self.nets[name] = netlist.Connectivity(self.modules[name], self.modules, self.cells)
        return self.nets[name]

    # Find the scan inputs that a net reaches through buffers and inverters
    def terminals(self, nets, start):
        found = []
        stack = [(start, False)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in nets.loads.get(net, []):
                if instance == "port":
                    if base(pin) == "scan_out":
                        found.append(("port", pin, inverted))
                    continue
                master = nets.masters[instance]
                if master in self.modules:
                    if base(pin) == "scan_in":
                        found.append(("block", instance, pin, inverted))
                    continue
                cell = self.cells[master]
                if pin == cell.scan_in:
                    found.append(("flop", instance, pin, inverted))
                    continue
                follower = cell.follower()
                if follower and follower[0] == pin and follower[1] in nets.pins[instance]:
                    stack.append((nets.pins[instance][follower[1]], inverted ^ follower[2]))
        return found

    # Trace a clock pin's net back to a port, through buffers, inverters and clock gates
    def clock_port(self, module, net):
        key = (module, net)
        if key in self.clocks:
            return self.clocks[key]
        nets = self.connectivity(module)
        port = None
        for _ in range(64):
            driver = nets.driver.get(net)
            if driver is None:
                break
            instance, pin = driver
            if instance == "port":
                port = pin
                break
            cell = self.cells.get(nets.masters[instance])
            if cell is None:
                break
            follower = cell.follower()
            if follower and follower[1] == pin:
                net = nets.pins[instance][follower[0]]
            elif cell.gate_output == pin:
                net = nets.pins[instance][cell.gate_clock]
            else:
                break
        self.clocks[key] = port
        return port

    # Walk one chain from a net to a scan output port of the module
    def walk(self, module, start, label):
        nets = self.connectivity(module)
        net = start
        length = 0
        inverted = False
        flops = set()
        clocks = set()
        last = None
        while True:
            found = self.terminals(nets, net)
            if not found:
                raise ChainError("%s is cut after %d flops: net %s reaches no scan input and no scan output" % (label, length, net))
            if len(found) > 1:
                names = ", ".join("%s %s" % (item[0], item[1]) for item in found[:4])
                raise ChainError("%s forks after %d flops at net %s (%s)" % (label, length, net, names))
            kind = found[0][0]
            inverted ^= found[0][-1]
            if kind == "port":
                return {"length": length, "inverted": inverted, "end": found[0][1], "flops": flops, "clocks": clocks, "last": last}
            instance = found[0][1]
            if kind == "flop":
                if instance in flops:
                    raise ChainError("%s loops back to %s" % (label, instance))
                flops.add(instance)
                last = instance
                length += 1
                cell = self.cells[nets.masters[instance]]
                clocks.add(self.clock_port(module, nets.pins[instance][cell.clock_pin]))
                net = nets.pins[instance].get(cell.scan_out)
                if net is None:
                    raise ChainError("%s stops at %s, whose scan output is unconnected" % (label, instance))
                continue
            master = nets.masters[instance]
            segment = self.segment(master, found[0][2])
            length += segment["length"]
            inverted ^= segment["inverted"]
            flops.update("%s/%s" % (instance, flop) for flop in segment["flops"])
            if segment["last"]:
                last = "%s/%s" % (instance, segment["last"])
            for clock in segment["clocks"]:
                clocks.add(self.clock_port(module, nets.pins[instance][clock]) if clock else None)
            net = nets.pins[instance].get(segment["end"])
            if net is None:
                raise ChainError("%s leaves %s at %s, which is unconnected" % (label, instance, segment["end"]))

    def segment(self, module, port):
        key = (module, port)
        if key not in self.segments:
            nets = self.connectivity(module)
            self.segments[key] = self.walk(module, nets.find(port), "%s %s" % (module, port))
        return self.segments[key]

    # Count scan and plain flops below a module
    def flop_count(self, module):
        scan = plain = 0
        for master, _, _ in self.modules[module].instances:
            if master in self.modules:
                inner = self.flop_count(master)
                scan += inner[0]
                plain += inner[1]
            elif master in self.cells and self.cells[master].flop:
                if self.cells[master].scan_in:
                    scan += 1
                else:
                    plain += 1
        return scan, plain


def write_setup(work, top, chains, cycles, module):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    ports = ", ".join(str(chain["index"]) for chain in chains)
    inverted = ", ".join("1'b%d" % chain["inverted"] for chain in chains)
    width = len(module.bits("scan_in"))
    with open(os.path.join(work, "scan_chains.svh"), "w") as handle:
        handle.write("localparam int CHAINS = %d;\n" % len(chains))
        handle.write("localparam int WIDTH = %d;\n" % width)
        handle.write("localparam int CYCLES = %d;\n" % cycles)
        handle.write("localparam int LENGTH [CHAINS] = '{%s};\n" % lengths)
        handle.write("localparam int PORT [CHAINS] = '{%s};\n" % ports)
        handle.write("localparam bit INVERTED [CHAINS] = '{%s};\n" % inverted)

    # Hold the resets inactive and the test controls in shift mode, and every other input low
    fixed = {"clk_core": "clk", "clk_line": "clk", "rst_core_n": "1'b1", "rst_line_n": "1'b1",
             "scan_en": "1'b1", "scan_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for port in module.ports:
        if port in fixed:
            connections.append(".%s(%s)" % (port, fixed[port]))
        elif module.directions.get(port) == "input":
            connections.append(".%s('0)" % port)
        else:
            connections.append(".%s()" % port)
    with open(os.path.join(work, "scan_dut.svh"), "w") as handle:
        handle.write("%s dut (\n  %s\n);\n" % (top, ",\n  ".join(connections)))


def cell_models(work, liberty):
    models = os.path.join(work, "cells.v")
    command = ["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (liberty, models)]
    subprocess.run(command, check=True)
    return models


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file; the top's first, then its blocks'")
    parser.add_argument("--work", required=True)
    parser.add_argument("--expect", action="append", default=[], help="CHAIN=LENGTH, an expected length in place of the traced one")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--liberty", default=os.path.join(PLATFORM, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"))
    arguments = parser.parse_args()

    for path in arguments.netlist:
        if not os.path.isfile(path):
            netlist.fail("scan_shift: FAIL, no netlist %s" % path)
    os.makedirs(arguments.work, exist_ok=True)

    # Read the cells and the netlists
    print("scan_shift: reading %s" % ", ".join(arguments.netlist), flush=True)
    libraries = [arguments.liberty] + [os.path.join(SRAM, "lib", "%s_typ_1p20V_25C.lib" % macro) for macro in MACROS]
    cells = netlist.read_liberty(libraries)
    modules = netlist.read_netlists(arguments.netlist)
    if arguments.top not in modules:
        netlist.fail("scan_shift: FAIL, no module %s in the netlists" % arguments.top)
    design = Design(modules, cells)
    top = modules[arguments.top]

    # Trace each chain from its scan input port
    chains = []
    errors = []
    for bit in sorted(top.bits("scan_in"), key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1))):
        index = int(re.search(r"\[(\d+)\]", bit).group(1))
        try:
            chain = design.segment(arguments.top, bit)
        except ChainError as error:
            errors.append(str(error))
            continue
        except (KeyError, ValueError) as error:
            netlist.fail("scan_shift: FAIL, %s" % error)
        expected_end = "scan_out[%d]" % index
        if chain["end"] != expected_end:
            errors.append("chain %d ends at %s, not at %s" % (index, chain["end"], expected_end))
            continue
        clocks = sorted(str(clock) for clock in chain["clocks"])
        if not clocks:
            errors.append("chain %d holds no flop" % index)
            continue
        if len(clocks) != 1 or clocks[0] == "None":
            errors.append("chain %d is clocked from %s, not from one clock port" % (index, " and ".join(clocks)))
        chain["index"] = index
        chain["clock"] = clocks[0]
        chains.append(chain)
        print("scan_shift: chain %d has %d flops on %s%s, the last %s" % (index, chain["length"], clocks[0],
              ", inverting" if chain["inverted"] else "", chain["last"]), flush=True)

    # Every scan flop must sit on a chain
    scan, plain = design.flop_count(arguments.top)
    on_chains = sum(chain["length"] for chain in chains)
    print("scan_shift: %d scan flops, %d on chains, %d flops without scan" % (scan, on_chains, plain), flush=True)
    if not errors and on_chains != scan:
        errors.append("%d scan flops are on no chain" % (scan - on_chains))
    if plain:
        errors.append("%d flops have no scan input" % plain)
    for error in errors:
        print("scan_shift: %s" % error)
    if errors or not chains:
        netlist.fail("scan_shift: FAIL, %s: chain faults in the netlist: %d" % (arguments.top, len(errors)))
    total = on_chains

    # Take expected lengths from the command line where given
    for item in arguments.expect:
        index, length = (int(value) for value in item.split("="))
        for chain in chains:
            if chain["index"] == index:
                print("scan_shift: chain %d is expected to hold %d flops (traced %d)" % (index, length, chain["length"]))
                chain["length"] = length

    # Build the testbench with the kit's cell functions
    cycles = 2 * max(chain["length"] for chain in chains) + 16
    write_setup(arguments.work, arguments.top, chains, cycles, top)
    print("scan_shift: building the simulation in %s" % arguments.work, flush=True)
    models = cell_models(arguments.work, arguments.liberty)
    sources = [models, os.path.join(CHECKS, "cells", "sg13g2_slgcp_1.v")]
    for macro in MACROS:
        sources.append(os.path.join(SRAM, "verilog", "%s.v" % macro))
    sources.append(os.path.join(SRAM, "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    sources += arguments.netlist + [os.path.join(CHECKS, "scan_shift_tb.sv")]
    build = os.path.join(arguments.work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
               "-I" + arguments.work, "--Mdir", build, "-j", str(arguments.threads), "-o", "scan_shift"] + sources
    with open(os.path.join(arguments.work, "build.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        subprocess.run(["tail", "-20", os.path.join(arguments.work, "build.log")])
        netlist.fail("scan_shift: FAIL, the simulation did not build (see %s/build.log)" % arguments.work)

    # Shift from a random start state
    print("scan_shift: shifting %d cycles at 25 MHz" % cycles, flush=True)
    command = [os.path.join(build, "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+%d" % arguments.seed]
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = []
    for line in process.stdout:
        sys.stdout.write(line)
        sys.stdout.flush()
        lines.append(line.rstrip("\n"))
    status = process.wait()
    passed = status == 0 and "SCAN SHIFT PASS" in lines and "SCAN SHIFT FAIL" not in lines
    verdict = "PASS" if passed else "FAIL"
    print("scan_shift: %s, %s: %d chains, %d flops" % (verdict, arguments.top, len(chains), total))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
