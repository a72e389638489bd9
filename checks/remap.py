#!/usr/bin/env python3
# Remap record of the sky130 reference against the IHP build

import argparse
import hashlib
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KITS = ("sky130", "ihp")
KIT_NAMES = {"sky130": "sky130 reference", "ihp": "IHP SG13G2"}

# What the wrappers absorb beyond their pins, from the kits' own models
BEHAVIOUR = {
    "vcat_dbuf_ram": (
        "The IHP build has one 1024-word two-port macro. The sky130 reference splits it into two 512-word "
        "halves that address bit 9 selects, writes on the read-write port and reads on the read-only port, "
        "and remembers the half of each read in one register (``rd_high_q``) that steers the read data. "
        "Both macros take address and data at the rising edge. The IHP model gives the read data at that "
        "edge and holds it until the next read, while the sky130 model gives it 3 ns after the falling edge "
        "and makes it unknown 1 ns after the next rising edge, and it writes at the falling edge. The read "
        "data is therefore valid at the first rising edge after the read on both kits and is captured "
        "there. The sky130 macro has typical timing views only."
    ),
    "vcat_fifo_ram": (
        "One 512-word macro on each kit. The differences in read timing and write edge are those of the "
        "delay buffer: read data is valid at the first rising edge after the read on both kits, and the "
        "sky130 macro has typical timing views only."
    ),
    "vcat_clock_gate": (
        "Both cells latch the OR of the enable and the test enable while the clock is low and AND it with "
        "the clock, with the same pin names."
    ),
    "vcat_sync": (
        "Both cells are rising-edge flops with an active-low asynchronous reset and the same pin names. "
        "The IHP layout swaps them for scan flops, whose scan enable is low in the functional mode."
    ),
    "vcat_reset_sync": (
        "The flops are as in ``vcat_sync``. The scan bypass is a two-input multiplexer with the same pins on "
        "both kits, which the IHP layout may resize."
    ),
}


# What one cell of a wrapper stands for, where the kits differ in cell count
ROLE_NOTES = {
    ("vcat_dbuf_ram", "u_low"): "words 0 to 511 of the macro (address bit 9 low)",
    ("vcat_dbuf_ram", "u_high"): "words 512 to 1023 of the macro (address bit 9 high)",
}


def fail(message):
    print("remap: FAIL, %s" % message)
    sys.exit(1)


def file_list(path):
    files = []
    with open(path) as handle:
        for line in handle:
            line = re.sub(r"(//|#).*", "", line).strip()
            if line and not line.startswith(("+", "-")):
                files.append(line)
    return files


def split_connections(body):
    # Split '.PIN(expression)' items, keeping nested parentheses in the expression
    pins = {}
    index = 0
    while True:
        index = body.find(".", index)
        if index < 0:
            return pins
        match = re.match(r"\.(\w+)\s*\(", body[index:])
        if not match:
            index += 1
            continue
        start = index + match.end()
        depth = 1
        end = start
        while depth:
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            end += 1
        pins[match.group(1)] = " ".join(body[start:end - 1].split())
        index = end


# Name of the generate block that is still open at the end of a text
def generate_label(text):
    labels = list(re.finditer(r"begin\s*:\s*(\w+)", text))
    if not labels or re.search(r"^\s*end\b", text[labels[-1].end():], re.M):
        return None
    return labels[-1].group(1)


