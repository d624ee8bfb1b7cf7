#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/retrybuf
cd "$root"
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps --no-sched-zero-delay -j 2 \
  --top-module retry_buffer_tb -Mdir "$out/obj" -o retry_buffer_tb \
  -f tests/retry_buffer/files.f > "$out/build.log" 2>&1 || {
  tail -n 40 "$out/build.log"
  echo "BENCH FAIL: build"
  exit 1
}

fault="+mbist_fault_macro=2 +mbist_fault_addr=77 +mbist_fault_bit=5 +mbist_fault_value=1"
runs=(
  ""
  "+mbist_fault_link=0 $fault +expect_fault"
  "+mbist_fault_link=1 $fault"
)

passed=0
failed=0
for i in "${!runs[@]}"; do
  log=$out/run$i.log
  if "$out/obj/retry_buffer_tb" ${runs[$i]} > "$log" 2>&1 \
     && [ "$(grep '^BENCH ' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q '^BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "pass: ${runs[$i]:-no fault}"
  else
    failed=$((failed + 1))
    echo "fail: ${runs[$i]:-no fault}"
    tail -n 12 "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
