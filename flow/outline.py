#!/usr/bin/env python3
# ------------------------------------------------------------------
# outline.py
# Die and core outline from the synthesized area
# ------------------------------------------------------------------

import argparse
import glob
import math
import os
import re
import sys

UTILIZATION = 0.52
ASPECT = 4.0
ROW_UM = 0.27
COLUMN_UM = 0.108
MARGIN_UM = 2.16
SCAN_TWIN = re.compile(r"^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def round_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(args.platform, "lef", "fakeram*.lef"))
    sizes = lef_sizes(lefs)

    with open(args.netlist) as handle:
        text = handle.read()

    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    unknown = set()
    for master, _ in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            macro_area += width * height
            macros += 1
            continue
        cells += 1
        cell_area += width * height
        twin = SCAN_TWIN.match(master)
        if twin:
            scan = sizes["SDFH%s_ASAP7_75t_%s" % twin.groups()]
            scan_area += (scan[0] - width) * scan[1]

    if unknown:
        sys.exit("outline: cells without a LEF size: %s" % " ".join(sorted(unknown)))
    if cells == 0 or macros == 0:
        sys.exit("outline: %d cells and %d macros read from %s" % (cells, macros, args.netlist))

    # core from the scanned cell area and the macros at the target use
    total = cell_area + scan_area + macro_area
    core = total / UTILIZATION
    height = round_up(math.sqrt(core / ASPECT), ROW_UM)
    width = round_up(ASPECT * height, COLUMN_UM)
    die_width = width + 2 * MARGIN_UM
    die_height = height + 2 * MARGIN_UM

    with open(args.output, "w") as handle:
        handle.write("# ------------------------------------------------------------------\n")
        handle.write("# %s\n" % os.path.basename(args.output))
        handle.write("# Outline written by flow/outline.py\n")
        handle.write("# ------------------------------------------------------------------\n\n")
        handle.write("# cells %d, cell area %.1f, scan growth %.1f, macros %d, macro area %.1f um2\n"
                     % (cells, cell_area, scan_area, macros, macro_area))
        handle.write("# core %.3f x %.3f um, %.1f%% used\n\n"
                     % (width, height, 100.0 * total / (width * height)))
        handle.write("export DIE_AREA  = 0 0 %.3f %.3f\n" % (die_width, die_height))
        handle.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n"
                     % (MARGIN_UM, MARGIN_UM, MARGIN_UM + width, MARGIN_UM + height))
    print("outline: core %.3f x %.3f um for %.1f um2 at %.0f%%" % (width, height, total, 100 * UTILIZATION))


if __name__ == "__main__":
    main()
