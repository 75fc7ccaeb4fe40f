#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_floorplan.py
# Routed floorplan held to a released reference
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

from floorplan_check import PHYSICAL, read_lefs
from frozen_floorplan import section, statements

PLACE = re.compile(r"\+ (FIXED|PLACED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
PIN_SHAPE = re.compile(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_HEAD = re.compile(r"^- (\S+)(?: \+ NET \S+)?( \+ SPECIAL)?(?: \+ DIRECTION (\w+))?(?: \+ USE \w+)?$")
ROW = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$", re.M)
SEGMENT = re.compile(r"^(\w+) (\d+)(?: \+ SHAPE (\w+))?((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)(?: (\w+))?$")
POINT = re.compile(r"\( ([-\d*]+) ([-\d*]+)")
EDGES = ("west", "south", "east", "north")
SHOWN = 20


def fail(text):
    raise SystemExit(f"release_floorplan: {text}")


def digest(items):
    return hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()[:16]


def extent(boxes):
    boxes = list(boxes)
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def orient(name, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[name]


def placed_box(place, rect):
    _, x, y, facing = place
    corners = [orient(facing, rect[0], rect[1]), orient(facing, rect[2], rect[3])]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


def edge_of(box, die):
    touches = (box[0] <= die[0], box[1] <= die[1], box[2] >= die[2], box[3] >= die[3])
    return next((edge for edge, touch in zip(EDGES, touches) if touch), "inside")


# ============================================================================
# Layout
# ============================================================================

def block_of(text, name):
    if not re.search(rf"^{name}\s+\d+\s*;", text, re.M):
        fail(f"no {name} section")
    return section(text, name)


def read_pins(block, die):
    pins, supply = {}, {}
    for statement in statements(block):
        shapes = PIN_SHAPE.findall(statement)
        places = PLACE.findall(statement)
        rest = PIN_SHAPE.sub("", PLACE.sub("", statement.replace("+ PORT", "")))
        head = PIN_HEAD.match(" ".join(rest.split()))
        if not head or not shapes or not places:
            fail(f"unparsed pin: {statement[:160]}")
        name, special, direction = head.group(1), bool(head.group(2)), head.group(3) or "-"

        ports = []
        for port in (statement.split("+ PORT")[1:] or [statement]):
            place = PLACE.search(port)
            if not place:
                fail(f"pin {name}: a port without a place")
            place = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
            rects = [(layer, tuple(int(v) for v in values)) for layer, *values in PIN_SHAPE.findall(port)]
            ports.append((place, rects))

        if special:
            for place, rects in ports:
                for layer, rect in rects:
                    text = f"{' '.join(map(str, place))} {layer} {' '.join(map(str, rect))}"
                    entry = supply.setdefault((name, layer), ([], []))
                    entry[0].append(text)
                    entry[1].append(placed_box(place, rect))
            continue

        box = extent(placed_box(place, rect) for place, rects in ports for _, rect in rects)
        pins[name] = {"direction": direction, "edge": edge_of(box, die), "centre": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2),
                      "ports": [" ".join(map(str, place)) + "".join(f" {layer} {' '.join(map(str, rect))}" for layer, rect in rects)
                                for place, rects in ports]}

    for edge in EDGES + ("inside",):
        axis = 1 if edge in ("west", "east") else 0
        ordered = sorted((pin for pin in pins.values() if pin["edge"] == edge), key=lambda pin: pin["centre"][axis])
        for rank, pin in enumerate(ordered, 1):
            pin["rank"] = rank
    supply = {key: (len(texts), extent(boxes), digest(texts)) for key, (texts, boxes) in supply.items()}
    return pins, supply


def read_vias(text):
    vias = {}
    for statement in statements(block_of(text, "VIAS")):
        name = statement.split()[1]
        rule = re.search(r"\+ LAYERS (\w+) (\w+) (\w+)", statement)
        layers = list(rule.groups()) if rule else list(dict.fromkeys(re.findall(r"\+ RECT (\w+)", statement)))
        if not layers:
            fail(f"via {name}: no layers")
        vias[name] = (digest([statement]), layers)
    return vias


def read_grid(text, vias):
    headers, stripes, groups = {}, {}, {}
    for statement in statements(block_of(text, "SPECIALNETS")):
        parts = re.split(r" \+ (?:ROUTED|FIXED|COVER) | NEW ", statement)
        net = parts[0].split()[1]
        headers[net] = " ".join(parts[0].split()[2:])
        stripes[net] = Counter()
        for part in parts[1:]:
            match = SEGMENT.match(part)
            if not match:
                fail(f"{net}: unparsed supply wiring: {part[:160]}")
            layer, width, shape, points, via = match.groups()
            shape = shape or "-"

            coordinates, last = [], (None, None)
            for x, y in POINT.findall(points):
                last = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                coordinates.append(last)
            box = extent((x, y, x, y) for x, y in coordinates)

            # A stripe with an end extension is counted in its group, not
            # listed, because the listing keeps the points alone.
            if via and len(coordinates) == 1:
                cut = next((name for name in vias.get(via, ([], []))[1] if name.startswith("V")), layer)
                label = f"{cut} {via} {shape}"
            elif shape == "STRIPE" and not via and not re.search(r"\( \S+ \S+ \S+ \)", points):
                stripes[net][f"{layer} {width} " + " ".join(f"{x} {y}" for x, y in coordinates)] += 1
                continue
            else:
                label = f"{layer} {width} {shape}" + (f" {via}" if via else "")
            entry = groups.setdefault((net, label), ([], []))
            entry[0].append(part)
            entry[1].append(box)
    groups = {key: (len(parts), extent(boxes), digest(parts)) for key, (parts, boxes) in groups.items()}
    return headers, stripes, groups


def read_layout(path, cells):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (units and design and die):
        fail(f"{path}: no UNITS, DESIGN or rectangular DIEAREA")
    layout = {"design": design.group(1), "units": int(units.group(1)), "die": tuple(int(v) for v in die.groups())}

    # Rows
    rows, boxes = [], []
    for site, x, y, facing, count, repeat, step_x, step_y in ROW.findall(text):
        if site not in cells:
            fail(f"{path}: site {site} is in no LEF")
        width, height = (round(v * layout["units"]) for v in cells[site]["size"])
        x, y, count, repeat, step_x, step_y = map(int, (x, y, count, repeat, step_x, step_y))
        rows.append(f"{site} {x} {y} {facing} {count} {repeat} {step_x} {step_y}")
        boxes.append((x, y, x + (count - 1) * step_x + width, y + (repeat - 1) * step_y + height))
    if not rows:
        fail(f"{path}: no rows")
    layout["rows"] = (len(rows), extent(boxes), digest(rows))

    # Components
    macros, cell_area, macro_area, cell_count = {}, 0.0, 0.0, 0
    for statement in statements(block_of(text, "COMPONENTS")):
        words = statement.split()
        name, master = words[1], words[2]
        if master not in cells:
            fail(f"{path}: {name} is a {master}, which no LEF holds")
        area = cells[master]["size"][0] * cells[master]["size"][1]
        if cells[master]["class"] == "BLOCK":
            place = PLACE.search(statement)
            macros[name] = f"{master} " + (" ".join(place.groups()) if place else "UNPLACED")
            macro_area += area
        elif not any(kind in cells[master]["class"] for kind in PHYSICAL):
            cell_area += area
            cell_count += 1
    layout["macros"] = macros
    core = layout["rows"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / layout["units"] ** 2
    layout["utilization"] = (cell_area, cell_count, core_area, macro_area)

    layout["pins"], layout["supply_pins"] = read_pins(block_of(text, "PINS"), layout["die"])
    layout["vias"] = read_vias(text)
    layout["supply_nets"], layout["stripes"], layout["groups"] = read_grid(text, layout["vias"])
    if not layout["pins"] or not layout["supply_nets"]:
        fail(f"{path}: {len(layout['pins'])} signal pins, {len(layout['supply_nets'])} supply nets")
    return layout


# ============================================================================
# Reference
# ============================================================================

def ruled(title):
    return ["", "# " + "=" * 76, f"# {title}", "# " + "=" * 76, ""]


def table(rows):
    widths = [max(len(row[column]) for row in rows if column < len(row) - 1) for column in range(max(map(len, rows)) - 1)]
    return [" ".join(cell.ljust(width) for cell, width in zip(row[:-1], widths)) + " " + row[-1] for row in rows]


def numbers(values):
    return " ".join(map(str, values))


def render(layout, args, sha256):
    lines = [
        "# " + "-" * 76,
        f"# {args.out.name}",
        f"# Floorplan of release {args.release}, {args.revision} revision",
        "# " + "-" * 76,
        "# Generated by scripts/release_floorplan.py (make release-floorplan) from",
        f"# the routed {args.revision} layout of release {args.release}, commit {args.commit},",
        f"# {args.source} with SHA-256",
        f"# {sha256}.",
        "# Never edited by hand. Coordinates are in DEF units, "
        f"{layout['units']} to the um. A",
        "# digest is the first 16 hex digits of the SHA-256 of the sorted shapes of",
        "# its group.",
    ]

    lines += ruled("Outline")
    lines += table([["release", args.release], ["commit", args.commit], ["revision", args.revision],
                    ["design", layout["design"]], ["units", str(layout["units"])], ["die", numbers(layout["die"])],
                    ["rows", f"{layout['rows'][0]} core {numbers(layout['rows'][1])} digest {layout['rows'][2]}"]])

    lines += ruled("Signal pins")
    lines.append("# pin, direction, edge, rank along the edge (west to east, south to north),")
    lines.append("# status, x, y, orientation, then layer and rectangle of each shape")
    rows = []
    for name, pin in sorted(layout["pins"].items(), key=lambda item: (EDGES.index(item[1]["edge"]) if item[1]["edge"] in EDGES else 9,
                                                                      item[1]["rank"])):
        for port in pin["ports"]:
            rows.append(["pin", name, pin["direction"], pin["edge"], str(pin["rank"])] + port.split())
    lines += table(rows)

    lines += ruled("Supply pins")
    lines.append("# net, layer, shape count, extent, digest")
    lines += table([["supply-pin", net, layer, str(count)] + numbers(box).split() + [found]
                    for (net, layer), (count, box, found) in sorted(layout["supply_pins"].items())])

    lines += ruled("Macros")
    lines.append("# instance, master, status, x, y, orientation")
    lines += table([["macro", name] + place.split()[:-1] + [place.split()[-1]] for name, place in sorted(layout["macros"].items())])

    lines += ruled("Power grid")
    lines.append("# via definitions: name, digest, layers")
    lines += table([["via", name, found] + layers for name, (found, layers) in sorted(layout["vias"].items())])
    lines.append("")
    lines += table([["supply-net", net, header] for net, header in sorted(layout["supply_nets"].items())])
    lines.append("")
    lines.append("# Rails, fill and vias by net and layer: net, layer and width and shape (or")
    lines.append("# cut layer, via and shape), shape count, extent, digest")
    lines += table([["group", net] + label.split() + [str(count)] + numbers(box).split() + [found]
                    for (net, label), (count, box, found) in sorted(layout["groups"].items())])
    lines.append("")
    lines.append("# Every stripe: net, layer, width, points")
    lines += table([["stripe", net] + stripe.split()
                    for net in sorted(layout["stripes"])
                    for stripe in sorted(layout["stripes"][net].elements(), key=stripe_key)])
    return "\n".join(lines) + "\n"


def stripe_key(stripe):
    words = stripe.split()
    return (words[0], int(words[1]), [int(v) for v in words[2:]])


def read_reference(path):
    reference = {"pins": {}, "supply_pins": {}, "macros": {}, "vias": {}, "supply_nets": {}, "stripes": {}, "groups": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        try:
            if kind in ("release", "commit", "revision", "design"):
                reference[kind] = words[1]
            elif kind == "units":
                reference["units"] = int(words[1])
            elif kind == "die":
                reference["die"] = tuple(int(v) for v in words[1:5])
            elif kind == "rows":
                reference["rows"] = (int(words[1]), tuple(int(v) for v in words[3:7]), words[8])
            elif kind == "pin":
                pin = reference["pins"].setdefault(words[1], {"direction": words[2], "edge": words[3],
                                                              "rank": int(words[4]), "ports": []})
                pin["ports"].append(" ".join(words[5:]))
            elif kind == "supply-pin":
                reference["supply_pins"][(words[1], words[2])] = (int(words[3]), tuple(int(v) for v in words[4:8]), words[8])
            elif kind == "macro":
                reference["macros"][words[1]] = " ".join(words[2:7])
            elif kind == "via":
                reference["vias"][words[1]] = (words[2], words[3:])
            elif kind == "supply-net":
                reference["supply_nets"][words[1]] = " ".join(words[2:])
            elif kind == "group":
                label_size = len(words) - 8
                label = " ".join(words[2:2 + label_size])
                rest = words[2 + label_size:]
                reference["groups"][(words[1], label)] = (int(rest[0]), tuple(int(v) for v in rest[1:5]), rest[5])
            elif kind == "stripe":
                reference["stripes"].setdefault(words[1], Counter())[" ".join(words[2:])] += 1
            else:
                raise ValueError(kind)
        except (IndexError, ValueError):
            fail(f"{path} line {number} is not understood: {line[:120]}")
    missing = [key for key in ("release", "design", "units", "die", "rows") if key not in reference]
    missing += [key for key in ("pins", "supply_pins", "macros", "vias", "supply_nets", "stripes", "groups") if not reference[key]]
    if missing:
        fail(f"{path} holds no {', '.join(missing)}")
    return reference


# ============================================================================
# Comparison
# ============================================================================

def compare_maps(faults, kind, current, reference, release, show=str, show_value=None):
    show_value = show_value or show
    for key in sorted(set(reference) - set(current)):
        faults.append(f"{kind} {show(key)}: missing, release {release} has {show_value(reference[key])}")
    for key in sorted(set(current) - set(reference)):
        faults.append(f"{kind} {show(key)}: not in release {release}, here {show_value(current[key])}")
    for key in sorted(set(current) & set(reference)):
        if current[key] != reference[key]:
            faults.append(f"{kind} {show(key)}: {show_value(current[key])}, release {release} has {show_value(reference[key])}")


def joined(value):
    if isinstance(value, tuple):
        return " ".join(joined(part) for part in value)
    return str(value)


def counted(value):
    count, box, found = value
    return f"{count} shapes within {joined(box)}, digest {found}"


def compare(layout, reference):
    release = reference["release"]
    faults = []
    for key in ("design", "units", "die"):
        if layout[key] != reference[key]:
            faults.append(f"{key}: {joined(layout[key])}, release {release} has {joined(reference[key])}")
    if layout["rows"] != reference["rows"]:
        faults.append(f"rows: {layout['rows'][0]} rows in core {joined(layout['rows'][1])} digest {layout['rows'][2]}, "
                      f"release {release} has {reference['rows'][0]} in {joined(reference['rows'][1])} digest {reference['rows'][2]}")

    # Pins and their order
    current = {name: (pin["direction"], pin["edge"], tuple(pin["ports"])) for name, pin in layout["pins"].items()}
    released = {name: (pin["direction"], pin["edge"], tuple(pin["ports"])) for name, pin in reference["pins"].items()}
    compare_maps(faults, "pin", current, released, release, joined)
    for edge in EDGES + ("inside",):
        here = [name for name, pin in sorted(layout["pins"].items(), key=lambda item: item[1]["rank"]) if pin["edge"] == edge]
        there = [name for name, pin in sorted(reference["pins"].items(), key=lambda item: item[1]["rank"]) if pin["edge"] == edge]
        if here != there:
            differing = [position for position in range(max(len(here), len(there)))
                         if position >= len(here) or position >= len(there) or here[position] != there[position]]
            first = differing[0]
            faults.append(f"pin order: {edge} edge differs from position {first + 1} "
                          f"({here[first] if first < len(here) else 'nothing'} in place of {there[first] if first < len(there) else 'nothing'}), "
                          f"{len(differing)} of {len(there)} positions")

    compare_maps(faults, "supply pin", layout["supply_pins"], reference["supply_pins"], release, joined, counted)
    compare_maps(faults, "macro", layout["macros"], reference["macros"], release)

    # Power grid
    compare_maps(faults, "via", layout["vias"], reference["vias"], release, joined,
                 lambda value: f"digest {value[0]} on {' '.join(value[1])}")
    compare_maps(faults, "supply net", layout["supply_nets"], reference["supply_nets"], release)
    compare_maps(faults, "grid", layout["groups"], reference["groups"], release, joined, counted)
    for net in sorted(set(layout["stripes"]) | set(reference["stripes"])):
        here, there = layout["stripes"].get(net, Counter()), reference["stripes"].get(net, Counter())
        for word, extra in (("missing", there - here), ("not in release " + release, here - there)):
            listed = sorted(extra.elements(), key=stripe_key)
            for part in listed[:SHOWN]:
                faults.append(f"grid {net} stripe {word}: {part}")
            if len(listed) > SHOWN:
                faults.append(f"grid {net}: {len(listed) - SHOWN} more stripes {word}")
    return faults


def utilization_line(layout):
    cell_area, cell_count, core_area, macro_area = layout["utilization"]
    share = cell_area / (core_area - macro_area)
    return (f"utilization {100 * share:.2f} %: {cell_area:,.1f} um2 in {cell_count:,} standard cells over "
            f"{core_area:,.1f} um2 of core less {macro_area:,.1f} um2 of macros (taps, endcaps, fill and decaps left out)")


# ============================================================================
# Excerpt
# ============================================================================

# A small DEF for the check's own tests: the outline, the lowest and highest
# rows, the vias, the macros and the cells of the first 10 um of the lowest
# row, every pin, and the first few shapes of each group of the grid.
EXCERPT_WINDOW_UM = 10.0


def excerpt(args, cells, sha256):
    text = args.def_file.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    rows = [(int(y), int(x)) for _, x, y, *_ in ROW.findall(text)]
    low, high = min(rows)[0], max(rows)[0]
    window = min(x for y, x in rows if y == low) + EXCERPT_WINDOW_UM * units

    out = ["# " + "-" * 76,
           f"# {args.out.name}",
           f"# Excerpt of release {args.release}'s routed {args.revision} layout",
           "# " + "-" * 76,
           "# Generated by scripts/release_floorplan.py (make release-floorplan) from",
           f"# the routed {args.revision} layout of release {args.release}, commit {args.commit},",
           f"# {args.source} with SHA-256",
           f"# {sha256}.",
           "# Never edited by hand. It keeps the outline, the lowest and highest rows,",
           f"# the vias, every pin, the macros and the cells in the first {EXCERPT_WINDOW_UM:.0f} um of",
           f"# the lowest row, and the first {args.keep} shapes of each group of the power grid."]
    lines = iter(text.splitlines())
    for line in lines:
        if line.startswith("ROW "):
            y = int(line.split()[4])
            if y in (low, high):
                out.append(line)
        elif line.startswith(("TRACKS ", "GCELLGRID ")):
            continue
        elif re.match(r"^(NONDEFAULTRULES|NETS|COMPONENTS|SPECIALNETS) ", line):
            kind = line.split()[0]
            body = []
            for inner in lines:
                if inner.startswith(f"END {kind}"):
                    break
                body.append(inner)
            if kind == "COMPONENTS":
                kept = [entry for entry in body if keep_component(entry, cells, low, window)]
                out += [f"COMPONENTS {len(kept)} ;"] + kept + ["END COMPONENTS"]
            elif kind == "SPECIALNETS":
                out += [line] + excerpt_grid(body, args.keep) + ["END SPECIALNETS"]
        elif line.startswith("END DESIGN"):
            out.append(line)
            break
        else:
            out.append(line)
    args.out.write_text("\n".join(out) + "\n")


def keep_component(line, cells, low, window):
    words = line.split()
    if len(words) < 3 or not line.rstrip().endswith(";"):
        fail(f"component not on one line: {line[:120]}")
    if cells.get(words[2], {}).get("class") == "BLOCK":
        return True
    place = PLACE.search(line)
    return bool(place) and int(place.group(3)) == low and int(place.group(2)) < window


def excerpt_grid(body, keep):
    out, seen = [], Counter()
    for line in body:
        words = line.split()
        if words[0] == "-":
            if out:
                out[-1] += " ;"
            out.append(line)
            net = words[1]
            continue
        part = re.sub(r"^\s*(NEW|\+ ROUTED)\s+", "", line).rstrip(" ;")
        match = SEGMENT.match(part)
        if not match:
            fail(f"unparsed supply wiring line: {line[:120]}")
        layer, width, shape, _, via = match.groups()
        key = (net, layer, width, shape, via if via else None)
        seen[key] += 1
        if words[0] == "+" or seen[key] <= keep:
            out.append(line.rstrip(" ;"))
    out[-1] += " ;"
    return out


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="routed floorplan against a released reference")
    modes = parser.add_subparsers(dest="mode", required=True)
    for mode in ("write", "check", "excerpt"):
        sub = modes.add_parser(mode)
        sub.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF")
        sub.add_argument("--lef", nargs="+", required=True)
        if mode == "check":
            sub.add_argument("--reference", type=Path, required=True)
        else:
            sub.add_argument("--out", type=Path, required=True)
            sub.add_argument("--release", required=True)
            sub.add_argument("--commit", required=True)
            sub.add_argument("--revision", required=True)
            sub.add_argument("--source", required=True, help="name of the DEF in the release's build folder")
            sub.add_argument("--expect-sha256", help="the DEF's SHA-256 in the release manifest")
        if mode == "excerpt":
            sub.add_argument("--keep", type=int, default=3, help="shapes kept of each group of the grid")
    args = parser.parse_args()
    cells = read_lefs(args.lef)

    if args.mode in ("write", "excerpt"):
        sha256 = hashlib.sha256(args.def_file.read_bytes()).hexdigest()
        if args.expect_sha256 is not None and sha256 != args.expect_sha256:
            fail(f"{args.def_file} has SHA-256 {sha256}, the release manifest {args.expect_sha256 or 'none'}")

    if args.mode == "excerpt":
        excerpt(args, cells, sha256)
        print(f"wrote {args.out}")
        return

    if args.mode == "write":
        layout = read_layout(args.def_file, cells)
        args.out.write_text(render(layout, args, sha256))
        print(f"wrote {args.out}: {len(layout['pins'])} signal pins, {len(layout['macros'])} macros, "
              f"{sum(sum(c.values()) for c in layout['stripes'].values())} stripes, {len(layout['groups'])} grid groups")
        print(utilization_line(layout))
        return

    reference = read_reference(args.reference)
    layout = read_layout(args.def_file, cells)
    faults = compare(layout, reference)
    print(f"release floorplan: {args.def_file} against release {reference['release']} ({reference.get('commit', '?')}), "
          f"{len(reference['pins'])} signal pins, {len(reference['macros'])} macros, "
          f"{sum(sum(c.values()) for c in reference['stripes'].values())} stripes, {len(reference['groups'])} grid groups")
    print(utilization_line(layout))
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"release floorplan check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
