{
  "top": "squaring_engine",
  "files": [
    "rtl/engine_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/lehmer_lzc.sv",
    "rtl/lehmer_lza.sv",
    "rtl/lehmer_unit.sv",
    "rtl/multiply_csa_tree.sv",
    "rtl/multiply_lane.sv",
    "rtl/multiply_array.sv",
    "rtl/limb_prefix_adder.sv",
    "rtl/limb_bit_length.sv",
    "rtl/limb_length_tracker.sv",
    "rtl/limb_alu.sv",
    "rtl/operand_banks.sv",
    "rtl/cofactor_store.sv",
    "rtl/reciprocal_unit.sv",
    "rtl/division_step.sv",
    "rtl/stream_control.sv",
    "rtl/sequencer_rom.sv",
    "rtl/sequencer_fetch.sv",
    "rtl/sequencer_slots.sv",
    "rtl/sequencer_config.sv",
    "rtl/sequencer.sv",
    "rtl/form_queue.sv",
    "rtl/form_input.sv",
    "rtl/form_output.sv",
    "rtl/apb_slave.sv",
    "rtl/domain_bridge.sv",
    "rtl/squaring_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "squaring_engine_tb",
    "files": [
      "tb/squaring_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=single",
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=small",
      "+test=reduction",
      "+test=review",
      "+test=malformed",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset +seed=2",
      "+test=both_resets",
      "+test=stalls +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nudupl.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_squaring",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
