#!/usr/bin/env python3
# Cells of each unit of the top, from a synthesis that keeps the units as modules

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="cell usage by module")
parser.add_argument("--netlist", required=True, help="netlist with the units kept")
parser.add_argument("--top", default="vcat_rx")
parser.add_argument("--expand", nargs="*", default=["u_read_path"], help="units listed by their own units")
parser.add_argument("--skip", nargs="*", default=["vcat_au4"], help="masters left out of the counts")
parser.add_argument("--macro", nargs="*", default=["RM_IHPSG13_2P"], help="prefixes of macro masters")
args = parser.parse_args()

# Read each module's own cells, standard cells apart from macros
own = {}
module = None
for line in open(args.report):
    match = re.match(r"^=== (.+) ===$", line)
    if match:
        module = match.group(1)
        own[module] = [0, 0.0]
        continue
    match = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
    if match and module and module != "design hierarchy":
        count, area, master = int(match.group(1)), float(match.group(2)), match.group(3)
        if master == "cells" or master in args.skip or any(master.startswith(prefix) for prefix in args.macro):
            continue
        if re.match(r"^vcat_", master):
            continue
        own[module][0] += count
        own[module][1] += area
own.pop("design hierarchy", None)
if args.top not in own:
    sys.exit(f"unit_cells: no module {args.top} in {args.report}")

# Read which module each instance of a module is
children = {}
module = None
for line in open(args.netlist):
    match = re.match(r"^module (\S+?)\s*\(", line)
    if match:
        module = match.group(1)
        children[module] = []
        continue
    match = re.match(r"^\s+(\S+)\s+(\\?\S+)\s*\($", line)
    if match and module and match.group(1) in own:
        children[module].append((match.group(2).lstrip("\\"), match.group(1)))

def total(name):
    count, area = own[name]
    for _, child in children.get(name, []):
        child_count, child_area = total(child)
        count += child_count
        area += child_area
    return count, area

# List the units: the top's instances, and the expanded units' own instances
rows = []
for instance, name in children[args.top]:
    if instance in args.expand:
        for inner, inner_name in children[name]:
            rows.append((f"{instance}.{inner}", re.sub(r"\$\d+$", "", inner_name), *total(inner_name)))
        rows.append((f"{instance} (own logic)", re.sub(r"\$\d+$", "", name), *own[name]))
    else:
        rows.append((instance, re.sub(r"\$\d+$", "", name), *total(name)))
rows.append((f"{args.top} (own logic)", args.top, *own[args.top]))

# Join repeated instances of one module under one row
joined = {}
for instance, name, count, area in rows:
    key = re.sub(r"\[\d+\]|_\d+$", "", instance)
    entry = joined.setdefault(key, [name, 0, 0, 0.0])
    entry[1] += 1
    entry[2] += count
    entry[3] += area
grand_count = sum(entry[2] for entry in joined.values())
grand_area = sum(entry[3] for entry in joined.values())
print(f"{'Unit':42s} {'Module':24s} {'Copies':>6s} {'Cells':>7s} {'Area um2':>10s} {'Share':>6s}")
for key, (name, copies, count, area) in sorted(joined.items(), key=lambda item: -item[1][2]):
    print(f"{key:42s} {name:24s} {copies:6d} {count:7d} {area:10.0f} {100 * count / grand_count:5.1f}%")
print(f"{'total':42s} {'':24s} {'':6s} {grand_count:7d} {grand_area:10.0f}")
