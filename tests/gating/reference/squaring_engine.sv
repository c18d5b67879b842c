// Squaring engine top level

module squaring_engine
  import engine_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  // form input
  input  logic        form_in_valid,
  output logic        form_in_ready,
  input  logic [63:0] form_in_data,
  input  logic [7:0]  form_in_tag,
  input  logic        form_in_last,

  // result output
  output logic        form_out_valid,
  input  logic        form_out_ready,
  output logic [63:0] form_out_data,
  output logic [7:0]  form_out_tag,
  output logic        form_out_last,
  output logic        form_out_error,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // scan
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets
  logic core_reset;
  logic apb_reset;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset_out  (core_reset)
  );

  reset_sync u_apb_reset (
    .clk        (apb_clk),
    .reset_n_in (apb_rst_n),
    .reset_out  (apb_reset)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // clock gates, opened during reset so gated flops see its edges
  logic multiply_clock_enable;
  logic alu_clock_enable;
  logic lehmer_clock_enable;
  logic multiply_clk;
  logic alu_clk;
  logic lehmer_clk;

  clock_gate u_multiply_gate (
    .clk         (core_clk),
    .enable      (multiply_clock_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  clock_gate u_alu_gate (
    .clk         (core_clk),
    .enable      (alu_clock_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (alu_clk)
  );

  clock_gate u_lehmer_gate (
    .clk         (core_clk),
    .enable      (lehmer_clock_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (lehmer_clk)
  );

  // microcode
  logic [9:0]  rom_address;
  logic [63:0] rom_word;

  sequencer_rom u_rom (
    .clk     (core_clk),
    .address (rom_address),
    .word    (rom_word)
  );

  // sequencer to stream control
  logic           op_valid;
  logic           op_ready;
  stream_op_t     op;
  logic           op_done;
  stream_result_t op_result;

  // Lehmer unit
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

  // form transfers
  logic        recv_request;
  logic        recv_done;
  logic [7:0]  recv_tag;
  logic        recv_error;
  logic        input_hold;
  logic        input_held;
  logic        input_busy;
  logic        send_request;
  logic        send_done;
  logic [7:0]  send_tag;
  logic        send_error;
  logic [5:0]  send_length0;
  logic [5:0]  send_length1;
  logic [5:0]  send_length2;
  logic        send_sign0;
  logic        send_sign1;
  logic        send_sign2;
  logic        output_busy;
  logic        result_sent;
  logic        result_error_sent;
  logic        configured;
  logic [4:0]  limbs;

  // transfer port clients
  logic        xfer_enable;
  logic        config_xfer_valid;
  logic [4:0]  config_xfer_slot;
  logic [4:0]  config_xfer_limb;
  logic [63:0] config_xfer_data;
  logic        input_xfer_valid;
  logic        input_xfer_write;
  logic [4:0]  input_xfer_slot;
  logic [4:0]  input_xfer_limb;
  logic [63:0] input_xfer_write_data;
  logic        output_xfer_valid;
  logic        output_xfer_write;
  logic [4:0]  output_xfer_slot;
  logic [4:0]  output_xfer_limb;
  logic [63:0] output_xfer_write_data;
  logic        xfer_valid;
  logic        xfer_write;
  logic [4:0]  xfer_slot;
  logic [4:0]  xfer_limb;
  logic [63:0] xfer_write_data;
  logic [63:0] xfer_read_data;
  logic        xfer_read_valid;

  // configuration port
  logic        config_request;
  logic        config_write;
  logic [5:0]  config_address;
  logic [63:0] config_write_data;
  logic [4:0]  config_limb;
  logic        config_select_l;
  logic        config_done;
  logic [63:0] config_read_data;
  logic        config_error;

  // queue status
  logic [3:0]  input_forms;
  logic [3:0]  output_forms;
  logic        input_full;
  logic        output_full;

  sequencer u_sequencer (
    .clk               (core_clk),
    .rst               (core_reset),
    .rom_address       (rom_address),
    .rom_word          (rom_word),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op                (op),
    .op_done           (op_done),
    .result            (op_result),
    .lehmer_u0         (lehmer_u0),
    .lehmer_v0         (lehmer_v0),
    .lehmer_u1         (lehmer_u1),
    .lehmer_v1         (lehmer_v1),
    .lehmer_qcount     (lehmer_qcount),
    .lehmer_noq        (lehmer_noq),
    .lehmer_certain    (lehmer_certain),
    .lehmer_zero       (lehmer_zero),
    .lehmer_done       (lehmer_done),
    .recv_request      (recv_request),
    .recv_done         (recv_done),
    .recv_tag          (recv_tag),
    .recv_error        (recv_error),
    .input_hold        (input_hold),
    .input_held        (input_held),
    .input_busy        (input_busy),
    .send_request      (send_request),
    .send_done         (send_done),
    .send_tag          (send_tag),
    .send_error        (send_error),
    .send_length0      (send_length0),
    .send_length1      (send_length1),
    .send_length2      (send_length2),
    .send_sign0        (send_sign0),
    .send_sign1        (send_sign1),
    .send_sign2        (send_sign2),
    .output_busy       (output_busy),
    .result_sent       (result_sent),
    .result_error_sent (result_error_sent),
    .xfer_enable       (xfer_enable),
    .config_xfer_valid (config_xfer_valid),
    .config_xfer_slot  (config_xfer_slot),
    .config_xfer_limb  (config_xfer_limb),
    .config_xfer_data  (config_xfer_data),
    .config_request    (config_request),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_write_data (config_write_data),
    .config_limb       (config_limb),
    .config_select_l   (config_select_l),
    .config_done       (config_done),
    .config_read_data  (config_read_data),
    .config_error      (config_error),
    .configured        (configured),
    .limbs             (limbs),
    .input_forms       (input_forms),
    .output_forms      (output_forms),
    .input_full        (input_full),
    .output_full       (output_full)
  );

  // stream control to banks
  logic        bank_read_a_valid;
  logic [1:0]  bank_read_a_kind;
  logic [4:0]  bank_read_a_slot;
  logic [4:0]  bank_read_a_limb;
  logic        bank_read_b_valid;
  logic [1:0]  bank_read_b_kind;
  logic [4:0]  bank_read_b_slot;
  logic [4:0]  bank_read_b_limb;
  logic        bank_read_stall;
  logic [63:0] bank_read_a_data;
  logic [63:0] bank_read_b_data;
  logic        bank_write_valid;
  logic [4:0]  bank_write_slot;
  logic [4:0]  bank_write_limb;
  logic [63:0] bank_write_data;
  logic        bank_write_idle;

  // stream control to cofactor store
  logic        cofactor_valid;
  logic        cofactor_write;
  logic        cofactor_queue;
  logic [2:0]  cofactor_region;
  logic [4:0]  cofactor_limb;
  logic        cofactor_half;
  logic        cofactor_advance;
  logic [63:0] cofactor_write_data;
  logic [63:0] cofactor_read_data;

  // stream control to limb ALU
  logic        alu_clear;
  logic        alu_invert_a;
  logic        alu_invert_b;
  logic        alu_use_b;
  logic        alu_carry_init;
  logic        alu_absolute;
  logic        alu_shift_select;
  logic [6:0]  alu_shift_amount;
  logic        alu_set_immediate;
  logic [15:0] alu_immediate;
  logic        alu_operand_valid;
  logic        alu_operand_sign;
  logic        alu_operand_first;
  logic        alu_operand_produce;
  logic        alu_operand_last;
  logic [63:0] alu_operand_a;
  logic [63:0] alu_operand_b;
  logic        alu_array_valid;
  logic        alu_array_row;
  logic        alu_array_last;
  logic [63:0] alu_array_data;
  logic        alu_write_valid;
  logic        alu_write_dest;
  logic [4:0]  alu_write_limb;
  logic [63:0] alu_write_data;
  logic        alu_finished;
  slot_meta_t  alu_meta0;
  slot_meta_t  alu_meta1;
  logic        alu_overflow;
  logic        alu_result_sign;
  logic        alu_result_zero;

  // stream control to multiply array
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

  stream_control #(
    .LANES (LANES)
  ) u_stream (
    .clk                        (core_clk),
    .rst                        (core_reset),
    .op_valid                   (op_valid),
    .op_ready                   (op_ready),
    .op                         (op),
    .op_done                    (op_done),
    .result                     (op_result),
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

  // transfer port, one client at a time
  // A limb of D or L is written while RECV waits with the input held, so the
  // configuration port goes ahead of form_input.
  always_comb begin
    xfer_valid      = config_xfer_valid;
    xfer_write      = 1'b1;
    xfer_slot       = config_xfer_slot;
    xfer_limb       = config_xfer_limb;
    xfer_write_data = config_xfer_data;
    if (recv_request && !config_xfer_valid) begin
      xfer_valid      = input_xfer_valid;
      xfer_write      = input_xfer_write;
      xfer_slot       = input_xfer_slot;
      xfer_limb       = input_xfer_limb;
      xfer_write_data = input_xfer_write_data;
    end else if (send_request && !config_xfer_valid) begin
      xfer_valid      = output_xfer_valid;
      xfer_write      = output_xfer_write;
      xfer_slot       = output_xfer_slot;
      xfer_limb       = output_xfer_limb;
      xfer_write_data = output_xfer_write_data;
    end
  end

  operand_banks u_banks (
    .clk             (core_clk),
    .rst             (core_reset),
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
    .clk            (core_clk),
    .rst            (core_reset),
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

  limb_alu u_alu (
    .clk             (alu_clk),
    .rst             (core_reset),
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

  multiply_array #(
    .LANES (LANES)
  ) u_multiply (
    .clk               (multiply_clk),
    .rst               (core_reset),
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

  lehmer_unit u_lehmer (
    .clk         (lehmer_clk),
    .rst         (core_reset),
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

  // input queue and output queue
  logic        input_queue_write_request;
  logic [5:0]  input_queue_write_index;
  logic [63:0] input_queue_write_data;
  logic        input_queue_write_grant;
  logic        input_queue_open;
  logic        input_queue_commit;
  logic [7:0]  input_queue_commit_tag;
  logic [5:0]  input_queue_commit_count;
  logic        input_queue_commit_error;
  logic        input_queue_read_request;
  logic [5:0]  input_queue_read_index;
  logic        input_queue_read_grant;
  logic        input_queue_read_valid;
  logic        input_queue_release;
  logic        input_queue_head_valid;
  logic [7:0]  input_queue_head_tag;
  logic [5:0]  input_queue_head_count;
  logic        input_queue_head_error;
  logic        output_queue_write_request;
  logic [5:0]  output_queue_write_index;
  logic [63:0] output_queue_write_data;
  logic        output_queue_write_grant;
  logic        output_queue_commit;
  logic [7:0]  output_queue_commit_tag;
  logic [5:0]  output_queue_commit_count;
  logic        output_queue_commit_error;
  logic        output_queue_read_request;
  logic [5:0]  output_queue_read_index;
  logic        output_queue_read_grant;
  logic        output_queue_read_valid;
  logic        output_queue_release;
  logic        output_queue_head_valid;
  logic [7:0]  output_queue_head_tag;
  logic [5:0]  output_queue_head_count;
  logic        output_queue_head_error;
  logic [63:0] queue_read_data;

  form_queue u_queue (
    .clk               (core_clk),
    .reset             (core_reset),
    .in_write_request  (input_queue_write_request),
    .in_write_index    (input_queue_write_index),
    .in_write_data     (input_queue_write_data),
    .in_write_grant    (input_queue_write_grant),
    .in_open           (input_queue_open),
    .in_commit         (input_queue_commit),
    .in_commit_tag     (input_queue_commit_tag),
    .in_commit_count   (input_queue_commit_count),
    .in_commit_error   (input_queue_commit_error),
    .in_read_request   (input_queue_read_request),
    .in_read_index     (input_queue_read_index),
    .in_read_grant     (input_queue_read_grant),
    .in_read_valid     (input_queue_read_valid),
    .in_release        (input_queue_release),
    .in_head_valid     (input_queue_head_valid),
    .in_head_tag       (input_queue_head_tag),
    .in_head_count     (input_queue_head_count),
    .in_head_error     (input_queue_head_error),
    .out_write_request (output_queue_write_request),
    .out_write_index   (output_queue_write_index),
    .out_write_data    (output_queue_write_data),
    .out_write_grant   (output_queue_write_grant),
    .out_commit        (output_queue_commit),
    .out_commit_tag    (output_queue_commit_tag),
    .out_commit_count  (output_queue_commit_count),
    .out_commit_error  (output_queue_commit_error),
    .out_read_request  (output_queue_read_request),
    .out_read_index    (output_queue_read_index),
    .out_read_grant    (output_queue_read_grant),
    .out_read_valid    (output_queue_read_valid),
    .out_release       (output_queue_release),
    .out_head_valid    (output_queue_head_valid),
    .out_head_tag      (output_queue_head_tag),
    .out_head_count    (output_queue_head_count),
    .out_head_error    (output_queue_head_error),
    .read_data         (queue_read_data),
    .input_forms       (input_forms),
    .input_full        (input_full),
    .output_forms      (output_forms),
    .output_full       (output_full)
  );

  form_input u_input (
    .clk                  (core_clk),
    .reset                (core_reset),
    .form_in_valid        (form_in_valid),
    .form_in_ready        (form_in_ready),
    .form_in_data         (form_in_data),
    .form_in_tag          (form_in_tag),
    .form_in_last         (form_in_last),
    .configured           (configured),
    .limbs                (limbs),
    .input_hold           (input_hold),
    .input_held           (input_held),
    .input_busy           (input_busy),
    .recv_request         (recv_request),
    .recv_done            (recv_done),
    .recv_tag             (recv_tag),
    .recv_error           (recv_error),
    .xfer_valid           (input_xfer_valid),
    .xfer_write           (input_xfer_write),
    .xfer_slot            (input_xfer_slot),
    .xfer_limb            (input_xfer_limb),
    .xfer_write_data      (input_xfer_write_data),
    .queue_write_request  (input_queue_write_request),
    .queue_write_index    (input_queue_write_index),
    .queue_write_data     (input_queue_write_data),
    .queue_write_grant    (input_queue_write_grant),
    .queue_open           (input_queue_open),
    .queue_full           (input_full),
    .queue_commit         (input_queue_commit),
    .queue_commit_tag     (input_queue_commit_tag),
    .queue_commit_count   (input_queue_commit_count),
    .queue_commit_error   (input_queue_commit_error),
    .queue_read_request   (input_queue_read_request),
    .queue_read_index     (input_queue_read_index),
    .queue_read_grant     (input_queue_read_grant),
    .queue_read_valid     (input_queue_read_valid),
    .queue_read_data      (queue_read_data),
    .queue_release        (input_queue_release),
    .queue_head_valid     (input_queue_head_valid),
    .queue_head_tag       (input_queue_head_tag),
    .queue_head_count     (input_queue_head_count),
    .queue_head_error     (input_queue_head_error)
  );

  form_output u_output (
    .clk                 (core_clk),
    .reset               (core_reset),
    .form_out_valid      (form_out_valid),
    .form_out_ready      (form_out_ready),
    .form_out_data       (form_out_data),
    .form_out_tag        (form_out_tag),
    .form_out_last       (form_out_last),
    .form_out_error      (form_out_error),
    .limbs               (limbs),
    .send_request        (send_request),
    .send_done           (send_done),
    .send_tag            (send_tag),
    .send_error          (send_error),
    .send_length0        (send_length0),
    .send_length1        (send_length1),
    .send_length2        (send_length2),
    .send_sign0          (send_sign0),
    .send_sign1          (send_sign1),
    .send_sign2          (send_sign2),
    .output_busy         (output_busy),
    .result_sent         (result_sent),
    .result_error_sent   (result_error_sent),
    .xfer_valid          (output_xfer_valid),
    .xfer_write          (output_xfer_write),
    .xfer_slot           (output_xfer_slot),
    .xfer_limb           (output_xfer_limb),
    .xfer_write_data     (output_xfer_write_data),
    .xfer_read_data      (xfer_read_data),
    .xfer_read_valid     (xfer_read_valid),
    .queue_write_request (output_queue_write_request),
    .queue_write_index   (output_queue_write_index),
    .queue_write_data    (output_queue_write_data),
    .queue_write_grant   (output_queue_write_grant),
    .queue_full          (output_full),
    .queue_commit        (output_queue_commit),
    .queue_commit_tag    (output_queue_commit_tag),
    .queue_commit_count  (output_queue_commit_count),
    .queue_commit_error  (output_queue_commit_error),
    .queue_read_request  (output_queue_read_request),
    .queue_read_index    (output_queue_read_index),
    .queue_read_grant    (output_queue_read_grant),
    .queue_read_valid    (output_queue_read_valid),
    .queue_read_data     (queue_read_data),
    .queue_release       (output_queue_release),
    .queue_head_valid    (output_queue_head_valid),
    .queue_head_tag      (output_queue_head_tag),
    .queue_head_count    (output_queue_head_count),
    .queue_head_error    (output_queue_head_error)
  );

  // APB domain
  logic        access_request;
  logic        access_write;
  logic [5:0]  access_address;
  logic [63:0] access_write_data;
  logic [4:0]  access_limb;
  logic        access_select_l;
  logic        access_done;
  logic [63:0] access_read_data;
  logic        access_error;

  apb_slave u_apb (
    .clk               (apb_clk),
    .reset             (apb_reset),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_limb       (access_limb),
    .access_select_l   (access_select_l),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  domain_bridge u_bridge (
    .apb_clk           (apb_clk),
    .apb_reset         (apb_reset),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_limb       (access_limb),
    .access_select_l   (access_select_l),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .config_request    (config_request),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_write_data (config_write_data),
    .config_limb       (config_limb),
    .config_select_l   (config_select_l),
    .config_done       (config_done),
    .config_read_data  (config_read_data),
    .config_error      (config_error)
  );

endmodule
