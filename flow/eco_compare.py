#!/usr/bin/env python3
# Register comparison of two netlists, and the ECO plan

import argparse
import fnmatch
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import netlist  # noqa: E402

PATTERNS = 4096
HELD = {"scan_en": 0, "scan_mode": 0}
SCAN_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
              "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
PREFIX = "eco1_"


class CompareError(Exception):
    pass


def progress(message):
    print("eco_compare: %s" % message, flush=True)


def register_name(instance):
    # Synthesis appends the flop's kind to a register's name ($_DFFE_PN0P_), which an enable or a reset
    # added by the change alters, so registers pair by the name without it
    return re.sub(r"\$_[A-Z0-9]+_$", "", instance)


# Liberty functions, compiled to Python expressions over bit vectors
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def compile_function(text, inputs, cell):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CompareError("cell %s: function %r is not read" % (cell, text))
        position = match.end()
        name, constant, symbol = match.groups()
        if name:
            if name not in inputs:
                raise CompareError("cell %s: function %r names %s, which is no input" % (cell, text, name))
            tokens.append(("name", name))
        elif constant:
            tokens.append(("constant", constant))
        elif symbol and symbol.strip():
            if symbol not in "!'*&+|^()":
                raise CompareError("cell %s: function %r holds %r" % (cell, text, symbol))
            tokens.append(("symbol", symbol))
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else ("end", "")

    def take():
        token = peek()
        index[0] += 1
        return token

    def primary():
        kind, value = take()
        if kind == "symbol" and value == "!":
            result = "(MASK ^ %s)" % primary()
        elif kind == "symbol" and value == "(":
            result = expression()
            if take() != ("symbol", ")"):
                raise CompareError("cell %s: function %r has an open bracket" % (cell, text))
        elif kind == "name":
            result = "v[%r]" % value
        elif kind == "constant":
            result = "MASK" if value == "1" else "0"
        else:
            raise CompareError("cell %s: function %r breaks off at %r" % (cell, text, value))
        while peek() == ("symbol", "'"):
            take()
            result = "(MASK ^ %s)" % result
        return result

    def operand_follows():
        kind, value = peek()
        return kind in ("name", "constant") or (kind == "symbol" and value in "!(")

    # Liberty binds ^ before AND before OR; a mix of ^ with the others without brackets is refused
    def xor_term():
        result = primary()
        while peek() == ("symbol", "^"):
            take()
            result = "(%s ^ %s)" % (result, primary())
        return result

    def and_term():
        result = xor_term()
        while peek() in (("symbol", "*"), ("symbol", "&")) or operand_follows():
            if peek()[0] == "symbol" and peek()[1] in "*&":
                take()
            result = "(%s & %s)" % (result, xor_term())
        return result

    def expression():
        result = and_term()
        while peek() in (("symbol", "+"), ("symbol", "|")):
            take()
            result = "(%s | %s)" % (result, and_term())
        return result

    body = expression()
    if peek()[0] != "end":
        raise CompareError("cell %s: function %r has trailing %r" % (cell, text, peek()[1]))
    if "^" in text and re.search(r"[*&+|]", text) and not re.fullmatch(r"!?\(\w+\^\w+\)", text.replace(" ", "")):
        raise CompareError("cell %s: function %r mixes ^ with other operators" % (cell, text))
    return compile("lambda v, MASK: " + body, "<%s>" % cell, "eval")


# A cell's role: a gate with functions, or a source whose outputs are state (flops, clock gates, macros)
class CellModel:
    def __init__(self, cell):
        self.cell = cell
        self.inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
        self.outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
        self.functions = {}
        self.source = cell.sequential or cell.gate_output is not None
        if not self.source:
            for pin in self.outputs:
                text = cell.functions.get(pin)
                if text is None:
                    self.source = True
                    break
                self.functions[pin] = eval(compile_function(text, self.inputs, cell.name))
        if self.source:
            self.functions = {}

    def constant(self):
        return not self.source and not self.inputs and len(self.outputs) == 1


