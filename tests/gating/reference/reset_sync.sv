// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic [STAGES-1:0] stage;

  // Sample the raw pin in plain flops, so that both edges of the internal
  // reset follow clk. The stages stay out of scan.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], ~reset_n_in};
  end

  assign reset_out = stage[STAGES-1];

endmodule
