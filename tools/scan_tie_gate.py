#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_tie_gate.py
# Netlist copy with one gate's test enable tied low
# ------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# the first inferred gate; the four unit gates sit in u_*_gate
pattern = re.compile(r"(ICGx\w+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((?:(?!\);).)*?\.SE\()([^)]*)(\))", re.S)
for match in pattern.finditer(text):
    name = match.group(2)
    if re.match(r"\\?u_\w+_gate\.", name):
        continue
    print(f"scan selftest: test enable of {name} tied low, was {match.group(3).strip()}")
    text = text[:match.start(3)] + "1'b0" + text[match.end(3):]
    break
else:
    sys.exit("scan selftest: no inferred clock gate in " + source)

open(target, "w").write(text)
