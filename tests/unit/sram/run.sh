#!/bin/sh
# SRAM wrapper unit test

# SIMULATOR is the project simulator's compile-and-run command, as tools/ gives it.
# Without it that step cannot run and counts as failed.

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/sram/unit}
here=$root/tests/unit/sram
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

# check a log for its closing count
counted() {
  grep -q "^[1-9][0-9]* passed, 0 failed$" "$1"
}

# list the sources
printf '%s\n' "$here/sram_tb.sv" rtl/sram_256x64.sv rtl/clock_gate.sv tb/models/fakeram_256x64.sv \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/files.f"

# build and run under Verilator, from a random start state
echo "sram_tb under Verilator"
rm -rf "$work/verilator" "$work/verilator.log"
verilator --binary --timing -j 3 --x-initial unique -Wno-SPECIFYIGN -Wno-ZERODLY \
  -Mdir "$work/verilator" --top-module sram_tb -f "$work/files.f" > "$work/verilator_build.log" 2>&1 \
  && "$work/verilator/Vsram_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$work/verilator.log" 2>&1
status=$?
[ -s "$work/verilator.log" ] || tail -3 "$work/verilator_build.log"
grep -E "^phase|cycles|passed|FAIL|more failures" "$work/verilator.log"
[ "$status" -eq 0 ] && counted "$work/verilator.log"
step $? "sram_tb under Verilator"

# run in the project simulator, four-state from an unknown start
echo "sram_tb in the simulator"
if [ -z "$SIMULATOR" ]; then
  echo "SIMULATOR is not set"
  false
else
  $SIMULATOR -f "$work/files.f" --top sram_tb > "$work/simulator.log" 2>&1
  status=$?
  grep -E "^phase|cycles|passed|FAIL|more failures" "$work/simulator.log"
  [ "$status" -eq 0 ] && counted "$work/simulator.log"
fi
step $? "sram_tb in the simulator"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
