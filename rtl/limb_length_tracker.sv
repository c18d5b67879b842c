// Result length tracker

module limb_length_tracker (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clear,
  input  logic                   valid,
  input  logic [63:0]            data,
  output logic [4:0]             index,
  output logic                   beyond,
  output engine_pkg::slot_meta_t meta,
  output logic                   overflow,
  output logic                   result_sign,
  output logic                   result_zero
);

  logic [5:0] count;
  logic       msb_previous;
  logic [5:0] length;
  logic [5:0] top_bits;
  logic       sign;
  logic       low_zero;
  logic       all_zero_q;
  logic       overflow_q;
  logic       redundant;
  logic [6:0] data_bits;

  // A clear in the cycle of the first limb starts the count from that limb.
  logic [5:0] count_now;
  logic       overflow_now;
  logic       all_zero_now;
  assign count_now = clear ? 6'd0 : count;
  assign overflow_now = clear ? 1'b0 : overflow_q;
  assign all_zero_now = clear ? 1'b1 : all_zero_q;

  assign index = count_now[4:0];
  assign beyond = count_now[5];

  // A limb that only repeats the sign of the limb below does not count.
  assign redundant = (count_now != 6'd0) && (data == {64{msb_previous}});

  limb_bit_length u_bits (
    .value  (data ^ {64{data[63]}}),
    .length (data_bits)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 6'd0;
      overflow_q <= 1'b0;
      all_zero_q <= 1'b1;
    end else if (valid) begin
      count <= beyond ? count_now : count_now + 6'd1;
      overflow_q <= overflow_now || (beyond && !redundant);
      all_zero_q <= all_zero_now && (data == '0);
    end else if (clear) begin
      count <= 6'd0;
      overflow_q <= 1'b0;
      all_zero_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      msb_previous <= data[63];
      result_sign <= data[63];
      if (!beyond && !redundant) begin
        length <= count_now + 6'd1;
        top_bits <= data_bits[5:0];
        sign <= data[63];
      end
      if (count_now == 6'd0) begin
        low_zero <= (data == '0);
      end
    end
  end

  // state of the stored 32 limbs
  always_comb begin
    meta.len = length;
    meta.sign = sign;
    meta.zero = (length == 6'd1) && low_zero;
    meta.bits = {1'b0, 5'(length - 6'd1), top_bits};
  end

  assign overflow = overflow_q;
  assign result_zero = all_zero_q;

endmodule
