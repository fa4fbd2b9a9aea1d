#!/usr/bin/env bash
# Fault runs of the project's own checks

set -u -o pipefail

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
PYTHON="${PYTHON_EXE:-python3}"
FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
PARTITION="$ROOT/build/rem_cluster/results/asap7/rem_cluster/eco"

# Keep every fault run on the frozen set, whatever the caller's environment
unset CHECK_SET

# Banned-cell check on a netlist with one SLVT flip-flop and one xp cell
fault_banned() {
  local work="$ROOT/build/checks/faults/banned"
  local list="$ROOT/build/checks/faults/kit_update/out/banned_cells.txt"
  local netlist="${BANNED_NETLIST:-$PARTITION/6_final.v}"
  [ -f "$netlist" ] || { echo "FAULT MISSED: no $netlist to damage"; return 1; }
  mkdir -p "$work"

  # Write the banned list from the installed kit
  "$PYTHON" "$ROOT/scripts/kit_update.py" --out "$(dirname "$list")" > "$work/kit_update.log" 2>&1 \
    || { tail -3 "$work/kit_update.log"; echo "FAULT MISSED: kit_update.py could not write $list"; return 1; }

  # Check the undamaged netlist first, for the record
  echo "fault: original $netlist"
  "$PYTHON" "$ROOT/scripts/check_banned.py" --banned "$list" "$netlist" | grep -v " -> " | sed 's/^/fault:   /'
  [ "${PIPESTATUS[0]}" -eq 0 ] || { echo "FAULT MISSED: the undamaged netlist already holds a banned cell"; return 1; }

  # Make the first LVT scan flop SLVT and the first unit inverter xp67
  local flop inverter
  flop=$(grep -m1 -oE "^\s*SDFHx1_ASAP7_75t_L\s+(\\\\\S+|\w+)" "$netlist" | awk '{print $2}')
  inverter=$(grep -m1 -oE "^\s*INVx1_ASAP7_75t_R\s+(\\\\\S+|\w+)" "$netlist" | awk '{print $2}')
  [ -n "$flop" ] && [ -n "$inverter" ] || { echo "FAULT MISSED: no SDFHx1 flop and INVx1 inverter in $netlist"; return 1; }
  # The names go through the environment, since awk -v would read their backslashes as escapes.
  FLOP="$flop" INVERTER="$inverter" awk '
    $1 == "SDFHx1_ASAP7_75t_L" && $2 == ENVIRON["FLOP"] { sub(/SDFHx1_ASAP7_75t_L/, "SDFHx1_ASAP7_75t_SL") }
    $1 == "INVx1_ASAP7_75t_R" && $2 == ENVIRON["INVERTER"] { sub(/INVx1_ASAP7_75t_R/, "INVxp67_ASAP7_75t_R") }
    { print }
  ' "$netlist" > "$work/damaged.v"
  echo "fault: damaged copy $work/damaged.v, $flop to SDFHx1_ASAP7_75t_SL and $inverter to INVxp67_ASAP7_75t_R"

  # Run the check on it
  local output status
  output=$("$PYTHON" "$ROOT/scripts/check_banned.py" --banned "$list" "$work/damaged.v" 2>&1)
  status=$?
  echo "$output" | sed 's/^/fault:   /'
  if [ $status -ne 0 ] && echo "$output" | grep -qF "check_banned: $flop SDFHx1_ASAP7_75t_SL" \
      && echo "$output" | grep -qF "check_banned: $inverter INVxp67_ASAP7_75t_R" \
      && echo "$output" | grep -q ": 2 banned of "; then
    echo "FAULT CAUGHT: check_banned.py fails on an SLVT flip-flop and an xp cell and names both"
    return 0
  fi
  echo "FAULT MISSED: check_banned.py did not fail on both banned cells"
  return 1
}

