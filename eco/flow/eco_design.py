#!/usr/bin/env python3
# Design file of the ECO's sources

import argparse
import json
import sys
from pathlib import Path


def moved(files, sources):
    result = []
    for name in files:
        copy = Path(sources) / name
        if not copy.is_file():
            sys.exit(f"eco_design: {name} has no patched copy at {copy}")
        result.append(str(copy))
    return result


def main():
    parser = argparse.ArgumentParser(description="Write a design file that names the patched copies of the RTL and bench.")
    parser.add_argument("--design", required=True, help="design file of the frozen design")
    parser.add_argument("--sources", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    if "files" not in design or "files" not in design.get("bench", {}):
        sys.exit(f"eco_design: {args.design} lists no RTL or no bench files")

    # Point the RTL and bench lists at the copies
    design["files"] = moved(design["files"], args.sources)
    design["bench"]["files"] = moved(design["bench"]["files"], args.sources)
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files in {args.out}")


if __name__ == "__main__":
    main()
