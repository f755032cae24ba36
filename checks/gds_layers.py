#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_layers.py
# Layers that differ between two GDS releases
# ------------------------------------------------------------------

import argparse
import collections
import glob
import os
import re
import subprocess
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PASS, DISALLOWED, UNCOMPARED = 0, 1, 2
DEFAULT_PLATFORM = "/opt/orfs/flow/platforms/asap7"
# Tiles of 10 um ran fastest on the 2.0 layout, against 5, 20 and 50 um.
TILE_UM = 10.0
NUMBERED = re.compile(r"^(\d+)/(\d+)$")
RANGE = re.compile(r"^([A-Za-z_]+)(\d+)-([A-Za-z_]+)(\d+)$")


class CompareError(Exception):
    pass


# ================================================================
# Layer names
# ================================================================

def platform_file(platform, pattern):
    found = sorted(glob.glob(os.path.join(platform, "**", pattern), recursive=True))
    if len(found) != 1:
        raise CompareError("%d files match %s under %s, one was expected" % (len(found), pattern, platform))
    return found[0]


def read_layer_names(platform):
    names = {}

    # Display names such as "19 / 251 M1 pin"
    root = ElementTree.parse(platform_file(platform, "*.lyp")).getroot()
    for entry in root.iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)@", entry.findtext("source") or "")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if not source or not label:
            continue
        purpose = "_".join(label[1:]).lower()
        name = label[0] if purpose in ("", "drawing") else "%s.%s" % (label[0], purpose)
        names[(int(source.group(1)), int(source.group(2)))] = name

    # LEF/DEF layer map for pairs the display file lacks
    with open(platform_file(platform, "*.lyt")) as handle:
        text = handle.read()
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)

    if not names:
        raise CompareError("no layer names found under %s" % platform)
    return names


def mask_of(name):
    return name.split(".")[0]


def parse_allowed(text, names):
    known = {}
    for pair, name in names.items():
        known.setdefault(name.upper(), set()).add(pair)
        known.setdefault(mask_of(name).upper(), set()).add(pair)

    allowed = set()
    for token in filter(None, (part.strip() for part in text.split(","))):
        numbered = NUMBERED.match(token)
        if numbered:
            allowed.add((int(numbered.group(1)), int(numbered.group(2))))
            continue
        span = RANGE.match(token)
        if span:
            prefix, first, other, last = span.groups()
            if prefix.upper() != other.upper() or int(first) > int(last):
                raise CompareError("allowed range %s is not of the form M2-M7" % token)
            members = ["%s%d" % (prefix, number) for number in range(int(first), int(last) + 1)]
        else:
            members = [token]
        for member in members:
            if member.upper() not in known:
                raise CompareError("allowed layer %s is not in the platform's layer names" % member)
            allowed |= known[member.upper()]
    return allowed


# ================================================================
# Layout reading
# ================================================================

