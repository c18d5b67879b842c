// Result length tracker

module limb_length_tracker (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clear,
  input  logic                   valid,
  input  logic [63:0]            data,
  output engine_pkg::slot_meta_t meta,
  output logic                   overflow,
  output logic                   result_sign,
  output logic                   result_zero
);

  logic [5:0] count;
  logic       beyond;
  logic       msb_previous;
  logic       redundant;
  logic [5:0] length;
  logic [5:0] top_bits;
  logic       sign;
  logic       low_zero;
  logic [6:0] data_bits;

  assign beyond = count[5];

  // A limb that only repeats the sign of the limb below does not count.
  assign redundant = (count != 6'd0) && (data == {64{msb_previous}});

  limb_bit_length u_bits (
    .value  (data ^ {64{data[63]}}),
    .length (data_bits)
  );

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= 6'd0;
      overflow <= 1'b0;
      result_zero <= 1'b1;
    end else if (valid) begin
      if (!beyond) begin
        count <= count + 6'd1;
      end
      if (beyond && !redundant) begin
        overflow <= 1'b1;
      end
      result_zero <= result_zero && (data == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      msb_previous <= data[63];
      result_sign <= data[63];
      if (!beyond && !redundant) begin
        length <= count + 6'd1;
        top_bits <= data_bits[5:0];
        sign <= data[63];
      end
      if (count == 6'd0) begin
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

endmodule
