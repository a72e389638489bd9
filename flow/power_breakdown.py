#!/usr/bin/env python3
# Power breakdown by unit and cell class

import argparse
import json
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

TOOL = "power_breakdown"
SOURCE = ""

# Units by instance path, first match wins. A vcat_sync or event synchronizer inside
# any unit counts as a synchronizer, so those rows come first.
UNITS = {
    "vcat_au4": [
        ("synchronizers", [r"g_member\[\d+\]\.g_event\[\d+\]\.g_sync\.u_event_sync\.",
                           r".*\.u_\w*sync\.g_bit\[\d+\]\.u_stage[12]$"]),
        ("line input", [r"u_line_input\."]),
        ("H4 capture", [r"g_member\[\d+\]\.u_h4_capture\."]),
        ("LCAS check", [r"g_member\[\d+\]\.u_lcas_check\."]),
        ("write packer and buffer write", [r"u_write_packer\.", r"u_buffer_write\."]),
        ("delay buffers", [r"u_dbuf_\d\."]),
        ("bank reads and read capture", [r"u_bank_read\."]),
        ("count crossings", [r"g_member\[\d+\]\.u_(count_tx|write_count_rx|read_count_rx)\.",
                             r"count_settle\[\d+\]"]),
        ("arming", [r"g_member\[\d+\]\.u_arm_(control|receive)\."]),
        ("member counters", [r"u_member_counters\."]),
        ("member status", [r"u_member_status\."]),
        ("record and config paths", [r"u_record_(build|tx|rx)\.", r"u_config_(tx|rx)\."]),
        ("register slave", [r"u_reg_slave\."]),
        ("reset status", [r"u_(line|core)_reset_status\."]),
    ],
    "vcat_rx": [
        ("partitions", [r"u_au4_\d$", r"u_au4_\d_\d+$"]),
        ("member table", [r"u_read_path\.u_member_table\."]),
        ("order builder", [r"u_read_path\.u_read_scheduler\.u_order_builder\."]),
        ("read scheduler", [r"u_read_path\.u_read_scheduler\."]),
        ("return crossbar and return queue", [r"u_read_path\.u_return_crossbar\.",
                                              r"u_return_queue\."]),
        ("reinterleaver", [r"u_read_path\.u_reinterleaver\."]),
        ("rest of the read path", [r"u_read_path\."]),
        ("delineator", [r"u_deframer\.u_delineator\."]),
        ("descrambler", [r"u_deframer\.u_descrambler\."]),
        ("header check", [r"u_deframer\.u_header_check\."]),
        ("payload and FCS check", [r"u_deframer\.u_payload\."]),
        ("packer", [r"u_deframer\.u_packer\."]),
        ("frame FIFO and its macros", [r"u_fifo\."]),
        ("host decoder", [r"u_decoder\."]),
        ("registers", [r"u_registers\."]),
        ("output arbiter and output queue", [r"u_arbiter\."]),
        ("line input registers", [r"u_line_port\.", r"u_line_reg_\d\."]),
        ("reset synchronizers", [r"u_rst_(core|line)_sync\.", r"u_rst_(core|line)_reg_\d\."]),
        ("register links", [r"g_link\[\d+\]\.u_reg_link\."]),
        ("credit", [r"u_credit\."]),
    ],
}

# Units of the level's ports, for logic that only a port drives or loads
PORTS = {
    "vcat_au4": [
        ("clock", [r"clk_(core|line)$"]),
        ("reset and scan distribution", [r"rst_(core|line)_n$", r"scan_(en|mode|in|out)(\[\d+\])?$"]),
        ("line input", [r"line_\w+", r"au_index\[\d+\]$"]),
        ("bank reads and read capture", [r"rd_(req|rsp)_\w+"]),
        ("register slave", [r"reg_(req|rsp)_\w+"]),
        ("count crossings", [r"rec_wcount\[\d+\]$"]),
        ("arming", [r"rec_armed\[\d+\]$"]),
        ("record and config paths", [r"rec_\w+"]),
    ],
    "vcat_rx": [
        ("clock", [r"clk_(core|line)$"]),
        ("reset and scan distribution", [r"rst_(core|line)_n$", r"scan_(en|mode|in|out)(\[\d+\])?$"]),
        ("line input registers", [r"line_\w+"]),
        ("host decoder", [r"host_\w+"]),
        ("output arbiter and output queue", [r"out_\w+"]),
    ],
}

# Rows that no instance path names
CLOCK_ROW = "clock tree {}"
FILL_ROW = "fill and antenna cells"
DISTRIBUTION_ROW = "reset and scan distribution"

CLASSES = ["clock tree", "clock gates", "flip-flops", "other logic", "macros", "partitions", "fill"]
CLASS_TITLES = {
    "clock tree": "clock-tree buffers and inverters",
    "clock gates": "clock gates",
    "flip-flops": "flip-flops",
    "other logic": "other logic",
    "macros": "macros",
    "partitions": "partitions",
    "fill": "fill and antenna cells",
}

# Sink pins that carry resets or scan control to every unit
DISTRIBUTION_PINS = re.compile(r"(RESET_B|SET_B|SCE|rst_\w+|scan_en|scan_mode)$")


class Fault(Exception):
    pass


def say(text):
    print(f"{TOOL}: {text}", flush=True)


def parse_float(text, where):
    try:
        return float(text)
    except ValueError:
        raise Fault(f"{where}: not a number: {text!r}") from None


# inputs

