#!/usr/bin/env python3
# Floorplan of a trial against a released one

import argparse
import re
import sys
from pathlib import Path

MACROS = r"^(RM_IHPSG13_.*|vcat_au4)$"


# Read the parts of a DEF that make its floorplan: outline, rows, pins, macros and the supply grid
def read_floorplan(path):
    text = Path(path).read_text()
    floorplan = {}
    die = re.search(r"^DIEAREA (.*) ;$", text, re.M)
    floorplan["outline"] = [die.group(1)] if die else []
    floorplan["rows"] = sorted(re.findall(r"^ROW \S+ (\S+ .*) ;$", text, re.M))

    pins = []
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1) if section else "").split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry)
        if not name:
            continue
        shapes = " ".join(re.findall(r"\+ (?:LAYER|PLACED|FIXED) [^+]*", entry))
        pins.append("%s %s" % (name.group(1), " ".join(shapes.split())))
    floorplan["pins"] = sorted(pins)

    macros = []
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1) if section else "").split(";\n"):
        match = re.search(r"^\s*- (\S+) (\S+)\s.*?\+ (?:FIXED|PLACED) (\( \S+ \S+ \) \S+)", entry, re.S)
        if match and re.match(MACROS, match.group(2)):
            macros.append("%s %s %s" % match.groups())
    floorplan["macros"] = sorted(macros)

    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    floorplan["grid"] = sorted(" ".join(line.split()) for line in (section.group(1) if section else "").splitlines()
                               if line.strip())
    return floorplan


def main():
    parser = argparse.ArgumentParser(description="Compare a trial's floorplan with a released one, item by item.")
    parser.add_argument("--released", required=True, help="DEF of the released floorplan")
    parser.add_argument("--trial", required=True, help="DEF of the trial, at its floorplan or later")
    parser.add_argument("--grid", action="store_true", help="compare the supply grid too (floorplan DEFs only)")
    args = parser.parse_args()
    for path in (args.released, args.trial):
        if not Path(path).exists():
            print("grade_floorplan: FAIL, %s is missing" % path)
            return 1

    # Compare each item; an item that either DEF lacks fails
    released = read_floorplan(args.released)
    trial = read_floorplan(args.trial)
    items = ["outline", "rows", "pins", "macros"] + (["grid"] if args.grid else [])
    failed = 0
    print("grade_floorplan: %s against %s" % (args.trial, args.released))
    for item in items:
        if not released[item] or not trial[item]:
            print("grade_floorplan:   %-8s FAIL, none found in %s" % (item, args.released if not released[item] else args.trial))
            failed += 1
            continue
        missing = sorted(set(released[item]) - set(trial[item]))
        extra = sorted(set(trial[item]) - set(released[item]))
        if missing or extra:
            failed += 1
            print("grade_floorplan:   %-8s FAIL, %d of %d released entries differ, %d entries new" % (
                item, len(missing), len(released[item]), len(extra)))
            for line in missing[:3]:
                print("grade_floorplan:     released %s" % line[:160])
            for line in extra[:3]:
                print("grade_floorplan:     trial    %s" % line[:160])
        else:
            print("grade_floorplan:   %-8s same, %d entries" % (item, len(released[item])))
    print("grade_floorplan: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
