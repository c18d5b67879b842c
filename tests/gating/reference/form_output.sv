// Form output stream

module form_output (
  input  logic        clk,
  input  logic        reset,

  // result stream
  output logic        form_out_valid,
  input  logic        form_out_ready,
  output logic [63:0] form_out_data,
  output logic [7:0]  form_out_tag,
  output logic        form_out_last,
  output logic        form_out_error,

  // sequencer
  input  logic [4:0]  limbs,
  input  logic        send_request,
  output logic        send_done,
  input  logic [7:0]  send_tag,
  input  logic        send_error,
  input  logic [5:0]  send_length0,
  input  logic [5:0]  send_length1,
  input  logic [5:0]  send_length2,
  input  logic        send_sign0,
  input  logic        send_sign1,
  input  logic        send_sign2,
  output logic        output_busy,
  output logic        result_sent,
  output logic        result_error_sent,

  // operand bank transfer port
  output logic        xfer_valid,
  output logic        xfer_write,
  output logic [4:0]  xfer_slot,
  output logic [4:0]  xfer_limb,
  output logic [63:0] xfer_write_data,
  input  logic [63:0] xfer_read_data,
  input  logic        xfer_read_valid,

  // output queue
  output logic        queue_write_request,
  output logic [5:0]  queue_write_index,
  output logic [63:0] queue_write_data,
  input  logic        queue_write_grant,
  input  logic        queue_full,
  output logic        queue_commit,
  output logic [7:0]  queue_commit_tag,
  output logic [5:0]  queue_commit_count,
  output logic        queue_commit_error,
  output logic        queue_read_request,
  output logic [5:0]  queue_read_index,
  input  logic        queue_read_grant,
  input  logic        queue_read_valid,
  input  logic [63:0] queue_read_data,
  output logic        queue_release,
  input  logic        queue_head_valid,
  input  logic [7:0]  queue_head_tag,
  input  logic [5:0]  queue_head_count,
  input  logic        queue_head_error
);

  localparam int DEPTH = 5;

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_DIRECT,
    SEND_DRAIN,
    SEND_COPY,
    SEND_DONE
  } send_state_t;

  typedef struct packed {
    logic       valid;
    logic       bank;
    logic       fill;
    logic       last;
    logic       error;
    logic [7:0] tag;
  } stage_t;

  logic        ready_seen;
  logic [5:0]  form_limbs;

  // SEND request
  send_state_t send_state;
  logic [7:0]  result_tag;
  logic        result_error;
  logic [5:0]  length [3];
  logic        sign [3];
  logic [1:0]  field;
  logic [4:0]  field_limb;
  logic        walking;
  logic [5:0]  field_length;
  logic        field_sign;
  logic        field_end;
  logic        result_end;
  logic        from_bank;
  logic        fill;

  // issue of stream limbs
  logic        stream_room;
  logic        direct_issue;
  logic        queue_issue;
  logic        fill_issue;
  logic [5:0]  stream_index;
  logic        stream_last;
  stage_t      stream_stage [3];
  logic [63:0] stream_stage_data;
  logic        stream_push;
  logic [63:0] stream_push_data;

  // stream buffer
  logic [63:0] stream_data [DEPTH];
  logic [7:0]  stream_tag [DEPTH];
  logic        stream_last_flag [DEPTH];
  logic        stream_error [DEPTH];
  logic [2:0]  stream_write_pointer;
  logic [2:0]  stream_read_pointer;
  logic        valid_offer;
  logic [2:0]  stream_count;
  logic        stream_pop;

  // copy into the queue
  logic        copy_room;
  logic        copy_issue;
  logic        copy_stage_valid [3];
  logic        copy_stage_bank [3];
  logic        copy_stage_fill [2];
  logic [63:0] copy_stage_data;
  logic        copy_push;
  logic [63:0] copy_data [DEPTH];
  logic [2:0]  copy_write_pointer;
  logic [2:0]  copy_read_pointer;
  logic [2:0]  copy_count;
  logic        copy_pop;
  logic [5:0]  copy_index;
  logic        copy_started;
  logic        error_commit;

  // Register the ready port for the SEND decision
  always_ff @(posedge clk) begin
    ready_seen <= form_out_ready;
  end

  always_ff @(posedge clk) begin
    form_limbs <= 6'({limbs, 1'b0}) + 6'(limbs);
  end

  // Walk the three fields of the result, limb by limb
  assign field_end = field_limb == limbs - 5'd1;
  assign result_end = (field == 2'd2) & field_end;
  assign walking = field != 2'd3;
  assign field_length = (field == 2'd0) ? length[0] : (field == 2'd1) ? length[1] : length[2];
  assign field_sign = (field == 2'd0) ? sign[0] : (field == 2'd1) ? sign[1] : sign[2];
  assign from_bank = !result_error & walking & (6'(field_limb) < field_length);
  assign fill = !result_error & field_sign;

  // Count buffer room against every limb already on its way
  assign stream_room = (stream_count + 3'(stream_stage[0].valid) + 3'(stream_stage[1].valid)
                       + 3'(stream_stage[2].valid)) < 3'(DEPTH);
  assign copy_room = (copy_count + 3'(copy_stage_valid[0]) + 3'(copy_stage_valid[1])
                     + 3'(copy_stage_valid[2])) < 3'(DEPTH);

  assign direct_issue = (send_state == SEND_DIRECT) & stream_room;
  assign copy_issue = (send_state == SEND_COPY) & !result_error & copy_started & walking & copy_room;

  // Step the SEND request
  always_ff @(posedge clk) begin
    if (reset) begin
      send_state <= SEND_IDLE;
      send_done <= 1'b0;
      copy_started <= 1'b0;
      field <= '0;
      field_limb <= '0;
    end else begin
      send_done <= 1'b0;
      case (send_state)
        SEND_IDLE: begin
          field <= '0;
          field_limb <= '0;
          copy_started <= 1'b0;
          if (send_request & !send_done) begin
            if (!queue_head_valid & ready_seen) begin
              send_state <= SEND_DIRECT;
            end else begin
              send_state <= SEND_COPY;
            end
          end
        end
        SEND_DIRECT: begin
          if (direct_issue) begin
            if (field_end) begin
              field_limb <= '0;
              field <= field + 2'd1;
            end else begin
              field_limb <= field_limb + 5'd1;
            end
            if (result_end) begin
              send_state <= SEND_DRAIN;
            end
          end
        end
        SEND_DRAIN: begin
          if (!stream_stage[0].valid & !stream_stage[1].valid & !stream_stage[2].valid) begin
            send_done <= 1'b1;
            send_state <= SEND_IDLE;
          end
        end
        SEND_COPY: begin
          if (!queue_full) begin
            copy_started <= 1'b1;
          end
          if (copy_issue & !result_end) begin
            if (field_end) begin
              field_limb <= '0;
              field <= field + 2'd1;
            end else begin
              field_limb <= field_limb + 5'd1;
            end
          end
          if (copy_issue & result_end) begin
            field <= 2'd3;
          end
          if (queue_commit) begin
            send_done <= 1'b1;
            send_state <= SEND_IDLE;
          end
        end
        default: begin
          send_state <= SEND_IDLE;
        end
      endcase
    end
  end

  // Hold the request fields for the whole result
  always_ff @(posedge clk) begin
    if ((send_state == SEND_IDLE) & send_request) begin
      result_tag <= send_tag;
      result_error <= send_error;
      length[0] <= send_length0;
      length[1] <= send_length1;
      length[2] <= send_length2;
      sign[0] <= send_sign0;
      sign[1] <= send_sign1;
      sign[2] <= send_sign2;
    end
  end

  // Read the banks for limbs below the slot length, one request a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      xfer_valid <= 1'b0;
    end else begin
      xfer_valid <= (direct_issue | copy_issue) & from_bank;
    end
  end

  always_ff @(posedge clk) begin
    xfer_slot <= slot_of(field);
    xfer_limb <= field_limb;
  end

  assign xfer_write = 1'b0;
  assign xfer_write_data = '0;

  // Stream the queued results, head first
  assign queue_read_request = queue_head_valid & !queue_head_error & (send_state != SEND_DIRECT)
                            & stream_room;
  assign queue_read_index = stream_index;
  assign queue_issue = queue_read_request & queue_read_grant;
  assign fill_issue = queue_head_valid & queue_head_error & (send_state != SEND_DIRECT) & stream_room;
  assign stream_last = stream_index == queue_head_count - 6'd1;
  assign queue_release = (queue_issue | fill_issue) & stream_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_index <= '0;
    end else if (queue_release) begin
      stream_index <= '0;
    end else if (queue_issue | fill_issue) begin
      stream_index <= stream_index + 6'd1;
    end
  end

  // Align every stream limb to the bank read latency
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 3; stage++) begin
        stream_stage[stage] <= '0;
      end
    end else begin
      stream_stage[0] <= '0;
      if (direct_issue) begin
        stream_stage[0].valid <= 1'b1;
        stream_stage[0].bank <= from_bank;
        stream_stage[0].fill <= fill;
        stream_stage[0].last <= result_end;
        stream_stage[0].error <= result_error;
        stream_stage[0].tag <= result_tag;
      end else if (queue_issue | fill_issue) begin
        stream_stage[0].valid <= 1'b1;
        stream_stage[0].last <= stream_last;
        stream_stage[0].error <= queue_head_error;
        stream_stage[0].tag <= queue_head_tag;
      end
      stream_stage[1] <= stream_stage[0];
      stream_stage[2] <= stream_stage[1];
    end
  end

  // Take bank and queue data as they arrive, and made-up limbs otherwise. The
  // bank data is taken at its fixed latency, because the copy path may have
  // bank reads in flight while queued results stream out.
  always_ff @(posedge clk) begin
    if (queue_read_valid) begin
      stream_stage_data <= queue_read_data;
    end else begin
      stream_stage_data <= {64{stream_stage[1].fill}};
    end
  end

  assign stream_push = stream_stage[2].valid;
  assign stream_push_data = stream_stage[2].bank ? xfer_read_data : stream_stage_data;

  // Buffer stream limbs ahead of the output register
  always_ff @(posedge clk) begin
    if (stream_push) begin
      stream_data[stream_write_pointer] <= stream_push_data;
      stream_tag[stream_write_pointer] <= stream_stage[2].tag;
      stream_last_flag[stream_write_pointer] <= stream_stage[2].last;
      stream_error[stream_write_pointer] <= stream_stage[2].error;
    end
  end

  assign stream_pop = (stream_count != 3'd0) & (!valid_offer | form_out_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_write_pointer <= '0;
      stream_read_pointer <= '0;
      stream_count <= '0;
    end else begin
      if (stream_push) begin
        stream_write_pointer <= next_pointer(stream_write_pointer);
      end
      if (stream_pop) begin
        stream_read_pointer <= next_pointer(stream_read_pointer);
      end
      stream_count <= stream_count + 3'(stream_push) - 3'(stream_pop);
    end
  end

  // Drive the ports from the output register, which holds while ready is low
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_offer <= 1'b0;
      form_out_data <= '0;
      form_out_tag <= '0;
      form_out_last <= 1'b0;
      form_out_error <= 1'b0;
    end else if (!valid_offer | form_out_ready) begin
      valid_offer <= stream_pop;
      if (stream_pop) begin
        form_out_data <= stream_data[stream_read_pointer];
        form_out_tag <= stream_tag[stream_read_pointer];
        form_out_last <= stream_last_flag[stream_read_pointer];
        form_out_error <= stream_error[stream_read_pointer];
      end
    end
  end

  // Drop valid in the first cycle of a reset
  // The register clears only on the reset's first edge, when the logic behind it is already being
  // reset, so the port is gated with the reset to keep a limb from transferring on that edge.
  assign form_out_valid = valid_offer & !reset;

  // Flag each result as the port takes its last limb
  always_ff @(posedge clk) begin
    if (reset) begin
      result_sent <= 1'b0;
      result_error_sent <= 1'b0;
    end else begin
      result_sent <= valid_offer & form_out_ready & form_out_last;
      result_error_sent <= valid_offer & form_out_ready & form_out_last & form_out_error;
    end
  end

  // Align the copied limbs to the bank read latency
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 3; stage++) begin
        copy_stage_valid[stage] <= 1'b0;
      end
    end else begin
      copy_stage_valid[0] <= copy_issue;
      copy_stage_valid[1] <= copy_stage_valid[0];
      copy_stage_valid[2] <= copy_stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    copy_stage_bank[0] <= from_bank;
    copy_stage_bank[1] <= copy_stage_bank[0];
    copy_stage_bank[2] <= copy_stage_bank[1];
    copy_stage_fill[0] <= fill;
    copy_stage_fill[1] <= copy_stage_fill[0];
    copy_stage_data <= {64{copy_stage_fill[1]}};
  end

  assign copy_push = copy_stage_valid[2];

  // Buffer copied limbs until the queue port takes them
  always_ff @(posedge clk) begin
    if (copy_push) begin
      copy_data[copy_write_pointer] <= copy_stage_bank[2] ? xfer_read_data : copy_stage_data;
    end
  end

  assign copy_pop = queue_write_request & queue_write_grant;
  assign queue_write_request = copy_count != 3'd0;
  assign queue_write_index = copy_index;
  assign queue_write_data = copy_data[copy_read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_write_pointer <= '0;
      copy_read_pointer <= '0;
      copy_count <= '0;
      copy_index <= '0;
    end else begin
      if (copy_push) begin
        copy_write_pointer <= next_pointer(copy_write_pointer);
      end
      if (copy_pop) begin
        copy_read_pointer <= next_pointer(copy_read_pointer);
        copy_index <= queue_commit ? 6'd0 : copy_index + 6'd1;
      end
      copy_count <= copy_count + 3'(copy_push) - 3'(copy_pop);
    end
  end

  // Commit the copy with its last limb, or at once for an error result,
  // whose limbs are made up again when it leaves the queue
  assign error_commit = (send_state == SEND_COPY) & result_error & copy_started;
  assign queue_commit = error_commit | (copy_pop & (copy_index == form_limbs - 6'd1));
  assign queue_commit_tag = result_tag;
  assign queue_commit_count = form_limbs;
  assign queue_commit_error = result_error;

  // Report a result anywhere between SEND and the port
  always_ff @(posedge clk) begin
    if (reset) begin
      output_busy <= 1'b0;
    end else begin
      output_busy <= (send_state != SEND_IDLE) | queue_head_valid | stream_stage[0].valid
                   | stream_stage[1].valid | stream_stage[2].valid | (stream_count != 3'd0)
                   | valid_offer | copy_stage_valid[0] | copy_stage_valid[1]
                   | copy_stage_valid[2] | (copy_count != 3'd0);
    end
  end

  function automatic logic [4:0] slot_of(input logic [1:0] index);
    case (index)
      2'd0: slot_of = 5'd0;
      2'd1: slot_of = 5'd16;
      default: slot_of = 5'd1;
    endcase
  endfunction

  function automatic logic [2:0] next_pointer(input logic [2:0] pointer);
    next_pointer = (pointer == 3'(DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

endmodule
