// Lehmer unit stand-in for the datapath testbench

module lehmer_standin (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [1:0]         mode,
  input  logic [63:0]        a_hi,
  input  logic [63:0]        a_lo,
  input  logic [63:0]        b_hi,
  input  logic [63:0]        b_lo,
  input  logic [63:0]        l_hi,
  input  logic [63:0]        l_lo,
  input  logic               low_present,
  output logic               busy,
  output logic               done,
  output logic signed [31:0] u0,
  output logic signed [31:0] v0,
  output logic signed [31:0] u1,
  output logic signed [31:0] v1,
  output logic [6:0]         qcount,
  output logic               noq,
  output logic               certain,
  output logic               zero
);

  logic [383:0] captured;
  logic [1:0]   captured_mode;
  logic         captured_low;
  logic [5:0]   remaining;
  int           starts;

  // take the operands at start, answer after a few cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      remaining <= '0;
      starts <= 0;
    end else begin
      done <= 1'b0;
      if (start) begin
        captured <= {a_hi, a_lo, b_hi, b_lo, l_hi, l_lo};
        captured_mode <= mode;
        captured_low <= low_present;
        busy <= 1'b1;
        remaining <= 6'(a_hi[5:0] ^ b_lo[5:0]) | 6'd1;
        starts <= starts + 1;
      end else if (busy) begin
        if (remaining == 6'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
        remaining <= remaining - 6'd1;
      end
    end
  end

  assign u0 = captured[31:0];
  assign v0 = captured[95:64];
  assign u1 = captured[159:128];
  assign v1 = captured[223:192];
  assign qcount = captured[6:0];
  assign noq = captured_low;
  assign certain = captured_mode[0];
  assign zero = captured_mode[1];

endmodule
