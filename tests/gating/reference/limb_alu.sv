// Limb ALU

module limb_alu (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clear,
  input  logic                   invert_a,
  input  logic                   invert_b,
  input  logic                   use_b,
  input  logic                   carry_init,
  input  logic                   absolute,
  input  logic                   shift_select,
  input  logic [6:0]             shift_amount,
  input  logic                   set_immediate,
  input  logic [15:0]            immediate,
  input  logic                   operand_valid,
  input  logic                   operand_sign,
  input  logic                   operand_first,
  input  logic                   operand_produce,
  input  logic                   operand_last,
  input  logic [63:0]            operand_a,
  input  logic [63:0]            operand_b,
  input  logic                   array_valid,
  input  logic                   array_row,
  input  logic                   array_last,
  input  logic [63:0]            array_data,
  output logic                   write_valid,
  output logic                   write_dest,
  output logic [4:0]             write_limb,
  output logic [63:0]            write_data,
  output logic                   finished,
  output engine_pkg::slot_meta_t meta0,
  output engine_pkg::slot_meta_t meta1,
  output logic                   overflow,
  output logic                   result_sign,
  output logic                   result_zero
);

  logic        carry_q;
  logic [63:0] previous_q;
  logic        negative_q;

  // select the adder inputs
  logic        flip_a;
  logic        carry_start;
  logic [63:0] source_a;
  logic [63:0] addend_a;
  logic [63:0] addend_b;
  logic        carry;
  logic [63:0] previous;
  logic [63:0] sum;
  logic        carry_out;
  logic [63:0] funnel;
  logic [63:0] value;

  assign flip_a = invert_a | (absolute & negative_q);
  assign carry_start = carry_init | (absolute & negative_q);
  assign source_a = set_immediate ? {{48{immediate[15]}}, immediate} : operand_a;
  assign addend_a = source_a ^ {64{flip_a}};
  assign addend_b = use_b ? (operand_b ^ {64{invert_b}}) : '0;
  assign carry = operand_first ? carry_start : carry_q;
  assign previous = operand_first ? '0 : previous_q;

  limb_prefix_adder #(
    .WIDTH (64)
  ) u_adder (
    .a         (addend_a),
    .b         (addend_b),
    .carry_in  (carry),
    .sum       (sum),
    .carry_out (carry_out)
  );

  // funnel shift of the current and previous limbs
  logic [127:0] window;
  assign window = {operand_a, previous} >> shift_amount;
  assign funnel = window[63:0];

  assign value = shift_select ? funnel : sum;

  always_ff @(posedge clk) begin
    if (operand_valid && operand_sign) begin
      negative_q <= operand_a[63];
    end
    if (operand_valid && !operand_sign) begin
      carry_q <= carry_out;
      previous_q <= operand_a;
    end
  end

  // merge with the array results
  logic        result_valid;
  logic        result_dest;
  logic        result_last;
  logic [63:0] result_data;

  always_comb begin
    if (array_valid) begin
      result_valid = 1'b1;
      result_dest = array_row;
      result_last = array_last;
      result_data = array_data;
    end else begin
      result_valid = operand_valid && !operand_sign && operand_produce;
      result_dest = 1'b0;
      result_last = operand_last;
      result_data = value;
    end
  end

  // limb index of each destination
  // A clear in the cycle of the first limb starts the count from that limb.
  logic [5:0] count [2];
  logic [5:0] count_now;
  logic       beyond_q;
  logic       result_valid_q;
  logic       result_last_q;

  assign count_now = clear ? 6'd0 : count[result_dest];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count[0] <= 6'd0;
      count[1] <= 6'd0;
    end
    if (result_valid && !count_now[5]) begin
      count[result_dest] <= count_now + 6'd1;
    end
  end

  // register the result for the write and the trackers
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      write_dest <= result_dest;
      write_limb <= count_now[4:0];
      write_data <= result_data;
      beyond_q <= count_now[5];
      result_last_q <= result_last;
    end
  end

  assign write_valid = result_valid_q && !beyond_q;
  assign finished = result_valid_q && result_last_q;

  // length and flags of each destination
  logic overflow0;
  logic overflow1;
  logic unused_sign;
  logic unused_zero;

  limb_length_tracker u_track0 (
    .clk         (clk),
    .rst         (rst),
    .clear       (clear),
    .valid       (result_valid_q && !write_dest),
    .data        (write_data),
    .meta        (meta0),
    .overflow    (overflow0),
    .result_sign (result_sign),
    .result_zero (result_zero)
  );

  limb_length_tracker u_track1 (
    .clk         (clk),
    .rst         (rst),
    .clear       (clear),
    .valid       (result_valid_q && write_dest),
    .data        (write_data),
    .meta        (meta1),
    .overflow    (overflow1),
    .result_sign (unused_sign),
    .result_zero (unused_zero)
  );

  assign overflow = overflow0 | overflow1;

endmodule
