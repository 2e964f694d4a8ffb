// ============================================================================
// tpe_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================
module tpe_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic meta;
  logic stage;

  // Assertion is asynchronous, release is on clk
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta  <= 1'b0;
      stage <= 1'b0;
    end else begin
      meta  <= 1'b1;
      stage <= meta;
    end
  end

  assign sync_rst_n = test_mode ? async_rst_n : stage;

endmodule
