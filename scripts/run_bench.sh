#!/usr/bin/env bash
# Slice testbench runs
set -euo pipefail
cd "$(dirname "$0")/.."

out="${BENCH_OUT:-build/bench}"
mkdir -p "$out"

# Take the kit's memory model with its write corrected, since the kit's ORs new data into the row
kit_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x64.v"
sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit_model" > "$out/fakeram_256x64.v"
if ! grep -q "<= wd_in;" "$out/fakeram_256x64.v"; then
  echo "cannot correct the memory model in $kit_model"
  exit 1
fi

# Build the bench, with any options of BENCH_FLAGS (for example --assert)
read -r -a extra_flags <<< "${BENCH_FLAGS:-}"
read -r -a extra_args <<< "${BENCH_ARGS:-}"
echo "building the testbench in $out/obj ${BENCH_FLAGS:-}"
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY "${extra_flags[@]}" \
    --top-module guwahati_sf_tb -Mdir "$out/obj" \
    -f rtl/files.f "$out/fakeram_256x64.v" -f tb/files.f > "$out/build.log" 2>&1; then
  tail -40 "$out/build.log"
  echo "testbench build failed"
  exit 1
fi

# Run each test, or those named on the command line, with the seed of BENCH_SEED and the plusargs of BENCH_ARGS
runs=(basic serial collide recall region backpressure reset_core reset_ring reset_both ring parity workload)
seed_args=()
if [ -n "${BENCH_SEED:-}" ]; then
  seed_args=("+verilator+seed+$BENCH_SEED")
  echo "seed $BENCH_SEED"
fi
if [ $# -gt 0 ]; then
  runs=("$@")
fi
passed=0
failed=0
total_start=$EPOCHREALTIME
for run in "${runs[@]}"; do
  start=$EPOCHREALTIME
  status=0
  "$out/obj/Vguwahati_sf_tb" "${seed_args[@]}" "${extra_args[@]}" "+test=$run" "+period_ns=1.111" > "$out/$run.log" 2>&1 || status=$?
  seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.2f", b - a }')
  last=$(grep -v '^- ' "$out/$run.log" | tail -n 1)
  grep '^FIGURE' "$out/$run.log" || true
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$run.log"; then
    printf '%-14s pass  %6s s\n' "$run" "$seconds"
    passed=$((passed + 1))
  else
    printf '%-14s FAIL  %6s s  (see %s)\n' "$run" "$seconds" "$out/$run.log"
    grep -m 5 '^ERROR' "$out/$run.log" || true
    failed=$((failed + 1))
  fi
done
total=$(awk -v a="$total_start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.2f", b - a }')
echo "all runs $total s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
