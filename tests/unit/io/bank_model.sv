// Operand bank transfer port model

module bank_model (
  input  logic        clk,
  input  logic        xfer_valid,
  input  logic        xfer_write,
  input  logic [4:0]  xfer_slot,
  input  logic [4:0]  xfer_limb,
  input  logic [63:0] xfer_write_data,
  output logic [63:0] xfer_read_data,
  output logic        xfer_read_valid
);

  logic [63:0] memory [32][32];
  logic        read_pending [2];
  logic [63:0] read_word [2];
  int          writes;
  int          reads;

  initial begin
    writes = 0;
    reads = 0;
    read_pending[0] = 1'b0;
    read_pending[1] = 1'b0;
  end

  // Write at once, and return read data exactly two cycles after the request
  always @(posedge clk) begin
    if (xfer_valid & xfer_write) begin
      memory[xfer_slot][xfer_limb] <= xfer_write_data;
      writes <= writes + 1;
    end
    if (xfer_valid & !xfer_write) begin
      reads <= reads + 1;
    end
    read_pending[0] <= xfer_valid & !xfer_write;
    read_word[0] <= memory[xfer_slot][xfer_limb];
    read_pending[1] <= read_pending[0];
    read_word[1] <= read_word[0];
  end

  // Drive noise on the data between valid words
  logic [63:0] noise;

  always @(posedge clk) begin
    noise <= {$urandom(), $urandom()};
  end

  assign xfer_read_valid = read_pending[1];
  assign xfer_read_data = read_pending[1] ? read_word[1] : noise;

endmodule
