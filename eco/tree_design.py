#!/usr/bin/env python3
"""Design description of the patched copy.

Reads the design description of the patched copy, whose paths are those
of the frozen tree, and writes one whose RTL, bench and model paths lead
into the copy, since the sign-off command and the flow read them from
the project's root. Test cases, specification and flow settings stay
where they are.
"""

import argparse
import json
import sys

COPIED = ("rtl/", "tb/", "model/", "tests/")


def relocate(path, tree):
    """Path of a copied file inside the patched copy; others unchanged."""
    if path.startswith(COPIED):
        return f"{tree}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="patched copy, relative to the project's root")
    parser.add_argument("output", help="design description to write")
    args = parser.parse_args()

    with open(f"{args.tree}/design.json") as handle:
        design = json.load(handle)
    tree = args.tree.rstrip("/")
    design["files"] = [relocate(path, tree) for path in design["files"]]
    design["inc"] = [relocate(path, tree) for path in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [relocate(path, tree) for path in bench["files"]]
    bench["inc"] = [relocate(path, tree) for path in bench.get("inc") or []]
    bench["data"] = [relocate(path, tree) for path in bench.get("data") or []]
    design["model"] = relocate(design["model"], tree)
    missing = [path for path in design["files"] + bench["files"] if not path.startswith(tree + "/")
               and path.startswith(COPIED)]
    if missing:
        sys.exit(f"tree_design: not relocated: {missing}")
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
