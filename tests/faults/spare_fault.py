#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_fault.py
# Moves a spare of the metal-only change or rewires one of its pins
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path


def spare_of(mapping, gate):
    for line in Path(mapping).read_text().splitlines():
        words = line.split()
        if words and words[0] == gate:
            return words[2]
    sys.exit(f"spare_fault: no gate {gate} in {mapping}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--mapping", required=True, help="metal_mapping.txt of the metal-only stage")
    parser.add_argument("--gate", required=True, help="gate of the change whose spare is spoilt")
    parser.add_argument("--move", type=int, help="moves the spare this many DEF units east")
    parser.add_argument("--pin", help="takes this pin of the spare off its net")
    parser.add_argument("--to-net", help="and puts it on this net")
    args = parser.parse_args()

    path = Path(args.def_path)
    text = path.read_text()
    spare = spare_of(args.mapping, args.gate)

    if args.move is not None:
        pattern = re.compile(rf"^(    - {re.escape(spare)} \S+ \+ FIXED \( )(-?\d+)", re.M)
        match = pattern.search(text)
        if not match:
            sys.exit(f"spare_fault: no fixed component {spare} in {path}")
        text = text[:match.start(2)] + str(int(match.group(2)) + args.move) + text[match.end(2):]
        note = f"{spare} moved {args.move} units east"
    elif args.pin and args.to_net:
        connection = f"( {spare} {args.pin} )"
        nets = text.index("\nNETS ")
        old = text.find(connection, nets)
        if old < 0:
            sys.exit(f"spare_fault: {connection} is on no net")
        text = text[:old] + text[old + len(connection):]
        target = re.compile(rf"^    - {re.escape(args.to_net)} ", re.M).search(text, nets)
        if not target:
            sys.exit(f"spare_fault: no net {args.to_net}")
        text = text[:target.end()] + connection + " " + text[target.end():]
        note = f"{spare} pin {args.pin} moved to {args.to_net}"
    else:
        sys.exit("spare_fault: give --move, or --pin and --to-net")

    scratch = path.with_name(path.name + ".fault")
    scratch.write_text(text)
    os.replace(scratch, path)
    print(f"spare_fault: {note} in {path}")


if __name__ == "__main__":
    main()
