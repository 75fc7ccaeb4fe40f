#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spares.py
# Spare cells of a layout, their places and state
# ----------------------------------------------------------------------------
import argparse
import math
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(\d+)_")
TIE_NET = re.compile(r"^spare_\d+_tie\d$")
# Orientations of the database as DEF writes them
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_def(path):
    """Components (master, x, y, orientation, status) and pin nets."""
    units = 1000
    components = {}
    pin_nets = {}
    section = None
    net = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
                continue
            elif words[0] == "NETS":
                section = "nets"
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "components":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     statement)
                    if match:
                        name, master, status, x, y, orient = match.groups()
                        components[name] = (master, int(x) / units, int(y) / units, orient, status)
                    statement = ""
            elif section == "nets":
                if words[0] == "-":
                    net = words[1]
                    words = words[2:]
                if net is None:
                    continue
                text = " ".join(words)
                cut = text.find("+")
                if cut >= 0:
                    text = text[:cut]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    if inst != "PIN":
                        pin_nets[(inst, pin)] = net
                if cut >= 0 or text.rstrip().endswith(";"):
                    net = None
    return components, pin_nets


def read_plan(path):
    plan = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 5:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
            name, master, x, y, orient = words
            plan[name] = (master, float(x), float(y), DEF_ORIENT.get(orient, orient))
    return plan


def read_list(path):
    listed = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            listed[words[0]] = (words[1], float(words[2]), float(words[3]), words[4])
    return listed


def state_of(name, master, pin_nets, clock_nets):
    pins = {pin: net for (inst, pin), net in pin_nets.items() if inst == name}
    if master.startswith("TIE"):
        return "free" if all(TIE_NET.match(net) for net in pins.values()) else "used"
    if master.startswith("SDFH"):
        free = TIE_NET.match(pins.get("D", "")) and pins.get("CLK") in clock_nets
        return "free" if free else "used"
    inputs_tied = all(TIE_NET.match(net) for pin, net in pins.items() if pin != "Y")
    return "free" if inputs_tied and "Y" not in pins else "used"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--plan", required=True, help="spares.txt that the placement stage wrote")
    parser.add_argument("--against", help="list of the other revision, whose places must be the same")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    components, pin_nets = read_def(args.def_path)
    plan = read_plan(args.plan)
    faults = []

    spares = {name: c for name, c in components.items() if SPARE.match(name)}
    for name, (master, x, y, orient) in sorted(plan.items()):
        if name not in spares:
            faults.append(f"{name}: missing from the layout")
            continue
        placed = spares[name]
        if placed[0] != master:
            faults.append(f"{name}: is {placed[0]}, planned {master}")
        if abs(placed[1] - x) > 1e-3 or abs(placed[2] - y) > 1e-3 or placed[3] != orient:
            faults.append(f"{name}: moved to {placed[1]:.3f} {placed[2]:.3f} {placed[3]}, planned {x:.3f} {y:.3f} {orient}")
        if placed[4] != "FIXED":
            faults.append(f"{name}: {placed[4]}, not fixed")
    for name in sorted(set(spares) - set(plan)):
        faults.append(f"{name}: in the layout but not in the plan")

    if args.against:
        other = read_list(args.against)
        for name in sorted(set(plan) | set(other)):
            if name not in other or name not in plan:
                faults.append(f"{name}: not in both revisions")
            elif other[name][:3] != (plan[name][0],) + tuple(round(v, 3) for v in plan[name][1:3]):
                faults.append(f"{name}: differs from the other revision")

    # Clock nets are those that reach the registers' clock pins.
    clock_nets = {net for (inst, pin), net in pin_nets.items() if pin == "CLK"}

    groups = defaultdict(list)
    rows = []
    for name, (master, x, y, orient, status) in sorted(spares.items()):
        state = state_of(name, master, pin_nets, clock_nets)
        groups[int(SPARE.match(name).group(1))].append((x, y))
        rows.append(f"{name:<24} {master:<22} {x:10.3f} {y:10.3f} {orient:<3} {state}")

    # Distance from each standard cell to the nearest group's centre
    centres = [(sum(p[0] for p in g) / len(g), sum(p[1] for p in g) / len(g)) for g in groups.values()]
    distances = []
    for name, (master, x, y, orient, status) in components.items():
        if SPARE.match(name) or PHYSICAL.match(master) or master.startswith("fakeram"):
            continue
        distances.append(min(abs(x - cx) + abs(y - cy) for cx, cy in centres))
    distances.sort()
    if not distances or not centres:
        faults.append("no standard cells or no spare groups")

    with open(args.out, "w") as out:
        out.write("# spare cells: name, cell, x and y (um), orientation, state\n")
        for row in rows:
            out.write(row + "\n")
    used = sum(1 for row in rows if row.endswith("used"))
    if distances:
        print(f"spares: {len(rows)} cells in {len(groups)} groups, {used} used; "
              f"nearest group within {distances[-1]:.1f} um of every cell (Manhattan), "
              f"{distances[len(distances) * 99 // 100]:.1f} um for 99%")
    for fault in faults:
        print(f"FAULT {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
