#!/usr/bin/env bash
# Bench runs from zero and random start values
set -euo pipefail
cd "$(dirname "$0")/.."

out="${BENCH_OUT:-build/bench-starts}"
seeds="${SEEDS:-1 2 3 4 5 6 7 8}"
starts="${STARTS:-zero random}"
jobs="${JOBS:-3}"
runs=(basic serial collide recall region backpressure reset_core reset_ring reset_both ring parity workload)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build the bench with the RTL assertions on
BENCH_OUT="$out" BENCH_FLAGS="--assert" scripts/run_bench.sh basic > "$out.build.txt" 2>&1 || {
  cat "$out.build.txt"
  echo "bench build or first run failed"
  exit 1
}
mkdir -p "$out/logs"

# Run one test from one start and seed, and print its verdict
run_one() {
  local out=$1 start=$2 seed=$3 run=$4
  local fill log status=0 last
  case "$start" in
    zero) fill=0 ;;
    ones) fill=1 ;;
    random) fill=2 ;;
    *) echo "$run $start $seed unknown-start"; return ;;
  esac
  log="$out/logs/$run.$start.$seed.log"
  timeout 600 "$out/obj/Vguwahati_sf_tb" "+verilator+rand+reset+$fill" "+verilator+seed+$seed" \
    "+test=$run" "+period_ns=1.111" > "$log" 2>&1 || status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "$run $start $seed pass"
  else
    echo "$run $start $seed FAIL"
  fi
}
export -f run_one

# Run every test from every start and seed
echo "running ${#runs[@]} tests from $starts on seeds $seeds, $jobs at a time"
for start in $starts; do
  for seed in $seeds; do
    for run in "${runs[@]}"; do
      echo "$out $start $seed $run"
    done
  done
done | xargs -P "$jobs" -n 4 bash -c 'run_one "$@"' _ | tee "$out/verdicts.txt"

# Print the table of runs by seed for each start
failed=0
for start in $starts; do
  echo
  printf '%-14s' "$start"
  for seed in $seeds; do
    printf ' %5s' "$seed"
  done
  echo
  for run in "${runs[@]}"; do
    printf '%-14s' "$run"
    for seed in $seeds; do
      verdict=$(awk -v r="$run" -v s="$start" -v n="$seed" '$1 == r && $2 == s && $3 == n { print $4 }' "$out/verdicts.txt")
      printf ' %5s' "${verdict:-none}"
      if [ "$verdict" != "pass" ]; then
        failed=$((failed + 1))
      fi
    done
    echo
  done
done
echo
echo "$failed runs failed (logs in $out/logs)"
[ "$failed" -eq 0 ]
