#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frozen_floorplan.py
# Final floorplan held to the base floorplan
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

MACRO_PATTERN = re.compile(r"^\s*-\s+(\S+)\s+(fakeram\S*)\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"frozen_floorplan: no {name} section")
    return match.group(1)


def statements(block):
    return [" ".join(part.split()) for part in block.split(";") if part.strip()]


def floorplan_view(path):
    text = Path(path).read_text()
    view = {}
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die:
        raise SystemExit(f"frozen_floorplan: {path} has no DIEAREA")
    view["outline"] = [" ".join(die.group(1).split())]
    view["rows"] = sorted(" ".join(line.split()) for line in re.findall(r"^ROW\s+.*?;", text, re.M))
    view["pins"] = sorted(statements(section(text, "PINS")))
    view["macros"] = sorted(" ".join(match.groups()) for match in map(MACRO_PATTERN.match, section(text, "COMPONENTS").splitlines()) if match)
    view["grid"] = statements(section(text, "SPECIALNETS"))
    if not view["rows"] or not view["pins"] or len(view["macros"]) != 18 or not view["grid"]:
        raise SystemExit(f"frozen_floorplan: {path}: {len(view['rows'])} rows, {len(view['pins'])} pins, "
                         f"{len(view['macros'])} macros, {len(view['grid'])} grid statements")
    return view


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base floorplan")
    parser.add_argument("--final", required=True, help="DEF of the final floorplan")
    args = parser.parse_args()

    base = floorplan_view(args.base)
    final = floorplan_view(args.final)
    faults = []
    for part in ("outline", "rows", "pins", "macros", "grid"):
        if base[part] != final[part]:
            missing = [item for item in base[part] if item not in final[part]]
            added = [item for item in final[part] if item not in base[part]]
            example = (missing + added + ["order"])[0]
            faults.append(f"{part}: {len(missing)} of the base's missing, {len(added)} new, for example {example[:160]}")

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"frozen floorplan: {len(final['macros'])} macros, {len(final['pins'])} pins, {len(final['rows'])} rows, "
          f"{len(final['grid'])} grid statements compared, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
