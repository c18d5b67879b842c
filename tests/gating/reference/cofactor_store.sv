// Cofactor store

module cofactor_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic        access_queue,
  input  logic [2:0]  access_region,
  input  logic [4:0]  access_limb,
  input  logic        access_half,
  input  logic        access_advance,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // matrix queue pointers
  logic [4:0] head;
  logic [4:0] tail;
  logic [5:0] count;
  logic       full;
  logic       empty;

  assign full = count[5];
  assign empty = (count == 6'd0);

  // A push into a full queue and a pop from an empty one change nothing.
  logic       push;
  logic       pop;
  logic       enable;
  logic [7:0] address;

  assign push = access_valid && access_queue && access_write && access_advance && !full;
  assign pop = access_valid && access_queue && !access_write && access_advance && !empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 5'd0;
      tail <= 5'd0;
      count <= 6'd0;
    end else begin
      if (push) begin
        tail <= tail + 5'd1;
        count <= count + 6'd1;
      end
      if (pop) begin
        head <= head + 5'd1;
        count <= count - 6'd1;
      end
    end
  end

  // regions in words 0 to 191, queue entries in words 192 to 255
  always_comb begin
    enable = access_valid && !(access_queue && access_write && full);
    if (!access_queue) begin
      address = {access_region, access_limb};
    end else if (access_write) begin
      address = {2'b11, tail, access_half};
    end else begin
      address = {2'b11, head, access_half};
    end
  end

  logic [63:0] ram_read;
  logic [63:0] ram_q;

  sram_256x64 u_ram (
    .clk        (clk),
    .enable     (enable),
    .write      (access_write),
    .address    (address),
    .write_data (write_data),
    .read_data  (ram_read)
  );

  // register the macro output, then the port
  always_ff @(posedge clk) begin
    ram_q <= ram_read;
    read_data <= ram_q;
  end

endmodule
