// Reciprocal unit

module reciprocal_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [63:0] dtop,
  input  logic [11:0] kd,
  output logic        busy,
  output logic        done,
  output logic [63:0] mu,
  output logic [11:0] kd_out
);

  // control
  logic       accept;
  logic       last;
  logic [5:0] remaining;

  // division state
  logic [63:0] divisor;
  logic [11:0] kd_q;
  logic [63:0] remainder;
  logic [62:0] quotient;

  assign accept = start & ~busy;
  assign last = (remaining == 6'd0);

  // sequence the division
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= accept | (busy & ~last);
      done <= busy & last;
    end
  end

  // trial subtraction
  logic [63:0] shifted;
  logic [64:0] difference;
  logic        take;

  // Adding the complement subtracts dtop + 1 with no carry-in, so the divisor needs no 65-bit register.
  // A remainder with its top bit set doubles past 2^64 and always takes.
  assign shifted = {remainder[62:0], 1'b0};
  assign difference = {1'b0, shifted} + {1'b1, ~divisor};
  assign take = remainder[63] | ~difference[64];

  // The top quotient bit is always 1, so the start loads the remainder after it, 2^64 - 1 - dtop.
  always_ff @(posedge clk) begin
    if (accept) begin
      divisor <= dtop;
      kd_q <= kd;
      remainder <= ~dtop;
      quotient <= 63'd1;
      remaining <= 6'd62;
    end else if (busy) begin
      remainder <= take ? difference[63:0] : shifted;
      quotient <= {quotient[61:0], take};
      remaining <= remaining - 6'd1;
    end
  end

  // Hold the result until the next division ends, so a new start leaves mu and kd_out in use.
  always_ff @(posedge clk) begin
    if (rst) begin
      mu <= 64'd0;
      kd_out <= 12'd0;
    end else if (busy & last) begin
      mu <= {quotient, take};
      kd_out <= kd_q;
    end
  end

endmodule
