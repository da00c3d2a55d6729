#!/usr/bin/env python3
"""Power and supply bump tables of a sign-off run.

Usage:
  power_tables.py --report build/signoff/eco/report.json --instances build/signoff/eco/power/instances.tsv
                  --config signoff/guwahati_sf.toml --run "S3, commit efa0933"
                  --power doc/tables/power.rst --bumps doc/tables/supply_bumps.rst
                  --drop doc/tables/rail_drop.rst

Writes three tables for the integration notes. The power table splits the
run's total into the clock network, registers, logic and macros, and splits
the macros further into what their Liberty view gives at the workload's
activity and what the sign-off configuration adds to each instance
(power.macro_mw), both estimates. The bump table joins the IR analysis's
source points of each rail into bumps, points of one rail within one pad
width of each other, and gives each bump's centre.

The script fails when a figure, the instance table or the sources are
missing, and when the groups do not add up to the total within 0.1 mW.
"""

import argparse
import csv
import json
import pathlib
import re
import sys
import tomllib

GROUPS = [
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "registers"),
    ("combinational_power_mw", "logic"),
]


def load_config(path):
    # The included limits are named from the checkout's root
    config = tomllib.loads(path.read_text())
    included = config.get("include")
    if included:
        limits = pathlib.Path(included)
        if not limits.is_file():
            sys.exit(f"power_tables: {included} is missing")
        for key, value in tomllib.loads(limits.read_text()).items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


def bumps(points, pad):
    groups = []
    for x, y in sorted(points):
        for group in groups:
            if all(abs(x - gx) <= pad and abs(y - gy) <= pad for gx, gy in group):
                group.append((x, y))
                break
        else:
            groups.append([(x, y)])
    return sorted((sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group), len(group))
                  for group in groups)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0],
                                     epilog="\n".join(__doc__.splitlines()[2:]),
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width in um")
    parser.add_argument("--power", required=True, help="power table to write")
    parser.add_argument("--bumps", required=True, help="bump table to write")
    parser.add_argument("--drop", required=True, help="rail drop table to write")
    args = parser.parse_args()

    for name in (args.report, args.instances, args.config):
        if not pathlib.Path(name).is_file():
            sys.exit(f"power_tables: {name} is missing")
    report = json.loads(pathlib.Path(args.report).read_text())
    figures = report.get("figures", {})
    wanted = ["power_mw", "macro_power_mw"] + [key for key, _ in GROUPS]
    missing = [key for key in wanted if key not in figures]
    if missing:
        sys.exit(f"power_tables: {args.report} lacks {', '.join(missing)}")
    config = load_config(pathlib.Path(args.config))
    added = config.get("power", {}).get("macro_mw", {})

    # Macro power from the instance table
    liberty = {}
    with open(args.instances, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["cell"] in added:
                liberty[row["instance"]] = float(row["total_w"]) * 1e3
    if not liberty:
        sys.exit(f"power_tables: {args.instances} holds none of {', '.join(added) or 'the macros'}")
    macro_liberty = sum(liberty.values())
    macro_added = sum(added[cell] for cell in added) * len(liberty) if len(added) == 1 else None
    if macro_added is None:
        sys.exit("power_tables: one macro kind is expected in power.macro_mw")
    print(f"power_tables: {len(liberty)} macros, {macro_liberty:.2f} mW from Liberty, {macro_added:.2f} mW added")

    total = figures["power_mw"]
    parts = sum(figures[key] for key, _ in GROUPS) + figures["macro_power_mw"]
    if abs(parts - total) > 0.1 or abs(macro_liberty + macro_added - figures["macro_power_mw"]) > 0.1:
        sys.exit(f"power_tables: the groups give {parts:.2f} mW against a total of {total:.2f} mW")

    cell = next(iter(added))
    each = macro_liberty / len(liberty)
    rows = [(label, f"{figures[key]:.2f}", "") for key, label in GROUPS]
    rows.append((f"macros, {cell} view at the workload's activity ({each:.2f} mW each)", f"{macro_liberty:.2f}", "estimate"))
    rows.append((f"macros, {added[cell]:.1f} mW added to each by the sign-off configuration", f"{macro_added:.2f}", "estimate"))
    rows.append(("total", f"{total:.2f}", "estimate"))
    lines = [
        f".. Generated by scripts/power_tables.py from the power analysis of run {args.run}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 60 20 20",
        "",
        "   * - Part",
        "     - Power (mW)",
        "     - Basis",
    ]
    for label, value, basis in rows:
        lines += [f"   * - {label}", f"     - {value}", f"     - {basis or 'cell views'}"]
    out = pathlib.Path(args.power)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"power_tables: wrote {out}")

    # Bumps from the IR sources
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        sys.exit(f"power_tables: {args.config} names no power sources")
    lines = [
        f".. Generated by scripts/power_tables.py from the power sources of the sign-off configuration, run {args.run}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 12 12 12 64",
        "",
        "   * - Rail",
        "     - Layer",
        "     - Bumps",
        "     - Centres, x and y (um)",
    ]
    for rail in sorted(sources):
        layers = sorted({point[0] for point in sources[rail]})
        centres = bumps([(point[1], point[2]) for point in sources[rail]], args.pad)
        print(f"power_tables: {rail} fed at {len(centres)} bumps from {len(sources[rail])} points")
        lines += [
            f"   * - {rail}",
            f"     - {', '.join(layers)}",
            f"     - {len(centres)}",
            "     - " + "; ".join(f"({x:.2f}, {y:.2f})" for x, y, _ in centres),
        ]
    out = pathlib.Path(args.bumps)
    out.write_text("\n".join(lines) + "\n")
    print(f"power_tables: wrote {out}")

    # Worst drop of each rail from the IR check
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    pattern = re.compile(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)")
    lines = [
        f".. Generated by scripts/power_tables.py from the IR check of run {args.run}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 10 14 14 12 50",
        "",
        "   * - Rail",
        "     - Worst drop (mV)",
        "     - Of the supply (%)",
        "     - Limit (%)",
        "     - Worst point",
    ]
    for rail in sorted(sources):
        item = next((item for item in items if item.get("name") == f"drop/{rail}"), None)
        if item is None:
            sys.exit(f"power_tables: {args.report} gives no drop for {rail}")
        match = pattern.fullmatch(item.get("text", ""))
        if not match:
            sys.exit(f"power_tables: unread drop line for {rail}: {item.get('text')!r}")
        percent, limit, millivolts, instance, x, y = match.groups()
        print(f"power_tables: {rail} drops {millivolts} mV, {percent} % against {limit} %")
        lines += [
            f"   * - {rail}",
            f"     - {float(millivolts):.1f}",
            f"     - {float(percent):.2f}",
            f"     - {limit}",
            f"     - ``{instance}`` at ({x}, {y}) um",
        ]
    out = pathlib.Path(args.drop)
    out.write_text("\n".join(lines) + "\n")
    print(f"power_tables: wrote {out}")


if __name__ == "__main__":
    main()
