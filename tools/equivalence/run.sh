#!/bin/bash
# usage: tools/equivalence/run.sh DESIGN LEVEL_DIR, with RTL_FILES, SLOW_LIBS and NUM_THREADS set
set -euo pipefail

design=$1
level=$(realpath "$2")
root=$(pwd)
work=$level/eq
rm -rf "$work/in"
mkdir -p "$work/in"

# eqcheck refuses inputs that lie in its own folder or behind a link
cp "$level/3_place/$design.noscan.v" "$work/in/net.v"
cp -r "$level/1_synth/stages" "$work/in/stages"

libs=()
for lib in $SLOW_LIBS; do
  libs+=(--lib "$lib")
done
rtl=()
for file in $RTL_FILES; do
  rtl+=("$root/$file")
done
gatesyn ref --top "$design" "${libs[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}"

liberty=$(printf "'%s', " $SLOW_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${NUM_THREADS:-8}
budget_wall_s: 900
report_json: 'report.json'
JOB

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "equivalence of $design: not proved (exit $status)" >&2
  exit 1
fi
echo "equivalence of $design: proved"
