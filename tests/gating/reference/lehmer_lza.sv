// Lehmer leading-zero anticipator

module lehmer_lza (
  input  logic [63:0] minuend,
  input  logic [63:0] subtrahend,
  output logic [5:0]  zeros,
  output logic [63:0] leading
);

  logic [64:0] equal;
  logic [64:0] smaller;
  logic [63:0] greater;
  logic [63:0] indicator;
  logic [63:0] smear;
  logic [6:0]  count;

  // classify each bit pair, with equal zeros above the top and below the bottom
  assign equal = {1'b1, ~(minuend ^ subtrahend)};
  assign greater = minuend & ~subtrahend;
  assign smaller = {~minuend & subtrahend, 1'b0};

  // Valid when minuend > subtrahend. The leading one of the indicator is at the
  // leading one of the difference or one place above it.
  for (genvar i = 0; i < 64; i++) begin : g_indicator
    assign indicator[i] = (equal[i+1] & greater[i] & ~smaller[i]) | (~equal[i+1] & smaller[i+1] & ~smaller[i]);
  end

  // find the leading one
  lehmer_lzc #(.WIDTH(64)) u_count (
    .value(indicator),
    .count(count)
  );

  assign zeros = count[5:0];

  // mark the predicted position one-hot
  always_comb begin
    smear = indicator;
    for (int step = 1; step < 64; step = step * 2) begin
      smear = smear | (smear >> step);
    end
  end

  assign leading = smear & ~(smear >> 1);

endmodule
