// ============================================================================
// tpe_sram_64x256.sv : single-port SRAM wrapper
// ============================================================================
// Read data is valid in the cycle after a read only.
module tpe_sram_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic macro_clk;

  // The SRAMs are not scanned, so the test enable is tied low and the macro
  // is clocked only in cycles with its chip enable high, in shift as well.
  tpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
