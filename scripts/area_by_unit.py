#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# area_by_unit.py
# Standard-cell area of netlists by unit and cell class
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import Netlist, NetlistError, flat_top, read_lef, read_verilog  # noqa: E402

FLOP     = re.compile(r"^(DFF|SDF)")
INVERTER = re.compile(r"^INV")
BUFFER   = re.compile(r"^(BUF|HB)")
AND_OR   = re.compile(r"^(AO|OA)")
GATE     = re.compile(r"^ICG")
CLASSES  = ("flops", "flop inverters", "other inverters", "AO/OA", "clock gates", "buffers", "other logic")

# The flow swaps every flop for its scan twin after the floorplan, so a
# synthesized netlist is counted with that swap added.
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


# ============================================================================
# Cell sizes
# ============================================================================

def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3])
                name = None
    return sizes


# ============================================================================
# Units
# ============================================================================

def unit_of_name(name):
    name = name.lstrip("\\")
    if name.startswith("rst_"):
        return "reset tree"
    head = name.split(".")[0]
    return head if head.startswith("u_") and "." in name else None


def assign_units(netlist):
    """Named cells keep their unit; every other cell joins the unit of the
    nearest named cell that it drives, found breadth-first from the sinks."""
    units = {}
    queue = deque()
    for name in netlist.pins:
        unit = unit_of_name(name)
        if unit is not None:
            units[name] = unit
            queue.append(name)

    driver = {}
    for name, (master, connected) in netlist.pins.items():
        directions = netlist.cells[master]["pins"]
        for pin, net in connected.items():
            if directions.get(pin) == "OUTPUT":
                driver[net] = name

    for net in netlist.output_ports:
        source = driver.get(net)
        if source is not None and source not in units:
            units[source] = "ports"
            queue.append(source)

    while queue:
        name = queue.popleft()
        master, connected = netlist.pins[name]
        directions = netlist.cells[master]["pins"]
        for pin, net in connected.items():
            if directions.get(pin) != "INPUT":
                continue
            source = driver.get(net)
            if source is not None and source not in units:
                units[source] = units[name]
                queue.append(source)

    for name in netlist.pins:
        units.setdefault(name, "unread")
    return units


# ============================================================================
# Classes
# ============================================================================

def classify(netlist, name):
    master, connected = netlist.pins[name]
    base = master.split("_ASAP7")[0]
    if FLOP.match(base):
        return "flops"
    if GATE.match(base):
        return "clock gates"
    if INVERTER.match(base):
        directions = netlist.cells[master]["pins"]
        for pin, net in connected.items():
            if directions.get(pin) == "INPUT":
                source = netlist.flop_output.get(net)
                if source:
                    return "flop inverters"
            else:
                if any(FLOP.match(load_master) and load_pin == "D" for _, load_master, load_pin in netlist.loads.get(net, [])):
                    return "flop inverters"
        return "other inverters"
    if BUFFER.match(base):
        return "buffers"
    if AND_OR.match(base):
        return "AO/OA"
    return "other logic"


def tally(path, top, cells, sizes, scan):
    module = flat_top(read_verilog(path), top)
    netlist = Netlist(module, cells)
    netlist.flop_output = {}
    for name, (master, connected) in netlist.pins.items():
        if FLOP.match(master):
            for pin, net in connected.items():
                if pin in ("Q", "QN"):
                    netlist.flop_output[net] = name
    units = assign_units(netlist)

    area = defaultdict(float)
    count = Counter()
    for name, (master, _) in netlist.pins.items():
        if cells[master]["class"] == "BLOCK" or "WELLTAP" in (cells[master]["class"] or ""):
            continue
        kind = classify(netlist, name)
        size = sizes[master]
        if scan and kind == "flops":
            base, flavour = master.split("_ASAP7")
            twin = SCAN_TWIN.get(base)
            if twin is None:
                raise NetlistError(f"{name}: no scan twin known for {master}")
            size = sizes[twin + "_ASAP7" + flavour]
        area[(units[name], kind)] += size
        count[(units[name], kind)] += 1
    return area, count


# ============================================================================
# Tables
# ============================================================================

def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(v).rjust(w) if i else str(v).ljust(w) for i, (v, w) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="LABEL=PATH, once a netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan", action="store_true", help="count each flop as its scan twin")
    args = parser.parse_args()

    try:
        cells = read_lef(args.lef)
        sizes = read_sizes(args.lef)
        results = []
        for item in args.netlist:
            label, _, path = item.partition("=")
            if not path:
                raise NetlistError(f"--netlist {item}: LABEL=PATH expected")
            results.append((label, *tally(path, args.top, cells, sizes, args.scan)))
    except (NetlistError, OSError, KeyError) as error:
        print(f"area_by_unit: {error}", file=sys.stderr)
        return 1

    labels = [label for label, _, _ in results]
    units = sorted({unit for _, area, _ in results for unit, _ in area})

    rows = []
    for unit in units:
        row = [unit]
        for _, area, count in results:
            row.append(sum(c for (u, _), c in count.items() if u == unit and _ == "flops"))
            row.append(f"{sum(a for (u, _), a in area.items() if u == unit):.1f}")
        rows.append(row)
    row = ["total"]
    for _, area, count in results:
        row.append(sum(c for (_, k), c in count.items() if k == "flops"))
        row.append(f"{sum(area.values()):.1f}")
    rows.append(row)
    header = ["unit"] + [f"{label} {what}" for label in labels for what in ("flops", "um2")]
    print("Area by unit (um2)\n")
    print(rst_table(header, rows))

    rows = []
    for kind in CLASSES:
        row = [kind]
        for _, area, count in results:
            row.append(sum(c for (_, k), c in count.items() if k == kind))
            row.append(f"{sum(a for (_, k), a in area.items() if k == kind):.1f}")
        rows.append(row)
    header = ["class"] + [f"{label} {what}" for label in labels for what in ("cells", "um2")]
    print("\nArea by cell class (um2)\n")
    print(rst_table(header, rows))

    for label, area, count in results:
        rows = []
        for unit in units:
            rows.append([unit] + [f"{area.get((unit, kind), 0.0):.1f}" for kind in CLASSES])
        print(f"\nArea of {label} by unit and class (um2)\n")
        print(rst_table(["unit", *CLASSES], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
