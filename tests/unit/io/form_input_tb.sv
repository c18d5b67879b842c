// Form input and queue testbench

`timescale 1ns / 1ps

module form_input_tb;

  localparam int MAX_FORMS = 4096;

  typedef enum int {
    GOOD,
    SHORT,
    LONG,
    A_ZERO,
    A_NEGATIVE,
    SINGLE
  } kind_t;

  logic        clk = 1'b0;
  logic        reset = 1'b1;

  // stream ports
  logic        form_in_valid = 1'b0;
  logic        form_in_ready;
  logic [63:0] form_in_data = '0;
  logic [7:0]  form_in_tag = '0;
  logic        form_in_last = 1'b0;
  logic        form_out_valid;
  logic        form_out_ready = 1'b0;
  logic [63:0] form_out_data;
  logic [7:0]  form_out_tag;
  logic        form_out_last;
  logic        form_out_error;

  // sequencer stand-in
  logic        configured = 1'b0;
  logic [4:0]  limbs = 5'd17;
  logic        input_hold = 1'b0;
  logic        input_held;
  logic        input_busy;
  logic        output_busy;
  logic        result_sent;
  logic        result_error_sent;
  logic        recv_request = 1'b0;
  logic        recv_done;
  logic [7:0]  recv_tag;
  logic        recv_error;
  logic        send_request = 1'b0;
  logic        send_done;
  logic [7:0]  send_tag = '0;
  logic        send_error = 1'b0;
  logic [5:0]  send_length = 6'd17;

  // transfer port and queue wiring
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

  logic        in_write_request;
  logic [5:0]  in_write_index;
  logic [63:0] in_write_data;
  logic        in_write_grant;
  logic        in_open;
  logic        in_commit;
  logic [7:0]  in_commit_tag;
  logic [5:0]  in_commit_count;
  logic        in_commit_error;
  logic        in_read_request;
  logic [5:0]  in_read_index;
  logic        in_read_grant;
  logic        in_read_valid;
  logic        in_release;
  logic        in_head_valid;
  logic [7:0]  in_head_tag;
  logic [5:0]  in_head_count;
  logic        in_head_error;
  logic        out_write_request;
  logic [5:0]  out_write_index;
  logic [63:0] out_write_data;
  logic        out_write_grant;
  logic        out_commit;
  logic [7:0]  out_commit_tag;
  logic [5:0]  out_commit_count;
  logic        out_commit_error;
  logic        out_read_request;
  logic [5:0]  out_read_index;
  logic        out_read_grant;
  logic        out_read_valid;
  logic        out_release;
  logic        out_head_valid;
  logic [7:0]  out_head_tag;
  logic [5:0]  out_head_count;
  logic        out_head_error;
  logic [63:0] queue_read_data;
  logic [3:0]  input_forms;
  logic        input_full;
  logic [3:0]  output_forms;
  logic        output_full;

  // scoreboard
  logic [63:0] form_data [MAX_FORMS][64];
  int          form_count [MAX_FORMS];
  logic [7:0]  form_tag [MAX_FORMS];
  logic        form_bad [MAX_FORMS];
  int          recv_expected [$];
  int          send_expected [$];
  int          next_form = 0;
  int          passed = 0;
  int          failed = 0;

  // traffic settings
  int          gap_percent = 30;
  int          ready_percent = 80;
  int          bad_percent = 25;
  int          idle_max = 100;
  int          pause_max = 0;
  bit          lockstep = 1'b0;
  bit          sequencer_busy = 1'b0;
  bit          stall_output = 1'b0;
  bit          run_traffic = 1'b0;
  bit          run_sequencer = 1'b0;
  bit          check_bubbles = 1'b0;

  // coverage
  int          direct_forms = 0;
  int          queued_forms = 0;
  int          bad_forms = 0;
  int          full_cycles = 0;
  int          copied_results = 0;
  int          bubbled_direct = 0;
  int          hold_episodes = 0;
  int          results_seen = 0;

  always #0.588 clk = ~clk;

  form_input u_input (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .form_in_valid       (form_in_valid),
    .form_in_ready       (form_in_ready),
    .form_in_data        (form_in_data),
    .form_in_tag         (form_in_tag),
    .form_in_last        (form_in_last),
    .configured          (configured),
    .limbs               (limbs),
    .input_hold          (input_hold),
    .input_held          (input_held),
    .input_busy          (input_busy),
    .recv_request        (recv_request),
    .recv_done           (recv_done),
    .recv_tag            (recv_tag),
    .recv_error          (recv_error),
    .xfer_valid          (input_xfer_valid),
    .xfer_write          (input_xfer_write),
    .xfer_slot           (input_xfer_slot),
    .xfer_limb           (input_xfer_limb),
    .xfer_write_data     (input_xfer_write_data),
    .queue_write_request (in_write_request),
    .queue_write_index   (in_write_index),
    .queue_write_data    (in_write_data),
    .queue_write_grant   (in_write_grant),
    .queue_open          (in_open),
    .queue_full          (input_full),
    .queue_commit        (in_commit),
    .queue_commit_tag    (in_commit_tag),
    .queue_commit_count  (in_commit_count),
    .queue_commit_error  (in_commit_error),
    .queue_read_request  (in_read_request),
    .queue_read_index    (in_read_index),
    .queue_read_grant    (in_read_grant),
    .queue_read_valid    (in_read_valid),
    .queue_read_data     (queue_read_data),
    .queue_release       (in_release),
    .queue_head_valid    (in_head_valid),
    .queue_head_tag      (in_head_tag),
    .queue_head_count    (in_head_count),
    .queue_head_error    (in_head_error)
  );

  form_output u_output (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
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
    .send_length0        (send_length),
    .send_length1        (send_length),
    .send_length2        (send_length),
    .send_sign0          (1'b0),
    .send_sign1          (1'b0),
    .send_sign2          (1'b0),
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
    .queue_write_request (out_write_request),
    .queue_write_index   (out_write_index),
    .queue_write_data    (out_write_data),
    .queue_write_grant   (out_write_grant),
    .queue_full          (output_full),
    .queue_commit        (out_commit),
    .queue_commit_tag    (out_commit_tag),
    .queue_commit_count  (out_commit_count),
    .queue_commit_error  (out_commit_error),
    .queue_read_request  (out_read_request),
    .queue_read_index    (out_read_index),
    .queue_read_grant    (out_read_grant),
    .queue_read_valid    (out_read_valid),
    .queue_read_data     (queue_read_data),
    .queue_release       (out_release),
    .queue_head_valid    (out_head_valid),
    .queue_head_tag      (out_head_tag),
    .queue_head_count    (out_head_count),
    .queue_head_error    (out_head_error)
  );

  form_queue u_queue (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .in_write_request  (in_write_request),
    .in_write_index    (in_write_index),
    .in_write_data     (in_write_data),
    .in_write_grant    (in_write_grant),
    .in_open           (in_open),
    .in_commit         (in_commit),
    .in_commit_tag     (in_commit_tag),
    .in_commit_count   (in_commit_count),
    .in_commit_error   (in_commit_error),
    .in_read_request   (in_read_request),
    .in_read_index     (in_read_index),
    .in_read_grant     (in_read_grant),
    .in_read_valid     (in_read_valid),
    .in_release        (in_release),
    .in_head_valid     (in_head_valid),
    .in_head_tag       (in_head_tag),
    .in_head_count     (in_head_count),
    .in_head_error     (in_head_error),
    .out_write_request (out_write_request),
    .out_write_index   (out_write_index),
    .out_write_data    (out_write_data),
    .out_write_grant   (out_write_grant),
    .out_commit        (out_commit),
    .out_commit_tag    (out_commit_tag),
    .out_commit_count  (out_commit_count),
    .out_commit_error  (out_commit_error),
    .out_read_request  (out_read_request),
    .out_read_index    (out_read_index),
    .out_read_grant    (out_read_grant),
    .out_read_valid    (out_read_valid),
    .out_release       (out_release),
    .out_head_valid    (out_head_valid),
    .out_head_tag      (out_head_tag),
    .out_head_count    (out_head_count),
    .out_head_error    (out_head_error),
    .read_data         (queue_read_data),
    .input_forms       (input_forms),
    .input_full        (input_full),
    .output_forms      (output_forms),
    .output_full       (output_full)
  );

  // Grant the transfer port the way the top level does
  assign xfer_valid = recv_request ? input_xfer_valid : output_xfer_valid;
  assign xfer_write = recv_request ? input_xfer_write : output_xfer_write;
  assign xfer_slot = recv_request ? input_xfer_slot : output_xfer_slot;
  assign xfer_limb = recv_request ? input_xfer_limb : output_xfer_limb;
  assign xfer_write_data = recv_request ? input_xfer_write_data : output_xfer_write_data;

  bank_model u_banks (
    .clk             (clk),
    .xfer_valid      (xfer_valid),
    .xfer_write      (xfer_write),
    .xfer_slot       (xfer_slot),
    .xfer_limb       (xfer_limb),
    .xfer_write_data (xfer_write_data),
    .xfer_read_data  (xfer_read_data),
    .xfer_read_valid (xfer_read_valid)
  );

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at %0t: %s", $time, message);
      end
    end
  endtask

  function automatic int random_below(input int limit);
    return int'($urandom() % unsigned'(limit));
  endfunction

  function automatic logic [63:0] random_limb();
    return {$urandom(), $urandom()};
  endfunction

  // Make up a form of the given kind
  function automatic int make_form(input kind_t kind);
    int index;
    int size;
    index = next_form % MAX_FORMS;
    next_form++;
    size = 3 * int'(limbs);
    form_tag[index] = 8'($urandom());
    for (int limb = 0; limb < 64; limb++) begin
      form_data[index][limb] = random_limb();
    end
    form_data[index][limbs - 1][63] = 1'b0;
    form_data[index][limbs - 1][62:60] = 3'($urandom() | 1);
    form_bad[index] = 1'b1;
    case (kind)
      GOOD: begin
        form_bad[index] = 1'b0;
      end
      SHORT: begin
        size = 1 + random_below(size - 1);
      end
      LONG: begin
        size = size + 1 + random_below(12);
      end
      A_ZERO: begin
        for (int limb = 0; limb < int'(limbs); limb++) begin
          form_data[index][limb] = '0;
        end
      end
      A_NEGATIVE: begin
        form_data[index][limbs - 1][63] = 1'b1;
      end
      default: begin
        size = 1;
      end
    endcase
    form_count[index] = size;
    return index;
  endfunction

  function automatic kind_t random_kind();
    int pick;
    if (random_below(100) >= bad_percent) begin
      return GOOD;
    end
    pick = random_below(5);
    case (pick)
      0: return SHORT;
      1: return LONG;
      2: return A_ZERO;
      3: return A_NEGATIVE;
      default: return SINGLE;
    endcase
  endfunction

  // Send one form, with random gaps between limbs; a reset abandons it
  bit          in_form = 1'b0;

  task automatic drive_form(input int index);
    for (int limb = 0; limb < form_count[index]; limb++) begin
      while (random_below(100) < gap_percent) begin
        form_in_valid = 1'b0;
        form_in_data = random_limb();
        @(negedge clk);
        if (reset) begin
          return;
        end
      end
      form_in_valid = 1'b1;
      form_in_data = form_data[index][limb];
      form_in_tag = (limb == 0) ? form_tag[index] : 8'($urandom());
      form_in_last = limb == form_count[index] - 1;
      forever begin
        @(posedge clk);
        if (reset) begin
          form_in_valid = 1'b0;
          in_form = 1'b0;
          return;
        end
        if (form_in_ready) begin
          break;
        end
      end
      in_form = limb != form_count[index] - 1;
      @(negedge clk);
    end
    form_in_valid = 1'b0;
    recv_expected.push_back(index);
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (run_traffic & !reset & configured) begin
        if (lockstep) begin
          while (!reset & !(recv_request & !sequencer_busy & (recv_expected.size() == 0))) begin
            @(negedge clk);
          end
        end
        wait_cycles(random_below(pause_max + 1));
        if (!reset) begin
          drive_form(make_form(random_kind()));
        end
      end
    end
  end

  // Stand in for the sequencer: RECV, check the slots, then SEND the form back
  task automatic check_slots(input int index);
    logic [4:0] slots [3];
    bit         same;
    slots[0] = 5'd0;
    slots[1] = 5'd16;
    slots[2] = 5'd1;
    same = 1'b1;
    for (int field = 0; field < 3; field++) begin
      for (int limb = 0; limb < int'(limbs); limb++) begin
        if (u_banks.memory[slots[field]][limb] !== form_data[index][field * int'(limbs) + limb]) begin
          same = 1'b0;
        end
      end
    end
    check(same, $sformatf("form %0d arrives in slots 0, 16 and 1", index));
  endtask

  task automatic wait_cycles(input int count);
    for (int step = 0; step < count; step++) begin
      @(negedge clk);
      if (reset) begin
        return;
      end
    end
  endtask

  task automatic serve_one();
    int index;
    wait_cycles(random_below(idle_max + 1));
    if (reset | !run_sequencer) begin
      return;
    end
    recv_request = 1'b1;
    forever begin
      @(posedge clk);
      if (reset) begin
        recv_request = 1'b0;
        return;
      end
      if (recv_done) begin
        break;
      end
    end
    check(recv_expected.size() != 0, "RECV completes only for a form that was sent");
    if (recv_expected.size() == 0) begin
      @(negedge clk);
      recv_request = 1'b0;
      return;
    end
    index = recv_expected.pop_front();
    sequencer_busy = 1'b1;
    check(recv_tag == form_tag[index], $sformatf("RECV tag of form %0d", index));
    check(recv_error == form_bad[index], $sformatf("RECV error flag of form %0d", index));
    if (form_bad[index]) begin
      bad_forms++;
    end else begin
      check_slots(index);
    end
    @(negedge clk);
    recv_request = 1'b0;
    check(!recv_done, "recv_done is a single cycle");
    wait_cycles(random_below(idle_max + 1));
    if (reset) begin
      sequencer_busy = 1'b0;
      return;
    end
    send_tag = form_tag[index];
    send_error = form_bad[index];
    send_length = 6'(limbs);
    send_request = 1'b1;
    send_expected.push_back(index);
    forever begin
      @(posedge clk);
      if (reset) begin
        send_request = 1'b0;
        sequencer_busy = 1'b0;
        return;
      end
      if (send_done) begin
        break;
      end
    end
    sequencer_busy = 1'b0;
    @(negedge clk);
    send_request = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (run_sequencer & !reset) begin
        serve_one();
      end
    end
  end

  // Take results with random back-pressure and check them in order
  int          result_limb = 0;
  logic [63:0] held_data;
  logic [7:0]  held_tag;
  logic        held_last;
  logic        held_error;
  bit          held = 1'b0;

  always @(negedge clk) begin
    form_out_ready <= !stall_output & (random_below(100) < ready_percent);
  end

  always @(posedge clk) begin
    if (reset) begin
      result_limb = 0;
      held = 1'b0;
    end else begin
      if (held) begin
        expect_always(form_out_valid & (form_out_data == held_data) & (form_out_tag == held_tag)
              & (form_out_last == held_last) & (form_out_error == held_error),
              "result limb holds while ready is low");
      end
      held = form_out_valid & !form_out_ready;
      held_data = form_out_data;
      held_tag = form_out_tag;
      held_last = form_out_last;
      held_error = form_out_error;
      if (form_out_valid & form_out_ready) begin
        check_result_limb();
      end
    end
  end

  task automatic check_result_limb();
    int          index;
    logic [63:0] expected;
    bit          last;
    if (send_expected.size() == 0) begin
      check(1'b0, "a result limb leaves only after a SEND");
      return;
    end
    index = send_expected[0];
    expected = form_bad[index] ? 64'd0 : form_data[index][result_limb];
    last = result_limb == 3 * int'(limbs) - 1;
    check((form_out_data == expected) & (form_out_tag == form_tag[index])
          & (form_out_error == form_bad[index]) & (form_out_last == last),
          $sformatf("result limb %0d of form %0d: %h %h %b %b, expected %h %h %b %b", result_limb, index,
                    form_out_data, form_out_tag, form_out_error, form_out_last, expected, form_tag[index],
                    form_bad[index], last));
    if (last) begin
      void'(send_expected.pop_front());
      result_limb = 0;
      results_seen++;
    end else begin
      result_limb++;
    end
  endtask

  // Watch the rules that hold in every cycle
  bit held_seen = 1'b0;

  task automatic expect_always(input bit condition, input string message);
    if (!condition) begin
      check(1'b0, message);
    end
  endtask

  always @(posedge clk) begin
    if (!reset) begin
      if (!configured) begin
        expect_always(!form_in_ready, "form_in_ready is low while not configured");
      end
      if (input_held) begin
        expect_always(!form_in_ready & !in_form, "held means ready low and no form partly sent");
      end
      if (held_seen & input_hold) begin
        expect_always(!form_in_ready, "ready stays low while the hold is high");
      end
      held_seen <= input_hold & (held_seen | input_held);
      if (input_xfer_valid) begin
        expect_always(recv_request, "form_input writes the banks only during RECV");
      end
      if (output_xfer_valid) begin
        expect_always(send_request, "form_output reads the banks only during SEND");
      end
      if (input_full) begin
        full_cycles++;
      end
      expect_always(!$isunknown({form_in_ready, form_out_valid, recv_done, send_done, input_held,
                                 input_busy, output_busy, input_full, output_full}),
                    "control outputs are known");
    end
  end

  // Check that no queue requester waits longer than the rotation allows
  int queue_wait [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    logic [3:0] requests;
    logic [3:0] grants;
    requests = {out_read_request, out_write_request, in_read_request, in_write_request};
    grants = {out_read_grant, out_write_grant, in_read_grant, in_write_grant};
    for (int index = 0; index < 4; index++) begin
      if (reset | !requests[index] | grants[index]) begin
        queue_wait[index] = 0;
      end else begin
        queue_wait[index]++;
        expect_always(queue_wait[index] <= 3, $sformatf("queue requester %0d is granted within four cycles",
                                                        index));
      end
    end
  end

  // Count the routes and watch for bubbles on straight-through forms
  always @(posedge clk) begin
    if (!reset & u_input.pop & !u_input.form_active) begin
      if (u_input.route_direct) begin
        direct_forms++;
      end else begin
        queued_forms++;
      end
    end
    if (!reset & (u_output.send_state == 3'd3) & u_output.queue_commit) begin
      copied_results++;
    end
  end

  bit direct_open = 1'b0;
  int direct_gaps = 0;

  always @(posedge clk) begin
    if (!reset & check_bubbles) begin
      if (u_input.route_direct & u_input.pop) begin
        direct_open <= !u_input.head_last;
        direct_gaps <= 0;
      end else if (direct_open) begin
        if (!u_input.pop) begin
          direct_gaps <= direct_gaps + 1;
        end
        if (u_input.pop & u_input.head_last) begin
          direct_open <= 1'b0;
          if (direct_gaps != 0) begin
            bubbled_direct++;
          end
        end
      end
    end
  end

  // Wait until every form has gone through
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((recv_expected.size() != 0 | send_expected.size() != 0 | input_busy | output_busy
            | in_form | sequencer_busy) & (waited < limit)) begin
      @(negedge clk);
      waited++;
    end
    check(waited < limit, "every form drains");
  endtask

  task automatic run_phase(input string name, input int cycles);
    $display("phase %s: LIMBS %0d, gaps %0d%%, ready %0d%%, idle up to %0d, pause up to %0d%s", name,
             limbs, gap_percent, ready_percent, idle_max, pause_max, lockstep ? ", lockstep" : "");
    run_traffic = 1'b1;
    run_sequencer = 1'b1;
    wait_cycles(cycles);
    run_traffic = 1'b0;
    drain(20000);
    $display("  %0d results so far, %0d direct, %0d queued, %0d malformed, %0d copied", results_seen,
             direct_forms, queued_forms, bad_forms, copied_results);
  endtask

  // Hold the input as a configuration write does
  task automatic raise_hold();
    int waited;
    @(negedge clk);
    input_hold = 1'b1;
    waited = 0;
    while (!input_held & (waited < 5000)) begin
      @(negedge clk);
      waited++;
    end
    check(input_held, "input_held follows input_hold");
    hold_episodes++;
  endtask

  task automatic hold_episode();
    raise_hold();
    wait_cycles(20 + random_below(40));
    check(input_held & !form_in_ready, "the input stays held");
    input_hold = 1'b0;
  endtask

  // Empty the engine, then change LIMBS under hold as a configuration does
  task automatic reconfigure(input logic [4:0] new_limbs);
    run_traffic = 1'b0;
    drain(20000);
    raise_hold();
    check(!input_busy & !output_busy, "the engine is empty under hold");
    configured = 1'b0;
    wait_cycles(10);
    limbs = new_limbs;
    wait_cycles(3);
    configured = 1'b1;
    input_hold = 1'b0;
  endtask

  initial begin
    $display("form_input testbench");
    configured = 1'b0;
    reset = 1'b1;
    repeat (70) @(negedge clk);
    reset = 1'b0;
    repeat (5) @(negedge clk);
    check(!form_in_ready & !form_out_valid, "ready and valid stay low until configured");
    configured = 1'b1;

    // mixed traffic at full size
    pause_max = 400;
    run_phase("mixed", 20000);

    // a dependent chain: back-to-back limbs into a waiting engine, output always ready
    gap_percent = 0;
    ready_percent = 100;
    idle_max = 0;
    bad_percent = 0;
    pause_max = 0;
    lockstep = 1'b1;
    check_bubbles = 1'b1;
    run_phase("full rate", 6000);
    check_bubbles = 1'b0;
    lockstep = 1'b0;
    check(bubbled_direct == 0, $sformatf("straight-through forms run without bubbles (%0d had one)",
                                         bubbled_direct));

    // slow engine and stalled output, so both queues fill
    gap_percent = 10;
    ready_percent = 30;
    idle_max = 400;
    bad_percent = 20;
    run_phase("queues full", 20000);
    check(full_cycles > 0, "the input queue was seen full");

    // hold under traffic, then a smaller LIMBS
    limbs = 5'd17;
    gap_percent = 20;
    ready_percent = 70;
    idle_max = 60;
    run_traffic = 1'b1;
    run_sequencer = 1'b1;
    $display("phase hold: LIMBS %0d", limbs);
    for (int episode = 0; episode < 12; episode++) begin
      wait_cycles(random_below(400));
      hold_episode();
    end
    reconfigure(5'd3);
    run_phase("after reconfiguration", 4000);
    reconfigure(5'd1);
    run_phase("one limb a field", 3000);

    // core reset in mid-traffic
    reconfigure(5'd6);
    $display("phase reset in mid-traffic");
    run_traffic = 1'b1;
    run_sequencer = 1'b1;
    gap_percent = 5;
    idle_max = 30;
    wait_cycles(1500 + random_below(500));
    reset = 1'b1;
    @(negedge clk);
    configured = 1'b0;
    recv_expected.delete();
    send_expected.delete();
    @(posedge clk);
    #0.1;
    check(!form_in_ready & !form_out_valid, "ready and valid fall with the reset");
    repeat (68) @(negedge clk);
    limbs = 5'd17;
    reset = 1'b0;
    repeat (40) begin
      @(posedge clk);
      check(!form_in_ready & !form_out_valid, "ready and valid stay low until configured again");
    end
    @(negedge clk);
    configured = 1'b1;
    run_phase("after reset", 4000);

    $display("%0d forms, %0d results, %0d direct, %0d queued, %0d malformed, %0d copied, %0d holds",
             next_form, results_seen, direct_forms, queued_forms, bad_forms, copied_results, hold_episodes);
    check(direct_forms > 0, "some forms went straight to the banks");
    check(queued_forms > 0, "some forms went through the queue");
    check(bad_forms > 0, "malformed forms were sent");
    check(copied_results > 0, "some results were copied into the output queue");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "form_input testbench failed");
    end
    $finish;
  end

endmodule
