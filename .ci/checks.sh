#!/usr/bin/env bash
# Checks run on every landing, in three lanes side by side
set -u
cd "$(dirname "$0")/.."
log=build/ci
rm -rf "$log"
mkdir -p "$log"

# Run one check, log it, and record its result in the lane's file
step() {
  local lane=$1
  local name=$2
  shift 2
  local start=$SECONDS
  echo "=== [$lane] $name: $*"
  if "$@" >"$log/$name.log" 2>&1; then
    echo "pass $name" >>"$log/$lane.results"
    echo "--- [$lane] $name passed in $((SECONDS - start)) s"
    return 0
  fi
  echo "fail $name" >>"$log/$lane.results"
  echo "--- [$lane] $name FAILED in $((SECONDS - start)) s; last lines of $log/$name.log:"
  tail -n 30 "$log/$name.log"
  return 1
}

# Partition through global placement, then the top's synthesis on its views
layout_lane() {
  step layout cluster-place make --no-print-directory cluster-place || return
  step layout cluster-early signoff run -j 4 signoff/rem_cluster.toml --early build/rem_cluster/results/asap7/rem_cluster/base/3_place.odb --out build/ci/cluster-early
  step layout floorplan-check openroad -python -exit scripts/check_floorplan.py build/rem_cluster/results/asap7/rem_cluster/base/3_place.odb
  step layout floorplan-fault tests/faults/floorplan.sh
  step layout slice-views make --no-print-directory slice-cluster-views || return
  step layout slice-synth make --no-print-directory slice-synth || return
  step layout slice-early signoff run -j 4 signoff/rem_slice.toml --early build/rem_slice/results/asap7/rem_slice/base/1_2_yosys.v --out build/ci/slice-early
}

# Bench, coverage and mutants at each level
slice_function_lane() {
  step slice-function slice-function signoff run -j 4 signoff/rem_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/slice-function
}

cluster_function_lane() {
  step cluster-function cluster-function signoff run -j 4 signoff/rem_cluster.toml --only lock,design,bench,coverage,mutants --out build/ci/cluster-function
}

# Start the long lanes
layout_lane &
layout_pid=$!
slice_function_lane &
slice_pid=$!
cluster_function_lane &
cluster_pid=$!

# Quick checks meanwhile
step quick lock signoff lock
step quick model python3 -m unittest tests/test_model.py
step quick cases python3 tests/gen_cases.py --check
step quick mutant-proof tests/proofs/hit_queue_mutant.sh

wait $layout_pid $slice_pid $cluster_pid

# Count the results of every lane
passed=$(cat "$log"/*.results | grep -c '^pass')
failed=$(cat "$log"/*.results | grep -c '^fail')
echo "failed checks: $(grep -h '^fail' "$log"/*.results | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
