#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_table.py
# Pin tables by edge from the final DEF
# ------------------------------------------------------------------

import argparse
import re
import sys
import textwrap

EDGES = ("north", "south", "west", "east")
ALONG = {"north": "x", "south": "x", "west": "y", "east": "y"}
BEGIN = ".. pin tables begin"
END = ".. pin tables end"
BUS = re.compile(r"^(.*)\[(\d+)\]$")
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)[^(]*" + POINT + r"\s*" + POINT)
PLACE = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*" + POINT + r"\s*(\w+)")

# DEF orientations as transforms of a point relative to the pin's origin
TURN = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


# ================================================================
# DEF reader
# ================================================================

def read_def(path):
    units = None
    die = None
    statements = []
    inside = False
    text = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    corners = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(corners) != 4:
                        sys.exit("pin_table: DIEAREA is not a rectangle: %s" % line.strip())
                    die = tuple(corners)
                elif words[:1] == ["PINS"]:
                    inside = True
                continue
            if line.split()[:2] == ["END", "PINS"]:
                inside = False
                break
            text.append(line)
            if line.rstrip().endswith(";"):
                statements.append(" ".join(text))
                text = []
    if units is None or die is None:
        sys.exit("pin_table: %s has no UNITS or DIEAREA before its pins" % path)
    if inside or not statements:
        sys.exit("pin_table: %s has no complete PINS section" % path)
    return units, die, [read_pin(statement) for statement in statements]


def read_pin(statement):
    head = re.match(r"\s*-\s+(\S+)", statement)
    if not head:
        sys.exit("pin_table: can't read the pin statement: %s" % statement.strip()[:80])
    name = head.group(1).replace("\\", "")
    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+\s*USE\s+(\w+)", statement)
    if "POLYGON" in statement or "VIA" in statement.split():
        sys.exit("pin_table: %s has a polygon or via shape, which this reader does not take" % name)

    # each PORT carries its own shapes and place
    shapes = []
    for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
        place = PLACE.search(port)
        if not place:
            sys.exit("pin_table: %s has a shape with no place" % name)
        origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient not in TURN:
            sys.exit("pin_table: %s has the orientation %s" % (name, orient))
        for layer, x0, y0, x1, y1 in SHAPE.findall(port):
            corners = [TURN[orient](int(x), int(y)) for x, y in ((x0, y0), (x1, y1))]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not shapes:
        sys.exit("pin_table: %s has no shape" % name)
    return {
        "name": name,
        "direction": direction.group(1).lower() if direction else "",
        "use": use.group(1).upper() if use else "SIGNAL",
        "shapes": shapes,
    }


# ================================================================
# Edges and groups
# ================================================================

def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    die_x0, die_y0, die_x1, die_y1 = die
    touched = []
    if y1 == die_y1:
        touched.append("north")
    if y0 == die_y0:
        touched.append("south")
    if x0 == die_x0:
        touched.append("west")
    if x1 == die_x1:
        touched.append("east")
    if len(touched) != 1:
        return None
    return touched[0]


def port_groups(pins, die, units):
    groups = {edge: {} for edge in EDGES}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit("pin_table: %s has %d shapes, where a signal pin has one" % (pin["name"], len(pin["shapes"])))
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if edge is None:
            sys.exit("pin_table: %s lies on no single edge of the die" % pin["name"])
        layer, x0, y0, x1, y1 = shape
        if ALONG[edge] == "x":
            position, width, depth = (x0 + x1) / 2, x1 - x0, y1 - y0
        else:
            position, width, depth = (y0 + y1) / 2, y1 - y0, x1 - x0
        bus = BUS.match(pin["name"])
        base, index = (bus.group(1), int(bus.group(2))) if bus else (pin["name"], None)
        key = (base, layer, pin["direction"])
        entry = groups[edge].setdefault(key, {"indices": [], "positions": [], "sizes": set()})
        if index is not None:
            entry["indices"].append(index)
        entry["positions"].append(position / units)
        entry["sizes"].add((width / units, depth / units))
    return groups


def bits_of(base, indices):
    if not indices:
        return base
    indices = sorted(indices)
    if indices == list(range(indices[0], indices[-1] + 1)):
        return "%s[%d:%d]" % (base, indices[-1], indices[0]) if len(indices) > 1 else "%s[%d]" % (base, indices[0])
    return "%s[%s]" % (base, ",".join(str(index) for index in indices))


# ================================================================
# RST
# ================================================================

def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda cells: ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()
    out = [".. table:: %s" % title, "", rule, line(header), rule]
    out += [line(row) for row in rows]
    out += [rule, ""]
    return out


def number(value):
    return "%.3f" % value


def edge_block(edge, ports):
    if not ports:
        return ["The %s edge has no pins." % edge, ""]
    count = sum(len(entry["positions"]) for entry in ports.values())
    layers = sorted({layer for _, layer, _ in ports})
    sizes = set().union(*(entry["sizes"] for entry in ports.values()))
    positions = [position for entry in ports.values() for position in entry["positions"]]
    along = ALONG[edge]
    sentence = "The %s edge holds %d signal pins on %s, from %s = %s to %s um." % (
        edge, count, " and ".join(layers), along, number(min(positions)), number(max(positions)))
    if len(sizes) == 1:
        width, depth = sizes.pop()
        sentence += " Every pin is %s um wide and reaches %s um into the die." % (number(width), number(depth))
    out = textwrap.wrap(sentence, 78) + [""]

    rows = []
    ordered = sorted(ports.items(), key=lambda item: (min(item[1]["positions"]), item[0][0]))
    for (base, layer, direction), entry in ordered:
        low, high = min(entry["positions"]), max(entry["positions"])
        span = number(low) if low == high else "%s to %s" % (number(low), number(high))
        rows.append((bits_of(base, entry["indices"]), direction, layer, len(entry["positions"]), span))
    header = ("Port", "Direction", "Layer", "Pins", "%s (um)" % along)
    out += rst_table("%s edge pins" % edge.capitalize(), header, rows)
    return out


def supply_block(pins, units):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        widths = sorted({(shape[3] - shape[1]) / units for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 / units for shape in pin["shapes"])
        gaps = sorted({round(right - left, 3) for left, right in zip(centres, centres[1:])})
        y_low = min(shape[2] for shape in pin["shapes"]) / units
        y_high = max(shape[4] for shape in pin["shapes"]) / units
        rows.append((
            pin["name"],
            " ".join(layers),
            len(pin["shapes"]),
            ", ".join(number(width) for width in widths),
            "%s to %s" % (number(centres[0]), number(centres[-1])),
            ", ".join(number(gap) for gap in gaps) or "none",
            "%s to %s" % (number(y_low), number(y_high)),
        ))
    if not rows:
        sys.exit("pin_table: the DEF has no supply pins")
    out = textwrap.wrap("The supply pins are strap shapes over the core. The table gives their centres "
                        "along x, the distinct spacings between neighbouring centres of one net, and "
                        "their extent in y.", 78) + [""]
    header = ("Net", "Layer", "Shapes", "Width (um)", "x of centres (um)", "Spacing (um)", "y (um)")
    out += rst_table("Supply pins", header, rows)
    return out


def tables(path):
    units, die, pins = read_def(path)
    groups = port_groups(pins, die, units)
    out = []
    for edge in EDGES:
        out += edge_block(edge, groups[edge])
    out += supply_block(pins, units)
    return "\n".join(out).rstrip() + "\n"


# ================================================================
# Main
# ================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--update", metavar="RST",
                        help="replace the lines between the pin table markers of this document")
    args = parser.parse_args()

    text = tables(args.def_file)
    if not args.update:
        sys.stdout.write(text)
        return

    with open(args.update) as handle:
        lines = handle.read().split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1 or lines.index(BEGIN) > lines.index(END):
        sys.exit("pin_table: %s needs one '%s' line before one '%s' line" % (args.update, BEGIN, END))
    begin, end = lines.index(BEGIN), lines.index(END)
    lines[begin + 1:end] = [""] + text.rstrip("\n").split("\n") + [""]
    with open(args.update, "w") as handle:
        handle.write("\n".join(lines))
    print("pin_table: tables of %s written into %s" % (args.def_file, args.update))


if __name__ == "__main__":
    main()
