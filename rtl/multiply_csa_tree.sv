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

  logic [WIDTH-1:0] stage [0:LEVELS][COUNT];

  for (genvar row = 0; row < COUNT; row++) begin : g_input
    assign stage[0][row] = rows[row];
  end

  // compress three rows to two at each level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_after(COUNT, level);
    localparam int GROUPS = INPUTS / 3;
    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] majority;
      assign x = stage[level][3 * group];
      assign y = stage[level][3 * group + 1];
      assign z = stage[level][3 * group + 2];
      assign stage[level + 1][2 * group] = x ^ y ^ z;
      assign majority = (x & y) | (x & z) | (y & z);
      assign stage[level + 1][2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
    end
    for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : g_pass
      assign stage[level + 1][2 * GROUPS + rest] = stage[level][3 * GROUPS + rest];
    end
    for (genvar unused = 2 * GROUPS + INPUTS % 3; unused < COUNT; unused++) begin : g_unused
      assign stage[level + 1][unused] = '0;
    end
  end

  assign sum = stage[LEVELS][0];
  assign carry = stage[LEVELS][1];

endmodule
