#!/usr/bin/env python3
# ------------------------------------------------------------------
# net_lengths.py
# Routed length of the nets a change touched
# ------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    sys.exit("net_lengths: %s" % message)


def read_table(report):
    """Net, pin count, span and driver of each net of the ECO report."""
    rows = []
    listing = False
    try:
        lines = open(report).read().splitlines()
    except OSError as error:
        fail("can't read %s: %s" % (report, error.strerror))
    for line in lines:
        words = line.split()
        if words[:3] == ["net", "pins", "span_um"]:
            listing = True
            continue
        if listing and len(words) >= 4 and words[1].isdigit():
            rows.append((words[0].replace("\\", ""), int(words[1]), float(words[2]), words[3]))
        elif listing:
            listing = False
    if not rows:
        fail("no net table in %s" % report)
    return rows


def routed_lengths(def_path, wanted):
    """Sum of the wire segments of each wanted net, in um."""
    try:
        text = open(def_path).read()
    except OSError as error:
        fail("can't read %s: %s" % (def_path, error.strerror))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if not units or start < 0 or end < 0:
        fail("%s has no units or no NETS section" % def_path)
    scale = float(units.group(1))
    lengths = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", text[start:end], re.S):
        name = match.group(1).replace("\\", "")
        if name not in wanted:
            continue
        total = 0.0
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", match.group(2))[1:]:
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                total += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
                x0, y0 = x1, y1
        lengths[name] = total / scale
    return lengths


def main():
    parser = argparse.ArgumentParser(description="routed length of the nets a change touched")
    parser.add_argument("report", help="the ECO stage's report with its net table")
    parser.add_argument("final_def", help="routed DEF of the change's layout")
    args = parser.parse_args()

    rows = read_table(args.report)
    lengths = routed_lengths(args.final_def, {row[0] for row in rows})
    missing = [row[0] for row in rows if row[0] not in lengths]
    if missing:
        fail("not in %s: %s" % (args.final_def, " ".join(missing)))
    print("%-28s %5s %9s %10s  %s" % ("net", "pins", "span_um", "routed_um", "driver"))
    for name, pins, span, driver in rows:
        print("%-28s %5d %9.1f %10.1f  %s" % (name, pins, span, lengths[name], driver))


if __name__ == "__main__":
    main()
