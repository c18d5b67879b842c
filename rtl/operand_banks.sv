// Operand banks

module operand_banks (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        read_a_valid,
  input  logic [1:0]  read_a_kind,
  input  logic [4:0]  read_a_slot,
  input  logic [4:0]  read_a_limb,
  input  logic        read_b_valid,
  input  logic [1:0]  read_b_kind,
  input  logic [4:0]  read_b_slot,
  input  logic [4:0]  read_b_limb,
  output logic        read_stall,
  output logic [63:0] read_a_data,
  output logic [63:0] read_b_data,
  input  logic        write_valid,
  input  logic [4:0]  write_slot,
  input  logic [4:0]  write_limb,
  input  logic [63:0] write_data,
  output logic        write_idle,
  input  logic        xfer_enable,
  input  logic        xfer_valid,
  input  logic        xfer_write,
  input  logic [4:0]  xfer_slot,
  input  logic [4:0]  xfer_limb,
  input  logic [63:0] xfer_write_data,
  output logic [63:0] xfer_read_data,
  output logic        xfer_read_valid
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_READ_SIGN = 2'd1;
  localparam logic [1:0] KIND_ZERO = 2'd2;

  // limb i of slot s: bank 2*s[4] + i[0], word 16*s[3:0] + i[4:1]
  logic [1:0] bank_a;
  logic [1:0] bank_b;
  logic [1:0] bank_xfer;
  logic [7:0] address_a;
  logic [7:0] address_b;
  logic [7:0] address_xfer;
  logic       access_a;
  logic       access_b;
  logic       access_xfer;

  assign bank_a = {read_a_slot[4], read_a_limb[0]};
  assign bank_b = {read_b_slot[4], read_b_limb[0]};
  assign bank_xfer = {xfer_slot[4], xfer_limb[0]};
  assign address_a = {read_a_slot[3:0], read_a_limb[4:1]};
  assign address_b = {read_b_slot[3:0], read_b_limb[4:1]};
  assign address_xfer = {xfer_slot[3:0], xfer_limb[4:1]};

  // write buffer, entry 0 the older
  logic        entry_valid [2];
  // Packed arrays: each entry loads on a gated clock of its own, and an unpacked array
  // reads as a memory with one clock per entry, which Yosys cannot map to flops.
  logic [0:1][1:0]  entry_bank;
  logic [0:1][7:0]  entry_address;
  logic [0:1][63:0] entry_data;

  // Two buffered writes and a read on the bank of the older one would leave
  // no room for the next write, so the reads wait a cycle.
  assign read_stall = entry_valid[0] && entry_valid[1]
    && ((read_a_valid && !read_a_kind[1] && bank_a == entry_bank[0])
      || (read_b_valid && !read_b_kind[1] && bank_b == entry_bank[0]));

  assign access_a = read_a_valid && !read_a_kind[1] && !read_stall && !xfer_enable;
  assign access_b = read_b_valid && !read_b_kind[1] && !read_stall && !xfer_enable;
  assign access_xfer = xfer_enable && xfer_valid;

  // retire buffered writes into banks that no read uses
  // The transfer port is granted only while no stream operation runs and the
  // buffer is empty, so it holds every retire off without a bank compare.
  logic [3:0] read_busy;
  logic       retire [2];

  always_comb begin
    read_busy = '0;
    if (access_a) begin
      read_busy[bank_a] = 1'b1;
    end
    if (access_b) begin
      read_busy[bank_b] = 1'b1;
    end
    retire[0] = entry_valid[0] && !read_busy[entry_bank[0]] && !xfer_enable;
    retire[1] = entry_valid[1] && !read_busy[entry_bank[1]] && !xfer_enable
      && !(entry_valid[0] && entry_bank[0] == entry_bank[1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
    end else begin
      if (retire[0] || !entry_valid[0]) begin
        entry_valid[0] <= (entry_valid[1] && !retire[1]) || write_valid;
        entry_valid[1] <= entry_valid[1] && !retire[1] && write_valid;
      end else begin
        entry_valid[1] <= (entry_valid[1] && !retire[1]) || write_valid;
      end
    end
  end

  // Refill the older entry as it retires or while it is empty
  logic older_entry_clk;

  clock_gate u_older_entry_gate (
    .clk         (clk),
    .enable      (retire[0] || !entry_valid[0] || rst),
    .test_enable (scan_en),
    .gated_clk   (older_entry_clk)
  );

  always_ff @(posedge older_entry_clk) begin
    if (entry_valid[1] && !retire[1]) begin
      entry_bank[0] <= entry_bank[1];
      entry_address[0] <= entry_address[1];
      entry_data[0] <= entry_data[1];
    end else begin
      entry_bank[0] <= {write_slot[4], write_limb[0]};
      entry_address[0] <= {write_slot[3:0], write_limb[4:1]};
      entry_data[0] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (retire[0] || !entry_valid[0]) begin
      if (entry_valid[1] && !retire[1]) begin
        entry_bank[1] <= {write_slot[4], write_limb[0]};
        entry_address[1] <= {write_slot[3:0], write_limb[4:1]};
        entry_data[1] <= write_data;
      end
    end else if (!entry_valid[1] || retire[1]) begin
      entry_bank[1] <= {write_slot[4], write_limb[0]};
      entry_address[1] <= {write_slot[3:0], write_limb[4:1]};
      entry_data[1] <= write_data;
    end
  end

  // empty after this cycle if no read and no write comes in
  assign write_idle = !(entry_valid[0] && entry_valid[1] && entry_bank[0] == entry_bank[1]);

  // bank access
  logic        bank_enable [4];
  logic        bank_write [4];
  logic [7:0]  bank_address [4];
  logic [63:0] bank_data [4];
  logic [63:0] bank_read [4];
  logic [63:0] bank_q [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank] = 1'b0;
      bank_write[bank] = 1'b0;
      bank_address[bank] = entry_address[0];
      bank_data[bank] = entry_data[0];
      if (access_xfer && bank_xfer == 2'(bank)) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank] = xfer_write;
        bank_address[bank] = address_xfer;
        bank_data[bank] = xfer_write_data;
      end else if (access_a && bank_a == 2'(bank)) begin
        bank_enable[bank] = 1'b1;
        bank_address[bank] = address_a;
      end else if (access_b && bank_b == 2'(bank)) begin
        bank_enable[bank] = 1'b1;
        bank_address[bank] = address_b;
      end else if (retire[0] && entry_bank[0] == 2'(bank)) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank] = 1'b1;
      end else if (retire[1] && entry_bank[1] == 2'(bank)) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank] = 1'b1;
        bank_address[bank] = entry_address[1];
        bank_data[bank] = entry_data[1];
      end
    end
  end

  sram_256x64 u_bank0 (
    .clk         (clk),
    .reset       (rst),
    .test_enable (scan_en),
    .enable      (bank_enable[0]),
    .write       (bank_write[0]),
    .address     (bank_address[0]),
    .write_data  (bank_data[0]),
    .read_data   (bank_read[0])
  );

  sram_256x64 u_bank1 (
    .clk         (clk),
    .reset       (rst),
    .test_enable (scan_en),
    .enable      (bank_enable[1]),
    .write       (bank_write[1]),
    .address     (bank_address[1]),
    .write_data  (bank_data[1]),
    .read_data   (bank_read[1])
  );

  sram_256x64 u_bank2 (
    .clk         (clk),
    .reset       (rst),
    .test_enable (scan_en),
    .enable      (bank_enable[2]),
    .write       (bank_write[2]),
    .address     (bank_address[2]),
    .write_data  (bank_data[2]),
    .read_data   (bank_read[2])
  );

  sram_256x64 u_bank3 (
    .clk         (clk),
    .reset       (rst),
    .test_enable (scan_en),
    .enable      (bank_enable[3]),
    .write       (bank_write[3]),
    .address     (bank_address[3]),
    .write_data  (bank_data[3]),
    .read_data   (bank_read[3])
  );

  // register the macro outputs
  always_ff @(posedge clk) begin
    bank_q <= bank_read;
  end

  // crossbar pipeline
  logic [1:0] bank_a_r1;
  logic [1:0] bank_a_r2;
  logic [1:0] kind_a_r1;
  logic [1:0] kind_a_r2;
  logic       valid_a_r1;
  logic       valid_a_r2;
  logic [1:0] bank_b_r1;
  logic [1:0] bank_b_r2;
  logic [1:0] kind_b_r1;
  logic [1:0] kind_b_r2;
  logic       valid_b_r1;
  logic       valid_b_r2;
  logic [1:0] bank_xfer_r1;
  logic [1:0] bank_xfer_r2;
  logic       xfer_read_r1;
  logic       sign_a;
  logic       sign_b;
  logic [63:0] port_a;
  logic [63:0] port_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_a_r1 <= 1'b0;
      valid_a_r2 <= 1'b0;
      valid_b_r1 <= 1'b0;
      valid_b_r2 <= 1'b0;
      xfer_read_r1 <= 1'b0;
      xfer_read_valid <= 1'b0;
    end else begin
      valid_a_r1 <= read_a_valid && !read_stall && !xfer_enable;
      valid_a_r2 <= valid_a_r1;
      valid_b_r1 <= read_b_valid && !read_stall && !xfer_enable;
      valid_b_r2 <= valid_b_r1;
      xfer_read_r1 <= access_xfer && !xfer_write;
      xfer_read_valid <= xfer_read_r1;
    end
  end

  always_ff @(posedge clk) begin
    bank_a_r1 <= bank_a;
    bank_a_r2 <= bank_a_r1;
    kind_a_r1 <= read_a_kind;
    kind_a_r2 <= kind_a_r1;
    bank_b_r1 <= bank_b;
    bank_b_r2 <= bank_b_r1;
    kind_b_r1 <= read_b_kind;
    kind_b_r2 <= kind_b_r1;
    bank_xfer_r1 <= bank_xfer;
    bank_xfer_r2 <= bank_xfer_r1;
  end

  // select the bank, or the zero or sign fill above the length
  always_comb begin
    case (kind_a_r2)
      KIND_READ, KIND_READ_SIGN: port_a = bank_q[bank_a_r2];
      KIND_ZERO: port_a = '0;
      default: port_a = {64{sign_a}};
    endcase
    case (kind_b_r2)
      KIND_READ, KIND_READ_SIGN: port_b = bank_q[bank_b_r2];
      KIND_ZERO: port_b = '0;
      default: port_b = {64{sign_b}};
    endcase
  end

  always_ff @(posedge clk) begin
    read_a_data <= port_a;
    read_b_data <= port_b;
    if (valid_a_r2 && kind_a_r2 == KIND_READ_SIGN) begin
      sign_a <= port_a[63];
    end
    if (valid_b_r2 && kind_b_r2 == KIND_READ_SIGN) begin
      sign_b <= port_b[63];
    end
  end

  assign xfer_read_data = bank_q[bank_xfer_r2];

endmodule
