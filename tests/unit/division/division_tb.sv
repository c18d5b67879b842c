// Division step testbench

module division_tb;
  import engine_pkg::*;

  parameter int LANES = 4;

  localparam int WIDE = 2304;
  localparam int TIMEOUT = 20000;

  typedef logic signed [WIDE-1:0] wide_t;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // behavioural clock gates, enable ORed with reset as in the top
  logic multiply_clock_enable;
  logic alu_clock_enable;
  logic lehmer_clock_enable;
  logic multiply_latch;
  logic alu_latch;
  logic lehmer_latch;
  logic multiply_clk;
  logic alu_clk;
  logic lehmer_clk;

  always @(clk or multiply_clock_enable or alu_clock_enable or lehmer_clock_enable or rst) begin
    if (!clk) begin
      multiply_latch = multiply_clock_enable | rst;
      alu_latch = alu_clock_enable | rst;
      lehmer_latch = lehmer_clock_enable | rst;
    end
  end

  assign multiply_clk = clk & multiply_latch;
  assign alu_clk = clk & alu_latch;
  assign lehmer_clk = clk & lehmer_latch;

  // sequencer side
  logic           op_valid;
  logic           op_ready;
  stream_op_t     op;
  logic           op_done;
  stream_result_t result;

  // transfer port
  logic        xfer_enable;
  logic        xfer_valid;
  logic        xfer_write;
  logic [4:0]  xfer_slot;
  logic [4:0]  xfer_limb;
  logic [63:0] xfer_write_data;
  logic [63:0] xfer_read_data;
  logic        xfer_read_valid;

  // stream control to the units
  logic               bank_read_a_valid;
  logic [1:0]         bank_read_a_kind;
  logic [4:0]         bank_read_a_slot;
  logic [4:0]         bank_read_a_limb;
  logic               bank_read_b_valid;
  logic [1:0]         bank_read_b_kind;
  logic [4:0]         bank_read_b_slot;
  logic [4:0]         bank_read_b_limb;
  logic               bank_read_stall;
  logic [63:0]        bank_read_a_data;
  logic [63:0]        bank_read_b_data;
  logic               bank_write_valid;
  logic [4:0]         bank_write_slot;
  logic [4:0]         bank_write_limb;
  logic [63:0]        bank_write_data;
  logic               bank_write_idle;
  logic               cofactor_valid;
  logic               cofactor_write;
  logic               cofactor_queue;
  logic [2:0]         cofactor_region;
  logic [4:0]         cofactor_limb;
  logic               cofactor_half;
  logic               cofactor_advance;
  logic [63:0]        cofactor_write_data;
  logic [63:0]        cofactor_read_data;
  logic               alu_clear;
  logic               alu_invert_a;
  logic               alu_invert_b;
  logic               alu_use_b;
  logic               alu_carry_init;
  logic               alu_absolute;
  logic               alu_shift_select;
  logic [6:0]         alu_shift_amount;
  logic               alu_set_immediate;
  logic [15:0]        alu_immediate;
  logic               alu_operand_valid;
  logic               alu_operand_sign;
  logic               alu_operand_first;
  logic               alu_operand_produce;
  logic               alu_operand_last;
  logic [63:0]        alu_operand_a;
  logic [63:0]        alu_operand_b;
  logic               alu_array_valid;
  logic               alu_array_row;
  logic               alu_array_last;
  logic [63:0]        alu_array_data;
  logic               alu_write_valid;
  logic               alu_write_dest;
  logic [4:0]         alu_write_limb;
  logic [63:0]        alu_write_data;
  logic               alu_finished;
  slot_meta_t         alu_meta0;
  slot_meta_t         alu_meta1;
  logic               alu_overflow;
  logic               alu_result_sign;
  logic               alu_result_zero;
  logic [1:0]         multiply_mode;
  logic               multiply_realign;
  logic signed [31:0] multiply_u0;
  logic signed [31:0] multiply_v0;
  logic signed [31:0] multiply_u1;
  logic signed [31:0] multiply_v1;
  logic               multiply_item_valid;
  logic [63:0]        multiply_item_a;
  logic [63:0]        multiply_item_b;
  logic               multiply_item_first;
  logic               multiply_item_last;
  logic               multiply_item_top;
  logic               multiply_item_b_top;
  logic               multiply_item_column_first;
  logic               multiply_item_column_last;
  logic               multiply_result_valid;
  logic               multiply_result_row;
  logic               multiply_result_last;
  logic [63:0]        multiply_result_data;
  logic               lehmer_start;
  logic [1:0]         lehmer_mode;
  logic [63:0]        lehmer_a_hi;
  logic [63:0]        lehmer_a_lo;
  logic [63:0]        lehmer_b_hi;
  logic [63:0]        lehmer_b_lo;
  logic [63:0]        lehmer_l_hi;
  logic [63:0]        lehmer_l_lo;
  logic               lehmer_low_present;
  logic               lehmer_busy;
  logic               lehmer_done;
  logic signed [31:0] lehmer_u0;
  logic signed [31:0] lehmer_v0;
  logic signed [31:0] lehmer_u1;
  logic signed [31:0] lehmer_v1;
  logic [6:0]         lehmer_qcount;
  logic               lehmer_noq;
  logic               lehmer_certain;
  logic               lehmer_zero;

  stream_control #(
    .LANES (LANES)
  ) u_stream (
    .clk                        (clk),
    .rst                        (rst),
    .scan_en                    (1'b0),
    .op_valid                   (op_valid),
    .op_ready                   (op_ready),
    .op                         (op),
    .op_done                    (op_done),
    .result                     (result),
    .multiply_clock_enable      (multiply_clock_enable),
    .alu_clock_enable           (alu_clock_enable),
    .lehmer_clock_enable        (lehmer_clock_enable),
    .bank_read_a_valid          (bank_read_a_valid),
    .bank_read_a_kind           (bank_read_a_kind),
    .bank_read_a_slot           (bank_read_a_slot),
    .bank_read_a_limb           (bank_read_a_limb),
    .bank_read_b_valid          (bank_read_b_valid),
    .bank_read_b_kind           (bank_read_b_kind),
    .bank_read_b_slot           (bank_read_b_slot),
    .bank_read_b_limb           (bank_read_b_limb),
    .bank_read_stall            (bank_read_stall),
    .bank_read_a_data           (bank_read_a_data),
    .bank_read_b_data           (bank_read_b_data),
    .bank_write_valid           (bank_write_valid),
    .bank_write_slot            (bank_write_slot),
    .bank_write_limb            (bank_write_limb),
    .bank_write_data            (bank_write_data),
    .bank_write_idle            (bank_write_idle),
    .cofactor_valid             (cofactor_valid),
    .cofactor_write             (cofactor_write),
    .cofactor_queue             (cofactor_queue),
    .cofactor_region            (cofactor_region),
    .cofactor_limb              (cofactor_limb),
    .cofactor_half              (cofactor_half),
    .cofactor_advance           (cofactor_advance),
    .cofactor_write_data        (cofactor_write_data),
    .cofactor_read_data         (cofactor_read_data),
    .alu_clear                  (alu_clear),
    .alu_invert_a               (alu_invert_a),
    .alu_invert_b               (alu_invert_b),
    .alu_use_b                  (alu_use_b),
    .alu_carry_init             (alu_carry_init),
    .alu_absolute               (alu_absolute),
    .alu_shift_select           (alu_shift_select),
    .alu_shift_amount           (alu_shift_amount),
    .alu_set_immediate          (alu_set_immediate),
    .alu_immediate              (alu_immediate),
    .alu_operand_valid          (alu_operand_valid),
    .alu_operand_sign           (alu_operand_sign),
    .alu_operand_first          (alu_operand_first),
    .alu_operand_produce        (alu_operand_produce),
    .alu_operand_last           (alu_operand_last),
    .alu_operand_a              (alu_operand_a),
    .alu_operand_b              (alu_operand_b),
    .alu_array_valid            (alu_array_valid),
    .alu_array_row              (alu_array_row),
    .alu_array_last             (alu_array_last),
    .alu_array_data             (alu_array_data),
    .alu_write_valid            (alu_write_valid),
    .alu_write_dest             (alu_write_dest),
    .alu_write_limb             (alu_write_limb),
    .alu_write_data             (alu_write_data),
    .alu_finished               (alu_finished),
    .alu_meta0                  (alu_meta0),
    .alu_meta1                  (alu_meta1),
    .alu_overflow               (alu_overflow),
    .alu_result_sign            (alu_result_sign),
    .alu_result_zero            (alu_result_zero),
    .multiply_mode              (multiply_mode),
    .multiply_realign           (multiply_realign),
    .multiply_u0                (multiply_u0),
    .multiply_v0                (multiply_v0),
    .multiply_u1                (multiply_u1),
    .multiply_v1                (multiply_v1),
    .multiply_item_valid        (multiply_item_valid),
    .multiply_item_a            (multiply_item_a),
    .multiply_item_b            (multiply_item_b),
    .multiply_item_first        (multiply_item_first),
    .multiply_item_last         (multiply_item_last),
    .multiply_item_top          (multiply_item_top),
    .multiply_item_b_top        (multiply_item_b_top),
    .multiply_item_column_first (multiply_item_column_first),
    .multiply_item_column_last  (multiply_item_column_last),
    .multiply_result_valid      (multiply_result_valid),
    .multiply_result_row        (multiply_result_row),
    .multiply_result_last       (multiply_result_last),
    .multiply_result_data       (multiply_result_data),
    .lehmer_start               (lehmer_start),
    .lehmer_mode                (lehmer_mode),
    .lehmer_a_hi                (lehmer_a_hi),
    .lehmer_a_lo                (lehmer_a_lo),
    .lehmer_b_hi                (lehmer_b_hi),
    .lehmer_b_lo                (lehmer_b_lo),
    .lehmer_l_hi                (lehmer_l_hi),
    .lehmer_l_lo                (lehmer_l_lo),
    .lehmer_low_present         (lehmer_low_present),
    .lehmer_done                (lehmer_done)
  );

  operand_banks u_banks (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .read_a_valid    (bank_read_a_valid),
    .read_a_kind     (bank_read_a_kind),
    .read_a_slot     (bank_read_a_slot),
    .read_a_limb     (bank_read_a_limb),
    .read_b_valid    (bank_read_b_valid),
    .read_b_kind     (bank_read_b_kind),
    .read_b_slot     (bank_read_b_slot),
    .read_b_limb     (bank_read_b_limb),
    .read_stall      (bank_read_stall),
    .read_a_data     (bank_read_a_data),
    .read_b_data     (bank_read_b_data),
    .write_valid     (bank_write_valid),
    .write_slot      (bank_write_slot),
    .write_limb      (bank_write_limb),
    .write_data      (bank_write_data),
    .write_idle      (bank_write_idle),
    .xfer_enable     (xfer_enable),
    .xfer_valid      (xfer_valid),
    .xfer_write      (xfer_write),
    .xfer_slot       (xfer_slot),
    .xfer_limb       (xfer_limb),
    .xfer_write_data (xfer_write_data),
    .xfer_read_data  (xfer_read_data),
    .xfer_read_valid (xfer_read_valid)
  );

  cofactor_store u_cofactor (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .access_valid   (cofactor_valid),
    .access_write   (cofactor_write),
    .access_queue   (cofactor_queue),
    .access_region  (cofactor_region),
    .access_limb    (cofactor_limb),
    .access_half    (cofactor_half),
    .access_advance (cofactor_advance),
    .write_data     (cofactor_write_data),
    .read_data      (cofactor_read_data)
  );

  multiply_array #(
    .LANES (LANES)
  ) u_multiply (
    .clk               (multiply_clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .mode              (multiply_mode),
    .realign           (multiply_realign),
    .u0                (multiply_u0),
    .v0                (multiply_v0),
    .u1                (multiply_u1),
    .v1                (multiply_v1),
    .item_valid        (multiply_item_valid),
    .item_a            (multiply_item_a),
    .item_b            (multiply_item_b),
    .item_first        (multiply_item_first),
    .item_last         (multiply_item_last),
    .item_top          (multiply_item_top),
    .item_b_top        (multiply_item_b_top),
    .item_column_first (multiply_item_column_first),
    .item_column_last  (multiply_item_column_last),
    .result_valid      (multiply_result_valid),
    .result_row        (multiply_result_row),
    .result_last       (multiply_result_last),
    .result_data       (multiply_result_data)
  );

  limb_alu u_alu (
    .clk             (alu_clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .clear           (alu_clear),
    .invert_a        (alu_invert_a),
    .invert_b        (alu_invert_b),
    .use_b           (alu_use_b),
    .carry_init      (alu_carry_init),
    .absolute        (alu_absolute),
    .shift_select    (alu_shift_select),
    .shift_amount    (alu_shift_amount),
    .set_immediate   (alu_set_immediate),
    .immediate       (alu_immediate),
    .operand_valid   (alu_operand_valid),
    .operand_sign    (alu_operand_sign),
    .operand_first   (alu_operand_first),
    .operand_produce (alu_operand_produce),
    .operand_last    (alu_operand_last),
    .operand_a       (alu_operand_a),
    .operand_b       (alu_operand_b),
    .array_valid     (alu_array_valid),
    .array_row       (alu_array_row),
    .array_last      (alu_array_last),
    .array_data      (alu_array_data),
    .write_valid     (alu_write_valid),
    .write_dest      (alu_write_dest),
    .write_limb      (alu_write_limb),
    .write_data      (alu_write_data),
    .finished        (alu_finished),
    .meta0           (alu_meta0),
    .meta1           (alu_meta1),
    .overflow        (alu_overflow),
    .result_sign     (alu_result_sign),
    .result_zero     (alu_result_zero)
  );

  lehmer_standin u_lehmer (
    .clk         (lehmer_clk),
    .rst         (rst),
    .start       (lehmer_start),
    .mode        (lehmer_mode),
    .a_hi        (lehmer_a_hi),
    .a_lo        (lehmer_a_lo),
    .b_hi        (lehmer_b_hi),
    .b_lo        (lehmer_b_lo),
    .l_hi        (lehmer_l_hi),
    .l_lo        (lehmer_l_lo),
    .low_present (lehmer_low_present),
    .busy        (lehmer_busy),
    .done        (lehmer_done),
    .u0          (lehmer_u0),
    .v0          (lehmer_v0),
    .u1          (lehmer_u1),
    .v1          (lehmer_v1),
    .qcount      (lehmer_qcount),
    .noq         (lehmer_noq),
    .certain     (lehmer_certain),
    .zero        (lehmer_zero)
  );


  int passed;
  int failed;
  int reported;
  int op_cycles;
  int protocol_errors;
  int steps;
  int divisions;
  int skips;
  int carry_passes;
  int rescans;
  int kept_states;
  int extra_cycles;
  int worst_extra;
  int fetch_cycles;
  logic padding = 1'b1;

  // a value held in its low limbs, sign-extended
  function automatic wide_t from_limbs(input wide_t value, input int limbs);
    wide_t shifted;
    shifted = value <<< (WIDE - 64 * limbs);
    return shifted >>> (WIDE - 64 * limbs);
  endfunction

  function automatic int shortest_length(input wide_t value);
    for (int limbs = 1; limbs <= 32; limbs++) begin
      if (from_limbs(value, limbs) == value) begin
        return limbs;
      end
    end
    return 33;
  endfunction

  function automatic int bit_length(input wide_t value);
    wide_t magnitude;
    magnitude = (value < 0) ? ~value : value;
    for (int position = WIDE - 1; position >= 0; position--) begin
      if (magnitude[position]) begin
        return position + 1;
      end
    end
    return 0;
  endfunction

  function automatic slot_meta_t meta_of(input wide_t value);
    slot_meta_t meta;
    meta.len = 6'(shortest_length(value));
    meta.sign = (value < 0);
    meta.zero = (value == 0);
    meta.bits = 12'(bit_length(value));
    return meta;
  endfunction

  function automatic wide_t power_of_two(input int exponent);
    wide_t one;
    one = 1;
    return one <<< exponent;
  endfunction

  function automatic logic [63:0] random_limb();
    return {$urandom, $urandom};
  endfunction

  // schoolbook product of non-negative values on 32-bit digits
  function automatic wide_t multiply_wide(input wide_t a, input wide_t b);
    wide_t product;
    wide_t row;
    logic [63:0] partial;
    logic [31:0] carry;
    logic [31:0] digit;
    int digits_a;
    int digits_b;
    digits_a = (bit_length(a) + 31) / 32 + 1;
    digits_b = (bit_length(b) + 31) / 32;
    product = 0;
    for (int j = 0; j < digits_b; j++) begin
      digit = b[32 * j +: 32];
      if (digit != 0) begin
        row = 0;
        carry = 0;
        for (int i = 0; i < digits_a; i++) begin
          partial = {32'd0, a[32 * i +: 32]} * {32'd0, digit} + {32'd0, carry};
          row[32 * i +: 32] = partial[31:0];
          carry = partial[63:32];
        end
        product = product + (row <<< (32 * j));
      end
    end
    return product;
  endfunction

  // random positive value of up to the given bits, with runs of ones and zeros
  function automatic wide_t random_positive(input int max_bits);
    wide_t value;
    int bits;
    bits = 1 + int'($urandom % max_bits);
    value = 0;
    case ($urandom % 8)
      0: value = power_of_two(bits - 1);
      1: value = power_of_two(bits) - 1;
      2: value = power_of_two(bits - 1) + 1;
      default: begin
        for (int limb = 0; limb < 32; limb++) begin
          value[64 * limb +: 64] = random_limb();
        end
        value = value & (power_of_two(bits) - 1);
        value = value | power_of_two(bits - 1);
      end
    endcase
    return value;
  endfunction

  // transfer port
  task automatic write_slot(input int slot, input wide_t value, input int limbs);
    @(negedge clk);
    xfer_enable = 1'b1;
    for (int limb = 0; limb < 32; limb++) begin
      xfer_valid = 1'b1;
      xfer_write = 1'b1;
      xfer_slot = 5'(slot);
      xfer_limb = 5'(limb);
      xfer_write_data = (limb < limbs) ? value[64 * limb +: 64] : random_limb();
      @(negedge clk);
    end
    xfer_valid = 1'b0;
    xfer_write = 1'b0;
    xfer_enable = 1'b0;
  endtask

  task automatic read_slot(input int slot, input int limbs, output wide_t value);
    value = 0;
    @(negedge clk);
    xfer_enable = 1'b1;
    for (int cycle = 0; cycle < limbs + 2; cycle++) begin
      if (cycle >= 2) begin
        value[64 * (cycle - 2) +: 64] = xfer_read_data;
      end
      xfer_valid = (cycle < limbs);
      xfer_write = 1'b0;
      xfer_slot = 5'(slot);
      xfer_limb = 5'(cycle);
      @(negedge clk);
    end
    xfer_valid = 1'b0;
    xfer_enable = 1'b0;
    value = from_limbs(value, limbs);
  endtask

  // random fields, so that nothing unlatched goes unnoticed
  function automatic stream_op_t noise_op();
    logic [$bits(stream_op_t)-1:0] noise;
    for (int word = 0; word < $bits(stream_op_t); word += 32) begin
      noise = (noise << 32) | $bits(stream_op_t)'($urandom);
    end
    return stream_op_t'(noise);
  endfunction

  // issue one operation as the sequencer does and wait for it
  task automatic run_op(input stream_op_t operation, output stream_result_t answer);
    @(negedge clk);
    op = operation;
    op_valid = 1'b1;
    while (!op_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    #1;
    op_valid = 1'b0;
    op = noise_op();
    op_cycles = 1;
    while (!op_done && op_cycles < TIMEOUT) begin
      @(posedge clk);
      #1;
      op_cycles++;
    end
    answer = result;
    if (!op_done) begin
      protocol_errors++;
      $display("ERROR operation %s timed out", operation.opcode.name());
    end
    @(posedge clk);
    #1;
    if (op_done) begin
      protocol_errors++;
      $display("ERROR op_done longer than one cycle");
    end
  endtask

  task automatic score(input logic ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (reported < 40) begin
        $display("FAIL %s", what);
        reported++;
      end
    end
  endtask

  // reciprocal as the model defines it, by restoring division
  function automatic logic [63:0] reference_mu(input wide_t value);
    logic [63:0] top;
    logic [128:0] remainder;
    logic [128:0] divisor;
    logic [63:0] quotient;
    int bits;
    bits = bit_length(value);
    top = (bits >= 64) ? 64'(value >> (bits - 64)) : 64'(value << (64 - bits));
    divisor = 129'(top) + 129'd1;
    remainder = 129'd1 << 127;
    quotient = '0;
    for (int position = 63; position >= 0; position--) begin
      if (remainder >= (divisor << position)) begin
        remainder = remainder - (divisor << position);
        quotient[position] = 1'b1;
      end
    end
    return quotient;
  endfunction

  // slots of one division
  int          numerator_slot;
  int          denominator_slot;
  int          quotient_slot;
  wide_t       numerator;
  wide_t       denominator;
  wide_t       quotient;
  slot_meta_t  numerator_meta;
  slot_meta_t  denominator_meta;
  slot_meta_t  quotient_meta;
  logic [63:0] mu;

  task automatic load(input int slot, input wide_t value, output slot_meta_t meta);
    int limbs;
    limbs = shortest_length(value);
    // pad some values as a form load leaves them
    if (padding && $urandom % 3 == 0) begin
      limbs = limbs + int'($urandom % (33 - limbs));
    end
    write_slot(slot, value, limbs);
    meta = meta_of(value);
    meta.len = 6'(limbs);
  endtask

  task automatic check_slot(input int slot, input wide_t expected, input slot_meta_t meta,
                            input slot_meta_t kept, input string what);
    wide_t stored;
    slot_meta_t want;
    logic ok;
    want = meta_of(expected);
    ok = (meta === want) || (meta === kept && kept.bits == want.bits && kept.sign == want.sign
      && kept.zero == want.zero && kept.len >= want.len);
    if (!ok) begin
      $display("  %s state len %0d bits %0d sign %0d zero %0d, expected len %0d bits %0d", what,
        meta.len, meta.bits, meta.sign, meta.zero, want.len, want.bits);
    end
    read_slot(slot, int'(meta.len), stored);
    if (stored !== expected) begin
      ok = 1'b0;
      for (int limb = 0; limb < 32; limb++) begin
        if (stored[64 * limb +: 64] !== expected[64 * limb +: 64]) begin
          $display("  %s limb %0d is %h, expected %h", what, limb, stored[64 * limb +: 64],
            expected[64 * limb +: 64]);
          break;
        end
      end
    end
    score(ok, $sformatf("%s in slot %0d", what, slot));
  endtask

  // RCP of the divisor slot
  task automatic reciprocal();
    stream_op_t operation;
    stream_result_t answer;
    operation = noise_op();
    operation.opcode = OP_RCP;
    operation.src_a = 5'(denominator_slot);
    operation.meta_a = denominator_meta;
    run_op(operation, answer);
    $display("CYCLES RCP %0d", op_cycles);
    score(op_cycles <= 5, $sformatf("RCP completes in %0d cycles", op_cycles));
    mu = reference_mu(denominator);
  endtask

  // one DIVSTEP against the model's arithmetic
  task automatic divide_step(output logic more);
    stream_op_t operation;
    stream_result_t answer;
    int kn;
    int kd;
    int excess;
    int shift;
    int low;
    int limbs;
    int carry_limbs;
    int model_cycles;
    logic [127:0] top;
    logic [127:0] product;
    logic [63:0] digit;
    wide_t quotient_before;
    wide_t after;
    logic want_lt;
    logic want_eq;
    kn = bit_length(numerator);
    kd = bit_length(denominator);
    quotient_before = quotient;
    digit = 0;
    shift = 0;
    model_cycles = 7;
    limbs = 0;
    carry_limbs = 0;
    if (kn >= kd) begin
      shift = (kn - kd > 61) ? kn - kd - 61 : 0;
      top = (kn >= 63) ? 128'(numerator >> (kn - 63)) : 128'(numerator << (63 - kn));
      product = top * {64'd0, mu};
      digit = 64'(product >> (126 + kd + shift - kn));
      numerator = numerator - (multiply_wide(denominator, wide_t'(digit)) <<< shift);
      quotient = quotient + (wide_t'(digit) <<< shift);
      low = shift / 64;
      limbs = (kn + 63) / 64 - low;
      carry_limbs = 2;
      while ((quotient_before >>> (64 * (low + carry_limbs))) != (quotient >>> (64 * (low + carry_limbs)))) begin
        carry_limbs++;
      end
      model_cycles = 7 + ((LANES < 4) ? (limbs * 4 + LANES - 1) / LANES : limbs) + 3 + carry_limbs;
    end else begin
      skips++;
    end
    excess = bit_length(numerator) - kd;
    want_lt = excess < 1;
    want_eq = excess == 1;
    more = excess > 1;

    operation = noise_op();
    operation.opcode = OP_DIVSTEP;
    operation.src_a = 5'(numerator_slot);
    operation.dst0 = 5'(numerator_slot);
    operation.src_b = 5'(denominator_slot);
    operation.src_l = 5'(quotient_slot);
    operation.dst1 = 5'(quotient_slot);
    operation.meta_a = numerator_meta;
    operation.meta_b = denominator_meta;
    operation.meta_l = quotient_meta;
    fetch_cycles = 0;
    run_op(operation, answer);
    score(u_stream.u_division.mu === mu, $sformatf("reciprocal %h, expected %h", u_stream.u_division.mu, mu));
    if (kn >= kd && u_stream.u_division.digit !== digit) begin
      $display("  digit %h, expected %h (kn %0d, kd %0d, shift %0d)", u_stream.u_division.digit, digit, kn,
        kd, shift);
    end
    steps++;
    if (kn >= kd && u_stream.u_division.quotient_kept) begin
      kept_states++;
    end
    score({answer.cmp_lt, answer.cmp_eq} === {want_lt, want_eq},
      $sformatf("DIVSTEP flags lt %0d eq %0d, expected %0d %0d (kn %0d, kd %0d)", answer.cmp_lt,
      answer.cmp_eq, want_lt, want_eq, kn, kd));
    score(!answer.overflow, "DIVSTEP sets no overflow");
    check_slot(numerator_slot, numerator, answer.meta0, numerator_meta, "remainder");
    check_slot(quotient_slot, quotient, answer.meta1, quotient_meta, "quotient");
    numerator_meta = meta_of(numerator);
    numerator_meta.len = answer.meta0.len;
    quotient_meta = answer.meta1;
    // leave out the wait for the reciprocal, which the model counts from the RCP
    op_cycles -= fetch_cycles;
    if (op_cycles - model_cycles > worst_extra) begin
      worst_extra = op_cycles - model_cycles;
    end
    extra_cycles += op_cycles - model_cycles;
    $display("CYCLES DIVSTEP kn %0d kd %0d L %0d Q %0d: %0d, model %0d, reciprocal wait %0d", kn, kd,
      limbs, carry_limbs, op_cycles, model_cycles, fetch_cycles);
  endtask

  // a whole floor division as the program runs it
  task automatic divide(input wide_t dividend, input wide_t divisor, input wide_t start);
    stream_op_t operation;
    stream_result_t answer;
    logic more;
    int guard;
    wide_t expected;
    numerator_slot = int'($urandom % 32);
    denominator_slot = ((numerator_slot < 16) ? 16 : 0) + int'($urandom % 16);
    quotient_slot = int'($urandom % 32);
    while (quotient_slot == numerator_slot || quotient_slot == denominator_slot) begin
      quotient_slot = int'($urandom % 32);
    end
    numerator = dividend;
    denominator = divisor;
    quotient = start;
    load(numerator_slot, numerator, numerator_meta);
    load(denominator_slot, denominator, denominator_meta);
    load(quotient_slot, quotient, quotient_meta);
    reciprocal();

    // digits while the flags give GT, then one more
    more = 1'b1;
    guard = 0;
    while (more && guard < 40) begin
      divide_step(more);
      guard++;
    end
    divide_step(more);

    // at most one correction
    if (numerator >= denominator) begin
      numerator = numerator - denominator;
      quotient = quotient + 1;
    end
    expected = multiply_wide(quotient - start, denominator) + numerator;
    score(expected == dividend && numerator < denominator && guard < 40,
      $sformatf("division of %0d by %0d bits", bit_length(dividend), bit_length(divisor)));
    divisions++;
  endtask

  // corner cases of the step
  task automatic directed();
    wide_t value;
    wide_t divisor;
    // below the divisor, equal, one above
    divisor = random_positive(900);
    divide(divisor - 1, divisor, 0);
    divide(divisor, divisor, 0);
    divide(divisor + 1, divisor, 0);
    // divisors of one limb and at the limb edges
    divide(random_positive(2000), 1, 0);
    divide(random_positive(2000), power_of_two(63), 0);
    divide(random_positive(2000), power_of_two(64) - 1, 0);
    divide(random_positive(2000), power_of_two(64), 0);
    divide(power_of_two(2046), 3, 0);
    // remainder zero above limb floor(s/64), so its length comes from the limbs below
    divisor = random_positive(300);
    value = (multiply_wide(divisor, wide_t'({$urandom, $urandom})) <<< 640) + random_positive(200);
    divide(value, divisor, 0);
    divide(multiply_wide(divisor, wide_t'({$urandom, $urandom})) <<< 1280, divisor, 0);
    // a digit that leaves nothing from limb floor(s/64) up, with the top bit of limb 9 set or clear
    value = (wide_t'({3'b001, $urandom, 29'($urandom)}) <<< 640) + power_of_two(640) - 1;
    divide(value, 1, 0);
    value = (wide_t'({3'b001, $urandom, 29'($urandom)}) <<< 640) + power_of_two(575) + 12345;
    divide(value, 1, 0);
    // a quotient whose limbs above the digit are all ones carries through them
    divisor = random_positive(200);
    value = multiply_wide(divisor, power_of_two(1000) + 5) + 7;
    divide(value, divisor, power_of_two(1400) - 1);
    divide(value, divisor, power_of_two(1400) - power_of_two(900));
    // a carry that sets the top bit of the last limb read ahead, so a zero limb must follow
    padding = 1'b0;
    divide(power_of_two(957) + random_positive(500), 1, power_of_two(64 * 17 + 63) - 1);
    padding = 1'b1;
    // a long quotient keeps its state above the limbs rewritten
    divide(random_positive(1500), random_positive(500), power_of_two(1900) + 12345);
    // remainder with the top bit of its top limb set
    divide(power_of_two(1087) + random_positive(1000), random_positive(300), 0);
  endtask

  // two RCPs back to back, and a DIVSTEP right behind the second
  task automatic back_to_back();
    stream_op_t operation;
    stream_result_t answer;
    slot_meta_t first_meta;
    logic more;
    numerator_slot = 2;
    denominator_slot = 18;
    quotient_slot = 5;
    denominator = random_positive(1000);
    numerator = random_positive(1800);
    quotient = 0;
    load(17, random_positive(1000), first_meta);
    load(denominator_slot, denominator, denominator_meta);
    load(numerator_slot, numerator, numerator_meta);
    load(quotient_slot, quotient, quotient_meta);
    operation = noise_op();
    operation.opcode = OP_RCP;
    operation.src_a = 5'd17;
    operation.meta_a = first_meta;
    run_op(operation, answer);
    operation.src_a = 5'(denominator_slot);
    operation.meta_a = denominator_meta;
    run_op(operation, answer);
    mu = reference_mu(denominator);
    score(op_cycles > 40, $sformatf("second RCP waits for the first (%0d cycles)", op_cycles));
    divide_step(more);
    score(fetch_cycles > 40, $sformatf("DIVSTEP waits for the reciprocal (%0d cycles)", fetch_cycles));
  endtask

  // count the passes after the main one and the wait for the reciprocal
  logic [2:0] phase_before;

  always @(posedge clk) begin
    if (u_stream.u_division.phase == 3'd1) begin
      fetch_cycles++;
    end
    phase_before <= u_stream.u_division.phase;
    if (u_stream.u_division.phase == 3'd4 && phase_before != 3'd4) begin
      carry_passes++;
    end
    if (u_stream.u_division.phase == 3'd5 && phase_before != 3'd5 && u_stream.u_division.rescan_needed) begin
      rescans++;
    end
  end

  int rounds;

  initial begin
    passed = 0;
    failed = 0;
    reported = 0;
    protocol_errors = 0;
    steps = 0;
    divisions = 0;
    skips = 0;
    carry_passes = 0;
    rescans = 0;
    kept_states = 0;
    extra_cycles = 0;
    worst_extra = -100;
    rounds = 20;
    if ($value$plusargs("rounds=%d", rounds)) begin
      $display("rounds %0d", rounds);
    end
    op_valid = 1'b0;
    op = '0;
    xfer_enable = 1'b0;
    xfer_valid = 1'b0;
    xfer_write = 1'b0;
    xfer_slot = '0;
    xfer_limb = '0;
    xfer_write_data = '0;
    rst = 1'b1;
    repeat (10) @(posedge clk);
    #1;
    rst = 1'b0;
    $display("division testbench, %0d lanes, %0d rounds", LANES, rounds);

    directed();
    $display("directed: %0d passed, %0d failed", passed, failed);
    back_to_back();
    for (int round = 0; round < rounds; round++) begin
      wide_t divisor;
      divisor = random_positive(1 + int'($urandom % 1400));
      divide(random_positive(2046), divisor, ($urandom % 4 == 0) ? random_positive(2000) : 0);
      $display("round %0d: %0d passed, %0d failed", round, passed, failed);
    end

    $display("%0d divisions, %0d steps, %0d below the divisor, %0d carry passes, %0d rescans, %0d kept states",
      divisions, steps, skips, carry_passes, rescans, kept_states);
    $display("CYCLES DIVSTEP over the model: %0d in total, %0d at most", extra_cycles, worst_extra);
    score(protocol_errors == 0, $sformatf("%0d protocol errors", protocol_errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
