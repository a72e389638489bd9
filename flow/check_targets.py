#!/usr/bin/env python3
# Floorplan and scan targets of a placed level

import argparse
import re
import sys
from pathlib import Path

# Targets of the plan, by level. Pin groups name the ports by pattern and the side they must lie on.
# The partition's own pins all stand on its south edge, under the logic column.
TARGETS = {
    "vcat_au4": {
        "aspect": 1.6,
        "tall": True,
        "utilization": 0.52,
        "signal_layers": "Metal2-Metal5",
        "top_layer": "Metal5",
        "buffers": "RM_IHPSG13_2P_1024x32_c2_bm_bist",
        "buffer_pins": ["north", "south", "north", "south"],
        "chains": {0: "clk_core", 1: "clk_core", 2: "clk_line", 3: "clk_line"},
    },
    "vcat_rx": {
        "aspect": 2.0,
        "tall": False,
        "signal_layers": "Metal2-TopMetal1",
        "top_layer": "TopMetal1",
        "pins": [
            ("line_*", "southwest"),
            ("clk_*", "southwest"),
            ("host_*", "west"),
            ("out_*", "east"),
            ("scan_*", "south"),
        ],
        "partition": "vcat_au4",
        "partition_channel": 30.0,
        "fifos": "RM_IHPSG13_2P_512x32_c2_bm_bist",
        "chains": {16: "clk_core", 17: "clk_core", 18: "clk_core", 19: "clk_line"},
        "partition_chains": 4,
    },
}

# The outline may miss its ratio by 1%, and the utilization its target by half a point, which covers
# the rounding of the outline to whole rows and sites.
ASPECT_TOLERANCE = 0.01
UTILIZATION_BAND = 0.005
# Clock pins of the partition stand within this many microns of the middle of the logic column.
CLOCK_REACH = 10.0
# The top's southwest corner reaches this share of the die's width along each edge.
CORNER_SHARE = 0.1

EDGE_VECTORS = {"south": (0, -1), "north": (0, 1), "west": (-1, 0), "east": (1, 0)}
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def pattern_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# LEF: layers, vias, and the size, class and pins of each cell and macro
def read_lef(paths):
    layers = {}
    vias = {}
    sites = {}
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            kind = re.search(r"TYPE\s+(\w+)", match.group(2))
            if kind and kind.group(1) in ("ROUTING", "CUT"):
                layers.setdefault(match.group(1), kind.group(1))
        for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            vias[match.group(1)] = set(re.findall(r"LAYER\s+(\S+)\s*;", match.group(2)))
        for match in re.finditer(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(?:[ \t]+(\w+))?", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)\s*\n(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "subclass": kind.group(2) if kind and kind.group(2) else "",
                "pins": pins,
            }
    return layers, vias, sites, masters


# Liberty: which cells are flops, scan flops, clock gates, buffers and inverters
def read_liberty(path):
    cells = {}
    text = Path(path).read_text()
    parts = re.split(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)
    for name, body in zip(parts[1::2], parts[2::2]):
        main, _, test = body.partition("test_cell")
        pins = {}
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)", main, re.S):
            attributes = pin.group(2)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", attributes)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "",
                "function": function.group(1) if function else "",
                "clock": re.search(r"\bclock\s*:\s*true", attributes) is not None,
                "gate_clock": "clock_gate_clock_pin" in attributes,
            }
        roles = dict(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?signal_type\s*:\s*(\w+)", test))
        inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
        outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
        kind = "logic"
        if re.search(r"\bff\s*\(", main):
            kind = "flop"
        elif "clock_gating_integrated_cell" in main:
            kind = "clock_gate"
        elif re.search(r"\blatch\s*\(", main):
            kind = "latch"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = pins[outputs[0]]["function"].replace(" ", "")
            if function == inputs[0]:
                kind = "buffer"
            elif function in ("!" + inputs[0], "!(" + inputs[0] + ")", inputs[0] + "'"):
                kind = "inverter"
        cells[name] = {
            "kind": kind,
            "inputs": inputs,
            "outputs": outputs,
            "clock": next((pin for pin, info in pins.items() if info["clock"] or info["gate_clock"]), None),
            "scan_in": next((pin for pin, role in roles.items() if role == "test_scan_in"), None),
            "scan_enable": next((pin for pin, role in roles.items() if role == "test_scan_enable"), None),
            "scan_out": next((pin for pin, role in roles.items() if role == "test_scan_out"), None),
        }
    return cells


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return [statement.strip() for statement in match.group(1).split(";")] if match else []


def route_layers(text, vias):
    used = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|RECT|POLYGON|SHIELD \S+)\s+(\w+)", text))
    for word in re.findall(r"\)\s+(\w+)", text):
        used |= vias.get(word, set())
    return used


