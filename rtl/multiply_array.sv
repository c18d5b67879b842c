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
  output logic [63:0]        result_data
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

  // item stage
  logic        item_active;
  logic [1:0]  beat;
  logic [1:0]  beat_count;
  logic        beat_final;
  logic [63:0] a_q;
  logic [63:0] b_q;
  logic [63:0] b_previous;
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
  assign beat_final = (beat == beat_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      item_active <= 1'b0;
      beat <= 2'd0;
    end else if (item_valid) begin
      item_active <= 1'b1;
      beat <= 2'd0;
    end else if (item_active && beat_final) begin
      item_active <= 1'b0;
    end else if (item_active) begin
      beat <= beat + 2'd1;
    end
  end

  // realign b by 32 bits for an odd digit offset
  always_ff @(posedge clk) begin
    if (item_valid) begin
      a_q <= item_a;
      if (realign) begin
        b_q <= {item_b[31:0], item_first ? 32'd0 : b_previous[63:32]};
      end else begin
        b_q <= item_b;
      end
      b_previous <= item_b;
      first_q <= item_first;
      last_q <= item_last;
      top_q <= item_top;
      b_top_q <= item_b_top;
      column_first_q <= item_column_first;
      column_last_q <= item_column_last;
    end
  end

  // jobs of this beat
  logic [32:0] job_multiplier [GROUPS];
  logic [63:0] job_multiplicand [GROUPS];
  logic        job_high [GROUPS];
  logic        beat_row;
  logic        beat_column_first;
  logic        beat_column_last;

  for (genvar group = 0; group < GROUPS; group++) begin : g_job
    logic [2:0] job;
    assign job = 3'(beat) * 3'(USED) + 3'(group);
    always_comb begin
      job_multiplicand[group] = '0;
      job_multiplier[group] = '0;
      job_high[group] = 1'b0;
      if (group < USED) begin
        if (mode == MODE_MUL) begin
          job_multiplicand[group] = a_q;
          if (job[0]) begin
            job_multiplier[group] = {b_top_q & b_q[63], b_q[63:32]};
            job_high[group] = 1'b1;
          end else begin
            job_multiplier[group] = {1'b0, b_q[31:0]};
          end
        end else begin
          job_multiplicand[group] = job[0] ? b_q : a_q;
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
      beat_column_first = column_first_q && (beat == 2'd0);
      beat_column_last = column_last_q && beat_final;
    end else if (mode == MODE_MAT && GROUPS == 1) begin
      beat_row = beat[1];
      beat_column_first = ~beat[0];
      beat_column_last = beat[0];
    end else if (mode == MODE_MAT) begin
      beat_row = beat[0];
      beat_column_first = 1'b1;
      beat_column_last = 1'b1;
    end else begin
      beat_row = 1'b0;
      beat_column_first = (beat == 2'd0);
      beat_column_last = beat_final;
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
      .multiplicand ({1'b0, job_multiplicand[group][31:0]}),
      .multiplier   (job_multiplier[group]),
      .sum          (lane_sum[2 * group]),
      .carry        (lane_carry[2 * group])
    );
    multiply_lane u_high (
      .multiplicand ({top_q & job_multiplicand[group][63], job_multiplicand[group][63:32]}),
      .multiplier   (job_multiplier[group]),
      .sum          (lane_sum[2 * group + 1]),
      .carry        (lane_carry[2 * group + 1])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= item_active;
    end
  end

  always_ff @(posedge clk) begin
    if (item_active) begin
      lane_sum_q <= lane_sum;
      lane_carry_q <= lane_carry;
      high_q <= job_high;
      beat_first_q <= beat_column_first;
      beat_last_q <= beat_column_last;
      beat_row_q <= beat_row;
      beat_op_first_q <= first_q;
      beat_op_last_q <= last_q && beat_final;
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
  logic [71:0]      high0;
  logic [71:0]      high1;
  logic [71:0]      high_in;
  logic [WIDTH-1:0] retire_rows [3];
  logic [WIDTH-1:0] resolve_sum;
  logic [WIDTH-1:0] resolve_carry;
  logic [WIDTH-1:0] total;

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
    .WIDTH (WIDTH)
  ) u_adder (
    .a         (resolve_sum),
    .b         (resolve_carry),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_valid) begin
      result_data <= total[63:0];
      result_row <= retire_row;
      result_last <= retire_last;
      if (retire_row) begin
        high1 <= total[WIDTH-1:64];
      end else begin
        high0 <= total[WIDTH-1:64];
      end
    end
  end

endmodule
