#!/usr/bin/env python3
# Synthesized sizes of the sky130 reference and the IHP build

import argparse
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
LIBERTY = {
    "sky130": [os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"),
               os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib")],
    "ihp": [os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"),
            os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"),
            os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib")],
}
MACRO = re.compile(r"^(sky130_sram_|RM_IHPSG13_)")


def fail(message):
    print("synth_figures: FAIL, %s" % message)
    sys.exit(1)


# Area, flop and clock-gate flags of each cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail("no Liberty %s" % path)
        cell = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"area": None, "flop": False, "gate": False})
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if match and cell["area"] is None:
                    cell["area"] = float(match.group(1))
                elif re.match(r"\s*ff\s*\(", line):
                    cell["flop"] = True
                elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell["gate"] = True
    return cells


def count(path, cells):
    if not os.path.isfile(path):
        fail("no netlist %s" % path)
    with open(path) as handle:
        text = handle.read()
    figures = {"cells": 0, "flops": 0, "gates": 0, "macros": 0, "cell_area": 0.0, "macro_area": 0.0, "blocks": 0}
    for master, _ in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        if master not in cells:
            if master.startswith(("sky130_", "sg13g2_", "RM_IHPSG13_")):
                fail("%s: no Liberty cell %s" % (path, master))
            figures["blocks"] += 1
            continue
        cell = cells[master]
        if MACRO.match(master):
            figures["macros"] += 1
            figures["macro_area"] += cell["area"]
            continue
        figures["cells"] += 1
        figures["cell_area"] += cell["area"]
        figures["flops"] += cell["flop"]
        figures["gates"] += cell["gate"]
    return figures


def main():
    parser = argparse.ArgumentParser(description="Count cells, flops, clock gates, macros and area of both kits' netlists")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("MODULE", "SKY130_NETLIST", "IHP_NETLIST"))
    parser.add_argument("--out", help="table to write, reStructuredText")
    arguments = parser.parse_args()

    libraries = {kit: read_liberty(paths) for kit, paths in LIBERTY.items()}
    rows = []
    for module, sky130_path, ihp_path in arguments.level:
        for kit, path in (("sky130", sky130_path), ("ihp", ihp_path)):
            figures = count(path, libraries[kit])
            print("synth_figures: %s %s: %d cells, %d flops, %d clock gates, %d macros, cell area %.0f um2, "
                  "macro area %.0f um2%s" % (module, kit, figures["cells"], figures["flops"], figures["gates"],
                  figures["macros"], figures["cell_area"], figures["macro_area"],
                  ", %d partition instances" % figures["blocks"] if figures["blocks"] else ""), flush=True)
            rows.append((module, kit, figures))

    if arguments.out:
        os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
        lines = ["Written by checks/synth_figures.py. Areas in um2, from each kit's Liberty.", "",
                 ".. list-table::", "   :header-rows: 1", "",
                 "   * - Level", "     - Kit", "     - Cells", "     - Flops", "     - Clock gates", "     - Macros",
                 "     - Cell area", "     - Macro area", "     - Total area"]
        for module, kit, figures in rows:
            values = [module, kit, figures["cells"], figures["flops"], figures["gates"], figures["macros"],
                      "%.0f" % figures["cell_area"], "%.0f" % figures["macro_area"],
                      "%.0f" % (figures["cell_area"] + figures["macro_area"])]
            lines += [("   * - " if index == 0 else "     - ") + str(value) for index, value in enumerate(values)]
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("synth_figures: wrote %s" % arguments.out)


if __name__ == "__main__":
    main()
