// Datapath testbench

module datapath_tb;
  import engine_pkg::*;

  parameter int LANES = 4;

  localparam int WIDE = 8192;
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

  // model of the slots, the spill regions and the matrix queue
  wide_t        slot_value [32];
  int           slot_length [32];
  wide_t        region_value [6];
  int           region_length [6];
  logic [127:0] queue_model [32];
  int           queue_head;
  int           queue_count;

  int passed;
  int failed;
  int stall_cycles;
  int reported;
  int op_cycles;
  int protocol_errors;

  // completions in order, for operations issued back to back
  int             done_count;
  stream_result_t done_results [8];

  always @(posedge clk) begin
    if (rst) begin
      done_count <= 0;
    end else if (op_done) begin
      done_results[done_count % 8] <= result;
      done_count <= done_count + 1;
    end
  end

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

  // random operands with the usual corner values
  function automatic wide_t random_value(input int max_limbs);
    wide_t value;
    int limbs;
    int exponent;
    limbs = 1 + int'($urandom % max_limbs);
    exponent = int'($urandom % (64 * limbs - 1));
    value = 0;
    case ($urandom % 12)
      0: value = 0;
      1: value = -1;
      2: value = power_of_two(exponent);
      3: value = -power_of_two(exponent);
      4: value = power_of_two(exponent) - 1;
      5: value = power_of_two(64 * limbs - 1) - 1;
      6: value = -power_of_two(64 * limbs - 1);
      7: value = 1;
      default: begin
        for (int limb = 0; limb < limbs; limb++) begin
          value[64 * limb +: 64] = random_limb();
        end
        if ($urandom % 4 == 0) begin
          value[64 * (limbs - 1) +: 64] = 64'($signed(32'($urandom))) >>> ($urandom % 32);
        end
        value = from_limbs(value, limbs);
      end
    endcase
    return value;
  endfunction

  // schoolbook product on 32-bit digits, which every simulator runs at this width
  function automatic wide_t multiply_wide(input wide_t a, input wide_t b);
    wide_t magnitude_a;
    wide_t magnitude_b;
    wide_t product;
    wide_t row;
    logic [63:0] partial;
    logic [31:0] carry;
    logic [31:0] digit;
    int digits_a;
    int digits_b;
    magnitude_a = (a < 0) ? -a : a;
    magnitude_b = (b < 0) ? -b : b;
    digits_a = (bit_length(magnitude_a) + 31) / 32 + 1;
    digits_b = (bit_length(magnitude_b) + 31) / 32;
    product = 0;
    for (int j = 0; j < digits_b; j++) begin
      digit = magnitude_b[32 * j +: 32];
      if (digit != 0) begin
        row = 0;
        carry = 0;
        for (int i = 0; i < digits_a; i++) begin
          partial = {32'd0, magnitude_a[32 * i +: 32]} * {32'd0, digit} + {32'd0, carry};
          row[32 * i +: 32] = partial[31:0];
          carry = partial[63:32];
        end
        product = product + (row <<< (32 * j));
      end
    end
    return ((a < 0) != (b < 0)) ? -product : product;
  endfunction

  function automatic wide_t truncated(input wide_t value);
    return from_limbs(value, 32);
  endfunction

  function automatic slot_meta_t source_meta(input int slot, input logic exact);
    slot_meta_t meta;
    meta = meta_of(slot_value[slot]);
    meta.len = 6'(slot_length[slot]);
    // The state fields but len may be stale after a load, so they are scrambled here.
    if (!exact) begin
      meta.sign = 1'($urandom);
      meta.zero = 1'($urandom);
      meta.bits = 12'($urandom);
    end
    return meta;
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
    slot_value[slot] = from_limbs(value, limbs);
    slot_length[slot] = limbs;
  endtask

  task automatic read_slot(input int slot, input int limbs, output wide_t value);
    value = 0;
    @(negedge clk);
    xfer_enable = 1'b1;
    for (int cycle = 0; cycle < limbs + 2; cycle++) begin
      if (cycle >= 2) begin
        if (!xfer_read_valid) begin
          protocol_errors++;
          $display("ERROR transfer read of slot %0d limb %0d not valid two cycles after the request", slot, cycle - 2);
        end
        value[64 * (cycle - 2) +: 64] = xfer_read_data;
      end else if (xfer_read_valid) begin
        protocol_errors++;
        $display("ERROR transfer read valid without a request");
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
    int waited;
    @(negedge clk);
    op = operation;
    op_valid = 1'b1;
    waited = 0;
    while (!op_ready) begin
      @(negedge clk);
      waited++;
    end
    @(posedge clk);
    #1;
    op_valid = 1'b0;
    op = noise_op();
    op_cycles = 1;
    while (!op_done && op_cycles < TIMEOUT) begin
      if (!op_ready) begin
        protocol_errors++;
        $display("ERROR op_ready low with no operation waiting");
      end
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

  function automatic stream_op_t blank_op(input opcode_t opcode);
    stream_op_t operation;
    operation = noise_op();
    operation.opcode = opcode;
    if (opcode == OP_MUL || opcode == OP_SUB) begin
      operation.truncate = 1'b0;
    end
    return operation;
  endfunction

  // score one check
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

  // compare a written slot with the expected value and state
  task automatic check_slot(input int slot, input wide_t expected, input slot_meta_t meta,
                            output logic ok);
    wide_t stored;
    wide_t want;
    slot_meta_t want_meta;
    want = truncated(expected);
    want_meta = meta_of(want);
    ok = 1'b1;
    if (meta !== want_meta) begin
      ok = 1'b0;
      $display("  slot %0d state len %0d sign %0d zero %0d bits %0d, expected %0d %0d %0d %0d", slot,
        meta.len, meta.sign, meta.zero, meta.bits, want_meta.len, want_meta.sign, want_meta.zero,
        want_meta.bits);
    end
    read_slot(slot, int'(want_meta.len), stored);
    if (stored !== want) begin
      ok = 1'b0;
      for (int limb = 0; limb < int'(want_meta.len); limb++) begin
        if (stored[64 * limb +: 64] !== want[64 * limb +: 64]) begin
          $display("  slot %0d limb %0d is %h, expected %h", slot, limb, stored[64 * limb +: 64],
            want[64 * limb +: 64]);
          break;
        end
      end
    end
    slot_value[slot] = want;
    slot_length[slot] = int'(want_meta.len);
  endtask

  function automatic int other_pair_slot(input int slot);
    return ((slot < 16) ? 16 : 0) + int'($urandom % 16);
  endfunction

  function automatic int same_pair_slot(input int slot);
    return ((slot < 16) ? 0 : 16) + int'($urandom % 16);
  endfunction

  // load a random operand, at its shortest length or padded as after a form load
  task automatic load_random(input int slot, input int max_limbs);
    wide_t value;
    int limbs;
    value = random_value(max_limbs);
    limbs = shortest_length(value);
    if ($urandom % 3 == 0) begin
      limbs = limbs + int'($urandom % (33 - limbs));
    end
    write_slot(slot, value, limbs);
  endtask

  // single-source operations
  task automatic test_single(input opcode_t opcode, input int max_limbs);
    stream_op_t operation;
    stream_result_t answer;
    int source;
    int destination;
    int amount;
    wide_t a;
    wide_t expected;
    logic ok;
    source = int'($urandom % 32);
    load_random(source, max_limbs);
    destination = ($urandom % 3 == 0) ? source : int'($urandom % 32);
    amount = 0;
    case ($urandom % 4)
      0: amount = int'($urandom % 64);
      1: amount = 64 * int'($urandom % 40);
      2: amount = int'($urandom % 200);
      default: amount = int'($urandom % 2200);
    endcase
    // A left shift by a limb or more reads limbs that it has already written when in place.
    if (opcode == OP_SHL && destination == source && amount >= 64) begin
      destination = (source + 1 + int'($urandom % 31)) % 32;
    end
    a = slot_value[source];
    operation = blank_op(opcode);
    operation.src_a = 5'(source);
    operation.dst0 = 5'(destination);
    operation.meta_a = source_meta(source, 1'b0);
    operation.shift = 12'(amount);
    case (opcode)
      OP_NEG: expected = -a;
      OP_ABS: expected = (a < 0) ? -a : a;
      OP_SHL: expected = a <<< amount;
      OP_SHR: expected = a >>> amount;
      OP_SETI: expected = wide_t'($signed(operation.imm));
      default: expected = a;
    endcase
    run_op(operation, answer);
    check_slot(destination, expected, answer.meta0, ok);
    ok = ok && (answer.overflow == (truncated(expected) != expected));
    score(ok, $sformatf("%s slot %0d (%0d limbs) to %0d shift %0d", opcode.name(), source,
      slot_length[source], destination, amount));
  endtask

  // two-source ALU operations
  task automatic test_pair(input opcode_t opcode, input int max_limbs);
    stream_op_t operation;
    stream_result_t answer;
    int slot_a;
    int slot_b;
    int destination;
    wide_t a;
    wide_t b;
    wide_t expected;
    logic ok;
    slot_a = int'($urandom % 32);
    slot_b = other_pair_slot(slot_a);
    load_random(slot_a, max_limbs);
    load_random(slot_b, max_limbs);
    if ($urandom % 4 == 0) begin
      slot_value[slot_b] = slot_value[slot_a];
      write_slot(slot_b, slot_value[slot_a], slot_length[slot_a]);
    end
    case ($urandom % 4)
      0: destination = slot_a;
      1: destination = slot_b;
      default: destination = int'($urandom % 32);
    endcase
    a = slot_value[slot_a];
    b = slot_value[slot_b];
    operation = blank_op(opcode);
    operation.src_a = 5'(slot_a);
    operation.src_b = 5'(slot_b);
    operation.dst0 = 5'(destination);
    operation.meta_a = source_meta(slot_a, 1'b0);
    operation.meta_b = source_meta(slot_b, 1'b0);
    expected = (opcode == OP_ADD) ? a + b : a - b;
    run_op(operation, answer);
    if (opcode == OP_CMP) begin
      ok = (answer.cmp_lt == (a < b)) && (answer.cmp_eq == (a == b));
      if (!ok) begin
        $display("  lt %0d eq %0d", answer.cmp_lt, answer.cmp_eq);
      end
    end else begin
      check_slot(destination, expected, answer.meta0, ok);
      ok = ok && (answer.overflow == (truncated(expected) != expected));
    end
    score(ok, $sformatf("%s slots %0d (%0d limbs) and %0d (%0d limbs) to %0d", opcode.name(), slot_a,
      slot_length[slot_a], slot_b, slot_length[slot_b], destination));
  endtask

  // products
  task automatic test_multiply(input int max_limbs);
    stream_op_t operation;
    stream_result_t answer;
    int slot_a;
    int slot_b;
    int destination;
    wide_t a;
    wide_t b;
    wide_t expected;
    logic ok;
    slot_a = int'($urandom % 32);
    slot_b = other_pair_slot(slot_a);
    load_random(slot_a, max_limbs);
    load_random(slot_b, max_limbs);
    if ($urandom % 5 == 0) begin
      write_slot(slot_b, slot_value[slot_a], slot_length[slot_a]);
    end
    destination = int'($urandom % 32);
    while (destination == slot_a || destination == slot_b) begin
      destination = int'($urandom % 32);
    end
    a = slot_value[slot_a];
    b = slot_value[slot_b];
    operation = blank_op(OP_MUL);
    operation.src_a = 5'(slot_a);
    operation.src_b = 5'(slot_b);
    operation.dst0 = 5'(destination);
    operation.meta_a = source_meta(slot_a, 1'b0);
    operation.meta_b = source_meta(slot_b, 1'b0);
    expected = multiply_wide(a, b);
    run_op(operation, answer);
    check_slot(destination, expected, answer.meta0, ok);
    ok = ok && (answer.overflow == (truncated(expected) != expected));
    score(ok, $sformatf("MUL slots %0d (%0d limbs) and %0d (%0d limbs) to %0d", slot_a,
      slot_length[slot_a], slot_b, slot_length[slot_b], destination));
  endtask

  function automatic logic signed [31:0] random_cofactor();
    case ($urandom % 6)
      0: return 32'sh7fffffff;
      1: return -32'sh80000000;
      2: return 32'sd0;
      3: return -32'sd1;
      4: return 32'($signed(16'($urandom)));
      default: return 32'($urandom);
    endcase
  endfunction

  // A one-limb b keeps one bank of its pair busy every cycle, so the product
  // limbs that go there back up in the write buffer and the reads must wait.
  task automatic test_write_pressure();
    stream_op_t operation;
    stream_result_t answer;
    int slot_a;
    int slot_b;
    int destination;
    wide_t a;
    wide_t expected;
    logic ok;
    int stalls_before;
    slot_a = int'($urandom % 16);
    slot_b = 16 + int'($urandom % 16);
    destination = same_pair_slot(slot_b);
    while (destination == slot_b) begin
      destination = same_pair_slot(slot_b);
    end
    a = 0;
    for (int limb = 0; limb < 32; limb++) begin
      a[64 * limb +: 64] = random_limb();
    end
    write_slot(slot_a, a, 32);
    write_slot(slot_b, wide_t'($signed(random_limb())), 1);
    operation = blank_op(OP_MUL);
    operation.src_a = 5'(slot_a);
    operation.src_b = 5'(slot_b);
    operation.dst0 = 5'(destination);
    operation.meta_a = source_meta(slot_a, 1'b0);
    operation.meta_b = source_meta(slot_b, 1'b0);
    expected = multiply_wide(slot_value[slot_a], slot_value[slot_b]);
    stalls_before = stall_cycles;
    run_op(operation, answer);
    check_slot(destination, expected, answer.meta0, ok);
    // Two lanes read every other cycle, which leaves the buffer room.
    ok = ok && (LANES == 2 || stall_cycles > stalls_before);
    score(ok, $sformatf("MUL of 32 limbs by one limb with the product in the pair of b, %0d stalls",
      stall_cycles - stalls_before));
  endtask

  // matrix applications
  task automatic test_matrix(input logic whole, input int max_limbs);
    stream_op_t operation;
    stream_result_t answer;
    int slot_a;
    int slot_b;
    int destination0;
    int destination1;
    int digits;
    wide_t a;
    wide_t b;
    wide_t u;
    wide_t v;
    wide_t expected0;
    wide_t expected1;
    logic ok0;
    logic ok1;
    slot_a = int'($urandom % 32);
    slot_b = other_pair_slot(slot_a);
    load_random(slot_a, max_limbs);
    load_random(slot_b, max_limbs);
    operation = blank_op(whole ? OP_MAT : OP_MATROW);
    operation.u0 = random_cofactor();
    operation.v0 = random_cofactor();
    operation.u1 = random_cofactor();
    operation.v1 = random_cofactor();
    digits = 0;
    if (whole) begin
      if ($urandom % 2 == 0) begin
        destination0 = slot_a;
        destination1 = slot_b;
      end else begin
        destination0 = int'($urandom % 32);
        destination1 = other_pair_slot(destination0);
        while (destination0 == slot_b || destination1 == slot_a) begin
          destination0 = int'($urandom % 32);
          destination1 = other_pair_slot(destination0);
        end
      end
    end else begin
      destination0 = ($urandom % 2 == 0) ? slot_a : int'($urandom % 32);
      while (destination0 == slot_b) begin
        destination0 = int'($urandom % 32);
      end
      destination1 = destination0;
      case ($urandom % 3)
        0: digits = int'($urandom % 4);
        1: digits = int'($urandom % 16);
        default: digits = int'($urandom % 70);
      endcase
    end
    a = slot_value[slot_a];
    b = slot_value[slot_b];
    operation.src_a = 5'(slot_a);
    operation.src_b = 5'(slot_b);
    operation.dst0 = 5'(destination0);
    operation.dst1 = 5'(destination1);
    operation.meta_a = source_meta(slot_a, 1'b0);
    operation.meta_b = source_meta(slot_b, 1'b0);
    operation.shift = 12'(digits);
    if (whole) begin
      expected0 = multiply_wide(wide_t'(operation.u0), a) + multiply_wide(wide_t'(operation.v0), b);
      expected1 = multiply_wide(wide_t'(operation.u1), a) + multiply_wide(wide_t'(operation.v1), b);
    end else begin
      u = operation.row ? wide_t'(operation.u1) : wide_t'(operation.u0);
      v = operation.row ? wide_t'(operation.v1) : wide_t'(operation.v0);
      expected0 = multiply_wide(u, a) + (multiply_wide(v, b) <<< (32 * digits));
      expected1 = 0;
    end
    run_op(operation, answer);
    check_slot(destination0, expected0, answer.meta0, ok0);
    ok1 = 1'b1;
    if (whole) begin
      check_slot(destination1, expected1, answer.meta1, ok1);
    end
    ok0 = ok0 && ok1 && (answer.overflow == ((truncated(expected0) != expected0)
      || (truncated(expected1) != expected1)));
    score(ok0, $sformatf("%s slots %0d (%0d limbs) and %0d (%0d limbs) to %0d and %0d, digits %0d",
      whole ? "MAT" : "MATROW", slot_a, slot_length[slot_a], slot_b, slot_length[slot_b],
      destination0, destination1, digits));
  endtask

  // MAT results whose top limb has its leading bit at every position, one
  // position a case, so each node of both bit-length trees is used.
  task automatic test_matrix_lengths();
    stream_op_t operation;
    stream_result_t answer;
    wide_t a;
    wide_t b;
    wide_t noise;
    int limb;
    logic ok0;
    logic ok1;
    for (int top = 0; top < 64; top++) begin
      limb = top % 8;

      // place the leading bits, negate every other case
      noise = wide_t'({$urandom, $urandom}) & ((wide_t'(1) <<< top) - 1);
      a = ((wide_t'(1) <<< top) | noise) <<< (64 * limb);
      noise = wide_t'({$urandom, $urandom}) & ((wide_t'(1) <<< (63 - top)) - 1);
      b = ((wide_t'(1) <<< (63 - top)) | noise) <<< (64 * (7 - limb));
      if (top % 2 == 1) begin
        a = -a;
        b = -b;
      end
      write_slot(3, a, shortest_length(a));
      write_slot(20, b, shortest_length(b));

      // copy a to the first destination and b to the second
      operation = blank_op(OP_MAT);
      operation.src_a = 5'd3;
      operation.src_b = 5'd20;
      operation.dst0 = 5'd7;
      operation.dst1 = 5'd24;
      operation.meta_a = source_meta(3, 1'b0);
      operation.meta_b = source_meta(20, 1'b0);
      operation.u0 = 32'sd1;
      operation.v0 = 32'sd0;
      operation.u1 = 32'sd0;
      operation.v1 = 32'sd1;
      operation.shift = '0;
      run_op(operation, answer);
      check_slot(7, a, answer.meta0, ok0);
      check_slot(24, b, answer.meta1, ok1);
      score(ok0 && ok1 && !answer.overflow, $sformatf("MAT lengths, leading bits %0d of limb %0d and %0d of limb %0d",
        top, limb, 63 - top, 7 - limb));
    end
  endtask

  // A product, a copy of it and a negation issued back to back: the copy
  // waits in the second register, the negation until the product is done.
  task automatic test_background(input int max_limbs);
    stream_op_t first;
    stream_op_t second;
    stream_op_t third;
    int slot_a;
    int slot_b;
    int product;
    int copy;
    int negated;
    int start;
    int waited;
    wide_t a;
    wide_t expected;
    logic ok_product;
    logic ok_copy;
    logic ok_negated;
    slot_a = int'($urandom % 32);
    slot_b = other_pair_slot(slot_a);
    load_random(slot_a, max_limbs);
    load_random(slot_b, max_limbs);
    product = int'($urandom % 32);
    while (product == slot_a || product == slot_b) begin
      product = int'($urandom % 32);
    end
    copy = int'($urandom % 32);
    while (copy == slot_a || copy == slot_b || copy == product) begin
      copy = int'($urandom % 32);
    end
    negated = ($urandom % 2 == 0) ? slot_a : int'($urandom % 32);
    while (negated == slot_b || negated == product || negated == copy) begin
      negated = int'($urandom % 32);
    end
    a = slot_value[slot_a];
    expected = multiply_wide(a, slot_value[slot_b]);
    first = blank_op(OP_MUL);
    first.src_a = 5'(slot_a);
    first.src_b = 5'(slot_b);
    first.dst0 = 5'(product);
    first.meta_a = source_meta(slot_a, 1'b0);
    first.meta_b = source_meta(slot_b, 1'b0);
    second = blank_op(OP_COPY);
    second.src_a = 5'(product);
    second.dst0 = 5'(copy);
    second.meta_a = meta_of(truncated(expected));
    third = blank_op(OP_NEG);
    third.src_a = 5'(slot_a);
    third.dst0 = 5'(negated);
    third.meta_a = source_meta(slot_a, 1'b0);
    start = done_count;

    // issue the three without waiting for a completion
    @(negedge clk);
    op = first;
    op_valid = 1'b1;
    while (!op_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    #1;
    op = second;
    if (!op_ready) begin
      protocol_errors++;
      $display("ERROR second register not free behind a running operation");
    end
    @(posedge clk);
    #1;
    op = third;
    waited = 0;
    while (!op_ready && waited < TIMEOUT) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (waited == 0 || done_count == start) begin
      protocol_errors++;
      $display("ERROR third operation taken before the product completed");
    end
    @(posedge clk);
    #1;
    op_valid = 1'b0;
    op = noise_op();

    // wait for the three completions
    waited = 0;
    while (done_count < start + 3 && waited < TIMEOUT) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (done_count != start + 3) begin
      protocol_errors++;
      $display("ERROR %0d of three operations completed", done_count - start);
    end
    check_slot(product, expected, done_results[start % 8].meta0, ok_product);
    check_slot(copy, expected, done_results[(start + 1) % 8].meta0, ok_copy);
    check_slot(negated, -a, done_results[(start + 2) % 8].meta0, ok_negated);
    score(ok_product && ok_copy && ok_negated, $sformatf(
      "MUL slots %0d and %0d to %0d, COPY to %0d and NEG of %0d to %0d, back to back", slot_a,
      slot_b, product, copy, slot_a, negated));
  endtask

  // spill and fill through the cofactor store
  task automatic test_spill_fill(input int max_limbs);
    stream_op_t operation;
    stream_result_t answer;
    int source;
    int destination;
    int region;
    wide_t value;
    logic ok;
    source = int'($urandom % 32);
    load_random(source, max_limbs);
    region = int'($urandom % 6);
    value = slot_value[source];
    operation = blank_op(OP_SPILL);
    operation.src_a = 5'(source);
    operation.meta_a = source_meta(source, 1'b0);
    operation.region = 3'(region);
    run_op(operation, answer);
    region_value[region] = value;
    region_length[region] = slot_length[source];
    ok = (answer.meta0 === meta_of(value));
    score(ok, $sformatf("SPILL slot %0d (%0d limbs) to region %0d", source, slot_length[source], region));
    // fill from any region written so far
    region = int'($urandom % 6);
    while (region_length[region] == 0) begin
      region = int'($urandom % 6);
    end
    destination = int'($urandom % 32);
    operation = blank_op(OP_FILL);
    operation.dst0 = 5'(destination);
    operation.region = 3'(region);
    operation.meta_a = meta_of(region_value[region]);
    operation.meta_a.len = 6'(region_length[region]);
    run_op(operation, answer);
    check_slot(destination, region_value[region], answer.meta0, ok);
    score(ok, $sformatf("FILL region %0d (%0d limbs) to slot %0d", region, region_length[region],
      destination));
  endtask

  // the matrix queue
  task automatic test_queue(input int pushes, input int pops);
    stream_op_t operation;
    stream_result_t answer;
    logic [127:0] expected;
    logic ok;
    for (int push = 0; push < pushes; push++) begin
      operation = blank_op(OP_PUSHM);
      operation.u0 = random_cofactor();
      operation.v0 = random_cofactor();
      operation.u1 = random_cofactor();
      operation.v1 = random_cofactor();
      run_op(operation, answer);
      if (queue_count < 32) begin
        queue_model[(queue_head + queue_count) % 32] = {operation.u0, operation.v0, operation.u1,
          operation.v1};
        queue_count++;
      end
    end
    for (int pop = 0; pop < pops; pop++) begin
      operation = blank_op(OP_POPM);
      run_op(operation, answer);
      expected = queue_model[queue_head];
      ok = ({answer.u0, answer.v0, answer.u1, answer.v1} === expected);
      if (queue_count > 0) begin
        queue_head = (queue_head + 1) % 32;
        queue_count--;
      end
      score(ok, $sformatf("POPM entry %0d of %0d", pop, pops));
    end
  endtask

  // Lehmer operands
  task automatic test_lehmer();
    stream_op_t operation;
    stream_result_t answer;
    int slot_a;
    int slot_b;
    int slot_l;
    int starts_before;
    int top;
    wide_t a;
    wide_t b;
    wide_t bound;
    logic [383:0] expected;
    logic ok;
    slot_a = int'($urandom % 32);
    slot_b = int'($urandom % 32);
    while (slot_b == slot_a) begin
      slot_b = int'($urandom % 32);
    end
    slot_l = int'($urandom % 32);
    while (slot_l == slot_a || slot_l == slot_b) begin
      slot_l = int'($urandom % 32);
    end
    a = random_value(32);
    if (a < 0) begin
      a = -a;
    end
    if (a == 0) begin
      a = 1;
    end
    if (truncated(a) != a) begin
      a = a - 1;
    end
    b = ($urandom % 4 == 0) ? a : (a >>> ($urandom % (bit_length(a) + 1)));
    if ($urandom % 3 == 0) begin
      b = b - (b >>> 3);
    end
    bound = a >>> ($urandom % (bit_length(a) + 1));
    write_slot(slot_a, a, shortest_length(a) + int'($urandom % (33 - shortest_length(a))));
    write_slot(slot_b, b, shortest_length(b));
    write_slot(slot_l, bound, shortest_length(bound));
    top = (bit_length(a) - 1) / 64;
    expected = {a[64 * top +: 64], (top > 0) ? a[64 * (top - 1) +: 64] : 64'd0,
                b[64 * top +: 64], (top > 0) ? b[64 * (top - 1) +: 64] : 64'd0,
                bound[64 * top +: 64], (top > 0) ? bound[64 * (top - 1) +: 64] : 64'd0};
    operation = blank_op(OP_LEHMER);
    operation.src_a = 5'(slot_a);
    operation.src_b = 5'(slot_b);
    operation.src_l = 5'(slot_l);
    operation.meta_a = source_meta(slot_a, 1'b1);
    operation.meta_b = source_meta(slot_b, 1'b1);
    operation.meta_l = source_meta(slot_l, 1'b1);
    operation.lehmer_mode = 2'($urandom % 3);
    starts_before = u_lehmer.starts;
    run_op(operation, answer);
    ok = (u_lehmer.captured === expected) && (u_lehmer.captured_mode == operation.lehmer_mode)
      && (u_lehmer.captured_low == (top >= 2)) && (u_lehmer.starts == starts_before + 1);
    if (!ok) begin
      $display("  Lehmer operands %h\n  expected        %h", u_lehmer.captured, expected);
    end
    score(ok, $sformatf("LEHMER slots %0d, %0d and %0d, top limb %0d", slot_a, slot_b, slot_l, top));
  endtask

  // count the cycles in which the write buffer holds the reads back
  always @(posedge clk) begin
    if (!rst && bank_read_stall) begin
      stall_cycles++;
    end
  end

  // one-cycle start, and a clock on the unit while it runs
  always @(posedge clk) begin
    if (!rst && lehmer_start && !lehmer_clock_enable) begin
      protocol_errors++;
      $display("ERROR Lehmer start without its clock");
    end
  end

  // measured cycles at 17 limbs
  task automatic measure(input opcode_t opcode, input int limbs, input int amount);
    stream_op_t operation;
    stream_result_t answer;
    wide_t value;
    value = power_of_two(64 * limbs - 2) + 12345;
    write_slot(3, value, limbs);
    write_slot(20, -value, limbs);
    operation = blank_op(opcode);
    operation.src_a = 5'd3;
    operation.src_b = 5'd20;
    operation.src_l = 5'd5;
    operation.dst0 = 5'd7;
    operation.dst1 = 5'd24;
    operation.meta_a = source_meta(3, 1'b1);
    operation.meta_b = source_meta(20, 1'b1);
    operation.meta_l = source_meta(3, 1'b1);
    operation.region = 3'd1;
    operation.shift = 12'(amount);
    run_op(operation, answer);
    $display("CYCLES %s limbs %0d shift %0d: %0d", opcode.name(), limbs, amount, op_cycles);
  endtask

  // cycles between array items
  function automatic int item_beats();
    return (LANES == 2) ? 2 : 1;
  endfunction

  // limb products below limb R[c]
  function automatic int products_below(input int length_a, input int length_b, input int limit);
    int count;
    count = 0;
    for (int i = 0; i < length_a; i++) begin
      count += (limit - i < length_b) ? ((limit - i > 0) ? limit - i : 0) : length_b;
    end
    return count;
  endfunction

  // truncated products, with their cost
  task automatic test_truncated_multiply(input int max_limbs);
    stream_op_t operation;
    stream_result_t answer;
    int slot_a;
    int slot_b;
    int destination;
    int limit;
    int expected_cycles;
    int stalls_before;
    wide_t expected;
    logic ok;
    slot_a = int'($urandom % 32);
    slot_b = other_pair_slot(slot_a);
    load_random(slot_a, max_limbs);
    load_random(slot_b, max_limbs);
    destination = int'($urandom % 32);
    while (destination == slot_a || destination == slot_b) begin
      destination = int'($urandom % 32);
    end
    case ($urandom % 4)
      0: limit = 1 + int'($urandom % 32);
      1: limit = slot_length[slot_a] + slot_length[slot_b] - int'($urandom % 3);
      default: limit = 1 + int'($urandom % (slot_length[slot_a] + slot_length[slot_b]));
    endcase
    limit = (limit < 1) ? 1 : ((limit > 32) ? 32 : limit);
    operation = blank_op(OP_MUL);
    operation.src_a = 5'(slot_a);
    operation.src_b = 5'(slot_b);
    operation.dst0 = 5'(destination);
    operation.meta_a = source_meta(slot_a, 1'b0);
    operation.meta_b = source_meta(slot_b, 1'b0);
    operation.truncate = 1'b1;
    operation.shift = 12'(limit);
    expected = from_limbs(multiply_wide(slot_value[slot_a], slot_value[slot_b]), limit);
    // A product that keeps its top limb retires it with a last item of zeros.
    expected_cycles = item_beats() * products_below(slot_length[slot_a], slot_length[slot_b], limit) + 9;
    if (limit >= slot_length[slot_a] + slot_length[slot_b]) begin
      expected_cycles += item_beats();
    end
    // A one-limb source read every cycle can hold the writes back, and each stall costs a cycle.
    stalls_before = stall_cycles;
    run_op(operation, answer);
    expected_cycles += stall_cycles - stalls_before;
    check_slot(destination, expected, answer.meta0, ok);
    if (op_cycles != expected_cycles) begin
      $display("  %0d cycles, expected %0d", op_cycles, expected_cycles);
    end
    ok = ok && !answer.overflow && (op_cycles == expected_cycles);
    score(ok, $sformatf("MUL slots %0d (%0d limbs) and %0d (%0d limbs) to %0d, truncated to %0d limbs",
      slot_a, slot_length[slot_a], slot_b, slot_length[slot_b], destination, limit));
  endtask

  // truncated differences, in place or not, with their cost
  task automatic test_truncated_subtract(input int max_limbs);
    stream_op_t operation;
    stream_result_t answer;
    int slot_a;
    int slot_b;
    int destination;
    int limit;
    int longer;
    int expected_cycles;
    wide_t expected;
    logic ok;
    slot_a = int'($urandom % 32);
    slot_b = other_pair_slot(slot_a);
    load_random(slot_a, max_limbs);
    load_random(slot_b, max_limbs);
    case ($urandom % 3)
      0: destination = slot_a;
      1: destination = slot_b;
      default: destination = int'($urandom % 32);
    endcase
    longer = (slot_length[slot_a] > slot_length[slot_b]) ? slot_length[slot_a] : slot_length[slot_b];
    limit = ($urandom % 2 == 0) ? 1 + int'($urandom % 32) : longer + 1 - int'($urandom % 3);
    limit = (limit < 1) ? 1 : ((limit > 32) ? 32 : limit);
    operation = blank_op(OP_SUB);
    operation.src_a = 5'(slot_a);
    operation.src_b = 5'(slot_b);
    operation.dst0 = 5'(destination);
    operation.meta_a = source_meta(slot_a, 1'b0);
    operation.meta_b = source_meta(slot_b, 1'b0);
    operation.truncate = 1'b1;
    operation.shift = 12'(limit);
    expected = from_limbs(slot_value[slot_a] - slot_value[slot_b], limit);
    expected_cycles = ((longer + 1 < limit) ? longer + 1 : limit) + 6;
    run_op(operation, answer);
    check_slot(destination, expected, answer.meta0, ok);
    if (op_cycles != expected_cycles) begin
      $display("  %0d cycles, expected %0d", op_cycles, expected_cycles);
    end
    ok = ok && !answer.overflow && (op_cycles == expected_cycles);
    score(ok, $sformatf("SUB slots %0d (%0d limbs) and %0d (%0d limbs) to %0d, truncated to %0d limbs",
      slot_a, slot_length[slot_a], slot_b, slot_length[slot_b], destination, limit));
  endtask

  // cycle of each completion, for operations issued back to back
  int clock_cycle;
  int done_cycles [8];

  always @(posedge clk) begin
    clock_cycle <= clock_cycle + 1;
    if (!rst && op_done) begin
      done_cycles[done_count % 8] <= clock_cycle;
    end
  end

  // cycles of an operation alone, from accept to op_done
  function automatic int cycles_alone(input opcode_t opcode, input int length_a, input int length_b);
    int wider;
    wider = ((length_a > length_b) ? length_a : length_b) + 1;
    case (opcode)
      OP_COPY: return length_a + 6;
      OP_NEG: return length_a + 7;
      OP_MUL: return (LANES == 2) ? 2 * length_a * length_b + 11 : length_a * length_b + 10;
      OP_MAT: return (LANES == 2) ? 4 * wider + 9 : 2 * wider + 9;
      default: return wider + 6;
    endcase
  endfunction

  // Two operations issued back to back, the second waiting in the second
  // register. One that reads no destination of the first starts its reads
  // under the drain of the first and completes four cycles sooner.
  task automatic test_overlap(input logic dependent);
    opcode_t first_ops [6] = '{OP_MUL, OP_MAT, OP_ADD, OP_COPY, OP_SUB, OP_CMP};
    opcode_t second_ops [6] = '{OP_COPY, OP_ADD, OP_MUL, OP_MAT, OP_SUB, OP_NEG};
    stream_op_t first;
    stream_op_t second;
    int used [32];
    int slot_a;
    int slot_b;
    int first_d0;
    int first_d1;
    int second_a;
    int second_b;
    int second_d0;
    int second_d1;
    int start;
    int waited;
    int stalls_before;
    int gap;
    int expected_gap;
    wide_t first_result0;
    wide_t first_result1;
    wide_t second_result0;
    wide_t second_result1;
    wide_t value_a;
    wide_t value_b;
    logic ok0;
    logic ok1;
    logic ok2;
    logic ok3;
    logic writes;
    first = blank_op(first_ops[$urandom % 6]);
    second = blank_op(second_ops[$urandom % 6]);
    writes = (first.opcode != OP_CMP);
    for (int slot = 0; slot < 32; slot++) begin
      used[slot] = 0;
    end

    // sources of the first in both pairs, destinations apart from every source
    slot_a = int'($urandom % 16);
    slot_b = 16 + int'($urandom % 16);
    used[slot_a] = 1;
    used[slot_b] = 1;
    load_random(slot_a, 10);
    load_random(slot_b, 10);
    first_d0 = int'($urandom % 32);
    while (used[first_d0] != 0) begin
      first_d0 = int'($urandom % 32);
    end
    used[first_d0] = 1;
    first_d1 = other_pair_slot(first_d0);
    while (used[first_d1] != 0) begin
      first_d1 = other_pair_slot(first_d0);
    end
    used[first_d1] = 1;
    first.src_a = 5'(slot_a);
    first.src_b = 5'(slot_b);
    first.dst0 = 5'(first_d0);
    first.dst1 = 5'((first.opcode == OP_MAT) ? first_d1 : first_d0);
    first.meta_a = source_meta(slot_a, 1'b0);
    first.meta_b = source_meta(slot_b, 1'b0);
    first.u0 = random_cofactor();
    first.v0 = random_cofactor();
    first.u1 = random_cofactor();
    first.v1 = random_cofactor();
    case (first.opcode)
      OP_MUL: first_result0 = multiply_wide(slot_value[slot_a], slot_value[slot_b]);
      OP_MAT: begin
        first_result0 = multiply_wide(wide_t'(first.u0), slot_value[slot_a])
          + multiply_wide(wide_t'(first.v0), slot_value[slot_b]);
        first_result1 = multiply_wide(wide_t'(first.u1), slot_value[slot_a])
          + multiply_wide(wide_t'(first.v1), slot_value[slot_b]);
      end
      OP_ADD: first_result0 = slot_value[slot_a] + slot_value[slot_b];
      OP_SUB: first_result0 = slot_value[slot_a] - slot_value[slot_b];
      default: first_result0 = slot_value[slot_a];
    endcase

    // sources of the second, one of them a destination of the first if dependent
    second_a = int'($urandom % 32);
    while (used[second_a] != 0) begin
      second_a = int'($urandom % 32);
    end
    used[second_a] = 1;
    second_b = other_pair_slot(second_a);
    while (used[second_b] != 0) begin
      second_b = other_pair_slot(second_a);
    end
    used[second_b] = 1;
    load_random(second_a, 10);
    load_random(second_b, 10);
    if (dependent) begin
      // the first destination in the pair of the chosen source
      if ($urandom % 2 == 0 || second.opcode == OP_COPY || second.opcode == OP_NEG) begin
        second_a = (first.opcode == OP_MAT && (first_d1 < 16) == (second_a < 16)) ? first_d1 : first_d0;
        if ((second_a < 16) == (second_b < 16)) begin
          second_b = other_pair_slot(second_a);
          while (used[second_b] != 0) begin
            second_b = other_pair_slot(second_a);
          end
          used[second_b] = 1;
          load_random(second_b, 10);
        end
      end else begin
        second_b = (first.opcode == OP_MAT && (first_d1 < 16) == (second_b < 16)) ? first_d1 : first_d0;
        if ((second_a < 16) == (second_b < 16)) begin
          second_a = other_pair_slot(second_b);
          while (used[second_a] != 0) begin
            second_a = other_pair_slot(second_b);
          end
          used[second_a] = 1;
          load_random(second_a, 10);
        end
      end
    end
    second_d0 = int'($urandom % 32);
    while (used[second_d0] != 0) begin
      second_d0 = int'($urandom % 32);
    end
    used[second_d0] = 1;
    second_d1 = other_pair_slot(second_d0);
    while (used[second_d1] != 0) begin
      second_d1 = other_pair_slot(second_d0);
    end
    value_a = (writes && second_a == first_d0) ? truncated(first_result0)
      : ((second_a == first_d1 && first.opcode == OP_MAT) ? truncated(first_result1) : slot_value[second_a]);
    value_b = (writes && second_b == first_d0) ? truncated(first_result0)
      : ((second_b == first_d1 && first.opcode == OP_MAT) ? truncated(first_result1) : slot_value[second_b]);
    second.src_a = 5'(second_a);
    second.src_b = 5'(second_b);
    second.dst0 = 5'(second_d0);
    second.dst1 = 5'((second.opcode == OP_MAT) ? second_d1 : second_d0);
    second.meta_a = meta_of(value_a);
    second.meta_b = meta_of(value_b);
    second.u0 = random_cofactor();
    second.v0 = random_cofactor();
    second.u1 = random_cofactor();
    second.v1 = random_cofactor();
    case (second.opcode)
      OP_MUL: second_result0 = multiply_wide(value_a, value_b);
      OP_MAT: begin
        second_result0 = multiply_wide(wide_t'(second.u0), value_a) + multiply_wide(wide_t'(second.v0), value_b);
        second_result1 = multiply_wide(wide_t'(second.u1), value_a) + multiply_wide(wide_t'(second.v1), value_b);
      end
      OP_ADD: second_result0 = value_a + value_b;
      OP_SUB: second_result0 = value_a - value_b;
      OP_NEG: second_result0 = -value_a;
      default: second_result0 = value_a;
    endcase
    start = done_count;

    // issue both without waiting for a completion
    @(negedge clk);
    op = first;
    op_valid = 1'b1;
    while (!op_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    #1;
    op = second;
    @(posedge clk);
    #1;
    op_valid = 1'b0;
    op = noise_op();
    stalls_before = stall_cycles;
    waited = 0;
    while (done_count < start + 2 && waited < TIMEOUT) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (done_count != start + 2) begin
      protocol_errors++;
      $display("ERROR %0d of two operations completed", done_count - start);
    end

    // check both results, then the gap between the completions
    if (writes) begin
      check_slot(first_d0, first_result0, done_results[start % 8].meta0, ok0);
    end else begin
      ok0 = (done_results[start % 8].cmp_lt == (slot_value[slot_a] < slot_value[slot_b]))
        && (done_results[start % 8].cmp_eq == (slot_value[slot_a] == slot_value[slot_b]));
    end
    ok1 = 1'b1;
    if (first.opcode == OP_MAT) begin
      check_slot(first_d1, first_result1, done_results[start % 8].meta1, ok1);
    end
    check_slot(second_d0, second_result0, done_results[(start + 1) % 8].meta0, ok2);
    ok3 = 1'b1;
    if (second.opcode == OP_MAT) begin
      check_slot(second_d1, second_result1, done_results[(start + 1) % 8].meta1, ok3);
    end
    gap = done_cycles[(start + 1) % 8] - done_cycles[start % 8];
    expected_gap = cycles_alone(second.opcode, int'(second.meta_a.len), int'(second.meta_b.len))
      - ((dependent && writes) ? 0 : 4);
    // Stalls of the write buffer delay the second operation by up to a cycle each.
    if (gap < expected_gap || gap > expected_gap + (stall_cycles - stalls_before)) begin
      $display("  completions %0d cycles apart, expected %0d, %0d stalls", gap, expected_gap,
        stall_cycles - stalls_before);
      ok0 = 1'b0;
    end
    score(ok0 && ok1 && ok2 && ok3, $sformatf("%s to %0d then %s of %0d and %0d to %0d, %s",
      first.opcode.name(), first_d0, second.opcode.name(), second_a, second_b, second_d0,
      dependent ? "dependent" : "independent"));
  endtask

  // cycle of the last Lehmer start, and how often a fetch cost the running operation 0 to 3 cycles
  int lehmer_start_cycle;
  int lehmer_extra [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    if (!rst && lehmer_start) begin
      lehmer_start_cycle <= clock_cycle;
    end
  end

  // a Lehmer operand limb, zero above the length
  function automatic logic [63:0] lehmer_limb(input wide_t value, input int length, input int index);
    return (index >= 0 && index < length) ? value[64 * index +: 64] : 64'd0;
  endfunction

  // A LEHMER behind a running MUL or MAT. One that reads no destination of
  // it fetches its operands at once, and the running operation takes three
  // cycles more. One that reads a destination waits for the completion.
  task automatic test_lehmer_background(input logic dependent);
    stream_op_t first;
    stream_op_t second;
    int slot_a;
    int slot_b;
    int first_d0;
    int first_d1;
    int lehmer_a;
    int lehmer_b;
    int lehmer_l;
    int lengths [3];
    int top;
    int start;
    int accept_cycle;
    int starts_before;
    int waited;
    int stalls_before;
    int first_cycles;
    int expected_cycles;
    int extra_cycles;
    wide_t first_result0;
    wide_t first_result1;
    wide_t values [3];
    logic [383:0] expected;
    logic ok0;
    logic ok1;
    logic ok2;
    first = blank_op(($urandom % 2 == 0) ? OP_MUL : OP_MAT);
    slot_a = int'($urandom % 16);
    slot_b = 16 + int'($urandom % 16);
    load_random(slot_a, 10);
    load_random(slot_b, 10);
    first_d0 = int'($urandom % 32);
    while (first_d0 == slot_a || first_d0 == slot_b) begin
      first_d0 = int'($urandom % 32);
    end
    first_d1 = other_pair_slot(first_d0);
    while (first_d1 == slot_a || first_d1 == slot_b) begin
      first_d1 = other_pair_slot(first_d0);
    end
    first.src_a = 5'(slot_a);
    first.src_b = 5'(slot_b);
    first.dst0 = 5'(first_d0);
    first.dst1 = 5'((first.opcode == OP_MAT) ? first_d1 : first_d0);
    first.meta_a = source_meta(slot_a, 1'b0);
    first.meta_b = source_meta(slot_b, 1'b0);
    first.u0 = random_cofactor();
    first.v0 = random_cofactor();
    first.u1 = random_cofactor();
    first.v1 = random_cofactor();
    if (first.opcode == OP_MUL) begin
      first_result0 = multiply_wide(slot_value[slot_a], slot_value[slot_b]);
    end else begin
      first_result0 = multiply_wide(wide_t'(first.u0), slot_value[slot_a])
        + multiply_wide(wide_t'(first.v0), slot_value[slot_b]);
      first_result1 = multiply_wide(wide_t'(first.u1), slot_value[slot_a])
        + multiply_wide(wide_t'(first.v1), slot_value[slot_b]);
    end

    // Lehmer slots apart from the first's, the bound its destination if dependent
    lehmer_a = int'($urandom % 32);
    while (lehmer_a == slot_a || lehmer_a == slot_b || lehmer_a == first_d0 || lehmer_a == first_d1) begin
      lehmer_a = int'($urandom % 32);
    end
    lehmer_b = int'($urandom % 32);
    while (lehmer_b == slot_a || lehmer_b == slot_b || lehmer_b == first_d0 || lehmer_b == first_d1
        || lehmer_b == lehmer_a) begin
      lehmer_b = int'($urandom % 32);
    end
    lehmer_l = int'($urandom % 32);
    while (lehmer_l == slot_a || lehmer_l == slot_b || lehmer_l == first_d0 || lehmer_l == first_d1
        || lehmer_l == lehmer_a || lehmer_l == lehmer_b) begin
      lehmer_l = int'($urandom % 32);
    end
    for (int k = 0; k < 3; k++) begin
      values[k] = random_value(20);
      if (values[k] < 0) begin
        values[k] = -values[k];
      end
      if (truncated(values[k]) != values[k]) begin
        values[k] = values[k] - 1;
      end
    end
    if (values[0] == 0) begin
      values[0] = 1;
    end
    write_slot(lehmer_a, values[0], shortest_length(values[0]));
    write_slot(lehmer_b, values[1], shortest_length(values[1]));
    write_slot(lehmer_l, values[2], shortest_length(values[2]));
    if (dependent) begin
      lehmer_l = first_d0;
      values[2] = truncated(first_result0);
    end
    lengths[0] = shortest_length(values[0]);
    lengths[1] = shortest_length(values[1]);
    lengths[2] = shortest_length(values[2]);
    top = (bit_length(values[0]) - 1) / 64;
    expected = 0;
    for (int k = 0; k < 3; k++) begin
      expected[384 - 128 * k - 1 -: 128] = {lehmer_limb(values[k], lengths[k], top),
        lehmer_limb(values[k], lengths[k], top - 1)};
    end
    second = blank_op(OP_LEHMER);
    second.src_a = 5'(lehmer_a);
    second.src_b = 5'(lehmer_b);
    second.src_l = 5'(lehmer_l);
    second.meta_a = meta_of(values[0]);
    second.meta_b = meta_of(values[1]);
    second.meta_l = meta_of(values[2]);
    second.lehmer_mode = 2'($urandom % 3);
    start = done_count;
    starts_before = u_lehmer.starts;

    // issue both without waiting for a completion
    @(negedge clk);
    op = first;
    op_valid = 1'b1;
    while (!op_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    #1;
    accept_cycle = clock_cycle;
    op = second;
    @(posedge clk);
    #1;
    op_valid = 1'b0;
    op = noise_op();
    stalls_before = stall_cycles;
    waited = 0;
    while (done_count < start + 2 && waited < TIMEOUT) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (done_count != start + 2) begin
      protocol_errors++;
      $display("ERROR %0d of two operations completed", done_count - start);
    end

    // results, operands, order and cycles
    check_slot(first_d0, first_result0, done_results[start % 8].meta0, ok0);
    ok1 = 1'b1;
    if (first.opcode == OP_MAT) begin
      check_slot(first_d1, first_result1, done_results[start % 8].meta1, ok1);
    end
    ok2 = (u_lehmer.captured === expected) && (u_lehmer.captured_mode == second.lehmer_mode)
      && (u_lehmer.captured_low == (top >= 2)) && (u_lehmer.starts == starts_before + 1);
    if (!ok2) begin
      $display("  Lehmer operands %h\n  expected        %h", u_lehmer.captured, expected);
    end
    // The fetch beats take the slots of the running operation's beats, except
    // where they fall into the gaps between its items or into its drain.
    first_cycles = done_cycles[start % 8] - accept_cycle + 1;
    expected_cycles = cycles_alone(first.opcode, int'(first.meta_a.len), int'(first.meta_b.len));
    extra_cycles = first_cycles - expected_cycles;
    if (extra_cycles < 0 || extra_cycles > (dependent ? 0 : 3) + (stall_cycles - stalls_before)) begin
      $display("  %s took %0d cycles, %0d alone, %0d stalls", first.opcode.name(), first_cycles,
        expected_cycles, stall_cycles - stalls_before);
      ok2 = 1'b0;
    end
    lehmer_extra[extra_cycles > 3 ? 3 : extra_cycles] += dependent ? 0 : 1;
    if (dependent == (lehmer_start_cycle < done_cycles[start % 8])) begin
      $display("  Lehmer start in cycle %0d, completion of %s in %0d", lehmer_start_cycle,
        first.opcode.name(), done_cycles[start % 8]);
      ok2 = 1'b0;
    end
    score(ok0 && ok1 && ok2, $sformatf("%s to %0d then LEHMER of %0d, %0d and %0d, %s",
      first.opcode.name(), first_d0, lehmer_a, lehmer_b, lehmer_l, dependent ? "dependent" : "independent"));
  endtask

  // the multiply array and the overlap of stream operations
  task automatic test_array(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      test_truncated_multiply((round % 4 == 0) ? 32 : 12);
      test_truncated_subtract(32);
      test_overlap(1'b0);
      test_overlap(1'b1);
      test_lehmer_background(1'b0);
      test_lehmer_background(1'b1);
      if (round % 10 == 9) begin
        $display("array round %0d: %0d passed, %0d failed", round, passed, failed);
      end
    end
    $display("FETCH under MUL or MAT: %0d, %0d, %0d and %0d times 0, 1, 2 and 3 cycles more", lehmer_extra[0],
      lehmer_extra[1], lehmer_extra[2], lehmer_extra[3]);
  endtask

  int rounds;

  // operations of the random rounds and of the cycle count
  localparam int MEASURES = 32;
  opcode_t single_ops [6] = '{OP_COPY, OP_NEG, OP_ABS, OP_SHL, OP_SHR, OP_SETI};
  opcode_t pair_ops [3] = '{OP_ADD, OP_SUB, OP_CMP};
  opcode_t measure_ops [MEASURES] = '{
    OP_COPY, OP_COPY, OP_NEG, OP_ABS, OP_ABS, OP_ADD, OP_ADD, OP_SUB, OP_CMP, OP_SHL, OP_SHL,
    OP_SHR, OP_SHR, OP_SHR, OP_SETI, OP_MUL, OP_MUL, OP_MUL, OP_MUL, OP_MAT, OP_MAT, OP_MATROW,
    OP_MATROW, OP_MATROW, OP_MATROW, OP_LEHMER, OP_SPILL, OP_SPILL, OP_FILL, OP_FILL, OP_PUSHM,
    OP_POPM};
  int measure_limbs [MEASURES] = '{
    17, 8, 17, 17, 5, 17, 8, 17, 17, 17, 5, 17, 5, 17, 1, 1, 8, 17, 32, 17, 8, 17, 17, 8, 8, 17, 17,
    8, 17, 8, 1, 1};
  int measure_shifts [MEASURES] = '{
    0, 0, 0, 0, 0, 0, 0, 0, 0, 100, 0, 100, 0, 1300, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 4, 0, 0, 0, 0, 0,
    0, 0};

  initial begin
    passed = 0;
    failed = 0;
    reported = 0;
    protocol_errors = 0;
    stall_cycles = 0;
    queue_head = 0;
    queue_count = 0;
    for (int region = 0; region < 6; region++) begin
      region_length[region] = 0;
    end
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
    $display("datapath testbench, %0d lanes, %0d rounds", LANES, rounds);

    // no control output may be unknown after reset
    @(negedge clk);
    score(!$isunknown({op_ready, op_done, multiply_clock_enable, alu_clock_enable, lehmer_clock_enable,
      bank_read_a_valid, bank_read_b_valid, bank_read_stall, bank_write_valid, bank_write_idle,
      cofactor_valid, alu_operand_valid, alu_array_valid, alu_write_valid, alu_finished,
      multiply_item_valid, multiply_result_valid, lehmer_start, xfer_read_valid}),
      "control outputs known after reset");

    // fill every slot first
    for (int slot = 0; slot < 32; slot++) begin
      load_random(slot, 32);
    end

    // array tests alone, when asked for
    if ($test$plusargs("array")) begin
      test_array(rounds);
      score(protocol_errors == 0, $sformatf("%0d protocol errors", protocol_errors));
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    test_write_pressure();
    test_write_pressure();

    // Each task is called from one place only, which keeps the compiled
    // testbench small.
    for (int round = 0; round < rounds; round++) begin
      for (int kind = 0; kind < 6; kind++) begin
        test_single(single_ops[kind], (single_ops[kind] == OP_SETI) ? 1 : 32);
      end
      for (int kind = 0; kind < 3; kind++) begin
        test_pair(pair_ops[kind], 32);
      end
      test_multiply((round % 4 == 0) ? 32 : 17);
      for (int kind = 0; kind < 2; kind++) begin
        test_matrix(kind == 0, 32);
      end
      test_spill_fill(32);
      test_background(17);
      test_lehmer();
      if (round % 5 == 0) begin
        test_queue(3, 2);
      end
      $display("round %0d: %0d passed, %0d failed", round, passed, failed);
    end

    test_matrix_lengths();
    $display("MAT lengths: %0d passed, %0d failed", passed, failed);

    // fill the queue past its 32 entries, then empty it
    test_queue(34, queue_count);
    $display("queue: %0d passed, %0d failed", passed, failed);

    // cycle counts
    for (int entry = 0; entry < MEASURES; entry++) begin
      measure(measure_ops[entry], measure_limbs[entry], measure_shifts[entry]);
    end

    score(protocol_errors == 0, $sformatf("%0d protocol errors", protocol_errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
