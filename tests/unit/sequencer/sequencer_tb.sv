// Sequencer unit testbench

`timescale 1ns / 1ps

module sequencer_tb;
  import engine_pkg::*;

  localparam int EVENTS = 1024;
  localparam int HELD_DELAY = 3;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int RUN_LIMIT = 200000;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_EVENT = 14;
  localparam int PORT_DELAY = 40;

  localparam logic [7:0] KIND_OP = 8'd1;
  localparam logic [7:0] KIND_RECV = 8'd2;
  localparam logic [7:0] KIND_SEND = 8'd3;
  localparam logic [7:0] KIND_END = 8'd4;

  localparam logic [5:0] CONTROL = 6'd1;
  localparam logic [5:0] LIMBS = 6'd2;
  localparam logic [5:0] ITERATIONS = 6'd3;
  localparam logic [5:0] STATUS = 6'd4;
  localparam logic [5:0] LIMB_DATA_HI = 6'd7;
  localparam logic [5:0] SQUARINGS = 6'd8;
  localparam logic [5:0] BUSY_CYCLES = 6'd10;
  localparam logic [5:0] FORMS_IN = 6'd12;
  localparam logic [5:0] FORMS_OUT = 6'd13;
  localparam logic [5:0] ERRORS = 6'd14;

  typedef struct packed {
    logic [84:0]  pad;
    logic [15:0]  round;
    logic         background;
    logic [1:0]   order;
    logic [7:0]   kind;
    logic [7:0]   phase;
    logic [15:0]  gap;
    logic [15:0]  latency;
    logic [7:0]   ready_delay;
    logic [7:0]   recv_tag;
    logic         recv_error;
    logic [6:0]   pad2;
    logic [255:0] expect_value;
    logic [255:0] expect_mask;
    logic [191:0] result;
    logic [143:0] lehmer;
  } event_t;

  typedef struct packed {
    logic [7:0] tag;
    logic       error;
    logic [5:0] len0;
    logic [5:0] len1;
    logic [5:0] len2;
    logic       sign0;
    logic       sign1;
    logic       sign2;
  } send_t;

  typedef struct packed {
    logic [31:0] u0;
    logic [31:0] v0;
    logic [31:0] u1;
    logic [31:0] v1;
    logic [6:0]  qcount;
    logic        noq;
    logic        certain;
    logic        zero;
  } lehmer_t;

  // Design under test
  logic               clk;
  logic               rst;
  logic               scan_en = 1'b0;
  logic [9:0]         rom_address;
  logic [63:0]        rom_word;
  logic               op_valid;
  logic               op_ready;
  stream_op_t         op;
  logic               op_done;
  stream_result_t     result;
  logic signed [31:0] lehmer_u0;
  logic signed [31:0] lehmer_v0;
  logic signed [31:0] lehmer_u1;
  logic signed [31:0] lehmer_v1;
  logic [6:0]         lehmer_qcount;
  logic               lehmer_noq;
  logic               lehmer_certain;
  logic               lehmer_zero;
  logic               lehmer_done;
  logic               recv_request;
  logic               recv_done;
  logic [7:0]         recv_tag;
  logic               recv_error;
  logic               input_hold;
  logic               input_held;
  logic               input_busy;
  logic               send_request;
  logic               send_done;
  logic [7:0]         send_tag;
  logic               send_error;
  logic [5:0]         send_length0;
  logic [5:0]         send_length1;
  logic [5:0]         send_length2;
  logic               send_sign0;
  logic               send_sign1;
  logic               send_sign2;
  logic               output_busy;
  logic               result_sent;
  logic               result_error_sent;
  logic               xfer_enable;
  logic               config_xfer_valid;
  logic [4:0]         config_xfer_slot;
  logic [4:0]         config_xfer_limb;
  logic [63:0]        config_xfer_data;
  logic               config_request;
  logic               config_write;
  logic [5:0]         config_address;
  logic [63:0]        config_write_data;
  logic [4:0]         config_limb;
  logic               config_select_l;
  logic               config_done;
  logic [63:0]        config_read_data;
  logic               config_error;
  logic               configured;
  logic [4:0]         limbs;
  logic [3:0]         input_forms;
  logic [3:0]         output_forms;
  logic               input_full;
  logic               output_full;

  sequencer u_sequencer (.*);

  sequencer_rom u_rom (
    .clk     (clk),
    .address (rom_address),
    .word    (rom_word)
  );

  // Clock
  initial clk = 1'b0;
  always #1 clk = !clk;

  // Results
  int passed;
  int failed;
  int invariant_failures;
  int cycle;

  function automatic void check(input logic condition, input string message);
    if (condition === 1'b1) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void invariant(input logic condition, input string message);
    if (condition !== 1'b1) begin
      invariant_failures++;
      if (invariant_failures <= 10) begin
        $display("FAIL cycle %0d: %s", cycle, message);
      end
    end
  endfunction

  // Events
  logic [1023:0] event_words [EVENTS];
  event_t        current;
  int            index;
  int            done_cycle;
  int            phase_issued;
  int            phase_served;
  logic [7:0]    phase_id;
  logic          ended;
  logic          reset_trigger;
  int            reset_event;
  int            op_done_cycle;

  function automatic event_t event_at(input int position);
    return event_t'(event_words[position]);
  endfunction

  function automatic void start_event(input logic [7:0] kind, input string what);
    current = event_at(index);
    check(current.kind == kind || (kind == KIND_RECV && current.kind == KIND_END),
          $sformatf("event %0d: %s arrived where kind %0d was expected", index, what, current.kind));
    if (current.gap != 0) begin
      check(cycle - done_cycle == int'(current.gap),
            $sformatf("event %0d: %s came %0d cycles after the last completion, expected %0d",
                      index, what, cycle - done_cycle, current.gap));
    end
  endfunction

  // Stream control stand-in
  typedef enum logic [1:0] {
    OP_IDLE,
    OP_WAIT,
    OP_BUSY
  } op_state_t;

  op_state_t  op_state;
  int         op_count;
  stream_op_t op_seen;
  logic       op_running;

  // Background operations run one at a time in issue order, with room for two as in the stream
  // control. The order field of an event asks for its operation to arrive while one of them runs (1)
  // or after all have completed (2).
  localparam int BACKGROUND_ROOM = 2;

  // A MATL starts a round of the Lehmer unit that ends after the event's round cycles. Its results
  // then hold until the next round starts, as the unit's do.
  int           round_left;
  logic         round_hold;
  logic [143:0] round_value;
  int           background_count;
  int           background_before;
  int           background_head;
  int           background_left [4];
  logic [191:0] background_result [4];

  function automatic logic next_ready(input int position);
    event_t next;
    next = event_at(position);
    return (next.kind == KIND_OP) && (next.ready_delay == 0);
  endfunction

  function automatic void accept_op();
    logic [255:0] value;
    value = 256'(op);
    if (op.opcode == OP_MATL) begin
      round_left = int'(current.round);
      round_value = current.lehmer;
      round_hold = 1'b0;
    end
    if (op.opcode == OP_LEHMER) begin
      round_hold = 1'b0;
    end
    check(((value ^ current.expect_value) & current.expect_mask) == '0,
          $sformatf("event %0d: operation %h, expected %h under mask %h", index,
                    value, current.expect_value, current.expect_mask));
    if (current.order == 2'd1) begin
      check(background_count != 0, $sformatf("event %0d: arrived after the background operations", index));
    end
    if (current.order == 2'd2) begin
      check(background_count == 0, $sformatf("event %0d: arrived while a background operation ran", index));
    end
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      op_state <= OP_IDLE;
      op_ready <= 1'b0;
      op_done <= 1'b0;
      op_running <= 1'b0;
      result <= '0;
      reset_trigger <= 1'b0;
      background_count = 0;
      background_head = 0;
      lehmer_done <= 1'b0;
      round_left = 0;
      round_hold = 1'b0;
    end else begin
      op_done <= 1'b0;
      result <= stream_result_t'({6{$urandom}});
      lehmer_done <= 1'b0;
      if (!round_hold) begin
        {lehmer_u0, lehmer_v0, lehmer_u1, lehmer_v1} <= {$urandom, $urandom, $urandom, $urandom};
        {lehmer_qcount, lehmer_noq, lehmer_certain, lehmer_zero} <= 10'($urandom);
      end

      // end the round of the last MATL
      if (round_left == 1) begin
        lehmer_done <= 1'b1;
        round_hold = 1'b1;
        {lehmer_u0, lehmer_v0, lehmer_u1, lehmer_v1, lehmer_qcount, lehmer_noq, lehmer_certain,
         lehmer_zero} <= round_value[137:0];
      end
      if (round_left > 0) begin
        round_left = round_left - 1;
      end

      // complete the oldest background operation
      background_before = background_count;
      if (background_count != 0) begin
        if (background_left[background_head] <= 1) begin
          op_done <= 1'b1;
          result <= stream_result_t'(background_result[background_head][170:0]);
          background_head = (background_head + 1) % 4;
          background_count = background_count - 1;
        end else begin
          background_left[background_head] = background_left[background_head] - 1;
        end
      end

      case (op_state)
        OP_IDLE: begin
          op_ready <= next_ready(index) && (background_count < BACKGROUND_ROOM);
          if (op_valid && background_count < BACKGROUND_ROOM && (op_ready || !next_ready(index))) begin
            start_event(KIND_OP, "a stream operation");
            op_seen <= op;
            op_running <= 1'b1;
            if (op_ready && current.background) begin
              accept_op();
              background_left[(background_head + background_count) % 4] = int'(current.latency);
              background_result[(background_head + background_count) % 4] = current.result;
              background_count = background_count + 1;
              op_ready <= 1'b0;
              op_running <= 1'b0;
              index <= index + 1;
            end else if (op_ready) begin
              accept_op();
              op_ready <= 1'b0;
              op_count <= int'(current.latency);
              op_state <= OP_BUSY;
              if (current.phase != 0) begin
                phase_id <= current.phase;
                phase_issued <= phase_issued + 1;
              end
              if (reset_event == index) begin
                reset_trigger <= 1'b1;
              end
            end else begin
              op_count <= int'(current.ready_delay) - 1;
              op_state <= OP_WAIT;
            end
          end
        end
        OP_WAIT: begin
          invariant(op_valid && op == op_seen, "operation changed while waiting for ready");
          if (op_valid & op_ready) begin
            accept_op();
            op_ready <= 1'b0;
            op_count <= int'(current.latency);
            op_state <= OP_BUSY;
          end else if (op_count == 0) begin
            op_ready <= 1'b1;
          end else begin
            op_count <= op_count - 1;
          end
        end
        OP_BUSY: begin
          invariant(!op_valid, "second operation issued before completion");
          if (background_before == 0 && op_count <= 1) begin
            op_done <= 1'b1;
            result <= stream_result_t'(current.result[170:0]);
            {lehmer_u0, lehmer_v0, lehmer_u1, lehmer_v1, lehmer_qcount, lehmer_noq, lehmer_certain,
             lehmer_zero} <= current.lehmer[137:0];
            op_running <= 1'b0;
            op_state <= OP_IDLE;
            op_ready <= next_ready(index + 1);
            index <= index + 1;
          end else begin
            op_count <= op_count - 1;
          end
        end
        default: begin
          op_state <= OP_IDLE;
        end
      endcase
    end
  end

  // Form input stand-in
  typedef enum logic [1:0] {
    TRANSFER_IDLE,
    TRANSFER_PHASE,
    TRANSFER_WAIT,
    TRANSFER_FINISH
  } transfer_state_t;

  transfer_state_t recv_state;
  int              recv_count;
  int              hold_count;
  logic            force_input_busy;
  logic            busy_on_hold;
  logic            hold_busy;

  assign input_busy = force_input_busy | (hold_busy & input_hold);

  always @(posedge clk) begin
    if (rst) begin
      input_held <= 1'b0;
      hold_count <= 0;
      hold_busy <= 1'b0;
    end else begin
      hold_count <= input_hold ? hold_count + 1 : 0;
      input_held <= input_hold && (hold_count >= HELD_DELAY - 1);
      if (input_hold & busy_on_hold) begin
        hold_busy <= 1'b1;
      end
      if (!input_hold) begin
        hold_busy <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      recv_state <= TRANSFER_IDLE;
      recv_done <= 1'b0;
      recv_tag <= '0;
      recv_error <= 1'b0;
      ended <= 1'b0;
    end else begin
      recv_done <= 1'b0;
      case (recv_state)
        TRANSFER_IDLE: begin
          if (recv_request) begin
            start_event(KIND_RECV, "RECV");
            recv_count <= int'(current.latency);
            recv_state <= TRANSFER_WAIT;
            if (current.phase != 0) begin
              phase_id <= current.phase;
              phase_issued <= phase_issued + 1;
              recv_state <= TRANSFER_PHASE;
            end
          end
        end
        TRANSFER_PHASE: begin
          if (phase_served == phase_issued) begin
            if (current.kind == KIND_END) begin
              ended <= 1'b1;
            end else begin
              recv_state <= TRANSFER_WAIT;
            end
          end
        end
        TRANSFER_WAIT: begin
          // A held input delivers nothing.
          if (!input_hold) begin
            recv_count <= recv_count - 1;
          end
          if (recv_count <= 1 && !input_hold) begin
            recv_done <= 1'b1;
            recv_tag <= current.recv_tag;
            recv_error <= current.recv_error;
            index <= index + 1;
            recv_state <= TRANSFER_FINISH;
          end
        end
        TRANSFER_FINISH: begin
          recv_state <= TRANSFER_IDLE;
        end
        default: begin
          recv_state <= TRANSFER_IDLE;
        end
      endcase
    end
  end

  // Form output stand-in
  transfer_state_t send_state;
  int              send_count;
  logic            sending;
  logic            force_output_busy;
  send_t           send_seen;

  // The result port stand-in takes the last limb of each result PORT_DELAY cycles after its SEND
  int              port_due [$];
  logic            port_error [$];
  int              port_count;

  assign output_busy = force_output_busy | sending | (port_count != 0) | result_sent;
  assign send_seen = {send_tag, send_error, send_length0, send_length1, send_length2,
                      send_sign0, send_sign1, send_sign2};

  always @(posedge clk) begin
    if (rst) begin
      send_state <= TRANSFER_IDLE;
      send_done <= 1'b0;
      sending <= 1'b0;
      result_sent <= 1'b0;
      result_error_sent <= 1'b0;
      port_due.delete();
      port_error.delete();
      port_count = 0;
    end else begin
      send_done <= 1'b0;
      result_sent <= 1'b0;
      result_error_sent <= 1'b0;
      if (port_count != 0 && port_due[0] <= cycle) begin
        result_sent <= 1'b1;
        result_error_sent <= port_error[0];
        void'(port_due.pop_front());
        void'(port_error.pop_front());
        port_count = port_count - 1;
      end
      case (send_state)
        TRANSFER_IDLE: begin
          if (send_request) begin
            start_event(KIND_SEND, "SEND");
            check(((256'(send_seen) ^ current.expect_value) & current.expect_mask) == '0,
                  $sformatf("event %0d: SEND fields %h, expected %h", index, send_seen,
                            current.expect_value[29:0]));
            sending <= 1'b1;
            send_count <= int'(current.latency);
            send_state <= TRANSFER_WAIT;
            if (current.phase != 0) begin
              phase_id <= current.phase;
              phase_issued <= phase_issued + 1;
              send_state <= TRANSFER_PHASE;
            end
          end
        end
        TRANSFER_PHASE: begin
          if (phase_served == phase_issued) begin
            send_state <= TRANSFER_WAIT;
          end
        end
        TRANSFER_WAIT: begin
          invariant(send_request, "send_request fell before send_done");
          send_count <= send_count - 1;
          if (send_count <= 1) begin
            send_done <= 1'b1;
            sending <= 1'b0;
            port_due.push_back(cycle + PORT_DELAY);
            port_error.push_back(send_error);
            port_count = port_count + 1;
            index <= index + 1;
            send_state <= TRANSFER_FINISH;
          end
        end
        TRANSFER_FINISH: begin
          send_state <= TRANSFER_IDLE;
        end
        default: begin
          send_state <= TRANSFER_IDLE;
        end
      endcase
    end
  end

  // Port and handshake invariants, and the transfer port log
  int          xfer_count;
  int          xfer_cycle;
  logic [4:0]  xfer_slot;
  logic [4:0]  xfer_limb;
  logic [63:0] xfer_data;
  logic        hold_seen;
  logic        held_seen;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (op_done | recv_done | send_done | lehmer_done) begin
        done_cycle <= cycle;
      end
      if (op_done) begin
        op_done_cycle <= cycle;
      end
      invariant(xfer_enable == (recv_request | send_request | config_xfer_valid),
                "xfer_enable does not match the transfer clients");
      invariant(!(xfer_enable & (op_valid | op_running | (background_count != 0))),
                "transfer port enabled during a stream operation");
      invariant(!(recv_request & send_request), "RECV and SEND requested together");
      invariant(!config_xfer_valid | input_held, "limb written while the input is not held");
      if (config_xfer_valid) begin
        xfer_count <= xfer_count + 1;
        xfer_cycle <= cycle;
        xfer_slot <= config_xfer_slot;
        xfer_limb <= config_xfer_limb;
        xfer_data <= config_xfer_data;
      end
      if (input_hold) begin
        hold_seen <= 1'b1;
      end
      if (input_hold & input_held) begin
        held_seen <= 1'b1;
      end
    end
  end

  // Configuration port
  // Tasks drive and sample on the falling edge, so they never race the stand-ins.
  task automatic access(input logic write, input logic [5:0] address, input logic [63:0] data,
                        input logic [4:0] limb, input logic select_l, output logic error,
                        output logic [63:0] read_data, output int cycles);
    config_request = 1'b1;
    config_write = write;
    config_address = address;
    config_write_data = data;
    config_limb = limb;
    config_select_l = select_l;
    hold_seen = 1'b0;
    held_seen = 1'b0;
    cycles = 0;
    error = 1'b1;
    read_data = '0;
    forever begin
      @(negedge clk);
      config_request = 1'b0;
      cycles++;
      if (config_done) begin
        error = config_error;
        read_data = config_read_data;
        break;
      end
      if (cycles > ACCESS_TIMEOUT) begin
        check(1'b0, $sformatf("configuration access to %0d never completed", address));
        break;
      end
    end
  endtask

  task automatic read_expect(input logic [5:0] address, input logic [63:0] expected,
                             input string name);
    logic        error;
    logic [63:0] data;
    int          cycles;
    access(1'b0, address, '0, '0, 1'b0, error, data, cycles);
    check(!error && data == expected,
          $sformatf("read %s gave %0d (error %0b), expected %0d", name, data, error, expected));
  endtask

  task automatic read_value(input logic [5:0] address, output logic [63:0] data);
    logic error;
    int   cycles;
    access(1'b0, address, '0, '0, 1'b0, error, data, cycles);
    check(!error, $sformatf("read of %0d refused", address));
  endtask

  task automatic read_refused(input logic [5:0] address, input string name);
    logic        error;
    logic [63:0] data;
    int          cycles;
    access(1'b0, address, '0, '0, 1'b0, error, data, cycles);
    check(error && data == '0, $sformatf("read %s was not refused", name));
  endtask

  task automatic write_expect(input logic [5:0] address, input logic [63:0] data,
                              input logic [4:0] limb, input logic select_l,
                              input logic refused, input logic hold_expected, input string name);
    logic        error;
    logic [63:0] read_data;
    int          cycles;
    access(1'b1, address, data, limb, select_l, error, read_data, cycles);
    check(error == refused, $sformatf("write %s: error %0b, expected %0b", name, error, refused));
    check(hold_seen == hold_expected,
          $sformatf("write %s: input_hold %0s", name, hold_seen ? "raised" : "not raised"));
    if (!refused) begin
      check(held_seen, $sformatf("write %s completed without input_held", name));
    end
  endtask

  // Phases run while the program waits
  task automatic phase_first_recv();
    logic [63:0] first;
    logic [63:0] second;
    int          previous_count;

    $display("phase 1: configuration while waiting for the first form");
    read_expect(LIMBS, 64'd17, "LIMBS after reset");
    check(limbs == 5'd17, "limbs output after reset");
    read_expect(ITERATIONS, 64'd1, "ITERATIONS after reset");
    read_expect(STATUS, 64'd0, "STATUS before the commit");
    read_expect(SQUARINGS, 64'd3, "SQUARINGS after three TICKs");
    read_expect(FORMS_IN, 64'd0, "FORMS_IN");
    read_value(BUSY_CYCLES, first);
    read_value(BUSY_CYCLES, second);
    check(first == second && first > 100, $sformatf("BUSY_CYCLES moved while waiting (%0d, %0d)",
                                                    first, second));

    // range checks
    write_expect(LIMBS, 64'd0, '0, 1'b0, 1'b1, 1'b0, "LIMBS 0");
    write_expect(LIMBS, 64'd18, '0, 1'b0, 1'b1, 1'b0, "LIMBS 18");
    write_expect(LIMBS, 64'h1_0000_0009, '0, 1'b0, 1'b0, 1'b1, "LIMBS 9 with high half set");
    write_expect(LIMBS, 64'h0000_0020, '0, 1'b0, 1'b1, 1'b0, "LIMBS 32");
    write_expect(ITERATIONS, 64'd0, '0, 1'b0, 1'b1, 1'b0, "ITERATIONS 0");
    write_expect(ITERATIONS, 64'h1_0000, '0, 1'b0, 1'b1, 1'b0, "ITERATIONS 65536");
    write_expect(LIMB_DATA_HI, 64'd1, 5'd17, 1'b0, 1'b1, 1'b0, "limb 17");
    read_expect(LIMBS, 64'd9, "LIMBS after the range checks");
    check(limbs == 5'd9, "limbs output after a write");

    // address checks
    write_expect(STATUS, 64'd1, '0, 1'b0, 1'b1, 1'b0, "STATUS");
    write_expect(6'd5, 64'd1, '0, 1'b0, 1'b1, 1'b0, "LIMB_SELECT through the core");
    read_refused(CONTROL, "CONTROL");
    read_refused(LIMB_DATA_HI, "LIMB_DATA_HI");
    read_refused(6'd0, "ID through the core");
    read_refused(6'd63, "address 63");

    // refusal while a form is in flight, at once and after the hold
    force_input_busy = 1'b1;
    write_expect(LIMBS, 64'd5, '0, 1'b0, 1'b1, 1'b0, "LIMBS while the input is busy");
    force_input_busy = 1'b0;
    force_output_busy = 1'b1;
    write_expect(LIMBS, 64'd5, '0, 1'b0, 1'b1, 1'b0, "LIMBS while the output is busy");
    force_output_busy = 1'b0;
    busy_on_hold = 1'b1;
    write_expect(LIMBS, 64'd5, '0, 1'b0, 1'b1, 1'b1, "LIMBS with the input busy at the hold");
    write_expect(LIMB_DATA_HI, 64'd5, 5'd2, 1'b0, 1'b1, 1'b1, "limb with the input busy at the hold");
    busy_on_hold = 1'b0;
    read_expect(LIMBS, 64'd9, "LIMBS after the refusals");

    // accepted writes
    write_expect(ITERATIONS, 64'd65535, '0, 1'b0, 1'b0, 1'b1, "ITERATIONS 65535");
    read_expect(ITERATIONS, 64'd65535, "ITERATIONS");
    write_expect(ITERATIONS, 64'd4, '0, 1'b0, 1'b0, 1'b1, "ITERATIONS 4");
    read_expect(ITERATIONS, 64'd4, "ITERATIONS");
    previous_count = xfer_count;
    write_expect(LIMB_DATA_HI, 64'h0123_4567_89ab_cdef, 5'd3, 1'b0, 1'b0, 1'b1, "limb 3 of D");
    check(xfer_count == previous_count + 1 && xfer_slot == SLOT_D && xfer_limb == 5'd3
          && xfer_data == 64'h0123_4567_89ab_cdef, "limb 3 of D on the transfer port");
    write_expect(LIMB_DATA_HI, 64'hfedc_ba98_7654_3210, 5'd16, 1'b1, 1'b0, 1'b1, "limb 16 of L");
    check(xfer_count == previous_count + 2 && xfer_slot == SLOT_L && xfer_limb == 5'd16
          && xfer_data == 64'hfedc_ba98_7654_3210, "limb 16 of L on the transfer port");

    // status fields
    input_forms = 4'd3;
    output_forms = 4'd2;
    input_full = 1'b1;
    read_expect(STATUS, 64'h234, "STATUS with queue counts");
    input_forms = 4'd0;
    output_forms = 4'd0;
    input_full = 1'b0;
    output_full = 1'b1;
    read_expect(STATUS, 64'h8, "STATUS with the output full");
    output_full = 1'b0;

    // commit, then the first write clears configured
    write_expect(CONTROL, 64'd1, '0, 1'b0, 1'b0, 1'b1, "COMMIT");
    read_expect(STATUS, 64'h1, "STATUS after the commit");
    check(configured, "configured output after the commit");
    read_expect(SQUARINGS, 64'd0, "SQUARINGS after the commit");
    read_expect(BUSY_CYCLES, 64'd0, "BUSY_CYCLES after the commit");
    read_expect(FORMS_IN, 64'd0, "FORMS_IN after the commit");
    write_expect(CONTROL, 64'd0, '0, 1'b0, 1'b0, 1'b1, "CONTROL 0");
    read_expect(STATUS, 64'h1, "STATUS after CONTROL 0");
    write_expect(ITERATIONS, 64'd4, '0, 1'b0, 1'b0, 1'b1, "ITERATIONS after the commit");
    read_expect(STATUS, 64'h0, "STATUS after a write");
    check(!configured, "configured output after a write");
    write_expect(CONTROL, 64'd1, '0, 1'b0, 1'b0, 1'b1, "COMMIT again");
    read_expect(STATUS, 64'h1, "STATUS after the second commit");
  endtask

  task automatic phase_first_send();
    logic [63:0] first;
    logic [63:0] second;
    $display("phase 2: configuration refused while a result is sent");
    read_expect(STATUS, 64'h3, "STATUS while sending");
    write_expect(LIMBS, 64'd9, '0, 1'b0, 1'b1, 1'b0, "LIMBS while a form is in flight");
    write_expect(LIMB_DATA_HI, 64'd9, 5'd0, 1'b0, 1'b1, 1'b0, "limb while a form is in flight");
    write_expect(CONTROL, 64'd1, '0, 1'b0, 1'b1, 1'b0, "COMMIT while a form is in flight");
    read_expect(FORMS_IN, 64'd1, "FORMS_IN");
    read_expect(SQUARINGS, 64'd2, "SQUARINGS");
    read_value(BUSY_CYCLES, first);
    read_value(BUSY_CYCLES, second);
    check(second > first, "BUSY_CYCLES stood still outside RECV");
  endtask

  task automatic phase_second_recv();
    int waited;
    $display("phase 3: counters between forms");
    read_expect(FORMS_IN, 64'd1, "FORMS_IN");

    // the first result still waits at the port
    read_expect(FORMS_OUT, 64'd0, "FORMS_OUT before the result leaves the port");
    read_expect(ERRORS, 64'd0, "ERRORS before the result leaves the port");
    read_expect(STATUS, 64'h3, "STATUS while the result waits at the port");
    check(port_count != 0, "the result still waited at the port after the reads");

    // the count shows two cycles after result_sent
    waited = 0;
    while (!result_sent && waited < ACCESS_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    check(result_sent, "result_sent from the port stand-in");
    @(negedge clk);
    read_expect(FORMS_OUT, 64'd0, "FORMS_OUT in the cycle after result_sent");
    read_expect(FORMS_OUT, 64'd1, "FORMS_OUT two cycles after result_sent");
    read_expect(ERRORS, 64'd1, "ERRORS");
    read_expect(STATUS, 64'h1, "STATUS between forms");
  endtask

  task automatic phase_during_operation();
    int start;
    int previous_count;
    $display("phase 4: limb write during a stream operation");
    start = cycle;
    previous_count = xfer_count;
    write_expect(LIMB_DATA_HI, 64'h0bad_cafe_0000_0005, 5'd5, 1'b1, 1'b0, 1'b1, "limb 5 of L");
    check(xfer_count == previous_count + 1 && xfer_slot == SLOT_L && xfer_limb == 5'd5,
          "limb 5 of L on the transfer port");
    check(xfer_cycle > op_done_cycle && op_done_cycle > start,
          $sformatf("limb written in cycle %0d, operation done in cycle %0d", xfer_cycle,
                    op_done_cycle));
  endtask

  task automatic phase_end();
    logic [63:0] first;
    logic [63:0] second;
    int waited;
    $display("phase 5: counters at the end of the program");

    // wait for the last result to leave the port and count
    waited = 0;
    while ((port_count != 0 || result_sent) && waited < ACCESS_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    check(waited < ACCESS_TIMEOUT, "the last result left the port");
    repeat (2) @(negedge clk);
    read_expect(SQUARINGS, 64'd2, "SQUARINGS");
    read_expect(FORMS_IN, 64'd3, "FORMS_IN");
    read_expect(FORMS_OUT, 64'd3, "FORMS_OUT");
    read_expect(ERRORS, 64'd2, "ERRORS");
    read_expect(STATUS, 64'h1, "STATUS");
    read_value(BUSY_CYCLES, first);
    read_value(BUSY_CYCLES, second);
    check(first == second, "BUSY_CYCLES moved while waiting");
  endtask

  task automatic serve(input logic [7:0] phase);
    case (phase)
      8'd1: phase_first_recv();
      8'd2: phase_first_send();
      8'd3: phase_second_recv();
      8'd4: phase_during_operation();
      8'd5: phase_end();
      default: check(1'b0, $sformatf("no phase %0d", phase));
    endcase
  endtask

  task automatic serve_until_end();
    int start;
    start = cycle;
    while (!ended && !reset_trigger) begin
      @(negedge clk);
      if (phase_served != phase_issued) begin
        serve(phase_id);
        phase_served = phase_served + 1;
      end
      if (cycle - start > RUN_LIMIT) begin
        check(1'b0, $sformatf("program stalled at event %0d", index));
        break;
      end
    end
  endtask

  task automatic apply_reset(input string name);
    logic quiet;
    $display("reset: %s", name);
    rst = 1'b1;
    @(negedge clk);
    quiet = 1'b1;
    for (int i = 1; i < RESET_CYCLES; i++) begin
      @(negedge clk);
      quiet &= !op_valid && !recv_request && !send_request && !input_hold && !config_done;
      quiet &= !xfer_enable && !config_xfer_valid && !configured && rom_address == '0;
      quiet &= !$isunknown({op_valid, recv_request, send_request, input_hold, config_done,
                            config_error, xfer_enable, config_xfer_valid, configured,
                            rom_address, send_error, send_tag});
    end
    check(quiet, $sformatf("%s: outputs not idle during reset", name));
    rst = 1'b0;
  endtask

  // Test sequence
  initial begin
    string path;
    int    corrupt;
    logic  error;
    logic [63:0] data;
    int    cycles;

    passed = 0;
    failed = 0;
    invariant_failures = 0;
    cycle = 0;
    index = 0;
    done_cycle = 0;
    op_done_cycle = 0;
    phase_issued = 0;
    phase_served = 0;
    phase_id = '0;
    xfer_count = 0;
    xfer_cycle = 0;
    reset_event = -1;
    force_input_busy = 1'b0;
    force_output_busy = 1'b0;
    busy_on_hold = 1'b0;
    input_forms = '0;
    output_forms = '0;
    input_full = 1'b0;
    output_full = 1'b0;
    config_request = 1'b0;
    config_write = 1'b0;
    config_address = '0;
    config_write_data = '0;
    config_limb = '0;
    config_select_l = 1'b0;
    rst = 1'b1;

    if (!$value$plusargs("events=%s", path)) begin
      path = "test_events.hex";
    end
    for (int i = 0; i < EVENTS; i++) begin
      event_words[i] = '0;
    end
    $readmemh(path, event_words);
    check(event_at(0).kind == KIND_OP, $sformatf("events read from %s", path));

    // Run the whole program once
    @(negedge clk);
    $display("run 1: whole program from power-up");
    apply_reset("power-up");
    serve_until_end();
    check(ended, "run 1 reached the end of the program");

    // Reset in the middle of a stream operation
    $display("run 2: reset while event %0d runs", RESET_EVENT);
    apply_reset("before run 2");
    index = 0;
    reset_event = RESET_EVENT;
    serve_until_end();
    check(reset_trigger, "run 2 reached the reset point");
    repeat (2) @(negedge clk);
    apply_reset("in mid-operation");
    index = 0;
    reset_event = -1;

    // Serve an access in the first cycle after the reset
    access(1'b0, LIMBS, '0, '0, 1'b0, error, data, cycles);
    check(!error && data == 64'd17 && cycles == 1,
          $sformatf("first access after the reset: %0d in %0d cycles, error %0b", data, cycles,
                    error));

    $display("run 3: whole program after the reset");
    serve_until_end();
    check(ended, "run 3 reached the end of the program");

    check(invariant_failures == 0, $sformatf("%0d cycle invariants failed", invariant_failures));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sequencer unit test failed");
    end
    $finish;
  end

endmodule
