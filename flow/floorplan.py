#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py
# Outline, macro places and pin places from the netlist
# ----------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Macro pins sit on M4 tracks only where the macro's y is a multiple of this.
MACRO_Y_STEP = 0.048
PIN_LAYERS = {"south": "M5", "west": "M4"}
TRACK = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}

TILE_PATTERN = re.compile(r"u_tile_store\..*u_bank([01])_ram([0-5])\.u_macro$")
RECORD_PATTERN = re.compile(r"u_record_store\..*u_bank([01])_ram([01])\.u_macro$")
LINE_PATTERN = re.compile(r"u_cu_sequencer\..*u_line_store\.u_macro$")
SNAPSHOT_PATTERN = re.compile(r"u_context_file\..*u_snapshot\.u_macro$")


# ============================================================================
# Inputs
# ============================================================================

def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["CLASS"]:
                classes[name] = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes, classes


def read_instances(netlist):
    instance = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    found = []
    for line in Path(netlist).read_text().splitlines():
        match = instance.match(line)
        if match and match.group(1) not in ("module", "wire", "input", "output"):
            found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def read_order(path):
    groups = {}
    current = None
    for raw in Path(path).read_text().splitlines():
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "group":
            current = words[1]
            groups[current] = []
            continue
        if current is None:
            sys.exit(f"{path}: port {line} stands before any group")
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
        if bus:
            name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            groups[current] += [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        else:
            groups[current].append(line)
    return groups


def scan_twin(master):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else None


# ============================================================================
# Helpers
# ============================================================================

def snap(value, grid, direction="near"):
    steps = value / grid
    if direction == "down":
        steps = math.floor(steps + 1e-9)
    elif direction == "up":
        steps = math.ceil(steps - 1e-9)
    else:
        steps = round(steps)
    return round(steps * grid, 4)


def on_track(value, layer):
    offset, pitch = TRACK[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def spread(names, centre, pitch, low, high):
    span = pitch * (len(names) - 1)
    start = min(max(centre - span / 2, low), high - span)
    if start < low:
        sys.exit(f"pins {names[0]} .. {names[-1]} need {span:.1f} um, more than the {high - low:.1f} um free")
    return [(name, start + index * pitch) for index, name in enumerate(names)]


# ============================================================================
# Plan
# ============================================================================

def plan(args):
    sizes, classes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist)

    std_area = 0.0
    flops = swapped = 0
    macros = []
    for master, name in instances:
        if master not in sizes:
            sys.exit(f"{name}: cell {master} has no LEF")
        if classes.get(master) == "BLOCK":
            macros.append((name, master))
            continue
        twin = scan_twin(master)
        if twin:
            flops += 1
            swapped += 1
            master = twin
        elif re.match(r"DFF|SDF", master):
            flops += 1
        width, height = sizes[master]
        std_area += width * height
    macro_area = sum(sizes[m][0] * sizes[m][1] for _, m in macros)

    # Outline
    if args.core:
        core_width, core_height = args.core
    else:
        # Of the sizes on the row and site grid within 2 % of the aspect
        # ratio, the one nearest the target utilization is taken.
        core_area = std_area / args.utilization + macro_area
        ideal_rows = math.sqrt(core_area / args.aspect) / (2 * ROW_HEIGHT)
        choices = []
        for rows in range(int(ideal_rows) - 3, int(ideal_rows) + 5):
            height = round(rows * 2 * ROW_HEIGHT, 4)
            for direction in ("down", "up"):
                width = snap(core_area / height, 2 * SITE_WIDTH, direction)
                if abs(width / height - args.aspect) <= 0.02 * args.aspect:
                    error = abs(std_area / (width * height - macro_area) - args.utilization)
                    choices.append((error, width, height))
        _, core_width, core_height = min(choices)
    margin = args.core_margin
    core = [margin, margin, round(margin + core_width, 4), round(margin + core_height, 4)]
    die = [0.0, 0.0, round(core[2] + margin, 4), round(core[3] + margin, 4)]
    utilization = std_area / (core_width * core_height - macro_area)

    # Macros by role
    tile, record, line, snapshot = {}, {}, None, None
    for name, master in macros:
        if match := TILE_PATTERN.search(name):
            tile[(int(match.group(1)), int(match.group(2)))] = (name, master)
        elif match := RECORD_PATTERN.search(name):
            record[(int(match.group(1)), int(match.group(2)))] = (name, master)
        elif LINE_PATTERN.search(name):
            line = (name, master)
        elif SNAPSHOT_PATTERN.search(name):
            snapshot = (name, master)
        else:
            sys.exit(f"macro {name} ({master}) has no place in the floorplan")
    if len(tile) != 12 or len(record) != 4 or not line or not snapshot:
        sys.exit(f"expected 12 tile, 4 record, 1 line and 1 snapshot macro, found {len(tile)}, {len(record)}, {int(bool(line))}, {int(bool(snapshot))}")

    tile_w, tile_h = sizes[tile[(0, 0)][1]]
    record_w, record_h = sizes[record[(0, 0)][1]]
    pair_gap = args.pair_gap
    free_width = core_width - 6 * tile_w - 2 * record_w - 3 * pair_gap
    channel = snap(free_width / 4, SITE_WIDTH, "down")
    if channel < args.min_channel:
        sys.exit(f"channels of {channel:.2f} um are under the {args.min_channel} um that the channel registers need")

    placed = []

    def put(entry, x, y, orient, role):
        name, master = entry
        width, height = sizes[master]
        placed.append({"name": name, "master": master, "role": role, "orient": orient,
                       "x": round(x, 4), "y": round(y, 4), "width": width, "height": height,
                       "pin_edge": "east" if orient == "MY" else "west"})

    # North band: three tile pairs, then the record pair
    top = snap(core[3], MACRO_Y_STEP, "down")
    x = core[0]
    channels = []
    # The lower row stands one gap down, because an upper macro's lowest
    # M4 pin lies closer than the M4 spacing to the lower macro's obstruction
    # when the rows abut.
    for pair in range(3):
        for bank in range(2):
            y = top - (bank + 1) * tile_h - bank * args.row_gap
            put(tile[(bank, 2 * pair)], x, y, "MY", f"tile bank {bank}")
            put(tile[(bank, 2 * pair + 1)], x + tile_w + channel, y, "R0", f"tile bank {bank}")
        channels.append([round(x + tile_w, 4), round(top - 2 * tile_h - args.row_gap, 4), round(x + tile_w + channel, 4), top])
        x += 2 * tile_w + channel + pair_gap
    tile_east = x - pair_gap
    record_x = core[2] - 2 * record_w - channel
    for bank in range(2):
        y = top - (bank + 1) * record_h
        put(record[(bank, 0)], record_x, y, "MY", f"record bank {bank}")
        put(record[(bank, 1)], record_x + record_w + channel, y, "R0", f"record bank {bank}")
    channels.append([round(record_x + record_w, 4), round(top - 2 * record_h, 4), round(record_x + record_w + channel, 4), top])
    north_band_bottom = top - 2 * tile_h - args.row_gap

    # South band: line store in the south-east corner, snapshot east of the coder pins
    line_w, line_h = sizes[line[1]]
    bottom = snap(core[1], MACRO_Y_STEP, "up")
    put(line, core[2] - line_w, bottom, "R0", "line store")
    tile_centre = (core[0] + tile_east) / 2
    coder_centre = (channels[2][0] + channels[2][2]) / 2
    record_centre = record_x + record_w / 2

    # Pins
    orders = {}
    for path in args.order:
        orders.update(read_order(path))
    pitch = args.pin_pitch
    low, high = core[0] + args.pin_inset, core[2] - args.pin_inset
    groups = {
        "coef": spread(orders["coef"], tile_centre, pitch, low, high),
        "bin": spread(orders["bin"], coder_centre, pitch, low, high),
    }
    snap_w, snap_h = sizes[snapshot[1]]
    snapshot_x = snap(groups["bin"][-1][1] + args.macro_pin_clearance, SITE_WIDTH, "up")
    put(snapshot, snapshot_x, bottom, "R0", "snapshot")
    line_x = core[2] - line_w
    groups["rec"] = spread(orders["rec"], record_centre, pitch, snapshot_x + snap_w + args.macro_pin_clearance,
                           line_x - args.macro_pin_clearance)
    south_band = [core[1], north_band_bottom]
    groups["test"] = spread(orders["test"], (south_band[0] + south_band[1]) / 2, args.west_pin_pitch,
                            core[1] + args.pin_inset, north_band_bottom - args.pin_inset)

    south = sorted(x for group, entries in groups.items() if group != "test" for _, x in entries)
    if any(b - a < pitch / 2 for a, b in zip(south, south[1:])):
        sys.exit("pin groups on the south edge overlap")

    pins = []
    for group, entries in groups.items():
        edge = "west" if group == "test" else "south"
        layer = PIN_LAYERS[edge]
        for name, position in entries:
            position = on_track(position, layer)
            x, y = (die[0], position) if edge == "west" else (position, die[1])
            pins.append({"name": name, "group": group, "edge": edge, "layer": layer, "x": x, "y": y})

    # Keep-outs: rows are cut a halo's width round every macro
    keepouts = []
    for macro in placed:
        box = [macro["x"] - args.halo, macro["y"] - args.halo,
               macro["x"] + macro["width"] + args.halo, macro["y"] + macro["height"] + args.halo]
        keepouts.append([round(max(box[0], core[0]), 4), round(max(box[1], core[1]), 4),
                         round(min(box[2], core[2]), 4), round(min(box[3], core[3]), 4)])

    return {
        "die": die,
        "core": core,
        "std_cell_area_um2": round(std_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "flops": flops,
        "scan_swapped": swapped,
        "utilization": round(utilization, 4),
        "utilization_target": args.utilization,
        "aspect": round(core_width / core_height, 4),
        "channel_um": channel,
        "pair_gap_um": pair_gap,
        "row_gap_um": args.row_gap,
        "channels": channels,
        "north_band_bottom": round(north_band_bottom, 4),
        "halo_um": args.halo,
        "macros": placed,
        "keepouts": keepouts,
        "pins": pins,
    }


# ============================================================================
# Outputs
# ============================================================================

def write_tcl(data, path):
    lines = [
        f"set floorplan_die  {{{' '.join(map(str, data['die']))}}}",
        f"set floorplan_core {{{' '.join(map(str, data['core']))}}}",
        "set floorplan_macros {",
    ]
    lines += [f"  {{{m['name']} {m['orient']} {m['x']} {m['y']}}}" for m in data["macros"]]
    lines += ["}", "set floorplan_pins {"]
    lines += [f"  {{{p['name']} {p['layer']} {p['x']} {p['y']}}}" for p in data["pins"]]
    lines += ["}", f"set floorplan_halo {data['halo_um']}", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="outline, macro places and pin places from the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--order", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--pair-gap", type=float, required=True)
    parser.add_argument("--row-gap", type=float, required=True)
    parser.add_argument("--min-channel", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--pin-pitch", type=float, required=True)
    parser.add_argument("--west-pin-pitch", type=float, required=True)
    parser.add_argument("--pin-inset", type=float, required=True)
    parser.add_argument("--macro-pin-clearance", type=float, required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    data = plan(args)
    Path(args.json).write_text(json.dumps(data, indent=1) + "\n")
    write_tcl(data, args.tcl)
    core = data["core"]
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, cells {data['std_cell_area_um2']:.0f} um2 "
          f"after scan, utilization {100 * data['utilization']:.1f} %, channels {data['channel_um']:.2f} um")


if __name__ == "__main__":
    main()
