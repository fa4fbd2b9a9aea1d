#!/usr/bin/env bash
# Flat timing on heavy top parasitics, a missing partition SPEF, a free scan enable and a tied SI pin

set -u -o pipefail

ROOT="$(cd "$(dirname "$0")/../.." && pwd)"
WORK="$ROOT/build/checks/faults/flat_timing"
TOP="$ROOT/build/rem_slice/results/asap7/rem_slice/base"
PARTITION="$ROOT/build/rem_cluster/results/asap7/rem_cluster/eco"
TOP_NETLIST="${1:-$TOP/6_final.v}"
TOP_SPEF="${2:-$TOP/6_final.spef}"
PARTITION_NETLIST="${3:-$PARTITION/6_final.v}"
PARTITION_SPEF="${4:-$PARTITION/6_final.spef}"
SCALE=200
for path in "$TOP_NETLIST" "$TOP_SPEF" "$PARTITION_NETLIST" "$PARTITION_SPEF"; do
  [ -f "$path" ] || { echo "FAULT MISSED: no $path to damage"; exit 1; }
done
mkdir -p "$WORK"
missed=0

# Run the check on the given files; the output goes to a log of the name given
flat_timing() {
  local log=$1
  FLAT_TOP_NETLIST=$2 FLAT_TOP_SPEF=$3 FLAT_PARTITION_NETLIST=$4 FLAT_PARTITION_SPEF=$5 \
    sta -no_splash -exit "$ROOT/scripts/flat_timing.tcl" > "$WORK/$log" 2>&1
}

# Lowest setup slack over the sessions of a log, empty when none was timed
worst_setup() {
  sed -n 's/^flat: .*worst setup slack \(-\{0,1\}[0-9.]*\) ps.*/\1/p' "$WORK/$1" | sort -g | head -1
}

# Time the undamaged files, for the record and for comparison
echo "fault: original files, $TOP_SPEF"
flat_timing original.log "$TOP_NETLIST" "$TOP_SPEF" "$PARTITION_NETLIST" "$PARTITION_SPEF"
grep -E "worst setup|^CHECK" "$WORK/original.log" | sed 's/^/fault:   /'
original=$(worst_setup original.log)

# Scale every capacitance and resistance of the top's parasitics
# Each value is the last field of a *CAP or *RES line, and the net's total the
# third field of its *D_NET line.
awk -v scale=$SCALE '
  /^\*D_NET/ { $3 = sprintf("%.6g", $3 * scale); print; next }
  /^\*(CAP|RES)/ { section = 1; print; next }
  /^\*/ { section = 0; print; next }
  section && NF >= 3 { $NF = sprintf("%.6g", $NF * scale) }
  { print }
' "$TOP_SPEF" > "$WORK/heavy.spef"
echo "fault: damaged copy $WORK/heavy.spef, every R and C times $SCALE"

# Time the heavy copy
flat_timing heavy.log "$TOP_NETLIST" "$WORK/heavy.spef" "$PARTITION_NETLIST" "$PARTITION_SPEF"
status=$?
grep -E "worst setup|^CHECK" "$WORK/heavy.log" | sed 's/^/fault:   /'
heavy=$(worst_setup heavy.log)
if [ $status -ne 0 ] && tail -1 "$WORK/heavy.log" | grep -qE "^CHECK FAIL: (slow|fast) (func|shift): setup -" \
  && [ -n "$original" ] && [ -n "$heavy" ] && awk -v a="$heavy" -v b="$original" 'BEGIN { exit !(a < b) }'; then
  echo "FAULT CAUGHT: flat_timing.tcl fails on setup with the top's parasitics $SCALE times heavier ($heavy ps, was $original ps)"
else
  echo "FAULT MISSED: flat_timing.tcl did not fail on setup with heavier top parasitics (worst setup '${heavy}' ps, was '${original}' ps)"
  missed=1
fi

# Time without the partition's parasitics
rm -f "$WORK/missing.spef"
echo "fault: partition parasitics $WORK/missing.spef, which does not exist"
flat_timing missing.log "$TOP_NETLIST" "$TOP_SPEF" "$PARTITION_NETLIST" "$WORK/missing.spef"
status=$?
grep -E "^CHECK" "$WORK/missing.log" | sed 's/^/fault:   /'
if [ $status -ne 0 ] && tail -1 "$WORK/missing.log" | grep -q "^CHECK FAIL: cannot run .*missing.spef"; then
  echo "FAULT CAUGHT: flat_timing.tcl cannot run without the partition's parasitics"
else
  echo "FAULT MISSED: flat_timing.tcl did not fail as unable to run without the partition's parasitics"
  missed=1
fi

# Time functional mode with scan_en left free, so that SE is no longer held at 0
echo "fault: functional constraints with SLICE_SCAN_FREE=1, scan_en not held low"
SLICE_SCAN_FREE=1 FLAT_CORNER=slow FLAT_MODE=func \
  flat_timing scan_free.log "$TOP_NETLIST" "$TOP_SPEF" "$PARTITION_NETLIST" "$PARTITION_SPEF"
status=$?
grep -E "core scan inputs|^CHECK" "$WORK/scan_free.log" | sed 's/^/fault:   /'
if [ $status -ne 0 ] && tail -1 "$WORK/scan_free.log" | grep -q "^CHECK FAIL: slow func: the core scan inputs' false path is not true"; then
  echo "FAULT CAUGHT: flat_timing.tcl rejects the scan inputs' false path where SE is not held at 0"
else
  echo "FAULT MISSED: flat_timing.tcl did not reject the scan inputs' false path with scan_en free"
  missed=1
fi

# Tie one scan flop's SI pin of the top to 0, which leaves it without a hold check
awk '
  !done && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1; print "tied:", $0 > "/dev/stderr" }
  { print }
' "$TOP_NETLIST" > "$WORK/tied.v" 2> "$WORK/tied.txt"
echo "fault: damaged copy $WORK/tied.v, $(cat "$WORK/tied.txt")"
FLAT_CORNER=fast FLAT_MODE=shift \
  flat_timing tied.log "$WORK/tied.v" "$TOP_SPEF" "$PARTITION_NETLIST" "$PARTITION_SPEF"
status=$?
grep -E "SI pins|^CHECK" "$WORK/tied.log" | sed 's/^/fault:   /'
if [ $status -ne 0 ] && tail -1 "$WORK/tied.log" | grep -q "^CHECK FAIL: fast shift: 1 SI pins without a hold check"; then
  echo "FAULT CAUGHT: flat_timing.tcl finds the SI pin without a hold check"
else
  echo "FAULT MISSED: flat_timing.tcl did not find the SI pin tied to 0"
  missed=1
fi
exit $missed
