// Single-port SRAM wrapper

module sram_256x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // stop the macro clock in cycles without an access
  // The macro charges its clock pin on every edge, chip enable or not, and does nothing without
  // an access, so its read data holds either way. The gate passes every edge during reset.
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // macro, read data valid one cycle after the access
  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
