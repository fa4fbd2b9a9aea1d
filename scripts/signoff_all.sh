#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
#
# Two lanes run side by side for one database set (frozen by default, or
# update for the kit update):
#   signoff   the partition's sign-off run, then the top's (the top's levels
#             check reads the partition's run), then flat timing and idle
#             power, which read those runs' netlists and parasitics;
#   checks    the own checks that read the flow's databases only.
# The fault runs of the own checks are scripts/selftest.sh, run apart.
# Threads: 8 for the sign-off runs, 3 for the idle power build, and 1 in the
# other lane. Each lane prints its own progress and group summary.

set -u -o pipefail

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
cd "$ROOT"
SET="${1:-frozen}"
THREADS="${SIGNOFF_THREADS:-8}"
case "$SET" in
  frozen) CONFIGS=(rem_cluster rem_slice) ;;
  update) CONFIGS=(rem_cluster_update rem_slice_update) ;;
  *) echo "usage: scripts/signoff_all.sh [frozen|update]" >&2; exit 2 ;;
esac
LOG="build/checks/$SET"
mkdir -p "$LOG"
for config in "${CONFIGS[@]}"; do
  rm -f "$LOG/signoff-$config.verdict"
done

# Run one sign-off run, keep its log, and write its last verdict line
signoff_run() {
  local config=$1
  local start=$SECONDS
  echo "signoff_all: signoff $config started"
  signoff run -j "$THREADS" "signoff/$config.toml" >"$LOG/signoff-$config.log" 2>&1
  local status=$?
  local last
  last=$(grep -E "^SIGNOFF " "$LOG/signoff-$config.log" | tail -1)
  [ -n "$last" ] || last="no verdict (exit $status)"
  echo "$last in $((SECONDS - start)) s" >"$LOG/signoff-$config.verdict"
  echo "signoff_all: signoff $config: $last in $((SECONDS - start)) s"
}

(
  for config in "${CONFIGS[@]}"; do
    signoff_run "$config"
  done
  scripts/own_checks.sh "$SET" signoff
) &
lanes=$!
(
  scripts/own_checks.sh "$SET" partition
  scripts/own_checks.sh "$SET" top
) &
lanes="$lanes $!"
for pid in $lanes; do
  wait "$pid"
done

# Summary, in a fixed order; a run without a verdict file did not finish
echo "signoff_all: $SET summary"
failed=0
for config in "${CONFIGS[@]}"; do
  if [ -f "$LOG/signoff-$config.verdict" ]; then
    line="signoff-$config: $(cat "$LOG/signoff-$config.verdict")"
  else
    line="signoff-$config: did not finish"
  fi
  echo "  $line"
  case "$line" in
    *"SIGNOFF PASS"*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
scripts/own_checks.sh "$SET" summary | sed -n 's/^  /  /p'
own=${PIPESTATUS[0]}
echo "signoff_all: $SET: $failed sign-off runs not passed, own checks $([ "$own" -eq 0 ] && echo passed || echo "not all passed")"
[ "$failed" -eq 0 ] && [ "$own" -eq 0 ]
