#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_check.py
# Placed design and flow settings against floorplan targets
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import read_order  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
# Buffers, hold buffers and inverters, the clock inverters that timing
# repair also uses on data nets among them
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINVDC)")
PHYSICAL = ("WELLTAP", "ENDCAP", "SPACER")


# ============================================================================
# Readers
# ============================================================================

def read_lefs(paths):
    cells = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                cells[name] = {"class": words[0], "size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
    return cells


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not match:
        sys.exit(f"DEF has no {section} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[name] = {"master": master,
                            "status": place.group(1) if place else "UNPLACED",
                            "x": float(place.group(2)) / units if place else None,
                            "y": float(place.group(3)) / units if place else None,
                            "orient": place.group(4) if place else None}

    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        special = "+ SPECIAL" in statement
        pins[unescape(words[1])] = {"layer": layer.group(1) if layer else None,
                                    "x": float(place.group(2)) / units if place else None,
                                    "y": float(place.group(3)) / units if place else None,
                                    "special": special}

    nets = {}
    for statement in statements(text, "NETS"):
        name = unescape(statement.split()[1])
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
        nets[name] = connections

    special_layers = set(re.findall(r"(?:\+ ROUTED|\+ FIXED|\+ SHIELD|NEW) (\w+) ", text.split("\nSPECIALNETS", 1)[1])) \
        if "\nSPECIALNETS" in text else set()
    rows = [(words[2], float(words[3]) / units, float(words[4]) / units, int(words[7]), float(words[11]) / units)
            for words in (line.split() for line in text.splitlines() if line.startswith("ROW "))]
    return {"die": die, "components": components, "pins": pins, "nets": nets, "special_layers": special_layers,
            "rows": rows}


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# ============================================================================
# Checks
# ============================================================================

class Faults(list):
    def add(self, text):
        self.append(text)


def box_of(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_utilization(floorplan, cells, plan, target, tolerance, ceiling, faults):
    std_area = macro_area = 0.0
    for component in floorplan["components"].values():
        cell = cells[component["master"]]
        area = cell["size"][0] * cell["size"][1]
        if cell["class"] == "BLOCK":
            macro_area += area
        elif not any(kind in cell["class"] for kind in PHYSICAL):
            std_area += area
    core = plan["core"]
    utilization = std_area / ((core[2] - core[0]) * (core[3] - core[1]) - macro_area)
    if ceiling is not None:
        if utilization > ceiling:
            faults.add(f"utilization: {100 * utilization:.2f} % of the free core at the floorplan, at most {100 * ceiling:.0f} %")
    elif abs(utilization - target) > tolerance:
        faults.add(f"utilization: {100 * utilization:.2f} % of the free core at the floorplan, target {100 * target:.0f} %")
    return utilization


def check_outline(placed, plan, aspect, faults):
    if [round(v, 3) for v in placed["die"]] != [round(v, 3) for v in plan["die"]]:
        faults.add(f"outline: die {placed['die']} differs from the plan's {plan['die']}")
    core = plan["core"]
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    if abs(ratio - aspect) > 0.05 * aspect:
        faults.add(f"outline: core is {ratio:.2f}:1, not about {aspect:.0f}:1")


def check_macros(placed, cells, plan, min_channel, faults):
    macros = {name: c for name, c in placed["components"].items() if cells[c["master"]]["class"] == "BLOCK"}
    planned = {m["name"]: m for m in plan["macros"]}
    if set(macros) != set(planned):
        faults.add(f"macros: the layout has {len(macros)}, the plan {len(planned)}")
    boxes = {}
    for name, macro in macros.items():
        if macro["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.add(f"macro {name}: not fixed")
        if macro["orient"] not in ("N", "FN"):
            faults.add(f"macro {name}: orientation {macro['orient']}, only R0 (N) or MY (FN) allowed")
        boxes[name] = box_of(macro, cells)
        if name in planned:
            want = planned[name]
            if abs(macro["x"] - want["x"]) > 0.05 or abs(macro["y"] - want["y"]) > 0.05:
                faults.add(f"macro {name}: at ({macro['x']:.3f}, {macro['y']:.3f}), planned ({want['x']}, {want['y']})")
    core = plan["core"]
    for name, box in boxes.items():
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.add(f"macro {name}: outside the core")
        for other, theirs in boxes.items():
            if other > name and overlaps(box, theirs):
                faults.add(f"macro {name}: overlaps {other}")

    # The pin edge (west at R0, east at MY) faces a channel free of macros.
    for name, box in boxes.items():
        east = macros[name]["orient"] == "FN"
        lane = (box[2], box[1], box[2] + min_channel, box[3]) if east else (box[0] - min_channel, box[1], box[0], box[3])
        if lane[0] < core[0] - 1e-6 or lane[2] > core[2] + 1e-6:
            faults.add(f"macro {name}: pin edge faces the core's edge")
        for other, theirs in boxes.items():
            if other != name and overlaps(lane, theirs):
                faults.add(f"macro {name}: pin edge faces {other} within {min_channel} um")

    # Tile store: two rows of six, bank 0 straight above bank 1 in every column.
    tile = {}
    for name in boxes:
        match = re.search(r"u_tile_store\..*u_bank([01])_ram([0-5])\.u_macro$", name)
        if match:
            tile[(int(match.group(1)), int(match.group(2)))] = boxes[name]
    if len(tile) != 12:
        faults.add(f"macros: {len(tile)} tile store macros, not 12")
    for ram in range(6):
        upper, lower = tile.get((0, ram)), tile.get((1, ram))
        if upper and lower and not (upper[1] >= lower[3] - 1e-6 and abs(upper[0] - lower[0]) < 1e-6):
            faults.add(f"macros: tile bank 0 ram {ram} is not straight above bank 1 ram {ram}")
    return boxes


def check_keepouts(placed, cells, boxes, halo, legal, faults):
    zones = {macro: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for macro, box in boxes.items()}
    for site, x, y, count, step in placed["rows"]:
        row = (x, y, x + count * step, y + cells[site]["size"][1])
        for macro, zone in zones.items():
            if overlaps(row, zone):
                faults.add(f"keep-out: a row at ({x:.3f}, {y:.3f}) reaches into the halo of {macro}")
    if not legal:
        return
    count = 0
    for name, component in placed["components"].items():
        if cells[component["master"]]["class"] == "BLOCK" or component["x"] is None:
            continue
        mine = box_of(component, cells)
        for macro, zone in zones.items():
            if overlaps(mine, zone):
                count += 1
                if count <= 10:
                    faults.add(f"keep-out: {name} lies within {halo} um of {macro}")
    if count > 10:
        faults.add(f"keep-out: {count - 10} more cells inside macro halos")


def check_pins(placed, orders, top_layer_level, levels, faults):
    sides = {"test": "west"}
    for group, names in orders.items():
        side = sides.get(group, "south")
        positions = []
        for name in names:
            pin = placed["pins"].get(name)
            if pin is None or pin["x"] is None:
                faults.add(f"pin {name}: missing or not placed")
                continue
            edge = "west" if pin["x"] <= 0.1 else "south" if pin["y"] <= 0.1 else "other"
            if edge != side:
                faults.add(f"pin {name}: on the {edge} edge, not the {side}")
            if levels.get(pin["layer"], 99) > top_layer_level:
                faults.add(f"pin {name}: on {pin['layer']}, above the top signal layer")
            positions.append((name, pin["y"] if side == "west" else pin["x"]))
        for (first, a), (second, b) in zip(positions, positions[1:]):
            if b <= a:
                faults.add(f"pin order: {second} stands before {first} in group {group}")
    listed = {name for names in orders.values() for name in names}
    for name, pin in placed["pins"].items():
        if not pin["special"] and name not in listed:
            faults.add(f"pin {name}: in no pin-order file")


def check_chains(placed, cells, chains, scan_in, scan_out, async_inputs, faults):
    components = placed["components"]
    nets = placed["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def direction(inst, pin):
        return cells[components[inst]["master"]]["pins"].get(pin, "INPUT")

    def reach(net, seen=0):
        """Ports and input pins reached from a net through buffers and inverters."""
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                found.append((inst, pin))
            elif direction(inst, pin) == "INPUT":
                if PASS_THROUGH.match(components[inst]["master"]) and seen < 32:
                    out = pin_net.get((inst, "Y"))
                    if out:
                        found += reach(out, seen + 1)
                else:
                    found.append((inst, pin))
        return found

    def driver_port(net, seen=0):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return pin
            if direction(inst, pin) == "OUTPUT" and PASS_THROUGH.match(components[inst]["master"]) and seen < 32:
                source = pin_net.get((inst, "A"))
                return driver_port(source, seen + 1) if source else None
        return None

    flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    first_stages = {name for name in flops
                    if pin_net.get((name, "D")) and driver_port(pin_net[(name, "D")]) in async_inputs}
    on_chain = defaultdict(int)
    lengths = []
    for chain in range(chains):
        port = f"{scan_in}[{chain}]"
        net = next((n for n, conn in nets.items() if ("PIN", port) in conn), None)
        if net is None:
            faults.add(f"chain {chain}: {port} drives nothing")
            continue
        order = []
        while True:
            targets = reach(net)
            flop_targets = [t for t in targets if t[0] != "PIN" and t[1] == "SI"]
            port_targets = [t for t in targets if t[0] == "PIN" and t[1].startswith(scan_out + "[")]
            if len(flop_targets) + len(port_targets) != 1:
                faults.add(f"chain {chain}: after {order[-1] if order else port} the chain forks or stops")
                break
            if port_targets:
                if port_targets[0][1] != f"{scan_out}[{chain}]":
                    faults.add(f"chain {chain}: ends at {port_targets[0][1]}")
                break
            flop = flop_targets[0][0]
            if flop in order:
                faults.add(f"chain {chain}: loops at {flop}")
                break
            order.append(flop)
            on_chain[flop] += 1
            net = pin_net.get((flop, "QN"))
            if net is None:
                faults.add(f"chain {chain}: {flop} has no output net")
                break
        lengths.append(len(order))
        if order and order[-1] in first_stages:
            faults.add(f"chain {chain}: ends on synchronizer first stage {order[-1]}")
        for position, flop in enumerate(order[:-1]):
            if flop in first_stages and (order[position + 1], "D") not in reach(pin_net[(flop, "QN")]):
                faults.add(f"chain {chain}: first stage {flop} is not followed by the stage it feeds")
    missing = flops - set(on_chain)
    if missing:
        faults.add(f"chains: {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    twice = [f for f, n in on_chain.items() if n > 1]
    if twice:
        faults.add(f"chains: {len(twice)} scan flops on more than one chain")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.add(f"chains: lengths from {min(lengths)} to {max(lengths)}, not equal within one flop")
    return lengths, len(first_stages)


def check_layers(settings, limits, placed, levels, faults):
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    if settings.get("MAX_ROUTING_LAYER") != top:
        faults.add(f"layers: the flow routes signals up to {settings.get('MAX_ROUTING_LAYER')}, the specification's top is {top}")
    if levels.get(settings.get("MIN_ROUTING_LAYER"), 0) < levels["M1"]:
        faults.add("layers: no lowest signal layer is set")
    for layer in placed["special_layers"]:
        if levels.get(layer, 99) > levels[supply]:
            faults.add(f"layers: supply wiring on {layer}, above {supply}")
    if not {"M8", "M9"} <= placed["special_layers"]:
        faults.add("layers: the supply mesh is not on M8 and M9")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="placed design and flow settings against the floorplan targets")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan, after scan replacement")
    parser.add_argument("--plan", required=True, help="floorplan.json of the floorplan script")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--order", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--utilization-max", type=float, help="a ceiling in place of the target, for a revision in a fixed outline")
    parser.add_argument("--legal", action="store_true", help="the placement is legalized, so cells are held to the keep-outs too")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    cells = read_lefs(args.lef)
    placed = read_def(args.placed)
    floorplan = read_def(args.floorplan_def)
    settings = read_settings(args.settings)
    limits = tomllib.loads(Path(args.limits).read_text())
    orders = {}
    for path in args.order:
        orders.update(read_order(path))
    levels = {f"M{n}": n for n in range(1, 10)}

    faults = Faults()
    utilization = check_utilization(floorplan, cells, plan, args.utilization, args.tolerance, args.utilization_max, faults)
    check_outline(placed, plan, float(settings["ASPECT"]), faults)
    boxes = check_macros(placed, cells, plan, float(settings["MIN_CHANNEL"]), faults)
    check_keepouts(placed, cells, boxes, float(settings["MACRO_HALO"]) - 0.01, args.legal, faults)
    check_pins(placed, orders, levels[limits["routing"]["top_layer"]], levels, faults)
    lengths, stages = check_chains(placed, cells, int(settings["SCAN_CHAINS"]), settings["SCAN_IN"],
                                   settings["SCAN_OUT"], settings["SCAN_ASYNC_INPUTS"].split(), faults)
    check_layers(settings, limits, placed, levels, faults)

    print(f"utilization {100 * utilization:.2f} %, {len(boxes)} macros, "
          f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
          f"{stages} synchronizer first stages")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"floorplan check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