def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError("%s: no such file" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError("%s: unreadable: %s" % (path, str(error).strip()))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError("%s: %d top cells (%s), one was expected"
                           % (path, len(tops), " ".join(cell.name for cell in tops) or "none"))
    return layout, tops[0]


def flat_counts(layout, top):
    # Shapes of each cell times the number of times it is placed under top
    placed = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placed[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            placed[instance.cell_index] += placed[index] * instance.size()

    counts = collections.Counter()
    texted = set()
    for index, times in placed.items():
        if times == 0:
            continue
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            shapes = cell.shapes(layer)
            counts[(info.layer, info.datatype)] += times * shapes.size()
            if next(iter(shapes.each(db.Shapes.STexts)), None) is not None:
                texted.add((info.layer, info.datatype))
    return counts, texted


def layer_index(layout, pair):
    # An empty layer stands in for one the file lacks
    found = layout.find_layer(*pair)
    return layout.layer(*pair) if found is None else found


def text_keys(layout, top, pair):
    shapes = top.begin_shapes_rec(layer_index(layout, pair))
    shapes.shape_flags = db.Shapes.STexts
    keys = set()
    for text in db.Texts(shapes).each():
        keys.add((text.string, text.x, text.y, text.trans.rot))
    return keys


# ================================================================
# Comparison
# ================================================================

def xor_layers(before, after, pairs, threads, tile_um):
    (layout_a, top_a), (layout_b, top_b) = before, after
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)

    results = {}
    script = []
    for number, pair in enumerate(pairs):
        processor.input("a%d" % number, top_a.begin_shapes_rec(layer_index(layout_a, pair)))
        processor.input("b%d" % number, top_b.begin_shapes_rec(layer_index(layout_b, pair)))
        results[pair] = db.Region()
        processor.output("x%d" % number, results[pair])
        script.append("_output(x%d, a%d ^ b%d);" % (number, number, number))
    processor.queue("\n".join(script))
    try:
        processor.execute("GDS layer XOR")
    except RuntimeError as error:
        raise CompareError("the XOR failed: %s" % str(error).strip())
    return results


def compare(path_a, path_b, names, allowed, threads, tile_um):
    before, after = read_layout(path_a), read_layout(path_b)
    (layout_a, top_a), (layout_b, top_b) = before, after
    if top_a.name != top_b.name:
        raise CompareError("top cells differ: %s in %s, %s in %s" % (top_a.name, path_a, top_b.name, path_b))
    if layout_a.dbu != layout_b.dbu:
        raise CompareError("database units differ: %g um against %g um" % (layout_a.dbu, layout_b.dbu))

    (counts_a, texted_a), (counts_b, texted_b) = flat_counts(*before), flat_counts(*after)
    pairs = sorted(pair for pair in set(counts_a) | set(counts_b) if counts_a[pair] or counts_b[pair])
    if not pairs:
        raise CompareError("neither file has shapes under its top cell")

    xors = xor_layers(before, after, pairs, threads, tile_um)

    rows = []
    for pair in pairs:
        texts_a = text_keys(layout_a, top_a, pair) if pair in texted_a else set()
        texts_b = text_keys(layout_b, top_b, pair) if pair in texted_b else set()
        area = xors[pair].area() * layout_a.dbu * layout_a.dbu
        missing = "before" if counts_a[pair] == 0 else "after" if counts_b[pair] == 0 else ""
        texts = len(texts_a ^ texts_b)
        changed = bool(missing) or not xors[pair].is_empty() or texts > 0
        rows.append({
            "name": names.get(pair, "unnamed"),
            "pair": pair,
            "before": counts_a[pair],
            "after": counts_b[pair],
            "area": area,
            "texts": texts,
            "changed": changed,
            "missing": missing,
            "allowed": pair in allowed,
            "box": xors[pair].bbox(),
        })
    return top_a.name, layout_a.dbu, rows


# ================================================================
# Report
# ================================================================

COLUMNS = ("Layer", "L/D", "Shapes before", "Shapes after", "XOR area (um2)", "Texts differing", "Changed", "Allowed")


def table(rows):
    lines = []
    cells = [COLUMNS]
    for row in rows:
        changed = "yes" if row["changed"] else "no"
        if row["missing"]:
            changed = "yes, missing %s" % row["missing"]
        cells.append((row["name"], "%d/%d" % row["pair"], str(row["before"]), str(row["after"]),
                      "%.6g" % row["area"], str(row["texts"]), changed, "yes" if row["allowed"] else "no"))
    widths = [max(len(line[column]) for line in cells) for column in range(len(COLUMNS))]
    for number, line in enumerate(cells):
        lines.append("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def verdict(rows, dbu):
    lines = []
    failures = []
    for row in rows:
        if not row["changed"]:
            continue
        where = ""
        if not row["box"].empty():
            box = row["box"]
            where = " at (%.3f %.3f) (%.3f %.3f) um" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
        label = "%s %d/%d" % (row["name"], row["pair"][0], row["pair"][1])
        if row["missing"]:
            failures.append("%s has no shapes in the %s file" % (label, row["missing"]))
        elif not row["allowed"]:
            failures.append("%s changed outside the allowed layers%s" % (label, where))
        else:
            lines.append("changed %s%s" % (label, where))
    lines += ["FAIL %s" % failure for failure in failures]
    return lines, failures


def run(args):
    names = read_layer_names(args.platform)
    allowed = parse_allowed(args.allowed or "", names)
    start = time.time()
    top, dbu, rows = compare(args.before, args.after, names, allowed, args.threads, args.tile)
    notes, failures = verdict(rows, dbu)
    changed = [row["name"] for row in rows if row["changed"]]

    lines = ["before  %s" % os.path.abspath(args.before),
             "after   %s" % os.path.abspath(args.after),
             "top     %s, database unit %g um" % (top, dbu),
             "allowed %s" % (args.allowed or "none"),
             ""]
    lines += table(rows)
    lines += [""] + notes
    lines.append("changed layers: %s" % (", ".join(changed) or "none"))
    lines.append("%d layers compared in %.1f s" % (len(rows), time.time() - start))
    lines.append("gds layers: %s" % ("FAIL" if failures else "PASS"))
    print("\n".join(lines))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return DISALLOWED if failures else PASS


# ================================================================
# Self-test
# ================================================================

def small_layout(path, top="block", dbu=0.001, second_top=False, skip=(), moves=None, shift=(0, 0)):
    layout = db.Layout()
    layout.dbu = dbu
    cell = layout.create_cell(top)
    leaf = layout.create_cell("leaf")
    moves = moves or {}
    shapes = {
        (19, 0): db.Box(0, 0, 200, 1000),
        (20, 0): db.Box(0, 0, 5000, 100),
        (30, 0): db.Box(1000, 0, 1100, 5000),
    }
    for pair, box in shapes.items():
        if pair not in skip:
            leaf.shapes(layout.layer(*pair)).insert(box.moved(*moves.get(pair, (0, 0))))
    placement = db.Trans(db.Vector(*shift))
    cell.insert(db.CellInstArray(leaf.cell_index(), placement, db.Vector(10000, 0), db.Vector(0, 10000), 2, 2))
    label = db.Text("net_a", db.Trans(db.Vector(*moves.get((20, 2), (100, 50)))))
    cell.shapes(layout.layer(20, 2)).insert(label)
    if second_top:
        layout.create_cell("stray").shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 10, 10))
    layout.write(path)


