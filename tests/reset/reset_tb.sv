// Four-state reset check

`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_HALF = 0.588;
  localparam real APB_HALF = 5.0;
  localparam real RESET_LENGTH = 80.0;
  localparam real WATCH = 1000.0;

  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        form_in_valid = 1'b0;
  logic        form_in_ready;
  logic [63:0] form_in_data = 'x;
  logic [7:0]  form_in_tag = 'x;
  logic        form_in_last = 'x;
  logic        form_out_valid;
  logic        form_out_ready = 1'b1;
  logic [63:0] form_out_data;
  logic [7:0]  form_out_tag;
  logic        form_out_last;
  logic        form_out_error;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 'x;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = 'x;
  logic [8:0]  scan_out;

  squaring_engine dut (.*);

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(APB_HALF) apb_clk = ~apb_clk;

  int unsigned output_checks;
  int unsigned output_faults;
  int unsigned flops;
  int unsigned unknown_reset;
  int unsigned unknown_unreset;
  bit          watching;
  int unsigned gate_faults;
  int unsigned clock_faults;

  int unsigned register_bits [string];
  int unsigned unknown_bits [string];
  string       register_gate [string];
  bit          register_reset [string];

  // Gates and gated SRAM clock pins, each with the gate or clock that feeds it and its clock
  string       clock_parent [string];
  string       clock_domain [string];
  int unsigned gate_flops [string];
  int unsigned gate_macros [string];

  // List the gates and their loads, and report what the tracer could not cover
  `define GATED_FLOP(GATE, REGISTER, HAS_RESET, VALUE) \
    gate_flops[GATE] = gate_flops.exists(GATE) ? gate_flops[GATE] + 1 : 1;
  `define GATED_MACRO(GATE, MACRO, CLOCK, LEVEL, VALUE) \
    begin \
      gate_macros[GATE] = gate_macros.exists(GATE) ? gate_macros[GATE] + 1 : 1; \
      clock_parent[{MACRO, " clock pin"}] = GATE; \
      clock_domain[{MACRO, " clock pin"}] = CLOCK; \
    end
  `define GATED_CLOCK(GATE, PARENT, CLOCK, LEVEL, VALUE) \
    begin \
      clock_parent[GATE] = PARENT; \
      clock_domain[GATE] = CLOCK; \
    end
  `define DOMAIN_RESET(CLOCK, LEVEL, VALUE)
  `define UNTRACED_CLOCK(NAME, WHERE) \
    begin \
      clock_faults++; \
      $display("reset: clock source unknown: %s (%s)", NAME, WHERE); \
    end
  `define GATE_FAULT(GATE, FAULT) \
    begin \
      clock_faults++; \
      $display("reset: %s %s", GATE, FAULT); \
    end

  function automatic void read_gates();
    `include "gated_flops.svh"
  endfunction

  `undef GATED_FLOP
  `undef GATED_MACRO
  `undef GATED_CLOCK
  `undef DOMAIN_RESET
  `undef UNTRACED_CLOCK
  `undef GATE_FAULT

  // Count a flop behind a clock gate by its register
  `define GATED_FLOP(GATE, REGISTER, HAS_RESET, VALUE) \
    begin \
      flops++; \
      register_gate[REGISTER] = GATE; \
      register_reset[REGISTER] = HAS_RESET; \
      register_bits[REGISTER] = register_bits.exists(REGISTER) ? register_bits[REGISTER] + 1 : 1; \
      if (!unknown_bits.exists(REGISTER)) unknown_bits[REGISTER] = 0; \
      if ($isunknown(VALUE)) begin \
        unknown_bits[REGISTER]++; \
        if (HAS_RESET) unknown_reset++; else unknown_unreset++; \
      end \
    end
  `define GATED_MACRO(GATE, MACRO, CLOCK, LEVEL, VALUE)
  `define GATED_CLOCK(GATE, PARENT, CLOCK, LEVEL, VALUE)
  `define DOMAIN_RESET(CLOCK, LEVEL, VALUE)
  `define UNTRACED_CLOCK(NAME, WHERE)
  `define GATE_FAULT(GATE, FAULT)

  function automatic void check_gated_flops(string when);
    flops = 0;
    unknown_reset = 0;
    unknown_unreset = 0;
    register_bits.delete();
    unknown_bits.delete();
    `include "gated_flops.svh"
    foreach (unknown_bits[name]) begin
      if (unknown_bits[name] != 0) begin
        $display("reset: %s, %s behind %s: %0d of %0d bits unknown%s", when, name, register_gate[name],
                 unknown_bits[name], register_bits[name], register_reset[name] ? "" : " (no reset)");
      end
    end
    $display("reset: %s, %0d flops behind the clock gates, unknown: %0d with a reset, %0d without",
             when, flops, unknown_reset, unknown_unreset);
  endfunction

  `undef GATED_FLOP
  `undef GATED_MACRO
  `undef GATED_CLOCK
  `undef DOMAIN_RESET
  `undef UNTRACED_CLOCK
  `undef GATE_FAULT

  // Count the cycles of its own clock that each gate and gated clock pin passes while its domain is in reset
  // A cycle counts when the synchronized reset is asserted after the fall, because the gate takes its
  // enable while the clock is low. The pin must be low after the fall and high after the rise, so a
  // gated clock that is stuck, or unknown, never passes.
  int unsigned clock_cycles [string];
  bit          clock_low [string];
  int unsigned reset_cycles [string];
  bit          in_reset [string];

  `define GATED_FLOP(GATE, REGISTER, HAS_RESET, VALUE)
  `define GATED_MACRO(GATE, MACRO, CLOCK, LEVEL, VALUE)
  `define GATED_CLOCK(GATE, PARENT, CLOCK, LEVEL, VALUE)
  `define DOMAIN_RESET(CLOCK, LEVEL, VALUE) \
    if (CLOCK == clock && VALUE === LEVEL) asserted = 1'b1;
  `define UNTRACED_CLOCK(NAME, WHERE)
  `define GATE_FAULT(GATE, FAULT)

  function automatic bit reset_asserted(string clock);
    bit asserted;
    asserted = 1'b0;
    `include "gated_flops.svh"
    return asserted;
  endfunction

  `undef GATED_FLOP
  `undef GATED_MACRO
  `undef GATED_CLOCK
  `undef DOMAIN_RESET
  `undef UNTRACED_CLOCK
  `undef GATE_FAULT

  `define GATED_FLOP(GATE, REGISTER, HAS_RESET, VALUE)
  `define GATED_MACRO(GATE, MACRO, CLOCK, LEVEL, VALUE) \
    if (CLOCK == clock) sample_clock({MACRO, " clock pin"}, LEVEL, VALUE, rise);
  `define GATED_CLOCK(GATE, PARENT, CLOCK, LEVEL, VALUE) \
    if (CLOCK == clock) sample_clock(GATE, LEVEL, VALUE, rise);
  `define DOMAIN_RESET(CLOCK, LEVEL, VALUE)
  `define UNTRACED_CLOCK(NAME, WHERE)
  `define GATE_FAULT(GATE, FAULT)

  function automatic void sample_clock(string name, bit level, logic value, bit rise);
    if (!clock_cycles.exists(name)) clock_cycles[name] = 0;
    if (!rise) begin
      clock_low[name] = value === !level;
    end else if (value === level && clock_low.exists(name) && clock_low[name]) begin
      clock_cycles[name]++;
    end
  endfunction

  function automatic void check_gate_clocks(string clock, bit rise);
    `include "gated_flops.svh"
  endfunction

  `undef GATED_FLOP
  `undef GATED_MACRO
  `undef GATED_CLOCK
  `undef DOMAIN_RESET
  `undef UNTRACED_CLOCK
  `undef GATE_FAULT

  // Sample each domain shortly after every edge of its clock
  function automatic void sample_domain(string clock, logic level);
    if (!reset_cycles.exists(clock)) reset_cycles[clock] = 0;
    if (level === 1'b0) begin
      in_reset[clock] = reset_asserted(clock);
      if (in_reset[clock]) check_gate_clocks(clock, 1'b0);
    end else if (level === 1'b1 && in_reset.exists(clock) && in_reset[clock]) begin
      reset_cycles[clock]++;
      check_gate_clocks(clock, 1'b1);
    end
  endfunction

  always @(core_clk) begin
    #0.1;
    sample_domain("core_clk", core_clk);
  end

  always @(apb_clk) begin
    #0.1;
    sample_domain("apb_clk", apb_clk);
  end

  // Count with a plural
  function automatic string count(int unsigned number, string word);
    return $sformatf("%0d %s%s", number, word, number == 1 ? "" : "s");
  endfunction

  // Check the control outputs on every edge of either clock
  function automatic void check_outputs(string clock);
    logic [5:0] control;
    control = {form_in_ready, form_out_valid, form_out_last, form_out_error, apb_pready, apb_pslverr};
    output_checks++;
    if ($isunknown(control)) begin
      output_faults++;
      if (output_faults <= 10) begin
        $display("reset: at %0t ns on %s, form_in_ready %b form_out_valid %b form_out_last %b form_out_error %b apb_pready %b apb_pslverr %b",
                 $time, clock, form_in_ready, form_out_valid, form_out_last, form_out_error, apb_pready, apb_pslverr);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (watching) begin
      check_outputs("core_clk");
    end
  end

  always @(negedge apb_clk) begin
    if (watching) begin
      check_outputs("apb_clk");
    end
  end

  initial begin
    int unsigned failures;
    output_checks = 0;
    output_faults = 0;
    gate_faults = 0;
    clock_faults = 0;
    watching = 1'b0;
    read_gates();

    // hold both resets from an unknown start with the clocks running
    $display("reset: both resets asserted for %0.0f ns", RESET_LENGTH);
    #(RESET_LENGTH);
    watching = 1'b1;
    check_outputs("release");
    check_gated_flops("at release");
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // watch the idle engine after the release
    $display("reset: both resets released, watching for %0.0f ns", WATCH);
    #(WATCH);
    watching = 1'b0;
    check_gated_flops("after the release");

    // judge the gates once both synchronized resets have ended
    foreach (reset_cycles[clock]) begin
      $display("reset: %s had %0d cycles with its synchronized reset asserted", clock, reset_cycles[clock]);
    end
    foreach (clock_parent[name]) begin
      string clock;
      int unsigned cycles;
      int unsigned passed;
      string loads;
      clock = clock_domain[name];
      cycles = reset_cycles.exists(clock) ? reset_cycles[clock] : 0;
      passed = clock_cycles.exists(name) ? clock_cycles[name] : 0;
      loads = "";
      if (gate_flops.exists(name) || gate_macros.exists(name)) begin
        loads = {", ", count(gate_flops.exists(name) ? gate_flops[name] : 0, "flop"), " and ",
                 count(gate_macros.exists(name) ? gate_macros[name] : 0, "macro"), " behind it"};
      end
      $display("reset: %s on %s passes %0d of %0d %s cycles during reset%s", name, clock_parent[name], passed, cycles,
               clock, loads);
      if (cycles == 0 || passed != cycles) begin
        gate_faults++;
      end
    end

    // Data registers without a reset may stay unknown: a reset valid or state bit qualifies them.
    failures = output_faults + gate_faults + unknown_reset + clock_faults;
    $display("reset: control outputs known in %0d of %0d samples", output_checks - output_faults, output_checks);
    $display("reset: %0d data flops without a reset are unknown and not judged", unknown_unreset);
    if (failures != 0) begin
      $error("reset: %0d unknown control output samples, %0d gated clocks closed during reset, %0d unknown gated flops with a reset of %0d, %0d clock pins or gates not covered",
             output_faults, gate_faults, unknown_reset, flops, clock_faults);
    end else begin
      $display("reset: every control output and every gated flop with a reset known, every gate open during reset, every clock pin traced to a clock");
    end
    $finish;
  end

endmodule
