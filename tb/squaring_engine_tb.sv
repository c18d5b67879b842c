// Squaring engine testbench

`timescale 1ns / 1ps

module squaring_engine_tb;

  // Register map
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CONTROL        = 12'h004;
  localparam logic [11:0] ADDR_LIMBS          = 12'h008;
  localparam logic [11:0] ADDR_ITERATIONS     = 12'h00c;
  localparam logic [11:0] ADDR_STATUS         = 12'h010;
  localparam logic [11:0] ADDR_LIMB_SELECT    = 12'h014;
  localparam logic [11:0] ADDR_LIMB_DATA_LO   = 12'h018;
  localparam logic [11:0] ADDR_LIMB_DATA_HI   = 12'h01c;
  localparam logic [11:0] ADDR_SQUARINGS_LO   = 12'h020;
  localparam logic [11:0] ADDR_SQUARINGS_HI   = 12'h024;
  localparam logic [11:0] ADDR_BUSY_CYCLES_LO = 12'h028;
  localparam logic [11:0] ADDR_BUSY_CYCLES_HI = 12'h02c;
  localparam logic [11:0] ADDR_FORMS_IN       = 12'h030;
  localparam logic [11:0] ADDR_FORMS_OUT      = 12'h034;
  localparam logic [11:0] ADDR_ERRORS         = 12'h038;
  localparam logic [11:0] ADDR_SCRATCH        = 12'h03c;

  localparam logic [31:0] ID_VALUE = 32'h5345_0001;
  localparam logic [31:0] STATUS_MASK = 32'h0000_0fff;
  localparam int RESET_LIMBS = 17;

  // The engine starts up for two cycles after a core reset before it waits for a form
  localparam logic [31:0] STARTUP_BUSY_CYCLES = 32'd2;

  // Vector records
  localparam logic [7:0] KIND_END = 8'h00;
  localparam logic [7:0] KIND_CONFIG = 8'h01;
  localparam logic [7:0] KIND_FORM = 8'h02;
  localparam int VECTOR_WORDS = 1 << 17;
  localparam string BENCH_CASE_DIR = "tests/bench";

  // Timing
  localparam real APB_HALF_PERIOD_NS = 5.0;
  localparam real APB_PHASE_NS = 3.718_281;
  localparam real RESET_NS = 80.0;
  localparam real POWER_UP_RESET_NS = 120.0;
  localparam int APB_WAIT_LIMIT = 16;

  // Room with every result held back: one form in the banks, two in each
  // queue, and four limbs of the next form in the input buffer
  localparam int HELD_FORMS = 5;
  localparam int BUFFER_LIMBS = 4;

  // The queue SRAM serves its requesters in turn, so a stream through it waits
  // at most three cycles for a limb
  localparam int PACE_FROM_LIMB = BUFFER_LIMBS + 1;
  localparam int PACE_LIMIT = 3;

  // A squaring has a budget of 3,000 cycles on average. Allow far more before a
  // stream is declared hung, because single forms can need extra division steps.
  localparam longint SQUARING_CYCLE_LIMIT = 20_000;

  // The logic behind the stream ports is in reset from the third core edge of a
  // core reset, a power-up reset from a random state included, so form_in_ready
  // and form_out_valid must be low after the second.
  localparam int QUIET_EDGES = 2;

  typedef enum int {CONFIG_UNKNOWN, CONFIG_OFF, CONFIG_ON} config_state_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STALL} ready_mode_t;

  typedef struct {
    int first;
    int count;
    int pause_at;
    int result;
    int limbs;
    logic [7:0] tag;
    bit error;
    longint started;
  } job_t;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        form_in_valid = 1'b0;
  wire         form_in_ready;
  logic [63:0] form_in_data = '0;
  logic [7:0]  form_in_tag = '0;
  logic        form_in_last = 1'b0;
  wire         form_out_valid;
  logic        form_out_ready = 1'b0;
  wire  [63:0] form_out_data;
  wire  [7:0]  form_out_tag;
  wire         form_out_last;
  wire         form_out_error;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  squaring_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .form_in_valid  (form_in_valid),
    .form_in_ready  (form_in_ready),
    .form_in_data   (form_in_data),
    .form_in_tag    (form_in_tag),
    .form_in_last   (form_in_last),
    .form_out_valid (form_out_valid),
    .form_out_ready (form_out_ready),
    .form_out_data  (form_out_data),
    .form_out_tag   (form_out_tag),
    .form_out_last  (form_out_last),
    .form_out_error (form_out_error),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name = "single";
  string vector_dir = "tests/cases";
  int seed = 1;
  real period_ns = 1.176;

  // Bench state
  int error_count = 0;
  longint core_cycle = 0;
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;
  logic [63:0] vectors [VECTOR_WORDS];
  int vector_top = 0;
  logic [7:0] next_tag = 8'h00;
  int record_limbs [int];

  bit checks_on = 1'b0;
  bit expect_quiet = 1'b0;
  config_state_t config_state = CONFIG_UNKNOWN;
  int config_limbs = RESET_LIMBS;
  int config_iterations = 1;
  int last_good_header = -1;
  int last_good_config = -1;
  int current_config = -1;

  job_t send_queue[$];
  job_t expect_queue[$];
  int input_gap_percent = 0;
  ready_mode_t ready_mode = READY_ALWAYS;
  int output_limb_budget = -1;
  int stall_left = 0;

  bit driver_busy = 1'b0;
  job_t driver_job;
  int driver_index = 0;
  bit driver_accept = 1'b0;
  bit monitor_busy = 1'b0;
  job_t monitor_job;
  int monitor_index = 0;
  bit held_valid = 1'b0;
  logic [63:0] held_data = '0;
  logic [7:0] held_tag = '0;
  logic held_last = 1'b0;
  logic held_error = 1'b0;

  longint forms_started = 0;
  longint results_done = 0;
  longint limbs_out = 0;
  longint last_progress_cycle = 0;
  longint first_input_cycle = -1;
  longint last_output_cycle = -1;
  longint commit_cycle = 0;

  int segment_forms = 0;
  int segment_errors = 0;
  longint segment_squarings_min = 0;
  longint segment_squarings_max = 0;
  longint counter_squarings = 0;
  longint counter_busy_cycles = 0;
  longint counter_read_cycle = 0;

  // Stream pace inside a form or result once it moves
  int ready_low_run = 0;
  int valid_low_run = 0;
  int longest_ready_low = 0;
  int longest_valid_low = 0;
  longint crossing_cycles = 0;

  bit apb_in_progress = 1'b0;
  bit saw_input_full = 1'b0;
  bit saw_output_full = 1'b0;
  int race_accepted = 0;

  // Messages and random numbers
  function automatic void fail(string message);
    error_count++;
    $error("[%t] %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int bound);
    return int'(random_word() % bound);
  endfunction

  // The longest APB access, in core cycles
  function automatic longint access_core_cycles();
    return longint'($ceil((APB_WAIT_LIMIT + 2) * 2.0 * APB_HALF_PERIOD_NS / period_ns));
  endfunction

  function automatic logic [7:0] fresh_tag();
    next_tag = next_tag + 8'd1;
    return next_tag;
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (address)
      ADDR_ID:             return "ID";
      ADDR_CONTROL:        return "CONTROL";
      ADDR_LIMBS:          return "LIMBS";
      ADDR_ITERATIONS:     return "ITERATIONS";
      ADDR_STATUS:         return "STATUS";
      ADDR_LIMB_SELECT:    return "LIMB_SELECT";
      ADDR_LIMB_DATA_LO:   return "LIMB_DATA_LO";
      ADDR_LIMB_DATA_HI:   return "LIMB_DATA_HI";
      ADDR_SQUARINGS_LO:   return "SQUARINGS_LO";
      ADDR_SQUARINGS_HI:   return "SQUARINGS_HI";
      ADDR_BUSY_CYCLES_LO: return "BUSY_CYCLES_LO";
      ADDR_BUSY_CYCLES_HI: return "BUSY_CYCLES_HI";
      ADDR_FORMS_IN:       return "FORMS_IN";
      ADDR_FORMS_OUT:      return "FORMS_OUT";
      ADDR_ERRORS:         return "ERRORS";
      ADDR_SCRATCH:        return "SCRATCH";
      default:             return $sformatf("0x%03h", address);
    endcase
  endfunction

  function automatic bit is_config_register(logic [11:0] address);
    return address == ADDR_CONTROL || address == ADDR_LIMBS || address == ADDR_ITERATIONS ||
           address == ADDR_LIMB_DATA_HI;
  endfunction

  // Cycles of each result
  // A result's cycles run from its form's first limb, or from the last limb of the result before it if
  // that left later, to its own last limb.
  longint result_cycles[$];
  logic [7:0] result_tags[$];

  function automatic void note_result_cycles(job_t job);
    longint start = last_output_cycle > job.started ? last_output_cycle : job.started;
    result_cycles.push_back(core_cycle - start);
    result_tags.push_back(job.tag);
  endfunction

  // Expected cycles of each result, in the order of the results
  // The figures are those of the RTL, which gives the same at every grade's period. Runs with output
  // stalls, input gaps or APB accesses against the forms move with the clock periods and have no
  // figures.
  function automatic void expected_cycles(string run, output longint figures[$]);
    case (run)
      "single":    figures = '{3076};
      "workload":  figures = '{44872, 45576, 45350, 45329};
      "small":     figures = '{513, 626, 486, 565, 553, 562, 532, 565, 2461, 1157, 1263, 1217, 1220, 1381, 1364};
      "reduction": figures = '{716, 1631, 2376, 2170, 3357, 5837, 5877, 1211, 1509, 3079, 1071};
      "review":    figures = '{1041, 1060, 1275, 1621, 2109, 2769, 2960, 3069, 1385, 1946, 1526, 1188, 1012};
      "malformed": figures = '{113, 67, 67, 67, 3066, 266, 945, 3060, 1422, 908, 45546, 45707, 49975, 47374};
      default:     figures = {};
    endcase
  endfunction

  // Compare the cycles of each result with the expected figures
  function automatic void check_result_cycles();
    longint figures[$];
    expected_cycles(test_name, figures);
    if (figures.size() == 0) return;
    foreach (result_cycles[i]) begin
      note($sformatf("result tag 0x%02h: %0d cycles", result_tags[i], result_cycles[i]));
      if (i < figures.size() && result_cycles[i] != figures[i])
        fail($sformatf("result %0d, tag 0x%02h: %0d cycles, expected %0d", i, result_tags[i], result_cycles[i],
                       figures[i]));
    end
    if (result_cycles.size() != figures.size())
      fail($sformatf("%0d results timed, expected %0d", result_cycles.size(), figures.size()));
    else
      note($sformatf("every one of the %0d results took the expected cycles", figures.size()));
  endfunction

  // Count core cycles
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Drop the APB request as the master's own reset would
  initial begin : apb_master_reset
    forever begin
      @(negedge apb_rst_n);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  end

  // Form driver
  initial begin : form_driver
    bit accepted;
    forever begin
      @(negedge core_clk);
      accepted = driver_accept;
      driver_accept = 1'b0;
      if (core_rst_n !== 1'b1) begin
        driver_busy = 1'b0;
        form_in_valid = 1'b0;
        form_in_last = 1'b0;
        continue;
      end

      // Retire the limb taken at the last edge
      if (accepted) begin
        last_progress_cycle = core_cycle;
        if (driver_index == 0) begin
          driver_job.started = core_cycle;
          expect_queue.push_back(driver_job);
          forms_started++;
          if (first_input_cycle < 0) first_input_cycle = core_cycle;
        end
        driver_index++;
        if (driver_index == driver_job.count) driver_busy = 1'b0;
      end

      if (!driver_busy && send_queue.size() > 0) begin
        driver_job = send_queue.pop_front();
        driver_busy = 1'b1;
        driver_index = 0;
      end

      // Present the next limb, or a gap, once the last one is gone
      if (form_in_valid !== 1'b1 || accepted) begin
        if (driver_busy && driver_index != driver_job.pause_at &&
            random_below(100) >= input_gap_percent) begin
          form_in_valid = 1'b1;
          form_in_data = vectors[driver_job.first + driver_index];
          form_in_tag = driver_index == 0 ? driver_job.tag : random_word()[7:0];
          form_in_last = driver_index == driver_job.count - 1;
        end else begin
          form_in_valid = 1'b0;
          form_in_data = {random_word(), random_word()};
          form_in_tag = random_word()[7:0];
          form_in_last = random_word()[0];
        end
      end
      driver_accept = form_in_valid === 1'b1 && form_in_ready === 1'b1;

      // Check the input pace from the fifth limb of a form, which has begun to enter by then
      if (checks_on && driver_busy && driver_index >= PACE_FROM_LIMB && form_in_valid === 1'b1 &&
          form_in_ready !== 1'b1) begin
        ready_low_run++;
        if (ready_low_run > longest_ready_low) longest_ready_low = ready_low_run;
        if (ready_low_run == PACE_LIMIT + 1)
          fail($sformatf("form_in_ready low for %0d cycles at limb %0d of a form", ready_low_run, driver_index));
      end else begin
        ready_low_run = 0;
      end
    end
  end

  // Result monitor and scoreboard
  initial begin : result_monitor
    bit ready;
    logic [63:0] expected_data;
    bit expected_last;
    forever begin
      @(negedge core_clk);
      if (core_rst_n !== 1'b1) begin
        monitor_busy = 1'b0;
        held_valid = 1'b0;
        form_out_ready = ready_mode == READY_ALWAYS;
        continue;
      end

      // Check that a stalled limb is held
      if (checks_on && held_valid) begin
        if (form_out_valid !== 1'b1 || form_out_data !== held_data || form_out_tag !== held_tag ||
            form_out_last !== held_last || form_out_error !== held_error)
          fail("result limb changed while form_out_ready was low");
      end

      // Check the output pace inside a result while ready stays high
      if (checks_on && monitor_busy && form_out_ready === 1'b1 && form_out_valid !== 1'b1) begin
        valid_low_run++;
        if (valid_low_run > longest_valid_low) longest_valid_low = valid_low_run;
        if (valid_low_run == PACE_LIMIT + 1)
          fail($sformatf("form_out_valid low for %0d cycles at limb %0d of a result", valid_low_run,
                         monitor_index));
      end else begin
        valid_low_run = 0;
      end

      // Choose ready
      case (ready_mode)
        READY_ALWAYS: ready = 1'b1;
        READY_STALL: ready = 1'b0;
        default: begin
          if (stall_left > 0) begin
            stall_left--;
            ready = 1'b0;
          end else if (random_below(100) < 2) begin
            stall_left = 20 + random_below(400);
            ready = 1'b0;
          end else begin
            ready = random_below(100) < 60;
          end
        end
      endcase
      if (output_limb_budget == 0) ready = 1'b0;
      form_out_ready = ready;

      // Compare the limb that the next edge takes
      if (checks_on && form_out_valid === 1'b1 && ready) begin
        last_progress_cycle = core_cycle;
        limbs_out++;
        if (output_limb_budget > 0) output_limb_budget--;
        if (!monitor_busy) begin
          if (expect_queue.size() == 0) begin
            fail($sformatf("result limb with tag 0x%02h and no form outstanding", form_out_tag));
          end else begin
            monitor_job = expect_queue.pop_front();
            monitor_busy = 1'b1;
            monitor_index = 0;
          end
        end
        if (monitor_busy) begin
          expected_data = vectors[monitor_job.result + monitor_index];
          expected_last = monitor_index == monitor_job.limbs - 1;
          if (form_out_data !== expected_data)
            fail($sformatf("tag 0x%02h limb %0d: data 0x%016h, expected 0x%016h", monitor_job.tag,
                           monitor_index, form_out_data, expected_data));
          if (form_out_tag !== monitor_job.tag)
            fail($sformatf("result limb %0d: tag 0x%02h, expected 0x%02h", monitor_index,
                           form_out_tag, monitor_job.tag));
          if (form_out_error !== monitor_job.error)
            fail($sformatf("tag 0x%02h limb %0d: error %b, expected %b", monitor_job.tag,
                           monitor_index, form_out_error, monitor_job.error));
          if (form_out_last !== expected_last)
            fail($sformatf("tag 0x%02h limb %0d: last %b, expected %b", monitor_job.tag,
                           monitor_index, form_out_last, expected_last));
          monitor_index++;
          if (expected_last) begin
            monitor_busy = 1'b0;
            results_done++;
            note_result_cycles(monitor_job);
            last_output_cycle = core_cycle;
          end
        end
      end
      held_valid = checks_on && form_out_valid === 1'b1 && !ready;
      held_data = form_out_data;
      held_tag = form_out_tag;
      held_last = form_out_last;
      held_error = form_out_error;
    end
  end

  // Stream rules around resets and configuration
  initial begin : stream_rules
    forever begin
      @(negedge core_clk);
      if (expect_quiet && (form_in_ready !== 1'b0 || form_out_valid !== 1'b0))
        fail($sformatf("after a core reset and before the commit: form_in_ready %b, form_out_valid %b",
                       form_in_ready, form_out_valid));
      if (checks_on && config_state == CONFIG_OFF && form_in_ready !== 1'b0)
        fail("form_in_ready high while the configuration is not committed");
      if (form_in_valid === 1'b1 && form_in_ready === 1'b1 && form_out_valid === 1'b1 &&
          form_out_ready === 1'b1)
        crossing_cycles++;
    end
  end

  // The APB logic is in reset from the third apb_clk edge of an APB reset, so
  // apb_pready must be low after the second until the pin is released
  localparam int APB_QUIET_EDGES = 2;

  initial begin : apb_reset_rules
    forever begin
      @(negedge apb_rst_n);
      repeat (APB_QUIET_EDGES) @(posedge apb_clk);
      while (apb_rst_n !== 1'b1) begin
        @(negedge apb_clk);
        if (apb_rst_n !== 1'b1 && apb_pready !== 1'b0) fail("apb_pready high while the APB logic is in reset");
      end
    end
  end

  // APB master, the one process that drives the bus
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  bit apb_request_immediate = 1'b0;
  logic [31:0] apb_response_data = '0;
  bit apb_response_error = 1'b0;
  bit apb_response_completed = 1'b0;

  initial begin : apb_master
    int waits;
    forever begin
      wait (apb_request);
      waits = 0;
      apb_response_data = '0;
      apb_response_error = 1'b0;
      apb_response_completed = 1'b0;
      if (!apb_request_immediate) @(negedge apb_clk);
      if (apb_rst_n === 1'b1) begin
        apb_in_progress = 1'b1;

        // Setup phase
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_request_write;
        apb_paddr = apb_request_address;
        apb_pwdata = apb_request_write ? apb_request_data : random_word();
        @(posedge apb_clk);
        @(negedge apb_clk);

        // Access phase
        if (apb_rst_n === 1'b1) begin
          apb_penable = 1'b1;
          forever begin
            if (apb_pready === 1'b1) begin
              apb_response_data = apb_prdata;
              apb_response_error = apb_pslverr;
              @(posedge apb_clk);
              apb_response_completed = apb_rst_n === 1'b1;
              break;
            end
            waits++;
            if (waits >= APB_WAIT_LIMIT) begin
              fail($sformatf("%s %s: no apb_pready within %0d cycles", apb_request_write ? "write" : "read",
                             register_name(apb_request_address), APB_WAIT_LIMIT));
              break;
            end
            @(negedge apb_clk);
            if (apb_rst_n !== 1'b1) break;
          end
        end
        if (apb_rst_n === 1'b1) @(negedge apb_clk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_in_progress = 1'b0;
      end
      apb_request = 1'b0;
    end
  end

  // Bench procedures, kept in a class so that the simulator compiles each
  // one once instead of inlining it at every call
  class Bench;

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input bit immediate, output logic [31:0] read_data, output bit error,
                                output bit completed);
      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = data;
      apb_request_immediate = immediate;
      apb_request = 1'b1;
      wait (!apb_request);
      read_data = apb_response_data;
      error = apb_response_error;
      completed = apb_response_completed;
    endtask

    // Keep the configuration state that form_in_ready is checked against
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit immediate, output logic [31:0] read_data, output bit error,
                              output bit completed);
      config_state_t previous_state = config_state;
      bit previous_quiet = expect_quiet;
      bit tracked = write && is_config_register(address);
      longint start_cycle = core_cycle;
      if (tracked) begin
        config_state = CONFIG_UNKNOWN;
        if (address == ADDR_CONTROL) expect_quiet = 1'b0;
      end
      apb_transfer(write, address, data, immediate, read_data, error, completed);
      if (tracked) begin
        if (!completed) begin
          config_state = CONFIG_UNKNOWN;
        end else if (error) begin
          config_state = previous_state;
          expect_quiet = previous_quiet;
        end else if (address == ADDR_CONTROL && data[0]) begin
          config_state = CONFIG_ON;
          commit_cycle = start_cycle;
        end else if (address == ADDR_CONTROL) begin
          config_state = previous_state;
          expect_quiet = previous_quiet;
        end else begin
          config_state = CONFIG_OFF;
        end
      end
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                             input bit expect_error = 1'b0, input bit immediate = 1'b0);
      logic [31:0] read_data;
      bit error;
      bit completed;
      apb_access(1'b1, address, data, immediate, read_data, error, completed);
      if (!completed)
        fail($sformatf("write %s did not complete", register_name(address)));
      else if (error !== expect_error)
        fail($sformatf("write %s = 0x%08h: pslverr %b, expected %b", register_name(address), data,
                       error, expect_error));
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                            input bit expect_error = 1'b0, input bit immediate = 1'b0);
      bit error;
      bit completed;
      apb_access(1'b0, address, '0, immediate, data, error, completed);
      if (!completed)
        fail($sformatf("read %s did not complete", register_name(address)));
      else if (error !== expect_error)
        fail($sformatf("read %s: pslverr %b, expected %b", register_name(address), error, expect_error));
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                              input logic [31:0] mask = '1, input bit immediate = 1'b0);
      logic [31:0] data;
      apb_read(address, data, 1'b0, immediate);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("read %s: 0x%08h, expected 0x%08h under mask 0x%08h", register_name(address),
                       data, expected, mask));
    endtask

    // Reads that must be refused return zero
    task automatic apb_expect_refused_read(input logic [11:0] address);
      logic [31:0] data;
      apb_read(address, data, 1'b1);
      if (data !== 32'h0)
        fail($sformatf("refused read %s returned 0x%08h, expected zero", register_name(address), data));
    endtask

    task automatic read_counter(input logic [11:0] low_address, output longint value);
      logic [31:0] low;
      logic [31:0] high;
      apb_read(low_address, low);
      apb_read(low_address + 12'h004, high);
      value = longint'({high, low});
    endtask

    // Vector files
    function automatic int load_vectors(string name);
      string path = {vector_dir, "/", name};
      int handle;
      int base = vector_top;
      int index;
      int limbs = 0;
      logic [7:0] kind;
      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail($sformatf("cannot open %s", path));
        return -1;
      end
      $fclose(handle);
      for (int i = base; i < VECTOR_WORDS; i++) vectors[i] = {8'hff, 56'h0};
      $readmemh(path, vectors, base);

      // Walk the records once to reject a malformed file
      index = base;
      forever begin
        if (index >= VECTOR_WORDS) begin
          fail($sformatf("%s has no end record", path));
          return -1;
        end
        kind = vectors[index][63:56];
        if (kind == KIND_END) break;
        if (kind == KIND_CONFIG) begin
          limbs = int'(vectors[index][55:48]);
          if (limbs < 1 || limbs > RESET_LIMBS || vectors[index][31:0] == 0) begin
            fail($sformatf("%s word %0d: bad config record 0x%016h", path, index - base, vectors[index]));
            return -1;
          end
          index += 1 + 2 * limbs;
        end else if (kind == KIND_FORM && limbs > 0) begin
          index += 1 + int'(vectors[index][55:48]) + 3 * limbs;
        end else begin
          fail($sformatf("%s word %0d: bad record 0x%016h", path, index - base, vectors[index]));
          return -1;
        end
      end
      vector_top = index + 1;
      note($sformatf("loaded %s, %0d words", path, vector_top - base));
      return base;
    endfunction

    // Note the limb count that governs each record, from the config before it
    function automatic void index_records(int base);
      int index = base;
      int limbs = 0;
      while (vectors[index][63:56] != KIND_END) begin
        if (vectors[index][63:56] == KIND_CONFIG) begin
          limbs = int'(vectors[index][55:48]);
          record_limbs[index] = limbs;
          index += 1 + 2 * limbs;
        end else begin
          record_limbs[index] = limbs;
          index += 1 + int'(vectors[index][55:48]) + 3 * limbs;
        end
      end
    endfunction

    function automatic int first_record(int index, logic [7:0] kind);
      while (vectors[index][63:56] != KIND_END) begin
        if (vectors[index][63:56] == kind) return index;
        if (vectors[index][63:56] == KIND_CONFIG) index += 1 + 2 * record_limbs[index];
        else index += 1 + int'(vectors[index][55:48]) + 3 * record_limbs[index];
      end
      return -1;
    endfunction

    function automatic void count_waiting_form(job_t job);
      segment_forms++;
      if (job.error) segment_errors++;
      else segment_squarings_min += config_iterations;
      segment_squarings_max += config_iterations;
    endfunction

    // Queue a form for the driver, with its expected result
    task automatic send_form(input int header, input logic [7:0] tag, input int pause_at = -1);
      job_t job;
      job.first = header + 1;
      job.count = int'(vectors[header][55:48]);
      job.pause_at = pause_at;
      job.result = header + 1 + job.count;
      job.limbs = 3 * config_limbs;
      job.tag = tag;
      job.error = vectors[header][32];
      send_queue.push_back(job);
      count_waiting_form(job);
    endtask

    // Wait for every queued form to come back
    task automatic wait_results(input bit poll_status = 1'b0);
      longint limit = longint'(config_iterations + 1) * SQUARING_CYCLE_LIMIT;
      logic [31:0] status;
      last_progress_cycle = core_cycle;
      while (send_queue.size() != 0 || driver_busy || expect_queue.size() != 0 || monitor_busy) begin
        if (poll_status) begin
          apb_read(ADDR_STATUS, status);
          check_status_fields(status);
        end else begin
          @(negedge core_clk);
        end
        if (core_cycle - last_progress_cycle > limit) begin
          fail($sformatf("no stream progress for %0d cycles: %0d forms to send, %0d results outstanding",
                         limit, send_queue.size() + int'(driver_busy), expect_queue.size()));
          send_queue.delete();
          expect_queue.delete();
          return;
        end
      end
    endtask

    function automatic void check_status_fields(logic [31:0] status);
      int input_forms = int'(status[7:4]);
      int output_forms = int'(status[11:8]);
      if (status[2]) saw_input_full = 1'b1;
      if (status[3]) saw_output_full = 1'b1;
      if (output_forms > 2 || status[3] !== (output_forms == 2))
        fail($sformatf("STATUS 0x%03h: output_full and output_forms disagree", status[11:0]));
      // A form still arriving takes room without being counted, so input_full
      // may rise with one form waiting
      if (config_limbs == RESET_LIMBS &&
          (input_forms > 2 || (input_forms == 2 && status[2] !== 1'b1) || (input_forms == 0 && status[2] !== 1'b0)))
        fail($sformatf("STATUS 0x%03h: input_full and input_forms disagree", status[11:0]));
      if ((input_forms != 0 || output_forms != 0) && status[1] !== 1'b1)
        fail($sformatf("STATUS 0x%03h: forms queued but busy low", status[11:0]));
    endfunction

    // Wait for STATUS.busy to fall once every result is back
    task automatic wait_idle();
      logic [31:0] status;
      int polls;
      status = '1;
      polls = 0;
      while (status[1] !== 1'b0 && polls < 32) begin
        apb_read(ADDR_STATUS, status);
        polls++;
      end
      if ((status & STATUS_MASK) !== {31'h0, config_state == CONFIG_ON})
        fail($sformatf("STATUS 0x%03h once every result is back", status[11:0]));
    endtask

    // Compare the counters with what the bench sent since the last commit
    task automatic check_counters();
      logic [31:0] value;
      longint busy_cycles_again;
      apb_expect(ADDR_FORMS_IN, segment_forms);
      apb_expect(ADDR_FORMS_OUT, segment_forms);
      apb_expect(ADDR_ERRORS, segment_errors);
      read_counter(ADDR_SQUARINGS_LO, counter_squarings);
      if (counter_squarings < segment_squarings_min || counter_squarings > segment_squarings_max)
        fail($sformatf("SQUARINGS %0d, expected %0d to %0d", counter_squarings, segment_squarings_min,
                       segment_squarings_max));
      read_counter(ADDR_BUSY_CYCLES_LO, counter_busy_cycles);
      counter_read_cycle = core_cycle;
      if (counter_busy_cycles > counter_read_cycle - commit_cycle)
        fail($sformatf("BUSY_CYCLES %0d exceeds the %0d cycles since the commit", counter_busy_cycles,
                       counter_read_cycle - commit_cycle));
      read_counter(ADDR_BUSY_CYCLES_LO, busy_cycles_again);
      if (busy_cycles_again != counter_busy_cycles)
        fail($sformatf("BUSY_CYCLES moved from %0d to %0d after STATUS.busy read low", counter_busy_cycles,
                       busy_cycles_again));
      note($sformatf("counters: %0d forms, %0d errors, %0d squarings, %0d busy cycles", segment_forms,
                     segment_errors, counter_squarings, counter_busy_cycles));
    endtask

    task automatic finish_segment();
      if (segment_forms == 0) return;
      wait_results();
      wait_idle();
      check_counters();
    endtask

    // Configuration sequence
    task automatic write_limb(input int index, input bit bound, input logic [63:0] value);
      apb_write(ADDR_LIMB_SELECT, {23'h0, bound, 3'h0, index[4:0]});
      apb_write(ADDR_LIMB_DATA_LO, value[31:0]);
      apb_write(ADDR_LIMB_DATA_HI, value[63:32]);
    endtask

    // Restart the segment counts with the forms not yet sent, which the engine
    // counts after the commit
    task automatic commit();
      segment_forms = 0;
      segment_errors = 0;
      segment_squarings_min = 0;
      segment_squarings_max = 0;
      if (driver_busy && driver_index == 0) count_waiting_form(driver_job);
      foreach (send_queue[i]) count_waiting_form(send_queue[i]);
      first_input_cycle = -1;
      apb_write(ADDR_CONTROL, 32'h1);
    endtask

    task automatic configure(input int header, input bit load_operands = 1'b1, input bit read_back = 1'b1);
      bit waiting;
      string operands;
      current_config = header;
      config_limbs = int'(vectors[header][55:48]);
      config_iterations = int'(vectors[header][31:0]);
      operands = load_operands ? "with D and L" : "keeping D and L";
      note($sformatf("configure LIMBS %0d, ITERATIONS %0d, %s", config_limbs, config_iterations, operands));
      apb_write(ADDR_LIMBS, config_limbs);
      apb_write(ADDR_ITERATIONS, config_iterations);
      if (load_operands) begin
        for (int i = 0; i < config_limbs; i++) write_limb(i, 1'b0, vectors[header + 1 + i]);
        for (int i = 0; i < config_limbs; i++) write_limb(i, 1'b1, vectors[header + 1 + config_limbs + i]);
      end
      waiting = driver_busy || send_queue.size() != 0;
      commit();
      if (read_back) begin
        apb_expect(ADDR_LIMBS, config_limbs);
        apb_expect(ADDR_ITERATIONS, config_iterations);
        if (load_operands) apb_expect(ADDR_LIMB_SELECT, {23'h0, 1'b1, 3'h0, 5'(config_limbs - 1)}, 32'h11f);
        apb_expect(ADDR_STATUS, 32'h1, waiting ? 32'h1 : STATUS_MASK);
      end
    endtask

    // Play every record of a file in order
    task automatic play_file(input string name);
      int index = load_vectors(name);
      logic [7:0] kind;
      if (index < 0) return;
      index_records(index);
      while (vectors[index][63:56] != KIND_END) begin
        kind = vectors[index][63:56];
        if (kind == KIND_CONFIG) begin
          finish_segment();
          configure(index);
          index += 1 + 2 * config_limbs;
        end else begin
          send_form(index, vectors[index][47:40]);
          if (!vectors[index][32]) begin
            last_good_header = index;
            last_good_config = current_config;
          end
          index += 1 + int'(vectors[index][55:48]) + 3 * config_limbs;
        end
      end
      finish_segment();
    endtask

    // Resets
    task automatic power_up_reset(input real length_ns);
      fork
        begin
          repeat (QUIET_EDGES) @(posedge core_clk);
          expect_quiet = 1'b1;
        end
      join_none
      #(length_ns);
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
      config_state = CONFIG_OFF;
      checks_on = 1'b1;
      note("power-up reset released");
    endtask

    task automatic assert_resets(input bit core, input bit apb);
      if (core) begin
        core_rst_n = 1'b0;
        send_queue.delete();
        expect_queue.delete();
        segment_forms = 0;
        segment_errors = 0;
        segment_squarings_min = 0;
        segment_squarings_max = 0;
        commit_cycle = core_cycle;
        fork
          begin
            repeat (QUIET_EDGES) @(posedge core_clk);
            expect_quiet = 1'b1;
            config_state = CONFIG_OFF;
          end
        join_none
      end
      if (apb) apb_rst_n = 1'b0;
    endtask

    task automatic release_resets();
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
    endtask

    task automatic wait_core_cycles(input int count);
      repeat (count) @(negedge core_clk);
    endtask

    // Wait for a result limb to be offered, with a bound
    task automatic wait_output_valid(input longint limit);
      longint start = core_cycle;
      while (form_out_valid !== 1'b1) begin
        @(negedge core_clk);
        if (core_cycle - start > limit) begin
          fail($sformatf("no result offered within %0d cycles", limit));
          return;
        end
      end
    endtask

    // Runs
    task automatic run_single();
      power_up_reset(POWER_UP_RESET_NS);
      play_file("single.mem");
    endtask

    task automatic run_workload();
      longint window;
      longint squarings;
      longint figure;
      power_up_reset(POWER_UP_RESET_NS);
      play_file("workload.mem");
      squarings = segment_squarings_max;
      if (squarings != 64 || segment_errors != 0 || segment_forms != 4)
        fail($sformatf("workload.mem gives %0d forms, %0d squarings and %0d errors, expected 4, 64, 0",
                       segment_forms, squarings, segment_errors));
      if (counter_squarings != 64) fail($sformatf("SQUARINGS %0d after the workload, expected 64", counter_squarings));
      if (first_input_cycle < 0 || last_output_cycle <= first_input_cycle || squarings == 0) begin
        fail("workload window not measured");
        return;
      end
      window = last_output_cycle - first_input_cycle;
      figure = (window + squarings - 1) / squarings;
      note($sformatf("workload: %0d cycles from the first input limb to the last result limb", window));
      if (counter_busy_cycles < window / 2)
        fail($sformatf("BUSY_CYCLES %0d against a window of %0d cycles", counter_busy_cycles, window));
      $display("FIGURE cycles_per_squaring %0d", figure);
    endtask

    task automatic run_backpressure();
      int base;
      int header;
      power_up_reset(POWER_UP_RESET_NS);
      ready_mode = READY_RANDOM;
      input_gap_percent = 30;
      play_file("backpressure.mem");

      // Fill the input queue with full-size forms
      base = load_vectors("single.mem");
      if (base < 0) return;
      index_records(base);
      configure(first_record(base, KIND_CONFIG));
      header = first_record(base, KIND_FORM);
      saw_input_full = 1'b0;
      for (int i = 0; i < 5; i++) send_form(header, fresh_tag());
      wait_results(1'b1);
      if (!saw_input_full) fail("STATUS never showed input_full while five forms were sent");
      finish_segment();
    endtask

    task automatic run_small();
      power_up_reset(POWER_UP_RESET_NS);
      play_file("small.mem");
    endtask

    task automatic run_reduction();
      power_up_reset(POWER_UP_RESET_NS);
      play_file("reduction.mem");
    endtask

    task automatic run_review();
      power_up_reset(POWER_UP_RESET_NS);
      play_file("review.mem");

      // Play the bench's own cases, which are kept apart from the reference vectors
      vector_dir = BENCH_CASE_DIR;
      play_file("close_operands.mem");
    endtask

    task automatic run_malformed();
      power_up_reset(POWER_UP_RESET_NS);
      play_file("malformed.mem");
      if (last_good_header < 0) begin
        fail("malformed.mem holds no valid form to send after the malformed ones");
        return;
      end
      note("valid form after the malformed ones");
      if (last_good_config != current_config) configure(last_good_config);
      send_form(last_good_header, fresh_tag());
      finish_segment();

      // Repeated squarings whose first square leaves the field envelope
      play_file("envelope.mem");
    endtask

    task automatic run_apb();
      int base;
      int header;
      int form;
      logic [31:0] data;
      bit error;
      bit completed;
      longint previous;
      longint value;
      longint previous_cycle;
      longint started;
      logic [31:0] patterns [4] = '{32'hffff_ffff, 32'ha5a5_5a5a, 32'h0123_4567, 32'h0};
      logic [11:0] read_only [9] = '{ADDR_ID, ADDR_STATUS, ADDR_SQUARINGS_LO, ADDR_SQUARINGS_HI,
                                     ADDR_BUSY_CYCLES_LO, ADDR_BUSY_CYCLES_HI, ADDR_FORMS_IN,
                                     ADDR_FORMS_OUT, ADDR_ERRORS};
      logic [11:0] refused [12] = '{12'h040, 12'h044, 12'h100, 12'h7fc, 12'hffc, 12'h001, 12'h002,
                                    12'h003, 12'h00a, 12'h03d, 12'h03e, 12'h03f};
      power_up_reset(POWER_UP_RESET_NS);

      note("reset values");
      apb_expect(ADDR_ID, ID_VALUE);
      apb_expect(ADDR_SCRATCH, 32'h0);
      apb_expect(ADDR_LIMBS, RESET_LIMBS);
      apb_expect(ADDR_ITERATIONS, 32'h1);
      apb_expect(ADDR_STATUS, 32'h0, STATUS_MASK);
      apb_expect(ADDR_LIMB_SELECT, 32'h0, 32'h11f);
      apb_expect(ADDR_LIMB_DATA_LO, 32'h0);
      apb_expect(ADDR_SQUARINGS_LO, 32'h0);
      apb_expect(ADDR_SQUARINGS_HI, 32'h0);
      apb_expect(ADDR_BUSY_CYCLES_LO, STARTUP_BUSY_CYCLES);
      apb_expect(ADDR_BUSY_CYCLES_HI, 32'h0);
      apb_expect(ADDR_FORMS_IN, 32'h0);
      apb_expect(ADDR_FORMS_OUT, 32'h0);
      apb_expect(ADDR_ERRORS, 32'h0);

      note("read-write registers");
      foreach (patterns[i]) begin
        data = patterns[i];
        apb_write(ADDR_SCRATCH, data);
        apb_expect(ADDR_SCRATCH, data);
        apb_write(ADDR_LIMB_DATA_LO, ~data);
        apb_expect(ADDR_LIMB_DATA_LO, ~data);
      end
      apb_write(ADDR_LIMB_SELECT, 32'h10a);
      apb_expect(ADDR_LIMB_SELECT, 32'h10a, 32'h11f);
      apb_write(ADDR_LIMB_SELECT, 32'h011);
      apb_expect(ADDR_LIMB_SELECT, 32'h011, 32'h11f);

      note("read-only and write-only registers");
      apb_write(ADDR_SCRATCH, 32'h5a5a_0f0f);
      foreach (read_only[i]) begin
        apb_write(read_only[i], 32'hffff_ffff, 1'b1);
        apb_expect(ADDR_SCRATCH, 32'h5a5a_0f0f);
      end
      apb_expect(ADDR_ID, ID_VALUE);
      apb_expect(ADDR_FORMS_IN, 32'h0);
      apb_expect(ADDR_SQUARINGS_HI, 32'h0);
      apb_expect(ADDR_STATUS, 32'h0, STATUS_MASK);
      apb_expect_refused_read(ADDR_CONTROL);
      apb_expect_refused_read(ADDR_LIMB_DATA_HI);
      apb_expect(ADDR_STATUS, 32'h0, STATUS_MASK);
      apb_expect(ADDR_SCRATCH, 32'h5a5a_0f0f);

      note("unmapped and misaligned addresses");
      foreach (refused[i]) begin
        apb_expect_refused_read(refused[i]);
        apb_write(refused[i], 32'h0000_0003, 1'b1);
      end
      apb_expect(ADDR_SCRATCH, 32'h5a5a_0f0f);
      apb_expect(ADDR_LIMBS, RESET_LIMBS);
      apb_expect(ADDR_STATUS, 32'h0, STATUS_MASK);

      note("range errors");
      apb_write(ADDR_LIMBS, 32'd0, 1'b1);
      apb_write(ADDR_LIMBS, 32'd18, 1'b1);
      apb_write(ADDR_LIMBS, 32'd31, 1'b1);
      apb_expect(ADDR_LIMBS, RESET_LIMBS);
      apb_write(ADDR_ITERATIONS, 32'd0, 1'b1);
      apb_expect(ADDR_ITERATIONS, 32'd1);
      apb_write(ADDR_LIMB_SELECT, 32'h011);
      apb_write(ADDR_LIMB_DATA_HI, 32'h0, 1'b1);
      apb_write(ADDR_LIMB_SELECT, 32'h111);
      apb_write(ADDR_LIMB_DATA_HI, 32'h0, 1'b1);
      apb_write(ADDR_LIMBS, 32'd1);
      apb_expect(ADDR_LIMBS, 32'd1);
      apb_write(ADDR_ITERATIONS, 32'd65535);
      apb_expect(ADDR_ITERATIONS, 32'd65535);
      apb_write(ADDR_LIMB_SELECT, 32'h010);
      apb_write(ADDR_LIMB_DATA_HI, 32'h0);

      // Configure for real, which also undoes the writes above
      base = load_vectors("single.mem");
      if (base < 0) return;
      index_records(base);
      header = first_record(base, KIND_CONFIG);
      form = first_record(base, KIND_FORM);
      configure(header);
      apb_expect(ADDR_SQUARINGS_LO, 32'h0);
      apb_expect(ADDR_FORMS_IN, 32'h0);

      note("counters while they move");
      send_form(form, fresh_tag());
      previous = 0;
      previous_cycle = core_cycle;
      while ((results_done == 0 || expect_queue.size() != 0 || monitor_busy || driver_busy) &&
             core_cycle - commit_cycle <= 2 * SQUARING_CYCLE_LIMIT) begin
        read_counter(ADDR_BUSY_CYCLES_LO, value);
        if (value < previous)
          fail($sformatf("BUSY_CYCLES went back from %0d to %0d", previous, value));
        if (value - previous > core_cycle - previous_cycle + 2 * access_core_cycles())
          fail($sformatf("BUSY_CYCLES rose by %0d in %0d cycles", value - previous, core_cycle - previous_cycle));
        previous = value;
        previous_cycle = core_cycle;
        read_counter(ADDR_SQUARINGS_LO, value);
        if (value > 1) fail($sformatf("SQUARINGS %0d with one form sent", value));
      end
      if (results_done == 0) fail("the form did not come back");
      if (previous == 0) fail("BUSY_CYCLES did not move while a form was squared");
      finish_segment();

      note("a write of 0 to CONTROL has no effect");
      apb_write(ADDR_CONTROL, 32'h0);
      apb_expect(ADDR_STATUS, 32'h1, STATUS_MASK);
      apb_expect(ADDR_FORMS_IN, segment_forms);

      note("configuration refused while a form is in flight");
      ready_mode = READY_STALL;
      send_form(form, fresh_tag());
      data = '0;
      for (int poll = 0; poll < 64 && data[1] !== 1'b1; poll++) apb_read(ADDR_STATUS, data);
      if (data[1] !== 1'b1) fail("STATUS.busy never rose with a form in flight");
      apb_write(ADDR_LIMBS, 32'd5, 1'b1);
      apb_write(ADDR_ITERATIONS, 32'd3, 1'b1);
      apb_write(ADDR_LIMB_SELECT, 32'h000);
      apb_write(ADDR_LIMB_DATA_LO, 32'hdead_beef);
      apb_write(ADDR_LIMB_DATA_HI, 32'hdead_beef, 1'b1);
      apb_write(ADDR_LIMB_SELECT, 32'h100);
      apb_write(ADDR_LIMB_DATA_HI, 32'h0000_0001, 1'b1);
      apb_write(ADDR_CONTROL, 32'h1, 1'b1);
      apb_expect(ADDR_LIMBS, config_limbs);
      apb_expect(ADDR_ITERATIONS, config_iterations);
      apb_expect(ADDR_STATUS, 32'h3, 32'h3);
      apb_expect(ADDR_FORMS_IN, 32'd2);
      ready_mode = READY_ALWAYS;
      finish_segment();

      note("commit clears the counters");
      commit();
      apb_expect(ADDR_FORMS_IN, 32'h0);
      apb_expect(ADDR_FORMS_OUT, 32'h0);
      apb_expect(ADDR_ERRORS, 32'h0);
      read_counter(ADDR_SQUARINGS_LO, value);
      if (value != 0) fail($sformatf("SQUARINGS %0d after a commit", value));
      read_counter(ADDR_BUSY_CYCLES_LO, previous);
      if (previous >= counter_busy_cycles)
        fail($sformatf("BUSY_CYCLES %0d after a commit, %0d before it", previous, counter_busy_cycles));
      read_counter(ADDR_BUSY_CYCLES_LO, value);
      if (value != previous) fail($sformatf("BUSY_CYCLES moved from %0d to %0d while idle", previous, value));

      note("a commit after a refused write completes without pslverr");
      apb_write(ADDR_LIMBS, 32'd0, 1'b1);
      commit();
      apb_expect(ADDR_STATUS, 32'h1, STATUS_MASK);
      apb_expect(ADDR_FORMS_OUT, 32'h0);
      send_form(form, fresh_tag());
      data = '0;
      for (int poll = 0; poll < 64 && data[1] !== 1'b1; poll++) apb_read(ADDR_STATUS, data);
      if (data[1] !== 1'b1) fail("STATUS.busy never rose with a form in flight");
      apb_write(ADDR_LIMB_DATA_HI, 32'h0, 1'b1);
      wait_results();
      wait_core_cycles(200);
      commit();
      apb_expect(ADDR_STATUS, 32'h1, STATUS_MASK);
      apb_expect(ADDR_FORMS_OUT, 32'h0);

      note("a configuration write clears configured");
      apb_write(ADDR_ITERATIONS, config_iterations);
      apb_expect(ADDR_STATUS, 32'h0, STATUS_MASK);
      started = forms_started;
      send_form(form, fresh_tag());
      wait_core_cycles(200);
      if (forms_started != started || driver_index != 0)
        fail("a form was taken while the configuration was not committed");
      commit();
      send_form(form, fresh_tag());
      finish_segment();

      note("configuration write against the first limb of a form");
      base = load_vectors("small.mem");
      if (base < 0) return;
      index_records(base);
      header = first_record(base, KIND_CONFIG);
      form = first_record(base, KIND_FORM);
      configure(header);
      @(negedge apb_clk);
      started = core_cycle;
      apb_write(ADDR_ITERATIONS, config_iterations, 1'b0, 1'b1);
      previous = core_cycle - started + 2;
      commit();
      for (int offset = 0; offset < int'(previous); offset++)
        race_config_write(ADDR_ITERATIONS, config_iterations, offset, form);
      note($sformatf("%0d of %0d racing writes accepted", race_accepted, int'(previous)));
      race_commits_and_limb_writes(header, form);
      finish_segment();
      count_at_port(form);
    endtask

    // Race a configuration write against the first limb of a form. An accepted
    // write must see no limb taken during it, and it clears configured.
    task automatic race_config_write(input logic [11:0] address, input logic [31:0] value, input int offset,
                                     input int form);
      logic [31:0] data;
      bit error;
      bit completed;
      longint started;
      @(negedge apb_clk);
      started = forms_started;
      fork
        apb_access(1'b1, address, value, 1'b1, data, error, completed);
        begin
          repeat (offset) @(negedge core_clk);
          send_form(form, fresh_tag());
        end
      join
      if (!completed) begin
        fail($sformatf("%s write with a form starting in core cycle %0d did not complete", register_name(address),
                       offset));
      end else if (!error) begin
        if (forms_started != started || (driver_busy && driver_index != 0))
          fail($sformatf("%s write accepted while a form started in core cycle %0d of it", register_name(address),
                         offset));
        race_accepted++;
        commit();
      end
      wait_results();
      wait_idle();
    endtask

    // Race a commit against the first limb of a form. The form counts after an
    // accepted commit, or on top of the earlier forms after a refused one.
    task automatic race_commit(input int offset, input int form);
      logic [31:0] data;
      logic [31:0] forms_before;
      bit error;
      bit completed;
      apb_read(ADDR_FORMS_IN, forms_before);
      @(negedge apb_clk);
      fork
        apb_access(1'b1, ADDR_CONTROL, 32'h1, 1'b1, data, error, completed);
        begin
          repeat (offset) @(negedge core_clk);
          send_form(form, fresh_tag());
        end
      join
      if (!completed) fail($sformatf("commit with a form starting in core cycle %0d did not complete", offset));
      if (!error) race_accepted++;
      wait_results();
      wait_idle();
      apb_expect(ADDR_FORMS_IN, error ? forms_before + 32'd1 : 32'd1);
    endtask

    task automatic run_core_reset();
      int base;
      int header;
      int form;
      logic [31:0] data;
      bit error;
      bit completed;
      power_up_reset(POWER_UP_RESET_NS);
      base = load_vectors("single.mem");
      if (base < 0) return;
      index_records(base);
      header = first_record(base, KIND_CONFIG);
      form = first_record(base, KIND_FORM);
      configure(header);

      // Build the traffic: one result partly out, one form squared, one partly in
      ready_mode = READY_STALL;
      send_form(form, fresh_tag());
      send_form(form, fresh_tag());
      send_form(form, fresh_tag(), 20);
      wait_output_valid(2 * SQUARING_CYCLE_LIMIT);
      wait_core_cycles(500);
      output_limb_budget = 10;
      ready_mode = READY_ALWAYS;
      for (int cycle = 0; cycle < 1000 && output_limb_budget != 0; cycle++) @(negedge core_clk);
      ready_mode = READY_STALL;
      if (output_limb_budget != 0 || !monitor_busy || monitor_index != 10)
        fail("the first result was not partly received before the reset");
      if (!driver_busy || driver_index != 20)
        fail("the third form was not partly sent before the reset");
      output_limb_budget = -1;

      // Reset the core alone, with refused accesses inside the reset
      @(negedge apb_clk);
      #1;
      note("core reset");
      assert_resets(1'b1, 1'b0);
      fork
        begin
          #(RESET_NS);
          release_resets();
        end
      join_none
      #25;
      apb_expect_refused_read(ADDR_STATUS);
      if (core_rst_n === 1'b0) apb_write(ADDR_ITERATIONS, 32'd7, 1'b1);
      if (core_rst_n !== 1'b0) note("an access during the reset outlasted it");
      wait (core_rst_n === 1'b1);
      note("core reset released");
      ready_mode = READY_ALWAYS;

      // First access right after the reset
      apb_expect(ADDR_ITERATIONS, 32'd1, '1, 1'b1);
      apb_expect(ADDR_LIMBS, RESET_LIMBS);
      apb_expect(ADDR_STATUS, 32'h0, STATUS_MASK);
      apb_expect(ADDR_SQUARINGS_LO, 32'h0);
      apb_expect(ADDR_BUSY_CYCLES_LO, STARTUP_BUSY_CYCLES);
      apb_expect(ADDR_FORMS_IN, 32'h0);

      // Input stays closed until the commit, then D and L are still there
      send_form(form, fresh_tag());
      wait_core_cycles(300);
      if (driver_index != 0 || !driver_busy || expect_queue.size() != 0)
        fail("a form was taken after the core reset before the commit");
      configure(header, 1'b0);
      finish_segment();

      // Reset again in mid-squaring, with nothing else on the bus
      send_form(form, fresh_tag());
      for (int cycle = 0; cycle < 2000 && (driver_busy || send_queue.size() != 0); cycle++)
        @(negedge core_clk);
      wait_core_cycles(300);
      apb_write(ADDR_SCRATCH, 32'h600d_f00d);
      apb_write(ADDR_LIMB_SELECT, 32'h10a);
      apb_write(ADDR_LIMB_DATA_LO, 32'h1357_2468);
      @(negedge apb_clk);
      #1;
      note("core reset in mid-squaring, with an APB register read during it");
      assert_resets(1'b1, 1'b0);
      fork
        begin
          #(RESET_NS);
          release_resets();
        end
      join_none
      #15;
      apb_expect(ADDR_SCRATCH, 32'h600d_f00d);
      if (core_rst_n !== 1'b0) fail("the SCRATCH read outlasted the core reset");
      wait (core_rst_n === 1'b1);
      apb_expect(ADDR_ITERATIONS, 32'd1, '1, 1'b1);
      apb_expect(ADDR_LIMB_DATA_LO, 32'h1357_2468);
      apb_expect(ADDR_LIMB_SELECT, 32'h10a, 32'h11f);
      apb_expect(ADDR_STATUS, 32'h0, STATUS_MASK);
      configure(header, 1'b0);
      send_form(form, fresh_tag());
      finish_segment();

      // Configuration writes set up near the end of a core reset
      note("a LIMBS write and a commit set up 20 to 80 ns before the end of a core reset, in 2 ns steps");
      for (int step = 0; step <= 30; step++) begin
        write_at_reset_end(1'b0, 20.0 + 2.0 * step, header);
        write_at_reset_end(1'b1, 20.0 + 2.0 * step, header);
      end
    endtask

    task automatic run_apb_reset();
      int base;
      int header;
      int form;
      logic [31:0] data;
      bit error;
      bit completed;
      power_up_reset(POWER_UP_RESET_NS);
      base = load_vectors("single.mem");
      if (base < 0) return;
      index_records(base);
      header = first_record(base, KIND_CONFIG);
      form = first_record(base, KIND_FORM);
      configure(header);
      apb_write(ADDR_SCRATCH, 32'h1357_9bdf);
      apb_write(ADDR_LIMB_SELECT, 32'h10a);
      apb_write(ADDR_LIMB_DATA_LO, 32'h2468_ace0);

      ready_mode = READY_RANDOM;
      input_gap_percent = 20;
      for (int i = 0; i < 3; i++) send_form(form, fresh_tag());
      for (int cycle = 0; cycle < 20_000 && forms_started < 2; cycle++) @(negedge core_clk);
      if (forms_started < 2) fail("traffic did not start before the APB reset");

      // Reset the APB side inside the access phase of a core register read
      note("APB reset in mid-access");
      fork
        apb_transfer(1'b0, ADDR_STATUS, 32'h0, 1'b0, data, error, completed);
        begin
          for (int cycle = 0; cycle < 4 && apb_penable !== 1'b1; cycle++) begin
            @(negedge apb_clk);
            #0.5;
          end
          assert_resets(1'b0, 1'b1);
        end
      join
      if (completed) fail("the APB reset missed the access phase");
      #(RESET_NS);
      release_resets();
      note("APB reset released");

      // First access right after the reset, then the APB reset values
      apb_expect(ADDR_LIMBS, config_limbs, '1, 1'b1);
      apb_expect(ADDR_ID, ID_VALUE);
      apb_expect(ADDR_SCRATCH, 32'h0);
      apb_expect(ADDR_LIMB_SELECT, 32'h0, 32'h11f);
      apb_expect(ADDR_LIMB_DATA_LO, 32'h0);
      apb_expect(ADDR_SQUARINGS_HI, 32'h0);
      apb_expect(ADDR_BUSY_CYCLES_HI, 32'h0);
      apb_expect(ADDR_ITERATIONS, config_iterations);
      apb_expect(ADDR_STATUS, 32'h1, 32'h1);
      finish_segment();

      // Reset the APB side while a core read waits for its answer
      note("APB reset in each access cycle of a FORMS_OUT read, then an access of its own");
      apb_read(ADDR_FORMS_OUT, data);
      for (int offset = 0; offset < 10; offset++) begin
        reset_cuts_access(offset, 1'b0, data);
        reset_cuts_access(offset, 1'b1, data);
      end
    endtask

    // An APB reset in a given cycle of the access phase of a FORMS_OUT read, with the master idle
    // at the first apb_clk edge of the reset and a second access set up at the second. The cut read
    // gets no answer, and the second access gets its own once the reset ends.
    task automatic reset_cuts_access(input int offset, input bit write, input logic [31:0] forms_out);
      logic [11:0] address = write ? ADDR_FORMS_IN : ADDR_ID;
      string name = write ? "FORMS_IN write" : "ID read";
      realtime released;
      bit answered = 1'b0;
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = ADDR_FORMS_OUT;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      for (int cycle = 0; cycle < offset; cycle++) begin
        if (apb_pready === 1'b1) answered = 1'b1;
        @(negedge apb_clk);
      end
      if (answered || apb_pready === 1'b1) begin
        note($sformatf("FORMS_OUT read answered before an APB reset in its access cycle %0d", offset));
        @(posedge apb_clk);
        @(negedge apb_clk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end

      // Reset between two edges; the master's own reset idles the bus
      #1;
      assert_resets(1'b0, 1'b1);
      released = $realtime + RESET_NS;
      fork
        begin
          #(RESET_NS);
          release_resets();
        end
      join_none
      @(posedge apb_clk);
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = 32'h0000_0003;
      @(posedge apb_clk);
      @(negedge apb_clk);
      apb_penable = 1'b1;
      for (int cycle = 0; cycle < 2 * APB_WAIT_LIMIT && apb_pready !== 1'b1; cycle++) @(negedge apb_clk);
      if (apb_pready !== 1'b1) begin
        fail($sformatf("%s after an APB reset in FORMS_OUT read cycle %0d: no apb_pready", name, offset));
      end else if ($realtime < released) begin
        fail($sformatf("%s after an APB reset in FORMS_OUT read cycle %0d: answered during the reset",
                       name, offset));
      end else if (!write && (apb_pslverr !== 1'b0 || apb_prdata !== ID_VALUE)) begin
        fail($sformatf("ID read after an APB reset in FORMS_OUT read cycle %0d: 0x%08h, pslverr %b",
                       offset, apb_prdata, apb_pslverr));
      end else if (write && apb_pslverr !== 1'b1) begin
        fail($sformatf("FORMS_IN write after an APB reset in FORMS_OUT read cycle %0d: pslverr %b", offset,
                       apb_pslverr));
      end
      @(posedge apb_clk);
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_expect(ADDR_FORMS_OUT, forms_out);
    endtask

    // One access to a core register with a reset in a given core cycle of it
    task automatic reset_in_access(input bit core, input bit apb, input int offset, input int small_config,
                                   input int small_form);
      logic [31:0] data;
      bit error;
      bit completed;
      @(negedge apb_clk);
      fork
        apb_transfer(1'b0, ADDR_LIMBS, 32'h0, 1'b1, data, error, completed);
        begin
          repeat (offset) @(posedge core_clk);
          #(period_ns / 4.0);
          assert_resets(core, apb);
          #(RESET_NS);
          release_resets();
        end
      join

      // Judge the interrupted access
      if (completed && !error && data != config_limbs && !(core && data == RESET_LIMBS))
        fail($sformatf("reset in cycle %0d of a LIMBS read: read 0x%08h", offset, data));
      if (!completed && !apb)
        fail($sformatf("core reset in cycle %0d of a LIMBS read: the access did not complete", offset));

      // First access after the reset, then a squaring
      apb_expect(ADDR_LIMBS, core ? RESET_LIMBS : config_limbs, '1, 1'b1);
      if (core) configure(small_config, 1'b1, 1'b0);
      else apb_expect(ADDR_STATUS, 32'h1, 32'h1);
      send_form(small_form, fresh_tag());
      wait_results();
    endtask

    task automatic run_both_resets();
      int base;
      int header;
      int form;
      int length;
      longint start;
      logic [31:0] data;
      power_up_reset(RESET_NS);
      apb_expect(ADDR_LIMBS, RESET_LIMBS, '1, 1'b1);
      play_file("single.mem");

      // Sweep each reset over every core cycle of a LIMBS read
      base = load_vectors("small.mem");
      if (base < 0) return;
      index_records(base);
      header = first_record(base, KIND_CONFIG);
      form = first_record(base, KIND_FORM);
      configure(header);
      @(negedge apb_clk);
      start = core_cycle;
      apb_read(ADDR_LIMBS, data, 1'b0, 1'b1);
      length = int'(core_cycle - start) + 2;
      note($sformatf("a LIMBS read spans %0d core cycles", length - 2));
      for (int variant = 0; variant < 3; variant++) begin
        string which;
        which = variant == 0 ? "core" : variant == 1 ? "APB" : "core and APB";
        note($sformatf("%s reset in each core cycle of a LIMBS read", which));
        for (int offset = 0; offset < length; offset++)
          reset_in_access(variant != 1, variant != 0, offset, header, form);
      end
      reset_write_sweep(header, form);
      finish_segment();
    endtask

    // Forms taken whole, and limbs taken of the form after them
    function automatic longint whole_forms();
      return forms_started - longint'(driver_busy && driver_index > 0);
    endfunction

    function automatic int partial_limbs();
      return driver_busy ? driver_index : 0;
    endfunction

    // Compare the input with the room the engine has while no result leaves.
    // Once settled the room must be exactly full.
    function automatic void check_room(input bit settled);
      longint whole = whole_forms();
      int partial = partial_limbs();
      note($sformatf("%0d forms and %0d limbs of the next taken", whole, partial));
      if (whole > HELD_FORMS || (whole == HELD_FORMS && partial > BUFFER_LIMBS))
        fail($sformatf("%0d forms and %0d limbs of the next taken with no result out, room for %0d and %0d",
                       whole, partial, HELD_FORMS, BUFFER_LIMBS));
      else if (settled && (whole != HELD_FORMS || partial != BUFFER_LIMBS))
        fail($sformatf("input stopped at %0d forms and %0d limbs of the next, room for %0d and %0d",
                       whole, partial, HELD_FORMS, BUFFER_LIMBS));
    endfunction

    task automatic run_stalls();
      int base;
      int header;
      int form;
      logic [31:0] status;
      longint start;
      power_up_reset(POWER_UP_RESET_NS);
      base = load_vectors("single.mem");
      if (base < 0) return;
      index_records(base);
      header = first_record(base, KIND_CONFIG);
      form = first_record(base, KIND_FORM);
      configure(header);

      // Stall the output until both queues are full
      ready_mode = READY_STALL;
      for (int i = 0; i < 6; i++) send_form(form, fresh_tag());
      start = core_cycle;
      status = '0;
      while ((status & STATUS_MASK) !== 32'h22f && core_cycle - start <= 6 * SQUARING_CYCLE_LIMIT) begin
        apb_read(ADDR_STATUS, status);
        check_status_fields(status);
      end
      note($sformatf("both queues full, STATUS 0x%03h", status[11:0]));
      if ((status & STATUS_MASK) !== 32'h22f) fail($sformatf("STATUS 0x%03h with both queues full", status[11:0]));

      // Hold the input to the engine's room while no result leaves
      // STATUS can show both queues full while the engine still copies the head of the input
      // queue into its banks, and the form behind it then goes on, so the room is checked
      // instead of the limbs taken after the read.
      check_room(1'b0);
      wait_core_cycles(1000);
      check_room(1'b1);
      apb_expect(ADDR_STATUS, 32'h22f, STATUS_MASK);

      // Count forms as they enter the banks and results as they leave the port
      apb_expect(ADDR_FORMS_IN, 32'd3);
      apb_expect(ADDR_FORMS_OUT, 32'd0);
      apb_expect(ADDR_ERRORS, 32'd0);

      // Drain through random stalls, then again with input gaps
      ready_mode = READY_RANDOM;
      wait_results(1'b1);
      finish_segment();
      input_gap_percent = 40;
      for (int i = 0; i < 4; i++) send_form(form, fresh_tag());
      finish_segment();
      if (!saw_output_full) fail("STATUS never showed output_full");
      share_queue(form);
    endtask

    // Race commits and limb writes against the first limb of a form, in every core cycle of the access
    task automatic race_commits_and_limb_writes(input int header, input int form);
      int length;
      longint start;
      logic [63:0] limb;
      @(negedge apb_clk);
      start = core_cycle;
      apb_write(ADDR_CONTROL, 32'h1, 1'b0, 1'b1);
      length = int'(core_cycle - start) + 2;
      note($sformatf("commit against the first limb of a form, a commit spans %0d core cycles", length - 2));
      race_accepted = 0;
      for (int offset = 0; offset < length; offset++) race_commit(offset, form);
      note($sformatf("%0d of %0d racing commits accepted", race_accepted, length));

      // Write limb 0 of D again with its own value, so that either outcome keeps D
      note("limb write against the first limb of a form");
      limb = vectors[header + 1];
      apb_write(ADDR_LIMB_SELECT, 32'h0);
      apb_write(ADDR_LIMB_DATA_LO, limb[31:0]);
      race_accepted = 0;
      for (int offset = 0; offset < length; offset++)
        race_config_write(ADDR_LIMB_DATA_HI, limb[63:32], offset, form);
      note($sformatf("%0d of %0d racing limb writes accepted", race_accepted, length));
      commit();
      send_form(form, fresh_tag());
    endtask

    // One ITERATIONS write with a reset in a given core cycle of it. The write
    // takes effect whole or not at all, and a core reset returns the reset values.
    task automatic reset_in_write(input bit core, input bit apb, input int offset, input int header);
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] status;
      bit error;
      bit completed;
      value = config_iterations + 1;
      @(negedge apb_clk);
      config_state = CONFIG_UNKNOWN;
      fork
        apb_transfer(1'b1, ADDR_ITERATIONS, value, 1'b1, data, error, completed);
        begin
          repeat (offset) @(posedge core_clk);
          #(period_ns / 4.0);
          assert_resets(core, apb);
          #(RESET_NS);
          release_resets();
        end
      join
      if (!completed && !apb)
        fail($sformatf("core reset in cycle %0d of an ITERATIONS write: the access did not complete", offset));

      // First access after the reset, then the outcome
      apb_read(ADDR_ITERATIONS, data, 1'b0, 1'b1);
      apb_read(ADDR_STATUS, status);
      if (core) begin
        if (data != 32'd1 || status[0] !== 1'b0)
          fail($sformatf("core reset in cycle %0d of an ITERATIONS write: ITERATIONS %0d, configured %b",
                         offset, data, status[0]));
      end else if (!((data == value && status[0] === 1'b0) ||
                     (data == config_iterations && status[0] === 1'b1))) begin
        fail($sformatf("APB reset in cycle %0d of an ITERATIONS write of %0d: ITERATIONS %0d, configured %b",
                       offset, value, data, status[0]));
      end
      if (status[0] === 1'b1) config_state = CONFIG_ON;
      else configure(header, 1'b0, 1'b0);
    endtask

    // A LIMBS write of 5 or a commit set up during a core reset, which ends a given time after
    // the setup phase. The access gets pslverr and has no effect, or completes and takes effect.
    task automatic write_at_reset_end(input bit is_commit, input real lead_ns, input int header);
      logic [11:0] address = is_commit ? ADDR_CONTROL : ADDR_LIMBS;
      logic [31:0] value = is_commit ? 32'h1 : 32'd5;
      logic [31:0] data;
      logic [31:0] status;
      bit error;
      bit completed;
      @(negedge apb_clk);
      assert_resets(1'b1, 1'b0);
      #(RESET_NS - lead_ns + 20.0);
      fork
        apb_access(1'b1, address, value, 1'b1, data, error, completed);
        begin
          #(lead_ns);
          release_resets();
        end
      join
      if (!completed) begin
        fail($sformatf("%s set up %0.1f ns before the end of a core reset did not complete",
                       register_name(address), lead_ns));
        return;
      end
      apb_read(ADDR_LIMBS, data, 1'b0, 1'b1);
      apb_read(ADDR_STATUS, status);
      wait_core_cycles(4);
      if (!is_commit && data != (error ? RESET_LIMBS : 32'd5))
        fail($sformatf("LIMBS write of 5 set up %0.1f ns before the end of a core reset: pslverr %b, LIMBS %0d",
                       lead_ns, error, data));
      if (is_commit && (status[0] !== !error || form_in_ready !== !error))
        fail($sformatf("commit set up %0.1f ns before the end of a core reset: pslverr %b, configured %b, form_in_ready %b",
                       lead_ns, error, status[0], form_in_ready));
      configure(header, 1'b0, 1'b0);
    endtask

    // Both resets apart by a third of their length, in either order, across an ITERATIONS write
    task automatic staggered_resets(input bit core_first, input int header);
      logic [31:0] data;
      logic [31:0] status;
      bit error;
      bit completed;
      @(negedge apb_clk);
      config_state = CONFIG_UNKNOWN;
      fork
        apb_transfer(1'b1, ADDR_ITERATIONS, config_iterations + 1, 1'b1, data, error, completed);
        begin
          wait_core_cycles(20);
          assert_resets(core_first, !core_first);
          #(RESET_NS / 3.0);
          assert_resets(!core_first, core_first);
          #(RESET_NS);
          if (core_first) core_rst_n = 1'b1;
          else apb_rst_n = 1'b1;
          #(RESET_NS / 3.0);
          release_resets();
        end
      join
      apb_read(ADDR_ITERATIONS, data, 1'b0, 1'b1);
      apb_read(ADDR_STATUS, status);
      if (data != 32'd1 || status[0] !== 1'b0)
        fail($sformatf("%s reset first: ITERATIONS %0d, configured %b", core_first ? "core" : "APB", data,
                       status[0]));
      configure(header, 1'b0, 1'b0);
    endtask

    // Sweep each reset over every core cycle of an ITERATIONS write, then stagger both
    task automatic reset_write_sweep(input int header, input int form);
      int length;
      longint start;
      @(negedge apb_clk);
      start = core_cycle;
      apb_write(ADDR_ITERATIONS, config_iterations, 1'b0, 1'b1);
      length = int'(core_cycle - start) + 2;
      note($sformatf("an ITERATIONS write spans %0d core cycles", length - 2));
      configure(header, 1'b0, 1'b0);
      for (int variant = 0; variant < 3; variant++) begin
        string which;
        which = variant == 0 ? "core" : variant == 1 ? "APB" : "core and APB";
        note($sformatf("%s reset in each core cycle of an ITERATIONS write", which));
        for (int offset = 0; offset < length; offset++)
          reset_in_write(variant != 1, variant != 0, offset, header);
      end
      note("core reset first, then APB reset first, across an ITERATIONS write");
      staggered_resets(1'b1, header);
      staggered_resets(1'b0, header);
      send_form(form, fresh_tag());
    endtask

    // Let queued results leave while a form enters the input queue, both at full rate
    task automatic share_queue(input int form);
      logic [31:0] queue_status;
      longint wait_start;

      // Queue two results and hold a third in the banks
      ready_mode = READY_STALL;
      input_gap_percent = 0;
      for (int i = 0; i < 3; i++) send_form(form, fresh_tag());

      // Poll with a break instead of a while condition. Verilator 5.046 read queue_status as zero
      // after a while loop of STATUS reads in this task, which run_stalls calls.
      wait_start = core_cycle;
      forever begin
        apb_read(ADDR_STATUS, queue_status);
        check_status_fields(queue_status);
        if ((queue_status & STATUS_MASK) === 32'h20b || core_cycle - wait_start > 4 * SQUARING_CYCLE_LIMIT)
          break;
      end
      note($sformatf("output queue full, input queue empty, STATUS 0x%03h", queue_status[11:0]));
      if ((queue_status & STATUS_MASK) !== 32'h20b)
        fail($sformatf("STATUS 0x%03h, expected 0x20b", queue_status[11:0]));

      // Open the output once a form is entering the input queue
      crossing_cycles = 0;
      for (int i = 0; i < 4; i++) send_form(form, fresh_tag());
      wait_start = core_cycle;
      while (partial_limbs() < 2 * PACE_FROM_LIMB && core_cycle - wait_start <= 1000) wait_core_cycles(1);
      note($sformatf("output opened at limb %0d of a form", partial_limbs()));
      ready_mode = READY_ALWAYS;
      finish_segment();
      note($sformatf("%0d cycles with a limb in and a limb out", crossing_cycles));
      if (crossing_cycles < 40) fail($sformatf("only %0d cycles with a limb in and a limb out", crossing_cycles));
    endtask

    // Counters at the result port

    longint phase_period_ps = 0;
    longint phase_origin_ps = -1;
    int sweep_flip;
    longint sweep_taken;
    int commits_accepted;
    int commits_refused_from;

    // Take the time through a real variable, because Verilator 5.046 reads $realtime as whole ns
    // inside a cast
    function automatic longint now_ps();
      real now;
      now = $realtime;
      return longint'(now * 1000.0);
    endfunction

    // Find how often the two clocks return to one phase
    task automatic measure_phase_period();
      longint start;
      longint core_ps;
      longint apb_ps;
      longint divisor;
      longint rest;
      longint step;
      @(posedge core_clk);
      start = now_ps();
      @(posedge core_clk);
      core_ps = now_ps() - start;
      apb_ps = longint'(2000.0 * APB_HALF_PERIOD_NS);
      divisor = core_ps;
      rest = apb_ps;
      while (rest != 0) begin
        step = divisor % rest;
        divisor = rest;
        rest = step;
      end
      phase_period_ps = core_ps / divisor * apb_ps;
      note($sformatf("the clocks return to one phase every %0d ps", phase_period_ps));
    endtask

    // Start each raced access at one phase of the two clocks, so that the core takes its sample
    // the same number of core cycles after the start
    task automatic wait_locked_phase();
      if (phase_period_ps == 0) measure_phase_period();
      @(negedge apb_clk);
      if (phase_origin_ps < 0) phase_origin_ps = now_ps();
      while ((now_ps() - phase_origin_ps) % phase_period_ps != 0) @(negedge apb_clk);
    endtask

    // Reserve zero words for the result of an error form
    function automatic int zero_words(input int count);
      int base;
      base = vector_top;
      for (int i = 0; i < count; i++) vectors[base + i] = '0;
      vector_top = base + count;
      return base;
    endfunction

    // Queue a form one limb short, which comes back as an error result
    task automatic send_short_form(input int header);
      job_t job;
      job.first = header + 1;
      job.count = 3 * config_limbs - 1;
      job.pause_at = -1;
      job.result = zero_words(3 * config_limbs);
      job.limbs = 3 * config_limbs;
      job.tag = fresh_tag();
      job.error = 1'b1;
      send_queue.push_back(job);
      count_waiting_form(job);
    endtask

    task automatic drain_results();
      output_limb_budget = -1;
      ready_mode = READY_ALWAYS;
      wait_results();
      wait_idle();
    endtask

    // Let the port take every limb of the next result except the last
    task automatic hold_last_limb();
      longint start;
      longint limit;
      start = core_cycle;
      limit = longint'(config_iterations + 1) * SQUARING_CYCLE_LIMIT;
      ready_mode = READY_ALWAYS;
      output_limb_budget = 3 * config_limbs - 1;
      while (!(output_limb_budget == 0 && monitor_busy && monitor_index == monitor_job.limbs - 1 &&
               form_out_valid === 1'b1) && core_cycle - start <= limit)
        @(negedge core_clk);
      if (core_cycle - start > limit) fail("no result held at its last limb");
    endtask

    // Take the held last limb in a given core cycle of an access to a core register. The limb is
    // taken on the core edge that brings core_cycle to sweep_taken.
    task automatic take_during_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                                      input int offset, output logic [31:0] data, output bit error,
                                      output longint access_end);
      bit completed;
      wait_locked_phase();
      fork
        begin
          apb_access(write, address, value, 1'b1, data, error, completed);
          access_end = core_cycle;
        end
        begin
          repeat (offset) @(posedge core_clk);
          if (offset > 0) #(period_ns / 4.0);
          sweep_taken = core_cycle + 1;
          output_limb_budget = 1;
        end
      join
      if (!completed) fail($sformatf("%s of %s with a last limb taken in core cycle %0d did not complete",
                                     write ? "write" : "read", register_name(address), offset));
      while (output_limb_budget != 0) @(negedge core_clk);
    endtask

    // Read a counter while the held last limb of a result is taken at a given offset. The read may
    // count the result or not, but never once it has ended before the limb is taken, and from the
    // first offset that leaves the result out, every later one must leave it out too.
    task automatic count_at_offset(input logic [11:0] address, input int offset, input logic [31:0] count);
      logic [31:0] data;
      bit error;
      longint access_end;
      hold_last_limb();
      apb_expect(address, count);
      take_during_access(1'b0, address, '0, offset, data, error, access_end);
      if (error) begin
        fail($sformatf("read %s refused", register_name(address)));
      end else if (data == count + 32'd1) begin
        if (access_end < sweep_taken)
          fail($sformatf("%s read 0x%08h, counting a result whose last limb was taken after the read ended",
                         register_name(address), data));
        else if (sweep_flip >= 0)
          fail($sformatf("%s counted a result taken at offset %0d of a read and not one taken at offset %0d",
                         register_name(address), offset, sweep_flip));
      end else if (data == count) begin
        if (sweep_flip < 0) sweep_flip = offset;
      end else begin
        fail($sformatf("%s read 0x%08h with a last limb taken at offset %0d, expected 0x%08h or 0x%08h",
                       register_name(address), data, offset, count, count + 32'd1));
      end
    endtask

    // Race the last limb of a result against a read of FORMS_OUT or ERRORS at each offset
    task automatic sweep_count(input logic [11:0] address, input bit error_results, input int form,
                               input int first, input int last);
      logic [31:0] count;
      drain_results();
      apb_read(address, count);
      for (int offset = first; offset <= last; offset++) begin
        if (error_results) send_short_form(form);
        else send_form(form, fresh_tag());
      end
      sweep_flip = -1;
      for (int offset = first; offset <= last; offset++)
        count_at_offset(address, offset, count + 32'(offset - first));

      // Read again once the second core edge after the last limb has passed
      while (core_cycle < sweep_taken + 2) @(negedge core_clk);
      apb_expect(address, count + 32'(last - first + 1));
      note($sformatf("%s leaves out a result whose last limb is taken from offset %0d of a read on",
                     register_name(address), sweep_flip));
    endtask

    // Read STATUS while the last limb of a single result is taken at a given offset
    task automatic busy_at_offset(input int form, input int offset);
      logic [31:0] status;
      bit error;
      longint access_end;
      drain_results();
      send_form(form, fresh_tag());
      hold_last_limb();
      take_during_access(1'b0, ADDR_STATUS, '0, offset, status, error, access_end);
      if (error || ((status & STATUS_MASK) !== 32'h1 && (status & STATUS_MASK) !== 32'h3))
        fail($sformatf("STATUS 0x%03h, error %b, with one result at the port", status[11:0], error));
      else if (status[1] && sweep_flip < 0)
        sweep_flip = offset;
      else if (!status[1] && sweep_flip >= 0)
        fail($sformatf("STATUS.busy low at offset %0d of a read and high at offset %0d", offset, sweep_flip));
    endtask

    // Commit while the last limb of a single result is taken at a given offset. A refused commit
    // leaves the result counted once, and an accepted one clears every counter after it has counted.
    task automatic commit_at_offset(input int form, input int offset);
      logic [31:0] data;
      logic [31:0] forms_in;
      logic [31:0] forms_out;
      bit error;
      longint access_end;
      drain_results();
      send_form(form, fresh_tag());
      hold_last_limb();
      apb_read(ADDR_FORMS_IN, forms_in);
      apb_read(ADDR_FORMS_OUT, forms_out);
      take_during_access(1'b1, ADDR_CONTROL, 32'h1, offset, data, error, access_end);
      if (!error) begin
        commits_accepted++;
        if (commits_refused_from >= 0)
          fail($sformatf("commit accepted with a last limb at offset %0d, refused at offset %0d", offset,
                         commits_refused_from));
        segment_forms = 0;
        segment_errors = 0;
        segment_squarings_min = 0;
        segment_squarings_max = 0;
        apb_expect(ADDR_FORMS_IN, 32'h0);
        apb_expect(ADDR_FORMS_OUT, 32'h0);
        apb_expect(ADDR_ERRORS, 32'h0);
      end else begin
        if (commits_refused_from < 0) commits_refused_from = offset;
        apb_expect(ADDR_FORMS_IN, forms_in);
        apb_expect(ADDR_FORMS_OUT, forms_out + 32'd1);
      end
    endtask

    // Race the last limb of a result against counter reads, STATUS reads and commits. Every access
    // starts at one phase of the clocks, so an offset stands for one core cycle of the core's sample.
    task automatic count_at_port(input int form);
      logic [31:0] data;
      longint start;
      int span;
      int count_flip;
      note("counters at the result port");
      drain_results();
      wait_locked_phase();
      start = core_cycle;
      apb_read(ADDR_FORMS_OUT, data, 1'b0, 1'b1);
      span = int'(core_cycle - start) + 2;

      note($sformatf("FORMS_OUT against the last limb of a result in each of %0d core cycles", span + 1));
      sweep_count(ADDR_FORMS_OUT, 1'b0, form, 0, span);
      count_flip = sweep_flip;
      if (count_flip <= 0) fail($sformatf("FORMS_OUT counted no result taken early in a read (%0d)", count_flip));

      note("ERRORS against the last limb of an error result");
      sweep_count(ADDR_ERRORS, 1'b1, form, count_flip - 2, count_flip + 2);
      if (sweep_flip != count_flip)
        fail($sformatf("ERRORS leaves a result out from offset %0d of a read, FORMS_OUT from offset %0d",
                       sweep_flip, count_flip));

      // Busy falls one core edge after the last limb is taken and the count shows one edge later
      note("STATUS.busy against the last limb of a single result");
      sweep_flip = -1;
      for (int offset = count_flip - 2; offset <= count_flip + 2; offset++) busy_at_offset(form, offset);
      if (sweep_flip != count_flip + 1)
        fail($sformatf("STATUS.busy high from offset %0d of a read and FORMS_OUT short from offset %0d, expected %0d",
                       sweep_flip, count_flip, count_flip + 1));

      note("commit against the last limb of a single result");
      commits_accepted = 0;
      commits_refused_from = -1;
      for (int offset = count_flip - 4; offset <= count_flip + 4; offset++) commit_at_offset(form, offset);
      note($sformatf("%0d of 9 commits accepted, refused from offset %0d", commits_accepted, commits_refused_from));
      if (commits_accepted == 0 || commits_refused_from < 0)
        fail("the commits against a last limb were not both accepted and refused");
      drain_results();
      finish_segment();
    endtask

  endclass

  Bench bench = new;

  // Main sequence
  initial begin : main
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("vectors=%s", vector_dir));
    random_state = random_state ^ {32'(seed), ~32'(seed)};
    note($sformatf("test %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns));

    // Start the clocks
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(APB_PHASE_NS);
        forever #(APB_HALF_PERIOD_NS) apb_clk = ~apb_clk;
      end
    join_none

    case (test_name)
      "single":       bench.run_single();
      "workload":     bench.run_workload();
      "backpressure": bench.run_backpressure();
      "small":        bench.run_small();
      "reduction":    bench.run_reduction();
      "review":       bench.run_review();
      "malformed":    bench.run_malformed();
      "apb":          bench.run_apb();
      "core_reset":   bench.run_core_reset();
      "apb_reset":    bench.run_apb_reset();
      "both_resets":  bench.run_both_resets();
      "stalls":       bench.run_stalls();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    check_result_cycles();

    note($sformatf("%0d forms sent, %0d results checked, %0d result limbs", forms_started, results_done,
                   limbs_out));
    note($sformatf("longest wait inside a form %0d cycles, inside a result %0d cycles", longest_ready_low,
                   longest_valid_low));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // Watchdog on simulated time
  initial begin : watchdog
    #(4_000_000.0);
    fail("watchdog: the run did not finish within 4 ms");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
