// ============================================================================
// tpe_ahb_slave.sv : AHB-Lite slave and fabric registers
// ============================================================================
module tpe_ahb_slave
  import tpe_pkg::*;
(
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  scan_en,

  // AHB-Lite
  input  logic                  ahb_sel,
  input  logic [15:0]           ahb_addr,
  // NONSEQ and SEQ are served alike, so bit 0 is not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]            ahb_trans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  ahb_write,
  input  logic [2:0]            ahb_size,
  input  logic                  ahb_ready,
  output logic                  ahb_readyout,
  output logic [31:0]           ahb_rdata,
  output logic                  ahb_resp,

  // Bridge
  output logic                  core_issue,
  output logic [NUM_SLICES:0]   core_target,
  output logic [CFG_ADDR_W-1:0] core_addr,
  output logic                  core_write,
  input  logic                  core_done,
  input  logic [31:0]           core_rdata,
  input  logic                  core_ready,
  input  logic                  core_down,
  input  logic                  resync
);

  localparam logic [23:0] ID_NAME  = 24'h54_5045;
  localparam logic [7:0]  REVISION = 8'h05;
  localparam int          ENGINE   = NUM_SLICES;

  // ==========================================================================
  // Revision byte
  // ==========================================================================
  logic [7:0] revision;

  tpe_revision #(
    .REVISION (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic                  take;
  logic                  word;
  logic                  is_id;
  logic                  is_status;
  logic                  is_engine;
  logic                  is_slice_status;
  logic                  is_counter;
  logic                  mapped;
  logic                  writable;
  logic                  refused;
  logic                  fabric_read;
  logic [1:0]            slice;
  logic [NUM_SLICES:0]   target;
  logic [CFG_ADDR_W-1:0] slice_addr;

  assign take = ahb_sel && ahb_trans[1] && ahb_ready;
  assign word = (ahb_size == 3'd2) && (ahb_addr[1:0] == 2'b00);

  // Register map
  assign is_id           = (ahb_addr[15:2] == 14'h0000);
  assign is_status       = (ahb_addr[15:2] == 14'h0001);
  assign is_engine       = (ahb_addr[15:4] == 12'h001);
  assign is_slice_status = (ahb_addr[15:6] == 10'h004);
  assign is_counter      = (ahb_addr[15:13] == 3'b001);

  assign mapped      = is_id || is_status || is_engine || is_slice_status || is_counter;
  assign writable    = is_counter && !ahb_addr[2];
  assign refused     = !word || !mapped || (ahb_write && !writable);
  assign fabric_read = is_id || is_status;

  // Slice and slice register address
  assign slice      = is_counter ? ahb_addr[12:11] : ahb_addr[5:4];
  assign slice_addr = is_counter ? {1'b0, ahb_addr[10:3], ahb_addr[2]}
                                 : {1'b1, 7'd0, ahb_addr[3:2]};

  always_comb begin
    target = '0;
    if (is_engine) begin
      target[ENGINE] = 1'b1;
    end else begin
      target[{1'b0, slice}] = 1'b1;
    end
  end

  // ==========================================================================
  // Data phase
  // ==========================================================================
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_ERROR,
    PHASE_HOLD,
    PHASE_WAIT
  } phase_t;

  phase_t phase;
  logic   load_rdata;
  logic   rdata_clk;

  assign core_issue = (phase == PHASE_HOLD) && !core_down && core_ready && !resync;

  // Fabric registers answer from the address phase, core registers from the
  // bridge.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase        <= PHASE_IDLE;
      ahb_readyout <= 1'b1;
      ahb_resp     <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          ahb_readyout <= 1'b1;
          ahb_resp     <= 1'b0;
          if (take && refused) begin
            phase        <= PHASE_ERROR;
            ahb_readyout <= 1'b0;
            ahb_resp     <= 1'b1;
          end else if (take && !fabric_read) begin
            phase        <= PHASE_HOLD;
            ahb_readyout <= 1'b0;
          end
        end
        PHASE_ERROR: begin
          phase        <= PHASE_IDLE;
          ahb_readyout <= 1'b1;
        end
        PHASE_HOLD: begin
          if (core_down) begin
            phase    <= PHASE_ERROR;
            ahb_resp <= 1'b1;
          end else if (core_issue) begin
            phase <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (core_down) begin
            phase    <= PHASE_ERROR;
            ahb_resp <= 1'b1;
          end else if (core_done) begin
            phase        <= PHASE_IDLE;
            ahb_readyout <= 1'b1;
          end
        end
      endcase
    end
  end

  // Request fields for the bridge
  always_ff @(posedge hclk) begin
    if ((phase == PHASE_IDLE) && take) begin
      core_target <= target;
      core_addr   <= is_engine ? CFG_ADDR_W'(ahb_addr[3:2]) : slice_addr;
      core_write  <= ahb_write;
    end
  end

  // Read data
  assign load_rdata = ((phase == PHASE_IDLE) && take && fabric_read)
                      || ((phase == PHASE_WAIT) && core_done);

  tpe_clock_gate u_rdata_gate (
    .clk         (hclk),
    .enable      (load_rdata),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (phase == PHASE_WAIT) begin
      ahb_rdata <= core_rdata;
    end else if (is_status) begin
      ahb_rdata <= {30'd0, resync, core_ready};
    end else begin
      ahb_rdata <= {ID_NAME, revision};
    end
  end

endmodule