# Kit cells that a wrapper instantiates: {module: [(generate label, instance, cell, pins)]}
def read_wrapper(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    module = re.search(r"\bmodule\s+(\w+)", text).group(1)
    ports = re.findall(r"\b(?:input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", text)
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(u_\w+)\s*\(", text, re.M):
        depth = 1
        end = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        cells.append((generate_label(text[:match.start()]), match.group(2), match.group(1),
                      split_connections(text[match.end():end - 1])))
    assigns = dict(re.findall(r"^\s*assign\s+(\w+)\s*=\s*([^;]+);", text, re.M))
    return module, ports, cells, assigns


def read_wrappers(lists):
    # The wrappers are the files that only one kit's list holds
    files = {kit: file_list(path) for kit, path in lists.items()}
    wrappers = {}
    for kit in KITS:
        for path in files[kit]:
            if path in files["ihp" if kit == "sky130" else "sky130"]:
                continue
            if not os.path.isfile(path):
                fail("no wrapper file %s" % path)
            module, ports, cells, assigns = read_wrapper(path)
            entry = wrappers.setdefault(module, {"ports": ports, "files": {}, "cells": {}, "assigns": {}})
            entry["files"][kit] = path
            entry["cells"][kit] = cells
            entry["assigns"][kit] = assigns
    for module, entry in wrappers.items():
        for kit in KITS:
            if kit not in entry["cells"]:
                fail("wrapper %s has no %s file" % (module, KIT_NAMES[kit]))
            if not entry["cells"][kit]:
                fail("wrapper %s instantiates no %s cell" % (module, KIT_NAMES[kit]))
    return wrappers


def read_instances(path):
    if not os.path.isfile(path):
        fail("no netlist %s" % path)
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for cell, name in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        instances[name[1:] if name.startswith("\\") else name] = cell
    return instances


# Find each wrapper's cells in a netlist: {(module, wrapper path): {role: (instance, cell)}}
def wrapper_instances(instances, wrappers, kit):
    patterns = []
    for module, entry in wrappers.items():
        for label, name, cell, _ in entry["cells"][kit]:
            # one row for each bit of a generate block
            bit = r"\.%s\[\d+\]" % re.escape(label) if label else ""
            patterns.append((bool(label), module, re.compile(r"^(.+?%s)\.(%s)$" % (bit, re.escape(name))), cell))
    patterns.sort(key=lambda item: not item[0])
    found = {}
    for instance, cell in sorted(instances.items()):
        for _, module, pattern, wrapper_cell in patterns:
            match = pattern.match(instance)
            if not match or not same_family(cell, wrapper_cell):
                continue
            role = match.group(2)
            found.setdefault((module, match.group(1)), {})[role] = (instance, cell)
            break
    return found


def same_family(cell, wrapper_cell):
    # A layout may resize a cell or swap a flop for its scan version
    if cell == wrapper_cell:
        return True
    def stem(name):
        name = re.sub(r"_\d+$", "", name)
        return re.sub(r"^(sg13g2_|sky130_fd_sc_hd__)s(df)", r"\1\2", name)
    return stem(cell) == stem(wrapper_cell)


def rst_table(header, rows, widths=None):
    columns = len(header)
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (value if value else ""))
    lines.append("")
    assert all(len(row) == columns for row in rows)
    return lines


def literal(text):
    return "``%s``" % text if text else ""


def port_map(entry):
    # Wrapper port against the pins that it reaches on each kit, then the tied pins
    rows = []
    for port in entry["ports"]:
        cells = []
        for kit in KITS:
            pins = []
            for label, name, _, connections in entry["cells"][kit]:
                for pin, expression in connections.items():
                    if re.search(r"\b%s\b" % re.escape(port), expression):
                        text = "%s.%s" % (name, pin)
                        if expression != port:
                            text += " = %s" % expression
                        pins.append(literal(text))
            if port in entry["assigns"][kit]:
                pins.append(literal("%s = %s" % (port, " ".join(entry["assigns"][kit][port].split()))))
            cells.append(", ".join(pins) if pins else "none")
        rows.append([literal(port)] + cells)
    for kit in KITS:
        tied = []
        for label, name, _, connections in entry["cells"][kit]:
            for pin, expression in connections.items():
                if not any(re.search(r"\b%s\b" % re.escape(port), expression) for port in entry["ports"]):
                    tied.append(literal("%s.%s = %s" % (name, pin, expression if expression else "open")))
        if tied:
            rows.append(["tied, open or internal (%s)" % KIT_NAMES[kit]] + [", ".join(tied) if kit == "sky130" else "",
                                                                   ", ".join(tied) if kit == "ihp" else ""])
    return rows


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(description="List every sky130 memory and clock cell against its IHP replacement")
    parser.add_argument("--sky130-list", required=True, help="file list of the sky130 reference")
    parser.add_argument("--ihp-list", required=True, help="file list of the IHP build")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("MODULE", "SKY130_NETLIST", "IHP_NETLIST"))
    parser.add_argument("--out", help="record to write, reStructuredText")
    arguments = parser.parse_args()

    # Read the wrappers from the file lists
    wrappers = read_wrappers({"sky130": arguments.sky130_list, "ihp": arguments.ihp_list})
    print("remap: wrappers %s" % ", ".join(sorted(wrappers)), flush=True)

    # Pair the wrapper instances of each level
    levels = []
    errors = []
    for module, sky130_path, ihp_path in arguments.level:
        found = {}
        for kit, path in (("sky130", sky130_path), ("ihp", ihp_path)):
            print("remap: reading %s netlist %s" % (KIT_NAMES[kit], path), flush=True)
            found[kit] = wrapper_instances(read_instances(path), wrappers, kit)
            print("remap: %s, %s: %d wrapper instances, %d cells" % (module, KIT_NAMES[kit], len(found[kit]),
                  sum(len(roles) for roles in found[kit].values())), flush=True)
        rows = []
        for key in sorted(set(found["sky130"]) | set(found["ihp"]), key=lambda key: (key[0], key[1])):
            wrapper, path = key
            for kit in KITS:
                other = "ihp" if kit == "sky130" else "sky130"
                if key not in found[kit]:
                    names = ", ".join(instance for instance, _ in found[other][key].values())
                    errors.append("%s: %s only, %s %s (%s)" % (module, KIT_NAMES[other], wrapper, path, names))
                    continue
                roles = found[kit][key]
                for label, name, _, _ in wrappers[wrapper]["cells"][kit]:
                    if name not in roles:
                        errors.append("%s: %s %s %s lacks its %s cell %s" % (module, KIT_NAMES[kit], wrapper, path,
                                                                              KIT_NAMES[kit], name))
            if key in found["sky130"] and key in found["ihp"]:
                rows.append((wrapper, path, found["sky130"][key], found["ihp"][key]))
        levels.append((module, sky130_path, ihp_path, rows, found))

    for error in errors:
        print("remap: %s" % error)
    if errors:
        fail("%d wrapper instances found on one side only or incomplete" % len(errors))

    total = sum(len(level[3]) for level in levels)
    for module, _, _, rows, found in levels:
        print("remap: %s: %d wrapper instances paired, %d sky130 cells against %d IHP cells" % (module, len(rows),
              sum(len(row[2]) for row in rows), sum(len(row[3]) for row in rows)))
    if arguments.out:
        write_record(arguments, wrappers, levels)
        print("remap: wrote %s" % arguments.out)
    print("remap: PASS, %d wrapper instances paired" % total)


