#!/usr/bin/env python3
# ------------------------------------------------------------------
# scaled_sram_power.py
# Sign-off configuration with scaled SRAM power
# ------------------------------------------------------------------

"""Writes a stand-alone copy of the block's sign-off configuration whose
assumed SRAM powers are scaled, for an estimate of the static drop.

The specification's SRAM powers were given at 900 MHz. The copy merges the
limits file into the configuration, so that its [power] table can carry the
scaled values, and it is written under build/ only. It is never a sign-off
configuration of the block.
"""

import argparse
import pathlib
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--config", required=True, help="the block's sign-off configuration")
    parser.add_argument("--scale", required=True, type=float, help="factor on every SRAM power")
    parser.add_argument("--out", required=True, help="the configuration to write")
    args = parser.parse_args()

    config_path = pathlib.Path(args.config)
    config_text = config_path.read_text()
    match = re.search(r'^include\s*=\s*"([^"]+)"\s*$', config_text, re.M)
    if not match:
        sys.exit(f"scaled_sram_power: {config_path} includes no limits file")
    limits_text = pathlib.Path(match.group(1)).read_text()

    limits = tomllib.loads(limits_text)
    powers = limits.get("power", {}).get("macro_mw")
    if not powers or set(limits["power"]) != {"macro_mw"}:
        sys.exit("scaled_sram_power: the limits file's [power] table must hold macro_mw alone")
    power_table = re.search(r"^\[power\]\s*\nmacro_mw\s*=.*\n", limits_text, re.M)
    if not power_table:
        sys.exit("scaled_sram_power: no [power] table with macro_mw in the limits file")
    limits_text = limits_text.replace(power_table.group(0), "")
    scaled = {name: round(value * args.scale, 4) for name, value in powers.items()}
    macro_line = "macro_mw = { " + ", ".join(f"{name} = {value}" for name, value in scaled.items()) + " }"

    # the copy names itself, since its figures are not the block's
    body = config_text.replace(match.group(0), 'name = "prestatyn_ransac-sram-scaled"')
    if not re.search(r"^\[power\]\s*$", body, re.M):
        sys.exit(f"scaled_sram_power: {config_path} has no [power] table")
    body = re.sub(r"^\[power\]\s*$", "[power]\n" + macro_line, body, count=1, flags=re.M)

    # top-level keys of both files ahead of every table
    def split(text):
        first = re.search(r"^\[", text, re.M)
        return (text, "") if not first else (text[:first.start()], text[first.start():])

    limits_keys, limits_tables = split(limits_text)
    body_keys, body_tables = split(body)
    merged = limits_keys + "\n" + body_keys + "\n" + limits_tables + "\n" + body_tables
    tomllib.loads(merged)

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(merged)
    for name, value in scaled.items():
        print(f"{name}: {powers[name]} mW -> {value} mW")
    print(f"scaled_sram_power: wrote {out}")


if __name__ == "__main__":
    main()
