#!/usr/bin/env python3
"""ECO 3 frozen table"""

import argparse

from eco2_frozen import CLOCKED, components, quote

# A later ECO sets its own number, which names the script, its cells and its messages
ECO = 3


def main():
    tag = f"eco{ECO}"
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the routed partition that the ECO edits")
    parser.add_argument("--start-netlist", required=True, help="netlist of that layout, the start where nothing changed")
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # compare the instances of both layouts, fill aside
    start = components(args.start)
    final = components(args.final)
    removed = sorted(name for name in set(start) - set(final) if not name.startswith("FILLER_"))
    added = sorted(name for name in set(final) - set(start) if not name.startswith("FILLER_"))
    print(f"{tag}_frozen: {len(start)} start cells, {len(added)} added, {len(removed)} removed, fill aside")

    lines = [f"# Written by flow/{tag}_frozen.py from {args.start} and the ECO {ECO} layout", "[frozen]"]

    # Sign-off refuses a start equal to the final layout, so a partition that the ECO leaves as it was is
    # held to the start's netlist
    if not added and not removed:
        lines.append(f"start = {quote(args.start_netlist)}")
        lines.append('keep = ["ports", "netlist", "logic", "clock_tree"]')
        lines.append(f'reason = "ECO {ECO} leaves the partition as its start, so the table starts from the start\'s netlist"')
        print(f"{tag}_frozen: the ECO changes no cell, so the table starts from the netlist")
    else:
        # The new registers and clock buffers join the tree, and the swept cells leave their places
        new_clock = [name for name in added if CLOCKED.match(final[name]) or name.startswith(f"{tag}_clk")]
        buffers = [name for name in new_clock if name.startswith(f"{tag}_clk")]
        lines.append(f"start = {quote(args.start)}")
        lines.append('keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]')
        lines.append("except = [")
        lines.extend(f"  {quote(name)}," for name in new_clock + removed)
        lines.append("]")
        removal = "the logic that the patched RTL leaves dead is removed; every other cell of the start keeps its place"
        if new_clock:
            joined = "the new registers and their leaf clock buffers join" if buffers else "the new registers join"
            lines.append(f'reason = "{joined} the clock tree, and {removal}"')
        else:
            lines.append(f'reason = "the ECO adds no register, and {removal}"')
        print(f"{tag}_frozen: {len(new_clock)} clock sinks and buffers and {len(removed)} removed cells excepted")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{tag}_frozen: wrote {args.out}")


if __name__ == "__main__":
    main()