def read_instances(path):
    lines = Path(path).read_text().splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise Fault(f"{path}:1: unexpected header")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Fault(f"{path}:{number}: {len(fields)} fields, expected 6: {line[:80]!r}")
        name, cell = fields[0], fields[1]
        values = [parse_float(field, f"{path}:{number}") for field in fields[2:]]
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
            raise Fault(f"{path}:{number}: internal + switching + leakage is not the total")
        if name in table:
            raise Fault(f"{path}:{number}: instance {name} twice")
        table[name] = (cell, *values)
    if not table:
        raise Fault(f"{path}: no instances")
    return table


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    pins = {}
    ports = {}
    trailer = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if trailer or line.startswith("foreach "):
            trailer.append(line)
            continue
        match = pattern.match(line)
        if not match:
            raise Fault(f"{path}:{number}: cannot parse {line[:80]!r}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        value = (parse_float(match.group(2), f"{path}:{number}"),
                 parse_float(match.group(3), f"{path}:{number}"))
        if "." in name:
            instance, pin = name.rsplit(".", 1)
            pins[(instance, pin)] = value
        else:
            ports[name] = value

    # The file ends in the loop that applies the values. Accept it only whole.
    text = "\n".join(trailer)
    if trailer and (text.count("{") != text.count("}") or "set_power_pin_activity" not in text):
        raise Fault(f"{path}: unexpected text after the activity values")
    if not pins:
        raise Fault(f"{path}: no pin activity")
    return pins, ports


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[(){};:,]|[^\s(){};:,"]+')


def read_liberty(path, cells):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    stack = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if not stack:
                raise Fault(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        if token in (";", "\n"):
            index += 1
            continue
        name = token
        # A simple attribute ends at its semicolon or, without one, at the end of its line.
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "\n"):
                end += 1
            value = " ".join(tokens[index + 2:end]).strip('"')
            record_attribute(stack, name, value)
            index = end + 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            argument = "".join(tokens[index + 2:end]).strip('"')
            after = end + 1
            while after < len(tokens) and tokens[after] == "\n":
                after += 1
            if after < len(tokens) and tokens[after] == "{":
                stack.append(open_group(stack, name, argument, cells))
                index = after + 1
            else:
                index = end + 1
            continue
        raise Fault(f"{path}: cannot parse near {' '.join(tokens[index:index + 6])!r}")
    if stack:
        raise Fault(f"{path}: unbalanced braces")


def open_group(stack, kind, name, cells):
    group = {}
    parent_cell = next((item["cell"] for item in reversed(stack) if "cell" in item), None)
    if kind == "cell" and len(stack) == 1:
        cell = {"pins": {}, "ff": False, "latch": False, "gate": False, "macro": False}
        cells[name] = cell
        group["cell"] = cell
    elif parent_cell is not None and kind in ("pin", "bus", "bundle"):
        base = re.sub(r"\[.*\]$", "", name)
        pin = parent_cell["pins"].setdefault(base, {"direction": None, "clock": False, "function": None})
        # Pins inside a bus inherit its direction.
        owner = next((item["pin"] for item in reversed(stack) if "pin" in item), None)
        if owner is not None and owner is not pin and owner["direction"]:
            pin["direction"] = owner["direction"]
        group["pin"] = pin
    elif parent_cell is not None and kind in ("ff", "latch", "memory"):
        parent_cell["macro" if kind == "memory" else kind] = True
    return group


def record_attribute(stack, name, value):
    if not stack:
        return
    group = stack[-1]
    if "pin" in group:
        pin = group["pin"]
        if name == "direction":
            pin["direction"] = value
        elif name == "clock":
            pin["clock"] = value == "true"
        elif name == "function":
            pin["function"] = value
    elif "cell" in group:
        if name == "clock_gating_integrated_cell":
            group["cell"]["gate"] = True
        elif name == "is_macro_cell" and value == "true":
            group["cell"]["macro"] = True


VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)//.*$", "", text)
    tokens = VERILOG_TOKEN.findall(text)
    module = None
    ports = {}
    instances = {}
    statement = []
    for token in tokens:
        if token == "endmodule" and not statement:
            continue
        statement.append(token)
        if token != ";":
            continue
        words, statement = statement[:-1], []
        head = words[0]
        if head == "module":
            if module is not None:
                raise Fault(f"{path}: more than one module")
            module = words[1]
        elif head in ("input", "output", "inout"):
            for name in declared_names(words[1:]):
                ports[name] = head
        elif head == "wire":
            continue
        elif head == "assign":
            # The router's netlists have none, and a net with two names would split the graph.
            raise Fault(f"{path}: assign statements are not handled: {' '.join(words)}")
        else:
            cell, name = head, plain(words[1])
            if words[2] != "(" or words[-1] != ")":
                raise Fault(f"{path}: cannot parse instance {name}")
            instances[name] = (cell, connections(words[3:-1], path, name))
    if module is None:
        raise Fault(f"{path}: no module")
    return module, ports, instances


def plain(word):
    return word[1:] if word.startswith("\\") else word


def declared_names(words):
    width = None
    if words and words[0] == "[":
        close = words.index("]")
        high, low = int(words[1]), int(words[3])
        width = (high, low)
        words = words[close + 1:]
    names = []
    for word in words:
        if word == ",":
            continue
        name = plain(word)
        if width:
            step = 1 if width[0] <= width[1] else -1
            names += [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)]
        else:
            names.append(name)
    return names


def net_list(words, path):
    if not words:
        return []
    if words[0] == "{":
        if words[-1] != "}":
            raise Fault(f"{path}: cannot parse {' '.join(words)}")
        items, current = [], []
        for word in words[1:-1]:
            if word == ",":
                items.append(current)
                current = []
            else:
                current.append(word)
        items.append(current)
        nets = []
        for item in items:
            nets += net_list(item, path)
        return nets
    if re.match(r"\d+'", words[0]):
        if len(words) != 1:
            raise Fault(f"{path}: cannot parse {' '.join(words)}")
        return [None]
    name = plain(words[0])
    if len(words) == 1:
        return [name]
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return [f"{name}[{words[2]}]"]
    raise Fault(f"{path}: cannot parse net {' '.join(words)}")


def connections(words, path, instance):
    pins = {}
    index = 0
    while index < len(words):
        if words[index] == ",":
            index += 1
            continue
        if words[index] != "." or words[index + 2] != "(":
            raise Fault(f"{path}: instance {instance}: cannot parse connection")
        pin = plain(words[index + 1])
        depth, end = 0, index + 2
        while True:
            if end >= len(words):
                raise Fault(f"{path}: instance {instance}: unbalanced parentheses")
            if words[end] == "(":
                depth += 1
            elif words[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        nets = net_list(words[index + 3:end], path)
        if len(nets) == 1 and words[index + 3] != "{":
            pins[pin] = nets[0]
        else:
            for bit, net in enumerate(reversed(nets)):
                pins[f"{pin}[{bit}]"] = net
        index = end + 1
    return pins


def liberty_paths(instances_path):
    script = Path(instances_path).parent / "power.tcl"
    if not script.exists():
        raise Fault(f"no --liberty given and no {script} to take the libraries from")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script.read_text(), re.M)
    if not match:
        raise Fault(f"{script}: no library list")
    paths = []
    for item in re.findall(r'"([^"]+)"', match.group(1)):
        path = Path(item)
        # The run may have moved. Its own libraries are then found beside the script.
        if not path.exists() and (script.parent / path.name).exists():
            path = script.parent / path.name
        if not path.exists():
            raise Fault(f"{script}: library {item} not found")
        paths.append(path)
    return paths


