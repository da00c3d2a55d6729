#!/usr/bin/env python3
"""Clock insertion and skew by group.

Usage:
  clock_report.py --odb build/flow/4_cts.odb --layout "COMMAND" --out build/flow/reports/4_cts_clock.json
  clock_report.py --odb build/flow/5_2_route.odb --extracted --layout "COMMAND" --out ...

The layout command runs a Tcl script given as its last word. The run reads
the database with both corners, times the clock trees and splits the clock
pins of each clock into three groups: macros, port registers (the registers
behind data inputs and ahead of outputs) and the other registers. For each
group and corner it prints the insertion delay (midway between the early and
late arrival, as the port budgets count it), its spread, and how far the
group lies from the mean of all registers. Macros must lead the registers of
clk by at least --min-macro-lead ps at every corner, and by at most
--max-macro-lead ps at the fast corner, where the tree is fastest and the
plan sets the window.

The script fails when the layout run fails, when the run gives no clock pins
or a group is empty, and when a macro leads by less than the minimum or more
than the maximum. On a database without a clock tree every pin is at 0 ps, so
no macro leads: make clock-report-bad runs it on the placed database, and on
the final one with a maximum under its lead, and must see both fail.
"""

import argparse
import json
import os
import pathlib
import shlex
import statistics
import subprocess
import sys
import tempfile

TIMING_SCRIPT = r"""
source flow/settings.tcl
set_thread_count $::env(THREADS)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db @ODB@
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
if {@EXTRACTED@} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef @SPEF@
    read_spef -corner slow @SPEF@
    read_spef -corner fast @SPEF@
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Registers within a few cells of the data ports
set block [ord::get_db_block]
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set port_registers [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk ring_clk scan_en} || [$bterm getNet] eq "NULL"} {
        continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $registers [$inst getName]]} {
                    dict set port_registers [$inst getName] 1
                    continue
                }
                foreach other [$inst getITerms] {
                    set reached [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$reached && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
}
puts "clock_report: [dict size $port_registers] port registers"

# Clock pins of registers and macros
set pins [all_registers -clock_pins]
set out [open @TSV@ w]
foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        set group macro
    } elseif {[dict exists $port_registers $name]} {
        set group port
    } else {
        set group register
    }
    foreach scene [sta::scenes] {
        with_output_to_variable text {report_arrival -scene [$scene name] -digits 3 $pin}
        if {[regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
            puts $out [format "%s\t%s\t%s\t%s\t%.3f" $name $group $clock [$scene name] [expr {($early + $late) / 2.0}]]
        }
    }
}
close $out
puts "clock_report: wrote [llength $pins] clock pins"
"""