# DEF: outline, rows, components, pins and nets of the placed level
def read_def(path, vias):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = [tuple(int(value) / units for value in point)
              for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text).group(1))]
    die = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))
    design = {"die": die, "rows": [], "components": {}, "pins": {}, "nets": {}, "net_of": {}, "vias": dict(vias)}

    # Generated vias of the DEF itself
    for statement in section(text, "VIAS"):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if match:
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
            design["vias"][match.group(1)] = set(layers.groups()) if layers else set(re.findall(r"RECT\s+(\w+)", match.group(2)))

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / units, int(y) / units, int(count_x), int(count_y),
                               int(step_x or 0) / units, int(step_y or 0) / units))

    for statement in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", match.group(3))
        design["components"][match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place and place.group(2) else None,
            "y": int(place.group(3)) / units if place and place.group(3) else None,
            "orient": place.group(4) if place and place.group(4) else "N",
        }

    for statement in section(text, "PINS"):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        body = match.group(2)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", body)
        use = re.search(r"\+\s*USE\s+(\w+)", body)
        shapes = []
        for port in re.split(r"\+\s*PORT", body):
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s*LAYER\s+(\w+)(?:\s+\w+\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [(int(x1), int(y1)), (int(x2), int(y2))]
                if place:
                    turn = ORIENTATIONS[place.group(3)]
                    corners = [turn(*corner) for corner in corners]
                    corners = [(cx + int(place.group(1)), cy + int(place.group(2))) for cx, cy in corners]
                xs = [cx / units for cx, _ in corners]
                ys = [cy / units for _, cy in corners]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        design["pins"][match.group(1).replace("\\", "")] = {
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "special": "+ SPECIAL" in body,
            "shapes": shapes,
        }

    design["supply_layers"] = set()
    for statement in section(text, "SPECIALNETS"):
        design["supply_layers"] |= route_layers(statement, design["vias"])

    design["signal_route_layers"] = set()
    for statement in section(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        connections, _, rest = match.group(2).partition(" + ")
        terminals = [(inst.replace("\\", ""), pin.replace("\\", ""))
                     for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        design["nets"][name] = terminals
        for terminal in terminals:
            design["net_of"][terminal] = name
        design["signal_route_layers"] |= route_layers(rest, design["vias"])
    return design


def box_of(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def union_area(boxes):
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# Pin edge of a macro in its own frame, from the LEF's signal pins, then as the macro is placed
def pin_edge(master):
    counts = {}
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        x1, y1, x2, y2 = pin["rects"][0]
        distances = {"south": y1, "north": master["height"] - y2, "west": x1, "east": master["width"] - x2}
        edge = min(distances, key=distances.get)
        counts[edge] = counts.get(edge, 0) + 1
    return max(counts, key=counts.get) if counts else None


def placed_edge(edge, orient):
    vector = ORIENTATIONS[orient](*EDGE_VECTORS[edge])
    return next(name for name, value in EDGE_VECTORS.items() if value == vector)


def pin_side(box, die):
    sides = []
    if box[1] <= die[1]:
        sides.append("south")
    if box[3] >= die[3]:
        sides.append("north")
    if box[0] <= die[0]:
        sides.append("west")
    if box[2] >= die[2]:
        sides.append("east")
    return sides


class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failed = []
        self.counts = {"PASS": 0, "FAIL": 0, "KNOWN": 0, "NOT CHECKED": 0}

    def item(self, name, passed, figure, details=()):
        key = "targets/%s/%s" % (self.level, name)
        if passed is None:
            verdict = "NOT CHECKED"
        elif passed and key in self.pending:
            verdict = "FAIL"
            figure += "; it passes, so its row in the pending list must go"
        elif passed:
            verdict = "PASS"
        elif key in self.pending:
            verdict = "KNOWN"
            figure += "; a known miss (%s)" % self.pending[key]
        else:
            verdict = "FAIL"
        self.counts[verdict] += 1
        if verdict == "FAIL":
            self.failed.append(name)
        print("%-12s %-12s %s" % ("KNOWN MISS" if verdict == "KNOWN" else verdict, name, figure), flush=True)
        for detail in list(details)[:8]:
            print("%25s%s" % ("", detail))
        if len(details) > 8:
            print("%25sand %d more" % ("", len(details) - 8))


class Netlist:
    def __init__(self, design, masters, cells):
        self.design = design
        self.masters = masters
        self.cells = cells

    def cell(self, inst):
        return self.cells.get(self.design["components"][inst]["master"], {"kind": "block"})

    def is_output(self, inst, pin):
        if inst == "PIN":
            return self.design["pins"].get(pin, {}).get("direction") == "INPUT"
        master = self.masters.get(self.design["components"][inst]["master"], {"pins": {}})
        return master["pins"].get(pin, {}).get("direction") in ("OUTPUT", "INOUT")

    def driver(self, net):
        drivers = [terminal for terminal in self.design["nets"].get(net, []) if self.is_output(*terminal)]
        return drivers[0] if len(drivers) == 1 else None

    # Walk back from an input pin through buffers and inverters to its driver, and tell the polarity
    def source(self, inst, pin):
        inverted = False
        for _ in range(64):
            net = self.design["net_of"].get((inst, pin))
            driver = self.driver(net) if net else None
            if driver is None or driver[0] == "PIN":
                return driver, inverted
            cell = self.cell(driver[0])
            if cell["kind"] not in ("buffer", "inverter"):
                return driver, inverted
            inverted ^= cell["kind"] == "inverter"
            inst, pin = driver[0], cell["inputs"][0]
        return None, inverted

    def clock_root(self, inst, pin):
        for _ in range(64):
            driver, _ = self.source(inst, pin)
            if driver is None or driver[0] == "PIN":
                return driver[1] if driver else None
            cell = self.cell(driver[0])
            if cell["kind"] != "clock_gate":
                return None
            inst, pin = driver[0], cell["clock"]
        return None


def check_level(args):
    level = args.level
    target = TARGETS[level]
    settings = read_settings(args.settings)
    pending = {}
    if args.pending and Path(args.pending).exists():
        for line in Path(args.pending).read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""

    print("check_targets: %s: reading %s" % (level, args.def_file), flush=True)
    layers, vias, sites, masters = read_lef(args.lef)
    cells = read_liberty(args.liberty)
    design = read_def(args.def_file, vias)
    netlist = Netlist(design, masters, cells)
    report = Report(level, pending)
    die = design["die"]
    components = design["components"]
    keep_out = float(settings["keep_out"])
    row_height = max(height for _, height in sites.values())

    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    if unknown:
        print("check_targets: %s: no LEF for %s" % (level, ", ".join(unknown)))
        return 1

    # Core from the rows, and the blocks and standard cells within it
    row_boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        site_width, site_height = sites[site]
        row_boxes.append((x, y, x + max(count_x * (step_x or site_width), site_width), y + max(count_y * (step_y or site_height), site_height)))
    blocks = {name: component for name, component in components.items() if masters[component["master"]]["class"] == "BLOCK"}
    block_boxes = {name: box_of(component, masters[component["master"]]) for name, component in blocks.items()}
    outline = row_boxes + list(block_boxes.values())
    core = (min(b[0] for b in outline), min(b[1] for b in outline), max(b[2] for b in outline), max(b[3] for b in outline))
    standard = {name: component for name, component in components.items()
                if masters[component["master"]]["class"] == "CORE" and masters[component["master"]]["subclass"] not in ("SPACER",)}

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = height / width if target["tall"] else width / height
    report.item("outline", abs(ratio / target["aspect"] - 1) <= ASPECT_TOLERANCE,
                "%.2f x %.2f um, %s %.4f times its %s, against %.1f within %d%%" % (
                    width, height, "height" if target["tall"] else "width", ratio, "width" if target["tall"] else "height",
                    target["aspect"], 100 * ASPECT_TOLERANCE))

    # Utilization: the scan-inserted netlist's standard cells over the core outside the macros and their keep-outs
    def cell_area(instances):
        return sum(masters[component["master"]]["width"] * masters[component["master"]]["height"] for component in instances
                   if masters[component["master"]]["class"] == "CORE" and masters[component["master"]]["subclass"] != "SPACER")
    scan_netlist = read_def(args.netlist, vias)["components"] if args.netlist else components
    netlist_area = cell_area(scan_netlist.values())
    placed_area = cell_area(standard.values())
    kept = union_area([clip(grow(box, keep_out), core) for box in block_boxes.values()])
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - kept
    utilization = netlist_area / free_area
    figure = "%.1f%% (%s cells %.0f um2 over %.0f um2 of core outside the macros and their %.1f um keep-outs); %.1f%% as placed, with repairs" % (
        100 * utilization, "scan-inserted" if args.netlist else "placed", netlist_area, free_area, keep_out, 100 * placed_area / free_area)
    if "utilization" in target:
        report.item("utilization", abs(utilization - target["utilization"]) <= UTILIZATION_BAND,
                    figure + ", against %.0f%% within %.1f points" % (100 * target["utilization"], 100 * UTILIZATION_BAND))
    else:
        print("%-12s %-12s %s" % ("FIGURE", "utilization", figure))

    # Keep-outs: no row and no standard cell within the keep-out of a macro
    intruders = []
    for name, box in sorted(block_boxes.items()):
        zone = grow(box, keep_out - 1e-6)
        for row in row_boxes:
            if overlap(row, zone):
                intruders.append("a row at y %.2f um runs into the keep-out of %s" % (row[1], name))
        for cell_name, component in standard.items():
            if component["x"] is not None and overlap(box_of(component, masters[component["master"]]), zone):
                intruders.append("%s stands in the keep-out of %s" % (cell_name, name))
    report.item("keep_outs", bool(block_boxes) and not intruders,
                "%.1f um around each of %d macros" % (keep_out, len(block_boxes)) if not intruders
                else "%d intrusions into the %.1f um keep-outs" % (len(intruders), keep_out), intruders)

    # Pins
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND") and not pin["special"]}
    misplaced = []
    if level == "vcat_au4":
        buffers = sorted((name for name, component in blocks.items() if component["master"] == target["buffers"]), key=natural_key)
        logic_left = max(block_boxes[name][2] for name in buffers) + keep_out if buffers else core[0]
        middle = (logic_left + core[2]) / 2
        for name, pin in sorted(signal_pins.items(), key=lambda item: natural_key(item[0])):
            for layer, box in pin["shapes"]:
                if "south" not in pin_side(box, die) or box[0] < logic_left or box[2] > core[2]:
                    misplaced.append("%s at (%.2f, %.2f) is not on the south edge under the logic column" % (name, box[0], box[1]))
                elif name.startswith("clk_") and abs((box[0] + box[2]) / 2 - middle) > CLOCK_REACH:
                    misplaced.append("%s at x %.2f um is %.1f um from the middle of the logic column" % (name, box[0], abs((box[0] + box[2]) / 2 - middle)))
        figure = "%d signal pins on the south edge from x %.1f um, clocks within %.0f um of x %.1f um" % (len(signal_pins), logic_left, CLOCK_REACH, middle)
    else:
        reach = CORNER_SHARE * width
        placed = 0
        for pattern, side in target["pins"]:
            for name, pin in signal_pins.items():
                if not pattern_match(pattern, name):
                    continue
                placed += 1
                for layer, box in pin["shapes"]:
                    sides = pin_side(box, die)
                    if side == "southwest":
                        good = ("south" in sides and box[2] <= die[0] + reach) or ("west" in sides and box[3] <= die[1] + reach)
                    else:
                        good = side in sides
                    if not good:
                        misplaced.append("%s at (%.2f, %.2f) is not on the %s %s" % (name, box[0], box[1], side, "corner" if side == "southwest" else "edge"))
        figure = "%d pins of %s on their sides (the southwest corner reaches %.0f um)" % (placed, ", ".join(p for p, _ in target["pins"]), reach)
    report.item("pins", not misplaced and bool(signal_pins), figure if not misplaced else "%d pins off their sides" % len(misplaced), misplaced)

    # Macros
    faults = []
    if level == "vcat_au4":
        expected = target["buffer_pins"]
        if len(buffers) != len(expected):
            faults.append("%d instances of %s, %d expected" % (len(buffers), target["buffers"], len(expected)))
        else:
            boxes = [block_boxes[name] for name in buffers]
            for index, name in enumerate(buffers):
                component = components[name]
                edge = placed_edge(pin_edge(masters[component["master"]]), component["orient"])
                if edge != expected[index]:
                    faults.append("%s has its pins %s (%s), %s expected" % (name, edge, component["orient"], expected[index]))
                if abs(boxes[index][0] - boxes[0][0]) > 1e-3 or boxes[index][0] - core[0] > keep_out:
                    faults.append("%s at x %.2f um is out of the column on the west edge" % (name, boxes[index][0]))
                if index and boxes[index][1] < boxes[index - 1][3]:
                    faults.append("%s is not north of %s" % (name, buffers[index - 1]))
            channels = [boxes[1][1] - boxes[0][3], boxes[3][1] - boxes[2][3]]
        figure = "%d delay buffers in one column on the west edge, pins %s from the south" % (len(buffers), "/".join(expected))
        if not faults:
            figure += ", channels %.1f and %.1f um" % tuple(channels)
    else:
        partitions = sorted((name for name, component in blocks.items() if component["master"] == target["partition"]), key=natural_key)
        fifos = sorted((name for name, component in blocks.items() if component["master"] == target["fifos"]), key=natural_key)
        if len(partitions) != 4:
            faults.append("%d partitions, 4 expected" % len(partitions))
        if len(fifos) != 2:
            faults.append("%d FIFO macros, 2 expected" % len(fifos))
        channels = []
        for index, name in enumerate(partitions):
            box = block_boxes[name]
            component = components[name]
            if core[3] - box[3] > row_height:
                faults.append("%s is not on the north edge (its top is %.2f um below the core's)" % (name, core[3] - box[3]))
            edge = placed_edge(pin_edge(masters[component["master"]]), component["orient"])
            if edge != "south":
                faults.append("%s has its pins %s (%s), south expected" % (name, edge, component["orient"]))
            if index:
                channel = box[0] - block_boxes[partitions[index - 1]][2]
                channels.append(channel)
                if channel <= 0 or channel > target["partition_channel"] + 1e-6:
                    faults.append("the channel west of %s is %.2f um, at most %.0f um" % (name, channel, target["partition_channel"]))
        for name in fifos:
            box = block_boxes[name]
            component = components[name]
            edge = placed_edge(pin_edge(masters[component["master"]]), component["orient"])
            if box[1] - core[1] > row_height or box[0] < (die[0] + die[2]) / 2:
                faults.append("%s at (%.2f, %.2f) is not on the south edge in the east half" % (name, box[0], box[1]))
            if edge != "north":
                faults.append("%s has its pins %s (%s), north expected" % (name, edge, component["orient"]))
        figure = "%d partitions along the north edge west to east, channels %s um; %d FIFO macros on the south edge in the east half, pins north" % (
            len(partitions), "/".join("%.2f" % channel for channel in channels), len(fifos))
    faults += ["%s is %s, not fixed" % (name, component["status"]) for name, component in sorted(blocks.items()) if component["status"] != "FIXED"]
    report.item("macros", not faults, figure if not faults else "%d faults" % len(faults), faults)

    # Scan flops: every flop is a scan flop whose scan enable comes from scan_en
    flops = sorted(name for name in standard if netlist.cell(name)["kind"] == "flop")
    plain = [name for name in flops if not netlist.cell(name)["scan_enable"]]
    unenabled = []
    for name in flops:
        cell = netlist.cell(name)
        if cell["scan_enable"]:
            driver, inverted = netlist.source(name, cell["scan_enable"])
            if driver != ("PIN", "scan_en") or inverted:
                unenabled.append("%s/%s is not driven by scan_en" % (name, cell["scan_enable"]))
    report.item("scan_flops", bool(flops) and not plain and not unenabled,
                "%d flops, every one a scan flop with scan_en on its scan enable" % len(flops) if not plain and not unenabled
                else "%d flops, %d not scan flops, %d without scan_en" % (len(flops), len(plain), len(unenabled)),
                ["%s is a %s" % (name, components[name]["master"]) for name in plain] + unenabled)

    # Scan chains, once the flow stitches them
    if settings.get("scan_stitch", "0") != "1":
        report.item("scan_chains", None, "the flow does not stitch the chains yet (scan_stitch is %s in %s)" % (settings.get("scan_stitch", "unset"), args.settings))
    else:
        report.item(*check_chains(netlist, target, flops))

    # Routing layers: the flow's setting, and every shape within the level's layers
    stack = list(layers)
    routing = [layer for layer in stack if layers[layer] == "ROUTING"]
    low, high = target["signal_layers"].split("-")
    signal_range = routing[routing.index(low):routing.index(high) + 1]
    allowed = set(stack[:stack.index(target["top_layer"]) + 1])
    faults = []
    if settings.get("signal_layers") != target["signal_layers"]:
        faults.append("the flow routes signals on %s, %s expected" % (settings.get("signal_layers"), target["signal_layers"]))
    for name, pin in sorted(signal_pins.items()):
        for layer, _ in pin["shapes"]:
            if layer not in signal_range:
                faults.append("pin %s is on %s" % (name, layer))
    for layer in sorted((design["signal_route_layers"] & set(routing)) - set(signal_range)):
        faults.append("signal wires on %s" % layer)
    for name, pin in design["pins"].items():
        for layer, _ in pin["shapes"]:
            if name not in signal_pins and layer not in allowed:
                faults.append("pin %s is on %s, above %s" % (name, layer, target["top_layer"]))
    for layer in sorted((design["supply_layers"] | design["signal_route_layers"]) - allowed):
        faults.append("wires or vias on %s, above %s" % (layer, target["top_layer"]))
    used = sorted(design["supply_layers"] | design["signal_route_layers"] | {layer for pin in design["pins"].values() for layer, _ in pin["shapes"]},
                  key=lambda layer: stack.index(layer) if layer in stack else len(stack))
    report.item("layers", not faults, "signals on %s, nothing above %s (in use: %s%s)" % (
        target["signal_layers"], target["top_layer"], " ".join(used), "" if design["signal_route_layers"] else "; no signal wires yet") if not faults
        else "%d shapes or settings off the layers" % len(faults), faults)

    total = sum(report.counts.values())
    print("check_targets: %s: %d items, %d passed, %d failed, %d known misses, %d not checked" % (
        level, total, report.counts["PASS"], report.counts["FAIL"], report.counts["KNOWN"], report.counts["NOT CHECKED"]))
    return 1 if report.failed else 0


def check_chains(netlist, target, flops):
    design = netlist.design
    components = design["components"]
    problems = []

    # Follow each chain from its scan input port to a scan output port
    partition_order = sorted((name for name, component in components.items() if component["master"] == target.get("partition")), key=natural_key)
    sinks = {}
    for name in flops:
        cell = netlist.cell(name)
        sinks[(name, cell["scan_in"])] = ("flop", name)
    for name, component in components.items():
        if component["master"] == target.get("partition"):
            for pin in netlist.masters[component["master"]]["pins"]:
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match:
                    sinks[(name, pin)] = ("partition", name, int(match.group(1)))
    for pin in design["pins"]:
        if re.fullmatch(r"scan_out\[\d+\]", pin):
            sinks[("PIN", pin)] = ("port", pin)
    next_of = {}
    for sink, role in sinks.items():
        driver, _ = netlist.source(*sink)
        if driver is not None:
            next_of.setdefault(driver, []).append((sink, role))

    visited = {}
    chain_count = 0
    for port in sorted((pin for pin in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", pin)), key=natural_key):
        index = int(re.search(r"\d+", port).group())
        chain_count += 1
        at, members, partitions, ended = ("PIN", port), [], [], None
        for _ in range(len(flops) + 8):
            steps = next_of.get(at, [])
            if len(steps) != 1:
                problems.append("chain %d: %s drives %d scan inputs" % (index, "%s/%s" % at, len(steps)))
                break
            sink, role = steps[0]
            if role[0] == "port":
                ended = role[1]
                break
            if role[0] == "partition":
                partitions.append((role[1], role[2]))
                at = (role[1], "scan_out[%d]" % role[2])
            else:
                members.append(role[1])
                visited[role[1]] = visited.get(role[1], 0) + 1
                at = (role[1], netlist.cell(role[1])["scan_out"])
        if ended != "scan_out[%d]" % index:
            problems.append("chain %d ends at %s, not scan_out[%d]" % (index, ended, index))
        if members and "u_stage1" in members[-1]:
            problems.append("chain %d ends on the synchronizer stage %s" % (index, members[-1]))
        domain = target["chains"].get(index)
        if domain:
            for member in members:
                root = netlist.clock_root(member, netlist.cell(member)["clock"])
                if root != domain:
                    problems.append("chain %d (%s) holds %s on %s" % (index, domain, member, root))
        elif "partition_chains" in target and index // target["partition_chains"] < len(partition_order):
            per = target["partition_chains"]
            expected = [(partition_order[index // per], index % per)]
            if members or partitions != expected:
                problems.append("chain %d passes %s and %d flops, partition chain %s expected" % (index, partitions, len(members), expected))
        else:
            problems.append("chain %d is not a chain of this level" % index)
    missing = [name for name in flops if visited.get(name) != 1]
    problems += ["%s is on %d chains" % (name, visited.get(name, 0)) for name in missing]
    expected_count = len(target["chains"]) + (4 * target["partition_chains"] if "partition_chains" in target else 0)
    if chain_count != expected_count:
        problems.append("%d chains, %d expected" % (chain_count, expected_count))
    return ("scan_chains", not problems,
            "%d chains through all %d flops, one clock a chain" % (chain_count, len(flops)) if not problems
            else "%d faults in %d chains" % (len(problems), chain_count), problems)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the plan's floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--netlist", help="DEF of the scan-inserted netlist, for the utilization; else the placed DEF")
    parser.add_argument("--settings", required=True, help="the level's flow settings (Tcl)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("--pending", help="list of known misses")
    args = parser.parse_args()
    for path in [args.def_file, args.settings, args.liberty] + args.lef + ([args.netlist] if args.netlist else []):
        if not Path(path).exists():
            print("check_targets: %s: %s is missing" % (args.level, path))
            return 1
    return check_level(args)


if __name__ == "__main__":
    sys.exit(main())
