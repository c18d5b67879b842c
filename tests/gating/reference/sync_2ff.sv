// Two-flop synchronizer

module sync_2ff (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic meta;

  // These two stages stay out of scan and carry no reset.
  always_ff @(posedge clk) begin
    meta <= data_in;
    data_out <= meta;
  end

endmodule
