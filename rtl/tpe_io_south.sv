// ============================================================================
// tpe_io_south.sv : south-edge interface registers
// ============================================================================
// Arrival bits 127 to 59 and completion bit 63 carry no field, so they are
// not registered. The counts of transfers are registered here, next to the
// handshakes they sample, and counted at the mid station.
module tpe_io_south
  import tpe_pkg::*;
#(
  parameter int ARR_FIELD_W = ARR_TAG_LSB + 16,
  parameter int CPL_FIELD_W = CPL_RECV_LSB + 9
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   accept,

  // Ports
  input  logic                   arr_valid,
  output logic                   arr_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ARR_W-1:0]       arr_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   post_valid,
  output logic                   post_ready,
  input  logic [POST_W-1:0]      post_data,
  output logic                   cpl_valid,
  input  logic                   cpl_ready,
  output logic [CPL_W-1:0]       cpl_data,
  output logic                   rel_valid,
  input  logic                   rel_ready,
  output logic [REL_W-1:0]       rel_data,

  // Spine
  output logic                   spine_arr_valid,
  input  logic                   spine_arr_ready,
  output logic [ARR_FIELD_W-1:0] spine_arr_data,
  output logic                   spine_post_valid,
  input  logic                   spine_post_ready,
  output logic [POST_W-1:0]      spine_post_data,
  input  logic                   spine_cpl_valid,
  output logic                   spine_cpl_ready,
  input  logic [CPL_FIELD_W-1:0] spine_cpl_data,
  input  logic                   spine_rel_valid,
  output logic                   spine_rel_ready,
  input  logic [REL_W-1:0]       spine_rel_data,

  // Transfer strobes
  output logic                   arr_taken,
  output logic                   post_taken,
  output logic                   cpl_sent,
  output logic                   rel_sent
);

  // ==========================================================================
  // Inbound
  // ==========================================================================
  tpe_station #(
    .WIDTH (ARR_FIELD_W)
  ) u_arr_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept    (accept),
    .in_valid  (arr_valid),
    .in_ready  (arr_ready),
    .in_target (1'b1),
    .in_data   (arr_data[ARR_FIELD_W-1:0]),
    .out_valid (spine_arr_valid),
    .out_ready (spine_arr_ready),
    .out_data  (spine_arr_data)
  );

  tpe_station #(
    .WIDTH (POST_W)
  ) u_post_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept    (accept),
    .in_valid  (post_valid),
    .in_ready  (post_ready),
    .in_target (1'b1),
    .in_data   (post_data),
    .out_valid (spine_post_valid),
    .out_ready (spine_post_ready),
    .out_data  (spine_post_data)
  );

  // ==========================================================================
  // Outbound
  // ==========================================================================
  logic [CPL_FIELD_W-1:0] cpl_fields;

  tpe_station #(
    .WIDTH (CPL_FIELD_W)
  ) u_cpl_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept    (1'b1),
    .in_valid  (spine_cpl_valid),
    .in_ready  (spine_cpl_ready),
    .in_target (1'b1),
    .in_data   (spine_cpl_data),
    .out_valid (cpl_valid),
    .out_ready (cpl_ready),
    .out_data  (cpl_fields)
  );

  assign cpl_data = CPL_W'(cpl_fields);

  tpe_station #(
    .WIDTH (REL_W)
  ) u_rel_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept    (1'b1),
    .in_valid  (spine_rel_valid),
    .in_ready  (spine_rel_ready),
    .in_target (1'b1),
    .in_data   (spine_rel_data),
    .out_valid (rel_valid),
    .out_ready (rel_ready),
    .out_data  (rel_data)
  );

  // ==========================================================================
  // Transfer strobes
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arr_taken  <= 1'b0;
      post_taken <= 1'b0;
      cpl_sent   <= 1'b0;
      rel_sent   <= 1'b0;
    end else begin
      arr_taken  <= arr_valid && arr_ready;
      post_taken <= post_valid && post_ready;
      cpl_sent   <= cpl_valid && cpl_ready && !cpl_fields[CPL_ABORT_BIT];
      rel_sent   <= rel_valid && rel_ready;
    end
  end

endmodule
