#!/bin/sh
# Integration trace comparison
# usage: tests/debug/run.sh VECTORS [FORM]
# The program is assembled into the work folder, so a change of its source runs without a new ROM in rtl/.

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/debug/harness}
model_options=${MODEL_OPTIONS:-}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
vectors=${1:?usage: run.sh VECTORS [FORM]}
form=${2:--1}
name=$(basename "$vectors" .mem)
[ "$form" -ge 0 ] && name=$name.$form
mkdir -p "$work"
cd "$root" || exit 1

# Assemble the program into a ROM of its own
rom=$work/sequencer_rom.sv
python3 model/assemble.py --rom "$rom.new" > "$work/assemble.log" 2>&1 || { cat "$work/assemble.log"; echo "FAIL assembly"; exit 1; }
if cmp -s "$rom.new" "$rom"; then rm "$rom.new"; else mv "$rom.new" "$rom"; fi

# List the sources in the order of design.json, taking a file of the same
# name from RTL_OVERRIDE when it is set, to try a fix on a local copy
python3 - "$root" "${RTL_OVERRIDE:-}" "$rom" > "$work/files.f" <<'EOF' || exit 1
import json, os, sys
root, override, rom = sys.argv[1], sys.argv[2], sys.argv[3]
for path in json.load(open(os.path.join(root, "design.json")))["files"]:
    local = os.path.join(override, os.path.basename(path)) if override else ""
    if rom and os.path.basename(path) == "sequencer_rom.sv":
        local = rom
    print(local if local and os.path.exists(local) else os.path.join(root, path))
EOF
printf '%s\n' "$root/tb/models/fakeram_256x64.sv" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/tests/debug/engine_trace_tb.sv" >> "$work/files.f"

# Build the harness when a source is newer than it
binary=$work/obj/Vengine_trace_tb
if [ ! -x "$binary" ] || [ -n "$(find $(cat "$work/files.f") -newer "$binary" 2>/dev/null)" ]; then
  echo "building the harness"
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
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
python3 "$root/tests/debug/model_trace.py" "$vectors" --form "$form" $model_options > "$work/$name.model.log" 2>&1
model_status=$?

# Compare the traces without cycle stamps, results apart
# Background completions are compared as a sequence of their own, because where they fall among
# the other lines depends on timing, which the model only estimates.
strip() {
  grep -E '^@' "$1" | grep -v ' background done' | sed -E 's/^@[0-9]+ //' > "$2"
  grep -E '^@[0-9]+ background done' "$1" | sed -E 's/^@[0-9]+ //' > "$3"
}
strip "$work/$name.rtl.log" "$work/$name.rtl.trace" "$work/$name.rtl.background"
strip "$work/$name.model.log" "$work/$name.model.trace" "$work/$name.model.background"
grep -E '^(OUT|PASS|FAIL)' "$work/$name.rtl.log" | sed -E 's/: [0-9]+ cycles$//'
trace_status=0
for kind in trace background; do
  rtl_file=$work/$name.rtl.$kind
  model_file=$work/$name.model.$kind
  lines=$(wc -l < "$model_file")
  if cmp -s "$rtl_file" "$model_file"; then
    echo "$kind: agree over $lines lines"
    continue
  fi
  first=$(cmp "$rtl_file" "$model_file" 2>/dev/null | sed -nE 's/.* line ([0-9]+).*/\1/p')
  if [ -z "$first" ]; then
    first=$(wc -l < "$rtl_file")
    [ "$lines" -lt "$first" ] && first=$lines
    first=$((first + 1))
  fi
  echo "$kind: diverge at line $first of $lines"
  start=$((first > 3 ? first - 3 : 1))
  echo "--- RTL"
  sed -n "${start},$((first + 1))p" "$rtl_file"
  echo "--- model"
  sed -n "${start},$((first + 1))p" "$model_file"
  trace_status=1
done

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