# design

class Design:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in ports.items():
            if direction == "input":
                self.driver[name] = (None, name)
            else:
                self.loads[name].append((None, name))
        for name, (cell, pins) in instances.items():
            info = cells.get(cell)
            if info is None:
                raise Fault(f"cell {cell} of {name} is in no Liberty file")
            for pin, net in pins.items():
                if net is None:
                    continue
                base = re.sub(r"\[\d+\]$", "", pin)
                pin_info = info["pins"].get(base)
                if pin_info is None or pin_info["direction"] is None:
                    raise Fault(f"pin {pin} of {cell} ({name}) is not in its Liberty cell")
                if pin_info["direction"] == "output":
                    if net in self.driver:
                        raise Fault(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def info(self, instance):
        return self.cells[self.instances[instance][0]]

    def connection(self, instance, pin):
        connections = self.instances[instance][1]
        if pin not in connections:
            raise Fault(f"{instance} ({self.instances[instance][0]}) has no pin {pin}")
        return connections[pin]

    def pin_info(self, instance, pin):
        return self.info(instance)["pins"][re.sub(r"\[\d+\]$", "", pin)]

    def outputs(self, instance):
        return [net for pin, net in self.instances[instance][1].items()
                if net is not None and self.pin_info(instance, pin)["direction"] == "output"]

    def inputs(self, instance):
        return [(pin, net) for pin, net in self.instances[instance][1].items()
                if net is not None and self.pin_info(instance, pin)["direction"] != "output"]

    def kind(self, instance):
        info = self.info(instance)
        if info["gate"]:
            return "gate"
        if info["ff"] or info["latch"]:
            return "flop"
        if info["macro"]:
            return "macro"
        if not any(pin["direction"] == "output" for pin in info["pins"].values()):
            return "fill"
        return "logic"

    def single_input(self, instance):
        """Input pin of a buffer or inverter, else None."""
        info = self.info(instance)
        inputs = [name for name, pin in info["pins"].items() if pin["direction"] == "input"]
        outputs = [pin for pin in info["pins"].values() if pin["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = (outputs[0]["function"] or "").replace(" ", "")
        if function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return inputs[0]
        return None


def match_units(names, table, what):
    compiled = [(unit, [re.compile(pattern) for pattern in patterns]) for unit, patterns in table]
    units = {}
    used = defaultdict(int)
    for name in names:
        for unit, patterns in compiled:
            if any(pattern.match(name) for pattern in patterns):
                units[name] = unit
                used[unit] += 1
                break
    for unit, patterns in table:
        if not used[unit]:
            raise Fault(f"{what} unit {unit!r} matches nothing")
    return units


# clock network

def trace_clocks(design):
    """Follow every clock pin back through buffers, inverters and clock gates to its port."""
    root_of = {}
    tree = {}
    sinks = []
    for name, (cell, pins) in design.instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            pin_info = design.pin_info(name, pin)
            if pin_info["clock"] and pin_info["direction"] == "input":
                sinks.append((name, pin, net))

    def walk(start):
        """Root port of a clock net and the nearest clock gate above it."""
        net = start
        segment = []
        resolved = []
        while True:
            if net in root_of:
                root, above = root_of[net]
                break
            source = design.driver.get(net)
            if source is None:
                raise Fault(f"clock net {net} has no driver")
            instance, pin = source
            if instance is None:
                root, above = pin, None
                break
            kind = design.kind(instance)
            if kind == "logic" and not design.inputs(instance):
                root, above = "constant", None
                break
            segment.append(net)
            if kind == "gate":
                resolved += [(item, instance) for item in segment]
                segment = []
                net = design.connection(instance, "CLK")
                continue
            single = design.single_input(instance)
            if kind == "logic" and single:
                tree[instance] = None
                net = design.instances[instance][1][single]
                continue
            raise Fault(f"clock net {net} is driven by {instance} ({design.instances[instance][0]}), "
                        "which is neither a buffer, an inverter nor a clock gate")
        for item, gate in resolved:
            root_of[item] = (root, gate)
        for item in segment:
            root_of[item] = (root, above)
        return root_of.get(start, (root, above))

    flops = {}
    for name, pin, net in sinks:
        root, gate = walk(net)
        flops[(name, pin)] = (root, gate)

    # A tree cell belongs below the nearest gate above it, else to its root's tree.
    for instance in tree:
        net = design.outputs(instance)[0]
        root, gate = root_of[net]
        tree[instance] = (root, gate)
    gates = {}
    for name in design.instances:
        if design.kind(name) == "gate":
            gates[name] = root_of[design.connection(name, "GCLK")]
    return flops, tree, gates


# unit of each instance

def assign_units(design, level, tree):
    names = list(design.instances)
    named = match_units(names, UNITS[level], level)
    port_units = match_units(list(design.ports), PORTS[level], f"{level} port")
    unit = {}
    how = defaultdict(list)

    for name in names:
        kind = design.kind(name)
        if kind == "fill":
            unit[name] = FILL_ROW
        elif name in tree:
            root, gate = tree[name]
            if gate is not None:
                unit[name] = named.get(gate)
                if unit[name] is None:
                    raise Fault(f"clock gate {gate} above {name} maps to no unit")
            else:
                unit[name] = CLOCK_ROW.format(root)
        elif name in named:
            unit[name] = named[name]
    for name in names:
        if name not in unit and design.kind(name) != "logic":
            raise Fault(f"{design.kind(name)} {name} ({design.instances[name][0]}) maps to no unit")

    # Logic without a unit in its name takes the units of the registers, macros and ports that
    # it feeds, or failing those of the ones that feed it.
    partitions = {name for name in names if design.kind(name) == "macro" and unit.get(name) == "partitions"}
    forward = {}
    state = {}

    def sink_units(net):
        data, distribution = defaultdict(int), defaultdict(int)
        for instance, pin in design.loads.get(net, []):
            if instance is None:
                target = port_units[pin]
                bucket = distribution if target == DISTRIBUTION_ROW else data
                bucket[target] += 1
            elif instance in partitions:
                continue
            elif instance in unit and instance not in forward:
                if DISTRIBUTION_PINS.search(pin):
                    distribution[unit[instance]] += 1
                else:
                    data[unit[instance]] += 1
            elif instance in forward:
                for target, count in forward[instance][0].items():
                    data[target] += count
                for target, count in forward[instance][1].items():
                    distribution[target] += count
        return data, distribution

    # Walk the logic from its loads back, in dependency order, without recursion.
    for start in names:
        if start in unit or start in forward:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if state.get(name) == "done":
                stack.pop()
                continue
            pending = []
            if state.get(name) != "open":
                state[name] = "open"
                for net in design.outputs(name):
                    for instance, _ in design.loads.get(net, []):
                        if instance is not None and instance not in unit and state.get(instance) != "done":
                            if state.get(instance) == "open":
                                raise Fault(f"combinational loop through {instance}")
                            pending.append(instance)
            if pending:
                stack.extend(pending)
                continue
            data, distribution = defaultdict(int), defaultdict(int)
            for net in design.outputs(name):
                part_data, part_distribution = sink_units(net)
                for target, count in part_data.items():
                    data[target] += count
                for target, count in part_distribution.items():
                    distribution[target] += count
            forward[name] = (data, distribution)
            state[name] = "done"
            stack.pop()

    backward = {}

    def source_units(name):
        if name in backward:
            return backward[name]
        order, stack, seen = [], [name], {name}
        while stack:
            current = stack.pop()
            order.append(current)
            for pin, net in design.inputs(current):
                source = design.driver.get(net)
                if source and source[0] is not None and source[0] not in unit \
                        and source[0] not in backward and source[0] not in seen:
                    seen.add(source[0])
                    stack.append(source[0])
        for current in reversed(order):
            found = set()
            for pin, net in design.inputs(current):
                source = design.driver.get(net)
                if source is None:
                    continue
                instance, port = source
                if instance is None:
                    found.add(port_units[port])
                elif instance in partitions:
                    continue
                elif instance in unit:
                    found.add(unit[instance])
                else:
                    found |= backward.get(instance, set())
            backward[current] = found
        return backward[name]

    for name, (data, distribution) in forward.items():
        if len(data) == 1:
            choice, rule = next(iter(data)), "one unit fed"
        elif not data and distribution:
            choice, rule = DISTRIBUTION_ROW, "reset or scan distribution"
        else:
            sources = source_units(name) - {"clock"}
            if not data:
                if len(sources) != 1:
                    raise Fault(f"{name} feeds nothing and is fed by {sorted(sources) or 'nothing'}")
                choice, rule = next(iter(sources)), "fed by one unit, feeds none"
            elif len(sources) == 1:
                choice, rule = next(iter(sources)), "feeds several units, fed by one"
            elif len(sources & set(data)) == 1:
                choice, rule = next(iter(sources & set(data))), "feeds several units, one of its sources"
            else:
                choice = max(sorted(data), key=lambda target: data[target])
                rule = "feeds several units, the one with most loads"
        unit[name] = choice
        how[rule].append(name)
    return unit, how


# sums and checks

def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
        figures = report["figures"]
        notes = report["checks"]["power"].get("notes", [])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Fault(f"{path}: no power figures ({error})") from None
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    for key in keys:
        if not isinstance(figures.get(key), (int, float)):
            raise Fault(f"{path}: figure {key} missing")
    result = {key: float(figures[key]) for key in keys}
    result["notes"] = notes
    result["path"] = path
    return result


def cell_class(design, name, tree, unit):
    kind = design.kind(name)
    if kind == "fill":
        return "fill"
    if name in tree:
        return "clock tree"
    if kind == "gate":
        return "clock gates"
    if kind == "flop":
        return "flip-flops"
    if kind == "macro":
        return "partitions" if unit[name] == "partitions" else "macros"
    return "other logic"


def partitions_power(arguments, report, classes):
    count = sum(1 for value in classes.values() if value == "partitions")
    if not count:
        if arguments.partition_report:
            raise Fault(f"{arguments.level} has no partitions, but --partition-report was given")
        return 0.0
    if not arguments.partition_report:
        raise Fault(f"{arguments.level} holds {count} partitions: give --partition-report")
    value = read_report(arguments.partition_report)["power_mw"]

    # Sign-off counts a hardened block at its own run's power and says so in a note.
    notes = [note for note in report["notes"] if "counts with the" in note]
    stated = [float(item) for note in notes for item in re.findall(r"counts with the ([\d.]+) mW", note)]
    if len(stated) != 1:
        raise Fault(f"{report['path']}: no note on the power that each partition counts with")
    if abs(stated[0] - value) > 0.0015 * max(value, 1e-9) + 5e-4:
        raise Fault(f"{report['path']} counts each partition at {stated[0]} mW, "
                    f"{arguments.partition_report} gives {value:.4f} mW")
    say(f"each of {count} partitions counts at {value:.4f} mW ({notes[0]})")
    return value


def unit_rows(power, unit, classes, partition_mw):
    rows = defaultdict(lambda: defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in power.items():
        row = rows[unit[name]]
        row[classes[name]] += total * 1e3
        row["total"] += total * 1e3
        row["internal"] += internal * 1e3
        row["switching"] += switching * 1e3
        row["leakage"] += leakage * 1e3
        if classes[name] == "flip-flops":
            row["flops"] += 1
        if classes[name] == "partitions":
            row["table"] += total * 1e3
            row["partitions"] += partition_mw
            row["total"] += partition_mw
            row["count"] += 1
    return rows


def check_total(level_mw, report, what):
    if abs(level_mw - report["power_mw"]) > 0.005 * report["power_mw"]:
        raise Fault(f"{what} add to {level_mw:.4f} mW, sign-off's power_mw is {report['power_mw']:.4f} mW "
                    f"({100 * (level_mw / report['power_mw'] - 1):+.2f} %, at most 0.5 % allowed)")


SIGNOFF_CLASSES = [
    ("clock_power_mw", ["clock tree", "clock gates"]),
    ("sequential_power_mw", ["flip-flops"]),
    ("combinational_power_mw", ["other logic", "fill"]),
    ("macro_power_mw", ["macros", "partitions"]),
]


def class_sums(power, classes, partition_mw):
    sums = defaultdict(lambda: defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in power.items():
        row = sums[classes[name]]
        row["count"] += 1
        row["internal"] += internal * 1e3
        row["switching"] += switching * 1e3
        row["leakage"] += leakage * 1e3
        row["total"] += total * 1e3
        if classes[name] == "partitions":
            row["total"] += partition_mw
    return sums


def check_classes(power, classes, report, partition_mw):
    sums = class_sums(power, classes, partition_mw)
    for key, members in SIGNOFF_CLASSES:
        ours = sum(sums[member]["total"] for member in members)
        if abs(ours - report[key]) > 0.005 * report["power_mw"]:
            raise Fault(f"{' + '.join(members)} give {ours:.4f} mW, sign-off's {key} is {report[key]:.4f} mW")


# flip-flops and clock gates

def activity(pins, instance, pin):
    value = pins.get((instance, pin))
    if value is None:
        raise Fault(f"no activity for pin {pin} of {instance}")
    return value


def flop_table(design, pins, clock_sinks, unit, frequency):
    flops = {}
    for (name, pin), (root, gate) in clock_sinks.items():
        if design.kind(name) != "flop":
            continue
        if root == "constant":
            raise Fault(f"flip-flop {name} has a constant clock")
        connections = design.instances[name][1]
        for needed in ("D", "Q"):
            if needed not in connections:
                raise Fault(f"flip-flop {name} has no pin {needed}")
        flops[name] = {
            "cell": design.instances[name][0],
            "root": root,
            "gate": gate,
            "unit": unit[name],
            "clock": activity(pins, name, pin)[0],
            "d": activity(pins, name, "D")[0] if connections["D"] else 0.0,
            "q": activity(pins, name, "Q")[0],
            "scan": activity(pins, name, "SCD")[0] if connections.get("SCD") else 0.0,
            "changes": activity(pins, name, "Q")[0] / frequency[root],
            "opens": activity(pins, name, pin)[0] / (2 * frequency[root]),
        }
    return flops


def reference_flops(flops, power):
    """Internal power of a flop clocked every cycle with still data, and of one with a stopped clock."""
    idle = defaultdict(list)
    stopped = defaultdict(list)
    for name, flop in flops.items():
        still = flop["d"] == 0 and flop["q"] == 0 and flop["scan"] == 0
        if not still:
            continue
        if flop["gate"] is None and flop["opens"] > 0.999:
            idle[(flop["cell"], flop["root"])].append(power[name][1] * 1e3)
        elif flop["gate"] is not None and flop["clock"] == 0:
            stopped[flop["cell"]].append(power[name][1] * 1e3)
    if not idle or not stopped:
        raise Fault("no flip-flops with still data to measure the clock pin's power from")
    for key, values in sorted(idle.items()):
        say(f"  {key[0]} on {key[1]}, data still: {statistics.mean(values) * 1e3:.3f} uW internal "
            f"({len(values)} flops)")
    for key, values in sorted(stopped.items()):
        say(f"  {key}, clock stopped: {statistics.mean(values) * 1e3:.4f} uW internal ({len(values)} flops)")
    return ({key: statistics.mean(values) for key, values in idle.items()},
            {key: statistics.mean(values) for key, values in stopped.items()})


def idle_power(idle, cell, root):
    """Clock pin's internal power in mW, falling back to the level's other cell of that clock."""
    if (cell, root) in idle:
        return idle[(cell, root)]
    others = [value for (other, clock), value in idle.items() if clock == root]
    if not others:
        raise Fault(f"no still flip-flop on {root} to measure the clock pin's power from")
    return min(others)


def gate_table(gates, flops, pins, unit, power):
    behind = defaultdict(list)
    for name, flop in flops.items():
        if flop["gate"]:
            behind[flop["gate"]].append(name)
    rows = []
    for name in gates:
        clock = activity(pins, name, "CLK")[0]
        opened = activity(pins, name, "GCLK")[0]
        rows.append({
            "name": name,
            "unit": unit[name],
            "root": gates[name][0],
            "flops": len(behind[name]),
            "enable": activity(pins, name, "GATE")[1],
            "opens": opened / clock if clock else 0.0,
            "power": power[name][4] * 1e3,
            "flop_power": sum(power[flop][4] for flop in behind[name]) * 1e3,
        })
    rows.sort(key=lambda row: (row["unit"], row["name"]))
    return rows


# candidates for finer gating

EXCLUDED = [
    (r".*\.u_stage[12]$", "synchronizer stage"),
    (r"u_rst_(core|line)_reg_\d\.", "reset register beside a partition"),
]


def register_name(name):
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"(\[\d+\])+$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


def register_copy(name):
    base = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", base)


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[()!*&+|^']|\S)")


def compile_function(text):
    """Evaluator of a Liberty function on a dict of pin values."""
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            left, right = node, exclusive()
            node = lambda values, left=left, right=right: left(values) or right(values)
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            left, right = node, both()
            node = lambda values, left=left, right=right: left(values) != right(values)
        return node

    def both():
        node = negation()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left, right = node, negation()
            node = lambda values, left=left, right=right: left(values) and right(values)
        return node

    def negation():
        if peek() == "!":
            take()
            inner = negation()
            return lambda values: not inner(values)
        node = primary()
        while peek() == "'":
            take()
            node = lambda values, inner=node: not inner(values)
        return node

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise Fault(f"cannot parse the Liberty function {text!r}")
            return node
        if token in ("0", "1"):
            return lambda values, constant=token == "1": constant
        if token is None or not re.fullmatch(r"[A-Za-z_]\w*", token):
            raise Fault(f"cannot parse the Liberty function {text!r}")
        return lambda values, name=token: values[name]

    node = either()
    if position != len(tokens):
        raise Fault(f"cannot parse the Liberty function {text!r}")
    return node


FUNCTIONS = {}


def cell_function(design, instance):
    cell = design.instances[instance][0]
    if cell not in FUNCTIONS:
        output = [pin for pin in design.info(instance)["pins"].values() if pin["direction"] == "output"]
        if len(output) != 1 or not output[0]["function"]:
            FUNCTIONS[cell] = None
        else:
            FUNCTIONS[cell] = compile_function(output[0]["function"])
    return FUNCTIONS[cell]


def path_to_own_q(design, name, levels=2):
    """Cells from the flop's own Q to its D, each with the pin it enters by, shortest first."""
    connections = design.instances[name][1]
    own = connections["Q"]
    queue = [(connections["D"], [], 0)]
    seen = set()
    while queue:
        net, path, depth = queue.pop(0)
        source = design.driver.get(net)
        if not source or source[0] is None or design.kind(source[0]) != "logic":
            continue
        cell = source[0]
        if cell in seen or len(path) > 8:
            continue
        seen.add(cell)
        step = depth + (0 if design.single_input(cell) else 1)
        if step > levels:
            continue
        for pin, inner in design.inputs(cell):
            if inner == own:
                return [(cell, pin)] + path
            queue.append((inner, [(cell, pin)] + path, step))
    return None


def hold_mux(design, name, pins):
    """Share of cycles in which the D logic passes the flop's own Q unchanged, and the cells it uses."""
    path = path_to_own_q(design, name)
    if path is None:
        return None
    sides = []
    for cell, entry in path:
        if cell_function(design, cell) is None:
            return None
        sides += [(cell, pin) for pin, _ in design.inputs(cell) if pin != entry]
    if len(sides) > 10:
        return None
    highs = [activity(pins, cell, pin)[1] for cell, pin in sides]

    # Sum the probability of every side-input state in which D equals Q, taking the inputs as independent.
    hold = 0.0
    holds_somewhere = False
    for state in range(1 << len(sides)):
        values = defaultdict(dict)
        chance = 1.0
        for index, (cell, pin) in enumerate(sides):
            bit = bool(state >> index & 1)
            values[cell][pin] = bit
            chance *= highs[index] if bit else 1 - highs[index]
        results = []
        for own in (False, True):
            value = own
            for cell, entry in path:
                value = cell_function(design, cell)({**values[cell], entry: value})
            results.append(value)
        if results == [False, True]:
            hold += chance
            holds_somewhere = True
    if not holds_somewhere:
        return None
    return {"enable": 1 - hold, "cells": [cell for cell, _ in path if single_load(design, cell)]}


def single_load(design, instance):
    outputs = design.outputs(instance)
    return len(outputs) == 1 and len(design.loads.get(outputs[0], [])) == 1


def candidates(design, flops, pins, power, idle, stopped, gate_rows):
    gate_cost = defaultdict(list)
    for row in gate_rows:
        gate_cost[row["root"]].append(row["power"])
    gate_cost = {root: statistics.mean(values) for root, values in gate_cost.items()}
    excluded = [(re.compile(pattern), reason) for pattern, reason in EXCLUDED]
    left_out = defaultdict(int)
    groups = defaultdict(list)
    for name, flop in flops.items():
        if flop["gate"] is not None:
            continue
        reason = next((why for pattern, why in excluded if pattern.match(name)), None)
        if reason is None and design.instances[name][1]["D"] is None:
            reason = "constant data"
        if reason:
            left_out[reason] += 1
            continue
        groups[register_name(name)].append(name)
    for reason, count in sorted(left_out.items()):
        say(f"  left out of the candidates: {count} flip-flops ({reason})")

    registers = []
    for register, bits in groups.items():
        # The register changes at least as often as its busiest bit.
        changes = max(flops[bit]["changes"] for bit in bits)
        if changes >= 0.5:
            continue
        root = flops[bits[0]]["root"]
        units = defaultdict(int)
        for bit in bits:
            units[flops[bit]["unit"]] += 1
        found = [hold_mux(design, bit, pins) for bit in bits]
        duties = [item["enable"] for item in found if item]
        mux_power = sum(power[cell][4] for item in found if item for cell in item["cells"]) * 1e3
        enable = min(max([changes] + ([statistics.mean(duties)] if duties else [])), 1.0)

        # Count each bit's clock pin in the cycles that the enable leaves off, the hold logic, and a
        # new clock gate for each copy of the register. The clock pin's energy follows the data state
        # in the Liberty tables and the still reference sits at 0, so the bit's own internal power caps it.
        saving = mux_power
        for bit in bits:
            cell = flops[bit]["cell"]
            clock_pin = min(idle_power(idle, cell, root), power[bit][1] * 1e3)
            saving += (1 - enable) * max(clock_pin - stopped.get(cell, 0.0), 0.0)
        copies = len({register_copy(bit) for bit in bits})
        saving -= copies * gate_cost.get(root, max(gate_cost.values()))
        registers.append({
            "name": register,
            "unit": max(units, key=units.get),
            "root": root,
            "bits": len(bits),
            "now": sum(power[bit][4] for bit in bits) * 1e3 + mux_power,
            "changes": changes,
            "enable": statistics.mean(duties) if duties else None,
            "mux_bits": len(duties),
            "saving": saving,
        })
    registers.sort(key=lambda row: -row["saving"])
    return registers


def clock_pin_share(flops, idle, power):
    rows = defaultdict(lambda: defaultdict(float))
    for name, flop in flops.items():
        row = rows[(flop["cell"], flop["root"])]
        if flop["gate"] is None:
            row["every"] += 1
            row["every_internal"] += power[name][1] * 1e3
        else:
            row["gated"] += 1
            row["gated_open"] += flop["opens"]
    result = []
    for (cell, root), row in sorted(rows.items()):
        pin = idle_power(idle, cell, root)
        result.append({
            "cell": cell,
            "root": root,
            "measured": (cell, root) in idle,
            "pin": pin,
            "every": int(row["every"]),
            "every_mw": row["every"] * pin,
            "every_internal": row["every_internal"],
            "gated": int(row["gated"]),
            "gated_mw": row["gated_open"] * pin,
        })
    return result


# tables

def literal(text):
    return f"``{text}``"


def write_table(path, title, header, rows):
    lines = [f".. Generated by flow/power_breakdown.py from {SOURCE}; do not edit.", "",
             f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {value}".rstrip())
    path.write_text("\n".join(lines) + "\n")
    say(f"wrote {path}")


def mw(value, digits=3):
    return f"{value + 0.0:.{digits}f}".replace(f"-0.{'0' * digits}", f"0.{'0' * digits}")


def uw(value):
    return mw(value * 1e3, 2)


def percent(value):
    return f"{100 * value:.1f} %"


def write_units(out, rows, level_mw):
    present = [name for name in CLASSES if name != "fill" and any(rows[row].get(name) for row in rows)]
    header = ["Unit"] + [CLASS_TITLES[name] for name in present] + ["Total", "Share", "Flip-flops"]
    table = []
    for name, row in sorted(rows.items(), key=lambda item: -item[1]["total"]):
        label = name
        if row.get("count"):
            label = (f"{name} ({int(row['count'])} x {row['partitions'] / row['count']:.3f} from their own run; "
                     f"{row['table']:.3f} in the instance table)")
        table.append([label] + [mw(row.get(column, 0.0)) for column in present]
                     + [mw(row["total"]), percent(row["total"] / level_mw), str(int(row.get("flops", 0)))])
    sums = [sum(row.get(column, 0.0) for row in rows.values()) for column in present]
    table.append(["total"] + [mw(value) for value in sums]
                 + [mw(level_mw), "100.0 %", str(int(sum(row.get("flops", 0) for row in rows.values())))])
    write_table(out / "units.rst", "Power by unit and cell class (mW)", header, table)


def write_classes(out, power, classes, report, partition_mw, level_mw):
    sums = class_sums(power, classes, partition_mw)
    header = ["Class", "Instances", "Internal", "Switching", "Leakage", "Total", "Share"]
    table = []
    for key, members in SIGNOFF_CLASSES:
        total = 0.0
        for name in members:
            if name not in sums:
                continue
            row = sums[name]
            total += row["total"]
            table.append([CLASS_TITLES[name], str(int(row["count"])), mw(row["internal"]), mw(row["switching"]),
                          mw(row["leakage"], 4), mw(row["total"]), percent(row["total"] / level_mw)])
        table.append([f"sign-off's {literal(key)}", "", "", "", "", mw(report[key]),
                      f"rows above: {mw(total)}"])
    table.append(["total", str(len(power)), mw(report["internal_power_mw"]), mw(report["switching_power_mw"]),
                  mw(report["leakage_power_mw"], 4), mw(level_mw), percent(level_mw / report["power_mw"])])
    table.append([f"sign-off's {literal('power_mw')}", "", "", "", "", mw(report["power_mw"]), ""])
    write_table(out / "classes.rst", "Power by cell class beside sign-off's classes (mW)", header, table)


def write_largest(out, power, unit):
    largest = sorted(power, key=lambda name: -power[name][4])[:20]
    header = ["Instance", "Cell", "Unit", "Internal (µW)", "Switching (µW)", "Total (µW)"]
    table = [[literal(name), literal(power[name][0]), unit[name], uw(power[name][1] * 1e3),
              uw(power[name][2] * 1e3), uw(power[name][4] * 1e3)] for name in largest]
    write_table(out / "largest.rst", "The 20 largest instances", header, table)


def write_gating_units(out, flops, gates, unit, power):
    rows = defaultdict(lambda: defaultdict(float))
    for name, flop in flops.items():
        row = rows[flop["unit"]]
        row["flops"] += 1
        key = "every" if flop["gate"] is None else "gated"
        row[key] += 1
        row[key + "_mw"] += power[name][4] * 1e3
    for name in gates:
        rows[unit[name]]["gates"] += 1
    header = ["Unit", "Flip-flops", "Behind a gate", "Every cycle", "Gated share", "Clock gates",
              "Gated flops (mW)", "Every-cycle flops (mW)"]
    table = []
    for name, row in sorted(rows.items(), key=lambda item: -item[1]["every_mw"]):
        if not row["flops"]:
            continue
        table.append([name, str(int(row["flops"])), str(int(row["gated"])), str(int(row["every"])),
                      percent(row["gated"] / row["flops"]), str(int(row["gates"])), mw(row["gated_mw"]),
                      mw(row["every_mw"])])
    total = {key: sum(row[key] for row in rows.values())
             for key in ("flops", "gated", "every", "gates", "gated_mw", "every_mw")}
    table.append(["total", str(int(total["flops"])), str(int(total["gated"])), str(int(total["every"])),
                  percent(total["gated"] / total["flops"]), str(int(total["gates"])), mw(total["gated_mw"]),
                  mw(total["every_mw"])])
    write_table(out / "gating_units.rst", "Clock gating by unit", header, table)


def write_gates(out, gate_rows):
    header = ["Clock gate", "Unit", "Clock", "Flip-flops behind", "GATE high", "Cycles open",
              "Gate (µW)", "Flops behind (µW)"]
    table = [[literal(row["name"]), row["unit"], row["root"], str(row["flops"]), percent(row["enable"]),
              percent(row["opens"]), uw(row["power"]), uw(row["flop_power"])] for row in gate_rows]
    write_table(out / "gates.rst", "Clock gates and their enables on the workload", header, table)


def write_candidates(out, registers):
    header = ["Register", "Unit", "Clock", "Bits", "Flops and hold logic (µW)", "Cycles it changes",
              "Enable duty", "Saving (µW)"]
    table = []
    for row in registers[:40]:
        enable = "none found"
        if row["enable"] is not None:
            enable = percent(row["enable"])
            if row["mux_bits"] < row["bits"]:
                enable += f" ({row['mux_bits']} of {row['bits']} bits)"
        table.append([literal(row["name"]), row["unit"], row["root"], str(row["bits"]), uw(row["now"]),
                      percent(row["changes"]), enable, uw(row["saving"])])

    # total the registers with and without hold logic apart, since only the first have an enable
    for label, group in (("with hold logic", [row for row in registers if row["enable"] is not None]),
                         ("without", [row for row in registers if row["enable"] is None]),
                         ("all", registers)):
        positive = [row for row in group if row["saving"] > 0]
        table.append([f"{label}: {len(group)} registers, {len(positive)} with a saving", "", "",
                      str(sum(row["bits"] for row in group)), uw(sum(row["now"] for row in group)), "", "",
                      uw(sum(row["saving"] for row in positive))])
    write_table(out / "candidates.rst", "Registers clocked every cycle that hold their value in most cycles",
                header, table)


def write_clock_pins(out, clock_pin):
    header = ["Cell", "Clock", "Clock pin, data still (µW)", "Every-cycle flops", "Their clock pins (mW)",
              "Their internal power (mW)", "Gated flops", "Their clock pins (mW)"]
    table = []
    for row in clock_pin:
        pin = uw(row["pin"]) + ("" if row["measured"] else " (other cell)")
        table.append([literal(row["cell"]), row["root"], pin, str(row["every"]), mw(row["every_mw"]),
                      mw(row["every_internal"]), str(row["gated"]), mw(row["gated_mw"])])
    table.append(["total", "", "", str(sum(row["every"] for row in clock_pin)),
                  mw(sum(row["every_mw"] for row in clock_pin)), mw(sum(row["every_internal"] for row in clock_pin)),
                  str(sum(row["gated"] for row in clock_pin)), mw(sum(row["gated_mw"] for row in clock_pin))])
    write_table(out / "clock_pins.rst", "Clock-pin power of the flip-flops (estimate)", header, table)


def summary(rows, classes, power, partition_mw, level_mw, flops, gate_rows, registers, clock_pin):
    say("largest units:")
    for name, row in sorted(rows.items(), key=lambda item: -item[1]["total"])[:5]:
        say(f"  {name:40s} {row['total']:8.3f} mW  {100 * row['total'] / level_mw:5.1f} %")
    say("classes:")
    sums = class_sums(power, classes, partition_mw)
    for name in [name for name in CLASSES if name in sums]:
        say(f"  {CLASS_TITLES[name]:40s} {sums[name]['total']:8.3f} mW  {100 * sums[name]['total'] / level_mw:5.1f} %")
    gated = sum(1 for flop in flops.values() if flop["gate"] is not None)
    say(f"flip-flops: {len(flops)}, {gated} behind {len(gate_rows)} clock gates, "
        f"{len(flops) - gated} clocked every cycle")
    every = sum(row["every_mw"] for row in clock_pin)
    measured = sum(row["every_internal"] for row in clock_pin)
    say(f"clock pins of the every-cycle flip-flops: {every:.3f} mW (estimate; "
        f"their whole internal power is {measured:.3f} mW)")
    say("best candidates:")
    for row in registers[:10]:
        say(f"  {row['name']:60s} {row['bits']:4d} bits  changes {100 * row['changes']:5.1f} %  "
            f"saves {row['saving'] * 1e3:7.1f} uW")
    for label, group in (("with hold logic", [row for row in registers if row["enable"] is not None]),
                         ("without hold logic", [row for row in registers if row["enable"] is None])):
        saving = sum(max(row["saving"], 0) for row in group)
        say(f"{len(group)} candidates {label} save {saving:.3f} mW (estimate)")


# main

def main():
    parser = argparse.ArgumentParser(description="Split sign-off's power of one level by unit and cell class.")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the same run")
    parser.add_argument("--partition-report", help="report.json of the partition's own power run (top only)")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: those of the run's power.tcl)")
    parser.add_argument("--out", required=True, help="folder for the tables")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except Fault as fault:
        print(f"{TOOL}: error: {fault}", file=sys.stderr, flush=True)
        return 1
    return 0


def run(arguments):
    global SOURCE
    SOURCE = arguments.instances
    power = read_instances(arguments.instances)
    total_mw = sum(row[4] for row in power.values()) * 1e3
    say(f"read {len(power)} instances from {arguments.instances} ({total_mw:.4f} mW)")
    pins, port_activity = read_activity(arguments.activity)
    say(f"read the activity of {len(pins)} pins and {len(port_activity)} ports")
    report = read_report(arguments.report)

    cells = {}
    for path in arguments.liberty or liberty_paths(arguments.instances):
        read_liberty(path, cells)
    say(f"read {len(cells)} Liberty cells")

    module, ports, instances = read_netlist(arguments.netlist)
    if module != arguments.level:
        raise Fault(f"{arguments.netlist} holds module {module}, not {arguments.level}")
    missing = set(power) - set(instances)
    extra = set(instances) - set(power)
    if missing or extra:
        sample = sorted(missing)[:3] + sorted(extra)[:3]
        raise Fault(f"netlist and instance table differ: {len(missing)} only in the table, "
                    f"{len(extra)} only in the netlist ({', '.join(sample)})")
    for name, row in power.items():
        if instances[name][0] != row[0]:
            raise Fault(f"{name} is {instances[name][0]} in the netlist and {row[0]} in the table")
    say(f"read {len(instances)} instances and {len(ports)} ports of {module}")
    design = Design(ports, instances, cells)

    # trace the clock network
    clock_sinks, tree, gates = trace_clocks(design)
    say(f"traced {len(clock_sinks)} clock pins through {len(tree)} tree cells and {len(gates)} clock gates")

    # map instances to units
    unit, how = assign_units(design, arguments.level, tree)
    for rule, names in sorted(how.items()):
        watts = sum(power[name][4] for name in names)
        say(f"  {len(names)} logic cells ({watts * 1e3:.4f} mW) by connection: {rule}")
    classes = {name: cell_class(design, name, tree, unit) for name in instances}

    # add the partitions at their own run's power
    partition_mw = partitions_power(arguments, report, classes)
    rows = unit_rows(power, unit, classes, partition_mw)
    level_mw = sum(row["total"] for row in rows.values())
    check_total(level_mw, report, "the unit rows")
    check_classes(power, classes, report, partition_mw)
    say(f"units add to {level_mw:.4f} mW against sign-off's {report['power_mw']:.4f} mW")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_units(out, rows, level_mw)
    write_classes(out, power, classes, report, partition_mw, level_mw)
    write_largest(out, power, unit)

    # measure each clock on the workload
    frequency = {}
    for root in sorted({root for root, _ in clock_sinks.values()} - {"constant"}):
        if root not in port_activity or not port_activity[root][0]:
            raise Fault(f"no activity for the clock port {root}")
        frequency[root] = port_activity[root][0] / 2
        say(f"clock {root}: {frequency[root] / 1e6:.2f} MHz on the workload")

    # find the gated flops and the registers that could be gated
    flops = flop_table(design, pins, clock_sinks, unit, frequency)
    idle, stopped = reference_flops(flops, power)
    write_gating_units(out, flops, gates, unit, power)
    gate_rows = gate_table(gates, flops, pins, unit, power)
    write_gates(out, gate_rows)
    registers = candidates(design, flops, pins, power, idle, stopped, gate_rows)
    write_candidates(out, registers)
    clock_pin = clock_pin_share(flops, idle, power)
    write_clock_pins(out, clock_pin)
    summary(rows, classes, power, partition_mw, level_mw, flops, gate_rows, registers, clock_pin)


if __name__ == "__main__":
    sys.exit(main())
