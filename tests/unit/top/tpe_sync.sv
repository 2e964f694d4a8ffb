// ============================================================================
// tpe_sync.sv : synchronizer model with a drawn resolution delay
// ============================================================================
// Stands in for the RTL synchronizer in the top's unit tests. A change of the
// input is taken at the first edge or, when drawn, at the second, as a first
// stage that goes metastable and resolves to the old value would do. Crossings
// whose order rests on synchronizer delays are then seen in both orders.
module tpe_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic meta;
  logic late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta     <= RESET_VALUE;
      late     <= 1'b0;
      sync_out <= RESET_VALUE;
    end else begin
      if (async_in != meta && !late && $urandom_range(1) == 1) begin
        late <= 1'b1;
      end else begin
        meta <= async_in;
        late <= 1'b0;
      end
      sync_out <= meta;
    end
  end

endmodule
