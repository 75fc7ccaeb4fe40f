#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slice_bit_cases.py
# Copies testbench cases with one slice record bit flipped
# ----------------------------------------------------------------------------

import argparse
import shutil
from pathlib import Path

SLICE = 1
RECORD_BITS = 64


def flip_bit(line, bit):
    """A rec.hex line with the bit flipped when its record is a slice record."""
    text = line.strip()
    if not text or text.startswith("//"):
        return line, False
    word = int(text, 16)
    record = word & ((1 << RECORD_BITS) - 1)
    if record >> 60 != SLICE:
        return line, False
    return f"{word ^ (1 << bit):0{len(text)}x}\n", True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bit", type=int, required=True, help="bit of the 64-bit slice record")
    parser.add_argument("--cases", required=True, help="folder of the cases")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not 0 <= args.bit < 60:
        raise SystemExit(f"slice_bit_cases: bit {args.bit} is not a field bit of a slice record")

    source = Path(args.cases)
    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(source, out)

    # Every case must hold a slice record
    for case in sorted(path for path in out.iterdir() if (path / "rec.hex").is_file()):
        lines = []
        changed = 0
        for line in (case / "rec.hex").read_text().splitlines(keepends=True):
            line, flipped = flip_bit(line, args.bit)
            lines.append(line)
            changed += flipped
        if not changed:
            raise SystemExit(f"slice_bit_cases: {case.name} has no slice record")
        (case / "rec.hex").write_text("".join(lines))
        print(f"{case.name:14s} {changed:3d} slice records with bit {args.bit} flipped")


if __name__ == "__main__":
    main()
