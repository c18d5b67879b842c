// Lehmer unit

module lehmer_unit (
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
  input  logic               approximate = 1'b0,
  input  logic               refuse = 1'b0,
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

  localparam logic [1:0] MODE_BOUND = 2'd1;
  localparam logic [1:0] MODE_SINGLE = 2'd2;
  localparam logic [7:0] TRIAL_LIMIT = 8'd255;

  // control
  logic loading;
  logic running;
  logic accept;
  logic fire;
  logic reject;

  // captured operands
  logic [1:0]   mode_q;
  logic [127:0] a_q;
  logic [127:0] b_q;
  logic [127:0] l_q;
  logic         low_present_q;
  logic         approximate_q;
  logic         refuse_q;

  // loop state
  logic [63:0] r0;
  logic [63:0] r1;
  logic [63:0] d;
  logic [5:0]  z1;
  logic [5:0]  j;
  logic [32:0] cu0;
  logic [32:0] cv0;
  logic [32:0] cu1;
  logic [32:0] cv1;
  logic [31:0] tu;
  logic [31:0] tv;
  logic [6:0]  count;
  logic        first;
  logic [7:0]  trials;
  logic        exact;
  logic [63:0] bound;

  // capture the operands at start
  assign accept = start & ~busy;

  always_ff @(posedge clk) begin
    if (accept) begin
      mode_q <= mode;
      a_q <= {a_hi, a_lo};
      b_q <= {b_hi, b_lo};
      l_q <= {l_hi, l_lo};
      low_present_q <= low_present;
      approximate_q <= approximate;
      refuse_q <= refuse;
    end
  end

  // sequence the round
  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      running <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      loading <= accept;
      running <= loading | (running & ~fire);
      busy <= accept | loading | (running & ~fire);
      done <= running & fire;
    end
  end

  // form the windows at the alignment of A
  logic [6:0]   a_zeros;
  logic [7:0]   b_zeros;
  logic [127:0] a_wide;
  logic [127:0] b_wide;
  logic [127:0] l_wide;
  logic [127:0] b_norm;
  logic [6:0]   b_shift;
  logic [63:0]  b_mask;
  logic         load_exact;

  lehmer_lzc #(.WIDTH(64)) u_a_zeros (
    .value(a_q[127:64]),
    .count(a_zeros)
  );

  lehmer_lzc #(.WIDTH(128)) u_b_zeros (
    .value(b_q),
    .count(b_zeros)
  );

  assign a_wide = a_q << a_zeros[5:0];
  assign b_wide = b_q << a_zeros[5:0];
  assign l_wide = l_q << a_zeros[5:0];
  assign load_exact = ~low_present_q & (a_wide[63:0] == 64'd0) & (b_wide[63:0] == 64'd0);

  // Normalize B in one shift and clear the bits that lie below the window.
  assign b_norm = b_q << b_zeros[6:0];
  assign b_shift = b_zeros[6:0] - {1'b0, a_zeros[5:0]};
  assign b_mask = {64{1'b1}} << b_shift[5:0];

  // trial subtraction
  logic [64:0] difference;
  logic        take;
  logic        last;
  logic [63:0] rest;
  logic [32:0] sum_u;
  logic [32:0] sum_v;
  logic [32:0] rest_u;
  logic [32:0] rest_v;

  assign difference = {1'b0, r0} - {1'b0, d};
  assign take = ~difference[64];
  assign last = (j == 6'd0);
  assign rest = take ? difference[63:0] : r0;
  assign sum_u = cu0 + {1'b0, tu};
  assign sum_v = cv0 + {1'b0, tv};
  assign rest_u = take ? sum_u : cu0;
  assign rest_v = take ? sum_v : cv0;

  // align a kept dividend as the new divisor
  logic [6:0]  keep_zeros;
  logic [5:0]  keep_shift;
  logic [63:0] keep_aligned;
  logic [31:0] keep_tu;
  logic [31:0] keep_tv;

  lehmer_lzc #(.WIDTH(64)) u_keep_zeros (
    .value(r0),
    .count(keep_zeros)
  );

  assign keep_shift = keep_zeros[5:0] - z1;
  assign keep_aligned = r0 << keep_shift;
  assign keep_tu = 32'(cu0 << keep_shift);
  assign keep_tv = 32'(cv0 << keep_shift);

  // align the difference as the new divisor
  logic [5:0]  lza_zeros;
  logic [63:0] lza_leading;
  logic        one_more;
  logic        below_target;
  logic [5:0]  take_shift;
  logic        take_step;
  logic [5:0]  take_zeros;
  logic [63:0] take_aligned;
  logic [31:0] take_tu;
  logic [31:0] take_tv;

  lehmer_lza u_lza (
    .minuend(r0),
    .subtrahend(d),
    .zeros(lza_zeros),
    .leading(lza_leading)
  );

  // The anticipated count can be one short. The difference bit at the
  // predicted position tells, and the last shifter stage adds the missing place.
  assign one_more = ~|(difference[63:0] & lza_leading);
  assign below_target = ({1'b0, lza_zeros} + 7'd1 == {1'b0, z1});
  assign take_shift = below_target ? 6'd0 : lza_zeros - z1;
  assign take_step = one_more & ~below_target;
  assign take_zeros = lza_zeros + {5'd0, one_more};
  assign take_aligned = (difference[63:0] << take_shift) << take_step;
  assign take_tu = 32'((sum_u << take_shift) << take_step);
  assign take_tv = 32'((sum_v << take_shift) << take_step);

  // termination tests on the registered state
  logic        overflow;
  logic [32:0] neg1;
  logic [32:0] pos0;
  logic [32:0] pos1;
  logic        jebelean_fail;
  logic [6:0]  u1_zeros;
  logic [6:0]  v1_zeros;
  logic        wide;
  logic        below;
  logic        stop;
  logic        limit;

  assign overflow = |{cu0[32:31], cv0[32:31], cu1[32:31], cv1[32:31]};
  assign neg1 = count[0] ? cv1 : cu1;
  assign pos0 = count[0] ? cu0 : cv0;
  assign pos1 = count[0] ? cu1 : cv1;
  // Approximate windows tighten each test by one unit, taken as a carry-in of its adder.
  assign jebelean_fail = ~exact & (count != 7'd0)
                         & (({1'b0, r1} < 65'(neg1) + 65'(approximate_q))
                            | ({2'b00, r0} < {2'b00, r1} + 66'(pos0) + 66'(pos1) + 66'(approximate_q)));

  // A divisor row that does not fit 32 bits once aligned makes the quotient overflow.
  lehmer_lzc #(.WIDTH(64)) u_u1_zeros (
    .value({cu1, 31'd1}),
    .count(u1_zeros)
  );

  lehmer_lzc #(.WIDTH(64)) u_v1_zeros (
    .value({cv1, 31'd1}),
    .count(v1_zeros)
  );

  assign wide = ((cu1 != 33'd0) & ({1'b0, j} >= u1_zeros)) | ((cv1 != 33'd0) & ({1'b0, j} >= v1_zeros));
  assign below = (mode_q == MODE_BOUND)
                 & ({2'b00, r0} <= {2'b00, bound} + (exact ? 66'd0 : 66'(pos0)) + 66'(approximate_q));
  assign limit = (trials == TRIAL_LIMIT);
  assign stop = (r1 == 64'd0) | wide | below | ((mode_q == MODE_SINGLE) & (count == 7'd1)) | limit;
  // A refused window rejects the first quotient, so the round ends with the identity.
  assign reject = overflow | refuse_q | (first ? jebelean_fail : limit);
  assign fire = reject | (first & stop);

  // loop registers
  always_ff @(posedge clk) begin
    if (loading) begin
      r0 <= a_wide[127:64];
      r1 <= b_wide[127:64];
      d <= b_norm[127:64] & b_mask;
      z1 <= b_shift[5:0];
      j <= b_shift[5:0];
      cu0 <= 33'd1;
      cv0 <= 33'd0;
      cu1 <= 33'd0;
      cv1 <= 33'd1;
      tu <= 32'd0;
      tv <= 32'd1 << b_shift[5:0];
      count <= 7'd0;
      first <= 1'b1;
      trials <= 8'd0;
      exact <= load_exact;
      bound <= l_wide[127:64];
    end else if (running & last) begin
      r0 <= r1;
      r1 <= rest;
      d <= take ? take_aligned : keep_aligned;
      z1 <= take ? take_zeros : keep_zeros[5:0];
      j <= take ? take_shift + {5'd0, take_step} : keep_shift;
      cu0 <= cu1;
      cv0 <= cv1;
      cu1 <= rest_u;
      cv1 <= rest_v;
      tu <= take ? take_tu : keep_tu;
      tv <= take ? take_tv : keep_tv;
      count <= count + 7'd1;
      first <= 1'b1;
      trials <= trials + 8'd1;
    end else if (running) begin
      r0 <= rest;
      d <= d >> 1;
      j <= j - 6'd1;
      cu0 <= rest_u;
      cv0 <= rest_v;
      tu <= tu >> 1;
      tv <= tv >> 1;
      first <= 1'b0;
      trials <= trials + 8'd1;
    end
  end

  // shadow copy of the last accepted state, which is also the result
  logic        odd;
  logic [31:0] mag_u0;
  logic [31:0] mag_v0;
  logic [31:0] mag_u1;
  logic [31:0] mag_v1;
  logic        save;

  assign odd = count[0];
  assign mag_u0 = cu0[31:0];
  assign mag_v0 = cv0[31:0];
  assign mag_u1 = cu1[31:0];
  assign mag_v1 = cv1[31:0];
  assign save = running & first & ~reject;

  always_ff @(posedge clk) begin
    if (loading) begin
      u0 <= 32'sd1;
      v0 <= 32'sd0;
      u1 <= 32'sd0;
      v1 <= 32'sd1;
    end else if (save) begin
      u0 <= odd ? -mag_u0 : mag_u0;
      v0 <= odd ? mag_v0 : -mag_v0;
      u1 <= odd ? mag_u1 : -mag_u1;
      v1 <= odd ? -mag_v1 : mag_v1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      qcount <= 7'd0;
      noq <= 1'b1;
      certain <= 1'b0;
      zero <= 1'b0;
    end else if (loading) begin
      qcount <= 7'd0;
      noq <= 1'b1;
      certain <= 1'b0;
      zero <= 1'b0;
    end else if (save) begin
      qcount <= count;
      noq <= (count == 7'd0);
      certain <= (mode_q == MODE_SINGLE) & (count == 7'd1);
      zero <= exact & (r1 == 64'd0);
    end
  end

endmodule
