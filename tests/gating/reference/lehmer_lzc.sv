// Lehmer leading-zero counter

module lehmer_lzc #(
  parameter int WIDTH = 64,
  parameter int BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] value,
  output logic [BITS:0]    count
);

  // count is WIDTH when value is zero
  if (WIDTH == 2) begin : g_leaf
    assign count = {~value[1] & ~value[0], ~value[1] & value[0]};
  end else begin : g_tree
    logic [BITS-1:0] count_high;
    logic [BITS-1:0] count_low;

    lehmer_lzc #(.WIDTH(WIDTH / 2)) u_high (
      .value(value[WIDTH-1:WIDTH/2]),
      .count(count_high)
    );

    lehmer_lzc #(.WIDTH(WIDTH / 2)) u_low (
      .value(value[WIDTH/2-1:0]),
      .count(count_low)
    );

    // combine the halves
    always_comb begin
      if (!count_high[BITS-1]) begin
        count = {2'b00, count_high[BITS-2:0]};
      end else if (!count_low[BITS-1]) begin
        count = {2'b01, count_low[BITS-2:0]};
      end else begin
        count = {1'b1, {BITS{1'b0}}};
      end
    end
  end

endmodule
