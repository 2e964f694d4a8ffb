// ============================================================================
// tpe_cfg.sv : core-side register access and engine counters
// ============================================================================
// The request fields come from the bridge's held registers in the hclk
// domain. They are stable whenever start is high and are captured only then.
module tpe_cfg
  import tpe_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Transfer strobes
  input  logic                             arr_taken,
  input  logic                             post_taken,
  input  logic                             cpl_sent,
  input  logic                             rel_sent,

  // Bridge
  input  logic                             start,
  input  logic [NUM_SLICES:0]              start_target,
  input  logic [CFG_ADDR_W-1:0]            start_addr,
  input  logic                             start_write,
  input  logic [31:0]                      start_wdata,
  output logic                             done,
  output logic [31:0]                      result,
  output logic                             core_ready,

  // Slices
  output logic [NUM_SLICES-1:0]            cfg_req_valid,
  output logic                             cfg_req_write,
  output logic [CFG_ADDR_W-1:0]            cfg_req_addr,
  output logic [31:0]                      cfg_req_wdata,
  input  logic [NUM_SLICES-1:0]            cfg_rsp_valid,
  input  logic [NUM_SLICES-1:0][31:0]      cfg_rsp_rdata,
  input  logic [NUM_SLICES-1:0]            cfg_init_done
);

  localparam int ENGINE = NUM_SLICES;

  // ==========================================================================
  // Engine counters
  // ==========================================================================
  // Each counter is split into halves. low_full marks the low half at all
  // ones, so the high half steps in the same cycle as the low half wraps and
  // neither carry chain is longer than 16 bits.
  logic [3:0]       count_step;
  logic [3:0][31:0] engine_count;

  assign count_step = {rel_sent, cpl_sent, post_taken, arr_taken};

  for (genvar k = 0; k < 4; k++) begin : g_count
    logic        low_clk;
    logic        high_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;

    tpe_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (count_step[k] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    tpe_clock_gate u_high_gate (
      .clk         (clk),
      .enable      ((count_step[k] && low_full) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!rst_n) begin
        low      <= '0;
        low_full <= 1'b0;
      end else begin
        low      <= low + 16'd1;
        low_full <= (low == 16'hFFFE);
      end
    end

    always_ff @(posedge high_clk) begin
      if (!rst_n) begin
        high <= '0;
      end else begin
        high <= high + 16'd1;
      end
    end

    assign engine_count[k] = {high, low};
  end

  // ==========================================================================
  // Slice requests
  // ==========================================================================
  logic                  engine_read;
  logic [NUM_SLICES-1:0] waiting;
  logic                  wdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_valid <= '0;
      engine_read   <= 1'b0;
    end else begin
      cfg_req_valid <= start_target[NUM_SLICES-1:0] & {NUM_SLICES{start}};
      engine_read   <= start && start_target[ENGINE];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cfg_req_write <= start_write;
      cfg_req_addr  <= start_addr;
    end
  end

  tpe_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    cfg_req_wdata <= start_wdata;
  end

  // ==========================================================================
  // Responses
  // ==========================================================================
  logic [NUM_SLICES-1:0] answered;
  logic [31:0]           slice_rdata;
  logic                  load_result;
  logic                  result_clk;

  // Only the slice that was asked answers, one pulse per request
  assign answered = cfg_rsp_valid & waiting;

  always_comb begin
    slice_rdata = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_rdata = slice_rdata | (cfg_rsp_rdata[s] & {32{waiting[s]}});
    end
  end

  assign load_result = engine_read || (|answered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      done    <= 1'b0;
    end else begin
      waiting <= (waiting & ~answered) | (start_target[NUM_SLICES-1:0] & {NUM_SLICES{start}});
      done    <= load_result;
    end
  end

  tpe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (load_result),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (engine_read) begin
      result <= engine_count[cfg_req_addr[1:0]];
    end else begin
      result <= slice_rdata;
    end
  end

  // ==========================================================================
  // Initialization
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &cfg_init_done;
    end
  end

endmodule
