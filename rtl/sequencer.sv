// Microcode sequencer

module sequencer
  import engine_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // microcode ROM
  output logic [9:0]         rom_address,
  input  logic [63:0]        rom_word,

  // stream control
  output logic               op_valid,
  input  logic               op_ready,
  output stream_op_t         op,
  input  logic               op_done,
  input  stream_result_t     result,

  // Lehmer unit
  input  logic signed [31:0] lehmer_u0,
  input  logic signed [31:0] lehmer_v0,
  input  logic signed [31:0] lehmer_u1,
  input  logic signed [31:0] lehmer_v1,
  input  logic [6:0]         lehmer_qcount,
  input  logic               lehmer_noq,
  input  logic               lehmer_certain,
  input  logic               lehmer_zero,
  input  logic               lehmer_done,

  // form input
  output logic               recv_request,
  input  logic               recv_done,
  input  logic [7:0]         recv_tag,
  input  logic               recv_error,
  output logic               input_hold,
  input  logic               input_held,
  input  logic               input_busy,

  // form output
  output logic               send_request,
  input  logic               send_done,
  output logic [7:0]         send_tag,
  output logic               send_error,
  output logic [5:0]         send_length0,
  output logic [5:0]         send_length1,
  output logic [5:0]         send_length2,
  output logic               send_sign0,
  output logic               send_sign1,
  output logic               send_sign2,
  input  logic               output_busy,
  input  logic               result_sent,
  input  logic               result_error_sent,

  // transfer port
  output logic               xfer_enable,
  output logic               config_xfer_valid,
  output logic [4:0]         config_xfer_slot,
  output logic [4:0]         config_xfer_limb,
  output logic [63:0]        config_xfer_data,

  // configuration port
  input  logic               config_request,
  input  logic               config_write,
  input  logic [5:0]         config_address,
  input  logic [63:0]        config_write_data,
  input  logic [4:0]         config_limb,
  input  logic               config_select_l,
  output logic               config_done,
  output logic [63:0]        config_read_data,
  output logic               config_error,

  // status
  output logic               configured,
  output logic [4:0]         limbs,
  input  logic [3:0]         input_forms,
  input  logic [3:0]         output_forms,
  input  logic               input_full,
  input  logic               output_full
);

  // Fetch
  logic        take;
  logic        redirect;
  logic [9:0]  redirect_address;
  logic        decode_valid;
  logic [63:0] decode_word;
  logic [9:0]  decode_address;
  logic        decode_predicted;
  logic        decode_held;
  logic        stack_fault;

  sequencer_fetch u_fetch (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .rom_address      (rom_address),
    .rom_word         (rom_word),
    .take             (take),
    .redirect         (redirect),
    .redirect_address (redirect_address),
    .decode_valid     (decode_valid),
    .decode_word      (decode_word),
    .decode_address   (decode_address),
    .decode_predicted (decode_predicted),
    .decode_held      (decode_held),
    .stack_fault      (stack_fault)
  );

  // Decode
  uinst_t      instruction;
  logic [5:0]  code;
  logic        decode_stream;
  logic        decode_fill;
  logic [31:0] decode_immediate;
  logic        decode_background;
  logic        decode_round;
  logic        decode_truncate;
  logic        decode_hazard;
  logic [31:0] shift_register;
  logic [2:0]  shift_index;
  logic        bypass_b;

  assign instruction = decode_word;
  assign code = decode_word[63:58];
  assign decode_stream = (((code >= OP_COPY) & (code <= OP_POPM)) | (code == OP_MATL) | (code == OP_RCP)
    | (code == OP_DIVSTEP)) & !decode_round;
  assign decode_fill = code == OP_FILL;
  assign decode_immediate = (code == OP_LOOP) ? 32'd1 : {{16{instruction.imm[15]}}, instruction.imm};

  // Bit 32 runs these in the background and is ignored on every other opcode.
  assign decode_background = instruction.background & ((code == OP_MAT) | (code == OP_MATROW)
    | (code == OP_MUL) | (code == OP_ADD) | (code == OP_SUB) | (code == OP_COPY) | (code == OP_NEG)
    | (code == OP_MATL) | (code == OP_RCP));

  // LEHMER.W collects the MATL round
  assign decode_round = (code == OP_LEHMER) & instruction.background;

  // Bit 33 truncates MUL and SUB to R[c] limbs
  assign decode_truncate = instruction.use_reg & ((code == OP_MUL) | (code == OP_SUB));

  // Slot state
  logic           stream_done;
  logic           slot_write0;
  slot_t          slot_write0_slot;
  slot_meta_t     slot_write0_meta;
  logic           slot_write1;
  slot_t          slot_write1_slot;
  logic           form_load;
  logic           commit;
  logic [15:0]    iterations;
  slot_meta_t     slot_meta_a;
  slot_meta_t     slot_meta_b;
  slot_meta_t     slot_meta_d;
  slot_meta_t     region_meta;
  slot_meta_t     form_meta0;
  slot_meta_t     form_meta1;
  slot_meta_t     form_meta2;

  // Execute stage
  logic               execute_valid;
  logic               execute_stream;
  logic               execute_recv;
  logic               execute_send;
  logic               execute_branch;
  logic               execute_loop;
  logic               execute_tick;
  logic               execute_seterr;
  logic               execute_setm;
  logic               execute_get;
  logic               execute_move;
  logic               execute_write;
  logic               execute_compare;
  logic               execute_use_immediate;
  logic               execute_subtract;
  logic               execute_predicted;
  logic               execute_result0;
  logic               execute_mat;
  logic               execute_fill;
  logic               execute_spill;
  logic               execute_cmp;
  logic               execute_popm;
  logic               execute_lehmer;
  logic               execute_round;
  logic               execute_background;
  logic               execute_brbits;
  logic               execute_divstep;
  logic               execute_bits_below;
  logic [2:0]         execute_write_index;
  logic [2:0]         execute_a;
  logic [2:0]         execute_b;
  logic [5:0]         execute_c;
  logic [31:0]        execute_immediate;
  logic [9:0]         execute_target;
  logic [9:0]         execute_next_address;
  slot_meta_t         execute_meta_a;
  logic               execute_done;

  // Architectural state
  // Packed arrays: each entry loads on a gated clock of its own, and an unpacked array
  // reads as a memory with one clock per entry, which Yosys cannot map to flops.
  logic [0:SCALAR_REGS-1][31:0] registers;
  logic signed [31:0] m_u0;
  logic signed [31:0] m_v0;
  logic signed [31:0] m_u1;
  logic signed [31:0] m_v1;
  logic signed [31:0] m_u0_next;
  logic signed [31:0] m_v0_next;
  logic signed [31:0] m_u1_next;
  logic signed [31:0] m_v1_next;
  logic               flag_lt;
  logic               flag_eq;
  logic               flag_gt;
  logic [6:0]         quotient_count;
  logic               flag_noq;
  logic               flag_certain;
  logic               flag_zero;
  logic               form_error;
  logic               overflow;
  logic               form_active;
  logic [7:0]         tag;

  // Scalar datapath
  logic [31:0]        operand_a;
  logic [31:0]        operand_b;
  logic [31:0]        sum;
  logic [31:0]        get_value;
  logic [31:0]        write_value;
  logic               write_enable;
  logic               condition;
  logic               taken;
  logic               recv_event;
  logic               send_event;
  logic               port_request;
  logic               port_free;

  sequencer_slots u_slots (
    .clk                (clk),
    .rst                (rst),
    .write0             (slot_write0),
    .write0_slot        (slot_write0_slot),
    .write0_meta        (slot_write0_meta),
    .write1             (slot_write1),
    .write1_slot        (slot_write1_slot),
    .write1_meta        (result.meta1),
    .region_write       (stream_done & execute_spill),
    .region_write_index (op.region),
    .region_write_meta  (op.meta_a),
    .form_load          (form_load),
    .config_load        (commit),
    .limbs              (limbs),
    .read_a             (instruction.a[4:0]),
    .read_b             (instruction.b[4:0]),
    .read_d             ((code == OP_MATL) ? SLOT_L : ((code == OP_DIVSTEP) ? instruction.c[4:0] : instruction.d[4:0])),
    .region_read        (instruction.a[2:0]),
    .meta_a             (slot_meta_a),
    .meta_b             (slot_meta_b),
    .meta_d             (slot_meta_d),
    .region_meta        (region_meta),
    .form_meta0         (form_meta0),
    .form_meta1         (form_meta1),
    .form_meta2         (form_meta2)
  );

  // Background operations
  // Completions arrive in issue order, so while any background operation is in flight every op_done
  // belongs to the oldest one. A foreground operation completes only after all of them.
  localparam int BACKGROUND_DEPTH = 4;

  typedef struct packed {
    slot_t dst0;
    slot_t dst1;
    logic  both;
    logic  writes;
  } background_t;

  // Packed arrays: each entry loads on a gated clock of its own, and an unpacked array
  // reads as a memory with one clock per entry, which Yosys cannot map to flops.
  background_t [0:BACKGROUND_DEPTH-1] background_queue;
  logic [BACKGROUND_DEPTH-1:0] background_valid;
  logic [1:0]  background_head;
  logic [1:0]  background_tail;
  logic [2:0]  background_count;
  logic        background_active;
  logic        background_issue;
  logic        background_done;
  logic [31:0] pending;
  logic [31:0] pending_kept;
  logic [31:0] pending_issued;
  logic        active_kept;
  logic        hazard_held;

  assign background_issue = take & decode_background;
  assign background_done = op_done & background_active;

  // Take selects between results prepared without it, so it stays the last input.
  logic [2:0]  count_kept;
  logic [2:0]  count_issued;

  assign count_kept = background_count - 3'(background_done);
  assign count_issued = background_count + 3'd1 - 3'(background_done);
  assign active_kept = count_kept != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      background_valid <= '0;
      background_head <= '0;
      background_tail <= '0;
      background_count <= '0;
      background_active <= 1'b0;
    end else begin
      if (background_issue) begin
        background_valid[background_tail] <= 1'b1;
        background_tail <= background_tail + 2'd1;
      end
      if (background_done) begin
        background_valid[background_head] <= 1'b0;
        background_head <= background_head + 2'd1;
      end
      background_count <= background_issue ? count_issued : count_kept;
      background_active <= background_issue | active_kept;
    end
  end

  // Clock a queue entry in the cycle that issues into it
  for (genvar entry = 0; entry < BACKGROUND_DEPTH; entry++) begin : g_background_entry
    logic entry_clk;

    clock_gate u_background_gate (
      .clk         (clk),
      .enable      ((background_issue & (background_tail == 2'(entry))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      background_queue[entry].dst0 <= instruction.d[4:0];
      background_queue[entry].dst1 <= instruction.c[4:0];
      background_queue[entry].both <= (code == OP_MAT) | (code == OP_MATL);
      background_queue[entry].writes <= code != OP_RCP;
    end
  end

  // Mark the slots that background operations will write
  // The mask is registered with the queue, so decode selects its bits straight from flops. It is
  // built from the entries that stay after this cycle's completion and the one issued in it.
  always_comb begin
    pending_kept = '0;
    for (int i = 0; i < BACKGROUND_DEPTH; i++) begin
      if (background_valid[i] & background_queue[i].writes
        & !(background_done & (background_head == 2'(i)))) begin
        pending_kept[background_queue[i].dst0] = 1'b1;
        if (background_queue[i].both) begin
          pending_kept[background_queue[i].dst1] = 1'b1;
        end
      end
    end
  end

  // Track the round of the last MATL
  // A MATL or a plain LEHMER waits while that round is uncollected, because the unit takes one
  // round at a time.
  logic round_pending;
  logic round_kept;
  logic round_collect;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_pending <= 1'b0;
    end else if (take & (code == OP_MATL)) begin
      round_pending <= 1'b1;
    end else if (lehmer_done) begin
      round_pending <= 1'b0;
    end
  end

  assign round_kept = round_pending & !lehmer_done;

  always_comb begin
    pending_issued = '0;
    pending_issued[instruction.d[4:0]] = code != OP_RCP;
    if ((code == OP_MAT) | (code == OP_MATL)) begin
      pending_issued[instruction.c[4:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= take ? pending_kept | (decode_background ? pending_issued : '0) : pending_kept;
    end
  end

  // Hold an instruction that reads the state of a pending slot
  // Stream operations take their source lengths at issue, so they wait as well. RECV and SEND move
  // whole forms through the banks, and a background operation can still set the overflow flag, so
  // these and BR on OVF wait until no background operation is left.
  function automatic logic hold_for(input logic [63:0] word, input logic [31:0] mask, input logic active,
    input logic round);
    uinst_t     fields;
    logic [5:0] opcode;
    logic       collects;
    logic       reads_state_a;
    logic       reads_state_b;
    logic       reads_sources;
    fields = word;
    opcode = word[63:58];
    collects = (opcode == OP_LEHMER) & fields.background;
    reads_state_a = ((opcode == OP_GET) & ((fields.c == GET_LEN) | (fields.c == GET_BITS)
      | (fields.c == GET_SIGN))) | ((opcode == OP_BR) & (fields.c >= COND_SZ)
      & (fields.c <= COND_SNNEG)) | (opcode == OP_BRBITS);
    reads_state_b = opcode == OP_BRBITS;
    reads_sources = (((opcode >= OP_COPY) & (opcode <= OP_POPM)) | (opcode == OP_MATL) | (opcode == OP_RCP)
      | (opcode == OP_DIVSTEP)) & !collects
      & (mask[fields.a[4:0]] | mask[fields.b[4:0]] | ((opcode == OP_LEHMER) & mask[fields.d[4:0]])
      | ((opcode == OP_MATL) & mask[SLOT_L]) | ((opcode == OP_DIVSTEP) & mask[fields.c[4:0]]));
    return (reads_state_a & mask[fields.a[4:0]]) | (reads_state_b & mask[fields.b[4:0]]) | reads_sources
      | (((opcode == OP_RECV) | (opcode == OP_SEND) | ((opcode == OP_BR) & (fields.c == COND_OVF)))
      & active)
      | (((opcode == OP_MATL) | ((opcode == OP_LEHMER) & !collects)) & round);
  endfunction

  // Decide the hold one cycle ahead for a word that stays in decode. Nothing
  // issues while it stays, so the mask it will see is the one kept after this
  // cycle's completion, and the round flag is the one kept after this cycle's
  // Lehmer done. A word fresh from the ROM is checked on the ROM's own
  // register, ahead of the fetch hold multiplexer.
  always_ff @(posedge clk) begin
    if (rst) begin
      hazard_held <= 1'b0;
    end else begin
      hazard_held <= hold_for(decode_word, pending_kept, active_kept, round_kept);
    end
  end

  assign decode_hazard = decode_held ? hazard_held : hold_for(rom_word, pending, background_active, round_pending);

  // Retire the executing instruction
  assign recv_event = recv_request & recv_done;
  assign send_event = send_request & send_done;
  assign stream_done = execute_valid & execute_stream & !execute_background & op_done
    & !background_active;
  always_comb begin
    execute_done = 1'b1;
    if (execute_stream) begin
      execute_done = execute_background ? (op_valid & op_ready) : stream_done;
    end
    if (execute_recv) begin
      execute_done = recv_event;
    end
    if (execute_send) begin
      execute_done = send_event;
    end
    if (execute_round) begin
      execute_done = lehmer_done | !round_pending;
    end
  end
  assign round_collect = execute_valid & execute_round & (lehmer_done | !round_pending);

  // Read the scalar operands
  assign operand_a = registers[execute_a];
  assign operand_b = execute_use_immediate ? execute_immediate : registers[execute_b];
  assign sum = operand_a + (execute_subtract ? ~operand_b : operand_b) + 32'(execute_subtract);

  always_comb begin
    case (execute_c)
      GET_LEN: get_value = 32'(execute_meta_a.len);
      GET_BITS: get_value = 32'(execute_meta_a.bits);
      GET_QCOUNT: get_value = 32'(quotient_count);
      GET_U0: get_value = m_u0;
      GET_V0: get_value = m_v0;
      GET_U1: get_value = m_u1;
      GET_V1: get_value = m_v1;
      GET_LIMBS: get_value = 32'(limbs);
      GET_ITERATIONS: get_value = 32'(iterations);
      GET_SIGN: get_value = 32'(execute_meta_a.sign);
      default: get_value = '0;
    endcase
  end

  always_comb begin
    write_value = sum;
    if (execute_move) begin
      write_value = execute_immediate;
    end
    if (execute_get) begin
      write_value = get_value;
    end
  end
  assign write_enable = execute_valid & execute_write;

  // Decide the branch
  always_comb begin
    case (execute_c)
      COND_EQ: condition = flag_eq;
      COND_NE: condition = !flag_eq;
      COND_LT: condition = flag_lt;
      COND_GE: condition = !flag_lt;
      COND_GT: condition = flag_gt;
      COND_LE: condition = !flag_gt;
      COND_NOQ: condition = flag_noq;
      COND_QOK: condition = !flag_noq;
      COND_CERT: condition = flag_certain;
      COND_NCERT: condition = !flag_certain;
      COND_LZERO: condition = flag_zero;
      COND_NLZERO: condition = !flag_zero;
      COND_SZ: condition = execute_meta_a.zero;
      COND_SNZ: condition = !execute_meta_a.zero;
      COND_SNEG: condition = execute_meta_a.sign;
      COND_SNNEG: condition = !execute_meta_a.sign;
      COND_RZ: condition = operand_a == '0;
      COND_RNZ: condition = operand_a != '0;
      COND_RODD: condition = operand_a[0];
      COND_REVEN: condition = !operand_a[0];
      COND_OVF: condition = overflow;
      COND_ERRF: condition = form_error;
      default: condition = 1'b0;
    endcase
    if (execute_brbits) begin
      condition = (execute_c == BITS_LT) ? execute_bits_below : (execute_c == BITS_GE) & !execute_bits_below;
    end
  end

  // LOOP tests the register before its decrement is written, so it branches unless R[a] is 1.
  assign taken = execute_loop ? (operand_a != 32'd1) : condition;
  assign redirect = execute_valid & (execute_branch | execute_loop) & (taken != execute_predicted);
  assign redirect_address = taken ? execute_target : execute_next_address;

  // Advance decode into execute
  assign take = decode_valid & (!execute_valid | execute_done) & !redirect & !port_request
    & !decode_hazard;
  assign port_free = !(execute_valid & (execute_stream | execute_send)) & !background_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      execute_valid <= 1'b0;
      execute_stream <= 1'b0;
      execute_recv <= 1'b0;
      execute_send <= 1'b0;
      execute_branch <= 1'b0;
      execute_loop <= 1'b0;
      execute_tick <= 1'b0;
      execute_seterr <= 1'b0;
      execute_setm <= 1'b0;
      execute_get <= 1'b0;
      execute_move <= 1'b0;
      execute_write <= 1'b0;
      execute_compare <= 1'b0;
      execute_use_immediate <= 1'b0;
      execute_subtract <= 1'b0;
      execute_predicted <= 1'b0;
      execute_result0 <= 1'b0;
      execute_mat <= 1'b0;
      execute_fill <= 1'b0;
      execute_spill <= 1'b0;
      execute_cmp <= 1'b0;
      execute_popm <= 1'b0;
      execute_lehmer <= 1'b0;
      execute_round <= 1'b0;
      execute_background <= 1'b0;
      execute_brbits <= 1'b0;
      execute_divstep <= 1'b0;
      execute_bits_below <= 1'b0;
      execute_write_index <= '0;
      execute_a <= '0;
      execute_b <= '0;
      execute_c <= '0;
    end else if (take) begin
      execute_valid <= 1'b1;
      execute_stream <= decode_stream;
      execute_recv <= code == OP_RECV;
      execute_send <= code == OP_SEND;
      execute_branch <= (code == OP_BR) | (code == OP_BRBITS);
      execute_loop <= code == OP_LOOP;
      execute_tick <= code == OP_TICK;
      execute_seterr <= code == OP_SETERR;
      execute_setm <= code == OP_SETM;
      execute_get <= code == OP_GET;
      execute_move <= code == OP_MOVI;
      execute_write <= ((code >= OP_MOVI) & (code <= OP_GET) & (code != OP_CMPR) & (code != OP_CMPI)) | (code == OP_LOOP);
      execute_compare <= (code == OP_CMPR) | (code == OP_CMPI);
      execute_use_immediate <= (code == OP_ADDI) | (code == OP_CMPI) | (code == OP_LOOP);
      execute_subtract <= (code == OP_SUBR) | (code == OP_CMPR) | (code == OP_CMPI) | (code == OP_LOOP);
      execute_predicted <= decode_predicted;
      execute_result0 <= ((code >= OP_COPY) & (code <= OP_MATROW) & (code != OP_CMP)) | (code == OP_MATL);
      execute_mat <= (code == OP_MAT) | (code == OP_MATL);
      execute_fill <= decode_fill;
      execute_spill <= code == OP_SPILL;
      execute_cmp <= code == OP_CMP;
      execute_popm <= code == OP_POPM;
      execute_lehmer <= code == OP_LEHMER;
      execute_round <= decode_round;
      execute_background <= decode_background;
      execute_brbits <= code == OP_BRBITS;
      execute_divstep <= code == OP_DIVSTEP;
      execute_bits_below <= slot_meta_a.bits < slot_meta_b.bits;
      execute_write_index <= (code == OP_LOOP) ? instruction.a[2:0] : instruction.d[2:0];
      execute_a <= instruction.a[2:0];
      execute_b <= instruction.b[2:0];
      execute_c <= instruction.c;
    end else if (execute_done) begin
      execute_valid <= 1'b0;
    end
  end

  logic execute_clk;

  clock_gate u_execute_gate (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gated_clk   (execute_clk)
  );

  always_ff @(posedge execute_clk) begin
    if (rst) begin
      execute_immediate <= '0;
      execute_target <= '0;
      execute_next_address <= '0;
      execute_meta_a <= '0;
    end else begin
      execute_immediate <= decode_immediate;
      execute_target <= instruction.target;
      execute_next_address <= decode_address + 10'd1;
      execute_meta_a <= slot_meta_a;
    end
  end

  // Issue the stream operation
  // The decode stage reads R[b] and M as the executing instruction leaves them, so a SETM or MOVI
  // just ahead of the operation needs no stall.
  // MATROW reads slot b, so its digit offset register sits in c[5:3]. A truncated MUL or SUB takes
  // its limb count from R[c].
  assign shift_index = (instruction.opcode == OP_MATROW) ? instruction.c[5:3]
    : (decode_truncate ? instruction.c[2:0] : instruction.b[2:0]);
  assign bypass_b = write_enable & (execute_write_index == shift_index);
  assign shift_register = bypass_b ? write_value : registers[shift_index];

  // The fields load whenever the register is free, so take drives op_valid alone. They hold while
  // the stream control has not taken the operation and while a foreground operation runs, whose
  // completion still reads them.
  logic op_load;

  assign op_load = !(op_valid & !op_ready)
    & !(execute_valid & execute_stream & !execute_background & !stream_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      if (op_valid & op_ready) begin
        op_valid <= 1'b0;
      end
      if (take & decode_stream) begin
        op_valid <= 1'b1;
      end
    end
  end

  logic op_clk;

  clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_load | rst),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    if (rst) begin
      op <= '0;
    end else begin
      op.opcode <= opcode_t'(code);
      op.dst0 <= instruction.d[4:0];
      op.dst1 <= instruction.c[4:0];
      op.src_a <= instruction.a[4:0];
      op.src_b <= instruction.b[4:0];
      op.src_l <= (code == OP_MATL) ? SLOT_L : ((code == OP_DIVSTEP) ? instruction.c[4:0] : instruction.d[4:0]);
      op.meta_a <= decode_fill ? region_meta : slot_meta_a;
      op.meta_b <= slot_meta_b;
      op.meta_l <= slot_meta_d;
      op.shift <= instruction.use_reg ? shift_register[11:0] : instruction.imm[11:0];
      op.imm <= instruction.imm;
      op.row <= instruction.c[0];
      op.region <= decode_fill ? instruction.a[2:0] : instruction.d[2:0];
      op.lehmer_mode <= instruction.c[1:0];
      op.u0 <= m_u0_next;
      op.v0 <= m_v0_next;
      op.u1 <= m_u1_next;
      op.v1 <= m_v1_next;
      op.truncate <= decode_truncate;
    end
  end

  // Update the slot state on completion
  // FILL restores the state recorded by its SPILL, which the stream control does not see.
  assign slot_write0 = (background_done & background_queue[background_head].writes)
    | (stream_done & (execute_result0 | execute_fill | execute_divstep));
  assign slot_write0_slot = background_done ? background_queue[background_head].dst0 : op.dst0;
  assign slot_write0_meta = (execute_fill & !background_done) ? op.meta_a : result.meta0;
  assign slot_write1 = background_done ? background_queue[background_head].both
    : stream_done & (execute_mat | execute_divstep);
  assign slot_write1_slot = background_done ? background_queue[background_head].dst1 : op.dst1;

  // Write the scalar registers
  for (genvar index = 0; index < SCALAR_REGS; index++) begin : g_register
    logic register_clk;

    clock_gate u_register_gate (
      .clk         (clk),
      .enable      ((write_enable & (execute_write_index == 3'(index))) | rst),
      .test_enable (scan_en),
      .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk) begin
      if (rst) begin
        registers[index] <= '0;
      end else begin
        registers[index] <= write_value;
      end
    end
  end

  // Load the matrix register
  always_comb begin
    m_u0_next = m_u0;
    m_v0_next = m_v0;
    m_u1_next = m_u1;
    m_v1_next = m_v1;
    if (execute_valid & execute_setm & !execute_c[0]) begin
      m_u0_next = operand_a;
      m_v0_next = operand_b;
    end
    if (execute_valid & execute_setm & execute_c[0]) begin
      m_u1_next = operand_a;
      m_v1_next = operand_b;
    end
    if (stream_done & execute_popm) begin
      m_u0_next = result.u0;
      m_v0_next = result.v0;
      m_u1_next = result.u1;
      m_v1_next = result.v1;
    end
    if ((stream_done & execute_lehmer) | round_collect) begin
      m_u0_next = lehmer_u0;
      m_v0_next = lehmer_v0;
      m_u1_next = lehmer_u1;
      m_v1_next = lehmer_v1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_u0 <= '0;
      m_v0 <= '0;
      m_u1 <= '0;
      m_v1 <= '0;
    end else begin
      m_u0 <= m_u0_next;
      m_v0 <= m_v0_next;
      m_u1 <= m_u1_next;
      m_v1 <= m_v1_next;
    end
  end

  // Set the flags
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_lt <= 1'b0;
      flag_eq <= 1'b0;
      flag_gt <= 1'b0;
      flag_noq <= 1'b0;
      flag_certain <= 1'b0;
      flag_zero <= 1'b0;
    end else begin
      if (execute_valid & execute_compare) begin
        flag_lt <= $signed(operand_a) < $signed(operand_b);
        flag_eq <= operand_a == operand_b;
        flag_gt <= ($signed(operand_a) >= $signed(operand_b)) & (operand_a != operand_b);
      end
      if (stream_done & (execute_cmp | execute_divstep)) begin
        flag_lt <= result.cmp_lt;
        flag_eq <= result.cmp_eq;
        flag_gt <= !result.cmp_lt & !result.cmp_eq;
      end
      if ((stream_done & execute_lehmer) | round_collect) begin
        flag_noq <= lehmer_noq;
        flag_certain <= lehmer_certain;
        flag_zero <= lehmer_zero;
      end
    end
  end

  // Take the quotient count as a Lehmer round is collected
  logic quotient_clk;

  clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      ((stream_done & execute_lehmer) | round_collect | rst),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    if (rst) begin
      quotient_count <= '0;
    end else begin
      quotient_count <= lehmer_qcount;
    end
  end

  // Track the form
  // A return stack fault belongs to the instruction after the one retiring, so it is applied last.
  always_ff @(posedge clk) begin
    if (rst) begin
      form_error <= 1'b0;
      overflow <= 1'b0;
      form_active <= 1'b0;
    end else begin
      if (recv_event) begin
        form_error <= recv_error;
        overflow <= 1'b0;
        form_active <= 1'b1;
      end
      if ((stream_done | background_done) & result.overflow) begin
        overflow <= 1'b1;
      end
      if (execute_valid & execute_seterr) begin
        form_error <= 1'b1;
      end
      if (stack_fault) begin
        form_error <= 1'b1;
      end
      if (send_event) begin
        form_active <= 1'b0;
      end
    end
  end
  assign form_load = recv_event;

  logic tag_clk;

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (recv_event | rst),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (rst) begin
      tag <= '0;
    end else begin
      tag <= recv_tag;
    end
  end

  // Request form transfers
  always_ff @(posedge clk) begin
    if (rst) begin
      recv_request <= 1'b0;
      send_request <= 1'b0;
    end else begin
      if (recv_event) begin
        recv_request <= 1'b0;
      end
      if (send_event) begin
        send_request <= 1'b0;
      end
      if (take & (code == OP_RECV)) begin
        recv_request <= 1'b1;
      end
      if (take & (code == OP_SEND)) begin
        send_request <= 1'b1;
      end
    end
  end

  assign send_tag = tag;
  assign send_error = form_error;
  assign send_length0 = form_meta0.len;
  assign send_length1 = form_meta1.len;
  assign send_length2 = form_meta2.len;
  assign send_sign0 = form_meta0.sign;
  assign send_sign1 = form_meta1.sign;
  assign send_sign2 = form_meta2.sign;
  assign xfer_enable = recv_request | send_request | config_xfer_valid;

  // Configuration, status and counters
  sequencer_config u_config (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .config_request    (config_request),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_write_data (config_write_data),
    .config_limb       (config_limb),
    .config_select_l   (config_select_l),
    .config_done       (config_done),
    .config_read_data  (config_read_data),
    .config_error      (config_error),
    .input_hold        (input_hold),
    .input_held        (input_held),
    .input_busy        (input_busy),
    .output_busy       (output_busy),
    .form_active       (form_active),
    .input_forms       (input_forms),
    .output_forms      (output_forms),
    .input_full        (input_full),
    .output_full       (output_full),
    .port_request      (port_request),
    .port_free         (port_free),
    .config_xfer_valid (config_xfer_valid),
    .config_xfer_slot  (config_xfer_slot),
    .config_xfer_limb  (config_xfer_limb),
    .config_xfer_data  (config_xfer_data),
    .tick              (execute_valid & execute_tick),
    .recv_waiting      (recv_request),
    .form_received     (recv_event),
    .form_sent         (result_sent),
    .error_sent        (result_error_sent),
    .configured        (configured),
    .limbs             (limbs),
    .iterations        (iterations),
    .commit            (commit)
  );

endmodule
