#!/usr/bin/env bash
# Own checks of one database set

set -u -o pipefail

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
cd "$ROOT"
PYTHON="${PYTHON_EXE:-python3}"
KIT_UPDATE="${KIT_UPDATE:-build/kit_update}"
POWER_JOBS="${POWER_JOBS:-3}"

usage() {
  echo "usage: scripts/own_checks.sh frozen|update [partition|top|signoff|all|CHECK|summary [GROUP|CHECK]]" >&2
  exit 2
}

SET="${1:-}"
GROUP="${2:-all}"
SUMMARY_OF="${3:-all}"
case "$SET" in
  frozen) VARIANT=eco ;;
  update) VARIANT=update ;;
  *) usage ;;
esac
export CHECK_SET="$SET"
LOG="build/checks/$SET"

# Checks by group, in the order of the summary
# The partition and top groups read the flow's databases only, so they can run
# while the sign-off runs are still going. The signoff group reads those runs'
# netlists and parasitics.
PARTITION_CHECKS=(floorplan-rem_cluster slvt-rem_cluster banned-rem_cluster scan_shift-rem_cluster)
TOP_CHECKS=(floorplan-rem_slice slvt-rem_slice banned-rem_slice xprop scan_shift)
SIGNOFF_CHECKS=(flat_timing idle_power)
ALL_CHECKS=("${PARTITION_CHECKS[@]}" "${TOP_CHECKS[@]}" "${SIGNOFF_CHECKS[@]}")
# The summary alone reads the verdicts of a group, or of all, without running them.
case "$GROUP" in
  summary) [ "$SUMMARY_OF" != summary ] || usage; SHOWN=$SUMMARY_OF ;;
  *) SHOWN=$GROUP ;;
esac
case "$SHOWN" in
  partition) NAMES=("${PARTITION_CHECKS[@]}") ;;
  top) NAMES=("${TOP_CHECKS[@]}") ;;
  signoff) NAMES=("${SIGNOFF_CHECKS[@]}") ;;
  all) NAMES=("${ALL_CHECKS[@]}") ;;
  *)
    # One check by its name, such as flat_timing
    [[ " ${ALL_CHECKS[*]} " == *" $SHOWN "* ]] || usage
    NAMES=("$SHOWN")
    ;;
esac

results() {
  echo "build/$1/results/asap7/$1/$VARIANT"
}

# Banned masters in a final netlist
# On the update set any banned master fails. On the frozen set the list is the
# kit update's work list, so it is reported and not judged, but a query that
# cannot run still fails.
banned() {
  local netlist=$1
  local list="$KIT_UPDATE/banned_cells.txt"
  if [ ! -f "$list" ]; then
    echo "CHECK FAIL: could not run: no $list (make kit-update writes it)"
    return 1
  fi
  local output
  output=$("$PYTHON" scripts/check_banned.py --banned "$list" "$netlist" 2>&1)
  local status=$?
  echo "$output"
  local count
  count=$(echo "$output" | sed -n "s|^check_banned: $netlist: \([0-9]*\) banned of [0-9]* instances$|\1|p")
  if [ -z "$count" ] || ! echo "$output" | tail -1 | grep -qE "^check_banned: (PASS|FAIL)$"; then
    echo "CHECK FAIL: could not run: check_banned.py ended without a count for $netlist (exit $status)"
    return 1
  fi
  local first
  first=$(echo "$output" | grep -E "^check_banned: \S+ \S+ \(" | head -1 | sed 's/^check_banned: //')
  if [ "$SET" = frozen ]; then
    echo "CHECK REPORT: $count banned instances, the kit update's work list${first:+, first $first}"
    return 0
  fi
  if [ "$count" -ne 0 ] || [ "$status" -ne 0 ]; then
    echo "CHECK FAIL: $count banned instances${first:+, first $first}"
    return 1
  fi
  echo "CHECK PASS"
}

# Run one check, keep its log, and write its last verdict line
run() {
  local name=$1
  shift
  local start=$SECONDS
  echo "own_checks: $SET $name started"
  "$@" >"$LOG/$name.log" 2>&1
  local status=$?
  local last
  last=$(grep -E "^CHECK " "$LOG/$name.log" | tail -1)
  [ -n "$last" ] || last="no verdict (exit $status)"
  if [ $status -ne 0 ] && [ "${last#CHECK FAIL}" = "$last" ]; then
    last="CHECK FAIL: exit $status after \"$last\""
  fi
  echo "$last in $((SECONDS - start)) s" >"$LOG/$name.verdict"
  echo "own_checks: $SET $name: $last in $((SECONDS - start)) s"
}

check() {
  local name=$1
  case "$name" in
    floorplan-*) run "$name" openroad -python -exit -no_splash scripts/check_floorplan.py "$(results "${name#floorplan-}")/6_final.odb" ;;
    slvt-*) run "$name" "$PYTHON" scripts/check_slvt.py --level "${name#slvt-}" ;;
    banned-*) run "$name" banned "$(results "${name#banned-}")/6_final.v" ;;
    xprop) run "$name" scripts/check_xprop.sh ;;
    scan_shift-rem_cluster) run "$name" scripts/check_scan_shift.sh rem_cluster ;;
    scan_shift) run "$name" scripts/check_scan_shift.sh ;;
    flat_timing) run "$name" sta -no_splash -exit scripts/flat_timing.tcl ;;
    idle_power) run "$name" "$PYTHON" scripts/check_idle_power.py --jobs "$POWER_JOBS" ;;
  esac
}

mkdir -p "$LOG"
if [ "$GROUP" != summary ]; then
  echo "own_checks: $SET set, $GROUP checks, logs in $LOG"
  for name in "${NAMES[@]}"; do
    rm -f "$LOG/$name.verdict"
  done
  for name in "${NAMES[@]}"; do
    check "$name"
  done
fi

# Summary, in a fixed order; a check without a verdict file did not finish
summary="$LOG/summary.txt"
[ "$SHOWN" = all ] || summary="$LOG/summary-$SHOWN.txt"
echo "own_checks: $SET summary" | tee "$summary"
failed=0
for name in "${NAMES[@]}"; do
  if [ -f "$LOG/$name.verdict" ]; then
    line="$name: $(cat "$LOG/$name.verdict")"
  else
    line="$name: did not finish"
  fi
  echo "  $line" | tee -a "$summary"
  case "$line" in
    *": CHECK PASS in "*|*": CHECK REPORT: "*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
echo "own_checks: $SET $SHOWN: $failed of ${#NAMES[@]} not passed" | tee -a "$summary"
[ "$failed" -eq 0 ]
