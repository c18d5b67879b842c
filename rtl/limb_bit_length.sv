// Limb bit length

module limb_bit_length (
  input  logic [63:0] value,
  output logic [6:0]  length
);

  // found flags and positions, one node a block
  logic [63:0] found [0:6];
  logic [5:0]  position [0:6][0:63];

  for (genvar leaf = 0; leaf < 64; leaf++) begin : g_leaf
    assign found[0][leaf] = value[leaf];
    assign position[0][leaf] = 6'd0;
  end

  // merge pairs, upper half first
  for (genvar level = 0; level < 6; level++) begin : g_level
    localparam int NODES = 64 >> (level + 1);
    for (genvar node = 0; node < NODES; node++) begin : g_node
      assign found[level + 1][node] = found[level][2 * node + 1] | found[level][2 * node];
      assign position[level + 1][node] = found[level][2 * node + 1]
        ? (position[level][2 * node + 1] | 6'(1 << level))
        : position[level][2 * node];
    end
    for (genvar unused = NODES; unused < 64; unused++) begin : g_unused
      assign found[level + 1][unused] = 1'b0;
      assign position[level + 1][unused] = 6'd0;
    end
  end

  assign length = found[6][0] ? {1'b0, position[6][0]} + 7'd1 : 7'd0;

endmodule
