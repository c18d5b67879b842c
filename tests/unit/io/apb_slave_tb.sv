// APB slave and domain bridge testbench

`timescale 1ns / 1ps

module apb_slave_tb;

  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] CONTROL        = 12'h004;
  localparam logic [11:0] LIMBS          = 12'h008;
  localparam logic [11:0] ITERATIONS     = 12'h00c;
  localparam logic [11:0] STATUS         = 12'h010;
  localparam logic [11:0] LIMB_SELECT    = 12'h014;
  localparam logic [11:0] LIMB_DATA_LO   = 12'h018;
  localparam logic [11:0] LIMB_DATA_HI   = 12'h01c;
  localparam logic [11:0] SQUARINGS_LO   = 12'h020;
  localparam logic [11:0] SQUARINGS_HI   = 12'h024;
  localparam logic [11:0] BUSY_CYCLES_LO = 12'h028;
  localparam logic [11:0] BUSY_CYCLES_HI = 12'h02c;
  localparam logic [11:0] FORMS_IN       = 12'h030;
  localparam logic [11:0] FORMS_OUT      = 12'h034;
  localparam logic [11:0] ERRORS         = 12'h038;
  localparam logic [11:0] SCRATCH        = 12'h03c;

  logic        apb_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_reset;
  logic        core_reset;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        access_request;
  logic        access_write;
  logic [5:0]  access_address;
  logic [63:0] access_write_data;
  logic [4:0]  access_limb;
  logic        access_select_l;
  logic        access_done;
  logic [63:0] access_read_data;
  logic        access_error;

  logic        config_request;
  logic        config_write;
  logic [5:0]  config_address;
  logic [63:0] config_write_data;
  logic [4:0]  config_limb;
  logic        config_select_l;
  logic        config_done;
  logic [63:0] config_read_data;
  logic        config_error;

  int          passed = 0;
  int          failed = 0;

  // The clocks are unrelated: the core clock starts at a random phase.
  always #5.0 apb_clk = ~apb_clk;

  initial begin
    #($urandom_range(0, 1176) * 0.001);
    forever begin
      #0.588 core_clk = ~core_clk;
    end
  end

  reset_sync u_apb_reset (
    .clk        (apb_clk),
    .reset_n_in (apb_rst_n),
    .reset_out  (apb_reset)
  );

  reset_sync u_core_reset (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset_out  (core_reset)
  );

  apb_slave u_apb (
    .clk               (apb_clk),
    .reset             (apb_reset),
    .scan_en           (1'b0),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_limb       (access_limb),
    .access_select_l   (access_select_l),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  domain_bridge u_bridge (
    .apb_clk           (apb_clk),
    .apb_reset         (apb_reset),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (1'b0),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_limb       (access_limb),
    .access_select_l   (access_select_l),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .config_request    (config_request),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_write_data (config_write_data),
    .config_limb       (config_limb),
    .config_select_l   (config_select_l),
    .config_done       (config_done),
    .config_read_data  (config_read_data),
    .config_error      (config_error)
  );

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL at %0t: %s", $time, message);
      end
    end
  endtask

  // Stand in for the sequencer's configuration port
  logic [4:0]  core_limbs;
  logic [15:0] core_iterations;
  logic        core_configured;
  logic        core_busy = 1'b0;
  logic [63:0] squarings;
  logic [63:0] busy_cycles;
  logic [31:0] forms_in;
  logic [31:0] forms_out;
  logic [31:0] errors;
  logic [63:0] d_limb [17];
  logic [63:0] l_limb [17];
  int          delay_min = 0;
  int          delay_max = 10;
  int          countdown;
  bit          pending = 1'b0;
  logic        held_write;
  logic [5:0]  held_address;
  logic [63:0] held_write_data;
  logic [4:0]  held_limb;
  logic        held_select_l;
  int          requests = 0;
  logic [63:0] last_answer;

  task automatic answer();
    logic [31:0] value;
    logic        refused;
    value = held_write_data[31:0];
    refused = 1'b0;
    config_read_data <= '0;
    if (held_write) begin
      refused = core_busy;
      case (held_address)
        6'h1: begin
          if (!refused & value[0]) begin
            core_configured <= 1'b1;
            squarings <= '0;
            busy_cycles <= '0;
            forms_in <= '0;
            forms_out <= '0;
            errors <= '0;
          end
        end
        6'h2: begin
          refused = refused | (value == 0) | (value > 17);
          if (!refused) begin
            core_limbs <= 5'(value);
          end
        end
        6'h3: begin
          refused = refused | (value == 0) | (value > 65535);
          if (!refused) begin
            core_iterations <= 16'(value);
          end
        end
        6'h7: begin
          refused = refused | (held_limb > 5'd16);
          if (!refused & held_select_l) begin
            l_limb[held_limb] <= held_write_data;
          end
          if (!refused & !held_select_l) begin
            d_limb[held_limb] <= held_write_data;
          end
        end
        default: begin
          check(1'b0, $sformatf("a write to offset %0d reaches the core", held_address));
        end
      endcase
      if (!refused & (held_address != 6'h1)) begin
        core_configured <= 1'b0;
      end
    end else begin
      case (held_address)
        6'h2: last_answer = 64'(core_limbs);
        6'h3: last_answer = 64'(core_iterations);
        6'h4: last_answer = {62'd0, core_busy, core_configured};
        6'h8: last_answer = squarings;
        6'ha: last_answer = busy_cycles;
        6'hc: last_answer = 64'(forms_in);
        6'hd: last_answer = 64'(forms_out);
        6'he: last_answer = 64'(errors);
        default: begin
          last_answer = {$urandom(), $urandom()};
          check(1'b0, $sformatf("a read of offset %0d reaches the core", held_address));
        end
      endcase
      config_read_data <= last_answer;
    end
    config_error <= refused;
    config_done <= 1'b1;
  endtask

  always @(posedge core_clk) begin
    if (core_reset) begin
      core_limbs <= 5'd17;
      core_iterations <= 16'd1;
      core_configured <= 1'b0;
      squarings <= '0;
      busy_cycles <= '0;
      forms_in <= '0;
      forms_out <= '0;
      errors <= '0;
      config_done <= 1'b0;
      config_error <= 1'b0;
      config_read_data <= '0;
      pending = 1'b0;
    end else begin
      squarings <= squarings + 64'h0000_0001_0000_0001;
      busy_cycles <= busy_cycles + 64'h0000_0003_0000_0003;
      forms_in <= forms_in + 32'd1;
      forms_out <= forms_out + 32'd2;
      errors <= errors + 32'd5;
      config_done <= 1'b0;
      if (config_request) begin
        if (pending) begin
          check(1'b0, "a new request only after config_done");
        end
        pending = 1'b1;
        requests++;
        countdown = $urandom_range(delay_min, delay_max);
        held_write = config_write;
        held_address = config_address;
        held_write_data = config_write_data;
        held_limb = config_limb;
        held_select_l = config_select_l;
      end else if (pending) begin
        if ({held_write, held_address, held_write_data, held_limb, held_select_l}
            != {config_write, config_address, config_write_data, config_limb, config_select_l}) begin
          check(1'b0, "the request fields hold until config_done");
        end
        if (countdown == 0) begin
          answer();
          pending = 1'b0;
        end else begin
          countdown--;
        end
      end
    end
  end

  // APB master. An access starts in the current cycle when now is set, or else
  // at the next rising edge; an APB reset abandons it.
  int          access_cycles;
  bit          aborted;
  logic [31:0] read_value;
  bit          slave_error;
  int          longest = 0;
  int          cycle_limit = 16;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit now = 1'b0);
    if (!now) begin
      @(posedge apb_clk);
      #1;
    end
    aborted = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    access_cycles = 1;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      access_cycles++;
      if (!apb_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        break;
      end
      if (access_cycles > 40) begin
        break;
      end
    end
    read_value = apb_prdata;
    slave_error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = $urandom();
    apb_paddr = 12'($urandom());
    if (!aborted) begin
      check(access_cycles <= cycle_limit, $sformatf("access to %h completes within %0d cycles (%0d)",
                                                    address, cycle_limit, access_cycles));
      check(!$isunknown({read_value, slave_error}), "the response is known");
      if ((cycle_limit == 16) & (access_cycles > longest)) begin
        longest = access_cycles;
      end
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input bit now = 1'b0);
    apb_access(1'b0, address, 32'd0, now);
    check(!slave_error & (read_value == value), $sformatf("read %h gives %h (got %h, error %b)", address,
                                                          value, read_value, slave_error));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input bit error);
    apb_access(1'b1, address, value);
    check(slave_error == error, $sformatf("write %h to %h %s", value, address,
                                          error ? "is refused" : "is taken"));
  endtask

  task automatic expect_refused_read(input logic [11:0] address);
    apb_access(1'b0, address, 32'd0);
    check(slave_error & (read_value == 32'd0), $sformatf("read %h is refused with zero data", address));
  endtask

  // Read a 64-bit counter low half first and check the two halves belong together
  logic [31:0] latched_half;

  task automatic check_counter(input logic [11:0] low, input string name);
    logic [31:0] low_half;
    apb_access(1'b0, low, 32'd0);
    low_half = read_value;
    check(!slave_error, $sformatf("%s low half is read", name));
    repeat ($urandom_range(0, 12)) @(posedge apb_clk);
    apb_access(1'b0, low + 12'h4, 32'd0);
    check(!slave_error & (read_value == low_half), $sformatf("%s halves match (%h, %h)", name, read_value,
                                                             low_half));
    latched_half = read_value;
  endtask

  // Take a reset through at least its minimum length, releasing at a random point
  task automatic pulse_resets(input bit core, input bit apb);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (apb) begin
      apb_rst_n = 1'b0;
    end
    #(80.0 + $urandom_range(0, 20000) * 0.001);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
  endtask

  // addresses and registers that the phases walk through
  logic [11:0] unmapped [8] = '{12'h040, 12'h044, 12'h100, 12'hffc, 12'h03d, 12'h03e, 12'h001, 12'h81c};
  logic [11:0] plain_counters [3] = '{FORMS_IN, FORMS_OUT, ERRORS};
  logic [31:0] iterations_before;

  task automatic register_map();
    int requests_before;
    $display("phase register map");
    requests_before = requests;
    expect_read(ID, 32'h5345_0001);
    expect_write(ID, 32'h1234_5678, 1'b1);
    expect_read(SCRATCH, 32'd0);
    expect_write(SCRATCH, 32'hdead_beef, 1'b0);
    expect_read(SCRATCH, 32'hdead_beef);
    expect_write(LIMB_SELECT, 32'hffff_ffff, 1'b0);
    expect_read(LIMB_SELECT, 32'h0000_011f);
    expect_write(LIMB_DATA_LO, 32'h0bad_f00d, 1'b0);
    expect_read(LIMB_DATA_LO, 32'h0bad_f00d);
    expect_read(SQUARINGS_HI, 32'd0);
    expect_read(BUSY_CYCLES_HI, 32'd0);
    expect_write(SQUARINGS_HI, 32'd1, 1'b1);
    expect_write(STATUS, 32'd1, 1'b1);
    expect_write(FORMS_IN, 32'd1, 1'b1);
    expect_refused_read(CONTROL);
    expect_refused_read(LIMB_DATA_HI);

    // unmapped and misaligned addresses
    foreach (unmapped[index]) begin
      expect_refused_read(unmapped[index]);
      expect_write(unmapped[index], 32'h5555_aaaa, 1'b1);
    end
    expect_read(SCRATCH, 32'hdead_beef);
    expect_read(LIMB_DATA_LO, 32'h0bad_f00d);
    check(requests == requests_before, "no refused access reaches the core");
  endtask

  task automatic core_registers();
    int requests_before;
    $display("phase core registers");
    expect_read(LIMBS, 32'd17);
    expect_read(ITERATIONS, 32'd1);
    expect_read(STATUS, 32'd0);
    expect_write(LIMBS, 32'd5, 1'b0);
    expect_read(LIMBS, 32'd5);
    expect_write(LIMBS, 32'd0, 1'b1);
    expect_write(LIMBS, 32'd18, 1'b1);
    expect_write(LIMBS, 32'h0000_0105, 1'b1);
    expect_read(LIMBS, 32'd5);
    expect_write(ITERATIONS, 32'd1000, 1'b0);
    expect_write(ITERATIONS, 32'd0, 1'b1);
    expect_write(ITERATIONS, 32'h0001_0000, 1'b1);
    expect_read(ITERATIONS, 32'd1000);
    expect_write(ITERATIONS, 32'd65535, 1'b0);
    expect_read(ITERATIONS, 32'd65535);

    // limbs of D and L
    for (int limb = 0; limb < 17; limb++) begin
      expect_write(LIMB_SELECT, 32'(limb), 1'b0);
      expect_write(LIMB_DATA_LO, 32'h1000_0000 + 32'(limb), 1'b0);
      expect_write(LIMB_DATA_HI, 32'hd000_0000 + 32'(limb), 1'b0);
      check(d_limb[limb] == {32'hd000_0000 + 32'(limb), 32'h1000_0000 + 32'(limb)},
            $sformatf("limb %0d of D is stored", limb));
    end
    expect_write(LIMB_SELECT, 32'h0000_0110, 1'b0);
    expect_write(LIMB_DATA_LO, 32'h2222_3333, 1'b0);
    expect_write(LIMB_DATA_HI, 32'h4444_5555, 1'b0);
    check(l_limb[16] == 64'h4444_5555_2222_3333, "limb 16 of L is stored");
    expect_write(LIMB_SELECT, 32'd17, 1'b0);
    expect_write(LIMB_DATA_HI, 32'h4444_5555, 1'b1);

    // commit, and the first write after it
    expect_write(CONTROL, 32'd1, 1'b0);
    expect_read(STATUS, 32'd1);
    expect_write(ITERATIONS, 32'd3, 1'b0);
    expect_read(STATUS, 32'd0);
    expect_write(CONTROL, 32'd1, 1'b0);
    expect_read(STATUS, 32'd1);

    // refusal while a form is in flight
    core_busy = 1'b1;
    requests_before = requests;
    expect_write(LIMBS, 32'd9, 1'b1);
    expect_write(CONTROL, 32'd1, 1'b1);
    expect_write(LIMB_SELECT, 32'd2, 1'b0);
    expect_write(LIMB_DATA_HI, 32'h1, 1'b1);
    expect_read(LIMBS, 32'd5);
    expect_read(STATUS, 32'd3);
    check(requests == requests_before + 5, "a refusal is the core's answer");
    check(d_limb[2] == {32'hd000_0002, 32'h1000_0002}, "a refused limb write has no effect");
    core_busy = 1'b0;

    // the other counters answer what the core sampled
    foreach (plain_counters[index]) begin
      apb_access(1'b0, plain_counters[index], 32'd0);
      check(!slave_error & (read_value == last_answer[31:0]), $sformatf("read %h returns the core's value",
                                                                        plain_counters[index]));
    end
  endtask

  task automatic counters();
    logic [31:0] squarings_half;
    $display("phase counters");
    for (int trial = 0; trial < 20; trial++) begin
      delay_max = $urandom_range(0, 40);
      check_counter(SQUARINGS_LO, "SQUARINGS");
      squarings_half = latched_half;
      check_counter(BUSY_CYCLES_LO, "BUSY_CYCLES");
    end

    // a high half read again, without its low half, repeats the latched value
    repeat (50) @(posedge apb_clk);
    expect_read(SQUARINGS_HI, squarings_half);
    expect_read(BUSY_CYCLES_HI, latched_half);
    expect_read(BUSY_CYCLES_HI, latched_half);
    check(latched_half != 32'd0, "the counter has moved");
  endtask

  // Random accesses with random core delays, every one within 16 cycles
  task automatic random_traffic(input int count);
    logic [11:0] address;
    for (int access = 0; access < count; access++) begin
      delay_max = $urandom_range(0, 45);
      address = {6'd0, 4'($urandom()), 2'd0};
      if ($urandom_range(0, 9) == 0) begin
        address = 12'($urandom());
      end
      apb_access($urandom_range(0, 1) == 1, address, ($urandom_range(0, 1) == 1) ? 32'($urandom_range(0, 20))
                 : $urandom());
      if (aborted) begin
        return;
      end
    end
  endtask

  task automatic core_reset_alone();
    logic [31:0] squarings_half;
    $display("phase core reset alone");
    delay_max = 40;
    expect_write(LIMBS, 32'd6, 1'b0);
    expect_write(LIMB_SELECT, 32'h0000_0105, 1'b0);
    expect_write(LIMB_DATA_LO, 32'h3c3c_5a5a, 1'b0);
    check_counter(SQUARINGS_LO, "SQUARINGS");
    squarings_half = latched_half;
    fork
      apb_access(1'b1, ITERATIONS, 32'd77);
      begin
        #($urandom_range(15, 60));
        core_rst_n = 1'b0;
      end
    join
    check(!aborted, "the access in flight ends");

    // while the core is in reset
    #30;
    expect_refused_read(LIMBS);
    expect_refused_read(STATUS);
    expect_write(CONTROL, 32'd1, 1'b1);
    expect_read(ID, 32'h5345_0001);
    expect_write(SCRATCH, 32'h0000_cafe, 1'b0);
    expect_read(SCRATCH, 32'h0000_cafe);
    #($urandom_range(0, 3000) * 0.01);
    core_rst_n = 1'b1;

    // first cycle after the reset
    expect_read(LIMBS, 32'd17, 1'b1);
    expect_read(ITERATIONS, 32'd1);
    expect_read(STATUS, 32'd0);

    // the APB-domain registers keep their values through a core reset
    expect_read(SCRATCH, 32'h0000_cafe);
    expect_read(LIMB_SELECT, 32'h0000_0105);
    expect_read(LIMB_DATA_LO, 32'h3c3c_5a5a);
    expect_read(SQUARINGS_HI, squarings_half);
    check(squarings_half != 32'd0, "a high half was latched before the core reset");
  endtask

  task automatic apb_reset_alone(input int earliest, input int latest);
    int requests_before;
    int taken;
    $display("phase APB reset alone");
    delay_max = 40;
    expect_write(LIMBS, 32'd9, 1'b0);
    expect_write(SCRATCH, 32'h1234_0000, 1'b0);
    expect_write(LIMB_SELECT, 32'h0000_0103, 1'b0);
    expect_write(LIMB_DATA_LO, 32'h7777_7777, 1'b0);
    check_counter(SQUARINGS_LO, "SQUARINGS");
    requests_before = requests;
    fork
      apb_access(1'b1, ITERATIONS, 32'd4242);
      begin
        #($urandom_range(earliest, latest));
        apb_rst_n = 1'b0;
      end
    join
    check(aborted, "the APB reset ends the access in flight");
    taken = requests - requests_before;
    #($urandom_range(80, 100));
    apb_rst_n = 1'b1;

    // first cycle after the reset
    expect_read(SCRATCH, 32'd0, 1'b1);
    expect_read(LIMB_SELECT, 32'd0);
    expect_read(LIMB_DATA_LO, 32'd0);
    expect_read(SQUARINGS_HI, 32'd0);
    expect_read(BUSY_CYCLES_HI, 32'd0);
    expect_read(LIMBS, 32'd9);
    expect_read(ITERATIONS, (taken != 0) ? 32'd4242 : iterations_before);
    $display("  the write %s the core before the APB reset", (taken != 0) ? "had reached" : "had not reached");
  endtask

  // End a core reset at random phases of the APB clock and access the core at once
  task automatic core_reset_release();
    $display("phase core reset release");
    delay_max = 5;
    for (int trial = 0; trial < 40; trial++) begin
      core_rst_n = 1'b0;
      #(80.0 + $urandom_range(0, 10000) * 0.001);
      core_rst_n = 1'b1;
      expect_read(LIMBS, 32'd17, 1'b1);
    end
  endtask

  // A core answer slower than its budget, cut by an APB reset: the next access
  // must wait for the old request to finish instead of taking its answer
  task automatic slow_answer_apb_reset();
    $display("phase slow core answer across an APB reset");
    expect_write(LIMBS, 32'd4, 1'b0);
    delay_min = 250;
    delay_max = 250;
    fork
      apb_access(1'b1, ITERATIONS, 32'd99);
      begin
        wait (u_bridge.config_request);
        #1;
        apb_rst_n = 1'b0;
        #80;
        apb_rst_n = 1'b1;
      end
    join
    check(aborted, "the APB reset ends the access in flight");
    delay_min = 0;
    delay_max = 5;
    cycle_limit = 40;
    expect_read(LIMBS, 32'd4, 1'b1);
    cycle_limit = 16;
    expect_read(ITERATIONS, 32'd99);
  endtask

  // Reset in every cycle of a transfer between the clocks
  task automatic reset_sweep();
    bit core;
    bit apb;
    $display("phase reset sweep");
    for (int offset = 0; offset < 90; offset++) begin
      core = (offset % 3) != 1;
      apb = (offset % 3) != 0;
      delay_max = $urandom_range(0, 20);
      fork
        apb_access(1'b1, LIMBS, 32'($urandom_range(1, 17)));
        begin
          #(offset * 1.3);
          pulse_resets(core, apb);
        end
      join
      if (!aborted & apb_rst_n & core_rst_n) begin
        wait (apb_rst_n & core_rst_n);
      end
      expect_read(ID, 32'h5345_0001, 1'b1);
      apb_access(1'b0, LIMBS, 32'd0);
      check(!slave_error & (read_value >= 1) & (read_value <= 17), $sformatf("LIMBS is read after reset %0d",
                                                                              offset));
      if (core) begin
        check(read_value == 32'd17, "a core reset returns LIMBS to 17");
      end
    end
  endtask

  initial begin
    $display("APB slave testbench");

    // both resets together from an unknown start, at the minimum length
    apb_psel = 1'b0;
    #80.0;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    expect_read(ID, 32'h5345_0001, 1'b1);
    expect_read(LIMBS, 32'd17);
    check(!$isunknown({apb_prdata, apb_pready, apb_pslverr}), "APB outputs are known after reset");

    register_map();
    core_registers();
    counters();
    $display("phase random traffic");
    random_traffic(300);
    core_reset_alone();
    expect_write(ITERATIONS, 32'd12, 1'b0);
    iterations_before = 32'd12;
    apb_reset_alone(10, 16);
    iterations_before = 32'(core_iterations);
    apb_reset_alone(60, 90);
    core_reset_release();
    slow_answer_apb_reset();
    reset_sweep();

    // both resets together in mid-traffic
    $display("phase both resets in mid-traffic");
    fork
      random_traffic(40);
      begin
        #($urandom_range(100, 900));
        pulse_resets(1'b1, 1'b1);
      end
    join
    wait (apb_rst_n & core_rst_n);
    expect_read(ID, 32'h5345_0001, 1'b1);
    expect_read(LIMBS, 32'd17);
    expect_read(SCRATCH, 32'd0);
    random_traffic(100);

    $display("longest access %0d cycles, %0d core requests", longest, requests);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "APB slave testbench failed");
    end
    $finish;
  end

endmodule
