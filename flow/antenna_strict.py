#!/usr/bin/env python3
# Strict antenna check of a GDS

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--runner", default="klayout")
args = parser.parse_args()

deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
deck = open(os.path.join(deck_dir, "antenna.drc")).read()

# Count a diode only where it protects the net whose ratio is taken. The kit's deck lets any diode on a
# net lift the limit of every layer to the relaxed one, and counts a driver that only a higher metal
# joins, so nets across a partition's edge pass it unprotected.
edits = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
    (r"^( *)script_dir = .*$", r"\1script_dir = '" + deck_dir + "'"),
]
for pattern, replacement in edits:
    deck, count = re.subn(pattern, replacement, deck, flags=re.MULTILINE)
    if count == 0:
        sys.exit(f"antenna: the kit's deck has no line matching {pattern}; the strict copy can't be made")

# Write the strict copy outside the repository and run it. The deck reads paths from the GDS's folder, so
# every path it gets is absolute.
args.work = os.path.abspath(args.work)
args.gds = os.path.abspath(args.gds)
os.makedirs(args.work, exist_ok=True)
strict = os.path.join(args.work, "antenna_strict.drc")
report = os.path.join(args.work, "antenna_strict.lyrdb")
open(strict, "w").write(deck)
if os.path.exists(report):
    os.remove(report)
print(f"antenna: strict deck on {args.gds}, top cell {args.top}", flush=True)
command = args.runner.split() + ["-b", "-r", strict, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
                                 "-rd", f"report={report}"]
with open(os.path.join(args.work, "antenna_strict.log"), "w") as log:
    status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
if status != 0 or not os.path.exists(report):
    sys.exit(f"antenna: the deck ended with status {status} and no report; see {args.work}/antenna_strict.log")

# Count the markers of each rule
root = ElementTree.parse(report).getroot()
rules = [category.findtext("name") for category in root.find("categories").iter("category")]
if not rules:
    sys.exit("antenna: the report lists no rules, so the deck did not run")
counts = {rule: 0 for rule in rules}
for item in root.find("items").iter("item"):
    counts[item.findtext("category").strip("'")] = counts.get(item.findtext("category").strip("'"), 0) + 1
for rule, count in counts.items():
    if count:
        print(f"antenna: {rule}: {count} markers")
total = sum(counts.values())
print(f"antenna: {len(rules)} rules, {total} markers in all")
sys.exit(1 if total else 0)
