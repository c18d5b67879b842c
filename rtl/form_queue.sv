// Input and output form queues

module form_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // input queue, written by the stream side of form_input
  input  logic        in_write_request,
  input  logic [5:0]  in_write_index,
  input  logic [63:0] in_write_data,
  output logic        in_write_grant,
  input  logic        in_open,
  input  logic        in_commit,
  input  logic [7:0]  in_commit_tag,
  input  logic [5:0]  in_commit_count,
  input  logic        in_commit_error,

  // input queue, read by form_input during RECV
  input  logic        in_read_request,
  input  logic [5:0]  in_read_index,
  output logic        in_read_grant,
  output logic        in_read_valid,
  input  logic        in_release,
  output logic        in_head_valid,
  output logic [7:0]  in_head_tag,
  output logic [5:0]  in_head_count,
  output logic        in_head_error,

  // output queue, written by form_output during SEND
  input  logic        out_write_request,
  input  logic [5:0]  out_write_index,
  input  logic [63:0] out_write_data,
  output logic        out_write_grant,
  input  logic        out_commit,
  input  logic [7:0]  out_commit_tag,
  input  logic [5:0]  out_commit_count,
  input  logic        out_commit_error,

  // output queue, read by form_output for the result stream
  input  logic        out_read_request,
  input  logic [5:0]  out_read_index,
  output logic        out_read_grant,
  output logic        out_read_valid,
  input  logic        out_release,
  output logic        out_head_valid,
  output logic [7:0]  out_head_tag,
  output logic [5:0]  out_head_count,
  output logic        out_head_error,

  // read data of both queues, two cycles after the grant
  output logic [63:0] read_data,

  // status
  output logic [3:0]  input_forms,
  output logic        input_full,
  output logic [3:0]  output_forms,
  output logic        output_full
);

  // requester numbers, in the order of the rotation
  localparam int IN_WRITE  = 0;
  localparam int IN_READ   = 1;
  localparam int OUT_WRITE = 2;
  localparam int OUT_READ  = 3;

  logic [3:0]  request;
  logic [3:0]  grant;
  logic [1:0]  last_grant;
  logic [7:0]  address [4];
  logic [7:0]  ram_address;
  logic        ram_enable;
  logic        ram_write;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic        in_read_pending;
  logic        out_read_pending;

  // circular buffer pointers and form records
  logic [6:0]  in_write_base;
  logic [6:0]  in_read_base;
  logic [6:0]  out_write_base;
  logic [6:0]  out_read_base;
  logic [1:0]  in_count;
  logic [1:0]  out_count;
  logic        in_head;
  logic        out_head;
  // Packed arrays: each entry loads on a gated clock of its own, and an unpacked array
  // reads as a memory with one clock per entry, which Yosys cannot map to flops.
  logic [0:1][7:0] in_tag;
  logic [0:1][5:0] in_limbs;
  logic [0:1]      in_error;
  logic [0:1][7:0] out_tag;
  logic [0:1][5:0] out_limbs;
  logic [0:1]      out_error;
  logic        in_tail;
  logic        out_tail;

  // Compute every requester's address in parallel
  assign address[IN_WRITE] = {1'b0, in_write_base + 7'(in_write_index)};
  assign address[IN_READ] = {1'b0, in_read_base + 7'(in_read_index)};
  assign address[OUT_WRITE] = {1'b1, out_write_base + 7'(out_write_index)};
  assign address[OUT_READ] = {1'b1, out_read_base + 7'(out_read_index)};

  assign request = {out_read_request, out_write_request, in_read_request, in_write_request};

  // Grant one requester a cycle, searching from the one after the last grant
  always_comb begin
    logic [1:0] candidate;
    logic       found;
    grant = '0;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_grant + 2'(step);
      if (!found & request[candidate]) begin
        grant[candidate] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= 2'(OUT_READ);
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (grant[index]) begin
          last_grant <= 2'(index);
        end
      end
    end
  end

  assign in_write_grant = grant[IN_WRITE];
  assign in_read_grant = grant[IN_READ];
  assign out_write_grant = grant[OUT_WRITE];
  assign out_read_grant = grant[OUT_READ];

  // Drive the macro from the granted requester
  always_comb begin
    ram_address = address[IN_WRITE];
    ram_write_data = in_write_data;
    for (int index = 1; index < 4; index++) begin
      if (grant[index]) begin
        ram_address = address[index];
      end
    end
    if (grant[OUT_WRITE]) begin
      ram_write_data = out_write_data;
    end
  end

  assign ram_enable = |grant;
  assign ram_write = grant[IN_WRITE] | grant[OUT_WRITE];

  sram_256x64 u_ram (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .enable      (ram_enable),
    .write       (ram_write),
    .address     (ram_address),
    .write_data  (ram_write_data),
    .read_data   (ram_read_data)
  );

  // Register the read data at the macro output
  logic read_data_clk;

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (in_read_pending | out_read_pending | reset),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= ram_read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_read_pending <= 1'b0;
      out_read_pending <= 1'b0;
      in_read_valid <= 1'b0;
      out_read_valid <= 1'b0;
    end else begin
      in_read_pending <= grant[IN_READ];
      out_read_pending <= grant[OUT_READ];
      in_read_valid <= in_read_pending;
      out_read_valid <= out_read_pending;
    end
  end

  // Keep the input queue records
  assign in_tail = in_head ^ in_count[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      in_count <= '0;
      in_head <= 1'b0;
    end else begin
      if (in_release) begin
        in_head <= ~in_head;
      end
      if (in_commit & !in_release) begin
        in_count <= in_count + 2'd1;
      end
      if (!in_commit & in_release) begin
        in_count <= in_count - 2'd1;
      end
    end
  end

  logic in_write_base_clk;

  clock_gate u_in_write_base_gate (
    .clk         (clk),
    .enable      (in_commit | reset),
    .test_enable (scan_en),
    .gated_clk   (in_write_base_clk)
  );

  always_ff @(posedge in_write_base_clk) begin
    if (reset) begin
      in_write_base <= '0;
    end else begin
      in_write_base <= in_write_base + 7'(in_commit_count);
    end
  end

  logic in_read_base_clk;

  clock_gate u_in_read_base_gate (
    .clk         (clk),
    .enable      (in_release | reset),
    .test_enable (scan_en),
    .gated_clk   (in_read_base_clk)
  );

  always_ff @(posedge in_read_base_clk) begin
    if (reset) begin
      in_read_base <= '0;
    end else begin
      in_read_base <= in_read_base + 7'(in_limbs[in_head]);
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_in_record
    logic entry_clk;

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      ((in_commit & (in_tail == 1'(entry))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      in_tag[entry] <= in_commit_tag;
      in_limbs[entry] <= in_commit_count;
      in_error[entry] <= in_commit_error;
    end
  end

  assign in_head_valid = in_count != 2'd0;
  assign in_head_tag = in_tag[in_head];
  assign in_head_count = in_limbs[in_head];
  assign in_head_error = in_error[in_head];

  // Keep the output queue records
  assign out_tail = out_head ^ out_count[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      out_count <= '0;
      out_head <= 1'b0;
    end else begin
      if (out_release) begin
        out_head <= ~out_head;
      end
      if (out_commit & !out_release) begin
        out_count <= out_count + 2'd1;
      end
      if (!out_commit & out_release) begin
        out_count <= out_count - 2'd1;
      end
    end
  end

  logic out_write_base_clk;

  clock_gate u_out_write_base_gate (
    .clk         (clk),
    .enable      (out_commit | reset),
    .test_enable (scan_en),
    .gated_clk   (out_write_base_clk)
  );

  always_ff @(posedge out_write_base_clk) begin
    if (reset) begin
      out_write_base <= '0;
    end else begin
      out_write_base <= out_write_base + 7'(out_commit_count);
    end
  end

  logic out_read_base_clk;

  clock_gate u_out_read_base_gate (
    .clk         (clk),
    .enable      (out_release | reset),
    .test_enable (scan_en),
    .gated_clk   (out_read_base_clk)
  );

  always_ff @(posedge out_read_base_clk) begin
    if (reset) begin
      out_read_base <= '0;
    end else begin
      out_read_base <= out_read_base + 7'(out_limbs[out_head]);
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_out_record
    logic entry_clk;

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      ((out_commit & (out_tail == 1'(entry))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      out_tag[entry] <= out_commit_tag;
      out_limbs[entry] <= out_commit_count;
      out_error[entry] <= out_commit_error;
    end
  end

  assign out_head_valid = out_count != 2'd0;
  assign out_head_tag = out_tag[out_head];
  assign out_head_count = out_limbs[out_head];
  assign out_head_error = out_error[out_head];

  // Report the fill of both queues
  assign input_forms = {2'b00, in_count};
  assign input_full = (in_count == 2'd2) | ((in_count == 2'd1) & in_open);
  assign output_forms = {2'b00, out_count};
  assign output_full = out_count == 2'd2;

endmodule