def run_case(args, before, after, allowed, report, tile=None):
    command = [sys.executable, os.path.abspath(__file__), "--before", before, "--after", after,
               "--report", report, "--platform", args.platform, "--threads", str(args.threads)]
    if allowed is not None:
        command += ["--allowed", allowed]
    if tile is not None:
        command += ["--tile", str(tile)]
    if os.path.exists(report):
        os.remove(report)
    done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

    # Changed layers and the XOR area of each, read back from the report
    changed, areas = set(), {}
    if os.path.isfile(report):
        with open(report) as handle:
            text = handle.read()
        match = re.search(r"^changed layers: (.*)$", text, re.M)
        if match and match.group(1) != "none":
            changed = set(match.group(1).split(", "))
        for row in re.findall(r"^(\S+)\s+\d+/\d+\s+\d+\s+\d+\s+(\S+)\s", text, re.M):
            areas[row[0]] = float(row[1])
    return done.returncode, changed, areas, done.stdout


def selftest(args):
    folder = os.path.abspath(args.selftest)
    cases = os.path.join(folder, "cases")
    os.makedirs(cases, exist_ok=True)

    # Small pairs, one fault each
    path = lambda name: os.path.join(cases, name + ".gds")
    small_layout(path("clean"))
    small_layout(path("m2_moved"), moves={(20, 0): (0, 20)})
    small_layout(path("array_moved"), shift=(40, 0))
    small_layout(path("label_moved"), moves={(20, 2): (100, 60)})
    small_layout(path("m3_missing"), skip=[(30, 0)])
    small_layout(path("renamed"), top="other")
    small_layout(path("two_tops"), second_top=True)
    small_layout(path("fine_grid"), dbu=0.0005)
    with open(path("clean"), "rb") as handle:
        data = handle.read()
    with open(path("truncated"), "wb") as handle:
        handle.write(data[:len(data) // 2])

    # Label, after file, allowed list, exit status, changed layers and
    # XOR areas in um2. The 1 um tiles cut every shape, so an area only
    # comes out right when the tile pieces are neither lost nor counted twice.
    expected = [
        ("identical files", "clean", None, PASS, set(), {"M1": 0.0, "M2": 0.0, "M3": 0.0}),
        ("M2 moved, M2 allowed", "m2_moved", "M2", PASS, {"M2"}, {"M2": 0.8, "M1": 0.0}),
        ("M2 moved, M3 allowed", "m2_moved", "M3", DISALLOWED, {"M2"}, {"M2": 0.8}),
        ("array moved", "array_moved", "M1-M3", PASS, {"M1", "M2", "M3"}, {"M1": 0.32, "M2": 0.032, "M3": 1.6}),
        ("M2 label moved", "label_moved", "M3", DISALLOWED, {"M2.label"}, {"M2.label": 0.0}),
        ("M3 missing, M3 allowed", "m3_missing", "M3", DISALLOWED, {"M3"}, {"M3": 2.0}),
        ("top cell renamed", "renamed", None, UNCOMPARED, set(), {}),
        ("two top cells", "two_tops", None, UNCOMPARED, set(), {}),
        ("other database unit", "fine_grid", None, UNCOMPARED, set(), {}),
        ("truncated file", "truncated", None, UNCOMPARED, set(), {}),
        ("unknown allowed layer", "clean", "M2-Q7", UNCOMPARED, set(), {}),
    ]

    missed = 0
    for label, name, allowed, status, changed, areas in expected:
        report = os.path.join(cases, name + ".rpt")
        found, layers, measured, output = run_case(args, path("clean"), path(name), allowed, report, tile=1.0)
        good = found == status and layers == changed and \
            all(abs(measured.get(layer, -1.0) - area) < 1e-9 for layer, area in areas.items())
        print("%-28s exit %d, changed %-12s %s" % (label, found, ",".join(sorted(layers)) or "none",
                                                     "MISSED" if not good else
                                                     "refused as expected" if status else "passed as expected"))
        if not good:
            print(output)
        missed += 0 if good else 1

    # The released layout with a 1 um square added at its centre on M1 and
    # on M9, the area of each lying between zero and one square micron
    layout, top = read_layout(args.before)
    centre = top.bbox().center()
    side = int(round(1.0 / layout.dbu))
    for layer in ((19, 0), (90, 0)):
        top.shapes(layout.layer(*layer)).insert(db.Box(centre.x, centre.y, centre.x + side, centre.y + side))
    broken = os.path.join(folder, "broken.gds")
    layout.write(broken)
    del layout

    start = time.time()
    found, layers, measured, output = run_case(args, args.before, broken, "M2-M7,V1-V6",
                                               os.path.join(folder, "broken.rpt"))
    good = found == DISALLOWED and layers == {"M1", "M9"} and \
        all(0.0 < measured.get(layer, 0.0) <= 1.0 for layer in ("M1", "M9"))
    print("%-28s exit %d, changed %-12s %s in %.0f s" % ("released, M1 and M9 added", found,
                                                          ",".join(sorted(layers)) or "none",
                                                          "refused as expected" if good else "MISSED",
                                                          time.time() - start))
    print(output if not good else "".join(line + "\n" for line in output.splitlines() if line.startswith(("changed", "FAIL"))), end="")
    missed += 0 if good else 1

    print("gds layers selftest: %s" % ("FAIL" if missed else "PASS"))
    return 1 if missed else 0


# ================================================================
# Main
# ================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after")
    parser.add_argument("--allowed")
    parser.add_argument("--report")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", DEFAULT_PLATFORM))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=TILE_UM)
    parser.add_argument("--selftest")
    args = parser.parse_args()

    try:
        if args.selftest:
            return selftest(args)
        if not args.after:
            raise CompareError("--after is required")
        return run(args)
    except CompareError as error:
        print("gds layers: cannot compare: %s" % error)
        return UNCOMPARED
    except Exception as error:
        traceback.print_exc()
        print("gds layers: cannot compare: %s" % error)
        return UNCOMPARED


if __name__ == "__main__":
    sys.exit(main())
