#!/usr/bin/env bash
# Both levels, frozen and kit update, from a clean checkout to sign-off

set -u -o pipefail

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
cd "$ROOT"
LOG="build/checks/make_signoff"
FLAGS="$LOG/flags"
rm -rf "$FLAGS"
mkdir -p "$LOG" "$FLAGS"
: >"$LOG/lanes.txt"

# Thread counts of the recorded runs: the detailed router repeats its result
# only at the same count
CLUSTER_CORES="${SIGNOFF_CLUSTER_CORES:-14}"
SLICE_CORES="${SIGNOFF_SLICE_CORES:-12}"
UPDATE_SLICE_CORES="${SIGNOFF_UPDATE_SLICE_CORES:-8}"

# Run one step, keep its log, and record its time and exit status
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "make_signoff: $name started at $(date +%H:%M:%S)"
  "$@" >"$LOG/$name.log" 2>&1
  local status=$?
  local minutes=$(( (SECONDS - start + 30) / 60 ))
  echo "$name $status $minutes" >>"$LOG/lanes.txt"
  echo "make_signoff: $name ended with exit $status after $minutes min"
  return $status
}

# Wait for another lane's flag; a lane that failed leaves a flag saying so
wait_for() {
  local flag=$FLAGS/$1
  while [ ! -f "$flag" ]; do
    sleep 30
  done
  [ "$(cat "$flag")" = 0 ]
}

# Frozen partition, which every later step reads
step cluster-frozen make --no-print-directory cluster-abstract NUM_CORES="$CLUSTER_CORES" || exit 1

# Top lane: frozen top, the kit update's top on the partition's new views,
# its sign-off once the partition's kit-update run has passed, the hand-off
(
  step slice-frozen make --no-print-directory slice-eco SLICE_CORES="$SLICE_CORES"
  echo $? >"$FLAGS/slice-frozen"
  wait_for update-views || exit 1
  step slice-update make --no-print-directory slice-update SLICE_CORES="$UPDATE_SLICE_CORES" || exit 1
  wait_for signoff-update-partition || exit 1
  step signoff-update-top scripts/signoff_all.sh update rem_slice || exit 1
  step handoff make --no-print-directory handoff
) &
top_lane=$!

# Partition lane: its kit update, views and sign-off beside the frozen top's
# build, then the frozen partition's sign-off, and the frozen top's once built
(
  failed=0
  step cluster-update make --no-print-directory cluster-update NUM_CORES=4 &&
    step update-views make --no-print-directory slice-update-views
  echo $? >"$FLAGS/update-views"
  SIGNOFF_THREADS=4 step signoff-update-partition scripts/signoff_all.sh update rem_cluster
  status=$?
  echo $status >"$FLAGS/signoff-update-partition"
  [ "$status" -eq 0 ] || failed=1
  SIGNOFF_THREADS=4 step signoff-frozen-partition scripts/signoff_all.sh frozen rem_cluster || failed=1
  wait_for slice-frozen || exit 1
  step signoff-frozen-top scripts/signoff_all.sh frozen rem_slice || failed=1
  exit $failed
) &
partition_lane=$!

status=0
wait "$top_lane" || status=1
wait "$partition_lane" || status=1

# Lane times
echo "make_signoff: steps (exit status, minutes)"
sed 's/^/  /' "$LOG/lanes.txt"
echo "make_signoff: $([ "$status" -eq 0 ] && echo "every step passed" || echo "a step failed")"
exit $status
