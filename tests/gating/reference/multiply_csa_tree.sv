// Carry-save adder tree

module multiply_csa_tree #(
  parameter int COUNT = 3,
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] rows [COUNT],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // rows left after a level of full adders
  function automatic int reduce(input int count);
    return (count / 3) * 2 + (count % 3);
  endfunction

  function automatic int rows_after(input int count, input int levels);
    int result;
    result = count;
    for (int level = 0; level < levels; level++) begin
      result = reduce(result);
    end
    return result;
  endfunction

  function automatic int level_count(input int count);
    int result;
    int remaining;
    result = 0;
    remaining = count;
    for (int level = 0; level < 64; level++) begin
      if (remaining > 2) begin
        remaining = reduce(remaining);
        result++;
      end
    end
    return result;
  endfunction

  localparam int LEVELS = level_count(COUNT);

  // Give every level its own rows, so no signal feeds itself through one
  // array and the simulator can order the tree without iterating.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(COUNT, level);
    logic [WIDTH-1:0] row [ROWS];

    // take the partial products
    if (level == 0) begin : g_input
      for (genvar index = 0; index < COUNT; index++) begin : g_row
        assign row[index] = rows[index];
      end
    end else begin : g_compress
      localparam int INPUTS = rows_after(COUNT, level - 1);
      localparam int GROUPS = INPUTS / 3;

      // compress three rows to two
      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-1:0] majority;
        assign x = g_level[level - 1].row[3 * group];
        assign y = g_level[level - 1].row[3 * group + 1];
        assign z = g_level[level - 1].row[3 * group + 2];
        assign row[2 * group] = x ^ y ^ z;
        assign majority = (x & y) | (x & z) | (y & z);
        assign row[2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
      end

      // pass the remaining rows down
      for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : g_pass
        assign row[2 * GROUPS + rest] = g_level[level - 1].row[3 * GROUPS + rest];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
