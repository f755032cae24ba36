#!/usr/bin/env python3
# ------------------------------------------------------------------
# cut_nets.py
# Routed shapes per layer on the nets a change cuts
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys


def fail(message):
    sys.exit("cut_nets: %s" % message)


def read_nets(report):
    """Existing nets that the ECO stage routed again, from its report."""
    nets = []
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
            nets.append(words[0].replace("\\", ""))
        elif listing:
            listing = False
    if not nets:
        fail("no net table in %s" % report)
    return nets


def read_routes(def_path, wanted):
    """Wire segments and vias by layer for each wanted net of a DEF."""
    try:
        text = open(def_path).read()
    except OSError as error:
        fail("can't read %s: %s" % (def_path, error.strerror))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail("%s has no NETS section" % def_path)
    shapes = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", text[start:end], re.S):
        name = match.group(1).replace("\\", "")
        if name not in wanted:
            continue
        counts = collections.Counter()
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", match.group(2))[1:]:
            words = segment.split()
            vias = [word for word in words[1:] if re.match(r"^VIA\d\d$", word)]
            if vias:
                counts[vias[0]] += 1
            elif words:
                counts[words[0]] += 1
        shapes[name] = counts
    return shapes


def main():
    parser = argparse.ArgumentParser(description="routed shapes per layer on the nets a change cuts")
    parser.add_argument("report", help="the ECO stage's report with its net table")
    parser.add_argument("start_def", help="routed DEF of the start layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    nets = read_nets(args.report)
    # new nets of the change have no start routing
    existing = [net for net in nets if not net.startswith("eco21_")]
    shapes = read_routes(args.start_def, set(existing))
    missing = [net for net in existing if net not in shapes]
    if missing:
        fail("not in %s: %s" % (args.start_def, " ".join(missing)))

    layers = sorted({layer for counts in shapes.values() for layer in counts},
                    key=lambda name: (name.startswith("VIA"), name))
    with open(args.output, "w") as handle:
        handle.write("# routed shapes of the start layout on the %d nets that the change routes again\n"
                     % len(existing))
        handle.write("%-28s %s\n" % ("net", " ".join("%6s" % layer for layer in layers)))
        for net in existing:
            handle.write("%-28s %s\n" % (net, " ".join("%6d" % shapes[net][layer] for layer in layers)))
        totals = collections.Counter()
        for counts in shapes.values():
            totals.update(counts)
        handle.write("%-28s %s\n" % ("total", " ".join("%6d" % totals[layer] for layer in layers)))
        with_m1 = [net for net in existing if shapes[net]["M1"]]
        handle.write("nets with M1 wire: %d\n" % len(with_m1))
    print("cut nets: %d nets, %s; M1 wire on %d" % (len(existing),
          ", ".join("%s %d" % (layer, totals[layer]) for layer in layers), len(with_m1)))


if __name__ == "__main__":
    main()
