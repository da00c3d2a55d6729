#!/usr/bin/env python3
"""Withdrawn macro check."""

import argparse
import pathlib
import re
import struct
import sys

# GDS record types that carry a cell name: STRNAME and SNAME
NAME_RECORDS = {0x06, 0x12}


def verilog_instances(path, name):
    pattern = re.compile(r"^\s*" + re.escape(name) + r"\s+(?:#\s*\(.*?\)\s*)?(\\?\S+)\s*\(", re.MULTILINE | re.DOTALL)
    return [match.group(1) for match in pattern.finditer(path.read_text(errors="replace"))]


def def_instances(path, name):
    found = []
    inside = False
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and len(words) >= 3 and words[0] == "-" and words[2] == name:
            found.append(words[1])
    return found


def lef_macros(path, name):
    pattern = re.compile(r"^\s*(MACRO|FOREIGN)\s+" + re.escape(name) + r"\b", re.MULTILINE)
    return [match.group(1).lower() for match in pattern.finditer(path.read_text(errors="replace"))]


def liberty_cells(path, name):
    pattern = re.compile(r"^\s*cell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)", re.MULTILINE)
    return ["cell" for _ in pattern.finditer(path.read_text(errors="replace"))]


def text_mentions(path, name):
    # SPEF and SDC carry no masters, so any mention of the name counts, also
    # inside an instance name.
    return ["mention" for _ in re.finditer(re.escape(name.encode()), path.read_bytes())]


def gds_references(path, name):
    data = path.read_bytes()
    found = []
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4:
            raise ValueError(f"{path}: broken record at byte {offset}")
        if kind in NAME_RECORDS:
            text = data[offset + 4:offset + length].rstrip(b"\0").decode(errors="replace")
            if text == name:
                found.append("structure" if kind == 0x06 else "reference")
        offset += length
    return found


def main():
    parser = argparse.ArgumentParser(description="Fail on any instance of a withdrawn macro in netlists, DEF, GDS, LEF, Liberty, SPEF, SDC or CSV.")
    parser.add_argument("--name", default="fakeram_256x128")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    faults = 0
    for name in args.files:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"check_withdrawn: {path}: missing")
            faults += 1
            continue
        suffix = "".join(path.suffixes[-1:]).lower()
        if suffix in (".v", ".sv"):
            found = verilog_instances(path, args.name)
        elif suffix == ".def":
            found = def_instances(path, args.name)
        elif suffix == ".gds":
            found = gds_references(path, args.name)
        elif suffix == ".lef":
            found = lef_macros(path, args.name)
        elif suffix == ".lib":
            found = liberty_cells(path, args.name)
        elif suffix in (".spef", ".sdc", ".csv"):
            found = text_mentions(path, args.name)
        else:
            print(f"check_withdrawn: {path}: unknown kind of file")
            faults += 1
            continue
        for item in found:
            print(f"check_withdrawn: {path}: {args.name} {item}")
        faults += len(found)
        print(f"check_withdrawn: {path}: {len(found)} instances of {args.name}")

    if faults:
        sys.exit(f"check_withdrawn: FAIL, {faults} faults")
    print("check_withdrawn: PASS")


if __name__ == "__main__":
    main()
