#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "ci: ${name} started $(date -u +%H:%M:%S)"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: ${name} passed $(date -u +%H:%M:%S)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "ci: ${name} FAILED $(date -u +%H:%M:%S)"
  fi
}

# Reference model and its generated cases
step model-tests python3 -m pytest -q model
step model-cases python3 model/gen_cases.py --check

# Lock, design, bench and mutants
step signoff-function signoff run -j "${THREADS}" signoff/guwahati_sf.toml \
  --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# Flow through global placement and its checks
step flow make ci-flow THREADS="${THREADS}"
step equivalence make ci-equivalence THREADS="${THREADS}"
step early make ci-early THREADS="${THREADS}"
step floorplan make ci-floorplan THREADS="${THREADS}"
step xcheck make xcheck

# Bad inputs that the project's own checks must refuse
step bad-inputs make -s check-withdrawn-bad check-log-bad count-cells-bad count-cells-estimate-bad \
  latency-histogram-bad route-gate-bad worst-paths-bad unit-cells-bad doc-tables-bad \
  check-floorplan-outline-bad check-floorplan-hops-bad xcheck-bad

# Summarize for the runner
for name in "${failures[@]+"${failures[@]}"}"; do
  echo "ci: failed step ${name}"
done
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
