#!/usr/bin/env python3
# Manifest of a level's hand-off views

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "slow, 1.08 V, 125 C", "typ": "typical, 1.20 V, 25 C", "fast": "fast, 1.32 V, -40 C"}
MODES = {"func": "functional", "shift": "scan shift"}

# What each view is, from the end of its name, with bytes that such a file holds near its start and
# ends with. A view that is cut short or holds something else fails here rather than in the reader's tool.
KINDS = [
    (".gds", "GDS", "layout, the kit's cells and SRAMs merged in", b"\x00\x06\x00\x02", None),
    (".lef", "LEF", "abstract with outline, pins, supply pins and blockages", b"MACRO", b"END LIBRARY"),
    (".lib", "Liberty", "timing model", b"library", b"}"),
    (".v", "Verilog", "routed netlist with the scan chains stitched", b"module", b"endmodule"),
    (".spef", "SPEF", "parasitics of the routed layout", b"*SPEF", None),
    (".sdc", "SDC", "constraints, written by the timer on the routed layout", b"create_clock", None),
]


def describe(level, path):
    for suffix, kind, content, head, tail in KINDS:
        if path.name.endswith(suffix):
            stem = path.name[: -len(suffix)]
            condition = "none"
            if stem != level:
                qualifier = stem[len(level) + 1:]
                condition = CORNERS.get(qualifier) or MODES.get(qualifier)
                if not stem.startswith(level + "_") or not condition:
                    return None
            return kind, content, condition, head, tail
    return None


def checksum(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--layout", required=True, type=Path, help="routed DEF that the views come from")
    parser.add_argument("--title-note", default="", help="words after the title, such as a speed grade")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="period that the functional constraints must give the clock")
    parser.add_argument("views", nargs="+", type=Path)
    args = parser.parse_args()
    periods = {}
    for item in args.period:
        clock, _, value = item.partition("=")
        try:
            periods[clock] = float(value)
        except ValueError:
            parser.error(f"--period {item} gives no clock and period")

    folder = args.views[0].parent
    faults = []

    # Check that every view is there, whole and of its kind
    rows = []
    for path in args.views:
        if path.parent != folder:
            faults.append(f"{path} is not in {folder}")
            continue
        found = describe(args.level, path)
        if found is None:
            faults.append(f"{path.name} is no view of {args.level} that the manifest knows")
            continue
        kind, content, condition, head, tail = found
        if not path.is_file():
            faults.append(f"{path.name} is missing")
            continue
        size = path.stat().st_size
        if size == 0:
            faults.append(f"{path.name} is empty")
            continue
        with path.open("rb") as stream:
            first = stream.read(4096)
            stream.seek(max(0, size - 64))
            last = stream.read().rstrip()
        if head not in first:
            faults.append(f"{path.name} does not start as a {kind} file does")
        if tail is not None and not last.endswith(tail):
            faults.append(f"{path.name} does not end as a {kind} file does, so it may be cut short")
        # Hold the functional constraints to the clock periods asked for
        if periods and path.name == f"{args.level}_func.sdc":
            text = path.read_text(errors="replace")
            for clock, period in periods.items():
                found = re.search(r"^create_clock -name %s -period (\S+)" % re.escape(clock), text, re.M)
                if not found:
                    faults.append(f"{path.name} creates no clock {clock}")
                elif abs(float(found.group(1)) - period) > 0.0005:
                    faults.append(f"{path.name} gives {clock} {found.group(1)} ns, not {period:.3f} ns")
                else:
                    print(f"handoff: {args.level}: {path.name} gives {clock} {float(found.group(1)):.3f} ns")
        rows.append((path.name, kind, content, condition, size, checksum(path)))
        print(f"handoff: {args.level}: {path.name}, {size:,} bytes")

    # Stop on a file that the hand-off does not name, which a reader would take for a view
    named = {path.name for path in args.views} | {"MANIFEST.rst"}
    if folder.is_dir():
        for path in sorted(folder.iterdir()):
            if path.name not in named:
                faults.append(f"{path.name} is in {folder} but is no view of the hand-off")

    if not args.layout.is_file():
        faults.append(f"the routed layout {args.layout} is missing")
    if faults:
        for fault in faults:
            print(f"handoff: {args.level}: error: {fault}")
        (folder / "MANIFEST.rst").unlink(missing_ok=True)
        sys.exit(1)

    # Commit of the sources, and whether any tracked or new file differs from it
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    state = "clean" if not changes else f"not clean, {len(changes)} files changed or new"

    title = f"{args.level} hand-off views" + (f", {args.title_note}" if args.title_note else "")
    lines = [
        title,
        "=" * len(title),
        "",
        f"Built from commit ``{commit}`` ({state}).",
        f"Routed layout ``{args.layout.name}``, SHA-256 ``{checksum(args.layout)}``.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - View",
        "     - Corner or mode",
        "     - Bytes",
        "     - SHA-256",
    ]
    for name, kind, content, condition, size, digest in rows:
        lines += [
            f"   * - ``{name}``",
            f"     - {kind}, {content}",
            f"     - {condition}",
            f"     - {size:,}",
            f"     - ``{digest}``",
        ]
    (folder / "MANIFEST.rst").write_text("\n".join(lines) + "\n")
    print(f"handoff: {args.level}: {len(rows)} views in {folder}, commit {commit[:12]} ({state})")


if __name__ == "__main__":
    main()
