#!/bin/sh
# Sequencer unit test

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/sequencer/test}
threads=${THREADS:-3}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
status=0

mkdir -p "$build"
cd "$root" || exit 1

# Generate the test ROM and the expected events
echo "== generating the test program"
python3 "$here/test_program.py" "$build/good" || exit 1
python3 "$here/test_program.py" "$build/bad" --corrupt 40 || exit 1

# List the sources
list() {
  for file in rtl/engine_pkg.sv rtl/sequencer_fetch.sv rtl/sequencer_slots.sv \
              rtl/sequencer_config.sv rtl/sequencer.sv rtl/clock_gate.sv; do
    echo "$root/$file"
  done
  echo "$build/$1/sequencer_rom.sv"
  echo "$here/sequencer_tb.sv"
  echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
}
list good > "$build/good.f"
list bad > "$build/bad.f"

# Pick out a run's summary line
summary() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1
}

# Run the four-state simulator
# SIMULATOR holds its command, which takes -f LIST, --top and plusargs. Without it the test fails.
echo "== four-state simulation"
if [ -z "${SIMULATOR:-}" ]; then
  echo "FAIL: SIMULATOR is not set, the four-state run cannot start"
  status=1
else
  $SIMULATOR -f "$build/good.f" --top sequencer_tb "+events=$build/good/test_events.hex" \
    > "$build/four_state.log" 2>&1
  code=$?
  result=$(summary "$build/four_state.log")
  echo "four-state: ${result:-no summary} (exit $code)"
  if [ $code -ne 0 ] || [ -z "$result" ] || [ "${result#* passed, 0 failed}" = "$result" ]; then
    echo "FAIL: four-state run, see $build/four_state.log"
    status=1
  fi

  # A corrupted expectation must be caught.
  $SIMULATOR -f "$build/bad.f" --top sequencer_tb "+events=$build/bad/test_events.hex" \
    > "$build/corrupt.log" 2>&1
  code=$?
  result=$(summary "$build/corrupt.log")
  echo "corrupted expectation: ${result:-no summary} (exit $code)"
  if [ $code -eq 0 ] || [ -z "$result" ] || [ "${result#* passed, 0 failed}" != "$result" ]; then
    echo "FAIL: the corrupted expectation was not caught"
    status=1
  fi
fi

# Run Verilator
echo "== Verilator"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-WIDTH -Wno-MULTIDRIVEN \
  -Wno-TIMESCALEMOD -Wno-INITIALDLY --top-module sequencer_tb -Mdir "$build/verilator" \
  -f "$build/good.f" > "$build/verilator_build.log" 2>&1
code=$?
if [ $code -ne 0 ]; then
  echo "FAIL: Verilator build, see $build/verilator_build.log"
  status=1
else
  "$build/verilator/Vsequencer_tb" "+events=$build/good/test_events.hex" \
    > "$build/verilator.log" 2>&1
  code=$?
  result=$(summary "$build/verilator.log")
  echo "Verilator: ${result:-no summary} (exit $code)"
  if [ $code -ne 0 ] || [ -z "$result" ] || [ "${result#* passed, 0 failed}" = "$result" ]; then
    echo "FAIL: Verilator run, see $build/verilator.log"
    status=1
  fi
fi

if [ $status -eq 0 ]; then
  echo "sequencer unit test passed"
else
  echo "sequencer unit test FAILED"
fi
exit $status
