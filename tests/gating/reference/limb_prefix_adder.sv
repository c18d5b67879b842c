// Limb prefix adder

module limb_prefix_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] group_generate [0:LEVELS];
  logic [WIDTH-1:0] group_propagate [0:LEVELS];

  // fold the carry into bit 0
  assign propagate = a ^ b;
  assign generate_bit = (a & b) | {{(WIDTH - 1){1'b0}}, propagate[0] & carry_in};
  assign group_generate[0] = generate_bit;
  assign group_propagate[0] = propagate;

  // Sklansky prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      localparam int SOURCE = ((bit_index >> level) << level) - 1;
      if (((bit_index >> level) & 1) == 1) begin : g_merge
        assign group_generate[level + 1][bit_index] = group_generate[level][bit_index]
          | (group_propagate[level][bit_index] & group_generate[level][SOURCE]);
        assign group_propagate[level + 1][bit_index] = group_propagate[level][bit_index]
          & group_propagate[level][SOURCE];
      end else begin : g_pass
        assign group_generate[level + 1][bit_index] = group_generate[level][bit_index];
        assign group_propagate[level + 1][bit_index] = group_propagate[level][bit_index];
      end
    end
  end

  // form the sum
  assign sum = propagate ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};
  assign carry_out = group_generate[LEVELS][WIDTH-1];

endmodule
