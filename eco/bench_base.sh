#!/bin/sh
# Patched bench on the frozen RTL
# usage: eco/bench_base.sh BENCH RUN...
# Each named run holds checks of the ECO and must fail on the frozen RTL, and every other run must
# pass. VERILATE holds the command that builds the bench from Verilator's options.

root=$(cd "$(dirname "$0")/.." && pwd)
bench=${1:?usage: bench_base.sh BENCH RUN...}
shift
work=${WORK:-$root/build/eco1/base_bench}
threads=${THREADS:-3}
verilate=${VERILATE:-verilator}
limit=${SECONDS_LIMIT:-120}
mkdir -p "$work"
cd "$root" || exit 1
[ -f "$bench" ] || { echo "FAIL no bench at $bench"; exit 1; }
[ $# -gt 0 ] || { echo "FAIL no run named"; exit 1; }

# List the frozen design, the memory and clock gate models and the patched bench
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
python3 - "$bench" "$cells" > "$work/files.f" <<'PYTHON' || exit 1
import json, sys
design = json.load(open("design.json"))
print("\n".join(design["files"]))
print("tb/models/fakeram_256x64.sv")
print(sys.argv[2] + "/asap7sc7p5t_SEQ_RVT_TT_220101.v")
print(sys.argv[1])
PYTHON

# Build the bench
echo "building the patched bench on the frozen RTL"
rm -rf "$work/obj"
$verilate --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique -Mdir "$work/obj" -o bench --top-module squaring_engine_tb \
  -f "$work/files.f" > "$work/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$work/obj/bench" ]; then
  tail -20 "$work/build.log"
  echo "FAIL bench build"
  exit 1
fi

# Play every run of the design description
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$work/runs.txt"
status=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed -E 's/^\+test=//; s/ .*//')
  log=$work/run.$name.log
  timeout "$limit" "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns=1.176 > "$log" 2>&1
  code=$?
  reason=$(grep -m 1 -E "Error|FAIL|watchdog" "$log" | cut -c 1-200)
  [ $code -eq 124 ] && reason="timed out after $limit s"
  expected=pass
  for run in "$@"; do
    [ "$run" = "$name" ] && expected=fail
  done
  if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
    if [ $expected = pass ]; then
      echo "PASS $name"
    else
      echo "MISS $name passes on the frozen RTL"
      status=1
    fi
  elif [ $expected = fail ] && [ -n "$reason" ]; then
    echo "FAIL $name, as it must on the frozen RTL: $reason"
  else
    echo "FAIL $name, which must pass: ${reason:-exit $code, no verdict}"
    status=1
  fi
done < "$work/runs.txt"

if [ $status -eq 0 ]; then
  echo "the checks of the ECO fail on the frozen RTL: $*"
else
  echo "FAIL the patched bench does not tell the frozen RTL apart as it must"
fi
exit $status
