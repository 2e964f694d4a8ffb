// ============================================================================
// tpe_top.sv : engine top level with spine and four slices
// ============================================================================
module tpe_top
  import tpe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       arr_valid,
  output logic                       arr_ready,
  input  logic [ARR_W-1:0]           arr_data,
  input  logic                       post_valid,
  output logic                       post_ready,
  input  logic [POST_W-1:0]          post_data,
  output logic                       cpl_valid,
  input  logic                       cpl_ready,
  output logic [CPL_W-1:0]           cpl_data,
  output logic                       rel_valid,
  input  logic                       rel_ready,
  output logic [REL_W-1:0]           rel_data,
  input  logic                       hclk,
  input  logic                       hresetn,
  input  logic                       ahb_sel,
  input  logic [15:0]                ahb_addr,
  input  logic [1:0]                 ahb_trans,
  input  logic                       ahb_write,
  input  logic [2:0]                 ahb_size,
  input  logic [31:0]                ahb_wdata,
  input  logic                       ahb_ready,
  output logic                       ahb_readyout,
  output logic [31:0]                ahb_rdata,
  output logic                       ahb_resp,
  input  logic                       scan_en,
  input  logic                       test_mode,
  // The top's own chains exist only after scan insertion
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int ARR_FIELD_W = ARR_TAG_LSB + 16;
  localparam int CPL_FIELD_W = CPL_RECV_LSB + 9;
  localparam int SLICE_CHAINS_W = NUM_SLICES * SLICE_SCAN_CHAINS;

  // ==========================================================================
  // Core reset
  // ==========================================================================
  // Two plain stages after the synchronizer make the reset assert on a clk
  // edge as well, so the whole reset tree is timed. The first stage samples
  // the synchronizer's asynchronous assertion and the second resolves it.
  logic       reset_sync_n;
  logic [1:0] reset_stage;
  logic       core_rst_n;

  tpe_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], reset_sync_n};
  end

  assign core_rst_n = test_mode ? rst_n : reset_stage[1];

  // ==========================================================================
  // South edge
  // ==========================================================================
  logic                   core_ready;
  logic                   south_arr_valid;
  logic                   south_arr_ready;
  logic [ARR_FIELD_W-1:0] south_arr_data;
  logic                   south_post_valid;
  logic                   south_post_ready;
  logic [POST_W-1:0]      south_post_data;
  logic                   south_cpl_valid;
  logic                   south_cpl_ready;
  logic [CPL_FIELD_W-1:0] south_cpl_data;
  logic                   south_rel_valid;
  logic                   south_rel_ready;
  logic [REL_W-1:0]       south_rel_data;
  logic                   arr_taken;
  logic                   post_taken;
  logic                   cpl_sent;
  logic                   rel_sent;

  tpe_io_south u_io_south (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .accept           (core_ready),
    .arr_valid        (arr_valid),
    .arr_ready        (arr_ready),
    .arr_data         (arr_data),
    .post_valid       (post_valid),
    .post_ready       (post_ready),
    .post_data        (post_data),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .rel_valid        (rel_valid),
    .rel_ready        (rel_ready),
    .rel_data         (rel_data),
    .spine_arr_valid  (south_arr_valid),
    .spine_arr_ready  (south_arr_ready),
    .spine_arr_data   (south_arr_data),
    .spine_post_valid (south_post_valid),
    .spine_post_ready (south_post_ready),
    .spine_post_data  (south_post_data),
    .spine_cpl_valid  (south_cpl_valid),
    .spine_cpl_ready  (south_cpl_ready),
    .spine_cpl_data   (south_cpl_data),
    .spine_rel_valid  (south_rel_valid),
    .spine_rel_ready  (south_rel_ready),
    .spine_rel_data   (south_rel_data),
    .arr_taken        (arr_taken),
    .post_taken       (post_taken),
    .cpl_sent         (cpl_sent),
    .rel_sent         (rel_sent)
  );

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  logic [NUM_SLICES-1:0]  slice_arr_valid;
  logic [NUM_SLICES-1:0]  slice_arr_ready;
  logic [ARR_FIELD_W-1:0] mid_arr_data;
  logic [ARR_W-1:0]       slice_arr_data;
  logic [NUM_SLICES-1:0]  slice_post_valid;
  logic [NUM_SLICES-1:0]  slice_post_ready;
  logic [POST_W-1:0]      slice_post_data;

  tpe_dispatch #(
    .WIDTH      (ARR_FIELD_W),
    .SELECT_LSB (ARR_MSG_LSB + 8)
  ) u_arr_dispatch (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (south_arr_valid),
    .in_ready  (south_arr_ready),
    .in_data   (south_arr_data),
    .out_valid (slice_arr_valid),
    .out_ready (slice_arr_ready),
    .out_data  (mid_arr_data)
  );

  assign slice_arr_data = ARR_W'(mid_arr_data);

  tpe_dispatch #(
    .WIDTH      (POST_W),
    .SELECT_LSB (DESC_CTR_LSB + 8)
  ) u_post_dispatch (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (south_post_valid),
    .in_ready  (south_post_ready),
    .in_data   (south_post_data),
    .out_valid (slice_post_valid),
    .out_ready (slice_post_ready),
    .out_data  (slice_post_data)
  );

  // ==========================================================================
  // Slice output stations
  // ==========================================================================
  logic [NUM_SLICES-1:0]                   slice_cpl_valid;
  logic [NUM_SLICES-1:0]                   slice_cpl_ready;
  logic [NUM_SLICES-1:0][CPL_W-1:0]        slice_cpl_data;
  logic [NUM_SLICES-1:0]                   slice_rel_valid;
  logic [NUM_SLICES-1:0]                   slice_rel_ready;
  logic [NUM_SLICES-1:0][REL_W-1:0]        slice_rel_data;
  logic [NUM_SLICES-1:0]                   mid_cpl_valid;
  logic [NUM_SLICES-1:0]                   mid_cpl_ready;
  logic [NUM_SLICES-1:0][CPL_FIELD_W-1:0]  mid_cpl_data;
  logic [NUM_SLICES-1:0]                   mid_rel_valid;
  logic [NUM_SLICES-1:0]                   mid_rel_ready;
  logic [NUM_SLICES-1:0][REL_W-1:0]        mid_rel_data;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_egress
    tpe_station #(
      .WIDTH (CPL_FIELD_W)
    ) u_cpl_station (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .accept    (1'b1),
      .in_valid  (slice_cpl_valid[s]),
      .in_ready  (slice_cpl_ready[s]),
      .in_target (1'b1),
      .in_data   (slice_cpl_data[s][CPL_FIELD_W-1:0]),
      .out_valid (mid_cpl_valid[s]),
      .out_ready (mid_cpl_ready[s]),
      .out_data  (mid_cpl_data[s])
    );

    tpe_station #(
      .WIDTH (REL_W)
    ) u_rel_station (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .accept    (1'b1),
      .in_valid  (slice_rel_valid[s]),
      .in_ready  (slice_rel_ready[s]),
      .in_target (1'b1),
      .in_data   (slice_rel_data[s]),
      .out_valid (mid_rel_valid[s]),
      .out_ready (mid_rel_ready[s]),
      .out_data  (mid_rel_data[s])
    );
  end

  // ==========================================================================
  // Merge
  // ==========================================================================
  tpe_merge #(
    .WIDTH (CPL_FIELD_W)
  ) u_cpl_merge (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (mid_cpl_valid),
    .in_ready  (mid_cpl_ready),
    .in_data   (mid_cpl_data),
    .out_valid (south_cpl_valid),
    .out_ready (south_cpl_ready),
    .out_data  (south_cpl_data)
  );

  tpe_merge #(
    .WIDTH (REL_W)
  ) u_rel_merge (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (mid_rel_valid),
    .in_ready  (mid_rel_ready),
    .in_data   (mid_rel_data),
    .out_valid (south_rel_valid),
    .out_ready (south_rel_ready),
    .out_data  (south_rel_data)
  );

  // ==========================================================================
  // Register access
  // ==========================================================================
  logic                              fabric_issue;
  logic [NUM_SLICES:0]               fabric_target;
  logic [CFG_ADDR_W-1:0]             fabric_addr;
  logic                              fabric_write;
  logic                              fabric_done;
  logic [31:0]                       fabric_rdata;
  logic                              fabric_core_ready;
  logic                              fabric_core_down;
  logic                              fabric_resync;
  logic                              cfg_start;
  logic [NUM_SLICES:0]               cfg_start_target;
  logic [CFG_ADDR_W-1:0]             cfg_start_addr;
  logic                              cfg_start_write;
  logic [31:0]                       cfg_start_wdata;
  logic                              cfg_done;
  logic [31:0]                       cfg_result;
  logic [NUM_SLICES-1:0]             cfg_req_valid;
  logic                              cfg_req_write;
  logic [CFG_ADDR_W-1:0]             cfg_req_addr;
  logic [31:0]                       cfg_req_wdata;
  logic [NUM_SLICES-1:0]             cfg_rsp_valid;
  logic [NUM_SLICES-1:0][31:0]       cfg_rsp_rdata;
  logic [NUM_SLICES-1:0]             cfg_init_done;

  tpe_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .scan_en      (scan_en),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .core_issue   (fabric_issue),
    .core_target  (fabric_target),
    .core_addr    (fabric_addr),
    .core_write   (fabric_write),
    .core_done    (fabric_done),
    .core_rdata   (fabric_rdata),
    .core_ready   (fabric_core_ready),
    .core_down    (fabric_core_down),
    .resync       (fabric_resync)
  );

  tpe_cdc_bridge u_bridge (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .fabric_issue      (fabric_issue),
    .fabric_target     (fabric_target),
    .fabric_addr       (fabric_addr),
    .fabric_write      (fabric_write),
    .fabric_wdata      (ahb_wdata),
    .fabric_done       (fabric_done),
    .fabric_rdata      (fabric_rdata),
    .fabric_core_ready (fabric_core_ready),
    .fabric_core_down  (fabric_core_down),
    .fabric_resync     (fabric_resync),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_ready        (core_ready),
    .core_start        (cfg_start),
    .core_target       (cfg_start_target),
    .core_addr         (cfg_start_addr),
    .core_write        (cfg_start_write),
    .core_wdata        (cfg_start_wdata),
    .core_done         (cfg_done),
    .core_result       (cfg_result)
  );

  tpe_cfg u_cfg (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .arr_taken     (arr_taken),
    .post_taken    (post_taken),
    .cpl_sent      (cpl_sent),
    .rel_sent      (rel_sent),
    .start         (cfg_start),
    .start_target  (cfg_start_target),
    .start_addr    (cfg_start_addr),
    .start_write   (cfg_start_write),
    .start_wdata   (cfg_start_wdata),
    .done          (cfg_done),
    .result        (cfg_result),
    .core_ready    (core_ready),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .cfg_init_done (cfg_init_done)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================
  tpe_slice u_slice0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .arr_valid     (slice_arr_valid[0]),
    .arr_ready     (slice_arr_ready[0]),
    .arr_data      (slice_arr_data),
    .post_valid    (slice_post_valid[0]),
    .post_ready    (slice_post_ready[0]),
    .post_data     (slice_post_data),
    .cpl_valid     (slice_cpl_valid[0]),
    .cpl_ready     (slice_cpl_ready[0]),
    .cpl_data      (slice_cpl_data[0]),
    .rel_valid     (slice_rel_valid[0]),
    .rel_ready     (slice_rel_ready[0]),
    .rel_data      (slice_rel_data[0]),
    .cfg_req_valid (cfg_req_valid[0]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[0]),
    .cfg_rsp_rdata (cfg_rsp_rdata[0]),
    .cfg_init_done (cfg_init_done[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4:0]),
    .scan_out      (scan_out[4:0])
  );

  tpe_slice u_slice1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .arr_valid     (slice_arr_valid[1]),
    .arr_ready     (slice_arr_ready[1]),
    .arr_data      (slice_arr_data),
    .post_valid    (slice_post_valid[1]),
    .post_ready    (slice_post_ready[1]),
    .post_data     (slice_post_data),
    .cpl_valid     (slice_cpl_valid[1]),
    .cpl_ready     (slice_cpl_ready[1]),
    .cpl_data      (slice_cpl_data[1]),
    .rel_valid     (slice_rel_valid[1]),
    .rel_ready     (slice_rel_ready[1]),
    .rel_data      (slice_rel_data[1]),
    .cfg_req_valid (cfg_req_valid[1]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[1]),
    .cfg_rsp_rdata (cfg_rsp_rdata[1]),
    .cfg_init_done (cfg_init_done[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[9:5]),
    .scan_out      (scan_out[9:5])
  );

  tpe_slice u_slice2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .arr_valid     (slice_arr_valid[2]),
    .arr_ready     (slice_arr_ready[2]),
    .arr_data      (slice_arr_data),
    .post_valid    (slice_post_valid[2]),
    .post_ready    (slice_post_ready[2]),
    .post_data     (slice_post_data),
    .cpl_valid     (slice_cpl_valid[2]),
    .cpl_ready     (slice_cpl_ready[2]),
    .cpl_data      (slice_cpl_data[2]),
    .rel_valid     (slice_rel_valid[2]),
    .rel_ready     (slice_rel_ready[2]),
    .rel_data      (slice_rel_data[2]),
    .cfg_req_valid (cfg_req_valid[2]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[2]),
    .cfg_rsp_rdata (cfg_rsp_rdata[2]),
    .cfg_init_done (cfg_init_done[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[14:10]),
    .scan_out      (scan_out[14:10])
  );

  tpe_slice u_slice3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .arr_valid     (slice_arr_valid[3]),
    .arr_ready     (slice_arr_ready[3]),
    .arr_data      (slice_arr_data),
    .post_valid    (slice_post_valid[3]),
    .post_ready    (slice_post_ready[3]),
    .post_data     (slice_post_data),
    .cpl_valid     (slice_cpl_valid[3]),
    .cpl_ready     (slice_cpl_ready[3]),
    .cpl_data      (slice_cpl_data[3]),
    .rel_valid     (slice_rel_valid[3]),
    .rel_ready     (slice_rel_ready[3]),
    .rel_data      (slice_rel_data[3]),
    .cfg_req_valid (cfg_req_valid[3]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[3]),
    .cfg_rsp_rdata (cfg_rsp_rdata[3]),
    .cfg_init_done (cfg_init_done[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:15]),
    .scan_out      (scan_out[19:15])
  );

  // The top's own chains are stitched in the layout flow
  assign scan_out[TOP_SCAN_CHAINS-1:SLICE_CHAINS_W] = '0;

endmodule
