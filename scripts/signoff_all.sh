#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
#
# Two lanes run side by side for one database set (frozen by default, or
# update for the kit update), each in order:
#   signoff   the partition's sign-off run, then the top's (the top's levels
#             check reads the partition's run), then flat timing and idle
#             power, which read those runs' netlists and parasitics;
#   checks    the own checks that read the flow's databases only.
# A level after the set runs that level's part alone: rem_cluster as soon as
# the partition is built, rem_slice once the partition's run has passed. The
# summary of rem_slice and of both levels covers the whole set.
# The fault runs of the own checks are scripts/selftest.sh, run apart.
# Threads: 8 for the sign-off runs, 3 for the idle power build, and 1 in the
# other lane. Each lane prints its own progress and group summaries.

set -u -o pipefail

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
cd "$ROOT"
SET="${1:-frozen}"
LEVEL="${2:-both}"
THREADS="${SIGNOFF_THREADS:-8}"
case "$SET" in
  frozen) SUFFIX="" ;;
  update) SUFFIX="_update" ;;
  *) echo "usage: scripts/signoff_all.sh [frozen|update] [rem_cluster|rem_slice|both]" >&2; exit 2 ;;
esac
case "$LEVEL" in
  rem_cluster) RUNS=(rem_cluster); GROUPS_FIRST=(); GROUPS_SIDE=(partition); SUMMARY="summary partition" ;;
  rem_slice) RUNS=(rem_slice); GROUPS_FIRST=(signoff); GROUPS_SIDE=(top); SUMMARY=summary ;;
  both) RUNS=(rem_cluster rem_slice); GROUPS_FIRST=(signoff); GROUPS_SIDE=(partition top); SUMMARY=summary ;;
  *) echo "usage: scripts/signoff_all.sh [frozen|update] [rem_cluster|rem_slice|both]" >&2; exit 2 ;;
esac
LOG="build/checks/$SET"
mkdir -p "$LOG"
for level in "${RUNS[@]}"; do
  rm -f "$LOG/signoff-$level$SUFFIX.verdict"
done

# Run one sign-off run, keep its log, and write its last verdict line
signoff_run() {
  local config=$1$SUFFIX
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
  for level in "${RUNS[@]}"; do
    signoff_run "$level"
  done
  for group in ${GROUPS_FIRST[@]+"${GROUPS_FIRST[@]}"}; do
    scripts/own_checks.sh "$SET" "$group"
  done
) &
lanes=$!
(
  for group in "${GROUPS_SIDE[@]}"; do
    scripts/own_checks.sh "$SET" "$group"
  done
) &
lanes="$lanes $!"
for pid in $lanes; do
  wait "$pid"
done

# Summary, in a fixed order; a run without a verdict file did not finish
summarized=(rem_cluster rem_slice)
[ "$LEVEL" = rem_cluster ] && summarized=(rem_cluster)
echo "signoff_all: $SET summary"
failed=0
for level in "${summarized[@]}"; do
  config=$level$SUFFIX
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
scripts/own_checks.sh "$SET" $SUMMARY | grep "^  "
own=${PIPESTATUS[0]}
echo "signoff_all: $SET $LEVEL: $failed sign-off runs not passed, own checks $([ "$own" -eq 0 ] && echo passed || echo "not all passed")"
[ "$failed" -eq 0 ] && [ "$own" -eq 0 ]
