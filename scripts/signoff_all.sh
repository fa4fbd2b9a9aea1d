#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
#
# Three lanes run side by side, each in order:
#   signoff   the partition's sign-off run, then the top's (the top's levels
#             check reads the partition's run), then the idle power and flat
#             timing checks, which read those runs' netlists and parasitics;
#   checks    floorplan, SLVT share, four-state reset and scan shift, which
#             read the flow's databases only;
#   selftest  each own check on a damaged copy, from the flow's databases only.
# Threads: 8 for the sign-off runs, 3 for the idle power build, and up to 4 in
# the other lanes.

set -u -o pipefail

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
cd "$ROOT"
LOG="build/checks/signoff_all"
THREADS="${SIGNOFF_THREADS:-8}"
CLUSTER="build/rem_cluster/results/asap7/rem_cluster/eco"
SLICE="build/rem_slice/results/asap7/rem_slice/eco"
NAMES=(signoff-rem_cluster signoff-rem_slice idle_power flat_timing
       floorplan-rem_cluster floorplan-rem_slice slvt-rem_cluster slvt-rem_slice xprop scan_shift
       selftest)
mkdir -p "$LOG"
for name in "${NAMES[@]}"; do
  rm -f "$LOG/$name.verdict"
done

# Run one check, keep its log, and write its last verdict line
run() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff_all: $name started"
  "$@" >"$LOG/$name.log" 2>&1
  local status=$?
  local last
  last=$(grep -E "^(SIGNOFF|CHECK) " "$LOG/$name.log" | tail -1)
  [ -n "$last" ] || last="no verdict (exit $status)"
  echo "$last in $((SECONDS - start)) s" >"$LOG/$name.verdict"
  echo "signoff_all: $name: $last in $((SECONDS - start)) s"
}

(
  run signoff-rem_cluster signoff run -j "$THREADS" signoff/rem_cluster.toml
  run signoff-rem_slice signoff run -j "$THREADS" signoff/rem_slice.toml
  run idle_power python3 scripts/check_idle_power.py --jobs 3
  run flat_timing sta -no_splash -exit scripts/flat_timing.tcl
) &
lanes=$!
(
  run floorplan-rem_cluster openroad -python -exit scripts/check_floorplan.py "$CLUSTER/6_final.odb"
  run floorplan-rem_slice openroad -python -exit scripts/check_floorplan.py "$SLICE/6_final.odb"
  run slvt-rem_cluster python3 scripts/check_slvt.py "$CLUSTER/6_final.v"
  run slvt-rem_slice python3 scripts/check_slvt.py "$SLICE/6_final.v" --top rem_slice
  run xprop scripts/check_xprop.sh
  run scan_shift scripts/check_scan_shift.sh
) &
lanes="$lanes $!"
(
  run selftest scripts/selftest.sh
) &
lanes="$lanes $!"
for pid in $lanes; do
  wait "$pid"
done

# Summary, in a fixed order; a check without a verdict file did not finish
echo "signoff_all: summary"
failed=0
for name in "${NAMES[@]}"; do
  if [ -f "$LOG/$name.verdict" ]; then
    line="$name: $(cat "$LOG/$name.verdict")"
  else
    line="$name: did not finish"
  fi
  echo "  $line"
  case "$line" in
    *"SIGNOFF PASS"*|*"CHECK PASS"*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
echo "signoff_all: $failed of ${#NAMES[@]} not passed"
[ "$failed" -eq 0 ]
