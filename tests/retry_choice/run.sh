#!/usr/bin/env bash
# Proves the retry controller, with its boundary choice split by flit_start,
# equal to the controller as frozen: same registers, same outputs, by
# induction over the registers. A faulty choice must be found different.
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${TEST_OUT:-$root/build/retry_choice}"
mkdir -p "$out"

prove() {
  local choice=$1 log=$2
  cat > "$out/prove.ys" <<SCRIPT
read_slang --top link_retry_ctrl $root/tests/cases/retry_choice/link_retry_ctrl_frozen.sv
proc; flatten; opt_clean
rename link_retry_ctrl gold
design -stash gold
read_slang --top link_retry_ctrl $choice $root/rtl/link/link_retry_ctrl.sv
proc; flatten; opt_clean
rename link_retry_ctrl gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct
equiv_status -assert
SCRIPT
  yosys -q -l "$log" "$out/prove.ys" > /dev/null 2>&1
}

if prove "$root/rtl/link/link_retry_choice.sv" "$out/design.log"; then
  grep "Equivalence successfully proven" "$out/design.log"
else
  echo "FAIL: the retry controller differs from the frozen one"
  grep -i "unproven\|error" "$out/design.log" | head -20
  exit 1
fi

if prove "$root/tests/cases/retry_choice/link_retry_choice_bad.sv" "$out/bad.log"; then
  echo "FAIL: the faulty choice was proven equal, so the proof shows nothing"
  exit 1
else
  echo "faulty choice found different: $(grep -c 'Unproven \$equiv' "$out/bad.log") unproven signals"
fi
echo "PASS"
