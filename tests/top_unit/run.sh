#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${TOP_UNIT_DIR:-$root/build/top_unit}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$out"
verilator --binary --timing -j "${BUILD_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module regs_tb \
  -Mdir "$out/regs" -o regs_tb \
  "$root/tb/models/clock_gate_cell.sv" "$rtl/common/clock_gate.sv" \
  "$rtl/top/top_clocks.sv" "$rtl/top/top_regs.sv" "$rtl/top/top_events.sv" \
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
  "$rtl/top/top_switch_pair.sv" "$root/tests/top_unit/switch_pair_tb.sv" > "$out/switch_build.log"
"$out/switch/switch_pair_tb" > "$out/switch.log" 2>&1 || true
printf 'switch pair %s\n' "$(grep BENCH "$out/switch.log" | tail -n 1)"
grep -q 'BENCH PASS' "$out/switch.log" || status=1
# memory-test start through the register block, also under rst_n alone
verilator --binary --timing -j "${BUILD_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module mbist_start_tb \
  -Mdir "$out/mbist" -o mbist_start_tb \
  "$root/tb/models/clock_gate_cell.sv" "$rtl/common/clock_gate.sv" \
  "$rtl/top/top_clocks.sv" "$rtl/top/top_regs.sv" "$rtl/top/top_mbist.sv" \
  "$root/tests/top_unit/mbist_start_tb.sv" > "$out/mbist_build.log"
"$out/mbist/mbist_start_tb" > "$out/mbist.log" 2>&1 || true
printf 'mbist start %s\n' "$(grep BENCH "$out/mbist.log" | tail -n 1)"
grep -q 'BENCH PASS' "$out/mbist.log" || status=1

exit $status
