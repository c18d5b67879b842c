#!/bin/sh
# Top-level bench on another ROM
# usage: tests/debug/bench.sh ROM [TEST...]
# VERILATE holds the command that builds the bench from Verilator's options. Without a list of
# tests every run of the sign-off bench is played.

root=$(cd "$(dirname "$0")/../.." && pwd)
rom=${1:?usage: bench.sh ROM [TEST...]}
shift
work=${WORK:-$root/build/debug/bench}
threads=${THREADS:-3}
verilate=${VERILATE:-verilator}
limit=${SECONDS_LIMIT:-120}
mkdir -p "$work"
cd "$root" || exit 1
[ -f "$rom" ] || { echo "FAIL no ROM at $rom"; exit 1; }
rom=$(cd "$(dirname "$rom")" && pwd)/$(basename "$rom")

# List the design with the ROM replaced, then the memory and clock gate models and the bench
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
python3 - "$root" "$rom" "$cells" > "$work/files.f" <<'EOF' || exit 1
import json, os, sys
root, rom, cells = sys.argv[1], sys.argv[2], sys.argv[3]
design = json.load(open(os.path.join(root, "design.json")))
for path in design["files"]:
    print(rom if os.path.basename(path) == "sequencer_rom.sv" else os.path.join(root, path))
print(os.path.join(root, "tb", "models", "fakeram_256x64.sv"))
print(os.path.join(cells, "asap7sc7p5t_SEQ_RVT_TT_220101.v"))
for path in design["bench"]["files"]:
    print(os.path.join(root, path))
EOF
grep -q "$rom" "$work/files.f" || { echo "FAIL the design list has no sequencer_rom.sv to replace"; exit 1; }

# Build the bench when a source is newer than it
binary=$work/obj/bench
if [ ! -x "$binary" ] || [ -n "$(find $(cat "$work/files.f") -newer "$binary" 2>/dev/null)" ]; then
  echo "building the bench"
  $verilate --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -Mdir "$work/obj" -o bench --top-module squaring_engine_tb -f "$work/files.f" > "$work/build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$binary" ]; then
    tail -20 "$work/build.log"
    echo "FAIL bench build"
    exit 1
  fi
fi

# Take the runs from the design description unless tests are named
if [ $# -eq 0 ]; then
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$work/runs.txt"
else
  printf '+test=%s\n' "$@" > "$work/runs.txt"
fi

# Play each run
passed=0
failed=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed -E 's/^\+test=//; s/ \+/./g; s/=/-/g')
  log=$work/run.$name.log
  timeout "$limit" "$binary" +verilator+seed+1 $plusargs +period_ns=1.176 > "$log" 2>&1
  code=$?
  figure=$(sed -nE 's/^FIGURE cycles_per_squaring ([0-9]+)$/\1/p' "$log")
  if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name${figure:+, $figure cycles a squaring}"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -E "Error|FAIL|watchdog" "$log" | cut -c 1-160)
    [ $code -eq 124 ] && reason="timed out after $limit s"
    echo "FAIL $name: ${reason:-exit $code, no verdict}"
  fi
done < "$work/runs.txt"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
