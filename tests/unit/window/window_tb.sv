// MATL window testbench

module window_tb;
  import engine_pkg::*;

  parameter int LANES = 4;

  localparam int WORDS = 120000;
  localparam int RECORD = 168;
  localparam int TIMEOUT = 2000;
  localparam logic [7:0] KIND_CASE = 8'h20;
  localparam int SLOT_WORDS = 32;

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
  logic [1:0]         multiply_result_high;
  logic               lehmer_start;
  logic [1:0]         lehmer_mode;
  logic [63:0]        lehmer_a_hi;
  logic [63:0]        lehmer_a_lo;
  logic [63:0]        lehmer_b_hi;
  logic [63:0]        lehmer_b_lo;
  logic [63:0]        lehmer_l_hi;
  logic [63:0]        lehmer_l_lo;
  logic               lehmer_low_present;
  logic               lehmer_approximate;
  logic               lehmer_refuse;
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
    .multiply_result_high       (multiply_result_high),
    .lehmer_start               (lehmer_start),
    .lehmer_mode                (lehmer_mode),
    .lehmer_a_hi                (lehmer_a_hi),
    .lehmer_a_lo                (lehmer_a_lo),
    .lehmer_b_hi                (lehmer_b_hi),
    .lehmer_b_lo                (lehmer_b_lo),
    .lehmer_l_hi                (lehmer_l_hi),
    .lehmer_l_lo                (lehmer_l_lo),
    .lehmer_low_present         (lehmer_low_present),
    .lehmer_approximate         (lehmer_approximate),
    .lehmer_refuse              (lehmer_refuse),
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
    .result_data       (multiply_result_data),
    .result_high       (multiply_result_high)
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

  lehmer_unit u_lehmer (
    .clk         (lehmer_clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .start       (lehmer_start),
    .mode        (lehmer_mode),
    .a_hi        (lehmer_a_hi),
    .a_lo        (lehmer_a_lo),
    .b_hi        (lehmer_b_hi),
    .b_lo        (lehmer_b_lo),
    .l_hi        (lehmer_l_hi),
    .l_lo        (lehmer_l_lo),
    .low_present (lehmer_low_present),
    .approximate (lehmer_approximate),
    .refuse      (lehmer_refuse),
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

  logic [63:0] vectors [WORDS];
  string       path;
  int          passed;
  int          failed;
  int          reported;
  int          cases;
  int          cycle;
  int          accept_cycle;
  int          issue_cycle;
  int          start_cycle;
  int          done_cycle;
  int          starts;
  int          window_latency;
  int          round_cycles;
  int          matl_cycles;
  int          protocol_errors;
  int          refused;
  int          approximate_rounds;
  int          done_total;
  int          side_starts;
  int          done_cycles [4];

  // cycle count and the Lehmer unit's events
  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      if (lehmer_start && !lehmer_busy) begin
        start_cycle <= cycle;
        starts <= starts + 1;
        if (!lehmer_clock_enable) begin
          protocol_errors++;
          $display("ERROR Lehmer start without its clock");
        end
      end
      if (lehmer_done) begin
        done_cycle <= cycle;
      end
      if (u_stream.side_begin) begin
        side_starts <= side_starts + 1;
      end
      if (op_done) begin
        done_cycles[done_total % 4] <= cycle;
        done_total <= done_total + 1;
      end
    end
  end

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

  // transfer port
  task automatic write_slot(input int slot, input int base);
    @(negedge clk);
    xfer_enable = 1'b1;
    for (int limb = 0; limb < SLOT_WORDS; limb++) begin
      xfer_valid = 1'b1;
      xfer_write = 1'b1;
      xfer_slot = 5'(slot);
      xfer_limb = 5'(limb);
      xfer_write_data = vectors[base + limb];
      @(negedge clk);
    end
    xfer_valid = 1'b0;
    xfer_write = 1'b0;
    xfer_enable = 1'b0;
  endtask

  task automatic check_slot(input int slot, input int base, input int limbs, input string what);
    logic [63:0] limb_data;
    int          wrong;
    wrong = -1;
    @(negedge clk);
    xfer_enable = 1'b1;
    for (int step = 0; step < limbs + 2; step++) begin
      if (step >= 2) begin
        limb_data = xfer_read_data;
        if (wrong < 0 && limb_data !== vectors[base + step - 2]) begin
          wrong = step - 2;
        end
      end
      xfer_valid = (step < limbs);
      xfer_write = 1'b0;
      xfer_slot = 5'(slot);
      xfer_limb = 5'(step);
      @(negedge clk);
    end
    xfer_valid = 1'b0;
    xfer_enable = 1'b0;
    score(wrong < 0, $sformatf("case %0d: %s in slot %0d differs from limb %0d", cases, what, slot, wrong));
  endtask

  // issue one operation as the sequencer does
  task automatic issue(input stream_op_t operation);
    @(negedge clk);
    op = operation;
    op_valid = 1'b1;
    while (!op_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    issue_cycle = cycle;
    if (operation.opcode == OP_MATL) begin
      accept_cycle = cycle;
    end
    #1;
    op_valid = 1'b0;
    op = '0;
  endtask

  // run one record: load, MATL with an optional COPY behind it, then check
  task automatic run_case(input int base);
    stream_op_t     operation;
    stream_result_t matl_result;
    logic [63:0]    status;
    logic [63:0]    got_row0;
    logic [63:0]    got_row1;
    logic [63:0]    got_status;
    int             slot_a;
    int             slot_b;
    int             dst0;
    int             dst1;
    int             dones;
    int             waited;
    int             starts_before;
    logic           queued;

    // in place as the program runs it, or into two other slots
    slot_a = 2 + cases % 12;
    slot_b = 17 + cases % 12;
    dst0 = (cases % 3 == 1) ? slot_a + 1 : slot_a;
    dst1 = (cases % 3 == 1) ? slot_b + 1 : slot_b;
    queued = (cases % 4 == 2);
    write_slot(slot_a, base + 8);
    write_slot(slot_b, base + 8 + SLOT_WORDS);
    write_slot(15, base + 8 + 2 * SLOT_WORDS);
    if (queued) begin
      write_slot(30, base + 8);
    end

    operation = '0;
    operation.opcode = OP_MATL;
    operation.dst0 = 5'(dst0);
    operation.dst1 = 5'(dst1);
    operation.src_a = 5'(slot_a);
    operation.src_b = 5'(slot_b);
    operation.src_l = 5'd15;
    operation.meta_a = slot_meta_t'(vectors[base + 6][19:0]);
    operation.meta_b = slot_meta_t'(vectors[base + 6][39:20]);
    operation.meta_l = slot_meta_t'(vectors[base + 6][59:40]);
    operation.imm = 16'(vectors[base][9:8]);
    operation.lehmer_mode = 2'd3 - vectors[base][9:8];
    operation.u0 = vectors[base + 1][63:32];
    operation.v0 = vectors[base + 1][31:0];
    operation.u1 = vectors[base + 2][63:32];
    operation.v1 = vectors[base + 2][31:0];
    starts_before = starts;
    issue(operation);

    // A COPY waits behind the MATL in the second operation register.
    if (queued) begin
      operation = '0;
      operation.opcode = OP_COPY;
      operation.dst0 = 5'd12;
      operation.src_a = 5'd30;
      operation.meta_a = slot_meta_t'(vectors[base + 6][19:0]);
      issue(operation);
    end

    // wait for the operations and the round
    dones = 0;
    waited = 0;
    while ((dones < (queued ? 2 : 1) || starts == starts_before || u_stream.window_round) && waited < TIMEOUT) begin
      @(posedge clk);
      #1;
      if (op_done) begin
        if (dones == 0) begin
          matl_result = result;
          matl_cycles = cycle - accept_cycle;
        end
        dones++;
      end
      waited++;
    end
    score(waited < TIMEOUT, $sformatf("case %0d: MATL or its round timed out", cases));
    score(starts == starts_before + 1, $sformatf("case %0d: %0d round starts", cases, starts - starts_before));

    // the round against the model
    status = vectors[base + 3];
    got_row0 = {lehmer_u0, lehmer_v0};
    got_row1 = {lehmer_u1, lehmer_v1};
    round_cycles = done_cycle - start_cycle;
    got_status = {32'd0, 16'(round_cycles), 5'd0, lehmer_zero, lehmer_certain, lehmer_noq, 1'b0, lehmer_qcount};
    score(got_row0 === vectors[base + 4] && got_row1 === vectors[base + 5] && got_status === status,
      $sformatf("case %0d: round %h %h %h, expected %h %h %h", cases, got_row0, got_row1, got_status,
        vectors[base + 4], vectors[base + 5], status));
    if (u_lehmer.refuse_q) begin
      refused++;
    end
    if (u_lehmer.approximate_q) begin
      approximate_rounds++;
    end

    // The round starts a fixed number of cycles after the MATL is taken.
    if (window_latency < 0) begin
      window_latency = start_cycle - accept_cycle;
    end
    score(start_cycle - accept_cycle == window_latency,
      $sformatf("case %0d: round started %0d cycles after the MATL, not %0d", cases,
        start_cycle - accept_cycle, window_latency));

    // the MAT part and the queued COPY
    score(matl_result.meta0 === slot_meta_t'(vectors[base + 7][19:0])
      && matl_result.meta1 === slot_meta_t'(vectors[base + 7][39:20]),
      $sformatf("case %0d: MATL result state %h %h, expected %h", cases, matl_result.meta0,
        matl_result.meta1, vectors[base + 7][39:0]));
    check_slot(dst0, base + 8 + 3 * SLOT_WORDS, int'(vectors[base + 7][19:14]), "row 0");
    check_slot(dst1, base + 8 + 4 * SLOT_WORDS, int'(vectors[base + 7][39:34]), "row 1");
    if (queued) begin
      check_slot(12, base + 8, int'(vectors[base + 6][19:14]), "queued copy");
    end
    score(!lehmer_clock_enable, $sformatf("case %0d: Lehmer clock left on", cases));
  endtask

  // write a positive value of the given limbs into a slot
  task automatic fill_slot(input int slot, input int limbs);
    @(negedge clk);
    xfer_enable = 1'b1;
    for (int limb = 0; limb < SLOT_WORDS; limb++) begin
      xfer_valid = 1'b1;
      xfer_write = 1'b1;
      xfer_slot = 5'(slot);
      xfer_limb = 5'(limb);
      xfer_write_data = (limb < limbs - 1) ? {$urandom, $urandom} : (limb == limbs - 1) ? 64'h4000_0000_0000_0001 : 64'd0;
      @(negedge clk);
    end
    xfer_valid = 1'b0;
    xfer_write = 1'b0;
    xfer_enable = 1'b0;
  endtask

  // cycles of MAT and MATL on the same operands, from the accept to op_done
  task automatic measure(input int limbs);
    stream_op_t operation;
    int         mat_cycles;
    int         starts_before;
    fill_slot(5, limbs);
    fill_slot(22, limbs - 1);
    operation = '0;
    operation.dst0 = 5'd6;
    operation.dst1 = 5'd23;
    operation.src_a = 5'd5;
    operation.src_b = 5'd22;
    operation.src_l = 5'd15;
    operation.meta_a = slot_meta_t'({6'(limbs), 2'b00, 12'(64 * limbs - 1)});
    operation.meta_b = slot_meta_t'({6'(limbs - 1), 2'b00, 12'(64 * limbs - 65)});
    operation.meta_l = slot_meta_t'({6'd1, 2'b00, 12'd1});
    operation.u0 = 32'sd3;
    operation.v0 = -32'sd5;
    operation.u1 = -32'sd7;
    operation.v1 = 32'sd11;
    for (int kind = 0; kind < 2; kind++) begin
      operation.opcode = (kind == 0) ? OP_MAT : OP_MATL;
      starts_before = starts;
      issue(operation);
      while (!op_done) begin
        @(posedge clk);
        #1;
      end
      if (kind == 0) begin
        mat_cycles = cycle - issue_cycle;
      end else begin
        matl_cycles = cycle - issue_cycle;
      end
      while (u_stream.window_round) begin
        @(posedge clk);
        #1;
      end
    end
    $display("CYCLES %0d limbs: MAT %0d, MATL %0d, round start %0d after the MATL", limbs, mat_cycles,
      matl_cycles, start_cycle - accept_cycle);
    score(matl_cycles - mat_cycles == ((LANES == 2) ? 16 : 8),
      $sformatf("MATL takes %0d cycles more than MAT", matl_cycles - mat_cycles));
  endtask

  // write a positive value with a chosen top limb and return its state
  task automatic fill_top(input int slot, input int limbs, input logic [63:0] top, output slot_meta_t meta);
    int length;
    @(negedge clk);
    xfer_enable = 1'b1;
    for (int limb = 0; limb < SLOT_WORDS; limb++) begin
      xfer_valid = 1'b1;
      xfer_write = 1'b1;
      xfer_slot = 5'(slot);
      xfer_limb = 5'(limb);
      xfer_write_data = (limb < limbs - 1) ? {$urandom, $urandom} : (limb == limbs - 1) ? top : 64'd0;
      @(negedge clk);
    end
    xfer_valid = 1'b0;
    xfer_write = 1'b0;
    xfer_enable = 1'b0;
    length = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (top[bit_index]) begin
        length = bit_index + 1;
      end
    end
    meta = slot_meta_t'({6'(limbs), 2'b00, 12'(64 * (limbs - 1) + length)});
  endtask

  // read a whole slot through the transfer port
  task automatic read_back(input int slot, output logic [63:0] data [SLOT_WORDS]);
    @(negedge clk);
    xfer_enable = 1'b1;
    for (int step = 0; step < SLOT_WORDS + 2; step++) begin
      if (step >= 2) begin
        data[step - 2] = xfer_read_data;
      end
      xfer_valid = (step < SLOT_WORDS);
      xfer_write = 1'b0;
      xfer_slot = 5'(slot);
      xfer_limb = 5'(step);
      @(negedge clk);
    end
    xfer_valid = 1'b0;
    xfer_enable = 1'b0;
  endtask

  // wait for the completions since a mark and the end of every round, and give the first and last
  task automatic await(input int mark, input int count, output int first_done, output int last_done);
    int waited;
    waited = 0;
    while ((done_total < mark + count || u_stream.window_round || lehmer_busy || lehmer_start) && waited < TIMEOUT) begin
      @(posedge clk);
      #1;
      waited++;
    end
    first_done = done_cycles[mark % 4];
    last_done = done_cycles[(mark + count - 1) % 4];
    score(waited < TIMEOUT && done_total == mark + count, "interplay: operations timed out");
  endtask

  function automatic logic same(input logic [63:0] left [SLOT_WORDS], input logic [63:0] right [SLOT_WORDS]);
    for (int limb = 0; limb < SLOT_WORDS; limb++) begin
      if (left[limb] !== right[limb]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // MATL next to the overlap and the LEHMER fetch of the stream control
  // Each pair runs once with its operations apart and once back to back, and the slots and the
  // Lehmer results of both runs must match. The matrix and the slots are fixed, so the rounds repeat.
  task automatic test_interplay(input int trials);
    stream_op_t  matl;
    stream_op_t  mul;
    stream_op_t  lehmer;
    slot_meta_t  meta;
    logic [63:0] alone0 [SLOT_WORDS];
    logic [63:0] alone1 [SLOT_WORDS];
    logic [63:0] alone2 [SLOT_WORDS];
    logic [63:0] paired0 [SLOT_WORDS];
    logic [63:0] paired1 [SLOT_WORDS];
    logic [63:0] paired2 [SLOT_WORDS];
    logic [63:0] round_alone [2];
    logic [63:0] round_paired [2];
    int          first_done;
    int          last_done;
    int          mul_cycles;
    int          limbs;
    int          overlapped;
    int          fetched_under;
    int          dependent;
    int          start_mark;
    int          mark;
    overlapped = 0;
    fetched_under = 0;
    for (int trial = 0; trial < trials; trial++) begin
      limbs = 6 + trial % 20;
      dependent = trial % 3 == 2;
      matl = '0;
      mul = '0;
      lehmer = '0;
      fill_top(5, limbs, {$urandom | 32'h1, $urandom}, matl.meta_a);
      fill_top(22, limbs, {$urandom % 32'h8000_0000, $urandom}, matl.meta_b);
      fill_top(15, 2, 64'd1, matl.meta_l);
      matl.opcode = OP_MATL;
      matl.dst0 = 5'd6;
      matl.dst1 = 5'd23;
      matl.src_a = 5'd5;
      matl.src_b = 5'd22;
      matl.src_l = 5'd15;
      matl.imm = 16'd0;
      matl.lehmer_mode = 2'd0;
      matl.u0 = 32'sd1;
      matl.v0 = 32'sd0;
      matl.u1 = 32'sd0;
      matl.v1 = 32'sd1;
      matl.truncate = 1'b0;

      // MATL, then a MUL that overlaps its drain or reads its second destination
      fill_top(8, 1 + trial % 4, {$urandom, $urandom}, mul.meta_a);
      fill_top(9, 1 + trial % 3, {$urandom, $urandom}, mul.meta_b);
      mul.opcode = OP_MUL;
      mul.dst0 = 5'd11;
      mul.src_a = dependent ? 5'd23 : 5'd8;
      mul.src_b = 5'd9;
      if (dependent) begin
        mul.meta_a = matl.meta_b;
      end
      fill_top(23, 1, 64'd0, meta);
      fill_top(6, 1, 64'd0, meta);
      mark = done_total;
      issue(matl);
      await(mark, 1, first_done, last_done);
      read_back(6, alone0);
      read_back(23, alone1);
      round_alone[0] = {lehmer_u0, lehmer_v0};
      round_alone[1] = {lehmer_u1, lehmer_v1, 18'd0, lehmer_zero, lehmer_certain, lehmer_noq, 1'b0, lehmer_qcount};
      fill_top(11, 1, 64'd0, meta);
      mark = done_total;
      issue(mul);
      await(mark, 1, first_done, last_done);
      mul_cycles = last_done - issue_cycle;
      read_back(11, alone2);
      fill_top(23, 1, 64'd0, meta);
      fill_top(6, 1, 64'd0, meta);
      fill_top(11, 1, 64'd0, meta);
      mark = done_total;
      issue(matl);
      issue(mul);
      await(mark, 2, first_done, last_done);
      read_back(6, paired0);
      read_back(23, paired1);
      read_back(11, paired2);
      round_paired[0] = {lehmer_u0, lehmer_v0};
      round_paired[1] = {lehmer_u1, lehmer_v1, 18'd0, lehmer_zero, lehmer_certain, lehmer_noq, 1'b0, lehmer_qcount};
      score(same(paired0, alone0) && same(paired1, alone1) && round_paired[0] === round_alone[0] && round_paired[1] === round_alone[1],
        $sformatf("interplay %0d: MATL with a MUL behind it differs from MATL alone", trial));
      score(same(paired2, alone2), $sformatf("interplay %0d: MUL behind MATL differs from MUL alone", trial));
      if (!same(paired2, alone2)) begin
        for (int limb = 0; limb < 8; limb++) begin
          $display("  limb %0d alone %h paired %h", limb, alone2[limb], paired2[limb]);
        end
      end
      if (last_done - first_done < mul_cycles - 1) begin
        overlapped++;
      end
      score(!dependent || last_done - first_done >= mul_cycles - 1,
        $sformatf("interplay %0d: MUL on a MATL destination overlapped it", trial));

      // MATL waiting behind a running MUL
      mul.src_a = 5'd8;
      mul.meta_a = slot_meta_t'({6'd4, 2'b00, 12'd256});
      fill_top(8, 4, 64'h8000_0000_0000_0000, meta);
      fill_top(23, 1, 64'd0, meta);
      fill_top(6, 1, 64'd0, meta);
      mark = done_total;
      issue(mul);
      issue(matl);
      await(mark, 2, first_done, last_done);
      read_back(6, paired0);
      read_back(23, paired1);
      round_paired[0] = {lehmer_u0, lehmer_v0};
      round_paired[1] = {lehmer_u1, lehmer_v1, 18'd0, lehmer_zero, lehmer_certain, lehmer_noq, 1'b0, lehmer_qcount};
      score(same(paired0, alone0) && same(paired1, alone1) && round_paired[0] === round_alone[0] && round_paired[1] === round_alone[1],
        $sformatf("interplay %0d: MATL behind a MUL differs from MATL alone", trial));

      // LEHMER on other slots, alone and then issued once the MATL round is done
      fill_top(24, 3, {1'b1, 31'($urandom), $urandom}, lehmer.meta_a);
      fill_top(25, 3, {2'b01, 30'($urandom), $urandom}, lehmer.meta_b);
      fill_top(26, 2, {$urandom, $urandom}, lehmer.meta_l);
      lehmer.opcode = OP_LEHMER;
      lehmer.src_a = 5'd24;
      lehmer.src_b = 5'd25;
      lehmer.src_l = 5'd26;
      lehmer.lehmer_mode = 2'(trial % 3);
      mark = done_total;
      issue(lehmer);
      await(mark, 1, first_done, last_done);
      round_alone[0] = {lehmer_u0, lehmer_v0};
      round_alone[1] = {lehmer_u1, lehmer_v1, 18'd0, lehmer_zero, lehmer_certain, lehmer_noq, 1'b0, lehmer_qcount};
      if (trial % 2 == 0) begin
        fill_top(15, 30, 64'h1, matl.meta_l);
        matl.imm = 16'd1;
      end
      mark = done_total;
      issue(matl);
      while (!lehmer_done) begin
        @(posedge clk);
        #1;
      end
      start_mark = side_starts;
      issue(lehmer);
      await(mark, 2, first_done, last_done);
      if (side_starts > start_mark) begin
        fetched_under++;
      end
      round_paired[0] = {lehmer_u0, lehmer_v0};
      round_paired[1] = {lehmer_u1, lehmer_v1, 18'd0, lehmer_zero, lehmer_certain, lehmer_noq, 1'b0, lehmer_qcount};
      score(round_paired[0] === round_alone[0] && round_paired[1] === round_alone[1],
        $sformatf("interplay %0d: LEHMER issued under MATL differs from LEHMER alone", trial));
      read_back(6, paired0);
      read_back(23, paired1);
      score(same(paired0, alone0) && same(paired1, alone1),
        $sformatf("interplay %0d: MATL with a LEHMER under it differs from MATL alone", trial));
    end
    $display("interplay: %0d trials, %0d MULs overlapped a MATL, %0d LEHMERs fetched under one", trials,
      overlapped, fetched_under);
    score(overlapped > 0, "interplay: no MUL overlapped a MATL");
    score(fetched_under > 0, "interplay: no LEHMER fetched under a MATL");
  endtask

  initial begin
    passed = 0;
    failed = 0;
    reported = 0;
    cases = 0;
    starts = 0;
    refused = 0;
    approximate_rounds = 0;
    done_total = 0;
    side_starts = 0;
    protocol_errors = 0;
    window_latency = -1;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/window/window.mem";
    end
    for (int i = 0; i < WORDS; i++) begin
      vectors[i] = '1;
    end
    $readmemh(path, vectors);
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
    $display("window testbench, %0d lanes, vectors from %s", LANES, path);

    for (int base = 0; base + RECORD <= WORDS && vectors[base][63:56] == KIND_CASE; base += RECORD) begin
      run_case(base);
      cases++;
      if (cases % 50 == 0) begin
        $display("case %0d: %0d passed, %0d failed", cases, passed, failed);
      end
    end

    measure(17);
    measure(4);
    test_interplay(24);
    score(cases > 0, "no cases read");
    score(protocol_errors == 0, $sformatf("%0d protocol errors", protocol_errors));
    $display("CYCLES window start %0d after MATL, last MATL %0d, last round %0d", window_latency,
      matl_cycles, round_cycles);
    $display("%0d cases, %0d approximate, %0d refused", cases, approximate_rounds, refused);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
