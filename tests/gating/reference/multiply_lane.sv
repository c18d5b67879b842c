// Booth multiplier lane

module multiply_lane (
  input  logic [32:0] multiplicand,
  input  logic [16:0] digit_one,
  input  logic [16:0] digit_two,
  input  logic [16:0] digit_negative,
  output logic [67:0] sum,
  output logic [67:0] carry
);

  // Every row is kept non-negative: the sign bit of each partial product is
  // inverted and the constant row takes back 2^33 per row. The constant also
  // adds 2^67, so sum + carry = multiplicand * multiplier + 2^67 exactly, and
  // the array removes that bias in its accumulator.
  localparam logic [67:0] BIAS_ROW = 68'h5_5555_5556_0000_0000;
  localparam int DIGITS = 17;
  localparam int ROWS = DIGITS + 2;

  logic [33:0] single;
  logic [33:0] double;
  logic [67:0] rows [ROWS];
  logic [67:0] negate_row;

  assign single = {multiplicand[32], multiplicand};
  assign double = {multiplicand, 1'b0};

  // select the partial products from the radix-4 Booth digits
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [33:0] magnitude;
    logic [33:0] product;
    assign magnitude = ({34{digit_one[digit]}} & single) | ({34{digit_two[digit]}} & double);
    assign product = magnitude ^ {34{digit_negative[digit]}};
    assign rows[digit] = 68'({~product[33], product[32:0]}) << (2 * digit);
    assign negate_row[2 * digit] = digit_negative[digit];
    if (digit < DIGITS - 1) begin : g_gap
      assign negate_row[2 * digit + 1] = 1'b0;
    end
  end
  assign negate_row[67:33] = '0;

  assign rows[DIGITS] = negate_row;
  assign rows[DIGITS + 1] = BIAS_ROW;

  // reduce to carry-save
  multiply_csa_tree #(
    .COUNT (ROWS),
    .WIDTH (68)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
