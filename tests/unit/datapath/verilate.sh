#!/bin/sh
# Datapath testbench model

# usage: verilate.sh LANES
# The datapath and array tests run the same model, so it is built once for each lane count
# in build/datapath/verilator_LANES. A lock keeps two tests from building it at once, and the
# second then finds it current and skips the build. Verilator rebuilds when any option differs,
# so every caller gets the same command line.
# Wide operations stay calls into Verilator's runtime (-fno-expand), because expanding them word
# by word inside the testbench's tasks gives about 280 MB of C++ that takes half an hour to
# compile. The model prints the same results either way.

root=$(cd "$(dirname "$0")/../../.." && pwd)
lanes=${1:?usage: verilate.sh LANES}
model=$root/build/datapath/verilator_$lanes
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$model"
cd "$root" || exit 1

(
  flock 9

  # list the sources
  printf '%s\n' rtl/engine_pkg.sv tb/models/fakeram_256x64.sv rtl/clock_gate.sv rtl/sram_256x64.sv \
    rtl/limb_prefix_adder.sv rtl/limb_bit_length.sv rtl/limb_length_tracker.sv rtl/limb_alu.sv \
    rtl/multiply_csa_tree.sv rtl/multiply_lane.sv rtl/multiply_array.sv rtl/operand_banks.sv \
    rtl/cofactor_store.sv rtl/reciprocal_unit.sv rtl/division_step.sv rtl/stream_control.sv \
    tests/unit/datapath/lehmer_standin.sv tests/unit/datapath/datapath_tb.sv \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$model/files.f.new"
  cmp -s "$model/files.f.new" "$model/files.f" || mv "$model/files.f.new" "$model/files.f"
  rm -f "$model/files.f.new"

  # build, or find the model current
  echo "datapath model, $lanes lanes: building in $model"
  verilator --binary --timing -j 4 -fno-expand -Wno-fatal -Wno-LATCH -Wno-UNOPTFLAT \
    -GLANES="$lanes" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Mdir "$model" \
    --top-module datapath_tb -f "$model/files.f" > "$model.log" 2>&1
  status=$?
  grep -E "^- Verilator: Walltime" "$model.log"
  if [ "$status" -ne 0 ]; then
    tail -5 "$model.log"
    echo "datapath model, $lanes lanes: build FAILED, see $model.log"
  fi
  exit $status
) 9> "$model.lock"
