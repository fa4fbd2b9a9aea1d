#!/usr/bin/env bash
# Sequential equivalence of a surviving hit-queue mutant

set -u -o pipefail

ROOT="$(cd "$(dirname "$0")/../.." && pwd)"
WORK="$ROOT/build/checks/proofs/hit_queue"
QUEUE="$ROOT/rtl/cluster/rem_hit_queue.sv"
mkdir -p "$WORK"
failed=0

# Prove a mutated copy of the queue equal to the original at every output and register
# The mutated wire itself is left out of the matching (item_queued).
prove() {
  local name=$1 original=$2 mutated=$3
  grep -qF "$original" "$QUEUE" || { echo "proof: $name: line not found in $QUEUE"; return 2; }
  ORIGINAL="$original" MUTATED="$mutated" awk '
    /^module rem_hit_queue / { sub(/rem_hit_queue/, "rem_hit_queue_mutant") }
    index($0, ENVIRON["ORIGINAL"]) { $0 = substr($0, 1, index($0, ENVIRON["ORIGINAL"]) - 1) ENVIRON["MUTATED"] substr($0, index($0, ENVIRON["ORIGINAL"]) + length(ENVIRON["ORIGINAL"])) }
    { print }
  ' "$QUEUE" > "$WORK/$name.sv"
  echo item_queued > "$WORK/blacklist"
  cat > "$WORK/$name.ys" <<SCRIPT
read_slang $ROOT/tests/proofs/icg_model.v $ROOT/rtl/common/rem_clock_gate.sv $QUEUE $WORK/$name.sv --top rem_hit_queue --top rem_hit_queue_mutant
proc
setattr -mod -unset top
flatten
opt_clean
equiv_make -blacklist $WORK/blacklist rem_hit_queue rem_hit_queue_mutant equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
SCRIPT
  timeout 600 yosys -q -l "$WORK/$name.log" "$WORK/$name.ys" > /dev/null 2>&1
  local status=$?
  grep -E "unproven|successfully" "$WORK/$name.log" | tail -1 | sed "s/^ */proof: $name: /"
  if [ $status -ne 0 ] && ! grep -q "unproven \$equiv cells in 'equiv_status -assert'" "$WORK/$name.log"; then
    echo "proof: $name: yosys stopped (status $status), see $WORK/$name.log"
    return 2
  fi
  return $status
}

# Prove the survivor: the column term of item_queued[2] stuck at 1
echo "proof: item_queued[2] = column_valid"
if prove column_stuck 'column_valid & ~(bypass & ~tail0_valid);' 'column_valid;'; then
  echo "PROOF PASS: the mutant changes no output or register of rem_hit_queue"
else
  echo "PROOF FAIL: the mutant is not shown equal"
  failed=1
fi

# Check that the proof fails on a mutant that does change the queue
echo "proof: control, item_queued[0] = tail0_valid"
prove control 'tail0_valid & ~bypass;' 'tail0_valid;'
case $? in
  0) echo "PROOF FAIL: the control mutant was shown equal, so the proof proves nothing"; failed=1 ;;
  1) echo "PROOF PASS: the control mutant is told apart" ;;
  *) echo "PROOF FAIL: the control proof could not run"; failed=1 ;;
esac
exit $failed
