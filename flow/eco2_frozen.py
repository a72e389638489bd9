#!/usr/bin/env python3
"""ECO 2 frozen table"""

import argparse
import re
import sys

# Flops and latches of the kit (not the dlygate delay cells), which join the clock tree where they are added
CLOCKED = re.compile(r"^sg13g2_(s?df|dl[hl])")


def components(path):
    """Return the instance names and masters of a DEF's COMPONENTS section."""
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return found
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    found[match.group(1).replace("\\", "")] = match.group(2)
    sys.exit(f"eco2_frozen: {path} has no complete COMPONENTS section")


def quote(name):
    return '"' + name.replace('\\', '\\\\').replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the layout that the ECO edits")
    parser.add_argument("--start-netlist", required=True, help="netlist of that layout, the start where nothing changed")
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # compare the instances of both layouts, fill aside
    start = components(args.start)
    final = components(args.final)
    removed = sorted(name for name in set(start) - set(final) if not name.startswith("FILLER_"))
    added = sorted(name for name in set(final) - set(start) if not name.startswith("FILLER_"))
    print(f"eco2_frozen: {len(start)} start cells, {len(added)} added, {len(removed)} removed, fill aside")

    lines = ["# Written by flow/eco2_frozen.py from ECO 1's and the ECO 2 layout", "[frozen]"]

    # Sign-off refuses a start equal to the final layout, so a partition that the ECO leaves as it was is
    # held to ECO 1's netlist; make eco2-au4 then compares its DEF and netlist byte for byte
    if not added and not removed:
        lines.append(f"start = {quote(args.start_netlist)}")
        lines.append('keep = ["ports", "netlist", "logic", "clock_tree"]')
        lines.append('reason = "ECO 2 leaves the partition as ECO 1 built it, and its DEF and netlist are ECO 1\'s byte for byte, '
                     'so the table starts from ECO 1\'s netlist"')
        print("eco2_frozen: the ECO changes no cell, so the table starts from the netlist")
    else:
        # The new registers and clock buffers join the tree, and the swept cells leave their places
        new_clock = [name for name in added if CLOCKED.match(final[name]) or name.startswith("eco2_clk")]
        buffers = [name for name in new_clock if name.startswith("eco2_clk")]
        lines.append(f"start = {quote(args.start)}")
        lines.append('keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]')
        lines.append("except = [")
        lines.extend(f"  {quote(name)}," for name in new_clock + removed)
        lines.append("]")
        joined = "the new registers and their leaf clock buffers join" if buffers else "the new registers join"
        lines.append(f'reason = "{joined} the clock tree, and the logic that the patched RTL leaves dead is removed; '
                     'every other cell of ECO 1\'s partition keeps its place"')
        print(f"eco2_frozen: {len(new_clock)} clock sinks and buffers and {len(removed)} removed cells excepted")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco2_frozen: wrote {args.out}")


if __name__ == "__main__":
    main()
