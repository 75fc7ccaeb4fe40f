#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# final_design.py
# Design description of the patched final sources
# ----------------------------------------------------------------------------

import argparse
import json
from pathlib import Path


def relocate(paths, prefix):
    return [f"{prefix}/{path}" for path in paths]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the patched copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder, relative to the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    prefix = args.prefix.rstrip("/")
    design["files"] = relocate(design["files"], prefix)
    design["inc"] = relocate(design.get("inc", []), prefix)

    # The bench runs from the project root, so its cases are named through
    # the copy's folder.
    bench = design["bench"]
    bench["files"] = relocate(bench["files"], prefix)
    bench["inc"] = relocate(bench.get("inc", []), prefix)
    bench["data"] = relocate(bench.get("data", []), prefix)
    defines = bench.get("defines", {})
    defines["CASE_DIR"] = f'"{prefix}/tests/cases/"'
    bench["defines"] = defines

    missing = [path for path in design["files"] + bench["files"] if not Path(path).is_file()]
    if missing:
        raise SystemExit(f"final_design: missing after patching: {' '.join(missing)}")
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
