// Reciprocal unit testbench

`timescale 1ns / 1ps

module reciprocal_unit_tb;

  localparam int WORDS = 16384;
  localparam int RECORD = 4;
  localparam int TIMEOUT = 200;
  localparam int CYCLES = 64;
  localparam logic [7:0] KIND_CASE = 8'h11;

  logic        clk;
  logic        rst;
  logic        start;
  logic [63:0] dtop;
  logic [11:0] kd;
  logic        busy;
  logic        done;
  logic [63:0] mu;
  logic [11:0] kd_out;

  logic [63:0] vectors [WORDS];
  string       path;
  int          passed;
  int          failed;
  int          cases;
  int          cycles;
  int          word;
  bit          ok;
  bit          launched;
  logic [63:0] held_mu;
  logic [11:0] held_kd;

  reciprocal_unit dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .start(start),
    .dtop(dtop),
    .kd(kd),
    .busy(busy),
    .done(done),
    .mu(mu),
    .kd_out(kd_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // drive one record's operands with a start pulse, then scramble them
  task automatic launch(input int base);
    dtop = vectors[base + 1];
    kd = vectors[base][11:0];
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    dtop = ~vectors[base + 1];
    kd = ~vectors[base][11:0];
  endtask

  // compare the results with the record and report a mismatch
  function automatic bit compare(input int base, input string when);
    if (mu !== vectors[base + 2] || kd_out !== vectors[base + 3][11:0] || cycles != int'(vectors[base + 3][31:16])) begin
      if (failed < 10) begin
        $display("FAIL case %0d (%s): dtop %h mu %h kd_out %0d cycles %0d, expected %h %0d %0d", cases, when, vectors[base + 1], mu, kd_out, cycles, vectors[base + 2], vectors[base + 3][11:0], vectors[base + 3][31:16]);
      end
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // check that the previous result holds while a division runs
  task automatic check_held();
    if (mu !== held_mu || kd_out !== held_kd) begin
      $display("FAIL case %0d: result changed to %h %0d during the division, held %h %0d", cases, mu, kd_out, held_mu, held_kd);
      failed++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/reciprocal_unit.mem";
    end
    for (int i = 0; i < WORDS; i++) begin
      vectors[i] = 64'hffff_ffff_ffff_ffff;
    end
    $readmemh(path, vectors);
    rst = 1'b1;
    start = 1'b0;
    dtop = '0;
    kd = '0;
    passed = 0;
    failed = 0;
    cases = 0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (busy !== 1'b0 || done !== 1'b0 || mu !== 64'd0 || kd_out !== 12'd0) begin
      failed++;
      $display("FAIL outputs not cleared by reset");
    end
    held_mu = 64'd0;
    held_kd = 12'd0;
    $display("reading %s", path);

    word = 0;
    launched = 1'b0;
    while (word + RECORD <= WORDS && vectors[word][63:56] == KIND_CASE) begin
      if (!launched) begin
        launch(word);
      end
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
        check_held();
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
      held_mu = vectors[word + 2];
      held_kd = vectors[word + 3][11:0];

      // Every fourth case, the next one starts in the done cycle.
      launched = 1'b0;
      if (cases % 4 == 1 && vectors[word + RECORD][63:56] == KIND_CASE) begin
        launch(word + RECORD);
        launched = 1'b1;
        if (done !== 1'b0 || busy !== 1'b1) begin
          $display("FAIL case %0d: a start in the done cycle was not taken", cases);
          failed++;
        end
      end else begin
        @(negedge clk);
        if (done !== 1'b0) begin
          $display("FAIL case %0d: done longer than one cycle", cases);
          failed++;
        end
        repeat (cases % 3) @(negedge clk);
        if (ok) begin
          ok = compare(word, "held");
        end
      end
      if (ok) begin
        passed++;
      end else begin
        failed++;
      end

      // Reset in the middle of a division, then check that the unit is idle and cleared.
      if (!launched && cases % 500 == 250) begin
        launch(word);
        repeat (2) @(negedge clk);
        rst = 1'b1;
        @(negedge clk);
        rst = 1'b0;
        if (busy !== 1'b0 || done !== 1'b0 || mu !== 64'd0 || kd_out !== 12'd0) begin
          $display("FAIL case %0d: outputs not cleared by a reset in mid-division", cases);
          failed++;
        end
        held_mu = 64'd0;
        held_kd = 12'd0;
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
      $error("reciprocal_unit_tb: %0d failures", failed);
    end
    $finish;
  end

endmodule
