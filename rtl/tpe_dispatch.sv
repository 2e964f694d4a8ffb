// ============================================================================
// tpe_dispatch.sv : slice decode and mid station of one inbound bus
// ============================================================================
module tpe_dispatch
  import tpe_pkg::*;
#(
  parameter int WIDTH      = 64,
  parameter int SELECT_LSB = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [WIDTH-1:0]      in_data,
  output logic [NUM_SLICES-1:0] out_valid,
  input  logic [NUM_SLICES-1:0] out_ready,
  output logic [WIDTH-1:0]      out_data
);

  logic [NUM_SLICES-1:0] target;

  // Slice select from the ID's top bits
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      target[s] = (in_data[SELECT_LSB +: 2] == 2'(s));
    end
  end

  tpe_station #(
    .WIDTH   (WIDTH),
    .OUTPUTS (NUM_SLICES)
  ) u_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept    (1'b1),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_target (target),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule
