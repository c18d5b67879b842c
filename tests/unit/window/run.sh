#!/bin/sh
# MATL window unit tests

# SIMULATOR is the project simulator's compile-and-run command, as tools/ gives it.
# Without it that step cannot run and counts as failed.

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/window/unit}
here=$root/tests/unit/window
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cases=${CASES:-480}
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

# write the vectors from the model
echo "vectors from the model"
python3 "$here/make_vectors.py" --output "$work/window.mem" --cases "$cases"
step $? "vectors written"

# list the sources
printf '%s\n' rtl/engine_pkg.sv tb/models/fakeram_256x64.sv rtl/clock_gate.sv rtl/sram_256x64.sv \
  rtl/limb_prefix_adder.sv rtl/limb_bit_length.sv rtl/limb_length_tracker.sv rtl/limb_alu.sv \
  rtl/multiply_csa_tree.sv rtl/multiply_lane.sv rtl/multiply_array.sv rtl/operand_banks.sv \
  rtl/cofactor_store.sv rtl/reciprocal_unit.sv rtl/division_step.sv rtl/stream_control.sv \
  rtl/lehmer_lzc.sv rtl/lehmer_lza.sv \
  rtl/lehmer_unit.sv "$here/window_tb.sv" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/files.f"

for lanes in ${LANES_LIST:-2 4 6}; do
  # run the testbench in the project simulator
  echo "simulator testbench, $lanes lanes"
  if [ -z "$SIMULATOR" ]; then
    echo "SIMULATOR is not set"
    false
  else
    $SIMULATOR -f "$work/files.f" --top window_tb -G LANES=$lanes +vectors="$work/window.mem" \
      > "$work/simulator_$lanes.log" 2>&1
    grep -E "^(case|FAIL|ERROR|CYCLES)" "$work/simulator_$lanes.log" | tail -12
    tail -1 "$work/simulator_$lanes.log"
    grep -q "^[1-9][0-9]* passed, 0 failed$" "$work/simulator_$lanes.log"
  fi
  step $? "testbench in the simulator, $lanes lanes"

  # run the testbench under Verilator
  echo "Verilator testbench, $lanes lanes"
  verilator --binary --timing -j 3 -Wno-fatal -Wno-LATCH -Wno-UNOPTFLAT -GLANES=$lanes \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -Mdir "$work/verilator_$lanes" --top-module window_tb -f "$work/files.f" \
    > "$work/verilator_build_$lanes.log" 2>&1 \
    && "$work/verilator_$lanes/Vwindow_tb" +vectors="$work/window.mem" > "$work/verilator_$lanes.log" 2>&1
  grep -E "^(CYCLES|[0-9]+ cases)" "$work/verilator_$lanes.log"
  tail -1 "$work/verilator_$lanes.log"
  grep -q "^[1-9][0-9]* passed, 0 failed$" "$work/verilator_$lanes.log"
  step $? "testbench under Verilator, $lanes lanes"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
