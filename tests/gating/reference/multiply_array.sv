// Multiply array

module multiply_array #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [1:0]         mode,
  input  logic               realign,
  input  logic signed [31:0] u0,
  input  logic signed [31:0] v0,
  input  logic signed [31:0] u1,
  input  logic signed [31:0] v1,
  input  logic               item_valid,
  input  logic [63:0]        item_a,
  input  logic [63:0]        item_b,
  input  logic               item_first,
  input  logic               item_last,
  input  logic               item_top,
  input  logic               item_b_top,
  input  logic               item_column_first,
  input  logic               item_column_last,
  output logic               result_valid,
  output logic               result_row,
  output logic               result_last,
  output logic [63:0]        result_data,
  output logic [1:0]         result_high
);

  localparam logic [1:0] MODE_MUL = 2'd0;
  localparam logic [1:0] MODE_MAT = 2'd1;
  localparam int GROUPS = LANES / 2;
  localparam int USED = (GROUPS < 2) ? GROUPS : 2;
  localparam int WIDTH = 136;
  localparam int ROWS = 2 * LANES + 3;

  // Each lane adds a bias of 2^67 at its own weight, so every beat adds this
  // constant to take the biases back out. At most one group sits 32 bits up.
  localparam logic [WIDTH-1:0] GROUP_BIAS = (WIDTH'(1) << 67) + (WIDTH'(1) << 99);
  localparam logic [WIDTH-1:0] LOW_CORRECTION = WIDTH'(0) - WIDTH'(GROUPS) * GROUP_BIAS;
  localparam logic [WIDTH-1:0] HIGH_CORRECTION = LOW_CORRECTION - (GROUP_BIAS << 32) + GROUP_BIAS;

  // item stage, held for the beats after the first
  logic [1:0]  beat_count;
  logic [1:0]  beat;
  logic [1:0]  remaining;
  logic [63:0] a_q;
  logic [63:0] b_q;
  logic [31:0] b_previous;
  logic [63:0] b_aligned;
  logic        first_q;
  logic        last_q;
  logic        top_q;
  logic        b_top_q;
  logic        column_first_q;
  logic        column_last_q;

  always_comb begin
    if (mode == MODE_MAT) begin
      beat_count = (GROUPS == 1) ? 2'd3 : 2'd1;
    end else begin
      beat_count = (GROUPS == 1) ? 2'd1 : 2'd0;
    end
  end

  // realign b by 32 bits for an odd digit offset
  assign b_aligned = realign ? {item_b[31:0], item_first ? 32'd0 : b_previous} : item_b;

  always_ff @(posedge clk) begin
    if (item_valid) begin
      a_q <= item_a;
      b_q <= b_aligned;
      b_previous <= item_b[63:32];
      first_q <= item_first;
      last_q <= item_last;
      top_q <= item_top;
      b_top_q <= item_b_top;
      column_first_q <= item_column_first;
      column_last_q <= item_column_last;
    end
  end

  // the beat that loads the lane operands next
  logic        next_valid;
  logic [1:0]  next_beat;
  logic        next_final;
  logic [63:0] next_a;
  logic [63:0] next_b;
  logic        next_first;
  logic        next_last;
  logic        next_top;
  logic        next_b_top;
  logic        next_column_first;
  logic        next_column_last;

  assign next_valid = item_valid || (remaining != 2'd0);
  assign next_beat = item_valid ? 2'd0 : beat + 2'd1;
  assign next_final = (next_beat == beat_count);
  assign next_a = item_valid ? item_a : a_q;
  assign next_b = item_valid ? b_aligned : b_q;
  assign next_first = item_valid ? item_first : first_q;
  assign next_last = item_valid ? item_last : last_q;
  assign next_top = item_valid ? item_top : top_q;
  assign next_b_top = item_valid ? item_b_top : b_top_q;
  assign next_column_first = item_valid ? item_column_first : column_first_q;
  assign next_column_last = item_valid ? item_column_last : column_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 2'd0;
      beat <= 2'd0;
    end else if (item_valid) begin
      remaining <= beat_count;
      beat <= 2'd0;
    end else if (remaining != 2'd0) begin
      remaining <= remaining - 2'd1;
      beat <= beat + 2'd1;
    end
  end

  // jobs of the next beat
  logic [63:0] job_multiplicand [GROUPS];
  logic [32:0] job_multiplier [GROUPS];
  logic        job_high [GROUPS];
  logic        beat_row;
  logic        beat_column_first;
  logic        beat_column_last;

  for (genvar group = 0; group < GROUPS; group++) begin : g_job
    logic [2:0] job;
    assign job = 3'(next_beat) * 3'(USED) + 3'(group);
    always_comb begin
      job_multiplicand[group] = '0;
      job_multiplier[group] = '0;
      job_high[group] = 1'b0;
      if (group < USED) begin
        if (mode == MODE_MUL) begin
          job_multiplicand[group] = next_a;
          if (job[0]) begin
            job_multiplier[group] = {next_b_top & next_b[63], next_b[63:32]};
            job_high[group] = 1'b1;
          end else begin
            job_multiplier[group] = {1'b0, next_b[31:0]};
          end
        end else begin
          job_multiplicand[group] = job[0] ? next_b : next_a;
          case (job[1:0])
            2'd0: job_multiplier[group] = {u0[31], u0};
            2'd1: job_multiplier[group] = {v0[31], v0};
            2'd2: job_multiplier[group] = {u1[31], u1};
            default: job_multiplier[group] = {v1[31], v1};
          endcase
        end
      end
    end
  end

  always_comb begin
    if (mode == MODE_MUL) begin
      beat_row = 1'b0;
      beat_column_first = next_column_first && (next_beat == 2'd0);
      beat_column_last = next_column_last && next_final;
    end else if (mode == MODE_MAT && GROUPS == 1) begin
      beat_row = next_beat[1];
      beat_column_first = ~next_beat[0];
      beat_column_last = next_beat[0];
    end else if (mode == MODE_MAT) begin
      beat_row = next_beat[0];
      beat_column_first = 1'b1;
      beat_column_last = 1'b1;
    end else begin
      beat_row = 1'b0;
      beat_column_first = (next_beat == 2'd0);
      beat_column_last = next_final;
    end
  end

  // lane operands, multiplier already in Booth digits
  logic        operand_valid;
  logic [63:0] operand_x [GROUPS];
  logic        operand_signed;
  logic [16:0] digit_one [LANES];
  logic [16:0] digit_two [LANES];
  logic [16:0] digit_negative [LANES];
  logic        operand_high [GROUPS];
  logic        operand_first;
  logic        operand_last;
  logic        operand_row;
  logic        operand_op_first;
  logic        operand_op_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= next_valid;
    end
  end

  // Each lane keeps its own copy of the digits to halve their fan-out.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    logic [34:0] recoded;
    assign recoded = {job_multiplier[lane / 2][32], job_multiplier[lane / 2], 1'b0};
    always_ff @(posedge clk) begin
      if (next_valid) begin
        if (lane % 2 == 0) begin
          operand_x[lane / 2] <= job_multiplicand[lane / 2];
          operand_high[lane / 2] <= job_high[lane / 2];
        end
        for (int digit = 0; digit < 17; digit++) begin
          digit_one[lane][digit] <= recoded[2 * digit + 1] ^ recoded[2 * digit];
          digit_two[lane][digit] <= (recoded[2 * digit + 2] & ~recoded[2 * digit + 1] & ~recoded[2 * digit])
            | (~recoded[2 * digit + 2] & recoded[2 * digit + 1] & recoded[2 * digit]);
          digit_negative[lane][digit] <= recoded[2 * digit + 2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid) begin
      operand_signed <= next_top;
      operand_first <= beat_column_first;
      operand_last <= beat_column_last;
      operand_row <= beat_row;
      operand_op_first <= next_first;
      operand_op_last <= next_last && next_final;
    end
  end

  // lanes: partial products to carry-save
  logic [67:0] lane_sum [LANES];
  logic [67:0] lane_carry [LANES];
  logic [67:0] lane_sum_q [LANES];
  logic [67:0] lane_carry_q [LANES];
  logic        high_q [GROUPS];
  logic        beat_valid_q;
  logic        beat_first_q;
  logic        beat_last_q;
  logic        beat_row_q;
  logic        beat_op_first_q;
  logic        beat_op_last_q;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    multiply_lane u_low (
      .multiplicand   ({1'b0, operand_x[group][31:0]}),
      .digit_one      (digit_one[2 * group]),
      .digit_two      (digit_two[2 * group]),
      .digit_negative (digit_negative[2 * group]),
      .sum            (lane_sum[2 * group]),
      .carry          (lane_carry[2 * group])
    );
    multiply_lane u_high (
      .multiplicand   ({operand_signed & operand_x[group][63], operand_x[group][63:32]}),
      .digit_one      (digit_one[2 * group + 1]),
      .digit_two      (digit_two[2 * group + 1]),
      .digit_negative (digit_negative[2 * group + 1]),
      .sum            (lane_sum[2 * group + 1]),
      .carry          (lane_carry[2 * group + 1])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      lane_sum_q <= lane_sum;
      lane_carry_q <= lane_carry;
      high_q <= operand_high;
      beat_first_q <= operand_first;
      beat_last_q <= operand_last;
      beat_row_q <= operand_row;
      beat_op_first_q <= operand_op_first;
      beat_op_last_q <= operand_op_last;
    end
  end

  // column accumulator
  logic [WIDTH-1:0] accumulate_rows [ROWS];
  logic [WIDTH-1:0] accumulate_sum;
  logic [WIDTH-1:0] accumulate_carry;
  logic [WIDTH-1:0] column_sum;
  logic [WIDTH-1:0] column_carry;
  logic             any_high;

  always_comb begin
    any_high = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      any_high = any_high | high_q[group];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_place
    logic [WIDTH-1:0] sum_wide;
    logic [WIDTH-1:0] carry_wide;
    assign sum_wide = WIDTH'(lane_sum_q[lane]) << (32 * (lane % 2));
    assign carry_wide = WIDTH'(lane_carry_q[lane]) << (32 * (lane % 2));
    assign accumulate_rows[2 * lane] = high_q[lane / 2] ? (sum_wide << 32) : sum_wide;
    assign accumulate_rows[2 * lane + 1] = high_q[lane / 2] ? (carry_wide << 32) : carry_wide;
  end
  assign accumulate_rows[2 * LANES] = beat_first_q ? '0 : column_sum;
  assign accumulate_rows[2 * LANES + 1] = beat_first_q ? '0 : column_carry;
  assign accumulate_rows[2 * LANES + 2] = any_high ? HIGH_CORRECTION : LOW_CORRECTION;

  multiply_csa_tree #(
    .COUNT (ROWS),
    .WIDTH (WIDTH)
  ) u_accumulate (
    .rows  (accumulate_rows),
    .sum   (accumulate_sum),
    .carry (accumulate_carry)
  );

  logic             retire_valid;
  logic [WIDTH-1:0] retire_sum;
  logic [WIDTH-1:0] retire_carry;
  logic             retire_row;
  logic             retire_first;
  logic             retire_last;

  always_ff @(posedge clk) begin
    if (beat_valid_q) begin
      column_sum <= accumulate_sum;
      column_carry <= accumulate_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= beat_valid_q && beat_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid_q && beat_last_q) begin
      retire_sum <= accumulate_sum;
      retire_carry <= accumulate_carry;
      retire_row <= beat_row_q;
      retire_first <= beat_op_first_q;
      retire_last <= beat_op_last_q;
    end
  end

  // carry-propagate add on the retired limb
  // The high part is added twice, with and without the carry of the low
  // limb, to keep the loop through the carried high part short.
  logic [71:0]      high0;
  logic [71:0]      high1;
  logic [71:0]      high_in;
  logic [WIDTH-1:0] retire_rows [3];
  logic [WIDTH-1:0] resolve_sum;
  logic [WIDTH-1:0] resolve_carry;
  logic [63:0]      limb;
  logic             limb_carry;
  logic [71:0]      upper_plain;
  logic [71:0]      upper_carried;
  logic [71:0]      upper;

  always_comb begin
    if (retire_first) begin
      high_in = '0;
    end else if (retire_row) begin
      high_in = high1;
    end else begin
      high_in = high0;
    end
  end

  assign retire_rows[0] = retire_sum;
  assign retire_rows[1] = retire_carry;
  assign retire_rows[2] = {{(WIDTH - 72){high_in[71]}}, high_in};

  multiply_csa_tree #(
    .COUNT (3),
    .WIDTH (WIDTH)
  ) u_resolve (
    .rows  (retire_rows),
    .sum   (resolve_sum),
    .carry (resolve_carry)
  );

  limb_prefix_adder #(
    .WIDTH (64)
  ) u_low_adder (
    .a         (resolve_sum[63:0]),
    .b         (resolve_carry[63:0]),
    .carry_in  (1'b0),
    .sum       (limb),
    .carry_out (limb_carry)
  );

  limb_prefix_adder #(
    .WIDTH (72)
  ) u_plain_adder (
    .a         (resolve_sum[WIDTH-1:64]),
    .b         (resolve_carry[WIDTH-1:64]),
    .carry_in  (1'b0),
    .sum       (upper_plain),
    .carry_out ()
  );

  limb_prefix_adder #(
    .WIDTH (72)
  ) u_carried_adder (
    .a         (resolve_sum[WIDTH-1:64]),
    .b         (resolve_carry[WIDTH-1:64]),
    .carry_in  (1'b1),
    .sum       (upper_carried),
    .carry_out ()
  );

  assign upper = limb_carry ? upper_carried : upper_plain;

  // The retired limb goes to the ALU's write stage straight from the adder.
  assign result_valid = retire_valid;
  assign result_row = retire_row;
  assign result_last = retire_last;
  assign result_data = limb;

  // high part for the MATL window
  assign result_high = upper[1:0];

  always_ff @(posedge clk) begin
    if (retire_valid) begin
      if (retire_row) begin
        high1 <= upper;
      end else begin
        high0 <= upper;
      end
    end
  end

endmodule
