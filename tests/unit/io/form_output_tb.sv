// Form output and queue testbench

`timescale 1ns / 1ps

module form_output_tb;

  localparam int MAX_RESULTS = 4096;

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
  logic [5:0]  send_length [3] = '{6'd17, 6'd17, 6'd17};
  logic        send_sign [3] = '{1'b0, 1'b0, 1'b0};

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
  logic [63:0] result_data [MAX_RESULTS][51];
  logic [7:0]  result_tag [MAX_RESULTS];
  logic        result_error [MAX_RESULTS];
  int          result_count [MAX_RESULTS];
  int          expected [$];
  int          next_result = 0;
  int          passed = 0;
  int          failed = 0;

  // traffic settings
  int          ready_percent = 100;
  int          error_percent = 15;
  int          idle_max = 20;
  int          stall_percent = 0;
  bit          run_sequencer = 1'b0;
  bit          check_bubbles = 1'b0;
  int          bubbles = 0;

  // coverage
  int          direct_results = 0;
  int          copied_results = 0;
  int          error_results = 0;
  int          full_cycles = 0;
  int          waits_for_room = 0;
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
    .send_length0        (send_length[0]),
    .send_length1        (send_length[1]),
    .send_length2        (send_length[2]),
    .send_sign0          (send_sign[0]),
    .send_sign1          (send_sign[1]),
    .send_sign2          (send_sign[2]),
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

  task automatic expect_always(input bit condition, input string message);
    if (!condition) begin
      check(1'b0, message);
    end
  endtask

  function automatic int random_below(input int limit);
    return int'($urandom() % unsigned'(limit));
  endfunction

  function automatic logic [63:0] random_limb();
    return {$urandom(), $urandom()};
  endfunction

  task automatic wait_cycles(input int count);
    for (int step = 0; step < count; step++) begin
      @(negedge clk);
      if (reset) begin
        return;
      end
    end
  endtask

  // Stand in for the sequencer: fill slots 0, 16 and 1, SEND, then overwrite
  // the slots at once to catch a read after send_done
  task automatic scribble();
    logic [4:0] slots [3];
    slots[0] = 5'd0;
    slots[1] = 5'd16;
    slots[2] = 5'd1;
    for (int field = 0; field < 3; field++) begin
      for (int limb = 0; limb < 32; limb++) begin
        u_banks.memory[slots[field]][limb] = random_limb();
      end
    end
  endtask

  task automatic send_one();
    int         index;
    logic [4:0] slots [3];
    slots[0] = 5'd0;
    slots[1] = 5'd16;
    slots[2] = 5'd1;
    index = next_result % MAX_RESULTS;
    next_result++;
    result_tag[index] = 8'($urandom());
    result_error[index] = random_below(100) < error_percent;
    result_count[index] = 3 * int'(limbs);
    for (int field = 0; field < 3; field++) begin
      send_length[field] = (random_below(3) == 0) ? 6'(limbs) : 6'(1 + random_below(int'(limbs)));
      send_sign[field] = random_below(2) == 1;
      for (int limb = 0; limb < int'(limbs); limb++) begin
        if (result_error[index]) begin
          result_data[index][field * int'(limbs) + limb] = '0;
        end else if (limb < int'(send_length[field])) begin
          result_data[index][field * int'(limbs) + limb] = u_banks.memory[slots[field]][limb];
        end else begin
          result_data[index][field * int'(limbs) + limb] = {64{send_sign[field]}};
        end
      end
    end
    if (result_error[index]) begin
      error_results++;
    end
    send_tag = result_tag[index];
    send_error = result_error[index];
    send_request = 1'b1;
    expected.push_back(index);
    forever begin
      @(posedge clk);
      if (reset) begin
        send_request = 1'b0;
        return;
      end
      if (send_done) begin
        break;
      end
    end
    scribble();
    @(negedge clk);
    send_request = 1'b0;
    check(!send_done, "send_done is a single cycle");
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (run_sequencer & !reset) begin
        wait_cycles(random_below(idle_max + 1));
        if (run_sequencer & !reset) begin
          send_one();
        end
      end
    end
  end

  // Take results with random back-pressure and long stalls
  int stall_left = 0;

  always @(negedge clk) begin
    if (stall_left != 0) begin
      stall_left <= stall_left - 1;
      form_out_ready <= 1'b0;
    end else if (random_below(1000) < stall_percent) begin
      stall_left <= 100 + random_below(400);
      form_out_ready <= 1'b0;
    end else begin
      form_out_ready <= random_below(100) < ready_percent;
    end
  end

  int          result_limb = 0;
  logic [63:0] held_data;
  logic [7:0]  held_tag;
  logic        held_last;
  logic        held_error;
  bit          held = 1'b0;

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
    int index;
    bit last;
    if (expected.size() == 0) begin
      check(1'b0, "a result limb leaves only after a SEND");
      return;
    end
    index = expected[0];
    last = result_limb == result_count[index] - 1;
    check((form_out_data == result_data[index][result_limb]) & (form_out_tag == result_tag[index])
          & (form_out_error == result_error[index]) & (form_out_last == last),
          $sformatf("result limb %0d of result %0d: %h %h %b %b, expected %h %h %b %b", result_limb,
                    index, form_out_data, form_out_tag, form_out_error, form_out_last,
                    result_data[index][result_limb], result_tag[index], result_error[index], last));
    if (last) begin
      void'(expected.pop_front());
      result_limb = 0;
      results_seen++;
    end else begin
      result_limb++;
    end
  endtask

  // Watch the rules that hold in every cycle
  always @(posedge clk) begin
    if (!reset) begin
      if (output_xfer_valid) begin
        expect_always(send_request & !output_xfer_write, "form_output only reads the banks, during SEND");
      end
      if (output_full) begin
        full_cycles++;
      end
      if (check_bubbles & (result_limb != 0) & !form_out_valid) begin
        bubbles++;
      end
      expect_always(output_forms <= 4'd2, "the output queue holds at most two results");
      expect_always(!$isunknown({form_out_valid, send_done, output_busy, output_full, output_forms}),
                    "control outputs are known");
      if (send_request & output_full & (u_output.send_state == 3'd3)) begin
        waits_for_room++;
      end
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

  // Count the SEND modes
  always @(posedge clk) begin
    if (!reset & (u_output.send_state == 3'd0) & send_request & !send_done) begin
      if (u_output.ready_seen & !out_head_valid) begin
        direct_results++;
      end else begin
        copied_results++;
      end
    end
  end

  // Check the result flags against the port at the edge before
  logic        expect_sent = 1'b0;
  logic        expect_error_sent = 1'b0;
  bit          flags_checked = 1'b0;
  int          flags_seen = 0;
  int          error_flags_seen = 0;

  always @(posedge clk) begin
    if (flags_checked) begin
      expect_always((result_sent === expect_sent) & (result_error_sent === expect_error_sent),
                    $sformatf("result flags %b %b after a last limb taken %b with error %b", result_sent,
                              result_error_sent, expect_sent, expect_error_sent));
    end
    if (result_sent === 1'b1) begin
      flags_seen++;
    end
    if (result_error_sent === 1'b1) begin
      error_flags_seen++;
    end
    expect_sent = !reset & form_out_valid & form_out_ready & form_out_last;
    expect_error_sent = expect_sent & form_out_error;
    flags_checked = flags_checked | reset;
  end

  // Take limbs until a last limb waits at the port, with ready held low by the traffic settings
  task automatic wait_last_limb();
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      #0.1;
      if (form_out_valid & form_out_last) begin
        break;
      end
      form_out_ready = 1'b1;
      waited++;
      if (waited > 20000) begin
        check(1'b0, "a last limb reached the port");
        break;
      end
    end
  endtask

  // Hold a last limb, then take it, and check the flags in the cycle after
  task automatic take_last_limb();
    logic error;
    wait_last_limb();
    repeat (10) begin
      @(posedge clk);
      #0.1;
      check(!result_sent & !result_error_sent, "no flag while the last limb waits");
    end
    @(negedge clk);
    #0.1;
    error = form_out_error;
    form_out_ready = 1'b1;
    @(posedge clk);
    #0.1;
    check(result_sent & (result_error_sent == error), "flags in the cycle after the last limb is taken");
    @(posedge clk);
    #0.1;
    check(!result_sent & !result_error_sent, "flags last one cycle");
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 | output_busy | send_request) & (waited < limit)) begin
      @(negedge clk);
      waited++;
    end
    check(waited < limit, "every result drains");
  endtask

  task automatic run_phase(input string name, input int cycles);
    $display("phase %s: LIMBS %0d, ready %0d%%, stalls %0d per mille, errors %0d%%, idle up to %0d", name,
             limbs, ready_percent, stall_percent, error_percent, idle_max);
    run_sequencer = 1'b1;
    wait_cycles(cycles);
    run_sequencer = 1'b0;
    drain(50000);
    $display("  %0d results so far, %0d direct, %0d copied, %0d errors, %0d cycles full", results_seen,
             direct_results, copied_results, error_results, full_cycles);
  endtask

  initial begin
    $display("form_output testbench");
    configured = 1'b1;
    reset = 1'b1;
    scribble();
    repeat (70) @(negedge clk);
    reset = 1'b0;
    repeat (5) @(negedge clk);
    check(!form_out_valid & !output_busy, "nothing leaves after reset");

    // receiver always ready: results stream straight from the banks
    ready_percent = 100;
    idle_max = 40;
    check_bubbles = 1'b1;
    run_phase("direct", 6000);
    check_bubbles = 1'b0;
    check(direct_results > 0, "results streamed straight from the banks");
    check(bubbles == 0, $sformatf("straight results leave without bubbles (%0d seen)", bubbles));

    // random back-pressure
    ready_percent = 50;
    idle_max = 80;
    run_phase("back-pressure", 20000);

    // long stalls with a fast engine, so the output queue fills
    ready_percent = 90;
    stall_percent = 20;
    idle_max = 10;
    run_phase("stalls", 30000);
    check(full_cycles > 0, "the output queue was seen full");
    check(waits_for_room > 0, "a SEND waited for room in the queue");

    // other sizes
    limbs = 5'd1;
    stall_percent = 10;
    ready_percent = 60;
    run_phase("one limb a field", 15000);
    limbs = 5'd8;
    error_percent = 50;
    run_phase("eight limbs", 15000);

    // core reset in mid-traffic
    limbs = 5'd17;
    error_percent = 15;
    stall_percent = 5;
    $display("phase reset in mid-traffic");
    run_sequencer = 1'b1;
    wait_cycles(3000 + random_below(1000));
    reset = 1'b1;
    @(negedge clk);
    run_sequencer = 1'b0;
    expected.delete();
    @(posedge clk);
    #0.1;
    check(!form_out_valid, "valid falls with the reset");
    repeat (68) @(negedge clk);
    reset = 1'b0;
    repeat (10) begin
      @(posedge clk);
      check(!form_out_valid & !output_busy, "nothing is left after the reset");
    end
    run_phase("after reset", 10000);

    // flags for held and taken last limbs, and a core reset as a last limb is taken
    $display("phase result flags");
    limbs = 5'd2;
    error_percent = 50;
    stall_percent = 0;
    ready_percent = 0;
    idle_max = 10;
    run_sequencer = 1'b1;
    for (int result = 0; result < 12; result++) begin
      take_last_limb();
    end
    wait_last_limb();
    @(negedge clk);
    #0.1;
    form_out_ready = 1'b1;
    reset = 1'b1;
    @(posedge clk);
    #0.1;
    check(!result_sent & !result_error_sent, "no flag for a last limb taken in reset");
    run_sequencer = 1'b0;
    expected.delete();
    repeat (68) @(negedge clk);
    reset = 1'b0;
    ready_percent = 100;
    run_phase("after the reset on a last limb", 3000);
    $display("  %0d result flags, %0d error flags", flags_seen, error_flags_seen);
    check(error_flags_seen > 0 & error_flags_seen < flags_seen, "flags for error and valid results");

    $display("%0d results, %0d direct, %0d copied, %0d errors, %0d cycles full, %0d waits for room",
             results_seen, direct_results, copied_results, error_results, full_cycles, waits_for_room);
    check(copied_results > 0, "results went through the output queue");
    check(error_results > 0, "error results were sent");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "form_output testbench failed");
    end
    $finish;
  end

endmodule
