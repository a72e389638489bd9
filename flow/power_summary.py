#!/usr/bin/env python3
# Flow's power against sign-off's

import argparse
import csv
import json
import os
import sys

CLASSES = ("power", "internal_power", "switching_power", "leakage_power", "clock_power", "sequential_power",
           "combinational_power", "macro_power")
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("\t")
            if len(words) != 2:
                raise ValueError("%s line %d is not a name and a value" % (path, number))
            figures[words[0]] = words[1].strip()
    missing = [name for name in CLASSES if name + "_mw" not in figures]
    if missing:
        raise ValueError("%s lacks %s" % (path, ", ".join(name + "_mw" for name in missing)))
    return figures


def read_signoff(path, partitions, partition_mw):
    with open(path) as handle:
        figures = json.load(handle)["figures"]
    missing = [name for name in CLASSES if name + "_mw" not in figures]
    if missing:
        raise ValueError("%s lacks %s" % (path, ", ".join(name + "_mw" for name in missing)))
    values = {name: float(figures[name + "_mw"]) for name in CLASSES}

    # Take out the partitions, which sign-off counts in the total and the macros at their own run's figure
    for name in ("power", "macro_power"):
        values[name] -= partitions * partition_mw
    return values


def read_instances(path):
    cells = {}
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or not set(("instance", "cell") + COLUMNS) <= set(rows.fieldnames):
            raise ValueError("%s has not the columns instance, cell, %s" % (path, ", ".join(COLUMNS)))
        for row in rows:
            sums = cells.setdefault(row["cell"], [0, 0.0, 0.0, 0.0, 0.0])
            sums[0] += 1
            for index, column in enumerate(COLUMNS, 1):
                sums[index] += float(row[column])
    if not cells:
        raise ValueError("%s holds no instance" % path)
    return cells


def percent(flow, signoff):
    return "%+.1f%%" % (100.0 * (flow - signoff) / signoff) if signoff else "-"


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's power figures with a sign-off power report")
    parser.add_argument("--flow", required=True, help="figures.tsv of the flow's report")
    parser.add_argument("--signoff", required=True, help="report.json of sign-off's power check")
    parser.add_argument("--partitions", type=int, default=0, help="partition instances that sign-off adds at the top")
    parser.add_argument("--partition-mw", type=float, default=0.0, help="figure at which sign-off adds each partition")
    parser.add_argument("--flow-instances", help="instances.tsv of the flow's report")
    parser.add_argument("--signoff-instances", help="instances.tsv of sign-off's power check")
    parser.add_argument("--cells", type=int, default=12, help="cells listed by their difference")
    arguments = parser.parse_args()

    for path in (arguments.flow, arguments.signoff, arguments.flow_instances, arguments.signoff_instances):
        if path and not os.path.isfile(path):
            print("power_summary: no file %s" % path)
            sys.exit(1)
    if arguments.partitions and arguments.partition_mw <= 0.0:
        print("power_summary: --partitions needs the partition's figure, --partition-mw")
        sys.exit(1)

    # Compare class by class
    print("power_summary: %s against %s" % (arguments.flow, arguments.signoff), flush=True)
    try:
        flow = read_figures(arguments.flow)
        signoff = read_signoff(arguments.signoff, arguments.partitions, arguments.partition_mw)
    except (OSError, ValueError, KeyError) as error:
        print("power_summary: %s" % error)
        sys.exit(1)
    if arguments.partitions:
        print("power_summary: sign-off's total and macros without its %d partitions at %.3f mW" %
              (arguments.partitions, arguments.partition_mw))
    print("%-22s %10s %10s %10s %8s" % ("class", "flow mW", "sign-off", "diff mW", "diff"))
    for name in CLASSES:
        value = float(flow[name + "_mw"])
        print("%-22s %10.3f %10.3f %+10.3f %8s" % (name, value, signoff[name], value - signoff[name],
                                                   percent(value, signoff[name])))

    # Compare cell by cell where both instance tables are given
    if arguments.flow_instances and arguments.signoff_instances:
        try:
            flow_cells = read_instances(arguments.flow_instances)
            signoff_cells = read_instances(arguments.signoff_instances)
        except (OSError, ValueError, KeyError) as error:
            print("power_summary: %s" % error)
            sys.exit(1)
        names = set(flow_cells) | set(signoff_cells)
        empty = [0, 0.0, 0.0, 0.0, 0.0]
        ranked = sorted(names, key=lambda name: -abs(flow_cells.get(name, empty)[4] - signoff_cells.get(name, empty)[4]))
        print("%-32s %7s %7s %9s %9s %9s %9s" % ("cell", "flow", "sign-off", "int flow", "int s-o", "sw flow", "sw s-o"))
        for name in ranked[:arguments.cells]:
            ours = flow_cells.get(name, empty)
            theirs = signoff_cells.get(name, empty)
            print("%-32s %7d %7d %9.4f %9.4f %9.4f %9.4f" % (name, ours[0], theirs[0], ours[1] * 1e3, theirs[1] * 1e3,
                                                              ours[2] * 1e3, theirs[2] * 1e3))


if __name__ == "__main__":
    main()