def run_layout(command, odb, extracted, work):
    tsv = work / "clock_pins.tsv"
    script = work / "clock_pins.tcl"
    text = TIMING_SCRIPT.replace("@ODB@", str(odb)).replace("@TSV@", str(tsv)).replace("@SPEF@", str(work / "routed.spef"))
    script.write_text(text.replace("@EXTRACTED@", "1" if extracted else "0"))
    log = work / "clock_pins.log"
    print(f"clock_report: timing {odb}", flush=True)
    with log.open("w") as stream:
        status = subprocess.run(shlex.split(command) + [str(script)], stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = log.read_text(errors="replace").splitlines()[-15:]
        sys.exit("clock_report: the layout run failed\n" + "\n".join(tail))
    if not tsv.is_file():
        sys.exit(f"clock_report: the layout run wrote no {tsv.name}, see {log}")
    return tsv


def read_pins(tsv):
    rows = []
    for number, line in enumerate(tsv.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"clock_report: {tsv}:{number}: expected 5 fields")
        name, group, clock, corner, latency = fields
        rows.append((name, group, clock, corner, float(latency)))
    if not rows:
        sys.exit(f"clock_report: {tsv} holds no clock pins")
    return rows


def summarize(rows):
    latencies = {}
    for name, group, clock, corner, latency in rows:
        latencies.setdefault((clock, corner), {}).setdefault(group, []).append(latency)
    summary = []
    for (clock, corner), groups in sorted(latencies.items()):
        registers = groups.get("register", []) + groups.get("port", [])
        if not registers:
            sys.exit(f"clock_report: {clock} at {corner} reaches no register")
        mean = statistics.fmean(registers)
        for group in ("macro", "port", "register"):
            values = groups.get(group, [])
            if not values:
                continue
            summary.append({
                "clock": clock,
                "corner": corner,
                "group": group,
                "pins": len(values),
                "insertion_min_ps": round(min(values), 1),
                "insertion_max_ps": round(max(values), 1),
                "insertion_mean_ps": round(statistics.fmean(values), 1),
                "skew_ps": round(max(values) - min(values), 1),
                "register_mean_ps": round(mean, 1),
                "farthest_from_mean_ps": round(max(abs(value - mean) for value in values), 1),
                "least_lead_ps": round(mean - max(values), 1),
            })
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0],
                                     epilog="\n".join(__doc__.splitlines()[2:]),
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--layout", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--extracted", action="store_true", help="extract the routed wires instead of estimating")
    parser.add_argument("--min-macro-lead", type=float, default=37.0, help="least lead of the macros on clk, in ps")
    parser.add_argument("--max-macro-lead", type=float, default=60.0, help="largest lead of the macros on clk at fast, in ps")
    parser.add_argument("--out", help="JSON file of the figures")
    args = parser.parse_args()

    odb = pathlib.Path(args.odb)
    if not odb.is_file():
        sys.exit(f"clock_report: {odb} is missing")
    for name in ("SLOW_LIBS", "FAST_LIBS", "SDC", "PLATFORM_DIR", "THREADS"):
        if not os.environ.get(name):
            sys.exit(f"clock_report: {name} is not set; run it from make")

    with tempfile.TemporaryDirectory(prefix="clock_report.") as folder:
        rows = read_pins(run_layout(args.layout, odb, args.extracted, pathlib.Path(folder)))
    summary = summarize(rows)

    print(f"{'clock':9} {'corner':6} {'group':9} {'pins':>6} {'min':>7} {'max':>7} {'mean':>7} {'skew':>6} {'off mean':>8}")
    for row in summary:
        print(f"{row['clock']:9} {row['corner']:6} {row['group']:9} {row['pins']:6d} {row['insertion_min_ps']:7.1f} "
              f"{row['insertion_max_ps']:7.1f} {row['insertion_mean_ps']:7.1f} {row['skew_ps']:6.1f} "
              f"{row['farthest_from_mean_ps']:8.1f}")

    faults = []
    macros = [row for row in summary if row["clock"] == "clk" and row["group"] == "macro"]
    ports = [row for row in summary if row["clock"] == "clk" and row["group"] == "port"]
    if not macros:
        faults.append("no macro clock pin is on clk")
    if not ports:
        faults.append("no port register is on clk")
    for row in macros:
        print(f"clock_report: macros lead the registers by at least {row['least_lead_ps']:.1f} ps at {row['corner']}")
        if row["least_lead_ps"] < args.min_macro_lead:
            faults.append(f"a macro leads by only {row['least_lead_ps']:.1f} ps at {row['corner']}, "
                          f"under {args.min_macro_lead:.1f} ps")
        if row["corner"] == "fast":
            print(f"clock_report: macros lead the registers by at most {row['farthest_from_mean_ps']:.1f} ps at fast")
            if row["farthest_from_mean_ps"] > args.max_macro_lead:
                faults.append(f"a macro leads by {row['farthest_from_mean_ps']:.1f} ps at fast, "
                              f"over {args.max_macro_lead:.1f} ps")

    if args.out:
        pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.out).write_text(json.dumps({"odb": str(odb), "groups": summary, "faults": faults}, indent=1) + "\n")
    for fault in faults:
        print(f"clock_report: {fault}")
    if faults:
        sys.exit("clock_report: FAIL")
    print("clock_report: PASS")


if __name__ == "__main__":
    main()
