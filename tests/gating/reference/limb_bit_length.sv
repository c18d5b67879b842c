// Limb bit length

module limb_bit_length (
  input  logic [63:0] value,
  output logic [6:0]  length
);

  // Keep found flags and positions in one signal per level, so no signal
  // feeds itself through one array and the simulator needs no iteration.
  for (genvar level = 0; level <= 6; level++) begin : g_level
    localparam int NODES = 64 >> level;
    logic [NODES-1:0] found;
    logic [5:0]       position [NODES];

    // start from the bits
    if (level == 0) begin : g_leaf
      assign found = value;
      for (genvar leaf = 0; leaf < 64; leaf++) begin : g_bit
        assign position[leaf] = 6'd0;
      end
    end else begin : g_merge

      // merge pairs, upper half first
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic upper;
        assign upper = g_level[level - 1].found[2 * node + 1];
        assign found[node] = upper | g_level[level - 1].found[2 * node];
        assign position[node] = upper
          ? (g_level[level - 1].position[2 * node + 1] | 6'(1 << (level - 1)))
          : g_level[level - 1].position[2 * node];
      end
    end
  end

  assign length = g_level[6].found[0] ? {1'b0, g_level[6].position[0]} + 7'd1 : 7'd0;

endmodule
