// ============================================================================
// tpe_sram_256x128.sv : single-port SRAM wrapper
// ============================================================================
// Read data is valid in the cycle after a read only.
module tpe_sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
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

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
