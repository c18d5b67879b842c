// Clock gate and synchronizer testbench

`timescale 1ns / 1ps

module wrappers_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic data_in = 1'b0;
  logic data_out;
  logic reset_n_in = 1'b0;
  logic reset_out;
  int   passed = 0;
  int   failed = 0;

  always #5 clk = ~clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  sync_2ff u_sync (
    .clk      (clk),
    .data_in  (data_in),
    .data_out (data_out)
  );

  reset_sync u_reset (
    .clk        (clk),
    .reset_n_in (reset_n_in),
    .reset_out  (reset_out)
  );

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // Count gated edges and measure every gated pulse
  int      gated_edges = 0;
  realtime rise_time;

  always @(posedge gated_clk) begin
    gated_edges++;
    rise_time = $realtime;
  end

  always @(negedge gated_clk) begin
    if (gated_edges != 0) begin
      check($realtime - rise_time == 5.0, "every gated pulse is a whole high phase");
    end
  end

  // Drive the enables as flops of the same clock would
  task automatic gate_cycles(input bit gate_enable, input bit scan_enable, input int cycles, input int expected);
    int edges_before;
    @(posedge clk);
    #0.2;
    enable = gate_enable;
    test_enable = scan_enable;
    edges_before = gated_edges;
    repeat (cycles) @(posedge clk);
    #0.2;
    check(gated_edges - edges_before == expected, $sformatf("enable %b, test_enable %b gives %0d edges in %0d cycles",
                                                      gate_enable, scan_enable, gated_edges - edges_before, cycles));
  endtask

  // Expect a signal to follow its input after exactly two rising edges
  task automatic two_edges(ref logic source, ref logic target, input logic value, input string name);
    @(negedge clk);
    source = value;
    @(posedge clk);
    #0.2;
    check(target == ~value, $sformatf("%s has not moved after one edge", name));
    @(posedge clk);
    #0.2;
    check(target == value, $sformatf("%s follows after two edges", name));
  endtask

  initial begin
    $display("wrappers testbench");

    // reset synchronizer: both edges of the internal reset follow the clock
    $display("phase reset_sync");
    repeat (3) @(posedge clk);
    check(reset_out === 1'b1, "reset_out is high while the pin is low");
    @(negedge clk);
    reset_n_in = 1'b1;
    @(posedge clk);
    #0.2;
    check(reset_out === 1'b1, "reset_out holds for one edge after the release");
    @(posedge clk);
    #0.2;
    check(reset_out === 1'b0, "reset_out falls on the second edge");
    #2.0;
    reset_n_in = 1'b0;
    #1.0;
    check(reset_out === 1'b0, "reset_out does not follow the pin between edges");
    @(posedge clk);
    #0.2;
    check(reset_out === 1'b0, "reset_out rises no sooner than the second edge");
    @(posedge clk);
    #0.2;
    check(reset_out === 1'b1, "reset_out rises on the second edge");
    @(negedge clk);
    reset_n_in = 1'b1;
    repeat (2) @(posedge clk);

    // two-flop synchronizer
    $display("phase sync_2ff");
    @(negedge clk);
    data_in = 1'b0;
    repeat (3) @(posedge clk);
    two_edges(data_in, data_out, 1'b1, "data_out");
    two_edges(data_in, data_out, 1'b0, "data_out");

    // clock gate
    $display("phase clock_gate");
    gate_cycles(1'b0, 1'b0, 10, 0);
    gate_cycles(1'b1, 1'b0, 10, 10);
    gate_cycles(1'b0, 1'b0, 10, 0);
    gate_cycles(1'b0, 1'b1, 10, 10);
    gate_cycles(1'b1, 1'b1, 10, 10);
    gate_cycles(1'b0, 1'b0, 10, 0);

    // an enable that changes while the clock is high takes effect one edge later
    @(posedge clk);
    #1.0;
    enable = 1'b1;
    #2.0;
    check(gated_clk == 1'b0, "a late enable does not cut the high phase");
    @(posedge clk);
    #0.2;
    check(gated_clk == 1'b1, "the gated clock runs after the late enable");
    enable = 1'b0;

    $display("%0d gated edges", gated_edges);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "wrappers testbench failed");
    end
    $finish;
  end

endmodule
