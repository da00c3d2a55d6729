#!/usr/bin/env bash
# Assertion gate probe
set -euo pipefail
cd "$(dirname "$0")/.."

out="${PROBE_OUT:-build/assert_gate}"
mkdir -p "$out"

# Take the kit's memory model with its write corrected, as the bench does
kit_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x64.v"
sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit_model" > "$out/fakeram_256x64.v"

# Build the slice alone with its assertions on
echo "building the probe in $out/obj"
if ! verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
    --top-module assert_gate_tb -Mdir "$out/obj" \
    -f rtl/files.f "$out/fakeram_256x64.v" tests/cases/assert_gate_tb.sv > "$out/build.log" 2>&1; then
  tail -40 "$out/build.log"
  echo "probe build failed"
  exit 1
fi

# Start from random values on eight seeds, where no assertion may fire
failed=0
for seed in 1 2 3 4 5 6 7 8; do
  log="$out/random.$seed.log"
  status=0
  "$out/obj/Vassert_gate_tb" "+verilator+rand+reset+2" "+verilator+seed+$seed" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -q "^PROBE PASS" "$log" && ! grep -q "Assertion failed" "$log"; then
    echo "random start, seed $seed: pass"
  else
    echo "random start, seed $seed: FAIL (see $log)"
    grep -m 3 "Error\|ERROR" "$log" || true
    failed=$((failed + 1))
  fi
done

# Break the credit count after reset, which credits_in_range must catch
log="$out/broken_credits.log"
status=0
"$out/obj/Vassert_gate_tb" "+verilator+rand+reset+2" "+verilator+seed+1" "+break_credits=1" > "$log" 2>&1 || status=$?
if [ "$status" -ne 0 ] && grep -q "Assertion failed in .*credits_in_range" "$log"; then
  echo "credit count out of range after reset: caught by credits_in_range, as it must be"
else
  echo "credit count out of range after reset: NOT caught (see $log)"
  failed=$((failed + 1))
fi

[ "$failed" -eq 0 ]
