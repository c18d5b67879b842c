// Sequencer fetch and return stack

module sequencer_fetch
  import engine_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic [9:0]  rom_address,
  input  logic [63:0] rom_word,
  input  logic        take,
  input  logic        redirect,
  input  logic [9:0]  redirect_address,
  output logic        decode_valid,
  output logic [63:0] decode_word,
  output logic [9:0]  decode_address,
  output logic        decode_predicted,
  output logic        decode_held,
  output logic        stack_fault
);

  // A return stack fault sends the program to its error exit at the last word.
  localparam logic [9:0] FAULT_ADDRESS = 10'h3ff;
  localparam int STACK_DEPTH = 4;

  logic [9:0]  fetch_address;
  logic [9:0]  word_address;
  logic        word_valid;
  logic        hold_valid;
  logic [63:0] hold_word;
  logic [9:0]  hold_address;
  // Packed arrays: each entry loads on a gated clock of its own, and an unpacked array
  // reads as a memory with one clock per entry, which Yosys cannot map to flops.
  logic [0:STACK_DEPTH-1][9:0] stack;
  logic [2:0]  depth;

  logic [5:0]  opcode;
  logic [9:0]  target;
  logic        is_jump;
  logic        is_call;
  logic        is_return;
  logic        is_conditional;
  logic        call_fault;
  logic        return_fault;
  logic        early;
  logic [9:0]  early_address;
  logic        hold_valid_next;

  assign rom_address = fetch_address;

  // Select the decode word
  assign decode_valid = hold_valid | word_valid;
  assign decode_word = hold_valid ? hold_word : rom_word;
  assign decode_address = hold_valid ? hold_address : word_address;
  assign decode_held = hold_valid;

  // Decode the control transfers
  assign opcode = decode_word[63:58];
  assign target = decode_word[9:0];
  assign is_jump = opcode == OP_JMP;
  assign is_call = opcode == OP_CALL;
  assign is_return = opcode == OP_RET;
  assign is_conditional = (opcode == OP_BR) | (opcode == OP_LOOP) | (opcode == OP_BRBITS);

  // Predict backward conditional branches taken
  assign decode_predicted = is_conditional & (target <= decode_address);

  // Check the return stack
  assign call_fault = is_call & (depth == 3'(STACK_DEPTH));
  assign return_fault = is_return & (depth == 3'd0);
  assign stack_fault = take & (call_fault | return_fault);

  // Redirect from decode
  assign early = take & (is_jump | is_call | is_return | decode_predicted);
  always_comb begin
    early_address = target;
    if (is_return) begin
      early_address = stack[0];
    end
    if (call_fault | return_fault) begin
      early_address = FAULT_ADDRESS;
    end
  end

  // Keep a stalled word in the hold register
  always_comb begin
    hold_valid_next = hold_valid;
    if (hold_valid & take) begin
      hold_valid_next = 1'b0;
    end
    if (!hold_valid & word_valid & !take) begin
      hold_valid_next = 1'b1;
    end
  end

  // Advance the fetch address
  // While the hold register is full, the ROM reads the same address again, so its word stays put.
  always_ff @(posedge clk) begin
    word_address <= fetch_address;
    if (rst) begin
      word_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else if (redirect) begin
      word_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else if (early) begin
      word_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      word_valid <= 1'b1;
      hold_valid <= hold_valid_next;
    end
  end

  // Step the fetch address on a jump and while the hold register stays empty
  logic fetch_clk;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (redirect | early | !hold_valid_next | rst),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      fetch_address <= '0;
    end else if (redirect) begin
      fetch_address <= redirect_address;
    end else if (early) begin
      fetch_address <= early_address;
    end else begin
      fetch_address <= fetch_address + 10'd1;
    end
  end

  // Capture the word that decode does not take
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((!hold_valid & word_valid & !take) | rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= rom_word;
    hold_address <= word_address;
  end

  // Push and pop the return stack
  always_ff @(posedge clk) begin
    if (rst) begin
      depth <= '0;
    end else if (stack_fault) begin
      depth <= '0;
    end else if (take & is_call) begin
      depth <= depth + 3'd1;
    end else if (take & is_return) begin
      depth <= depth - 3'd1;
    end
  end

  // Clock the stack entries that move
  // Every entry but the bottom one moves on a call and on a return. The bottom entry moves only on
  // a call, because a return leaves it as it was.
  logic stack_clk;
  logic stack_bottom_clk;

  clock_gate u_stack_gate (
    .clk         (clk),
    .enable      ((take & (is_call | is_return) & !stack_fault) | rst),
    .test_enable (scan_en),
    .gated_clk   (stack_clk)
  );

  clock_gate u_stack_bottom_gate (
    .clk         (clk),
    .enable      ((take & is_call & !stack_fault) | rst),
    .test_enable (scan_en),
    .gated_clk   (stack_bottom_clk)
  );

  always_ff @(posedge stack_clk) begin
    if (rst) begin
      for (int i = 0; i < STACK_DEPTH - 1; i++) begin
        stack[i] <= '0;
      end
    end else if (is_call) begin
      stack[0] <= decode_address + 10'd1;
      for (int i = 1; i < STACK_DEPTH - 1; i++) begin
        stack[i] <= stack[i - 1];
      end
    end else begin
      for (int i = 0; i < STACK_DEPTH - 1; i++) begin
        stack[i] <= stack[i + 1];
      end
    end
  end

  always_ff @(posedge stack_bottom_clk) begin
    if (rst) begin
      stack[STACK_DEPTH - 1] <= '0;
    end else begin
      stack[STACK_DEPTH - 1] <= stack[STACK_DEPTH - 2];
    end
  end

endmodule
