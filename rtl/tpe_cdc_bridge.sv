// ============================================================================
// tpe_cdc_bridge.sv : register access crossing between hclk and clk
// ============================================================================
// A request flips req_toggle and a response flips rsp_toggle back to equal.
// The request fields and the result wait in registers while the toggles pass
// through tpe_sync, and they are read only once the toggle has arrived.
module tpe_cdc_bridge
  import tpe_pkg::*;
(
  // ==========================================================================
  // Fabric side
  // ==========================================================================
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  scan_en,
  input  logic                  fabric_issue,
  input  logic [NUM_SLICES:0]   fabric_target,
  input  logic [CFG_ADDR_W-1:0] fabric_addr,
  input  logic                  fabric_write,
  input  logic [31:0]           fabric_wdata,
  output logic                  fabric_done,
  output logic [31:0]           fabric_rdata,
  output logic                  fabric_core_ready,
  output logic                  fabric_core_down,
  output logic                  fabric_resync,

  // ==========================================================================
  // Core side
  // ==========================================================================
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_ready,
  output logic                  core_start,
  output logic [NUM_SLICES:0]   core_target,
  output logic [CFG_ADDR_W-1:0] core_addr,
  output logic                  core_write,
  output logic [31:0]           core_wdata,
  input  logic                  core_done,
  input  logic [31:0]           core_result
);

  logic req_toggle;
  logic rsp_toggle;
  logic resync_req;
  logic resync_ack;

  // ==========================================================================
  // Fabric side: held request
  // ==========================================================================
  logic wdata_clk;

  always_ff @(posedge hclk) begin
    if (fabric_issue) begin
      core_target <= fabric_target;
      core_addr   <= fabric_addr;
      core_write  <= fabric_write;
    end
  end

  tpe_clock_gate u_wdata_gate (
    .clk         (hclk),
    .enable      (fabric_issue),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    core_wdata <= fabric_wdata;
  end

  // ==========================================================================
  // Fabric side: synchronizers
  // ==========================================================================
  logic       rsp_seen;
  logic       rsp_level;
  logic       ack_seen;
  logic       ready_seen;
  logic [2:0] settle;

  tpe_sync u_rsp_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (rsp_toggle),
    .sync_out (rsp_seen)
  );

  tpe_sync u_ack_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (resync_ack),
    .sync_out (ack_seen)
  );

  tpe_sync u_ready_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (core_ready),
    .sync_out (ready_seen)
  );

  // A core reset clears rsp_toggle and core_ready on the same clk edge. The
  // response toggle takes one stage more, so the fabric side always sees the
  // core down first and never takes the cleared toggle as a response.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      rsp_level <= 1'b0;
    end else begin
      rsp_level <= rsp_seen;
    end
  end

  // ready_seen holds its reset value until the synchronizer has refilled,
  // which takes three cycles when its first stage resolves late. A low ready
  // counts as the core being down only after that.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  assign fabric_core_ready = ready_seen;
  assign fabric_core_down  = settle[2] && !ready_seen;

  // ==========================================================================
  // Fabric side: handshake and resync
  // ==========================================================================
  logic waiting;

  assign fabric_done   = waiting && !fabric_core_down && (rsp_level == req_toggle);
  assign fabric_rdata  = core_result;
  assign fabric_resync = resync_req;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      req_toggle <= 1'b0;
      waiting    <= 1'b0;
    end else if (fabric_core_down) begin
      req_toggle <= 1'b0;
      waiting    <= 1'b0;
    end else if (fabric_issue) begin
      req_toggle <= !req_toggle;
      waiting    <= 1'b1;
    end else if (fabric_done) begin
      waiting    <= 1'b0;
    end
  end

  // The request is held from the reset until the core side acknowledges, or
  // until the core is seen in reset, which realigns both sides by itself.
  // Accesses may follow before the acknowledge falls: the core side takes
  // none while it is high, and ack_seen restarts from 0 at every hresetn, so
  // an acknowledge that is still high belongs to a core side that has taken
  // nothing since it realigned.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      resync_req <= 1'b1;
    end else if (ack_seen || fabric_core_down) begin
      resync_req <= 1'b0;
    end
  end

  // ==========================================================================
  // Core side: synchronizers
  // ==========================================================================
  logic req_seen_sync;
  logic req_level;
  logic resync_seen;

  tpe_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_toggle),
    .sync_out (req_seen_sync)
  );

  tpe_sync u_resync_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (resync_req),
    .sync_out (resync_seen)
  );

  // The request toggle takes one stage more than the resync request. Both
  // change on the same hclk edge at a fabric reset, so the core side always
  // sees the resync first and never reads the dropped toggle as a request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_level <= 1'b0;
    end else begin
      req_level <= req_seen_sync;
    end
  end

  // ==========================================================================
  // Core side: handshake and resync
  // ==========================================================================
  logic req_taken;
  logic busy;

  assign core_start = core_ready && !resync_seen && !resync_ack && !busy
                      && (req_level != req_taken);

  // A request that meets a core reset is dropped by the fabric side before
  // the core is ready again, so requests are taken only while it is ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_taken  <= 1'b0;
      rsp_toggle <= 1'b0;
      busy       <= 1'b0;
      resync_ack <= 1'b0;
    end else if (resync_seen && !resync_ack) begin
      if (!busy) begin
        req_taken  <= 1'b0;
        rsp_toggle <= 1'b0;
        resync_ack <= 1'b1;
      end else if (core_done) begin
        busy <= 1'b0;
      end
    end else begin
      if (!resync_seen) begin
        resync_ack <= 1'b0;
      end
      if (core_start) begin
        req_taken <= req_level;
        busy      <= 1'b1;
      end else if (core_done) begin
        busy       <= 1'b0;
        rsp_toggle <= !rsp_toggle;
      end
    end
  end

endmodule
