// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MARGIN = 64;
  localparam int MAX_LENGTH = 8192;

  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic        form_in_valid = 1'b0;
  logic        form_in_ready;
  logic [63:0] form_in_data = '0;
  logic [7:0]  form_in_tag = '0;
  logic        form_in_last = 1'b0;
  logic        form_out_valid;
  logic        form_out_ready = 1'b1;
  logic [63:0] form_out_data;
  logic [7:0]  form_out_tag;
  logic        form_out_last;
  logic        form_out_error;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  squaring_engine dut (.*);

  // both clocks at 10 ns from the tester, in phase
  always #5 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;

  int unsigned length [CHAINS];
  bit          inverted [CHAINS];
  bit          pattern [CHAINS][MAX_LENGTH + MARGIN];
  int unsigned checked [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned state [CHAINS];
  int unsigned longest;
  int unsigned failed_chains;
  int unsigned first [CHAINS];
  int unsigned states_checked [CHAINS];
  int unsigned states_wrong [CHAINS];

  // every described flop's scan output, in chain order
  `include "scan_observe.svh"

  // next bit of a 32-bit Galois LFSR
  function automatic bit step(ref int unsigned value);
    bit out;
    out = value[0];
    value = value >> 1;
    if (out) begin
      value = value ^ 32'hA3000000;
    end
    return out;
  endfunction

  initial begin
    // read the chain description
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1 || value > MAX_LENGTH) begin
        $fatal(1, "scan: no usable length for chain %0d", chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $fatal(1, "scan: no inversion given for chain %0d", chain);
      end
      inverted[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      state[chain] = 32'h1234_5678 + 32'h9E37_79B9 * chain;
      checked[chain] = 0;
      mismatches[chain] = 0;
      states_checked[chain] = 0;
      states_wrong[chain] = 0;
      first[chain] = chain == 0 ? 0 : first[chain - 1] + length[chain - 1];
    end
    if (first[CHAINS - 1] + length[CHAINS - 1] != DESCRIBED_FLOPS) begin
      $fatal(1, "scan: the lengths add up to %0d flops, the description lists %0d",
             first[CHAINS - 1] + length[CHAINS - 1], DESCRIBED_FLOPS);
    end
    $display("scan: shifting %0d cycles through %0d chains", longest + MARGIN, CHAINS);

    // shift: compare each chain's output and flops, then drive its next bit
    // Once a chain is full, its flop at position k holds the bit driven k + 1 cycles ago, so a flop
    // listed out of order shows a wrong bit within a few cycles.
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          for (int position = 0; position < length[chain]; position++) begin
            logic expected_state;
            expected_state = pattern[chain][cycle - 1 - position] ^ OBSERVED_INVERTED[first[chain] + position];
            states_checked[chain]++;
            if (observed[first[chain] + position] !== expected_state) begin
              if (states_wrong[chain] < 4) begin
                $display("scan: chain %0d cycle %0d: flop %0d of the description shows %b, expected %b", chain,
                         cycle, position, observed[first[chain] + position], expected_state);
              end
              states_wrong[chain]++;
            end
          end
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        pattern[chain][cycle] = step(state[chain]);
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 256 == 0) begin
        $display("scan: cycle %0d", cycle);
      end
    end

    // report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %s, %0d bits checked, %0d mismatches, %0d flop states checked, %0d wrong",
               chain, length[chain], inverted[chain] ? "inverted" : "not inverted", checked[chain], mismatches[chain],
               states_checked[chain], states_wrong[chain]);
      if (mismatches[chain] != 0 || checked[chain] < MARGIN || states_wrong[chain] != 0 || states_checked[chain] == 0) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("scan: %0d of %0d chains failed", failed_chains, CHAINS);
    end else begin
      $display("scan: %0d of %0d chains shift their pattern through the described flops", CHAINS, CHAINS);
    end
    $finish;
  end

endmodule
