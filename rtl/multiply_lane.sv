// Booth multiplier lane

module multiply_lane (
  input  logic [32:0] multiplicand,
  input  logic [32:0] multiplier,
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

  logic [34:0] recoded;
  logic [33:0] single;
  logic [33:0] double;
  logic [67:0] rows [ROWS];
  logic [67:0] negate_row;

  assign recoded = {multiplier[32], multiplier, 1'b0};
  assign single = {multiplicand[32], multiplicand};
  assign double = {multiplicand, 1'b0};

  // select the partial products
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]  window;
    logic        one;
    logic        two;
    logic        negative;
    logic [33:0] magnitude;
    logic [33:0] product;
    assign window = recoded[2 * digit +: 3];
    assign one = window[1] ^ window[0];
    assign two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    assign negative = window[2];
    assign magnitude = ({34{one}} & single) | ({34{two}} & double);
    assign product = magnitude ^ {34{negative}};
    assign rows[digit] = 68'({~product[33], product[32:0]}) << (2 * digit);
    assign negate_row[2 * digit] = negative;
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