def random_value(key):
    return int.from_bytes(hashlib.shake_256(key.encode()).digest(PATTERNS // 8), "little")


class Design:
    def __init__(self, label, path, top, models, cells):
        self.label = label
        progress("reading %s netlist %s" % (label, path))
        modules = netlist.read_netlists([path])
        if top not in modules:
            raise CompareError("%s has no module %s" % (path, top))
        if len(modules) != 1:
            raise CompareError("%s holds %d modules; a flat netlist is expected" % (path, len(modules)))
        self.module = modules[top]
        for master, name, _ in self.module.instances:
            if master not in cells:
                raise CompareError("%s: instance %s is of %s, which no Liberty file holds" % (path, name, master))
            if master not in models:
                models[master] = CellModel(cells[master])
        self.models = models
        self.nets = netlist.Connectivity(self.module, {}, cells)
        self.masters = self.nets.masters
        self.values = {}
        self.structure = {}

        # Sources by key: ports, and each state cell's outputs by the register's name
        self.source_key = {}
        self.registers = {}
        for name, master in self.masters.items():
            model = models[master]
            if model.source:
                key = register_name(name)
                if key in self.registers:
                    raise CompareError("%s: registers %s and %s pair under one name" % (path, self.registers[key], name))
                self.registers[key] = name
        for net, driver in self.nets.driver.items():
            instance, pin = driver
            if instance == "port":
                self.source_key[net] = "port:%s" % pin
            elif models[self.masters[instance]].source:
                self.source_key[net] = "%s/%s" % (register_name(instance), pin)
        ports = len(self.module.port_bits("input")) + len(self.module.port_bits("output"))
        progress("%s: %d instances, %d registers and macros, %d port bits" % (label, len(self.masters), len(self.registers), ports))

    def sinks(self, scan_pins=False):
        result = {}
        for key, instance in self.registers.items():
            model = self.models[self.masters[instance]]
            connected = self.nets.pins[instance]
            for pin in model.inputs:
                if not scan_pins and pin in (model.cell.scan_in, model.cell.scan_enable):
                    continue
                bits = [bit for bit in connected if bit == pin or re.fullmatch(re.escape(pin) + r"\[\d+\]", bit)]
                if not bits:
                    raise CompareError("%s: %s/%s is not connected" % (self.label, instance, pin))
                for bit in bits:
                    result["%s/%s" % (key, bit)] = connected[bit]
        for bit in self.module.port_bits("output"):
            result["port:%s" % bit] = self.nets.find(bit)
        return result

    # Value of a net over the random patterns, evaluated without recursion
    def value(self, net):
        mask = (1 << PATTERNS) - 1
        stack = [net]
        opened = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = mask if current == "1'b1" else 0
                stack.pop()
                continue
            if current in self.source_key:
                key = self.source_key[current]
                port = key[5:] if key.startswith("port:") else None
                self.values[current] = (mask if HELD[port] else 0) if port in HELD else random_value(key) & mask
                stack.pop()
                continue
            driver = self.nets.driver.get(current)
            if driver is None:
                raise CompareError("%s: net %s has no driver" % (self.label, current))
            instance, pin = driver
            model = self.models[self.masters[instance]]
            inputs = {name: self.nets.pins[instance].get(name) for name in model.inputs}
            missing = [name for name, value in inputs.items() if value is None]
            if missing:
                raise CompareError("%s: %s has unconnected inputs %s" % (self.label, instance, ", ".join(missing)))
            pending = [value for value in inputs.values() if value not in self.values]
            if pending:
                if current in opened:
                    raise CompareError("%s: a combinational loop runs through %s" % (self.label, instance))
                opened.add(current)
                stack.extend(pending)
                continue
            self.values[current] = model.functions[pin]({name: self.values[value] for name, value in inputs.items()}, mask)
            opened.discard(current)
            stack.pop()
        return self.values[net]

    # Shape of a net's cone down to its sources, as an index shared by both designs
    def shape(self, net, table):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.structure:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1") or current in self.source_key:
                self.structure[current] = table.setdefault(("leaf", self.source_key.get(current, current)), len(table))
                stack.pop()
                continue
            instance, pin = self.nets.driver[current]
            master = self.masters[instance]
            model = self.models[master]
            inputs = [self.nets.pins[instance][name] for name in model.inputs]
            pending = [value for value in inputs if value not in self.structure]
            if pending:
                stack.extend(pending)
                continue
            shape = (master, pin) + tuple(self.structure[value] for value in inputs)
            self.structure[current] = table.setdefault(shape, len(table))
            stack.pop()
        return self.structure[net]

    # Combinational cone of nets, down to the sources, as BLIF with the sources' keys as inputs
    def blif(self, outputs, path, model_name):
        names = {}

        def name(net):
            if net not in names:
                names[net] = "n%d" % len(names)
            return names[net]

        inputs = set()
        lines = []
        done = set()
        stack = [net for _, net in outputs]
        while stack:
            net = stack.pop()
            if net in done:
                continue
            done.add(net)
            if net in ("1'b0", "1'b1"):
                lines.append(".names %s\n%s" % (name(net), "1" if net == "1'b1" else ""))
                continue
            if net in self.source_key:
                key = self.source_key[net]
                port = key[5:] if key.startswith("port:") else None
                if port in HELD:
                    lines.append(".names %s\n%s" % (name(net), "1" if HELD[port] else ""))
                else:
                    name(net)
                    inputs.add((key, net))
                continue
            instance, pin = self.nets.driver[net]
            model = self.models[self.masters[instance]]
            pins = model.inputs
            table = []
            for row in range(1 << len(pins)):
                values = {pinname: (row >> bit) & 1 for bit, pinname in enumerate(pins)}
                if model.functions[pin](values, 1) & 1:
                    table.append("".join(str(values[pinname]) for pinname in pins) + (" 1" if pins else "1"))
            sources = [self.nets.pins[instance][pinname] for pinname in pins]
            lines.append(".names %s %s\n%s" % (" ".join(name(source) for source in sources), name(net), "\n".join(table)))
            stack.extend(sources)
        return inputs, names, lines


def write_miter_pair(old, new, keys, old_sinks, new_sinks, folder):
    old_inputs, old_names, old_lines = old.blif([(key, old_sinks[key]) for key in keys], None, "old")
    new_inputs, new_names, new_lines = new.blif([(key, new_sinks[key]) for key in keys], None, "new")
    input_keys = sorted({key for key, _ in old_inputs} | {key for key, _ in new_inputs})
    paths = []
    for label, design, inputs, names, lines, sinks in (("old", old, old_inputs, old_names, old_lines, old_sinks),
                                                      ("new", new, new_inputs, new_names, new_lines, new_sinks)):
        by_key = {key: net for key, net in inputs}
        body = [".model %s" % label, ".inputs %s" % " ".join("i%d" % index for index in range(len(input_keys))),
                ".outputs %s" % " ".join("o%d" % index for index in range(len(keys)))]
        for index, key in enumerate(input_keys):
            if key in by_key:
                body.append(".names i%d %s\n1 1" % (index, names[by_key[key]]))
        body.extend(lines)
        for index, key in enumerate(keys):
            body.append(".names %s o%d\n1 1" % (names[sinks[key]], index))
        body.append(".end")
        path = os.path.join(folder, "%s.blif" % label)
        with open(path, "w") as handle:
            handle.write("\n".join(body) + "\n")
        paths.append(path)
    return paths


# Prove sinks equal whose patterns agree but whose cones differ in shape, halving a failing group
def prove(old, new, keys, old_sinks, new_sinks, abc):
    unequal = []
    with tempfile.TemporaryDirectory(prefix="eco_compare_") as folder:
        groups = [keys]
        while groups:
            group = groups.pop()
            old_path, new_path = write_miter_pair(old, new, group, old_sinks, new_sinks, folder)
            result = subprocess.run([abc, "-c", "cec %s %s" % (old_path, new_path)], capture_output=True, text=True, timeout=600)
            text = result.stdout + result.stderr
            if "Networks are equivalent" in text:
                continue
            if "Networks are NOT EQUIVALENT" not in text:
                raise CompareError("the equivalence proof of %d sinks was not decided:\n%s" % (len(group), text[-2000:]))
            if len(group) == 1:
                unequal.append(group[0])
            else:
                middle = len(group) // 2
                groups.extend([group[:middle], group[middle:]])
    return unequal


def compare(old, new, abc, ignore, label_old="old", label_new="new"):
    old_sinks = {key: net for key, net in old.sinks().items() if not any(fnmatch.fnmatchcase(key, pattern) for pattern in ignore)}
    new_sinks = {key: net for key, net in new.sinks().items() if not any(fnmatch.fnmatchcase(key, pattern) for pattern in ignore)}
    progress("%d sinks in the %s netlist, %d in the %s one" % (len(old_sinks), label_old, len(new_sinks), label_new))
    table = {}
    changed = []
    ambiguous = []
    for index, key in enumerate(sorted(set(old_sinks) & set(new_sinks))):
        if index and index % 2000 == 0:
            progress("compared %d sinks" % index)
        if old.value(old_sinks[key]) != new.value(new_sinks[key]):
            changed.append(key)
        elif old.shape(old_sinks[key], table) != new.shape(new_sinks[key], table):
            ambiguous.append(key)
    progress("%d sinks differ in the random patterns, %d agree with cones of another shape" % (len(changed), len(ambiguous)))
    if ambiguous:
        unequal = prove(old, new, ambiguous, old_sinks, new_sinks, abc)
        progress("proof: %d of %d differ" % (len(unequal), len(ambiguous)))
        changed.extend(unequal)
    gone = sorted(set(old.registers) - set(new.registers))
    added = sorted(set(new.registers) - set(old.registers))
    return sorted(changed), gone, added, old_sinks, new_sinks


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_./:\[\]$-]+", text) and "[" not in text and "$" not in text:
        return text
    return "{%s}" % text


# The plan: cones of the changed and new sinks copied from the new netlist, leaves on the routed database
class Plan:
    def __init__(self, new, routed, gone, added, reuse, no_reuse):
        self.new = new
        self.routed = routed
        self.reuse = reuse
        self.no_reuse = no_reuse
        self.reused = {}
        self.added = set(added)
        self.cells = []
        self.nets = []
        self.net_names = {}
        self.used_names = set(routed.masters) | set(routed.nets.driver) | set(routed.nets.loads)
        self.copied = {}
        self.connections = []
        self.flops = []
        self.removed = [routed.registers[key] for key in gone]
        self.ties = {}

    def fresh(self, base):
        name = PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", base).strip("_")
        candidate = name
        count = 1
        while candidate in self.used_names:
            candidate = "%s_%d" % (name, count)
            count += 1
        self.used_names.add(candidate)
        return candidate

    def new_net(self, base):
        name = self.fresh(base)
        self.nets.append(name)
        return ("net", name)

    # Reference to a new-netlist net in the routed database, copying its cone where it is logic
    def reference(self, net):
        if net in self.net_names:
            return self.net_names[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.net_names:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.net_names[current] = ("const", current[-1])
                stack.pop()
                continue
            key = self.new.source_key.get(current)
            if key is not None:
                stack.pop()
                if key.startswith("port:"):
                    self.net_names[current] = ("port", key[5:])
                    continue
                register, pin = key.rsplit("/", 1)
                if register in self.added:
                    self.net_names[current] = ("flop", self.new.registers[register], pin)
                elif register in self.routed.registers:
                    self.net_names[current] = ("pin", self.routed.registers[register], pin)
                else:
                    raise CompareError("source %s of the new netlist is not in the routed one" % key)
                continue
            instance, pin = self.new.nets.driver[current]
            model = self.new.models[self.new.masters[instance]]
            if model.constant():
                value = "1" if model.functions[pin]({}, 1) & 1 else "0"
                self.net_names[current] = ("const", value)
                stack.pop()
                continue
            # Logic that the routed database already holds is read from there, not copied
            existing = self.reuse.get(self.new.value(current))
            if existing is not None and current not in self.no_reuse:
                self.reused[current] = existing
                self.net_names[current] = ("pin",) + self.routed.nets.driver[existing]
                stack.pop()
                continue
            inputs = [self.new.nets.pins[instance][name] for name in model.inputs]
            pending = [value for value in inputs if value not in self.net_names]
            if pending:
                stack.extend(pending)
                continue
            output = self.new_net(current)
            self.net_names[current] = output
            pins = [(name, self.net_names[value]) for name, value in zip(model.inputs, inputs)]
            pins.append((pin, output))
            self.cells.append((self.fresh(instance), self.new.masters[instance], pins))
            stack.pop()
        return self.net_names[net]

    def write(self, path, rewires, reset_classes, clock_classes):
        def reference_text(reference):
            return "{%s}" % " ".join(tcl_word(part) for part in reference)

        with open(path, "w") as handle:
            handle.write("# ECO plan, written by flow/eco_compare.py\n")
            empty = not (self.cells or self.flops or rewires or self.removed)
            handle.write("set eco_empty %d\n" % empty)
            handle.write("set eco_nets {%s}\n" % " ".join(self.nets))
            handle.write("set eco_cells {\n")
            for name, master, pins in self.cells:
                handle.write("  {%s %s {%s}}\n" % (name, master, " ".join("%s %s" % (pin, reference_text(ref)) for pin, ref in pins)))
            handle.write("}\n")
            handle.write("set eco_flops {\n")
            for name, master, pins, reset, clock in self.flops:
                handle.write("  {%s %s {%s} %s %s}\n" % (tcl_word(name), master, " ".join("%s %s" % (pin, reference_text(ref)) for pin, ref in pins), reset, clock))
            handle.write("}\n")
            handle.write("set eco_rewires {\n")
            for target, pin, reference in rewires:
                handle.write("  {%s %s %s}\n" % (reference_text(target), pin, reference_text(reference)))
            handle.write("}\n")
            handle.write("set eco_removed {%s}\n" % " ".join(tcl_word(name) for name in self.removed))
            handle.write("set eco_reset_classes {\n")
            for index, flops in enumerate(reset_classes):
                handle.write("  %d {%s}\n" % (index, " ".join(tcl_word(name) for name in flops)))
            handle.write("}\n")
            handle.write("set eco_clock_classes {\n")
            for index, (port, flops) in enumerate(clock_classes):
                handle.write("  %d {%s {%s}}\n" % (index, port, " ".join(tcl_word(name) for name in flops)))
            handle.write("}\n")


# Source behind a clock net, through buffers and inverters
def clock_source(design, net):
    for _ in range(64):
        key = design.source_key.get(net)
        if key is not None:
            return key
        driver = design.nets.driver.get(net)
        if driver is None:
            raise CompareError("%s: clock net %s has no driver" % (design.label, net))
        instance, _ = driver
        follower = design.models[design.masters[instance]].cell.follower()
        if follower is None:
            raise CompareError("%s: clock net %s is driven by %s, which is no buffer" % (design.label, net, instance))
        net = design.nets.pins[instance][follower[0]]
    raise CompareError("%s: clock net %s is deeper than 64 buffers" % (design.label, net))


# Clock port behind a source, through clock gates
def clock_port(design, key):
    for _ in range(16):
        if key.startswith("port:"):
            return key[5:]
        register = key.rsplit("/", 1)[0]
        instance = design.registers[register]
        cell = design.models[design.masters[instance]].cell
        if cell.gate_clock is None:
            raise CompareError("%s: clock source %s is no port and no clock gate" % (design.label, key))
        key = clock_source(design, design.nets.pins[instance][cell.gate_clock])
    raise CompareError("%s: clock source %s is behind too many gates" % (design.label, key))


# Nets of the routed database that a cone may read in place of a copy: logic outside the clock network
# and outside the reach of the scan controls, by its value over the patterns, a plain gate's net first
def reuse_table(routed):
    mask = (1 << PATTERNS) - 1
    held = {routed.nets.find(port) for port in HELD}
    scan_reach = set(held)
    frontier = list(held)
    while frontier:
        net = frontier.pop()
        for instance, pin in routed.nets.loads.get(net, []):
            if instance == "port":
                continue
            model = routed.models[routed.masters[instance]]
            if model.source:
                continue
            for output in model.outputs:
                reached = routed.nets.pins[instance].get(output)
                if reached is not None and reached not in scan_reach:
                    scan_reach.add(reached)
                    frontier.append(reached)
    clocks = {routed.value(net) for net, key in routed.source_key.items()
              if key in ("port:clk_core", "port:clk_line") or key.endswith("/GCLK")}
    table = {}
    for net, (instance, pin) in sorted(routed.nets.driver.items()):
        if instance == "port" or net in scan_reach:
            continue
        model = routed.models[routed.masters[instance]]
        if model.source or model.constant():
            continue
        value = routed.value(net)
        if value in (0, mask) or value in clocks:
            continue
        plain = model.cell.follower() is None
        if value not in table or (plain and table[value][1] is False):
            table[value] = (net, plain)
    return {value: net for value, (net, plain) in table.items()}


def make_plan(new, routed, changed, gone, added, abc):
    reuse = reuse_table(routed)
    progress("%d nets of the routed netlist may be read by the cones" % len(reuse))
    no_reuse = set()
    for attempt in range(8):
        plan, rewires, reset_list, clock_list = plan_once(new, routed, changed, gone, added, reuse, no_reuse)
        pairs = sorted(plan.reused.items())
        if not pairs:
            break
        keys = ["r%d" % index for index in range(len(pairs))]
        unequal = prove(routed, new, keys, {key: pair[1] for key, pair in zip(keys, pairs)},
                        {key: pair[0] for key, pair in zip(keys, pairs)}, abc)
        progress("plan %d: %d routed nets read in place of copies, %d of them not equal" % (attempt + 1, len(pairs), len(unequal)))
        if not unequal:
            break
        no_reuse.update(pairs[keys.index(key)][0] for key in unequal)
    else:
        raise CompareError("the plan still reads unequal routed nets after 8 attempts")
    return plan, rewires, reset_list, clock_list


def plan_once(new, routed, changed, gone, added, reuse, no_reuse):
    plan = Plan(new, routed, gone, added, reuse, no_reuse)
    rewires = []
    for key in changed:
        if key.startswith("port:"):
            rewires.append((("port", key[5:]), "port", plan.reference(new.nets.find(key[5:]))))
            continue
        target, pin = key.rsplit("/", 1)
        if target in plan.added:
            continue
        instance = routed.registers[target]
        cell = routed.models[routed.masters[instance]].cell
        if pin == cell.clock_pin or pin == cell.gate_clock:
            raise CompareError("the clock of %s changes, which the ECO leaves to the clock tree" % instance)
        net = new.nets.pins[new.registers[target]][pin]
        rewires.append((("pin", instance), pin, plan.reference(net)))

    # Classes of resets and clocks of the routed flops, to take a new flop's from its neighbours
    reset_classes = {}
    clock_classes = {}
    for key, instance in routed.registers.items():
        cell = routed.models[routed.masters[instance]].cell
        if not cell.flop or cell.scan_in is None:
            continue
        pins = routed.nets.pins[instance]
        if "RESET_B" in pins:
            reset_classes.setdefault(routed.value(pins["RESET_B"]), []).append(instance)
        source = clock_source(routed, pins[cell.clock_pin])
        if not re.search(r"u_stage[12]$", instance):
            clock_classes.setdefault(source, []).append(instance)
    reset_list = []
    clock_list = []
    for key in sorted(plan.added):
        instance = new.registers[key]
        master = new.masters[instance]
        cell = new.models[master].cell
        if master not in SCAN_TWINS:
            raise CompareError("new register %s is of %s, which has no scan twin in the flow" % (instance, master))
        pins = []
        for pin in new.models[master].inputs:
            if pin in ("RESET_B", cell.clock_pin):
                continue
            pins.append((pin, plan.reference(new.nets.pins[instance][pin])))
        for pin in new.models[master].outputs:
            net = new.nets.pins[instance].get(pin)
            if net is not None:
                reference = plan.new_net("%s_%s" % (register_name(instance), pin))
                plan.net_names[net] = reference
                pins.append((pin, reference))
        reset_net = new.nets.pins[instance]["RESET_B"]
        reset_value = new.value(reset_net)
        if reset_value in ((1 << PATTERNS) - 1, 0):
            pins.append(("RESET_B", plan.reference(reset_net)))
            reset = -1
        else:
            if reset_value not in reset_classes:
                raise CompareError("no routed flop shares the reset of new register %s" % instance)
            flops = reset_classes[reset_value]
            if flops not in reset_list:
                reset_list.append(flops)
            reset = reset_list.index(flops)
        source = clock_source(new, new.nets.pins[instance][cell.clock_pin])
        if source not in clock_classes:
            raise CompareError("no routed flop shares the clock %s of new register %s" % (source, instance))
        entry = (clock_port(new, source), clock_classes[source])
        if entry not in clock_list:
            clock_list.append(entry)
        plan.flops.append((instance, SCAN_TWINS[master], pins, reset, clock_list.index(entry)))
    # Output nets of new flops are known only now, so their loads in the cones are resolved again
    for index, (name, master, pins) in enumerate(plan.cells):
        plan.cells[index] = (name, master, [(pin, resolve(plan, ref)) for pin, ref in pins])
    for index, (name, master, pins, reset, clock) in enumerate(plan.flops):
        plan.flops[index] = (name, master, [(pin, resolve(plan, ref)) for pin, ref in pins], reset, clock)
    rewires = [(target, pin, resolve(plan, ref)) for target, pin, ref in rewires]
    return plan, rewires, reset_list, clock_list


def resolve(plan, reference):
    if reference[0] == "flop":
        instance, pin = reference[1], reference[2]
        net = plan.new.nets.pins[instance][pin]
        return plan.net_names[net]
    return reference


def main():
    parser = argparse.ArgumentParser(description="Compare two netlists register by register and write the ECO plan")
    parser.add_argument("--old", required=True, help="released synthesized netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--routed", help="routed netlist of the released database, for the plan")
    parser.add_argument("--plan", help="Tcl plan for the layout edit")
    parser.add_argument("--expect-equal", action="store_true", help="fail where any register or output differs")
    parser.add_argument("--ignore", nargs="*", default=[], help="sinks left out, as patterns (port:scan_out*)")
    parser.add_argument("--abc", default=shutil.which("yosys-abc") or "yosys-abc")
    arguments = parser.parse_args()

    try:
        for path in [arguments.old, arguments.new] + arguments.liberty + ([arguments.routed] if arguments.routed else []):
            if not os.path.isfile(path):
                raise CompareError("no file %s" % path)
        progress("reading %d Liberty files" % len(arguments.liberty))
        cells = netlist.read_liberty(arguments.liberty)
        if not cells:
            raise CompareError("no cells in %s" % ", ".join(arguments.liberty))
        models = {}
        old = Design("old", arguments.old, arguments.top, models, cells)
        new = Design("new", arguments.new, arguments.top, models, cells)
        changed, gone, added, old_sinks, new_sinks = compare(old, new, arguments.abc, arguments.ignore)
        ports_old = {key for key in old_sinks if key.startswith("port:")}
        ports_new = {key for key in new_sinks if key.startswith("port:")}
        if ports_old != ports_new:
            raise CompareError("the output ports differ: %s" % ", ".join(sorted(ports_old ^ ports_new)))

        registers = sorted({key.rsplit("/", 1)[0] for key in changed if not key.startswith("port:")} - set(added))
        lines = ["Compared %s with %s, %d random patterns and a proof where cones differ in shape" % (arguments.old, arguments.new, PATTERNS),
                 "Registers changed: %d" % len(registers),
                 "Registers new: %d" % len(added),
                 "Registers gone: %d" % len(gone),
                 "Outputs changed: %d" % len([key for key in changed if key.startswith("port:")]),
                 ""]
        for key in changed:
            if key.rsplit("/", 1)[0] not in added:
                lines.append("changed %s" % key)
        for key in added:
            lines.append("new %s" % new.registers[key])
        for key in gone:
            lines.append("gone %s" % old.registers[key])
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        for line in lines[1:5]:
            progress(line)

        if arguments.expect_equal and (changed or gone or added):
            raise CompareError("the netlists differ (see %s)" % arguments.report)
        if arguments.routed:
            routed = Design("routed", arguments.routed, arguments.top, models, cells)
            plan, rewires, reset_classes, clock_classes = make_plan(new, routed, changed, gone, added, arguments.abc)
            plan.write(arguments.plan, rewires, reset_classes, clock_classes)
            progress("plan: %d cells and %d flops to add, %d pins to rewire, %d registers to remove" %
                     (len(plan.cells), len(plan.flops), len(rewires), len(plan.removed)))
    except (CompareError, KeyError, ValueError, IndexError) as error:
        progress("FAIL, %s: %s" % (type(error).__name__, error))
        sys.exit(1)
    progress("done")


if __name__ == "__main__":
    main()
