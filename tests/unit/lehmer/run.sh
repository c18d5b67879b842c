#!/bin/sh
# Lehmer unit tests

# SIMULATOR is the project simulator's compile-and-run command, as tools/ gives it.
# Without it that step cannot run and counts as failed.

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/lehmer/unit}
here=$root/tests/unit/lehmer
vectors=$root/tests/cases/lehmer_unit.mem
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

# check the model against full-precision Euclid
echo "model property test"
python3 "$here/property_test.py"
step $? "model property test"

# check that the committed vectors match the model
echo "vector regeneration"
python3 "$here/make_vectors.py" --output "$work/lehmer_unit.mem" && cmp "$work/lehmer_unit.mem" "$vectors"
step $? "committed vectors are current"

# list the sources
printf '%s\n' "$here/lehmer_unit_tb.sv" "$root/rtl/lehmer_unit.sv" "$root/rtl/lehmer_lza.sv" \
  "$root/rtl/lehmer_lzc.sv" "$root/rtl/clock_gate.sv" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$work/files.f"

# run the testbench under Verilator
echo "Verilator testbench"
verilator --binary --timing -j 4 -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN -Wno-ZERODLY -Mdir "$work/verilator" \
  --top-module lehmer_unit_tb -f "$work/files.f" > "$work/verilator_build.log" 2>&1 \
  && "$work/verilator/Vlehmer_unit_tb" +vectors="$vectors" | tee "$work/verilator.log" \
  && grep -q "^[1-9][0-9]* passed, 0 failed$" "$work/verilator.log"
step $? "testbench under Verilator"

# run the testbench in the project simulator
echo "simulator testbench"
if [ -z "$SIMULATOR" ]; then
  echo "SIMULATOR is not set"
  false
else
  $SIMULATOR -f "$work/files.f" --top lehmer_unit_tb +vectors="$vectors" | tee "$work/simulator.log" \
    && grep -q "^[1-9][0-9]* passed, 0 failed$" "$work/simulator.log"
fi
step $? "testbench in the simulator"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
