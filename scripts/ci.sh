#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
JOBS="${JOBS:-4}"
steps=10
logs=build/ci
results="$logs/steps.tsv"
mkdir -p "$logs"
: > "$results"

# Run one step into its own log, and record its result and time
step() {
  local name="$1"
  shift
  local start status seconds
  start=$(date +%s)
  echo "ci: ${name} started $(date -u +%H:%M:%S)"
  if "$@" > "$logs/${name}.log" 2>&1; then
    status=passed
  else
    status=FAILED
  fi
  seconds=$(( $(date +%s) - start ))
  printf '%s\t%s\t%s\n' "$name" "$status" "$seconds" >> "$results"
  echo "ci: ${name} ${status} $(date -u +%H:%M:%S) after ${seconds} s"
  if [ "$status" != passed ]; then
    tail -40 "$logs/${name}.log" | sed "s/^/ci: ${name}: /"
    return 1
  fi
}

# Function checks of the design
function_checks() {
  step signoff-function signoff run -j "${JOBS}" signoff/guwahati_sf.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
}

# Flow through global placement and the checks on its result
flow() {
  step flow make ci-flow THREADS="${THREADS}" || return 1
  step equivalence make ci-equivalence THREADS="${JOBS}" &
  step early make ci-early THREADS="${JOBS}" &
  step floorplan make ci-floorplan THREADS="${THREADS}"
  step flow-bad-inputs make -s check-floorplan-outline-bad check-floorplan-hops-bad
  wait
}

# Model, four-state checks and bad inputs that need no layout
quick() {
  step model-tests python3 -m pytest -q model
  step model-cases python3 model/gen_cases.py --check
  step xcheck make xcheck
  step bad-inputs make -s check-withdrawn-bad check-log-bad count-cells-bad count-cells-estimate-bad \
    latency-histogram-bad route-gate-bad worst-paths-bad unit-cells-bad doc-tables-bad xcheck-bad
}

# Run the three groups side by side
# The function checks take four jobs and the flow up to eight threads.
start=$(date +%s)
function_checks &
flow &
quick &
wait

# Summarize for the runner
passed=$(awk -F'\t' '$2 == "passed"' "$results" | wc -l)
failed=$(awk -F'\t' '$2 != "passed"' "$results" | wc -l)
echo "ci: step times in seconds"
sort -t$'\t' -k3,3nr "$results" | awk -F'\t' '{ printf "ci:   %-20s %-7s %6d\n", $1, $2, $3 }'
awk -F'\t' '$2 != "passed" { print "ci: failed step " $1 }' "$results"
echo "ci: ${passed} of ${steps} steps passed, ${failed} failed, in $(( $(date +%s) - start )) s"
[ "${failed}" -eq 0 ] && [ "${passed}" -eq "${steps}" ]
