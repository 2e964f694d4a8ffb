// ============================================================================
// xprop_tb.sv : unknown control outputs of the top after reset
// ============================================================================
`timescale 1ns/1ps

module xprop_tb;

  import tpe_pkg::*;

  localparam real CLK_HALF_NS   = 0.625;
  localparam real HCLK_HALF_NS  = 1.25;
  localparam int  RESET_CYCLES  = 16;
  localparam int  HRESET_CYCLES = 8;
  localparam int  CHECK_CYCLES  = 600;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;

  // The fabric clock starts out of phase with the core clock
  initial begin
    #(0.37);
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================
  // Every input is known from time zero. The data ports stay idle and the
  // outputs are always ready.
  logic                       rst_n     = 1'b0;
  logic                       hresetn   = 1'b0;
  logic                       arr_valid = 1'b0;
  logic [ARR_W-1:0]           arr_data  = '0;
  logic                       post_valid = 1'b0;
  logic [POST_W-1:0]          post_data = '0;
  logic                       cpl_ready = 1'b1;
  logic                       rel_ready = 1'b1;
  logic                       ahb_sel   = 1'b0;
  logic [15:0]                ahb_addr  = '0;
  logic [1:0]                 ahb_trans = '0;
  logic                       ahb_write = 1'b0;
  logic [2:0]                 ahb_size  = 3'd2;
  logic [31:0]                ahb_wdata = '0;
  logic                       ahb_ready = 1'b1;
  logic                       scan_en   = 1'b0;
  logic                       test_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in   = '0;

  // ==========================================================================
  // Outputs
  // ==========================================================================
  logic                       arr_ready;
  logic                       post_ready;
  logic                       cpl_valid;
  logic [CPL_W-1:0]           cpl_data;
  logic                       rel_valid;
  logic [REL_W-1:0]           rel_data;
  logic                       ahb_readyout;
  logic [31:0]                ahb_rdata;
  logic                       ahb_resp;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  tpe_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .arr_valid    (arr_valid),
    .arr_ready    (arr_ready),
    .arr_data     (arr_data),
    .post_valid   (post_valid),
    .post_ready   (post_ready),
    .post_data    (post_data),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data),
    .rel_valid    (rel_valid),
    .rel_ready    (rel_ready),
    .rel_data     (rel_data),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Reset
  // ==========================================================================
  initial begin
    repeat (HRESET_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Outputs are sampled at the falling edge, half a cycle from the edges
  // that change them.
  logic fabric_checked = 1'b0;
  int   core_cycles    = 0;
  int   fabric_cycles  = 0;
  int   unknowns       = 0;

  always @(negedge clk) begin
    if (rst_n && hresetn) begin
      core_cycles <= core_cycles + 1;
      if ($isunknown({arr_ready, post_ready, cpl_valid, rel_valid})) begin
        unknowns <= unknowns + 1;
        $error("XPROP clk cycle %0d: arr_ready %b post_ready %b cpl_valid %b rel_valid %b",
               core_cycles, arr_ready, post_ready, cpl_valid, rel_valid);
      end
    end
  end

  always @(negedge hclk) begin
    if (rst_n && hresetn) begin
      fabric_checked <= 1'b1;
      fabric_cycles  <= fabric_cycles + 1;
      if ($isunknown({ahb_readyout, ahb_resp})) begin
        unknowns <= unknowns + 1;
        $error("XPROP hclk cycle %0d: ahb_readyout %b ahb_resp %b",
               fabric_cycles, ahb_readyout, ahb_resp);
      end
    end
  end

`ifdef XPROP_NETLIST
  // ==========================================================================
  // Slice boundaries
  // ==========================================================================
  // Each slice is hardened on its own, so the netlist run also judges the
  // control outputs of every slice instance. With idle inputs an unknown
  // there need not reach the top's ports.
  localparam int SLICES = 4;

  wire [5:0] slice_controls [SLICES];
  assign slice_controls[0] = {dut.u_slice0.arr_ready, dut.u_slice0.post_ready, dut.u_slice0.cpl_valid,
                              dut.u_slice0.rel_valid, dut.u_slice0.cfg_rsp_valid, dut.u_slice0.cfg_init_done};
  assign slice_controls[1] = {dut.u_slice1.arr_ready, dut.u_slice1.post_ready, dut.u_slice1.cpl_valid,
                              dut.u_slice1.rel_valid, dut.u_slice1.cfg_rsp_valid, dut.u_slice1.cfg_init_done};
  assign slice_controls[2] = {dut.u_slice2.arr_ready, dut.u_slice2.post_ready, dut.u_slice2.cpl_valid,
                              dut.u_slice2.rel_valid, dut.u_slice2.cfg_rsp_valid, dut.u_slice2.cfg_init_done};
  assign slice_controls[3] = {dut.u_slice3.arr_ready, dut.u_slice3.post_ready, dut.u_slice3.cpl_valid,
                              dut.u_slice3.rel_valid, dut.u_slice3.cfg_rsp_valid, dut.u_slice3.cfg_init_done};

  int slice_unknowns = 0;

  always @(negedge clk) begin
    if (rst_n && hresetn) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if ($isunknown(slice_controls[slice])) begin
          slice_unknowns <= slice_unknowns + 1;
          $error("XPROP clk cycle %0d: u_slice%0d arr_ready %b post_ready %b cpl_valid %b rel_valid %b cfg_rsp_valid %b cfg_init_done %b",
                 core_cycles, slice, slice_controls[slice][5], slice_controls[slice][4],
                 slice_controls[slice][3], slice_controls[slice][2], slice_controls[slice][1],
                 slice_controls[slice][0]);
        end
      end
    end
  end
`endif

  // ==========================================================================
  // End
  // ==========================================================================
  // The run covers the slices' SRAM initialization, which ends with
  // arr_ready and post_ready rising.
  logic ready_seen = 1'b0;

  always @(posedge clk) begin
    if (arr_ready === 1'b1 && post_ready === 1'b1) begin
      ready_seen <= 1'b1;
    end
  end

  initial begin
    wait (core_cycles == CHECK_CYCLES);
    @(negedge clk);
`ifdef XPROP_NETLIST
    unknowns += slice_unknowns;
`endif
    if (!ready_seen) begin
      $error("XPROP the engine never became ready in %0d cycles", CHECK_CYCLES);
    end
    if (!fabric_checked) begin
      $error("XPROP no hclk cycle was checked");
    end
    if (unknowns == 0 && fabric_checked) begin
      $display("XPROP outputs known in %0d clk and %0d hclk cycles", core_cycles, fabric_cycles);
    end else begin
      $display("XPROP outputs unknown in %0d samples of %0d clk and %0d hclk cycles",
               unknowns, core_cycles, fabric_cycles);
    end
    $finish;
  end

endmodule
