#!/usr/bin/env bash
# Fault runs of the project's own checks

set -u -o pipefail

ROOT="$(cd "$(dirname "$0")/.." && pwd)"

# Run the faults named, else all; each passes only when its check fails on a damaged copy
if [ $# -gt 0 ]; then
  faults=("$@")
else
  faults=(floorplan slvt xprop scan_shift flat_timing idle_power)
fi

missed=()
for fault in "${faults[@]}"; do
  script="$ROOT/tests/faults/$fault.sh"
  echo "selftest: $fault"
  if [ ! -x "$script" ]; then
    echo "selftest: no $script"
    missed+=("$fault")
    continue
  fi
  "$script" || missed+=("$fault")
done

if [ ${#missed[@]} -gt 0 ]; then
  echo "CHECK FAIL: faults not caught: ${missed[*]}"
  exit 1
fi
echo "CHECK PASS"
