#!/usr/bin/env bash
# Idle power check with a free-running register on the core clock

set -u -o pipefail

ROOT="$(cd "$(dirname "$0")/../.." && pwd)"
WORK="$ROOT/build/checks/faults/idle_power"
PYTHON="${PYTHON_EXE:-python3}"
JOBS=4
if [ "${1:-}" = "--jobs" ]; then
  JOBS=$2
  shift 2
fi
TOP="$ROOT/build/rem_slice/results/asap7/rem_slice/base"
PARTITION="$ROOT/build/rem_cluster/results/asap7/rem_cluster/eco"
TOP_NETLIST="${1:-$TOP/6_final.v}"
TOP_SPEF="${2:-$TOP/6_final.spef}"
PARTITION_NETLIST="${3:-$PARTITION/6_final.v}"
PARTITION_SPEF="${4:-$PARTITION/6_final.spef}"
for path in "$TOP_NETLIST" "$TOP_SPEF" "$PARTITION_NETLIST" "$PARTITION_SPEF"; do
  [ -f "$path" ] || { echo "FAULT MISSED: no $path to damage"; exit 1; }
done
mkdir -p "$WORK"

# Run the check with the top netlist given, in a work folder of the name given
idle_power() {
  "$PYTHON" "$ROOT/scripts/check_idle_power.py" --work "$WORK/$1" --jobs "$JOBS" --top-netlist "$2" \
    --top-spef "$TOP_SPEF" --partition-netlist "$PARTITION_NETLIST" --partition-spef "$PARTITION_SPEF" \
    > "$WORK/$1.log" 2>&1
}

# Idle over full-load percentage of a log, empty when none was measured
ratio() {
  sed -n 's/^power: idle over full load \([0-9.]*\)%.*/\1/p' "$WORK/$1.log" | tail -1
}

# Measure the undamaged netlists, for the record and for comparison
echo "fault: original netlists, $TOP_NETLIST"
idle_power original "$TOP_NETLIST"
grep -E "window|idle over|^CHECK" "$WORK/original.log" | sed 's/^/fault:   /'
original=$(ratio original)

# Add a free-running register to a copy of the top netlist
# Its flops toggle on the ungated core clock in every cycle, as logic left
# without a clock gate would. There is one for each flop of the slice, so
# that its power is of the order of the whole full-load figure.
grep -qE "^\s*input\s+clk\s*;" "$TOP_NETLIST" || { echo "FAULT MISSED: $TOP_NETLIST has no clk input"; exit 1; }
flop_pattern='^\s*(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_(R|L|SL)\s'
top_flops=$(grep -cE "$flop_pattern" "$TOP_NETLIST")
partition_flops=$(grep -cE "$flop_pattern" "$PARTITION_NETLIST")
flops=$((top_flops + 4 * partition_flops))
last=$(grep -n "^endmodule" "$TOP_NETLIST" | tail -1 | cut -d: -f1)
[ -n "$last" ] || { echo "FAULT MISSED: $TOP_NETLIST has no endmodule"; exit 1; }
{
  head -n $((last - 1)) "$TOP_NETLIST"
  echo " wire [$((flops - 1)):0] free_running;"
  awk -v flops=$flops 'BEGIN {
    for (i = 0; i < flops; i++)
      printf " DFFHQNx1_ASAP7_75t_R free_running_%d (.CLK(clk), .D(free_running[%d]), .QN(free_running[%d]));\n", i, i, i
  }'
  tail -n +"$last" "$TOP_NETLIST"
} > "$WORK/free_running.v"
echo "fault: damaged copy $WORK/free_running.v, $flops toggling flops on clk"

# Measure the damaged copy
idle_power free_running "$WORK/free_running.v"
status=$?
grep -E "window|idle over|^CHECK" "$WORK/free_running.log" | sed 's/^/fault:   /'
damaged=$(ratio free_running)
if [ $status -ne 0 ] && tail -1 "$WORK/free_running.log" | grep -q "^CHECK FAIL: idle standard-cell power is" \
  && [ -n "$original" ] && [ -n "$damaged" ] && awk -v a="$damaged" -v b="$original" 'BEGIN { exit !(a > b) }'; then
  echo "FAULT CAUGHT: check_idle_power.py fails with a free-running register on the core clock ($damaged%, was $original%)"
  exit 0
fi
echo "FAULT MISSED: check_idle_power.py did not fail on the idle ratio with a free-running register ('${damaged}'%, was '${original}'%)"
exit 1
