#!/usr/bin/env python3
"""Endpoint slacks of two layouts side by side"""

import argparse
import concurrent.futures
import math
import os
import pathlib
import subprocess
import sys

SESSION = """\
foreach lef {{{lefs}}} {{
    read_lef $lef
}}
foreach lib {{{libs}}} {{
    read_liberty $lib
}}
read_def {{{def_file}}}
read_spef {{{spef}}}
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) {role}
set ::clock_tree_built 1
read_sdc {{{sdc}}}
set_propagated_clock [all_clocks]

# Slack of every endpoint
set table [open {{{table}}} w]
puts $table "endpoint\\tslack_ps"
set count 0
foreach pin [sta::endpoints] {{
    puts $table "[get_full_name $pin]\\t[get_property $pin slack_{side}]"
    incr count
}}
close $table
puts "compare_endpoints: $count endpoints written"

# Five worst paths
set worst [open {{{worst}}} w]
puts $worst "startpoint\\tendpoint\\tslack_ps"
foreach path_end [find_timing_paths -path_delay {side} -sort_by_slack -group_path_count 5 -endpoint_path_count 1] {{
    puts $worst "[get_full_name [get_property $path_end startpoint]]\\t[get_full_name [get_property $path_end endpoint]]\\t[get_property $path_end slack]"
}}
close $worst
"""

# Setup is checked at the slow corner, hold at the fast one
CHECKS = {"setup": ("SS", "slow", "max"), "hold": ("FF", "fast", "min")}


class InputError(Exception):
    pass


def environment_list(name):
    value = os.environ.get(name, "").split()
    if not value:
        raise InputError(f"the environment has no {name}; run the script under make's exports or set it")
    return value


def need_file(path):
    if not pathlib.Path(path).is_file():
        raise InputError(f"{path} is missing")
    return path


def run_session(layout, check, args, out):
    """Time one layout at one corner and return its endpoint slacks."""
    def_file, spef_slow, spef_fast = layout[1:]
    corner, role, side = CHECKS[check]
    libs = environment_list("SLOW_LIBS" if role == "slow" else "FAST_LIBS")
    lefs = [os.environ.get("TECH_LEF", "")] + environment_list("CELL_LEFS") + environment_list("MACRO_LEFS")
    for path in lefs + libs:
        need_file(path)
    name = f"{layout[0]}_{check}"
    table = out / f"{name}.tsv"
    worst = out / f"{name}_worst.tsv"
    script = out / f"{name}.tcl"
    script.write_text(SESSION.format(
        lefs=" ".join(lefs), libs=" ".join(libs), def_file=def_file, sdc=args.sdc, role=role, side=side,
        spef=spef_slow if role == "slow" else spef_fast, table=table, worst=worst))
    log = out / f"{name}.log"
    print(f"compare_endpoints: timing {layout[0]} {check} at {corner}", flush=True)
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not table.is_file():
        raise InputError(f"the {name} session failed (exit {status}), see {log}")
    return read_table(table), read_worst(worst)


def read_table(path):
    slacks = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "endpoint\tslack_ps":
        raise InputError(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            slacks[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: cannot read '{line}'") from None
    if not slacks:
        raise InputError(f"{path}: no endpoints")
    return slacks


def read_worst(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines()[1:], 2):
        fields = line.split("\t")
        try:
            rows.append((float(fields[2]), fields[0], fields[1]))
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: cannot read '{line}'") from None
    return sorted(rows)[:5]


def read_reach(path):
    """Endpoints that the patch reaches, and how."""
    reach = {}
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("endpoint\tvia"):
        raise InputError(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 2 or fields[1] not in ("data", "clock"):
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        reach[fields[0]] = fields[1]
    return reach


def finite(value):
    return math.isfinite(value) and abs(value) < 1e20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", nargs=3, required=True, metavar=("DEF", "SPEF_SS", "SPEF_FF"))
    parser.add_argument("--eco", nargs=3, required=True, metavar=("DEF", "SPEF_SS", "SPEF_FF"))
    parser.add_argument("--reach", required=True, help="reach table of the ECO stage")
    parser.add_argument("--sdc", default="constraints/guwahati_sf.sdc")
    parser.add_argument("--limit", type=float, default=1.0, help="largest shift in ps that counts as kept")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in args.frozen + args.eco + [args.reach, args.sdc]:
            need_file(path)
        reach = read_reach(args.reach)
        out = pathlib.Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        layouts = [("frozen", *args.frozen), ("eco", *args.eco)]
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
            for layout in layouts:
                for check in CHECKS:
                    jobs[(layout[0], check)] = pool.submit(run_session, layout, check, args, out)
            results = {key: job.result() for key, job in jobs.items()}
    except InputError as error:
        print(f"compare_endpoints: {error}", file=sys.stderr)
        return 1

    # Five worst paths of each layout
    for check in CHECKS:
        for name in ("frozen", "eco"):
            print(f"compare_endpoints: five worst {check} paths of {name}")
            for slack, start, end in results[(name, check)][1]:
                print(f"  {slack:8.1f} ps  {start} -> {end}")

    # Shifts by endpoint, grouped by the way the patch reaches them
    rows = []
    for check in CHECKS:
        frozen = results[("frozen", check)][0]
        eco = results[("eco", check)][0]
        missing = [name for name in frozen if name not in eco]
        counts = {"none": [0, 0, 0.0], "clock": [0, 0, 0.0], "data": [0, 0, 0.0]}
        for name, before in frozen.items():
            after = eco.get(name)
            if after is None or not (finite(before) and finite(after)):
                continue
            via = reach.get(name, "none")
            counts[via][0] += 1
            shift = after - before
            if abs(shift) > args.limit:
                counts[via][1] += 1
                counts[via][2] = min(counts[via][2], shift)
                rows.append(f"{check}\t{name}\t{via}\t{before:.1f}\t{after:.1f}\t{shift:.1f}")
        print(f"compare_endpoints: {check}: {len(frozen)} frozen endpoints, {len(missing)} of them gone in the ECO")
        for via, text in (("none", "outside the reach"), ("clock", "reached only through a clock net"),
                          ("data", "reached through a touched net")):
            total, moved, worst = counts[via]
            print(f"compare_endpoints: {check}: {moved} of {total} endpoints {text} moved by more than "
                  f"{args.limit:g} ps, worst loss {max(0.0, -worst):.1f} ps")
    (out / "moved.tsv").write_text("check\tendpoint\tvia\tfrozen_ps\teco_ps\tshift_ps\n" + "".join(row + "\n" for row in rows))
    print(f"compare_endpoints: shifts in {out / 'moved.tsv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
