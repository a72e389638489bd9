#!/usr/bin/env python3
# ECO 2 frozen table of the top

import argparse
import re
import sys


def components(path):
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
    sys.exit(f"eco2_rx_frozen: {path} has no complete COMPONENTS section")


def quote(name):
    return '"' + name.replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="released DEF")
    parser.add_argument("--final", required=True, help="ECO DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Compare the cells of both layouts, fill aside
    start = components(args.start)
    final = components(args.final)
    added = sorted(name for name in set(final) - set(start) if not final[name].startswith("sg13g2_fill_"))
    removed = sorted(name for name in set(start) - set(final) if not start[name].startswith("sg13g2_fill_"))
    print(f"eco2_rx_frozen: {len(start)} start cells, {len(added)} added, {len(removed)} removed, fill aside")
    if not added:
        sys.exit("eco2_rx_frozen: the ECO layout adds no cell")
    resized = sorted(name for name in set(start) & set(final)
                     if start[name] != final[name] and not start[name].startswith("sg13g2_fill_"))
    if resized:
        sys.exit(f"eco2_rx_frozen: {len(resized)} start cells changed their master, such as {resized[0]}")

    # New registers and leaf buffers join the clock tree, and the swept cells leave their places
    clock = [name for name in added if final[name].startswith("sg13g2_sdf") or name.startswith("eco2_clkbuf_")]
    with open(args.out, "w") as handle:
        handle.write("# Written by flow/eco2_rx_frozen.py from the released top's layout and the ECO 2 top's\n")
        handle.write("[frozen]\n")
        handle.write(f"start = {quote(args.start)}\n")
        handle.write('keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]\n')
        handle.write('layers = ["TopMetal2", "TopVia2"]\n')
        handle.write("except = [\n")
        for name in clock + removed:
            handle.write(f"  {quote(name)},\n")
        handle.write("]\n")
        handle.write('reason = "registers that the change adds join the nearest core clock leaves that have room, '
                     'where none lies within 150 um a new leaf buffer on the nearest leaf\'s parent, registers that '
                     'it drops leave the tree, and the logic that the patched RTL leaves dead is removed; every other '
                     'cell keeps its place and TopMetal2 carries only chip power"\n')
    print(f"eco2_rx_frozen: {len(clock)} clock sinks and buffers and {len(removed)} removed cells excepted, in {args.out}")


if __name__ == "__main__":
    main()
