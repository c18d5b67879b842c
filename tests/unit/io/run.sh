#!/bin/sh
# I/O and clock-domain unit tests

# SIMULATOR is the project simulator's compile-and-run command, as tools/ gives it.
# Without it those steps cannot run and count as failed.

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/io/unit}
here=$root/tests/unit/io
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
passed=0
failed=0
mkdir -p "$work"
cd "$root" || exit 1

step() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

# list the sources of each testbench
list() {
  bench=$1
  shift
  mkdir -p "$work/$bench"
  printf '%s\n' "$here/$bench.sv" "$@" > "$work/$bench/files.f"
}

streams="$here/bank_model.sv $root/rtl/form_input.sv $root/rtl/form_output.sv $root/rtl/form_queue.sv \
  $root/rtl/sram_256x64.sv $root/tb/models/fakeram_256x64.sv $root/rtl/clock_gate.sv \
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
list form_input_tb $streams
list form_output_tb $streams
list apb_slave_tb "$root/rtl/apb_slave.sv" "$root/rtl/domain_bridge.sv" "$root/rtl/sync_2ff.sv" \
  "$root/rtl/reset_sync.sv" "$root/rtl/clock_gate.sv" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
list wrappers_tb "$root/rtl/clock_gate.sv" "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# check a log for its closing count
counted() {
  grep -q "^[1-9][0-9]* passed, 0 failed$" "$1"
}

for bench in form_input_tb form_output_tb apb_slave_tb wrappers_tb; do
  dir=$work/$bench

  # build and run under Verilator, from a random start state
  # The stream buffers and the queue write each entry behind its own clock gate, which Verilator
  # reports as several drivers of one array, so MULTIDRIVEN is waived. Those arrays are packed with
  # an ascending entry range, which ASCRANGE reports, so it is waived too.
  echo "$bench under Verilator"
  rm -rf "$dir/verilator" "$dir/verilator.log"
  verilator --binary --timing -j 3 --x-initial unique -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-ASCRANGE \
    -Mdir "$dir/verilator" --top-module "$bench" -f "$dir/files.f" > "$dir/verilator_build.log" 2>&1 \
    && "$dir/verilator/V$bench" +verilator+rand+reset+2 +verilator+seed+7 > "$dir/verilator.log" 2>&1
  status=$?
  [ -s "$dir/verilator.log" ] || tail -3 "$dir/verilator_build.log"
  grep -E "^phase|passed|FAIL" "$dir/verilator.log"
  [ "$status" -eq 0 ] && counted "$dir/verilator.log"
  step $? "$bench under Verilator"

  # run in the project simulator, four-state from an unknown start
  echo "$bench in the simulator"
  if [ -z "$SIMULATOR" ]; then
    echo "SIMULATOR is not set"
    false
  else
    $SIMULATOR -f "$dir/files.f" --top "$bench" > "$dir/simulator.log" 2>&1
    status=$?
    grep -E "^phase|passed|FAIL" "$dir/simulator.log"
    [ "$status" -eq 0 ] && counted "$dir/simulator.log"
  fi
  step $? "$bench in the simulator"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
