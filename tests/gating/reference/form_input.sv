// Form input stream

module form_input (
  input  logic        clk,
  input  logic        reset,

  // input stream
  input  logic        form_in_valid,
  output logic        form_in_ready,
  input  logic [63:0] form_in_data,
  input  logic [7:0]  form_in_tag,
  input  logic        form_in_last,

  // sequencer
  input  logic        configured,
  input  logic [4:0]  limbs,
  input  logic        input_hold,
  output logic        input_held,
  output logic        input_busy,
  input  logic        recv_request,
  output logic        recv_done,
  output logic [7:0]  recv_tag,
  output logic        recv_error,

  // operand bank transfer port
  output logic        xfer_valid,
  output logic        xfer_write,
  output logic [4:0]  xfer_slot,
  output logic [4:0]  xfer_limb,
  output logic [63:0] xfer_write_data,

  // input queue
  output logic        queue_write_request,
  output logic [5:0]  queue_write_index,
  output logic [63:0] queue_write_data,
  input  logic        queue_write_grant,
  output logic        queue_open,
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

  localparam int DEPTH = 4;

  typedef enum logic [2:0] {
    RECV_IDLE,
    RECV_WAIT,
    RECV_DIRECT,
    RECV_QUEUE,
    RECV_DRAIN,
    RECV_DONE
  } recv_state_t;

  // port registers
  logic        port_valid;
  logic [63:0] port_data;
  logic [7:0]  port_tag;
  logic        port_last;
  logic        ready_offer;
  logic        ready_seen;
  logic        accepted;
  logic        port_open;
  logic        open_after;

  // limb buffer
  logic [63:0] buffer_data [DEPTH];
  logic [7:0]  buffer_tag [DEPTH];
  logic        buffer_last [DEPTH];
  logic [1:0]  buffer_write_pointer;
  logic [1:0]  buffer_read_pointer;
  logic [2:0]  buffer_count;
  logic        buffer_empty;
  logic [63:0] head_data;
  logic [7:0]  head_tag;
  logic        head_last;
  logic        pop;

  // form being consumed from the buffer
  logic [5:0]  form_limbs;
  logic        form_active;
  logic        form_direct;
  logic        first_limb;
  logic        route_direct;
  logic        route_queue;
  logic        routed_direct;
  logic [5:0]  limb_count;
  logic [1:0]  field;
  logic [4:0]  field_limb;
  logic        in_form;
  logic        a_nonzero;
  logic        a_negative;
  logic        a_nonzero_next;
  logic        a_negative_next;
  logic [7:0]  form_tag;
  logic [7:0]  current_tag;
  logic        form_end;
  logic        form_error;
  logic        direct_write;

  // RECV from the queue
  recv_state_t recv_state;
  logic        direct_armed;
  logic [5:0]  read_index;
  logic [1:0]  read_field;
  logic [4:0]  read_field_limb;
  logic        read_issue;
  logic        read_last;
  logic [1:0]  pipe_valid;
  logic [4:0]  pipe_slot [2];
  logic [4:0]  pipe_limb [2];

  // Register the stream ports
  always_ff @(posedge clk) begin
    port_valid <= form_in_valid;
    port_data <= form_in_data;
    port_tag <= form_in_tag;
    port_last <= form_in_last;
  end

  assign accepted = port_valid & ready_seen;
  assign open_after = accepted ? !port_last : port_open;

  // Drop ready in the first cycle of a reset
  // The register clears only on the reset's first edge, when the logic behind it is already being
  // reset, so the port is gated with the reset to keep a limb from transferring on that edge.
  assign form_in_ready = ready_offer & !reset;

  // Offer ready only while the buffer can take every limb already in flight.
  // A form under way is let in to its last limb even while the hold is high.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_offer <= 1'b0;
      ready_seen <= 1'b0;
      port_open <= 1'b0;
    end else begin
      ready_offer <= configured
                   & ((buffer_count + 3'(accepted) + 3'(ready_offer)) < 3'(DEPTH))
                   & (!input_hold | open_after);
      ready_seen <= ready_offer;
      port_open <= open_after;
    end
  end

  // Report the hold once no limb can still arrive and no form is open
  always_ff @(posedge clk) begin
    if (reset) begin
      input_held <= 1'b0;
    end else begin
      input_held <= input_hold & !ready_offer & !ready_seen & !port_open;
    end
  end

  // Buffer accepted limbs
  always_ff @(posedge clk) begin
    if (accepted) begin
      buffer_data[buffer_write_pointer] <= port_data;
      buffer_tag[buffer_write_pointer] <= port_tag;
      buffer_last[buffer_write_pointer] <= port_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (accepted) begin
        buffer_write_pointer <= buffer_write_pointer + 2'd1;
      end
      if (pop) begin
        buffer_read_pointer <= buffer_read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + 3'(accepted) - 3'(pop);
    end
  end

  assign buffer_empty = buffer_count == 3'd0;
  assign head_data = buffer_data[buffer_read_pointer];
  assign head_tag = buffer_tag[buffer_read_pointer];
  assign head_last = buffer_last[buffer_read_pointer];

  always_ff @(posedge clk) begin
    form_limbs <= 6'({limbs, 1'b0}) + 6'(limbs);
  end

  // Route a new form straight to the banks only when RECV waits on an empty queue
  assign first_limb = !buffer_empty & !form_active;
  assign direct_armed = (recv_state == RECV_WAIT) & !queue_head_valid;
  assign route_direct = first_limb & direct_armed;
  assign route_queue = first_limb & !direct_armed & !queue_full;
  assign routed_direct = form_active ? form_direct : route_direct;
  assign in_form = field != 2'd3;

  // Consume one limb a cycle, waiting for the queue port when the form is queued
  always_comb begin
    pop = 1'b0;
    queue_write_request = 1'b0;
    if (!buffer_empty) begin
      if (routed_direct) begin
        pop = 1'b1;
      end else if (form_active | route_queue) begin
        queue_write_request = in_form;
        pop = !in_form | queue_write_grant;
      end
    end
  end

  assign queue_write_index = limb_count;
  assign queue_write_data = head_data;
  assign direct_write = pop & routed_direct & in_form;
  assign form_end = pop & head_last;
  assign current_tag = form_active ? form_tag : head_tag;

  // Check a as it passes: positive means not zero and sign bit clear
  always_comb begin
    a_nonzero_next = a_nonzero;
    a_negative_next = a_negative;
    if (field == 2'd0) begin
      a_nonzero_next = a_nonzero | (head_data != 64'd0);
      if (field_limb == limbs - 5'd1) begin
        a_negative_next = head_data[63];
      end
    end
  end

  assign form_error = ((limb_count + 6'd1) != form_limbs) | (limb_count == 6'd63) | !a_nonzero_next
                    | a_negative_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      form_active <= 1'b0;
      form_direct <= 1'b0;
      queue_open <= 1'b0;
      limb_count <= '0;
      field <= '0;
      field_limb <= '0;
      a_nonzero <= 1'b0;
      a_negative <= 1'b0;
    end else if (pop) begin
      if (!form_active) begin
        form_direct <= route_direct;
        queue_open <= !route_direct;
        form_tag <= head_tag;
      end
      form_active <= !head_last;
      a_nonzero <= a_nonzero_next;
      a_negative <= a_negative_next;
      if (limb_count != 6'd63) begin
        limb_count <= limb_count + 6'd1;
      end
      if (in_form) begin
        if (field_limb == limbs - 5'd1) begin
          field_limb <= '0;
          field <= field + 2'd1;
        end else begin
          field_limb <= field_limb + 5'd1;
        end
      end
      if (head_last) begin
        queue_open <= 1'b0;
        limb_count <= '0;
        field <= '0;
        field_limb <= '0;
        a_nonzero <= 1'b0;
        a_negative <= 1'b0;
      end
    end
  end

  // Commit a queued form with its last limb, so that the next form finds the
  // queue pointers and the form count already updated
  assign queue_commit = form_end & !routed_direct;
  assign queue_commit_tag = current_tag;
  assign queue_commit_count = in_form ? limb_count + 6'd1 : form_limbs;
  assign queue_commit_error = form_error;

  // Step the RECV request
  assign read_issue = queue_read_request & queue_read_grant;
  assign read_last = read_index == queue_head_count - 6'd1;
  assign queue_read_request = (recv_state == RECV_QUEUE) & !queue_head_error;
  assign queue_read_index = read_index;
  assign queue_release = (recv_state == RECV_QUEUE) & (queue_head_error | (read_issue & read_last));

  always_ff @(posedge clk) begin
    if (reset) begin
      recv_state <= RECV_IDLE;
      recv_done <= 1'b0;
      recv_tag <= '0;
      recv_error <= 1'b0;
      read_index <= '0;
      read_field <= '0;
      read_field_limb <= '0;
    end else begin
      recv_done <= 1'b0;
      case (recv_state)
        RECV_IDLE: begin
          if (recv_request & !recv_done) begin
            recv_state <= RECV_WAIT;
          end
        end
        RECV_WAIT: begin
          read_index <= '0;
          read_field <= '0;
          read_field_limb <= '0;
          if (queue_head_valid) begin
            recv_tag <= queue_head_tag;
            recv_error <= queue_head_error;
            recv_state <= RECV_QUEUE;
          end else if (route_direct) begin
            recv_state <= RECV_DIRECT;
          end
          if (route_direct & form_end) begin
            recv_tag <= current_tag;
            recv_error <= form_error;
            recv_state <= RECV_DRAIN;
          end
        end
        RECV_DIRECT: begin
          if (form_end) begin
            recv_tag <= current_tag;
            recv_error <= form_error;
            recv_state <= RECV_DRAIN;
          end
        end
        RECV_QUEUE: begin
          if (read_issue) begin
            read_index <= read_index + 6'd1;
            if (read_field_limb == limbs - 5'd1) begin
              read_field_limb <= '0;
              read_field <= read_field + 2'd1;
            end else begin
              read_field_limb <= read_field_limb + 5'd1;
            end
          end
          if (queue_release) begin
            recv_state <= RECV_DRAIN;
          end
        end
        RECV_DRAIN: begin
          if (!xfer_valid & (pipe_valid == 2'b00) & !queue_read_valid) begin
            recv_done <= 1'b1;
            recv_state <= RECV_IDLE;
          end
        end
        default: begin
          recv_state <= RECV_IDLE;
        end
      endcase
    end
  end

  // Carry the slot and limb of each queue read to its data
  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_slot[0] <= slot_of(read_field);
    pipe_limb[0] <= read_field_limb;
    pipe_slot[1] <= pipe_slot[0];
    pipe_limb[1] <= pipe_limb[0];
  end

  // Write each limb into its slot, from the stream or from the queue
  always_ff @(posedge clk) begin
    if (reset) begin
      xfer_valid <= 1'b0;
    end else begin
      xfer_valid <= direct_write | queue_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_read_valid) begin
      xfer_slot <= pipe_slot[1];
      xfer_limb <= pipe_limb[1];
      xfer_write_data <= queue_read_data;
    end else begin
      xfer_slot <= slot_of(field);
      xfer_limb <= field_limb;
      xfer_write_data <= head_data;
    end
  end

  assign xfer_write = 1'b1;

  // Report whether a form waits anywhere in the unit
  always_ff @(posedge clk) begin
    if (reset) begin
      input_busy <= 1'b0;
    end else begin
      input_busy <= accepted | port_open | !buffer_empty | form_active | queue_head_valid
                  | (recv_state == RECV_DIRECT) | (recv_state == RECV_QUEUE) | (recv_state == RECV_DRAIN);
    end
  end

  function automatic logic [4:0] slot_of(input logic [1:0] index);
    case (index)
      2'd0: slot_of = 5'd0;
      2'd1: slot_of = 5'd16;
      default: slot_of = 5'd1;
    endcase
  endfunction

endmodule
