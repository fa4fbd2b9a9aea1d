#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks

set -u -o pipefail

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
cd "$ROOT"
LOG="build/checks/signoff_all"
THREADS="${SIGNOFF_THREADS:-8}"
CLUSTER="build/rem_cluster/results/asap7/rem_cluster/eco"
SLICE="build/rem_slice/results/asap7/rem_slice/eco"
mkdir -p "$LOG"
results=()

# Run one check, keep its log, and note its last line
run() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff_all: $name"
  "$@" >"$LOG/$name.log" 2>&1
  local status=$?
  local last
  last=$(grep -E "^(SIGNOFF|CHECK) " "$LOG/$name.log" | tail -1)
  [ -n "$last" ] || last="no verdict (exit $status)"
  echo "signoff_all: $name: $last in $((SECONDS - start)) s"
  results+=("$name: $last")
}

# Sign-off command, the partition first since the top's levels check reads its run
run signoff-rem_cluster signoff run -j "$THREADS" signoff/rem_cluster.toml
run signoff-rem_slice signoff run -j "$THREADS" signoff/rem_slice.toml

# Own checks on the final databases
run floorplan-rem_cluster openroad -python -exit scripts/check_floorplan.py "$CLUSTER/6_final.odb"
run floorplan-rem_slice openroad -python -exit scripts/check_floorplan.py "$SLICE/6_final.odb"
run slvt-rem_cluster python3 scripts/check_slvt.py "$CLUSTER/6_final.v"
run slvt-rem_slice python3 scripts/check_slvt.py "$SLICE/6_final.v" --top rem_slice
run xprop scripts/check_xprop.sh
run scan_shift scripts/check_scan_shift.sh
run idle_power python3 scripts/check_idle_power.py
run flat_timing sta -no_splash -exit scripts/flat_timing.tcl
run selftest scripts/selftest.sh

# Summary
echo "signoff_all: summary"
failed=0
for line in "${results[@]}"; do
  echo "  $line"
  case "$line" in
    *"SIGNOFF PASS"*|*"CHECK PASS"*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
echo "signoff_all: $failed of ${#results[@]} not passed"
[ "$failed" -eq 0 ]
