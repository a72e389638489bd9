#!/usr/bin/env python3
"""ECO frozen table"""

import argparse
import re
import sys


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
    sys.exit(f"eco1_frozen: {path} has no complete COMPONENTS section")


def quote(name):
    return '"' + name.replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # compare the instances of both layouts
    start = components(args.start)
    final = components(args.final)
    removed = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    print(f"eco1_frozen: {len(start)} start cells, {len(added)} added, {len(removed)} removed")
    if not added:
        sys.exit("eco1_frozen: the ECO layout adds no cell")

    # The new registers and clock buffers join the tree, and the swept cells leave their places.
    new_clock = [name for name in added
                 if "DFF" in name or name.startswith("eco1_clk")]
    removed = [name for name in removed if not name.startswith("FILLER_")]
    names = new_clock + removed
    with open(args.out, "w") as handle:
        handle.write("# Written by flow/eco1_frozen.py from the released and the ECO layout\n")
        handle.write("[frozen]\n")
        handle.write(f"start = {quote(args.start)}\n")
        handle.write('keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]\n')
        handle.write("except = [\n")
        for name in names:
            handle.write(f"  {quote(name)},\n")
        handle.write("]\n")
        handle.write('reason = "the new registers and their leaf clock buffers join the clock tree, and the logic that the '
                     'patched RTL leaves dead is removed; every other cell keeps its place"\n')
    print(f"eco1_frozen: {len(new_clock)} clock sinks and buffers and {len(removed)} removed cells excepted, in {args.out}")


if __name__ == "__main__":
    main()
