// Division step

module division_step
  import engine_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // operation accepted by the stream control
  input  logic        accept,
  input  stream_op_t  incoming,

  // beats after the first
  output logic        beat_request,
  output logic [2:0]  beat_kind,
  output logic        beat_a_valid,
  output logic [1:0]  beat_a_kind,
  output logic [4:0]  beat_a_slot,
  output logic [4:0]  beat_a_limb,
  output logic        beat_b_valid,
  output logic [1:0]  beat_b_kind,
  output logic [4:0]  beat_b_slot,
  output logic [4:0]  beat_b_limb,
  input  logic        beat_load,

  // read data with the kind of its beat
  input  logic [2:0]  data_kind,
  input  logic [63:0] data_a,
  input  logic [63:0] data_b,

  // array items and results
  output logic        item_valid,
  output logic [63:0] item_a,
  output logic [63:0] item_b,
  output logic        item_first,
  output logic        item_last,
  input  logic        product_valid,
  input  logic [63:0] product_data,

  // result limbs
  output logic        write_valid,
  output logic        write_dest,
  output logic [4:0]  write_limb,
  output logic [63:0] write_data,

  // completion
  output logic        finished,
  output slot_meta_t  meta0,
  output slot_meta_t  meta1,
  output logic        cmp_lt,
  output logic        cmp_eq,
  output logic        overflow
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_ZERO = 2'd2;

  // kinds of beats, carried down the tag pipeline
  localparam logic [2:0] BEAT_NONE = 3'd0;
  localparam logic [2:0] BEAT_TOP = 3'd1;
  localparam logic [2:0] BEAT_QUOTIENT = 3'd2;
  localparam logic [2:0] BEAT_MAIN = 3'd3;
  localparam logic [2:0] BEAT_CARRY = 3'd4;
  localparam logic [2:0] BEAT_RESCAN = 3'd5;

  // The array retires an item LATENCY cycles after it is presented, one cycle later at two lanes.
  localparam int LATENCY = (LANES == 2) ? 4 : 3;
  localparam int GAP = (LANES == 2) ? 2 : 1;
  localparam int PREFETCH = 4;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_FETCH,
    PHASE_SKIP,
    PHASE_RUN,
    PHASE_CARRY,
    PHASE_RESCAN,
    PHASE_DONE
  } phase_t;

  phase_t phase;
  logic   reciprocal_op;

  // reciprocal unit
  logic        reciprocal_start;
  logic        reciprocal_busy;
  logic        reciprocal_done;
  logic [63:0] mu;
  logic [11:0] kd;
  logic [63:0] dtop;
  logic [11:0] fetch_bits;

  reciprocal_unit u_reciprocal (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .start   (reciprocal_start),
    .dtop    (dtop),
    .kd      (fetch_bits),
    .busy    (reciprocal_busy),
    .done    (reciprocal_done),
    .mu      (mu),
    .kd_out  (kd)
  );

  // leading word of the fetched value
  // Limbs t and t - 1 hold bit bits - 1 in the upper limb, so one funnel of 1 to 64 places
  // gives the 64 leading bits, and N1 is that word shifted down by one.
  logic [6:0]   leading_shift;
  logic [127:0] leading_window;
  logic [63:0]  leading_word;
  logic [5:0]   leading_position;
  logic         top_arrives;

  assign leading_position = fetch_bits[5:0] - 6'd1;
  assign leading_shift = {1'b0, leading_position} + 7'd1;
  assign leading_window = {data_a, data_b} >> leading_shift;
  assign leading_word = leading_window[63:0];
  assign top_arrives = (data_kind == BEAT_TOP);

  // keep the leading word, which RCP holds until the unit is free and DIVSTEP until mu is ready
  logic        held_valid;
  logic [63:0] top_word;
  logic        top_word_clk;

  clock_gate u_top_word_gate (
    .clk         (clk),
    .enable      (top_arrives | rst),
    .test_enable (scan_en),
    .gated_clk   (top_word_clk)
  );

  always_ff @(posedge top_word_clk) begin
    top_word <= leading_word;
  end

  assign reciprocal_start = reciprocal_op && !reciprocal_busy && (held_valid || top_arrives);
  assign dtop = held_valid ? top_word : leading_word;

  always_ff @(posedge clk) begin
    if (rst || reciprocal_start) begin
      held_valid <= 1'b0;
    end else if (reciprocal_op && top_arrives) begin
      held_valid <= 1'b1;
    end
  end

  // operation registers
  logic [11:0] incoming_top;

  assign incoming_top = incoming.meta_a.bits - 12'd1;

  logic [4:0]  numerator_slot;
  logic [4:0]  denominator_slot;
  logic [4:0]  quotient_slot;
  logic [5:0]  denominator_length;
  logic [5:0]  quotient_length;
  logic [11:0] quotient_old_bits;
  logic [5:0]  numerator_top;
  slot_meta_t  numerator_meta;
  slot_meta_t  quotient_meta;
  logic        operation_clk;

  clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    fetch_bits <= incoming.meta_a.bits;
    numerator_slot <= incoming.src_a;
    denominator_slot <= incoming.src_b;
    quotient_slot <= incoming.src_l;
    denominator_length <= incoming.meta_b.len;
    quotient_length <= incoming.meta_l.len;
    quotient_old_bits <= incoming.meta_l.bits;
    numerator_top <= incoming_top[11:6];
    numerator_meta <= incoming.meta_a;
    quotient_meta <= incoming.meta_l;
  end

  // plan the digit once the reciprocal is ready
  // With excess = kn - kd, the digit sits at s = max(0, excess - 61), and
  // q = floor(N1·mu / 2^(126 + kd + s - kn)) takes bits 64 up of the product shifted right by
  // 62 - excess, or by 1 when s > 0.
  logic               plan_now;
  logic [11:0]        plan_bits;
  logic signed [12:0] excess;
  logic               skip;
  logic [11:0]        digit_shift;
  logic [5:0]         digit_low;
  logic [5:0]         digit_bits;
  logic [5:0]         product_shift;
  logic [5:0]         main_beats;

  assign plan_now = !reciprocal_busy && ((accept && incoming.opcode == OP_DIVSTEP)
    || (phase == PHASE_FETCH && !reciprocal_op));
  assign plan_bits = accept ? incoming.meta_a.bits : fetch_bits;
  assign excess = $signed({1'b0, plan_bits}) - $signed({1'b0, kd});

  logic plan_clk;

  clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (plan_now | rst),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    skip <= excess < 0;
    if (excess > 13'sd61) begin
      digit_shift <= 12'(excess - 13'sd61);
      product_shift <= 6'd1;
    end else begin
      digit_shift <= '0;
      product_shift <= 6'(13'sd62 - excess);
    end
  end

  assign digit_low = digit_shift[11:6];
  assign digit_bits = digit_shift[5:0];
  assign main_beats = numerator_top + 6'd1 - digit_low;

  // beat counters
  logic [5:0] beats_issued;
  logic [5:0] carry_last;
  logic [5:0] carry_index;
  logic [5:0] rescan_index;
  logic       main_open;
  logic       quotient_beats;
  logic       main_beats_left;

  assign quotient_beats = beats_issued < 6'(PREFETCH);
  assign main_beats_left = beats_issued < 6'(PREFETCH) + main_beats;

  // beat requests
  logic [5:0] quotient_index;
  logic [5:0] main_index;

  assign quotient_index = digit_low + beats_issued;
  assign main_index = beats_issued - 6'(PREFETCH);

  always_comb begin
    beat_request = 1'b0;
    beat_kind = BEAT_NONE;
    beat_a_valid = 1'b0;
    beat_a_kind = KIND_ZERO;
    beat_a_slot = quotient_slot;
    beat_a_limb = '0;
    beat_b_valid = 1'b0;
    beat_b_kind = KIND_ZERO;
    beat_b_slot = numerator_slot;
    beat_b_limb = '0;
    if (phase == PHASE_RUN && quotient_beats) begin
      beat_request = 1'b1;
      beat_kind = BEAT_QUOTIENT;
      beat_a_valid = 1'b1;
      beat_a_kind = (quotient_index < quotient_length) ? KIND_READ : KIND_ZERO;
      beat_a_limb = quotient_index[4:0];
    end else if (phase == PHASE_RUN && main_beats_left) begin
      beat_request = main_open;
      beat_kind = BEAT_MAIN;
      beat_a_valid = 1'b1;
      beat_a_slot = denominator_slot;
      beat_a_kind = (main_index < denominator_length) ? KIND_READ : KIND_ZERO;
      beat_a_limb = main_index[4:0];
      beat_b_valid = 1'b1;
      beat_b_kind = KIND_READ;
      beat_b_limb = 5'(digit_low + main_index);
    end else if (phase == PHASE_CARRY && carry_index <= carry_last) begin
      beat_request = 1'b1;
      beat_kind = BEAT_CARRY;
      beat_a_valid = 1'b1;
      beat_a_kind = (carry_index < quotient_length) ? KIND_READ : KIND_ZERO;
      beat_a_limb = carry_index[4:0];
    end else if (phase == PHASE_RESCAN && rescan_index < digit_low) begin
      beat_request = 1'b1;
      beat_kind = BEAT_RESCAN;
      beat_a_valid = 1'b1;
      beat_a_slot = numerator_slot;
      beat_a_kind = KIND_READ;
      beat_a_limb = rescan_index[4:0];
    end
  end

  // estimate items: N1 times mu, then a zero item that retires the upper limb
  logic        numerator_word_valid;
  logic        estimate_now;
  logic        estimate_sent;
  logic        flush_now;
  logic        flush_sent;
  logic [1:0]  flush_wait;
  logic        ready;

  assign ready = (phase == PHASE_RUN);
  assign estimate_now = ready && !estimate_sent && (numerator_word_valid || top_arrives);
  assign flush_now = estimate_sent && !flush_sent && (flush_wait == 2'd0);

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      numerator_word_valid <= 1'b0;
      estimate_sent <= 1'b0;
      flush_sent <= 1'b0;
      flush_wait <= '0;
    end else begin
      if (top_arrives && !reciprocal_op) begin
        numerator_word_valid <= 1'b1;
      end
      if (estimate_now) begin
        estimate_sent <= 1'b1;
        flush_wait <= 2'(GAP - 1);
      end else if (flush_wait != 2'd0) begin
        flush_wait <= flush_wait - 2'd1;
      end
      if (flush_now) begin
        flush_sent <= 1'b1;
      end
    end
  end

  // The first product limb reaches the subtraction when the digit is known. At two lanes the
  // array retires a cycle later, so the reads open a cycle after the zero item.
  if (LANES == 2) begin : g_open_late
    assign main_open = flush_sent;
  end else begin : g_open
    assign main_open = flush_sent || flush_now;
  end

  // items
  logic main_arrives;
  logic main_first;

  assign main_arrives = (data_kind == BEAT_MAIN);
  assign item_valid = estimate_now || flush_now || main_arrives;
  assign item_first = estimate_now || (main_arrives && main_first);
  assign item_last = flush_now;

  logic [63:0] digit;

  always_comb begin
    item_a = data_a;
    item_b = digit;
    if (estimate_now) begin
      item_a = numerator_word_valid ? {1'b0, top_word[63:1]} : {1'b0, leading_word[63:1]};
      item_b = mu;
    end else if (flush_now) begin
      item_a = '0;
      item_b = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      main_first <= 1'b1;
    end else if (main_arrives) begin
      main_first <= 1'b0;
    end
  end

  // digit from the upper product limb
  logic [1:0]  products_seen;
  logic        digit_valid;
  logic [63:0] upper_shifted;

  assign upper_shifted = product_data >> product_shift;

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      products_seen <= '0;
      digit_valid <= 1'b0;
    end else if (product_valid && products_seen != 2'd2) begin
      products_seen <= products_seen + 2'd1;
      digit_valid <= (products_seen == 2'd1);
    end
  end

  logic digit_clk;

  clock_gate u_digit_gate (
    .clk         (clk),
    .enable      ((product_valid & (products_seen == 2'd1)) | rst),
    .test_enable (scan_en),
    .gated_clk   (digit_clk)
  );

  always_ff @(posedge digit_clk) begin
    digit <= upper_shifted;
  end

  // quotient limbs read ahead
  // Packed arrays: each entry loads on a gated clock of its own, and an unpacked array
  // reads as a memory with one clock per entry, which Yosys cannot map to flops.
  logic [0:PREFETCH-1][63:0] quotient_limb;
  logic [2:0]  quotient_count;

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      quotient_count <= '0;
    end else if (data_kind == BEAT_QUOTIENT) begin
      quotient_count <= quotient_count + 3'd1;
    end
  end

  // Give each limb read ahead its own gate, open in the cycle that the limb arrives.
  for (genvar entry = 0; entry < PREFETCH; entry++) begin : g_quotient_entry
    logic entry_clk;

    clock_gate u_quotient_gate (
      .clk         (clk),
      .enable      (((data_kind == BEAT_QUOTIENT) & (quotient_count[1:0] == 2'(entry))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      quotient_limb[entry] <= data_a;
    end
  end

  // numerator limbs wait for their products
  logic [63:0] numerator_delay [LATENCY + 1];

  always_ff @(posedge clk) begin
    numerator_delay[0] <= data_b;
    for (int stage = 1; stage <= LATENCY; stage++) begin
      numerator_delay[stage] <= numerator_delay[stage - 1];
    end
  end

  // register each product limb with the one below it
  logic        product_ready;
  logic        product_first;
  logic [63:0] product_current;
  logic [63:0] product_previous;
  logic        main_product;

  assign main_product = product_valid && products_seen == 2'd2;

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      product_ready <= 1'b0;
      product_first <= 1'b1;
    end else begin
      product_ready <= main_product;
      if (product_ready) begin
        product_first <= 1'b0;
      end
    end
  end

  logic product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (main_product | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_current <= product_data;
    product_previous <= (product_first && !product_ready) ? '0 : product_current;
  end

  // subtract q·DEN·2^(s mod 64) from the numerator limbs
  logic [127:0] product_window;
  logic [63:0]  product_aligned;
  logic [63:0]  difference;
  logic         difference_carry;
  logic         borrow_carry;

  assign product_window = {product_current, product_previous} >> (7'd64 - 7'(digit_bits));
  assign product_aligned = product_window[63:0];

  limb_prefix_adder #(
    .WIDTH (64)
  ) u_subtract (
    .a         (numerator_delay[LATENCY]),
    .b         (~product_aligned),
    .carry_in  (product_first ? 1'b1 : borrow_carry),
    .sum       (difference),
    .carry_out (difference_carry)
  );

  always_ff @(posedge clk) begin
    if (product_ready) begin
      borrow_carry <= difference_carry;
    end
  end

  // add q·2^(s mod 64) to the quotient limbs read ahead
  logic [127:0] digit_aligned;
  logic [2:0]   quotient_step;
  logic         quotient_adding;
  logic [63:0]  quotient_addend;
  logic [63:0]  quotient_sum;
  logic         quotient_sum_carry;
  logic         quotient_carry;

  assign digit_aligned = {64'd0, digit} << digit_bits;
  assign quotient_adding = digit_valid && quotient_count == 3'(PREFETCH) && quotient_step != 3'(PREFETCH)
    && phase == PHASE_RUN;

  always_comb begin
    case (quotient_step[1:0])
      2'd0: quotient_addend = digit_aligned[63:0];
      2'd1: quotient_addend = digit_aligned[127:64];
      default: quotient_addend = '0;
    endcase
    if (phase == PHASE_CARRY) begin
      quotient_addend = '0;
    end
  end

  limb_prefix_adder #(
    .WIDTH (64)
  ) u_quotient_add (
    .a         ((phase == PHASE_CARRY) ? data_a : quotient_limb[quotient_step[1:0]]),
    .b         (quotient_addend),
    .carry_in  ((quotient_step == 3'd0) ? 1'b0 : quotient_carry),
    .sum       (quotient_sum),
    .carry_out (quotient_sum_carry)
  );

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      quotient_step <= '0;
    end else if (quotient_adding) begin
      quotient_step <= quotient_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (quotient_adding || (phase == PHASE_CARRY && data_kind == BEAT_CARRY)) begin
      quotient_carry <= quotient_sum_carry;
    end
  end

  // Limbs of the quotient between its old length and the digit may hold stale data, so free write
  // cycles fill them with zeros.
  logic [5:0] fill_index;
  logic       fill_now;
  logic       fill_finished;

  assign fill_finished = fill_index >= digit_low;
  assign fill_now = phase == PHASE_RUN && !fill_finished && !product_ready && !quotient_adding;

  always_ff @(posedge clk) begin
    if (accept) begin
      fill_index <= incoming.meta_l.len;
    end else if (fill_now) begin
      fill_index <= fill_index + 6'd1;
    end
  end

  // result limbs, straight to the write buffer
  logic        next_valid;
  logic        next_store;
  logic        next_dest;
  logic [5:0]  next_limb;
  logic [63:0] next_data;
  logic [5:0]  subtract_limb;
  logic [5:0]  main_done_count;
  logic [5:0]  quotient_limb_index;
  logic [5:0]  carry_arrival;
  logic [5:0]  rescan_arrival;

  assign subtract_limb = digit_low + main_done_count;
  assign quotient_limb_index = digit_low + 6'(quotient_step);
  assign next_valid = product_ready || quotient_adding || data_kind == BEAT_CARRY
    || data_kind == BEAT_RESCAN || fill_now;

  always_comb begin
    next_store = 1'b1;
    next_dest = 1'b1;
    next_limb = fill_index;
    next_data = '0;
    if (product_ready) begin
      next_dest = 1'b0;
      next_limb = subtract_limb;
      next_data = difference;
    end else if (quotient_adding) begin
      next_limb = quotient_limb_index;
      next_data = quotient_sum;
    end else if (data_kind == BEAT_CARRY) begin
      next_limb = carry_arrival;
      next_data = quotient_sum;
    end else if (data_kind == BEAT_RESCAN) begin
      next_store = 1'b0;
      next_dest = 1'b0;
      next_limb = rescan_arrival;
      next_data = data_a;
    end
  end

  assign write_valid = next_valid && next_store && !next_limb[5];
  assign write_dest = next_dest;
  assign write_limb = next_limb[4:0];
  assign write_data = next_data;

  // bit length of each destination, a cycle behind the writes and forwarded from there
  // Every value here is non-negative, so its state follows from the bit length alone.
  logic        result_valid;
  logic        result_dest;
  logic [5:0]  result_limb;
  logic [63:0] result_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= next_valid;
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (next_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_dest <= next_dest;
    result_limb <= next_limb;
    result_data <= next_data;
  end

  logic [6:0]  limb_bits;
  logic [11:0] limb_length;
  logic        numerator_seen;
  logic        quotient_seen;

  limb_bit_length u_bits (
    .value  (result_data),
    .length (limb_bits)
  );

  assign limb_length = {result_limb, 6'd0} + 12'(limb_bits);
  assign numerator_seen = result_valid && !result_dest && result_data != '0;
  assign quotient_seen = result_valid && result_dest && result_data != '0 && !result_limb[5];

  logic        numerator_found_q;
  logic [11:0] numerator_bits_q;
  logic        quotient_found_q;
  logic [11:0] quotient_bits_q;
  logic        overflow_q;
  logic        numerator_found;
  logic [11:0] numerator_bits;
  logic        quotient_found;
  logic [11:0] quotient_bits;

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      numerator_found_q <= 1'b0;
    end else if (numerator_seen) begin
      numerator_found_q <= 1'b1;
    end
  end

  // Gate the numerator length on the registered result flags alone and keep the zero test of
  // result_data in the data path, because the full load condition arrives too late for a gate.
  logic numerator_bits_clk;

  clock_gate u_numerator_bits_gate (
    .clk         (clk),
    .enable      ((accept | (result_valid & !result_dest)) | rst),
    .test_enable (scan_en),
    .gated_clk   (numerator_bits_clk)
  );

  always_ff @(posedge numerator_bits_clk) begin
    if (rst || accept) begin
      numerator_bits_q <= '0;
    end else if (numerator_seen) begin
      numerator_bits_q <= limb_length;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      quotient_found_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      if (quotient_seen) begin
        quotient_found_q <= 1'b1;
      end
      if (result_valid && result_dest && result_data != '0 && result_limb[5]) begin
        overflow_q <= 1'b1;
      end
    end
  end

  logic quotient_bits_clk;

  clock_gate u_quotient_bits_gate (
    .clk         (clk),
    .enable      ((accept | quotient_seen) | rst),
    .test_enable (scan_en),
    .gated_clk   (quotient_bits_clk)
  );

  always_ff @(posedge quotient_bits_clk) begin
    if (rst || accept) begin
      quotient_bits_q <= '0;
    end else begin
      quotient_bits_q <= limb_length;
    end
  end

  assign numerator_found = numerator_found_q || numerator_seen;
  assign numerator_bits = numerator_seen ? limb_length : numerator_bits_q;
  assign quotient_found = quotient_found_q || quotient_seen;
  assign quotient_bits = quotient_seen ? limb_length : quotient_bits_q;
  assign overflow = overflow_q || (result_valid && result_dest && result_data != '0 && result_limb[5]);

  // the old top limb of the quotient lies above the limbs read ahead
  logic quotient_above;

  assign quotient_above = quotient_old_bits > {digit_low + 6'(PREFETCH), 6'd0};

  // passes after the main one
  // A carry out of the last limb read ahead, or a top bit set there, runs the carry on through
  // the limbs up to the old length. A remainder that is zero from limb floor(s/64) up has its
  // length below the limbs written, so those are read again.
  logic       main_finished;
  logic       quotient_finished;
  logic       carry_needed;
  logic       carry_complete;
  logic       rescan_needed;
  logic       rescan_complete;
  logic       top_seen;

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      main_done_count <= '0;
    end else if (product_ready) begin
      main_done_count <= main_done_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      carry_needed <= 1'b0;
    end else if (quotient_adding && quotient_step == 3'(PREFETCH - 1)) begin
      carry_needed <= quotient_sum_carry || (quotient_sum[63] && !quotient_above);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      top_seen <= 1'b0;
    end else if (top_arrives) begin
      top_seen <= 1'b1;
    end
  end

  assign main_finished = (main_done_count == main_beats) && fill_finished && !next_valid;
  assign quotient_finished = (quotient_step == 3'(PREFETCH)) && !next_valid;
  assign carry_complete = (carry_arrival > carry_last) && !next_valid;
  assign rescan_needed = !numerator_found && digit_low != '0;
  assign rescan_complete = (rescan_arrival == digit_low) && !next_valid;

  // completion, one cycle ahead of the phase
  logic complete;

  always_comb begin
    case (phase)
      PHASE_FETCH: complete = reciprocal_op && reciprocal_start;
      PHASE_SKIP: complete = top_seen;
      PHASE_RUN: complete = main_finished && quotient_finished && !carry_needed && !rescan_needed;
      PHASE_CARRY: complete = carry_complete && !rescan_needed;
      PHASE_RESCAN: complete = rescan_complete;
      PHASE_DONE: complete = 1'b1;
      default: complete = 1'b0;
    endcase
  end

  assign finished = complete;

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      reciprocal_op <= 1'b0;
    end else if (accept) begin
      reciprocal_op <= incoming.opcode == OP_RCP;
      if (incoming.opcode == OP_DIVSTEP && plan_now) begin
        phase <= (excess < 0) ? PHASE_SKIP : PHASE_RUN;
      end else if (incoming.opcode == OP_DIVSTEP || incoming.opcode == OP_RCP) begin
        phase <= PHASE_FETCH;
      end else begin
        phase <= PHASE_IDLE;
      end
    end else if (complete) begin
      phase <= PHASE_DONE;
    end else begin
      case (phase)
        PHASE_FETCH: begin
          if (plan_now) begin
            phase <= (excess < 0) ? PHASE_SKIP : PHASE_RUN;
          end
        end
        PHASE_RUN: begin
          if (main_finished && quotient_finished) begin
            phase <= carry_needed ? PHASE_CARRY : PHASE_RESCAN;
          end
        end
        PHASE_CARRY: begin
          if (carry_complete) begin
            phase <= PHASE_RESCAN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // carry pass and rescan counters
  always_ff @(posedge clk) begin
    if (phase == PHASE_RUN) begin
      carry_index <= digit_low + 6'(PREFETCH);
      carry_arrival <= digit_low + 6'(PREFETCH);
      carry_last <= (digit_low + 6'(PREFETCH) > quotient_length) ? digit_low + 6'(PREFETCH) : quotient_length;
      rescan_index <= '0;
      rescan_arrival <= '0;
    end else begin
      if (phase == PHASE_CARRY && beat_load) begin
        carry_index <= carry_index + 6'd1;
      end
      if (data_kind == BEAT_CARRY) begin
        carry_arrival <= carry_arrival + 6'd1;
      end
      if (phase == PHASE_RESCAN && beat_load) begin
        rescan_index <= rescan_index + 6'd1;
      end
      if (data_kind == BEAT_RESCAN) begin
        rescan_arrival <= rescan_arrival + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      beats_issued <= '0;
    end else if (phase == PHASE_RUN && beat_load) begin
      beats_issued <= beats_issued + 6'd1;
    end
  end

  // state of both destinations
  // The quotient keeps its state when its old top limb lies above the limbs rewritten.
  logic        quotient_kept;
  logic [11:0] numerator_result_bits;
  logic [11:0] quotient_result_bits;
  logic [11:0] final_bits;

  assign quotient_kept = !carry_needed && quotient_above;
  assign numerator_result_bits = numerator_found ? numerator_bits : '0;
  assign quotient_result_bits = quotient_found ? quotient_bits : '0;

  function automatic slot_meta_t positive_meta(input logic [11:0] bits);
    slot_meta_t meta;
    meta.len = bits[11:6] + 6'd1;
    meta.sign = 1'b0;
    meta.zero = (bits == '0);
    meta.bits = bits;
    return meta;
  endfunction

  always_comb begin
    if (skip) begin
      meta0 = numerator_meta;
      meta1 = quotient_meta;
      final_bits = numerator_meta.bits;
    end else begin
      meta0 = positive_meta(numerator_result_bits);
      meta1 = quotient_kept ? quotient_meta : positive_meta(quotient_result_bits);
      final_bits = numerator_result_bits;
    end
  end

  // flags as CMPI of bits(NUM) - kd against 1
  logic signed [12:0] final_excess;

  assign final_excess = $signed({1'b0, final_bits}) - $signed({1'b0, kd});
  assign cmp_lt = final_excess < 13'sd1;
  assign cmp_eq = final_excess == 13'sd1;

endmodule
