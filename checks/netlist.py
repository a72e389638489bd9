# Gate-level netlist and Liberty reader

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False
        self.flop = False
        self.clock_pin = None
        self.scan_in = None
        self.scan_out = None
        self.scan_enable = None
        self.gate_clock = None
        self.gate_output = None

    def direction(self, pin):
        return self.pins.get(pin)

    def follower(self):
        # Return (input, output, inverting) for a buffer or an inverter, else None
        inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if self.sequential or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        if function == inputs[0]:
            return inputs[0], outputs[0], False
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return inputs[0], outputs[0], True
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        depth = 0
        cell_depth = None
        groups = []
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r"(\w+)\s*\(([^{]*)\)\s*\{", stripped)
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"').strip()
                    groups.append((kind, name))
                    if kind == "cell":
                        cell = Cell(name)
                        cells[cell.name] = cell
                        cell_depth = len(groups)
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                        cell.flop = cell.flop or kind == "ff"
                    stripped = stripped[match.end():]
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if attribute and cell is not None and groups:
                    key, value = attribute.groups()
                    kind, name = groups[-1]
                    in_test = any(group[0] == "test_cell" for group in groups)
                    if kind == "pin" and not in_test:
                        if key == "direction":
                            cell.pins[name] = value.strip()
                        elif key == "function":
                            cell.functions[name] = value.strip()
                        elif key == "clock" and value.strip() == "true":
                            cell.clock_pin = name
                        elif key == "clock_gate_clock_pin":
                            cell.gate_clock = name
                        elif key == "clock_gate_out_pin":
                            cell.gate_output = name
                    elif kind == "pin" and in_test and key == "signal_type":
                        if value == "test_scan_in":
                            cell.scan_in = name
                        elif value == "test_scan_out":
                            cell.scan_out = name
                        elif value == "test_scan_enable":
                            cell.scan_enable = name
                    elif kind == "bus" and key == "direction":
                        cell.pins[name] = value.strip()
                for _ in range(stripped.count("{")):
                    groups.append(("", ""))
                for _ in range(stripped.count("}")):
                    if groups:
                        groups.pop()
                    if cell_depth is not None and len(groups) < cell_depth:
                        cell = None
                        cell_depth = None
    return cells


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def port_bits(self, direction=None):
        result = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def expand_constant(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    number = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(width) if width else 32
    return ["1'b%d" % ((number >> index) & 1) for index in range(width - 1, -1, -1)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module, position = parse_module(tokens, position + 1)
            modules[module.name] = module
    return modules


def parse_module(tokens, position):
    module = Module(net_name(tokens[position]))
    position += 1
    if tokens[position] == "(":
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                if tokens[position] in DIRECTIONS:
                    raise ValueError("ANSI port lists are not read (module %s)" % module.name)
                module.ports.append(net_name(tokens[position]))
            position += 1
        position += 1
    position += 1
    while tokens[position] != "endmodule":
        start = position
        while tokens[position] != ";":
            position += 1
        statement = tokens[start:position]
        position += 1
        if not statement:
            continue
        keyword = statement[0]
        if keyword in DIRECTIONS or keyword in ("wire", "reg", "tri", "supply0", "supply1"):
            read_declaration(module, statement)
        elif keyword == "assign":
            equals = statement.index("=")
            module.assigns.append((statement[1:equals], statement[equals + 1:]))
        else:
            module.instances.append(read_instance(statement))
    return module, position + 1


def read_declaration(module, statement):
    keyword = statement[0]
    rest = statement[1:]
    while rest and rest[0] in ("wire", "reg", "logic", "signed"):
        rest = rest[1:]
    bounds = None
    if rest and rest[0] == "[":
        close = rest.index("]")
        high, low = int(rest[1]), int(rest[3])
        bounds = (high, low)
        rest = rest[close + 1:]
    for token in rest:
        if token == ",":
            continue
        name = net_name(token)
        if bounds:
            module.ranges[name] = bounds
        if keyword in DIRECTIONS:
            module.directions[name] = keyword


def read_instance(statement):
    master = net_name(statement[0])
    position = 1
    if statement[position] == "#":
        depth = 0
        while True:
            if statement[position] == "(":
                depth += 1
            elif statement[position] == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        position += 1
    name = net_name(statement[position])
    position += 1
    connections = {}
    body = statement[position + 1:-1]
    index = 0
    while index < len(body):
        if body[index] == ".":
            pin = net_name(body[index + 1])
            depth = 0
            start = index + 2
            end = start
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connections[pin] = body[start + 1:end]
            index = end + 1
        else:
            index += 1
    return master, name, connections


def expression_bits(module, tokens):
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
        elif "'" in token:
            bits.extend(expand_constant(token))
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == "[":
            name = net_name(token)
            if tokens[index + 3] == ":":
                high, low = int(tokens[index + 2]), int(tokens[index + 4])
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (name, bit) for bit in range(high, low + step, step))
                index += 6
            else:
                bits.append("%s[%s]" % (name, tokens[index + 2]))
                index += 4
        else:
            bits.extend(module.bits(net_name(token)))
            index += 1
    return bits


# Bit-level nets of one module: loads, drivers and the pins of each instance
class Connectivity:
    def __init__(self, module, modules, cells):
        self.module = module
        self.alias = {}
        self.loads = {}
        self.driver = {}
        self.pins = {}
        self.masters = {}
        for left, right in module.assigns:
            for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
                self.alias[self.find(target)] = self.find(source)
        for bit in module.port_bits("input"):
            self.driver[self.find(bit)] = ("port", bit)
        for bit in module.port_bits("output"):
            self.loads.setdefault(self.find(bit), []).append(("port", bit))
        for master, name, connections in module.instances:
            self.masters[name] = master
            pins = {}
            for pin, expression in connections.items():
                if not expression:
                    continue
                nets = expression_bits(module, expression)
                if master in modules:
                    submodule = modules[master]
                    pin_bits = submodule.bits(pin)
                    direction = submodule.directions.get(pin)
                elif master in cells:
                    pin_bits = [pin] if len(nets) == 1 else ["%s[%d]" % (pin, bit) for bit in range(len(nets) - 1, -1, -1)]
                    direction = cells[master].direction(pin)
                else:
                    raise KeyError("no model or Liberty cell for %s (instance %s)" % (master, name))
                if len(pin_bits) != len(nets):
                    raise ValueError("%s.%s: %d bits connected to a %d-bit pin" % (name, pin, len(nets), len(pin_bits)))
                for pin_bit, net in zip(pin_bits, nets):
                    net = self.find(net)
                    pins[pin_bit] = net
                    if direction == "input":
                        self.loads.setdefault(net, []).append((name, pin_bit))
                    elif direction == "output":
                        self.driver[net] = (name, pin_bit)
            self.pins[name] = pins

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def fail(message):
    print(message)
    sys.exit(1)
