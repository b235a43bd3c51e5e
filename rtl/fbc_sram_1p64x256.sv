// Single-port 64x256 SRAM wrapper with its clock gated by the chip enable.
module fbc_sram_1p64x256 (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clk;

  fbc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | rst),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk    (macro_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
