#!/usr/bin/env python3
"""Worst timing paths of a sign-off run"""

import argparse
import pathlib
import re
import sys

MACRO = re.compile(r"\((fakeram_\w+)\)")
PORT = re.compile(r"^(\S+) \((input|output) port clocked by (\S+)\)$")
LINE = re.compile(r"^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
CLOCK_EDGE = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+clock (\S+) \((rise|fall) edge\)")
TIMED = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+(?:[\^v] )?(.+?)\s*$")


class ReportError(Exception):
    pass


def split_paths(text, path):
    """Blocks from each Startpoint line to its slack line."""
    blocks = []
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("Startpoint:"):
            if current is not None:
                raise ReportError(f"{path}:{number}: a path starts before the last one has its slack")
            current = [line]
        elif current is not None:
            current.append(line)
            if re.search(r"\bslack \((MET|VIOLATED)\)", line):
                blocks.append(current)
                current = None
    if current is not None:
        raise ReportError(f"{path}: the last path has no slack line")
    return blocks


def read_path(lines, path):
    """Start, end, slack, stages, macros and the figures that bound one path."""
    header = {}
    for line in lines:
        match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$", line)
        if match:
            header[match.group(1)] = match.group(2).strip()
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in header:
            raise ReportError(f"{path}: a path has no {key} line: {lines[0]}")
    slack = float(re.search(r"([-\d.]+)\s+slack", lines[-1]).group(1))

    # The data path runs from the launch pin to the data arrival line; the
    # clock lines before the launch register are the launch latency.
    rows = []
    arrival = None
    required_part = []
    for line in lines:
        if "data arrival time" in line and arrival is None:
            arrival = float(line.split()[0])
            continue
        if arrival is not None:
            required_part.append(line)
            continue
        match = LINE.match(line)
        if match:
            rows.append({"fanout": match.group(1), "delay": float(match.group(4)), "time": float(match.group(5)),
                         "pin": match.group(7), "cell": match.group(8)})
    if arrival is None or not rows:
        raise ReportError(f"{path}: path to {header['Endpoint']} has no data arrival")

    start = header["Startpoint"].split(" (")[0]
    launch = 0
    for index, row in enumerate(rows):
        if row["pin"].startswith(start + "/") or row["pin"] == start:
            launch = index
            break
    else:
        raise ReportError(f"{path}: the startpoint {start} is not on its path")
    launch_latency = rows[launch]["time"]
    data = rows[launch + 1:]
    stages = sum(1 for row in data[1:-1] if row["fanout"] is not None)
    end_pin = data[-1]["pin"] if data else header["Endpoint"]
    macros = sorted({row["pin"].rsplit("/", 1)[0] for row in rows[launch:] if row["cell"] and MACRO.match(f"({row['cell']})")})

    # capture side: clock edge, latency to the capture pin, external delay
    capture_latency = None
    external = None
    edge = None
    for line in required_part:
        match = CLOCK_EDGE.match(line)
        if match:
            edge = float(match.group(2))
            continue
        match = LINE.match(line)
        if match and edge is not None and match.group(7).rsplit("/", 1)[0] == header["Endpoint"].split(" (")[0]:
            capture_latency = float(match.group(5)) - edge
        match = TIMED.match(line)
        if match and "external delay" in match.group(3):
            external = abs(float(match.group(1)))
    for line in lines:
        match = TIMED.match(line)
        if match and match.group(3).startswith("input external delay"):
            external = float(match.group(1))

    largest = max(data, key=lambda row: row["delay"])
    return {"group": header["Path Group"], "start": start, "end": end_pin,
            "slack": slack, "stages": stages, "macros": macros, "launch_latency": launch_latency,
            "capture_latency": capture_latency, "external": external, "largest": largest,
            "start_port": bool(PORT.match(header["Startpoint"])), "end_port": bool(PORT.match(header["Endpoint"]))}


def limit(item, check):
    """What bounds a path, from its own figures."""
    reasons = []
    if item["group"] == "path delay":
        reasons.append("set_max_delay between clocks")
    if item["macros"]:
        largest = item["largest"]
        reasons.append(f"macro access {1000 * largest['delay']:.0f} ps" if largest["cell"] and "fakeram" in largest["cell"]
                       else "macro pin timing")
    if item["start_port"] or item["end_port"]:
        reasons.append(f"port budget {1000 * (item['external'] or 0):.0f} ps")
    if item["capture_latency"] is not None and not item["start_port"]:
        skew = 1000 * (item["capture_latency"] - item["launch_latency"])
        if check == "setup" and skew < -5:
            reasons.append(f"capture clock {-skew:.0f} ps early")
        if check == "hold" and skew > 5:
            reasons.append(f"capture clock {skew:.0f} ps late")
    if item["end"].endswith("/SI"):
        reasons.append("scan hop")
    if check == "setup":
        reasons.append(f"logic depth of {item['stages']} gates")
    elif item["stages"] <= 2:
        reasons.append(f"short path of {item['stages']} gates")
    else:
        reasons.append(f"{item['stages']} gates")
    return ", ".join(reasons)


def table(items, check, corner):
    lines = [f".. list-table:: Worst {check} paths at {corner}", "   :header-rows: 1", "",
             "   * - Start", "     - End", "     - Slack (ps)", "     - Gates", "     - Macro", "     - Limited by"]
    for item in items:
        lines += [f"   * - ``{item['start']}``", f"     - ``{item['end']}``", f"     - {1000 * item['slack']:+.1f}",
                  f"     - {item['stages']}", f"     - {', '.join(item['macros']) or 'no'}", f"     - {limit(item, check)}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Table the worst setup and hold paths of a sign-off run.")
    parser.add_argument("--run", required=True, help="output folder of the sign-off run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--out", required=True, help="reStructuredText file")
    args = parser.parse_args()

    sections = []
    try:
        for check, corner in (("setup", args.setup_corner), ("hold", args.hold_corner)):
            path = pathlib.Path(args.run) / "timing" / args.mode / corner / f"{check}.rpt"
            if not path.is_file():
                raise ReportError(f"{path} is missing")
            blocks = split_paths(path.read_text(), path)
            items = [read_path(block, path) for block in blocks]
            wanted = "max" if check == "setup" else "min"
            if any(block_type != wanted for block_type in
                   (re.search(r"Path Type: (\S+)", "\n".join(block)).group(1) for block in blocks)):
                raise ReportError(f"{path}: holds paths of another type than {wanted}")
            if len(items) < args.count:
                raise ReportError(f"{path}: {len(items)} paths, {args.count} wanted")
            items.sort(key=lambda item: item["slack"])
            print(f"worst_paths: {path}: {len(items)} paths, worst {1000 * items[0]['slack']:+.1f} ps "
                  f"from {items[0]['start']} to {items[0]['end']}")
            sections.append(table(items[:args.count], check, f"{corner} ({args.mode})"))
    except (ReportError, OSError, ValueError, AttributeError) as error:
        sys.exit(f"worst_paths: FAIL {error}")

    pathlib.Path(args.out).write_text("\n".join(sections))
    print(f"worst_paths: wrote {args.out}")


if __name__ == "__main__":
    main()
