// Lehmer unit testbench

`timescale 1ns / 1ps

module lehmer_unit_tb;

  localparam int WORDS = 60000;
  localparam int RECORD = 10;
  localparam int TIMEOUT = 400;
  localparam logic [7:0] KIND_CASE = 8'h10;

  logic               clk;
  logic               rst;
  logic               start;
  logic [1:0]         mode;
  logic [63:0]        a_hi;
  logic [63:0]        a_lo;
  logic [63:0]        b_hi;
  logic [63:0]        b_lo;
  logic [63:0]        l_hi;
  logic [63:0]        l_lo;
  logic               low_present;
  logic               approximate;
  logic               refuse;
  logic               busy;
  logic               done;
  logic signed [31:0] u0;
  logic signed [31:0] v0;
  logic signed [31:0] u1;
  logic signed [31:0] v1;
  logic [6:0]         qcount;
  logic               noq;
  logic               certain;
  logic               zero;

  logic [63:0] vectors [WORDS];
  string       path;
  int          passed;
  int          failed;
  int          cases;
  int          cycles;
  int          wait_cycles;
  int          word;
  bit          ok;
  logic [63:0] expect_row0;
  logic [63:0] expect_row1;
  logic [63:0] expect_status;
  logic [63:0] got_row0;
  logic [63:0] got_row1;
  logic [63:0] got_status;

  lehmer_unit dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .start(start),
    .mode(mode),
    .a_hi(a_hi),
    .a_lo(a_lo),
    .b_hi(b_hi),
    .b_lo(b_lo),
    .l_hi(l_hi),
    .l_lo(l_lo),
    .low_present(low_present),
    .approximate(approximate),
    .refuse(refuse),
    .busy(busy),
    .done(done),
    .u0(u0),
    .v0(v0),
    .u1(u1),
    .v1(v1),
    .qcount(qcount),
    .noq(noq),
    .certain(certain),
    .zero(zero)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // drive one record's operands with a start pulse
  task automatic launch(input int base);
    mode = vectors[base][9:8];
    low_present = vectors[base][0];
    approximate = vectors[base][1];
    a_hi = vectors[base + 1];
    a_lo = vectors[base + 2];
    b_hi = vectors[base + 3];
    b_lo = vectors[base + 4];
    l_hi = vectors[base + 5];
    l_lo = vectors[base + 6];
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    a_hi = 64'hdead_beef_dead_beef;
    b_hi = 64'h0;
    approximate = ~vectors[base][1];
    refuse = ~refuse;
  endtask

  // A refused round ends after three cycles with the identity and no flag set.
  task automatic check_refused(input int base);
    refuse = 1'b1;
    launch(base);
    cycles = 1;
    while (done !== 1'b1 && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles == 3 && {u0, v0, u1, v1} === {32'sd1, 32'sd0, 32'sd0, 32'sd1} && qcount === 7'd0
        && noq === 1'b1 && certain === 1'b0 && zero === 1'b0) begin
      passed++;
    end else begin
      failed++;
      if (failed < 10) begin
        $display("FAIL refused case %0d: %0d cycles, row0 %h row1 %h, qcount %0d noq %b certain %b zero %b",
          cases, cycles, {u0, v0}, {u1, v1}, qcount, noq, certain, zero);
      end
    end
    refuse = 1'b0;
    @(negedge clk);
  endtask

  // compare the results with the record and report a mismatch
  function automatic bit compare(input int base, input string when);
    expect_row0 = vectors[base + 7];
    expect_row1 = vectors[base + 8];
    expect_status = vectors[base + 9];
    got_row0 = {u0, v0};
    got_row1 = {u1, v1};
    got_status = {32'd0, 16'(cycles), 5'd0, zero, certain, noq, 1'b0, qcount};
    if (got_row0 !== expect_row0 || got_row1 !== expect_row1 || got_status !== expect_status) begin
      if (failed < 10) begin
        $display("FAIL case %0d (%s): row0 %h row1 %h status %h, expected %h %h %h", cases, when, got_row0, got_row1, got_status, expect_row0, expect_row1, expect_status);
      end
      return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/lehmer_unit.mem";
    end
    for (int i = 0; i < WORDS; i++) begin
      vectors[i] = 64'hffff_ffff_ffff_ffff;
    end
    $readmemh(path, vectors);
    rst = 1'b1;
    start = 1'b0;
    mode = 2'd0;
    {a_hi, a_lo, b_hi, b_lo, l_hi, l_lo} = '0;
    low_present = 1'b0;
    approximate = 1'b0;
    refuse = 1'b0;
    passed = 0;
    failed = 0;
    cases = 0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (busy !== 1'b0 || done !== 1'b0) begin
      failed++;
      $display("FAIL busy or done not low after reset");
    end
    $display("reading %s", path);

    word = 0;
    while (word + RECORD <= WORDS && vectors[word][63:56] == KIND_CASE) begin
      // Every eleventh case is first run refused, and the plain round behind it must not see that.
      if (cases % 11 == 5) begin
        check_refused(word);
      end

      refuse = 1'b0;
      launch(word);
      cycles = 1;

      // Every seventh case, a second start while busy must be ignored.
      if (cases % 7 == 3) begin
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        cycles++;
      end

      while (done !== 1'b1 && cycles < TIMEOUT) begin
        if (busy !== 1'b1) begin
          $display("FAIL case %0d: busy low at cycle %0d before done", cases, cycles);
          failed++;
          break;
        end
        @(negedge clk);
        cycles++;
      end
      if (cycles >= TIMEOUT) begin
        $display("FAIL case %0d: no done after %0d cycles", cases, TIMEOUT);
        failed++;
      end
      if (busy !== 1'b0) begin
        $display("FAIL case %0d: busy high with done", cases);
        failed++;
      end
      ok = compare(word, "at done");

      // check that done is one cycle and the results hold
      wait_cycles = cases % 3;
      @(negedge clk);
      if (done !== 1'b0) begin
        $display("FAIL case %0d: done longer than one cycle", cases);
        failed++;
      end
      repeat (wait_cycles) @(negedge clk);
      if (ok) begin
        ok = compare(word, "held");
      end
      if (ok) begin
        passed++;
      end else begin
        failed++;
      end

      // Reset in the middle of a round, then check that the unit is idle.
      if (cases % 500 == 250) begin
        launch(word);
        repeat (2) @(negedge clk);
        rst = 1'b1;
        @(negedge clk);
        rst = 1'b0;
        if (busy !== 1'b0 || done !== 1'b0) begin
          $display("FAIL case %0d: busy or done after a reset in mid-round", cases);
          failed++;
        end
      end

      cases++;
      word += RECORD;
      if (cases % 500 == 0) begin
        $display("%0d cases, %0d passed, %0d failed", cases, passed, failed);
      end
    end

    if (vectors[word] !== 64'd0) begin
      $display("FAIL no end record at word %0d", word);
      failed++;
    end
    if (cases == 0) begin
      $display("FAIL no cases read from %s", path);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("lehmer_unit_tb: %0d failures", failed);
    end
    $finish;
  end

endmodule
