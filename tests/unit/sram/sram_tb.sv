// SRAM wrapper testbench

`timescale 1ns / 1ps

module sram_tb;

  localparam int TRAFFIC_CYCLES = 4000;
  localparam int PRINTED_FAILURES = 20;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        test_enable = 1'b0;
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;
  int          passed = 0;
  int          failed = 0;

  always #5 clk = ~clk;

  sram_256x64 dut (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (enable),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .read_data   (read_data)
  );

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= PRINTED_FAILURES) begin
        $display("FAIL at %0t: %s", $time, message);
      end
    end
  endtask

  // Count the macro's clock edges
  int macro_edges = 0;

  always @(posedge dut.u_macro.clk) begin
    macro_edges++;
  end

  // Reference memory and the word that the last access read
  // The macro starts with unknown contents, so read data is checked only after a word has been written.
  logic [63:0] reference [256];
  bit          written [256];
  logic [63:0] expected_read;
  bit          read_known = 1'b0;

  // Edge counts by kind of cycle
  int idle_cycles = 0;
  int access_cycles = 0;
  int reset_cycles = 0;
  int scan_cycles = 0;

  // Drive one cycle as flops of the same clock would, then check its macro edges and read data
  task automatic cycle(input bit reset_level, input bit scan_level, input bit access, input bit write_access,
                       input logic [7:0] word, input logic [63:0] data);
    int    edges_before;
    int    edges;
    int    expected_edges;
    string kind;
    reset = reset_level;
    test_enable = scan_level;
    enable = access;
    write = write_access;
    address = word;
    write_data = data;
    edges_before = macro_edges;
    @(posedge clk);
    #0.2;
    edges = macro_edges - edges_before;
    expected_edges = (access | reset_level | scan_level) ? 1 : 0;
    if (reset_level) begin
      kind = "reset";
      reset_cycles++;
    end else if (scan_level) begin
      kind = "scan";
      scan_cycles++;
    end else if (access) begin
      kind = "access";
      access_cycles++;
    end else begin
      kind = "idle";
      idle_cycles++;
    end
    check(edges == expected_edges, $sformatf("%s cycle (enable %b, reset %b, test_enable %b) gives %0d macro clock edges, expected %0d",
                                             kind, access, reset_level, scan_level, edges, expected_edges));

    // update the reference, which reads the old word during a write
    if (access) begin
      expected_read = reference[word];
      read_known = written[word];
      if (write_access) begin
        reference[word] = data;
        written[word] = 1'b1;
      end
    end
    if (read_known) begin
      check(read_data === expected_read, $sformatf("%s cycle, address 0x%02h: read 0x%016h, expected 0x%016h",
                                                   kind, word, read_data, expected_read));
    end
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // Play random accesses, with the given chances in percent of an access, a write and a reset cycle
  task automatic traffic(input int cycles, input int access_percent, input int write_percent, input int reset_percent);
    bit access;
    bit reset_level;
    repeat (cycles) begin
      reset_level = ($urandom_range(99) < reset_percent);
      access = ($urandom_range(99) < access_percent);
      cycle(reset_level, 1'b0, access, ($urandom_range(99) < write_percent), 8'($urandom_range(255)), random_word());
    end
  endtask

  initial begin
    #1ms;
    $fatal(1, "sram testbench timed out");
  end

  initial begin
    $display("sram testbench");
    foreach (written[word]) begin
      written[word] = 1'b0;
    end
    @(posedge clk);
    #0.2;

    // every edge passes during reset
    $display("phase reset");
    repeat (8) cycle(1'b1, 1'b0, 1'b0, 1'b0, '0, '0);

    // write every word, the first in the first cycle after reset
    $display("phase fill");
    for (int word = 0; word < 256; word++) begin
      cycle(1'b0, 1'b0, 1'b1, 1'b1, 8'(word), random_word());
    end

    // read every word back
    $display("phase read");
    for (int word = 0; word < 256; word++) begin
      cycle(1'b0, 1'b0, 1'b1, 1'b0, 8'(word), random_word());
    end

    // no edge reaches the macro without an access
    $display("phase idle");
    repeat (32) cycle(1'b0, 1'b0, 1'b0, 1'b0, 8'($urandom_range(255)), random_word());

    // random accesses with idle cycles between them
    $display("phase traffic");
    traffic(TRAFFIC_CYCLES, 50, 40, 0);
    traffic(TRAFFIC_CYCLES / 4, 10, 50, 0);

    // reset in mid-traffic, then an access in the first cycle after it
    $display("phase reset in traffic");
    repeat (16) begin
      traffic(24, 60, 40, 0);
      repeat ($urandom_range(6, 1)) cycle(1'b1, 1'b0, 1'b0, 1'b0, 8'($urandom_range(255)), random_word());
      cycle(1'b0, 1'b0, 1'b1, 1'($urandom_range(1)), 8'($urandom_range(255)), random_word());
    end

    // accesses during reset reach the macro as well
    $display("phase access in reset");
    traffic(256, 50, 40, 50);

    // every edge passes while test_enable is high, with no access taken
    $display("phase scan");
    repeat (32) cycle(1'b0, 1'b1, 1'b0, 1'b0, 8'($urandom_range(255)), random_word());
    cycle(1'b0, 1'b0, 1'b1, 1'b0, 8'($urandom_range(255)), random_word());
    repeat (16) cycle(1'b0, 1'b0, 1'b0, 1'b0, 8'($urandom_range(255)), random_word());

    $display("%0d idle, %0d access, %0d reset and %0d scan cycles, %0d macro clock edges",
             idle_cycles, access_cycles, reset_cycles, scan_cycles, macro_edges);
    if (failed > PRINTED_FAILURES) begin
      $display("%0d more failures not printed", failed - PRINTED_FAILURES);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sram testbench failed");
    end
    $finish;
  end

endmodule
