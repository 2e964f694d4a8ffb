// ============================================================================
// tpe_station.sv : two-entry skid-buffer station
// ============================================================================
// A station with several outputs keeps one valid bit per output, so each
// consumer sees its own valid straight from a register. The entry's target
// travels with it from in_target, which must be one-hot.
module tpe_station #(
  parameter int WIDTH   = 64,
  parameter int OUTPUTS = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               accept,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [OUTPUTS-1:0] in_target,
  input  logic [WIDTH-1:0]   in_data,
  output logic [OUTPUTS-1:0] out_valid,
  input  logic [OUTPUTS-1:0] out_ready,
  output logic [WIDTH-1:0]   out_data
);

  // ==========================================================================
  // Control
  // ==========================================================================
  logic [OUTPUTS-1:0] skid_valid;
  logic [OUTPUTS-1:0] head_valid_next;
  logic [OUTPUTS-1:0] skid_valid_next;
  logic               head_full;
  logic               skid_full;
  logic               push;
  logic               pop;
  logic               head_free;
  logic               load_head;
  logic               load_skid;
  logic               skid_full_next;

  assign head_full = |out_valid;
  assign skid_full = |skid_valid;
  assign push      = in_valid && in_ready;
  assign pop       = |(out_valid & out_ready);
  assign head_free = !head_full || pop;
  assign load_head = head_free && (skid_full || push);
  assign load_skid = !head_free && push;

  // The skid entry only fills while the head is held, and empties first
  assign skid_full_next = !head_free && (push || skid_full);

  always_comb begin
    head_valid_next = out_valid;
    skid_valid_next = skid_valid;
    if (head_free) begin
      skid_valid_next = '0;
      if (skid_full) begin
        head_valid_next = skid_valid;
      end else if (push) begin
        head_valid_next = in_target;
      end else begin
        head_valid_next = '0;
      end
    end else if (push) begin
      skid_valid_next = in_target;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= '0;
      skid_valid <= '0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= head_valid_next;
      skid_valid <= skid_valid_next;
      in_ready   <= accept && !skid_full_next;
    end
  end

  // ==========================================================================
  // Data
  // ==========================================================================
  logic [WIDTH-1:0] skid_data;
  logic [WIDTH-1:0] head_data_next;

  assign head_data_next = skid_full ? skid_data : in_data;

  if (WIDTH >= 32) begin : g_gated
    logic head_clk;
    logic skid_clk;

    tpe_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (load_head),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    tpe_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (load_skid),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge head_clk) begin
      out_data <= head_data_next;
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= in_data;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (load_head) begin
        out_data <= head_data_next;
      end
    end

    always_ff @(posedge clk) begin
      if (load_skid) begin
        skid_data <= in_data;
      end
    end
  end

endmodule
