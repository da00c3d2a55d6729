#!/usr/bin/env bash
# Four-state reset check of the RTL
set -euo pipefail
cd "$(dirname "$0")/.."

out="${XCHECK_OUT:-build/xcheck}"
root="${XCHECK_ROOT:-.}"
fault="${XCHECK_FAULT:-}"
seed="${XCHECK_SEED:-1}"
mkdir -p "$out"

# List the RTL, patched for a fault run
# XCHECK_FAULT=short-reset releases both resets after 2 ns, far below their
# minimum length. XCHECK_FAULT=unreset-ready takes a copy of the RTL whose port
# ready registers have no reset. Both runs must fail.
rtl_files=$(sed -e 's/\/\/.*//' -e 's/#.*//' "$root/rtl/files.f" | grep -v '^[[:space:]]*$' | sed "s|^|$root/|")
plusargs=()
case "$fault" in
  "")
    ;;
  short-reset)
    plusargs+=("+reset_ns=2")
    ;;
  unreset-ready)
    mkdir -p "$out/rtl"
    patched=()
    for file in $rtl_files; do
      patched+=("$out/rtl/$(basename "$file")")
      cp "$file" "$out/rtl/"
    done
    sed -i 's/ready_q    <= 1.b0;/ready_q    <= ready_q;/' "$out/rtl/gsf_port_in.sv"
    if cmp -s "$root/rtl/gsf_port_in.sv" "$out/rtl/gsf_port_in.sv"; then
      echo "xcheck: cannot remove the ready reset from gsf_port_in.sv"
      exit 1
    fi
    rtl_files="${patched[*]}"
    echo "xcheck: ready registers of gsf_port_in left without reset in $out/rtl"
    ;;
  *)
    echo "xcheck: unknown XCHECK_FAULT '$fault'"
    exit 1
    ;;
esac

# Write the file list
list="$out/xcheck.f"
printf '%s\n' $rtl_files tests/xcheck/fakeram_256x64_model.v tests/xcheck/guwahati_sf_xcheck_tb.sv > "$list"

# Run from the all-unknown start
log="$out/xcheck${fault:+_$fault}.log"
echo "xcheck: simulating guwahati_sf from unknown state, log in $log"
status=0
poppy sim -f "$list" --top guwahati_sf_xcheck_tb --seed "$seed" "${plusargs[@]}" > "$log" 2>&1 || status=$?
grep -iE "^xcheck:|XCHECK|error" "$log" | head -60 || true
if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$log"; then
  echo "xcheck: FAIL (exit $status)"
  exit 1
fi
echo "xcheck: pass"
