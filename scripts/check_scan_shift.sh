#!/usr/bin/env bash
# Scan shift check

set -u -o pipefail

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
PYTHON="${PYTHON_EXE:-python3}"
PERIOD_NS=10.0
STAGES="6_final 5_route 4_cts 3_place"

fail() {
  echo "CHECK FAIL: $1"
  exit 1
}

# Pick the database set, frozen unless CHECK_SET says update
# The update set reads the kit update's variant alone, so that a missing
# database fails the check instead of shifting the frozen one.
CHECK_SET="${CHECK_SET:-frozen}"
case "$CHECK_SET" in
  frozen) VARIANTS="eco base"; WORK="${SCAN_WORK:-$ROOT/build/checks/scan_shift}" ;;
  update) VARIANTS="update"; WORK="${SCAN_WORK:-$ROOT/build/checks/update/scan_shift}" ;;
  *) fail "CHECK_SET is $CHECK_SET, not frozen or update" ;;
esac
echo "scan: database set $CHECK_SET, work in $WORK"

# Latest stage that the flow wrote for a level, its repaired database first
latest_odb() {
  local results="$ROOT/build/$1/results/asap7/$1"
  for stage in $STAGES; do
    for variant in $VARIANTS; do
      if [ -f "$results/$variant/$stage.odb" ]; then
        echo "$results/$variant/$stage.odb"
        return
      fi
    done
  done
}

# Trace the chains of a database and write its netlist
prepare() {
  local name=$1 odb=$2 dir=$WORK/$1
  mkdir -p "$dir"
  echo "scan: $name from $odb"
  openroad -python -exit -no_splash "$ROOT/scripts/scan_trace.py" "$odb" "$dir/chains.json" \
    > "$dir/trace.log" 2>&1 || { tail -5 "$dir/trace.log"; fail "could not trace the chains of $odb"; }
  grep "^scan_trace:" "$dir/trace.log" | sed 's/^scan_trace:/scan:  /'
  cat > "$dir/netlist.tcl" <<EOF
read_db $odb
# Drop taps and fill, which have no simulation model
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[\$inst getMaster] getName]]} {
    odb::dbInst_destroy \$inst
  }
}
write_verilog $dir/$name.v
EOF
  openroad -exit -no_splash "$dir/netlist.tcl" > "$dir/netlist.log" 2>&1 \
    || { tail -5 "$dir/netlist.log"; fail "could not write the netlist of $odb"; }
  echo "scan: wrote $dir/$name.v"
}

# Simulate a shift through every chain of a level
simulate() {
  local name=$1 dir=$WORK/$1
  shift
  local bench_args=("$dir/chains.json" "$dir/scan_shift_tb.sv" --period "$PERIOD_NS")
  local netlists=("$dir/$name.v")
  if [ $# -gt 0 ]; then
    bench_args+=(--partition "$WORK/$1/chains.json")
    netlists+=("$WORK/$1/$1.v")
  fi
  "$PYTHON" "$ROOT/scripts/scan_bench.py" "${bench_args[@]}" | sed 's/^scan_bench:/scan:  /'
  [ "${PIPESTATUS[0]}" -eq 0 ] || fail "could not write the bench for $name"
  iverilog -g2012 -o "$dir/scan_shift.vvp" -s scan_shift_tb "$dir/scan_shift_tb.sv" "${netlists[@]}" \
    "$WORK/models/asap7_cells.v" "$WORK/models/fakeram7_256x32.v" "$WORK/models/fakeram7_256x34.v" \
    "$ROOT/rtl/models/fakeram7_128x64.sv" "$ROOT/rtl/models/fakeregfile_128x64.sv" \
    > "$dir/iverilog.log" 2>&1 || { tail -10 "$dir/iverilog.log"; fail "Icarus could not compile the $name netlist"; }
  echo "scan: simulating $name in Icarus"
  vvp -n "$dir/scan_shift.vvp" 2>&1 | tee "$dir/scan_shift.log" | grep --line-buffered "^scan:"
  verdict=$(grep -E "^SCAN (PASS|FAIL)" "$dir/scan_shift.log" | tail -1)
  case "$verdict" in
    "SCAN PASS") echo "scan: every chain of $name shifts" ;;
    "SCAN FAIL"*) fail "$name: ${verdict#SCAN FAIL }" ;;
    *) fail "the $name simulation ended without a verdict" ;;
  esac
}

# Check the tools
for tool in openroad iverilog vvp "$PYTHON"; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done

# Find the databases: none for every level the flow has built, rem_cluster
# for the partition alone, or a database and the partition that its chains
# pass through
if [ "${1:-}" = rem_cluster ]; then
  partition_odb=""
  level_odb=$(latest_odb rem_cluster)
  [ -n "$level_odb" ] || fail "no rem_cluster database of the $CHECK_SET set under build/rem_cluster"
  level_name=partition
elif [ $# -ge 1 ]; then
  level_odb=$1
  partition_odb=${2:-}
  level_name=level
else
  partition_odb=$(latest_odb rem_cluster)
  level_odb=$(latest_odb rem_slice)
  [ -n "$partition_odb" ] || fail "no rem_cluster database of the $CHECK_SET set under build/rem_cluster"
  [ -n "$level_odb" ] || fail "no rem_slice database of the $CHECK_SET set under build/rem_slice, so the top's chains cannot be shifted"
  level_name=level
fi
for odb in "$level_odb" ${partition_odb:+"$partition_odb"}; do
  [ -f "$odb" ] || fail "no database $odb"
done
mkdir -p "$WORK" || fail "cannot make $WORK"

# Copy the kit's models, flop outputs delayed against the zero-delay clock tree
"$PYTHON" "$ROOT/scripts/kit_models.py" "$WORK/models" --clock-to-q 0.02 \
  --sram fakeram7_256x32 fakeram7_256x34 | sed 's/^kit_models:/scan:  /'
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "could not copy the kit's models"

# Shift each level
if [ -n "$partition_odb" ]; then
  prepare partition "$partition_odb"
  prepare level "$level_odb"
  simulate partition
  simulate level partition
else
  prepare "$level_name" "$level_odb"
  simulate "$level_name"
fi
echo "scan: not simulated: capture, and chains through any level not given here"
echo "CHECK PASS"
