#!/usr/bin/env python3
# ------------------------------------------------------------------
# overflow_check.py
# Global-route overflow handed to detailed routing
# ------------------------------------------------------------------

import argparse
import re
import sys

COLUMN_UM = 25.0
LINE = re.compile(r"^(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (\d+) (\d+)$")
COUNT = re.compile(r"^markers (\d+)$")


def read_report(path):
    edges = []
    count = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            match = LINE.match(text)
            if match and count is None:
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                capacity, usage = (int(value) for value in match.groups()[4:])
                edges.append((x0, y0, x1, y1, capacity, usage))
                continue
            match = COUNT.match(text)
            if match and count is None:
                count = int(match.group(1))
                continue
            raise ValueError("%s:%d: unparsed line: %s" % (path, number, text))
    if count is None:
        raise ValueError("%s: no marker count, so the report is cut short" % path)
    if count != len(edges):
        raise ValueError("%s: %d edges listed against a count of %d" % (path, len(edges), count))
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="overflow report of the global-route stage")
    args = parser.parse_args()

    try:
        edges = read_report(args.report)
    except (OSError, ValueError) as error:
        print("FAIL overflow: %s" % error)
        return 1

    tracks = sum(max(usage - capacity, 1) for *_, capacity, usage in edges)
    columns = {}
    for x0, y0, x1, y1, capacity, usage in edges:
        column = int(((x0 + x1) / 2) // COLUMN_UM)
        columns[column] = columns.get(column, 0) + max(usage - capacity, 1)
    for column in sorted(columns):
        print("x %5.0f to %5.0f um: %d tracks" % (column * COLUMN_UM, (column + 1) * COLUMN_UM, columns[column]))
    if edges:
        print("FAIL overflow: %d tracks on %d gcell edges handed to detailed routing" % (tracks, len(edges)))
        return 1
    print("PASS overflow: no gcell edge over its capacity at the end of global routing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
