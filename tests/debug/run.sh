#!/bin/sh
# Integration trace comparison
# usage: tests/debug/run.sh VECTORS [FORM]

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/debug/harness}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
vectors=${1:?usage: run.sh VECTORS [FORM]}
form=${2:--1}
name=$(basename "$vectors" .mem)
[ "$form" -ge 0 ] && name=$name.$form
mkdir -p "$work"
cd "$root" || exit 1

# List the sources in the order of design.json, taking a file of the same
# name from RTL_OVERRIDE when it is set, to try a fix on a local copy
python3 - "$root" "${RTL_OVERRIDE:-}" > "$work/files.f" <<'EOF' || exit 1
import json, os, sys
root, override = sys.argv[1], sys.argv[2]
for path in json.load(open(os.path.join(root, "design.json")))["files"]:
    local = os.path.join(override, os.path.basename(path)) if override else ""
    print(local if local and os.path.exists(local) else os.path.join(root, path))
EOF
printf '%s\n' "$root/tb/models/fakeram_256x64.sv" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/tests/debug/engine_trace_tb.sv" >> "$work/files.f"

# Build the harness when a source is newer than it
binary=$work/obj/Vengine_trace_tb
if [ ! -x "$binary" ] || [ -n "$(find $(cat "$work/files.f") -newer "$binary" 2>/dev/null)" ]; then
  echo "building the harness"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -Mdir "$work/obj" \
    --top-module engine_trace_tb -f "$work/files.f" > "$work/build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -20 "$work/build.log"
    echo "FAIL harness build"
    exit 1
  fi
fi

# Run both sides
echo "running the RTL on $vectors form $form"
"$binary" +verilator+seed+1 +verilator+rand+reset+2 +vectors="$vectors" +form="$form" > "$work/$name.rtl.log" 2>&1
rtl_status=$?
echo "running the model on $vectors form $form"
python3 "$root/tests/debug/model_trace.py" "$vectors" --form "$form" > "$work/$name.model.log" 2>&1
model_status=$?

# Compare the traces without cycle stamps, results apart
strip() {
  grep -E '^@' "$1" | sed -E 's/^@[0-9]+ //' > "$2"
}
strip "$work/$name.rtl.log" "$work/$name.rtl.trace"
strip "$work/$name.model.log" "$work/$name.model.trace"
grep -E '^(OUT|PASS|FAIL)' "$work/$name.rtl.log" | sed -E 's/: [0-9]+ cycles$//'
lines=$(wc -l < "$work/$name.model.trace")
first=$(cmp "$work/$name.rtl.trace" "$work/$name.model.trace" 2>/dev/null | sed -nE 's/.* line ([0-9]+).*/\1/p')
if cmp -s "$work/$name.rtl.trace" "$work/$name.model.trace"; then
  echo "traces agree over $lines lines"
  trace_status=0
else
  [ -z "$first" ] && first=$(($(wc -l < "$work/$name.rtl.trace") + 1))
  echo "traces diverge at line $first of $lines"
  start=$((first > 3 ? first - 3 : 1))
  echo "--- RTL"
  sed -n "${start},$((first + 1))p" "$work/$name.rtl.trace"
  echo "--- model"
  sed -n "${start},$((first + 1))p" "$work/$name.model.trace"
  trace_status=1
fi

# Judge the results of each side against the vectors
grep -q "^[1-9][0-9]* passed, 0 failed$" "$work/$name.rtl.log"
rtl_pass=$?
[ "$rtl_status" -eq 0 ] || rtl_pass=1
echo "RTL: $(grep -E '^[0-9]+ passed' "$work/$name.rtl.log")"
echo "model: $(grep -E '^[0-9]+ passed' "$work/$name.model.log")"
if [ "$rtl_pass" -eq 0 ] && [ "$model_status" -eq 0 ] && [ "$trace_status" -eq 0 ]; then
  echo "PASS $name"
  exit 0
fi
echo "FAIL $name"
exit 1