def write_record(arguments, wrappers, levels):
    lines = ["=============", "Remap record", "=============", "",
             "The sky130 reference and the IHP build share every RTL file except the wrappers of the memories, "
             "clock gates and synchronizers, which the file lists ``%s`` and ``%s`` select. This record lists "
             "every kit cell behind those wrappers in the sky130 reference netlists against the cell that "
             "replaces it in the IHP netlists, and what each wrapper absorbs." % (arguments.sky130_list, arguments.ihp_list),
             "",
             "The record is generated by ``checks/remap.py`` from the netlists below and the wrapper sources, "
             "so do not edit it by hand. ``make remap`` writes it again, and fails on a wrapper instance or a "
             "wrapper cell that only one side holds. Run it after every new layout or reference synthesis.", "",
             "The partition netlist is placed four times (``u_au4_0`` to ``u_au4_3``), so each of its rows "
             "stands for four instances in the chip. Paths are those of the flat netlists, within their level.",
             "", "Netlists", "========", ""]
    rows = []
    for module, sky130_path, ihp_path, _, _ in levels:
        rows.append([literal(module), "%s (sha256 %s)" % (literal(sky130_path), digest(sky130_path)),
                     "%s (sha256 %s)" % (literal(ihp_path), digest(ihp_path))])
    lines += rst_table(["Level", "sky130 reference", "IHP SG13G2"], rows, [14, 43, 43])

    # Summary by wrapper and level
    lines += ["Summary", "=======", ""]
    rows = []
    for wrapper in sorted(wrappers):
        counts = []
        cells = {kit: set() for kit in KITS}
        for module, _, _, level_rows, _ in levels:
            paired = [row for row in level_rows if row[0] == wrapper]
            counts.append("%d (%d / %d)" % (len(paired), sum(len(row[2]) for row in paired),
                                            sum(len(row[3]) for row in paired)))
            for row in paired:
                cells["sky130"].update(cell for _, cell in row[2].values())
                cells["ihp"].update(cell for _, cell in row[3].values())
        rows.append([literal(wrapper), ", ".join(literal(cell) for cell in sorted(cells["sky130"])),
                     ", ".join(literal(cell) for cell in sorted(cells["ihp"]))] + counts)
    header = ["Wrapper", "sky130 cells", "IHP cells"] + ["%s: wrappers (sky130 / IHP cells)" % literal(level[0])
                                                         for level in levels]
    lines += rst_table(header, rows)

    # What each wrapper absorbs
    lines += ["Wrappers", "========", ""]
    for wrapper in sorted(wrappers):
        entry = wrappers[wrapper]
        title = "%s (%s, %s)" % (literal(wrapper), literal(entry["files"]["sky130"]), literal(entry["files"]["ihp"]))
        lines += [title, "-" * len(title), "", BEHAVIOUR.get(wrapper, "No note."), ""]
        lines += rst_table(["Wrapper port", "sky130 pins", "IHP pins"], port_map(entry), [16, 42, 42])

    # Every instance
    for module, _, _, level_rows, _ in levels:
        title = "Instances of %s" % literal(module)
        lines += [title, "=" * len(title), ""]
        rows = []
        for wrapper, path, sky130, ihp in sorted(level_rows):
            for role, (instance, cell) in sorted(sky130.items()):
                targets = [role] if role in ihp else sorted(ihp)
                for target in targets:
                    ihp_instance, ihp_cell = ihp[target]
                    rows.append([literal(instance), literal(cell), literal(ihp_instance), literal(ihp_cell),
                                 literal(wrapper), difference(wrapper, wrappers[wrapper], role, target, ihp_cell)])
        lines += rst_table(["sky130 instance", "sky130 cell", "IHP instance", "IHP cell", "Wrapper", "Difference"], rows,
                           [22, 18, 22, 16, 10, 12])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))


def difference(wrapper, entry, role, target, ihp_cell):
    if (wrapper, role) in ROLE_NOTES:
        return ROLE_NOTES[(wrapper, role)]
    rtl = {name: cell for _, name, cell, _ in entry["cells"]["ihp"]}.get(target)
    if rtl and rtl != ihp_cell:
        if re.sub(r"^sg13g2_s(df)", r"sg13g2_\1", ihp_cell) == rtl:
            return "scan flop in the IHP layout"
        return "resized in the IHP layout"
    return "alike"


if __name__ == "__main__":
    main()
