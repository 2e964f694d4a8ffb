// ============================================================================
// tpe_merge.sv : round-robin merge of the slices' stations
// ============================================================================
// The merge sits between the slices' mid stations and a south output station.
// Its grant depends only on registers, so no path runs back into a slice.
module tpe_merge
  import tpe_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [NUM_SLICES-1:0]            in_valid,
  output logic [NUM_SLICES-1:0]            in_ready,
  input  logic [NUM_SLICES-1:0][WIDTH-1:0] in_data,
  output logic                             out_valid,
  input  logic                             out_ready,
  output logic [WIDTH-1:0]                 out_data
);

  logic [NUM_SLICES-1:0] eligible;
  logic [NUM_SLICES-1:0] masked;
  logic [NUM_SLICES-1:0] candidates;
  logic [NUM_SLICES-1:0] pick;
  logic [NUM_SLICES-1:0] eligible_next;
  logic                  found;
  logic                  below;

  // Round-robin pick
  assign masked     = in_valid & eligible;
  assign candidates = (|masked) ? masked : in_valid;

  always_comb begin
    found = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      pick[s] = candidates[s] && !found;
      found   = found || candidates[s];
    end
  end

  assign in_ready  = pick & {NUM_SLICES{out_ready}};
  assign out_valid = |in_valid;

  // Data select
  always_comb begin
    out_data = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      out_data = out_data | (in_data[s] & {WIDTH{pick[s]}});
    end
  end

  // Slices after the last grant go first next time
  always_comb begin
    below = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      eligible_next[s] = below;
      below            = below || pick[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '1;
    end else if (out_valid && out_ready) begin
      eligible <= eligible_next;
    end
  end

endmodule
