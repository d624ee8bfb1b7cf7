#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${LINK_UNIT_DIR:-$root/build/linkcore/link_unit}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$out"
verilator --binary --timing -j "${BUILD_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module link_pair_tb \
  -Mdir "$out" -o link_pair_tb \
  "$root/tb/models/fakeram_256x128.sv" "$rtl/common/sram_256x128.sv" \
  "$rtl"/link/*.sv "$rtl/top/top_switch_pair.sv" \
  "$root/tests/link_unit/link_pair_tb.sv" > "$out/build.log"

# a run that ends without a verdict counts as failed
status=0
for test in ${TESTS:-latency parked exchange onestack errors random ackrate badstack duplicates gaps reenable retrain}; do
  "$out/link_pair_tb" +test=$test > "$out/$test.log" 2>&1 || true
  printf '%-10s %s\n' "$test" "$(grep BENCH "$out/$test.log" | tail -n 1)"
  grep -q 'BENCH PASS' "$out/$test.log" || status=1
done
exit $status
