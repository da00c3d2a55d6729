#!/bin/bash
# Setup paths into one endpoint in two sign-off runs, side by side
#
# Usage: scripts/compare_paths.sh OLD_RUN NEW_RUN ENDPOINT OUT_DIR
#   OLD_RUN, NEW_RUN  sign-off run folders (build/signoff/frozen or build/signoff/eco of each build)
#   ENDPOINT          pin to time, such as 'u_result.out_data[118]$_DFFE_PP_/D'
#   OUT_DIR           folder for each run's session script and report
#
# Each run is timed at SS in the functional mode with the Liberty files, final
# database, SPEF and constraints that its own timing session read, so the
# two reports differ only where the layouts differ. The script fails when a
# run lacks its timing session or a report holds no slack line.
set -euo pipefail

if [ $# -ne 4 ]; then
    echo "compare_paths: usage: $0 OLD_RUN NEW_RUN ENDPOINT OUT_DIR" >&2
    exit 2
fi
old=$1; new=$2; endpoint=$3; out=$4
mkdir -p "$out"

session() {
    local run=$1 name=$2
    local source=$run/timing/func/SS/sta.tcl
    if [ ! -f "$source" ]; then
        echo "compare_paths: $source is missing" >&2
        exit 1
    fi
    # Take the inputs that the run's own session named
    {
        for item in libs odb spef sdc; do
            line=$(grep "^set ::so::$item " "$source") || { echo "compare_paths: $source names no $item" >&2; exit 1; }
            echo "${line/::so::$item/$item}"
        done
        cat <<TCL
foreach lib \$libs { read_liberty \$lib }
read_db \$odb
read_spef \$spef
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
foreach file \$sdc { read_sdc \$file }
set_propagated_clock [all_clocks]
report_checks -to {$endpoint} -path_delay max -fields {fanout cap slew} -digits 4 -format full_clock_expanded
TCL
    } > "$out/$name.tcl"
    openroad -no_splash -no_init -threads 1 -exit "$out/$name.tcl" > "$out/$name.log" 2>&1
    if ! grep -q "slack (" "$out/$name.log"; then
        echo "compare_paths: $out/$name.log holds no slack line" >&2
        exit 1
    fi
}

session "$old" old
session "$new" new
for name in old new; do
    echo "compare_paths: $name: $(grep 'slack (' "$out/$name.log" | head -1 | awk '{print $1}') ps"
done
# Cells and nets of both paths, one stage a line
diff -y -W 220 <(grep -E '^ +[0-9]+ +[0-9.]+ ' "$out/old.log") <(grep -E '^ +[0-9]+ +[0-9.]+ ' "$out/new.log") \
    > "$out/stages.diff" || true
echo "compare_paths: stages side by side in $out/stages.diff"
