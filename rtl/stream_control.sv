// Stream control

module stream_control
  import engine_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               op_valid,
  output logic               op_ready,
  input  stream_op_t         op,
  output logic               op_done,
  output stream_result_t     result,
  output logic               multiply_clock_enable,
  output logic               alu_clock_enable,
  output logic               lehmer_clock_enable,
  output logic               bank_read_a_valid,
  output logic [1:0]         bank_read_a_kind,
  output logic [4:0]         bank_read_a_slot,
  output logic [4:0]         bank_read_a_limb,
  output logic               bank_read_b_valid,
  output logic [1:0]         bank_read_b_kind,
  output logic [4:0]         bank_read_b_slot,
  output logic [4:0]         bank_read_b_limb,
  input  logic               bank_read_stall,
  input  logic [63:0]        bank_read_a_data,
  input  logic [63:0]        bank_read_b_data,
  output logic               bank_write_valid,
  output logic [4:0]         bank_write_slot,
  output logic [4:0]         bank_write_limb,
  output logic [63:0]        bank_write_data,
  input  logic               bank_write_idle,
  output logic               cofactor_valid,
  output logic               cofactor_write,
  output logic               cofactor_queue,
  output logic [2:0]         cofactor_region,
  output logic [4:0]         cofactor_limb,
  output logic               cofactor_half,
  output logic               cofactor_advance,
  output logic [63:0]        cofactor_write_data,
  input  logic [63:0]        cofactor_read_data,
  output logic               alu_clear,
  output logic               alu_invert_a,
  output logic               alu_invert_b,
  output logic               alu_use_b,
  output logic               alu_carry_init,
  output logic               alu_absolute,
  output logic               alu_shift_select,
  output logic [6:0]         alu_shift_amount,
  output logic               alu_set_immediate,
  output logic [15:0]        alu_immediate,
  output logic               alu_operand_valid,
  output logic               alu_operand_sign,
  output logic               alu_operand_first,
  output logic               alu_operand_produce,
  output logic               alu_operand_last,
  output logic [63:0]        alu_operand_a,
  output logic [63:0]        alu_operand_b,
  output logic               alu_array_valid,
  output logic               alu_array_row,
  output logic               alu_array_last,
  output logic [63:0]        alu_array_data,
  input  logic               alu_write_valid,
  input  logic               alu_write_dest,
  input  logic [4:0]         alu_write_limb,
  input  logic [63:0]        alu_write_data,
  input  logic               alu_finished,
  input  slot_meta_t         alu_meta0,
  input  slot_meta_t         alu_meta1,
  input  logic               alu_overflow,
  input  logic               alu_result_sign,
  input  logic               alu_result_zero,
  output logic [1:0]         multiply_mode,
  output logic               multiply_realign,
  output logic signed [31:0] multiply_u0,
  output logic signed [31:0] multiply_v0,
  output logic signed [31:0] multiply_u1,
  output logic signed [31:0] multiply_v1,
  output logic               multiply_item_valid,
  output logic [63:0]        multiply_item_a,
  output logic [63:0]        multiply_item_b,
  output logic               multiply_item_first,
  output logic               multiply_item_last,
  output logic               multiply_item_top,
  output logic               multiply_item_b_top,
  output logic               multiply_item_column_first,
  output logic               multiply_item_column_last,
  input  logic               multiply_result_valid,
  input  logic               multiply_result_row,
  input  logic               multiply_result_last,
  input  logic [63:0]        multiply_result_data,
  input  logic [1:0]         multiply_result_high,
  output logic               lehmer_start,
  output logic [1:0]         lehmer_mode,
  output logic [63:0]        lehmer_a_hi,
  output logic [63:0]        lehmer_a_lo,
  output logic [63:0]        lehmer_b_hi,
  output logic [63:0]        lehmer_b_lo,
  output logic [63:0]        lehmer_l_hi,
  output logic [63:0]        lehmer_l_lo,
  output logic               lehmer_low_present,
  output logic               lehmer_approximate,
  output logic               lehmer_refuse,
  input  logic               lehmer_done
);

  localparam int GROUPS = LANES / 2;
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_READ_SIGN = 2'd1;
  localparam logic [1:0] KIND_ZERO = 2'd2;
  localparam logic [1:0] KIND_SIGN = 2'd3;
  localparam logic [1:0] MODE_MUL = 2'd0;
  localparam logic [1:0] MODE_MAT = 2'd1;
  localparam logic [1:0] MODE_MATROW = 2'd2;

  // cycles between array items, less one
  localparam logic [1:0] GAP_SINGLE = (GROUPS == 1) ? 2'd1 : 2'd0;
  localparam logic [1:0] GAP_MAT = (GROUPS == 1) ? 2'd3 : 2'd1;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PREFETCH,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_LEHMER,
    STATE_WINDOW,
    STATE_DIVISION
  } state_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       produce;
    logic       sign;
    logic       top;
    logic       b_top;
    logic       column_first;
    logic       column_last;
    logic [1:0] word;
    logic       bound;
    logic       fetch;
    logic [2:0] division;
  } tag_t;

  state_t state;

  // operations that can overlap another one
  function automatic logic overlap_kind(input opcode_t code);
    return code == OP_COPY || code == OP_NEG || code == OP_ABS || code == OP_ADD || code == OP_SUB
      || code == OP_CMP || code == OP_SHL || code == OP_SHR || code == OP_MUL || code == OP_MAT
      || code == OP_MATROW;
  endfunction

  // operation registers
  opcode_t            opcode;
  slot_t              dst0;
  slot_t              dst1;
  slot_t              src_a;
  slot_t              src_b;
  slot_t              src_l;
  logic [5:0]         length_a;
  logic [5:0]         length_b;
  logic [5:0]         length_l;
  logic [6:0]         limit_a;
  logic [6:0]         limit_b;
  logic signed [12:0] offset_a;
  logic signed [12:0] offset_b;
  logic               reads_a;
  logic               reads_b;
  logic               from_cofactor;
  logic               to_cofactor;
  logic               uses_alu;
  logic               uses_array;
  logic               array_items;
  logic               writes_banks;
  logic [1:0]         gap;
  logic [2:0]         region;
  logic [4:0]         lehmer_limb;
  logic               truncate;
  logic [6:0]         truncate_last;
  logic               division_op;

  // division step
  localparam logic [2:0] DIVISION_TOP = 3'd1;
  localparam logic [2:0] DIVISION_MAIN = 3'd3;
  logic               division_now;
  logic               division_beat_request;
  logic [2:0]         division_beat_kind;
  logic               division_beat_a_valid;
  logic [1:0]         division_beat_a_kind;
  logic [4:0]         division_beat_a_slot;
  logic [4:0]         division_beat_a_limb;
  logic               division_beat_b_valid;
  logic [1:0]         division_beat_b_kind;
  logic [4:0]         division_beat_b_slot;
  logic [4:0]         division_beat_b_limb;
  logic               division_item_valid;
  logic [63:0]        division_item_a;
  logic [63:0]        division_item_b;
  logic               division_item_first;
  logic               division_item_last;
  logic               division_write_valid;
  logic               division_write_dest;
  logic [4:0]         division_write_limb;
  logic [63:0]        division_write_data;
  logic               division_finished;
  slot_meta_t         division_meta0;
  slot_meta_t         division_meta1;
  logic               division_cmp_lt;
  logic               division_cmp_eq;
  logic               division_overflow;

  // waiting operation
  // An operation that arrives while another runs waits here. The array
  // takes operations in issue order, one at a time.
  logic       waiting_valid;
  logic       waiting_started;
  stream_op_t waiting_op;
  stream_op_t incoming;
  logic       incoming_valid;
  logic       accept;
  logic       overlap_go;
  logic       overlap_start;
  logic       front_select;
  logic       handover;
  logic       back_load;
  logic       side_begin;
  logic       side_done_now;
  logic       waiting_next;
  logic [3:0] waiting_select;

  // An operation accepted under the drain of the running one (overlap_go)
  // starts its reads at once but stays in the waiting register until the
  // handover, which loads its result-side controls once the running one has
  // written its last limb.
  assign op_ready = !waiting_valid;
  assign incoming_valid = waiting_valid || op_valid;

  // Four copies of waiting_valid select the fields of the incoming operation,
  // which splits the fan-out of the selection ahead of the first beat.
  always_comb begin
    incoming = waiting_select[0] ? waiting_op : op;
    incoming.opcode = waiting_select[1] ? waiting_op.opcode : op.opcode;
    incoming.truncate = waiting_select[1] ? waiting_op.truncate : op.truncate;
    incoming.shift = waiting_select[1] ? waiting_op.shift : op.shift;
    incoming.meta_a = waiting_select[2] ? waiting_op.meta_a : op.meta_a;
    incoming.meta_b = waiting_select[3] ? waiting_op.meta_b : op.meta_b;
    incoming.meta_l = waiting_select[3] ? waiting_op.meta_l : op.meta_l;
  end

  assign accept = incoming_valid && !waiting_started && front_select;
  assign back_load = (accept && !overlap_go) || handover;

  always_comb begin
    if (waiting_started) begin
      waiting_next = !(handover || side_done_now);
    end else if (waiting_valid) begin
      waiting_next = !accept || overlap_go;
    end else begin
      waiting_next = op_valid && (state != STATE_IDLE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_valid <= 1'b0;
      waiting_select <= '0;
      waiting_started <= 1'b0;
    end else begin
      waiting_valid <= waiting_next;
      waiting_select <= {4{waiting_next}};
      if (waiting_started) begin
        waiting_started <= !(handover || side_done_now);
      end else if (waiting_valid) begin
        waiting_started <= (accept && overlap_go) || side_begin;
      end
    end
  end

  logic waiting_clk;

  clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      ((!waiting_valid & op_valid & (state != STATE_IDLE)) | rst),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_op <= op;
  end

  // decode the operation
  // An operation ends at the first beat whose read indexes reach both limits.
  logic [5:0]         shift_limbs;
  logic [5:0]         shift_bits;
  logic [10:0]        digit_limbs;
  logic [6:0]         decode_limit_a;
  logic [6:0]         decode_limit_b;
  logic signed [12:0] decode_offset_a;
  logic signed [12:0] decode_offset_b;
  logic               decode_prefetch;
  logic               decode_reads_a;
  logic               decode_reads_b;
  logic               decode_alu;
  logic               decode_array;
  logic [11:0]        bits_less_one;
  logic               decode_truncate;

  assign shift_limbs = incoming.shift[11:6];
  assign shift_bits = incoming.shift[5:0];
  assign digit_limbs = incoming.shift[11:1];
  assign bits_less_one = incoming.meta_a.bits - 12'd1;
  assign decode_truncate = incoming.truncate && (incoming.opcode == OP_MUL || incoming.opcode == OP_SUB);

  always_comb begin
    decode_limit_a = 7'(incoming.meta_a.len) - 7'd1;
    decode_limit_b = '0;
    decode_offset_a = '0;
    decode_offset_b = '0;
    decode_prefetch = 1'b0;
    decode_reads_a = 1'b1;
    decode_reads_b = 1'b0;
    decode_alu = 1'b1;
    decode_array = 1'b0;
    case (incoming.opcode)
      OP_NEG: begin
        decode_limit_a = 7'(incoming.meta_a.len);
      end
      OP_ABS: begin
        decode_limit_a = 7'(incoming.meta_a.len);
        decode_prefetch = 1'b1;
      end
      OP_ADD, OP_SUB, OP_CMP: begin
        decode_limit_a = 7'(incoming.meta_a.len);
        decode_limit_b = 7'(incoming.meta_b.len);
        decode_reads_b = 1'b1;
      end
      OP_SHL: begin
        decode_limit_a = 7'(incoming.meta_a.len);
        decode_offset_a = -13'(shift_limbs);
      end
      OP_SHR: begin
        decode_limit_a = 7'(incoming.meta_a.len);
        decode_limit_b = 7'd1;
        decode_offset_a = 13'(shift_limbs);
        decode_prefetch = (shift_limbs >= incoming.meta_a.len);
      end
      OP_SETI: begin
        decode_reads_a = 1'b0;
      end
      OP_MUL: begin
        decode_reads_b = 1'b1;
        decode_alu = 1'b0;
        decode_array = 1'b1;
      end
      OP_MAT, OP_MATL: begin
        decode_limit_a = 7'(incoming.meta_a.len);
        decode_limit_b = 7'(incoming.meta_b.len);
        decode_reads_b = 1'b1;
        decode_alu = 1'b0;
        decode_array = 1'b1;
      end
      OP_MATROW: begin
        decode_limit_a = 7'(incoming.meta_a.len);
        decode_limit_b = 7'(incoming.meta_b.len) + 7'(incoming.shift[0]);
        decode_offset_b = -13'(digit_limbs);
        decode_reads_b = 1'b1;
        decode_alu = 1'b0;
        decode_array = 1'b1;
      end
      OP_FILL: begin
        decode_reads_a = 1'b0;
      end
      OP_LEHMER: begin
        decode_limit_a = 7'd2;
        decode_alu = 1'b0;
      end
      OP_PUSHM, OP_POPM: begin
        decode_limit_a = 7'd1;
        decode_reads_a = 1'b0;
        decode_alu = 1'b0;
      end
      OP_RCP: begin
        decode_alu = 1'b0;
      end
      OP_DIVSTEP: begin
        decode_alu = 1'b0;
        decode_array = 1'b1;
      end
      default: begin
      end
    endcase
  end

  logic operation_clk;

  clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    opcode <= incoming.opcode;
    src_a <= incoming.src_a;
    src_b <= incoming.src_b;
    src_l <= incoming.src_l;
    length_a <= incoming.meta_a.len;
    length_b <= incoming.meta_b.len;
    length_l <= incoming.meta_l.len;
    limit_a <= decode_limit_a;
    limit_b <= decode_limit_b;
    offset_a <= decode_offset_a;
    offset_b <= decode_offset_b;
    reads_a <= decode_reads_a;
    reads_b <= decode_reads_b;
    from_cofactor <= (incoming.opcode == OP_FILL);
    to_cofactor <= (incoming.opcode == OP_SPILL);
    uses_array <= decode_array;
    gap <= (incoming.opcode == OP_MAT || incoming.opcode == OP_MATL) ? GAP_MAT : GAP_SINGLE;
    region <= incoming.region;
    lehmer_limb <= bits_less_one[10:6];
    truncate <= decode_truncate;
    truncate_last <= incoming.shift[6:0] - 7'd1;
  end

  // result side, loaded with the handover of an overlapped operation
  logic result_side_clk;

  clock_gate u_result_side_gate (
    .clk         (clk),
    .enable      (back_load | rst),
    .test_enable (scan_en),
    .gated_clk   (result_side_clk)
  );

  always_ff @(posedge result_side_clk) begin
    dst0 <= incoming.dst0;
    dst1 <= incoming.dst1;
    uses_alu <= decode_alu;
    array_items <= decode_array;
    writes_banks <= decode_alu && incoming.opcode != OP_CMP && incoming.opcode != OP_SPILL
      || decode_array;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      division_op <= 1'b0;
    end else if (accept) begin
      division_op <= (incoming.opcode == OP_RCP) || (incoming.opcode == OP_DIVSTEP);
    end
  end

  // ALU controls
  always_ff @(posedge result_side_clk) begin
    alu_invert_a <= (incoming.opcode == OP_NEG);
    alu_invert_b <= (incoming.opcode == OP_SUB) || (incoming.opcode == OP_CMP);
    alu_use_b <= (incoming.opcode == OP_ADD) || (incoming.opcode == OP_SUB) || (incoming.opcode == OP_CMP);
    alu_carry_init <= (incoming.opcode == OP_NEG) || (incoming.opcode == OP_SUB) || (incoming.opcode == OP_CMP);
    alu_absolute <= (incoming.opcode == OP_ABS);
    alu_shift_select <= (incoming.opcode == OP_SHL) || (incoming.opcode == OP_SHR);
    if (incoming.opcode == OP_SHL) begin
      alu_shift_amount <= 7'd64 - 7'(shift_bits);
    end else begin
      alu_shift_amount <= 7'(shift_bits);
    end
    alu_set_immediate <= (incoming.opcode == OP_SETI);
    alu_immediate <= incoming.imm;
  end

  // array controls, which also give PUSHM its matrix
  always_ff @(posedge result_side_clk) begin
    if (incoming.opcode == OP_MAT || incoming.opcode == OP_MATL) begin
      multiply_mode <= MODE_MAT;
    end else if (incoming.opcode == OP_MATROW) begin
      multiply_mode <= MODE_MATROW;
    end else begin
      multiply_mode <= MODE_MUL;
    end
    multiply_realign <= (incoming.opcode == OP_MATROW) && incoming.shift[0];
    if (incoming.opcode == OP_MATROW && incoming.row) begin
      multiply_u0 <= incoming.u1;
      multiply_v0 <= incoming.v1;
    end else begin
      multiply_u0 <= incoming.u0;
      multiply_v0 <= incoming.v0;
    end
    multiply_u1 <= incoming.u1;
    multiply_v1 <= incoming.v1;
  end

  // Lehmer controls
  logic fetch_low_present;

  always_ff @(posedge clk) begin
    if (accept || side_begin) begin
      lehmer_mode <= (incoming.opcode == OP_MATL) ? incoming.imm[1:0] : incoming.lehmer_mode;
      fetch_low_present <= (bits_less_one[10:6] >= 5'd2);
    end
  end

  // window frame of MATL
  logic [11:0]        larger_bits;
  logic [5:0]         top_limb;
  logic [4:0]         decode_window_offset;
  logic [4:0]         window_offset;
  logic               window_approximate;
  logic signed [13:0] window_position;

  assign larger_bits = (incoming.meta_a.bits > incoming.meta_b.bits) ? incoming.meta_a.bits : incoming.meta_b.bits;
  assign top_limb = (larger_bits == 12'd0) ? 6'd0 : 6'((larger_bits - 12'd1) >> 6);
  assign decode_window_offset = (top_limb > 6'd3) ? 5'(top_limb - 6'd3) : 5'd0;

  // The bound test refuses the round when W0' has no bit at or above this position.
  always_ff @(posedge operation_clk) begin
    window_offset <= decode_window_offset;
    window_approximate <= (top_limb > 6'd3);
    window_position <= 14'(incoming.meta_l.bits) - 14'd1 - 14'({decode_window_offset, 6'd0});
  end

  // kind of a limb read
  function automatic logic [1:0] limb_kind(
    input logic signed [12:0] index,
    input logic [5:0]         length,
    input logic               zero_above
  );
    if (index < 0) begin
      return KIND_ZERO;
    end else if (index >= 13'(length)) begin
      return zero_above ? KIND_ZERO : KIND_SIGN;
    end else if (index == 13'(length) - 13'd1) begin
      return KIND_READ_SIGN;
    end else begin
      return KIND_READ;
    end
  endfunction

  // beat counters
  logic [11:0] step;
  logic [6:0]  column;
  logic [5:0]  row_index;
  logic        flush;
  logic [1:0]  cooldown;

  // The first beat is taken in the accept cycle, from the operation as it
  // arrives, so that the reads start in the next cycle. The choice follows
  // front_select, a register that is high in the idle state and in the cycle
  // of an overlap start, not the accept, to keep op_valid and the state
  // decode off these paths.
  state_t             state_now;
  opcode_t            opcode_now;
  slot_t              src_a_now;
  slot_t              src_b_now;
  slot_t              src_l_now;
  logic [5:0]         length_a_now;
  logic [5:0]         length_b_now;
  logic [5:0]         length_l_now;
  logic [6:0]         limit_a_now;
  logic [6:0]         limit_b_now;
  logic signed [12:0] offset_a_now;
  logic signed [12:0] offset_b_now;
  logic               reads_a_now;
  logic               reads_b_now;
  logic [4:0]         lehmer_limb_now;
  logic [4:0]         window_offset_now;
  logic [11:0]        step_now;
  logic [6:0]         column_now;
  logic [5:0]         row_index_now;
  logic               flush_now;
  logic               truncate_now;
  logic [6:0]         truncate_last_now;

  always_comb begin
    if (front_select) begin
      if (incoming.opcode == OP_MATL) begin
        state_now = STATE_WINDOW;
      end else begin
        state_now = decode_prefetch ? STATE_PREFETCH : STATE_ISSUE;
      end
      opcode_now = incoming.opcode;
      src_a_now = incoming.src_a;
      src_b_now = incoming.src_b;
      src_l_now = incoming.src_l;
      length_a_now = incoming.meta_a.len;
      length_b_now = incoming.meta_b.len;
      length_l_now = incoming.meta_l.len;
      limit_a_now = decode_limit_a;
      limit_b_now = decode_limit_b;
      offset_a_now = decode_offset_a;
      offset_b_now = decode_offset_b;
      reads_a_now = decode_reads_a;
      reads_b_now = decode_reads_b;
      lehmer_limb_now = bits_less_one[10:6];
      window_offset_now = decode_window_offset;
      step_now = '0;
      column_now = '0;
      row_index_now = '0;
      flush_now = 1'b0;
      truncate_now = decode_truncate;
      truncate_last_now = incoming.shift[6:0] - 7'd1;
    end else begin
      state_now = state;
      opcode_now = opcode;
      src_a_now = src_a;
      src_b_now = src_b;
      src_l_now = src_l;
      length_a_now = length_a;
      length_b_now = length_b;
      length_l_now = length_l;
      limit_a_now = limit_a;
      limit_b_now = limit_b;
      offset_a_now = offset_a;
      offset_b_now = offset_b;
      reads_a_now = reads_a;
      reads_b_now = reads_b;
      lehmer_limb_now = lehmer_limb;
      window_offset_now = window_offset;
      step_now = step;
      column_now = column;
      row_index_now = row_index;
      flush_now = flush;
      truncate_now = truncate;
      truncate_last_now = truncate_last;
    end
  end

  // multiply column bounds
  logic [6:0] column_low;
  logic [6:0] column_high;
  logic [6:0] next_column;
  logic [6:0] next_low;
  logic [6:0] final_column;
  logic [5:0] column_index_b;
  logic       column_end;

  assign column_low = (column_now >= 7'(length_b_now)) ? column_now - 7'(length_b_now) + 7'd1 : 7'd0;
  assign column_high = (column_now < 7'(length_a_now)) ? column_now : 7'(length_a_now) - 7'd1;
  assign next_column = column_now + 7'd1;
  assign next_low = (next_column >= 7'(length_b_now)) ? next_column - 7'(length_b_now) + 7'd1 : 7'd0;
  assign final_column = 7'(length_a_now) + 7'(length_b_now) - 7'd2;
  assign column_index_b = 6'(column_now - 7'(row_index_now));
  assign column_end = (7'(row_index_now) == column_high);

  // next beat
  logic               beat_valid;
  logic               next_a_valid;
  logic [1:0]         next_a_kind;
  logic [4:0]         next_a_slot;
  logic [4:0]         next_a_limb;
  logic               next_b_valid;
  logic [1:0]         next_b_kind;
  logic [4:0]         next_b_slot;
  logic [4:0]         next_b_limb;
  logic               next_cofactor;
  logic [4:0]         next_cofactor_limb;
  logic               next_cofactor_half;
  tag_t               next_tag;
  logic               next_final;
  logic signed [12:0] index_a;
  logic signed [12:0] index_b;
  logic [4:0]         lehmer_slot;
  logic [5:0]         lehmer_length;

  assign index_a = 13'(step_now) + offset_a_now;
  assign index_b = 13'(step_now) + offset_b_now;
  assign division_now = (opcode_now == OP_RCP) || (opcode_now == OP_DIVSTEP);

  // The window beats run item 0, bound limbs 0 and 1, item 1, bound limbs 2 and 3, then items 2 and 3.
  logic       next_bound;
  logic [5:0] window_item_limb;
  logic [5:0] window_bound_limb;

  assign next_bound = (state_now == STATE_WINDOW) && (step_now[2:0] == 3'd1 || step_now[2:0] == 3'd3);
  assign window_item_limb = 6'(window_offset_now) + ((step_now[2:0] == 3'd5) ? 6'd3 : 6'(step_now[2:1]));
  assign window_bound_limb = 6'(window_offset_now) + (step_now[1] ? 6'd2 : 6'd0);

  always_comb begin
    case (step_now[1:0])
      2'd0: begin
        lehmer_slot = src_a_now;
        lehmer_length = length_a_now;
      end
      2'd1: begin
        lehmer_slot = src_b_now;
        lehmer_length = length_b_now;
      end
      default: begin
        lehmer_slot = src_l_now;
        lehmer_length = length_l_now;
      end
    endcase
  end

  always_comb begin
    next_a_valid = 1'b0;
    next_a_kind = limb_kind(index_a, length_a_now, 1'b0);
    next_a_slot = src_a_now;
    next_a_limb = index_a[4:0];
    next_b_valid = 1'b0;
    next_b_kind = limb_kind(index_b, length_b_now, 1'b0);
    next_b_slot = src_b_now;
    next_b_limb = index_b[4:0];
    next_cofactor = 1'b0;
    next_cofactor_limb = step_now[4:0];
    next_cofactor_half = step_now[0];
    next_tag = '0;
    next_tag.valid = 1'b1;
    next_tag.first = (step_now == 12'd0);
    next_tag.last = (index_a >= $signed(13'(limit_a_now))) && (index_b >= $signed(13'(limit_b_now)))
      || (truncate_now && step_now == 12'(truncate_last_now));
    next_tag.produce = !(opcode_now == OP_SHR && step_now == 12'd0);
    next_tag.top = next_tag.last;
    next_tag.word = step_now[1:0];
    next_final = next_tag.last;
    if (state_now == STATE_PREFETCH) begin
      next_a_valid = 1'b1;
      next_a_kind = KIND_READ_SIGN;
      next_a_limb = 5'(length_a_now - 6'd1);
      next_tag.sign = 1'b1;
      next_tag.first = 1'b0;
      next_tag.last = 1'b0;
      next_final = 1'b0;
    end else if (state_now == STATE_WINDOW) begin
      next_a_valid = 1'b1;
      next_b_valid = 1'b1;
      next_tag.first = (step_now[2:0] == 3'd0);
      next_tag.last = 1'b0;
      next_tag.top = 1'b0;
      next_tag.bound = next_bound;
      next_tag.word = {1'b0, step_now[1]};
      next_final = 1'b0;
      if (next_bound) begin
        next_a_slot = src_l_now;
        next_a_limb = window_bound_limb[4:0];
        next_a_kind = (window_bound_limb < length_l_now) ? KIND_READ : KIND_ZERO;
        next_b_slot = src_l_now;
        next_b_limb = 5'(window_bound_limb + 6'd1);
        next_b_kind = (window_bound_limb + 6'd1 < length_l_now) ? KIND_READ : KIND_ZERO;
      end else begin
        next_a_limb = window_item_limb[4:0];
        next_a_kind = (window_item_limb < length_a_now) ? KIND_READ : KIND_ZERO;
        next_b_limb = window_item_limb[4:0];
        next_b_kind = (window_item_limb < length_b_now) ? KIND_READ : KIND_ZERO;
      end
    end else if (opcode_now == OP_MUL) begin
      next_a_valid = !flush_now;
      next_a_kind = flush_now ? KIND_ZERO : KIND_READ;
      next_a_limb = row_index_now[4:0];
      next_b_valid = !flush_now;
      next_b_kind = flush_now ? KIND_ZERO : KIND_READ;
      next_b_limb = column_index_b[4:0];
      next_tag.first = (column_now == 7'd0);
      next_tag.last = flush_now || (truncate_now && column_end && column_now == truncate_last_now);
      next_tag.top = !flush_now && (row_index_now == length_a_now - 6'd1);
      next_tag.b_top = !flush_now && (column_index_b == length_b_now - 6'd1);
      next_tag.column_first = flush_now || (7'(row_index_now) == column_low);
      next_tag.column_last = flush_now || column_end;
      next_final = next_tag.last;
    end else if (state_now == STATE_DIVISION) begin
      next_a_valid = division_beat_a_valid;
      next_a_kind = division_beat_a_kind;
      next_a_slot = division_beat_a_slot;
      next_a_limb = division_beat_a_limb;
      next_b_valid = division_beat_b_valid;
      next_b_kind = division_beat_b_kind;
      next_b_slot = division_beat_b_slot;
      next_b_limb = division_beat_b_limb;
      next_tag.valid = 1'b0;
      next_tag.division = division_beat_kind;
      next_final = 1'b0;
    end else if (opcode_now == OP_LEHMER || division_now) begin
      next_a_valid = 1'b1;
      next_a_slot = lehmer_slot;
      next_a_limb = lehmer_limb_now;
      next_a_kind = (6'(lehmer_limb_now) < lehmer_length) ? KIND_READ : KIND_ZERO;
      next_b_valid = 1'b1;
      next_b_slot = lehmer_slot;
      next_b_limb = lehmer_limb_now - 5'd1;
      next_b_kind = (lehmer_limb_now != 5'd0 && 6'(lehmer_limb_now - 5'd1) < lehmer_length)
        ? KIND_READ : KIND_ZERO;
      // RCP and DIVSTEP fetch the two top limbs of slot a, outside the ALU and the array
      if (division_now) begin
        next_tag.valid = 1'b0;
        next_tag.division = DIVISION_TOP;
      end
    end else if (opcode_now == OP_FILL || opcode_now == OP_PUSHM || opcode_now == OP_POPM) begin
      next_cofactor = 1'b1;
    end else begin
      next_a_valid = reads_a_now;
      next_b_valid = reads_b_now;
    end
  end

  // beat register, held while the banks stall the reads
  logic       beat_a_valid;
  logic       beat_b_valid;
  logic       beat_cofactor;
  logic [4:0] beat_cofactor_limb;
  logic       beat_cofactor_half;
  tag_t       beat_tag;
  logic       issue;
  logic       can_load;
  logic       load;
  logic       side_fetching;
  logic       side_running;
  logic       side_finished;
  logic [1:0] side_step;
  logic       side_load;
  logic       side_independent;
  logic       window_round;
  logic [4:0] side_slot;
  logic [5:0] side_length;
  logic [4:0] side_limb;
  tag_t       side_tag;

  assign issue = beat_valid && !bank_read_stall;

  // Only beats that become array items are spaced. The quotient reads of DIVSTEP are not.
  logic issue_item;

  assign issue_item = uses_array && (beat_tag.division == 3'd0 || beat_tag.division == DIVISION_MAIN);
  assign can_load = !beat_valid || !bank_read_stall;
  // A read of the bound limbs is no array item, so it fills the gap after one.
  assign load = (accept && incoming.opcode != OP_SETI) || (can_load && !side_fetching
    && (state == STATE_PREFETCH || state == STATE_ISSUE || state == STATE_WINDOW
    || (state == STATE_DIVISION && division_beat_request)) && (cooldown == 2'd0 || next_bound)
    && !(issue && gap != 2'd0 && issue_item && !beat_tag.bound && !beat_tag.fetch && !next_bound));

  // LEHMER under a running operation
  // A LEHMER that waits behind an operation whose destinations it does not
  // read takes the next three beats for its fetch, and the running operation
  // resumes after them. It completes once the unit is done and the running
  // operation has completed, so op_done keeps the issue order.
  assign side_independent = !writes_banks
    || (incoming.src_a != dst0 && incoming.src_b != dst0 && incoming.src_l != dst0
      && !(multiply_mode == MODE_MAT
        && (incoming.src_a == dst1 || incoming.src_b == dst1 || incoming.src_l == dst1)));
  assign side_begin = waiting_valid && !waiting_started && incoming.opcode == OP_LEHMER
    && state != STATE_IDLE && (overlap_kind(opcode) || opcode == OP_MATL) && !window_round
    && !side_fetching && !side_running && !side_finished && side_independent;
  assign side_load = side_fetching && can_load;
  assign side_done_now = side_finished && state == STATE_IDLE;
  assign side_limb = bits_less_one[10:6];

  always_comb begin
    case (side_step)
      2'd0: begin
        side_slot = incoming.src_a;
        side_length = incoming.meta_a.len;
      end
      2'd1: begin
        side_slot = incoming.src_b;
        side_length = incoming.meta_b.len;
      end
      default: begin
        side_slot = incoming.src_l;
        side_length = incoming.meta_l.len;
      end
    endcase
    side_tag = '0;
    side_tag.valid = 1'b1;
    side_tag.first = (side_step == 2'd0);
    side_tag.last = (side_step == 2'd2);
    side_tag.word = side_step;
    side_tag.fetch = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      side_fetching <= 1'b0;
      side_running <= 1'b0;
      side_finished <= 1'b0;
      side_step <= '0;
    end else begin
      if (side_begin) begin
        side_fetching <= 1'b1;
        side_step <= '0;
      end else if (side_load) begin
        side_step <= side_step + 2'd1;
        if (side_step == 2'd2) begin
          side_fetching <= 1'b0;
          side_running <= 1'b1;
        end
      end
      if (side_running && lehmer_done) begin
        side_running <= 1'b0;
        side_finished <= 1'b1;
      end else if (side_done_now) begin
        side_finished <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (can_load) begin
      beat_valid <= load || side_load;
    end
  end

  always_ff @(posedge clk) begin
    if (side_load) begin
      beat_a_valid <= 1'b1;
      beat_b_valid <= 1'b1;
      bank_read_a_kind <= (6'(side_limb) < side_length) ? KIND_READ : KIND_ZERO;
      bank_read_a_slot <= side_slot;
      bank_read_a_limb <= side_limb;
      bank_read_b_kind <= (side_limb != 5'd0 && 6'(side_limb - 5'd1) < side_length) ? KIND_READ : KIND_ZERO;
      bank_read_b_slot <= side_slot;
      bank_read_b_limb <= side_limb - 5'd1;
      beat_cofactor <= 1'b0;
      beat_tag <= side_tag;
    end else if (load) begin
      beat_a_valid <= next_a_valid;
      beat_b_valid <= next_b_valid;
      bank_read_a_kind <= next_a_kind;
      bank_read_a_slot <= next_a_slot;
      bank_read_a_limb <= next_a_limb;
      bank_read_b_kind <= next_b_kind;
      bank_read_b_slot <= next_b_slot;
      bank_read_b_limb <= next_b_limb;
      beat_cofactor <= next_cofactor;
      beat_cofactor_limb <= next_cofactor_limb;
      beat_cofactor_half <= next_cofactor_half;
      beat_tag <= next_tag;
    end
  end

  assign bank_read_a_valid = beat_valid && beat_a_valid;
  assign bank_read_b_valid = beat_valid && beat_b_valid;

  // keep array items apart by the beats each one takes
  always_ff @(posedge clk) begin
    if (rst) begin
      cooldown <= 2'd0;
    end else if (issue && issue_item && gap != 2'd0 && !beat_tag.bound && !beat_tag.fetch) begin
      cooldown <= gap - 2'd1;
    end else if (cooldown != 2'd0) begin
      cooldown <= cooldown - 2'd1;
    end
  end

  // SETI reads nothing, so its one beat enters at the ALU stage
  tag_t immediate_tag;
  always_comb begin
    immediate_tag = '0;
    immediate_tag.valid = 1'b1;
    immediate_tag.first = 1'b1;
    immediate_tag.last = 1'b1;
    immediate_tag.produce = 1'b1;
  end

  // tag pipeline, aligned with the bank read data
  tag_t tag1;
  tag_t tag2;
  tag_t tag3;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
    end else begin
      tag1 <= issue ? beat_tag : '0;
      tag2 <= tag1;
      tag3 <= tag2;
      if (accept && incoming.opcode == OP_SETI) begin
        tag3 <= immediate_tag;
      end
    end
  end

  // operation state
  logic finished_seen;
  logic lehmer_loaded;
  logic pop_loaded;
  logic done_now;

  // drain overlap
  // A waiting operation that reads no destination of the running one is
  // accepted three cycles before the running one would complete, so its first
  // beat reaches the tag stage in the cycle after the handover. The count is
  // loaded at the issue of the last beat with the cycles from that beat's
  // tag stage to its write, and it stops at one.
  logic [2:0] drain_count;
  logic [2:0] drain_latency;
  logic [1:0] handover_count;
  logic       draining;
  logic       overlap_pair;
  logic       independent;

  always_comb begin
    case (opcode)
      OP_MUL, OP_MATROW: drain_latency = (GROUPS == 1) ? 3'd5 : 3'd4;
      OP_MAT, OP_MATL: drain_latency = (GROUPS == 1) ? 3'd7 : 3'd5;
      default: drain_latency = 3'd1;
    endcase
  end

  // A MATL may drain under the next operation but never starts under one, because its window
  // pass takes the first array results.
  assign overlap_pair = (overlap_kind(opcode) || opcode == OP_MATL) && overlap_kind(incoming.opcode);
  assign independent = !writes_banks
    || (!(decode_reads_a && (incoming.src_a == dst0 || (multiply_mode == MODE_MAT && incoming.src_a == dst1)))
      && !(decode_reads_b && (incoming.src_b == dst0 || (multiply_mode == MODE_MAT && incoming.src_b == dst1))));

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= '0;
      handover_count <= '0;
      draining <= 1'b0;
      overlap_go <= 1'b0;
    end else begin
      if (accept) begin
        drain_count <= '0;
      end else if (issue && beat_tag.last && !beat_tag.fetch) begin
        drain_count <= drain_latency;
      end else if (drain_count > 3'd1) begin
        drain_count <= drain_count - 3'd1;
      end
      overlap_go <= overlap_start;
      if (accept && overlap_go) begin
        handover_count <= 2'd3;
      end else if (handover_count != 2'd0) begin
        handover_count <= handover_count - 2'd1;
      end
      if (accept && overlap_go) begin
        draining <= 1'b1;
      end else if (done_now) begin
        draining <= 1'b0;
      end
    end
  end

  assign overlap_start = waiting_valid && !waiting_started && !overlap_go && state == STATE_WAIT
    && drain_count == 3'd1 && !alu_finished && !finished_seen && !draining && overlap_pair
    && independent;
  assign handover = (handover_count == 2'd1);

  // select the arriving operation in the next cycle
  logic idle_next;

  always_comb begin
    idle_next = (state == STATE_IDLE);
    if (accept && incoming.opcode == OP_SETI) begin
      idle_next = 1'b0;
    end else if (load) begin
      idle_next = 1'b0;
    end else if (state == STATE_LEHMER && lehmer_done) begin
      idle_next = 1'b1;
    end else if ((state == STATE_WAIT || state == STATE_DIVISION) && done_now && !draining) begin
      idle_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_select <= 1'b1;
    end else begin
      front_select <= idle_next || overlap_start;
    end
  end

  // Keep the step gate closed at the accept of SETI, because that branch loads only the state.
  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      ((load & !(accept & (incoming.opcode == OP_SETI))) | rst),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst) begin
      step <= '0;
    end else if (state_now == STATE_WINDOW) begin
      step <= (step_now[2:0] == 3'd5) ? 12'd0 : step_now + 12'd1;
    end else if (state_now == STATE_PREFETCH) begin
      step <= '0;
    end else begin
      step <= step_now + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      column <= '0;
      row_index <= '0;
      flush <= 1'b0;
    end else if (accept && incoming.opcode == OP_SETI) begin
      state <= STATE_WAIT;
    end else if (load && state_now == STATE_WINDOW) begin
      column <= '0;
      row_index <= '0;
      flush <= 1'b0;
      state <= (step_now[2:0] == 3'd5) ? STATE_ISSUE : STATE_WINDOW;
    end else if (load && state_now == STATE_PREFETCH) begin
      state <= STATE_ISSUE;
      column <= '0;
      row_index <= '0;
      flush <= 1'b0;
    end else if (load) begin
      column <= column_now;
      row_index <= row_index_now;
      flush <= flush_now;
      if (opcode_now == OP_MUL) begin
        if (column_end) begin
          column <= next_column;
          row_index <= next_low[5:0];
          if (column_now == final_column) begin
            flush <= 1'b1;
          end
        end else begin
          row_index <= row_index_now + 6'd1;
        end
      end
      if (division_now || state_now == STATE_DIVISION) begin
        state <= STATE_DIVISION;
      end else if (next_final) begin
        state <= (opcode_now == OP_LEHMER) ? STATE_LEHMER : STATE_WAIT;
      end else begin
        state <= STATE_ISSUE;
      end
    end else if (state == STATE_LEHMER && lehmer_done) begin
      state <= STATE_IDLE;
    end else if ((state == STATE_WAIT || state == STATE_DIVISION) && done_now && !draining) begin
      state <= STATE_IDLE;
    end
  end

  // completion
  always_comb begin
    done_now = 1'b0;
    if (draining) begin
      done_now = finished_seen && !alu_write_valid && bank_write_idle;
    end else if (state == STATE_WAIT && !beat_valid) begin
      if (opcode == OP_PUSHM) begin
        done_now = 1'b1;
      end else if (opcode == OP_POPM) begin
        done_now = pop_loaded;
      end else begin
        done_now = finished_seen && !alu_write_valid && bank_write_idle;
      end
    end
    if (state == STATE_DIVISION && !beat_valid) begin
      done_now = division_finished && !division_write_valid && bank_write_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (accept && !overlap_go) || done_now) begin
      finished_seen <= 1'b0;
    end else if (alu_finished) begin
      finished_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_done <= 1'b0;
    end else begin
      op_done <= done_now || (state == STATE_LEHMER && lehmer_done) || side_done_now;
    end
  end

  logic meta_clk;

  clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (done_now | rst),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    if (division_op) begin
      result.meta0 <= division_meta0;
      result.meta1 <= division_meta1;
    end else begin
      result.meta0 <= alu_meta0;
      result.meta1 <= alu_meta1;
    end
  end

  always_ff @(posedge clk) begin
    if (done_now && division_op) begin
      result.cmp_lt <= division_cmp_lt;
      result.cmp_eq <= division_cmp_eq;
      result.overflow <= division_overflow;
    end else if (done_now) begin
      result.cmp_lt <= alu_result_sign;
      result.cmp_eq <= alu_result_zero;
      result.overflow <= alu_overflow;
    end
  end

  // MATL window
  // The first eight array results of a MATL are the window limbs, row 0 and row 1 of each
  // limb index in turn. Each is biased and compared one cycle after it arrives, and the round
  // starts in the cycle that handles the last one.
  logic               window_collect;
  logic [2:0]         window_seen;
  logic               window_result;
  logic [1:0]         window_mode;
  // Packed arrays: each entry loads on a gated clock of its own, and an unpacked array
  // reads as a memory with one clock per entry, which Yosys cannot map to flops.
  logic [0:3][63:0] bound_frame;
  logic               raw_valid;
  logic               raw_last;
  logic [2:0]         raw_step;
  logic [63:0]        raw_limb;
  logic [1:0]         raw_high;
  logic [63:0]        raw_mask;
  logic [63:0]        saved_limb;
  // Packed arrays: each entry loads on a gated clock of its own, and an unpacked array
  // reads as a memory with one clock per entry, which Yosys cannot map to flops.
  logic [0:3][63:0] window0;
  logic [0:2][63:0] window1;
  logic               borrow0;
  logic               borrow1;
  logic [1:0]         high0;
  logic               reaches;
  logic signed [14:0] mask_shift;
  logic [63:0]        bound_mask;

  assign window_result = multiply_result_valid && window_collect;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_round <= 1'b0;
      window_collect <= 1'b0;
      window_seen <= '0;
      raw_valid <= 1'b0;
      raw_last <= 1'b0;
    end else begin
      if (accept && incoming.opcode == OP_MATL) begin
        window_round <= 1'b1;
        window_collect <= 1'b1;
        window_seen <= '0;
      end else begin
        if (lehmer_done) begin
          window_round <= 1'b0;
        end
        if (window_result) begin
          window_seen <= window_seen + 3'd1;
          window_collect <= (window_seen != 3'd7);
        end
      end
      raw_valid <= window_result;
      raw_last <= window_result && window_seen == 3'd7;
    end
  end

  // limb bits above the bound position, ready with the limb
  assign mask_shift = 15'(window_position) - 15'({window_seen[2:1], 6'd0});
  always_comb begin
    if (mask_shift <= 0) begin
      bound_mask = '1;
    end else if (mask_shift >= 64) begin
      bound_mask = '0;
    end else begin
      bound_mask = {64{1'b1}} << mask_shift[5:0];
    end
  end

  always_ff @(posedge operation_clk) begin
    window_mode <= incoming.imm[1:0];
  end

  // Give each pair of bound limbs its own gate, open in the cycle that its read returns.
  for (genvar pair = 0; pair < 2; pair++) begin : g_bound_pair
    logic pair_clk;

    clock_gate u_bound_gate (
      .clk         (clk),
      .enable      ((tag3.valid & tag3.bound & (tag3.word[0] == 1'(pair))) | rst),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      bound_frame[2 * pair] <= bank_read_a_data;
      bound_frame[2 * pair + 1] <= bank_read_b_data;
    end
  end

  logic raw_clk;

  clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (window_result | rst),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_step <= window_seen;
    raw_limb <= multiply_result_data;
    raw_high <= multiply_result_high;
    raw_mask <= bound_mask;
  end

  // bias and compare each limb
  logic               raw_row;
  logic [1:0]         raw_index;
  logic [63:0]        subtrahend;
  logic [64:0]        biased;
  logic               less;
  logic               raw_less;

  assign raw_row = raw_step[0];
  assign raw_index = raw_step[2:1];
  always_comb begin
    if (raw_index == 2'd0) begin
      subtrahend = window_approximate ? 64'h8000_0000 : 64'd0;
    end else begin
      subtrahend = {63'd0, raw_row ? borrow1 : borrow0};
    end
  end
  logic               no_borrow;

  limb_prefix_adder #(
    .WIDTH (64)
  ) u_bias (
    .a         (raw_limb),
    .b         (~subtrahend),
    .carry_in  (1'b1),
    .sum       (biased[63:0]),
    .carry_out (no_borrow)
  );

  assign biased[64] = !no_borrow;
  assign raw_less = (raw_limb < saved_limb) || (raw_limb == saved_limb && raw_index != 2'd0 && less);

  logic row0_clk;

  clock_gate u_row0_gate (
    .clk         (clk),
    .enable      ((raw_valid & !raw_row) | rst),
    .test_enable (scan_en),
    .gated_clk   (row0_clk)
  );

  always_ff @(posedge row0_clk) begin
    borrow0 <= biased[64];
    saved_limb <= raw_limb;
    reaches <= (raw_index != 2'd0 && reaches) || (|(biased[63:0] & raw_mask));
    high0 <= raw_high;
  end

  always_ff @(posedge clk) begin
    if (raw_valid && raw_row) begin
      borrow1 <= biased[64];
      less <= raw_less;
    end
  end

  // Give each window limb its own gate, open in the cycle that its row 0 result arrives.
  for (genvar entry = 0; entry < 4; entry++) begin : g_window0_entry
    logic entry_clk;

    clock_gate u_window0_gate (
      .clk         (clk),
      .enable      ((raw_valid & !raw_row & (raw_index == 2'(entry))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      window0[entry] <= biased[63:0];
    end
  end

  // Gate row 1 limbs the same way. Its top limb is not stored, since the select takes it from the adder.
  for (genvar entry = 0; entry < 3; entry++) begin : g_window1_entry
    logic entry_clk;

    clock_gate u_window1_gate (
      .clk         (clk),
      .enable      ((raw_valid & raw_row & (raw_index == 2'(entry))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      window1[entry] <= biased[63:0];
    end
  end

  // select the windows at the last limb
  // W1' = min(max(0, W1 - bias), W0') = max(0, min(W1, W0) - bias), so the clamp selects
  // between the two biased rows by the comparison of the unbiased ones.
  logic               window_start;
  logic [1:0]         index;
  logic               negative0;
  logic               negative1;
  logic               row1_below;
  logic [63:0]        row1 [4];
  logic [63:0]        row1_hi;
  logic [63:0]        row1_lo;
  logic               window_small;
  logic               window_refuse;
  logic               window_low_present;
  logic [63:0]        window_a_hi;
  logic [63:0]        window_a_lo;
  logic [63:0]        window_b_hi;
  logic [63:0]        window_b_lo;
  logic [63:0]        window_l_hi;
  logic [63:0]        window_l_lo;

  assign window_start = raw_last;
  assign negative0 = high0[1] || (high0 == 2'd0 && borrow0);
  assign negative1 = raw_high[1] || (raw_high == 2'd0 && biased[64]);
  assign row1_below = ($signed(raw_high) < $signed(high0)) || (raw_high == high0 && raw_less);
  assign row1[0] = window1[0];
  assign row1[1] = window1[1];
  assign row1[2] = window1[2];
  assign row1[3] = biased[63:0];

  always_comb begin
    if (window0[3] != 64'd0) begin
      index = 2'd3;
    end else if (window0[2] != 64'd0) begin
      index = 2'd2;
    end else if (window0[1] != 64'd0) begin
      index = 2'd1;
    end else begin
      index = 2'd0;
    end
  end

  // The comparison of the rows arrives last, so it selects after the index.
  assign row1_hi = negative1 ? 64'd0 : row1[index];
  assign row1_lo = (negative1 || index == 2'd0) ? 64'd0 : row1[index - 2'd1];

  assign window_small = window_approximate && window0[3] == 64'd0 && window0[2][63:32] == 32'd0;
  assign window_refuse = negative0 || (index == 2'd0 && window0[0] == 64'd0) || window_small
    || (window_mode == 2'd1 && !reaches);
  assign window_low_present = window_approximate || index[1];
  assign window_a_hi = window0[index];
  assign window_a_lo = (index == 2'd0) ? 64'd0 : window0[index - 2'd1];
  assign window_b_hi = row1_below ? row1_hi : window_a_hi;
  assign window_b_lo = row1_below ? row1_lo : window_a_lo;
  assign window_l_hi = bound_frame[index];
  assign window_l_lo = (index == 2'd0) ? 64'd0 : bound_frame[index - 2'd1];

  // clock enables
  always_ff @(posedge clk) begin
    if (rst) begin
      alu_clock_enable <= 1'b0;
      multiply_clock_enable <= 1'b0;
      lehmer_clock_enable <= 1'b0;
      alu_clear <= 1'b0;
    end else begin
      if (back_load) begin
        alu_clock_enable <= decode_alu || decode_array;
        multiply_clock_enable <= decode_array;
      end else if (accept) begin
        multiply_clock_enable <= multiply_clock_enable || decode_array;
      end else if (done_now && !draining) begin
        alu_clock_enable <= 1'b0;
        multiply_clock_enable <= 1'b0;
      end
      alu_clear <= back_load;
      if ((tag2.valid && tag2.last && (opcode == OP_LEHMER || tag2.fetch))
        || (accept && incoming.opcode == OP_MATL)) begin
        lehmer_clock_enable <= 1'b1;
      end else if ((state == STATE_LEHMER || window_round || side_running) && lehmer_done) begin
        lehmer_clock_enable <= 1'b0;
      end
    end
  end

  // capture the Lehmer operands
  // The unit takes its operands at start, so the bound limbs go to it
  // straight from the banks in the cycle they arrive.
  logic [63:0] fetch_a_hi;
  logic [63:0] fetch_a_lo;
  logic [63:0] fetch_b_hi;
  logic [63:0] fetch_b_lo;

  assign lehmer_loaded = tag3.valid && tag3.last && (opcode == OP_LEHMER || tag3.fetch);
  assign lehmer_start = lehmer_loaded || window_start;
  assign lehmer_a_hi = window_start ? window_a_hi : fetch_a_hi;
  assign lehmer_a_lo = window_start ? window_a_lo : fetch_a_lo;
  assign lehmer_b_hi = window_start ? window_b_hi : fetch_b_hi;
  assign lehmer_b_lo = window_start ? window_b_lo : fetch_b_lo;
  assign lehmer_l_hi = window_start ? window_l_hi : bank_read_a_data;
  assign lehmer_l_lo = window_start ? window_l_lo : bank_read_b_data;
  assign lehmer_low_present = window_start ? window_low_present : fetch_low_present;
  assign lehmer_approximate = window_start && window_approximate;
  assign lehmer_refuse = window_start && window_refuse;
  assign pop_loaded = tag3.valid && tag3.last && opcode == OP_POPM;

  logic fetch_word;
  logic fetch_a_clk;
  logic fetch_b_clk;

  assign fetch_word = tag3.valid && (opcode == OP_LEHMER || tag3.fetch);

  clock_gate u_fetch_a_gate (
    .clk         (clk),
    .enable      ((fetch_word & !tag3.word[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (fetch_a_clk)
  );

  always_ff @(posedge fetch_a_clk) begin
    fetch_a_hi <= bank_read_a_data;
    fetch_a_lo <= bank_read_b_data;
  end

  clock_gate u_fetch_b_gate (
    .clk         (clk),
    .enable      ((fetch_word & tag3.word[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (fetch_b_clk)
  );

  always_ff @(posedge fetch_b_clk) begin
    fetch_b_hi <= bank_read_a_data;
    fetch_b_lo <= bank_read_b_data;
  end

  // capture the popped matrix
  logic pop_word;
  logic pop_row0_clk;
  logic pop_row1_clk;

  assign pop_word = tag3.valid && opcode == OP_POPM;

  clock_gate u_pop_row0_gate (
    .clk         (clk),
    .enable      ((pop_word & !tag3.word[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (pop_row0_clk)
  );

  always_ff @(posedge pop_row0_clk) begin
    result.u0 <= cofactor_read_data[31:0];
    result.v0 <= cofactor_read_data[63:32];
  end

  clock_gate u_pop_row1_gate (
    .clk         (clk),
    .enable      ((pop_word & tag3.word[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (pop_row1_clk)
  );

  always_ff @(posedge pop_row1_clk) begin
    result.u1 <= cofactor_read_data[31:0];
    result.v1 <= cofactor_read_data[63:32];
  end

  // ALU operands
  assign alu_operand_valid = tag3.valid && uses_alu && !tag3.fetch;
  assign alu_operand_sign = tag3.sign;
  assign alu_operand_first = tag3.first;
  assign alu_operand_produce = tag3.produce;
  assign alu_operand_last = tag3.last;
  assign alu_operand_a = from_cofactor ? cofactor_read_data : bank_read_a_data;
  assign alu_operand_b = bank_read_b_data;
  assign alu_array_valid = multiply_result_valid && !window_collect;
  assign alu_array_row = multiply_result_row;
  assign alu_array_last = multiply_result_last;
  assign alu_array_data = multiply_result_data;

  // array items
  assign multiply_item_valid = tag3.valid && array_items && !tag3.bound && !tag3.fetch || division_item_valid;
  assign multiply_item_a = division_item_valid ? division_item_a : bank_read_a_data;
  assign multiply_item_b = division_item_valid ? division_item_b : bank_read_b_data;
  assign multiply_item_first = division_item_valid ? division_item_first : tag3.first;
  assign multiply_item_last = division_item_valid ? division_item_last : tag3.last;
  assign multiply_item_top = tag3.top && !division_item_valid;
  assign multiply_item_b_top = tag3.b_top && !division_item_valid;
  assign multiply_item_column_first = tag3.column_first || division_item_valid;
  assign multiply_item_column_last = tag3.column_last || division_item_valid;

  // result writes
  assign bank_write_valid = division_op ? division_write_valid : alu_write_valid && writes_banks;
  assign bank_write_slot = (division_op ? division_write_dest : alu_write_dest) ? dst1 : dst0;
  assign bank_write_limb = division_op ? division_write_limb : alu_write_limb;
  assign bank_write_data = division_op ? division_write_data : alu_write_data;

  // cofactor store accesses
  always_comb begin
    if (to_cofactor) begin
      cofactor_valid = alu_write_valid;
      cofactor_write = 1'b1;
      cofactor_queue = 1'b0;
      cofactor_limb = alu_write_limb;
      cofactor_half = 1'b0;
      cofactor_advance = 1'b0;
    end else begin
      cofactor_valid = beat_valid && beat_cofactor;
      cofactor_write = (opcode == OP_PUSHM);
      cofactor_queue = (opcode != OP_FILL);
      cofactor_limb = beat_cofactor_limb;
      cofactor_half = beat_cofactor_half;
      cofactor_advance = beat_cofactor_half;
    end
  end

  assign cofactor_region = region;
  assign cofactor_write_data = to_cofactor ? alu_write_data
    : (beat_cofactor_half ? {multiply_v1, multiply_u1} : {multiply_v0, multiply_u0});

  // RCP and DIVSTEP
  // The reciprocal unit sits in the division step. Its beats after the first
  // carry a kind of their own with tag.valid low, so the ALU, the array and
  // the Lehmer capture never see them.
  division_step #(
    .LANES (LANES)
  ) u_division (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .accept         (accept),
    .incoming       (incoming),
    .beat_request   (division_beat_request),
    .beat_kind      (division_beat_kind),
    .beat_a_valid   (division_beat_a_valid),
    .beat_a_kind    (division_beat_a_kind),
    .beat_a_slot    (division_beat_a_slot),
    .beat_a_limb    (division_beat_a_limb),
    .beat_b_valid   (division_beat_b_valid),
    .beat_b_kind    (division_beat_b_kind),
    .beat_b_slot    (division_beat_b_slot),
    .beat_b_limb    (division_beat_b_limb),
    .beat_load      (load && state == STATE_DIVISION),
    .data_kind      (tag3.division),
    .data_a         (bank_read_a_data),
    .data_b         (bank_read_b_data),
    .item_valid     (division_item_valid),
    .item_a         (division_item_a),
    .item_b         (division_item_b),
    .item_first     (division_item_first),
    .item_last      (division_item_last),
    .product_valid  (multiply_result_valid && division_op),
    .product_data   (multiply_result_data),
    .write_valid    (division_write_valid),
    .write_dest     (division_write_dest),
    .write_limb     (division_write_limb),
    .write_data     (division_write_data),
    .finished       (division_finished),
    .meta0          (division_meta0),
    .meta1          (division_meta1),
    .cmp_lt         (division_cmp_lt),
    .cmp_eq         (division_cmp_eq),
    .overflow       (division_overflow)
  );

endmodule
