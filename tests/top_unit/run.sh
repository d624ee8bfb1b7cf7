#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${TOP_UNIT_DIR:-$root/build/top_unit}
mkdir -p "$out"
verilator --binary --timing -j "${BUILD_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module regs_tb \
  -Mdir "$out/regs" -o regs_tb \
  "$root/tb/models/clock_gate_cell.sv" "$root/rtl/common/clock_gate.sv" \
  "$root/rtl/top/top_clocks.sv" "$root/rtl/top/top_regs.sv" "$root/rtl/top/top_events.sv" \
  "$root/tests/top_unit/regs_tb.sv" > "$out/regs_build.log"

# the register clock divided by two, then held open by scan_en as in shift
status=0
for mode in 0 1; do
  "$out/regs/regs_tb" +scan_en=$mode > "$out/regs_mode$mode.log" 2>&1 || true
  printf 'regs scan_en %s %s\n' "$mode" "$(grep BENCH "$out/regs_mode$mode.log" | tail -n 1)"
  grep -q 'BENCH PASS' "$out/regs_mode$mode.log" || status=1
done
# switch pair against a reference owner
verilator --binary --timing -j "${BUILD_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module switch_pair_tb \
  -Mdir "$out/switch" -o switch_pair_tb \
  "$root/rtl/top/top_switch_pair.sv" "$root/tests/top_unit/switch_pair_tb.sv" > "$out/switch_build.log"
"$out/switch/switch_pair_tb" > "$out/switch.log" 2>&1 || true
printf 'switch pair %s\n' "$(grep BENCH "$out/switch.log" | tail -n 1)"
grep -q 'BENCH PASS' "$out/switch.log" || status=1

exit $status
