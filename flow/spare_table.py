#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_table.py
# Spare cell tables from the spare report
# ------------------------------------------------------------------

import argparse
import re
import sys
import textwrap

BEGIN = ".. spare tables begin"
END = ".. spare tables end"
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def fail(message):
    sys.exit("spare_table: %s" % message)


# ================================================================
# Report reader
# ================================================================

def read_report(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        fail("can't read %s: %s" % (path, error.strerror))

    masters = {}
    kinds = None
    groups = []
    totals = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if line.startswith("# masters:"):
            for item in line.split(":", 1)[1].split(","):
                kind, _, master = item.strip().partition("=")
                if not kind or not master:
                    fail("%s line %d: can't read the master '%s'" % (path, number, item.strip()))
                masters[kind] = master
            continue
        if not words or line.startswith("#"):
            continue

        # header, groups, totals
        if kinds is None:
            if words[:3] == ["group", "x_um", "y_um"] and words[-1] == "total" and len(words) > 4:
                kinds = words[3:-1]
            continue
        if totals is not None:
            break
        if words[0] == "total":
            counts = words[1:]
            if len(counts) != len(kinds) + 1 or not all(value.isdigit() for value in counts):
                fail("%s line %d: the totals line has no count for every type" % (path, number))
            totals = [int(value) for value in counts]
            continue
        if len(words) != len(kinds) + 4 or not words[0].isdigit() \
                or not all(NUMBER.match(value) for value in words[1:3]) \
                or not all(value.isdigit() for value in words[3:]):
            fail("%s line %d: can't read the group line '%s'" % (path, number, line.strip()))
        counts = [int(value) for value in words[3:]]
        groups.append({
            "index": int(words[0]),
            "x": float(words[1]),
            "y": float(words[2]),
            "counts": counts[:-1],
            "total": counts[-1],
        })

    check(path, masters, kinds, groups, totals)
    return masters, kinds, groups


def check(path, masters, kinds, groups, totals):
    if kinds is None:
        fail("%s has no group header line" % path)
    if not groups:
        fail("%s has no group" % path)
    if totals is None:
        fail("%s ends before its totals line" % path)
    missing = [kind for kind in kinds if kind not in masters]
    if missing:
        fail("%s names no master for %s" % (path, ", ".join(missing)))
    indices = [group["index"] for group in groups]
    if indices != list(range(1, len(groups) + 1)):
        fail("%s numbers its groups out of order or with gaps" % path)
    for group in groups:
        if sum(group["counts"]) != group["total"]:
            fail("%s: the counts of group %d add up to %d, not %d"
                 % (path, group["index"], sum(group["counts"]), group["total"]))
    sums = [sum(column) for column in zip(*(group["counts"] for group in groups))]
    sums.append(sum(group["total"] for group in groups))
    if sums != totals:
        fail("%s: the groups add up to %s, where the totals line gives %s"
             % (path, " ".join(map(str, sums)), " ".join(map(str, totals))))


def read_taken(path):
    """Spare cells that a metal-only change took, from its stage report."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail("can't read %s: %s" % (path, error.strerror))
    taken = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] != "taken":
            continue
        match = re.match(r"^spare_g(\d+)_([a-z0-9]+)_\d+$", words[1]) if len(words) == 5 else None
        if not match:
            fail("%s line %d: can't read the spare '%s'" % (path, number, line.strip()))
        taken.append((int(match.group(1)), match.group(2), words[1]))
    if not taken:
        fail("%s lists no spare cell taken" % path)
    return taken


# ================================================================
# RST
# ================================================================

def rst_table(title, header, rows, right=()):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells, head=False):
        text = []
        for column, (cell, width) in enumerate(zip(cells, widths)):
            text.append(str(cell).rjust(width) if column in right and not head else str(cell).ljust(width))
        return ("   " + "  ".join(text)).rstrip()

    out = [".. table:: %s" % title, "", rule, line(header, True), rule]
    out += [line(row) for row in rows]
    out += [rule, ""]
    return out


def grouped(value):
    return "{:,}".format(value)


def tables(path, taken_path=None, release=None):
    masters, kinds, groups = read_report(path)
    taken = read_taken(taken_path) if taken_path else []
    for index, kind, name in taken:
        if kind not in kinds or not 1 <= index <= len(groups):
            fail("%s takes %s, which the spare report does not hold" % (taken_path, name))
    total = sum(group["total"] for group in groups)
    sizes = sorted({group["total"] for group in groups})
    size = str(sizes[0]) if len(sizes) == 1 else "%d to %d" % (sizes[0], sizes[-1])

    # totals by type
    sentence = ("The layout holds %s spare cells in %d groups. Their types, masters and "
                "totals are given below." % (grouped(total), len(groups)))
    out = textwrap.wrap(sentence, 78) + [""]
    rows = []
    for column, kind in enumerate(kinds):
        counts = sorted({group["counts"][column] for group in groups})
        share = str(counts[0]) if len(counts) == 1 else "%d to %d" % (counts[0], counts[-1])
        rows.append((kind, masters[kind], share, grouped(sum(group["counts"][column] for group in groups))))
    rows.append(("all", "", size, grouped(total)))
    header = ("Type", "Master", "Per group", "Total")
    if taken:
        header += ("Taken in %s" % release, "Left")
        used = [sum(1 for item in taken if item[1] == kind) for kind in kinds]
        rows = [row + (str(count), grouped(int(row[3].replace(",", "")) - count))
                for row, count in zip(rows, used + [len(taken)])]
    out += rst_table("Spare cells by type", header, rows, right=tuple(range(2, len(header))))

    # every group
    sentence = ("Each group is given below by its index, which names its cells, and by "
                "the centre of its two rows.")
    out += textwrap.wrap(sentence, 78) + [""]
    header = ("Group", "x (um)", "y (um)") + tuple(kinds)
    rows = [("%d" % group["index"], "%.3f" % group["x"], "%.3f" % group["y"]) + tuple(group["counts"])
            for group in groups]
    if taken:
        sentence = ("The column Taken names the cells of each group that release %s uses."
                    % release)
        out += textwrap.wrap(sentence, 78) + [""]
        header += ("Taken",)
        rows = [row + (" ".join(sorted("%s_%s" % (item[1], item[2].rsplit("_", 1)[1])
                                       for item in taken if item[0] == group["index"])) or "none",)
                for row, group in zip(rows, groups)]
    out += rst_table("Spare cell groups", header, rows, right=tuple(range(len(header) - (1 if taken else 0))))
    return "\n".join(out).rstrip() + "\n"


# ================================================================
# Main
# ================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="spares.rpt of the layout")
    parser.add_argument("--taken", metavar="REPORT",
                        help="the ECO stage's report of a metal-only change, whose spares are marked")
    parser.add_argument("--release", default="2.1", help="the change's release, for the tables")
    parser.add_argument("--update", metavar="RST",
                        help="replace the lines between the spare table markers of this document")
    args = parser.parse_args()

    text = tables(args.report, args.taken, args.release)
    if not args.update:
        sys.stdout.write(text)
        return

    with open(args.update) as handle:
        lines = handle.read().split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1 or lines.index(BEGIN) > lines.index(END):
        fail("%s needs one '%s' line before one '%s' line" % (args.update, BEGIN, END))
    begin, end = lines.index(BEGIN), lines.index(END)
    lines[begin + 1:end] = [""] + text.rstrip("\n").split("\n") + [""]
    with open(args.update, "w") as handle:
        handle.write("\n".join(lines))
    print("spare_table: tables of %s written into %s" % (args.report, args.update))


if __name__ == "__main__":
    main()
