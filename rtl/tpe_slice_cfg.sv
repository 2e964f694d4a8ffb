// ============================================================================
// tpe_slice_cfg.sv : slice register access and status counters
// ============================================================================
module tpe_slice_cfg
  import tpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration port
  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [9:0]  cfg_req_addr,
  // COUNT takes bits 20:0 and no register is wider
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cfg_req_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        cfg_rsp_valid,
  output logic [31:0] cfg_rsp_rdata,

  // Status events from the scoreboard
  input  logic        stat_duplicate,
  input  logic        stat_stale,
  input  logic        stat_error,
  input  logic        stat_abort,

  // Counter slot
  output logic        slot_valid,
  output logic        slot_write,
  output logic [7:0]  slot_ctr,
  output logic [20:0] slot_wdata,
  input  logic        slot_taken,
  input  logic        slot_done,
  input  logic [63:0] slot_word
);

  // ==========================================================================
  // Request registers
  // ==========================================================================
  // The spine sends the next request only after this one's response, so the
  // request registers hold it until then
  logic        request;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [20:0] request_wdata;
  logic        request_clk;

  tpe_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_req_write;
    request_addr  <= cfg_req_addr;
    request_wdata <= cfg_req_wdata[20:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req_valid;
    end
  end

  // ==========================================================================
  // Status counters
  // ==========================================================================
  logic [3:0]  stat_event;
  logic [31:0] stat_count [4];

  assign stat_event = {stat_abort, stat_error, stat_stale, stat_duplicate};

  // Each counter counts in two halves, and the upper half steps on the event
  // after the lower one reached all ones, so no carry crosses 32 bits
  for (genvar index = 0; index < 4; index++) begin : g_status
    logic        status_clk;
    logic [15:0] status_low;
    logic [15:0] status_high;
    logic        low_full;

    tpe_clock_gate u_status_gate (
      .clk         (clk),
      .enable      (stat_event[index] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
      if (!rst_n) begin
        status_low  <= 16'd0;
        status_high <= 16'd0;
        low_full    <= 1'b0;
      end else begin
        status_low <= status_low + 16'd1;
        low_full   <= (status_low == 16'hFFFE);
        if (low_full) begin
          status_high <= status_high + 16'd1;
        end
      end
    end

    assign stat_count[index] = {status_high, status_low};
  end

  // ==========================================================================
  // Counter access
  // ==========================================================================
  logic status_access;
  logic threshold_access;
  logic slot_access;
  logic slot_wait;

  assign status_access    = request_addr[CFG_ADDR_W-1];
  assign threshold_access = request_addr[0];

  // Writes to THRESHOLD or to a status counter change nothing
  assign slot_access = request && !status_access && !(request_write && threshold_access);

  assign slot_write = request_write;
  assign slot_ctr   = request_addr[8:1];
  assign slot_wdata = request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_wait  <= 1'b0;
    end else begin
      if (slot_access) begin
        slot_valid <= 1'b1;
      end else if (slot_taken) begin
        slot_valid <= 1'b0;
      end
      if (slot_taken) begin
        slot_wait <= 1'b1;
      end else if (slot_done) begin
        slot_wait <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================
  logic        respond;
  logic [31:0] response;
  logic        response_clk;

  assign respond = (request && !slot_access) || (slot_wait && slot_done);

  always_comb begin
    response = 32'd0;
    if (!request_write) begin
      if (status_access) begin
        response = stat_count[request_addr[1:0]];
      end else if (threshold_access) begin
        response[31]   = slot_word[CW_ARMED_BIT];
        response[19:0] = slot_word[CW_THR_LSB +: 20];
      end else begin
        response[20:0] = slot_word[CW_COUNT_LSB +: 21];
      end
    end
  end

  tpe_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    cfg_rsp_rdata <= response;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= respond;
    end
  end

endmodule