# Kit script on a kit copy with an unknown layer RC line and a five-figure rules row
fault_kit_update() {
  local work="$ROOT/build/checks-work/kit_update_faults"
  local kit="$FLOW_HOME/platforms/asap7"
  for path in "$kit/setRC.tcl" "$kit/rcx_patterns.rules" "$kit/lib"; do
    [ -e "$path" ] || { echo "FAULT MISSED: no $path to copy"; return 1; }
  done
  rm -rf "$work"
  mkdir -p "$work"

  # Copy the two files it edits and link the Liberty folder it reads
  local copy
  for copy in original setrc rules; do
    mkdir -p "$work/$copy"
    cp "$kit/setRC.tcl" "$kit/rcx_patterns.rules" "$work/$copy/"
    ln -s "$kit/lib" "$work/$copy/lib"
  done
  echo "source extra_rc.tcl" >> "$work/setrc/setRC.tcl"
  echo "fault: $work/setrc/setRC.tcl ends with a line it does not know (source extra_rc.tcl)"
  awk '!done && rows { $0 = $0 " 0.001"; done = 1 } /^DIST count/ { rows = 1 } { print }' \
    "$kit/rcx_patterns.rules" > "$work/rules/rcx_patterns.rules"
  echo "fault: $work/rules/rcx_patterns.rules has one table row of five figures ($(grep -m1 -A1 '^DIST count' "$work/rules/rcx_patterns.rules" | tail -1))"

  # Run the undamaged copy first; it must write all three files
  local output status missed=0
  output=$("$PYTHON" "$ROOT/scripts/kit_update.py" --platform "$work/original" --out "$work/original/out" 2>&1)
  status=$?
  echo "$output" | grep -E "FAIL|M2 |wrote" | sed 's/^/fault:   /'
  if [ $status -ne 0 ] || [ ! -s "$work/original/out/setRC.tcl" ] || [ ! -s "$work/original/out/rcx_patterns.rules" ] \
      || [ ! -s "$work/original/out/banned_cells.txt" ]; then
    echo "FAULT MISSED: kit_update.py does not run on the undamaged copy"
    return 1
  fi

  # Each damaged copy must stop for its own reason and write no layer RC
  local kind
  declare -A expected=([setrc]="setRC.tcl:[0-9]+: unrecognized line: source extra_rc.tcl"
                       [rules]="rcx_patterns.rules:[0-9]+: expected four figures")
  for kind in setrc rules; do
    output=$("$PYTHON" "$ROOT/scripts/kit_update.py" --platform "$work/$kind" --out "$work/$kind/out" 2>&1)
    status=$?
    echo "$output" | grep "FAIL" | sed 's/^/fault:   /'
    if [ $status -ne 0 ] && echo "$output" | grep -qE "^kit_update: FAIL: .*${expected[$kind]}" \
        && [ ! -e "$work/$kind/out/banned_cells.txt" ]; then
      echo "FAULT CAUGHT: kit_update.py stops on the $kind copy"
    else
      echo "FAULT MISSED: kit_update.py did not stop on the $kind copy"
      missed=1
    fi
  done
  return $missed
}

# Floorplan comparison on a database copy with one macro moved
fault_floorplan_compare() {
  local work="$ROOT/build/checks/faults/floorplan_compare"
  local source="${COMPARE_SOURCE:-$PARTITION/6_final.odb}"
  local synth
  synth="$(dirname "$(dirname "$source")")/base/1_synth.odb"
  [ -f "$source" ] && [ -f "$synth" ] || { echo "FAULT MISSED: no $source and $synth to damage"; return 1; }
  mkdir -p "$work"

  # Move the first macro by 1 um in x on a copy
  cat > "$work/move_macro.py" <<'PYTHON'
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
x, y = macro.getLocation()
step = db.getTech().getDbUnitsPerMicron()
macro.setPlacementStatus("PLACED")
macro.setLocation(x + step, y)
macro.setPlacementStatus("FIRM")
print(f"fault: moved {macro.getName()} from ({x / step:.3f}, {y / step:.3f}) by 1 um in x")
odb.write_db(db, sys.argv[2])
PYTHON
  openroad -python -exit -no_splash "$work/move_macro.py" "$source" "$work/moved.odb" 2>&1 | grep "^fault:" \
    || { echo "FAULT MISSED: could not damage $source"; return 1; }

  # Compare the undamaged database with itself, for the record
  local output status
  output=$(openroad -python -exit -no_splash "$ROOT/scripts/check_floorplan.py" "$source" --frozen "$source" 2>&1)
  echo "$output" | grep -E "equal to the frozen|differs from the frozen" | sed 's/^/fault:   /'
  if echo "$output" | grep -q "differs from the frozen"; then
    echo "FAULT MISSED: the undamaged database already differs from itself"
    return 1
  fi

  # Run the comparison on the copy
  output=$(openroad -python -exit -no_splash "$ROOT/scripts/check_floorplan.py" "$work/moved.odb" --synth "$synth" --frozen "$source" 2>&1)
  status=$?
  echo "$output" | grep -E "FAIL" | head -4 | sed 's/^/fault:   /'
  if [ $status -ne 0 ] && echo "$output" | grep -qE "^floorplan: FAIL macro differs from the frozen database: .* at .*, frozen "; then
    echo "FAULT CAUGHT: check_floorplan.py fails on a macro moved from the frozen placement"
    return 0
  fi
  echo "FAULT MISSED: check_floorplan.py passed a macro moved from the frozen placement"
  return 1
}

# Run the faults named, else all; each passes only when its check fails on a damaged copy
if [ $# -gt 0 ]; then
  faults=("$@")
else
  faults=(floorplan slvt xprop scan_shift flat_timing idle_power banned kit_update floorplan_compare)
fi

missed=()
for fault in "${faults[@]}"; do
  echo "selftest: $fault"
  if declare -F "fault_$fault" >/dev/null; then
    "fault_$fault" || missed+=("$fault")
    continue
  fi
  script="$ROOT/tests/faults/$fault.sh"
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
