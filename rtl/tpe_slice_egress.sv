// ============================================================================
// tpe_slice_egress.sv : completion and release port registers
// ============================================================================
module tpe_slice_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Completions from the scoreboard
  input  logic         event_valid,
  output logic         event_ready,
  input  logic [63:0]  event_data,
  input  logic         event_increment,
  input  logic [7:0]   event_ctr,

  // Increments to the counter slot
  output logic         inc_valid,
  output logic [7:0]   inc_ctr,
  input  logic         inc_space,

  // Completion port
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  // Releases from the store, sent only when there is room
  input  logic         release_load,
  input  logic [255:0] release_data,
  output logic [1:0]   release_held,

  // Release port
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [255:0] rel_data
);

  // ==========================================================================
  // Completion register C and its skid
  // ==========================================================================
  logic        cpl_skid_valid;
  logic [63:0] cpl_skid_data;
  logic        cpl_take;
  logic        cpl_free;
  logic        cpl_out_load;
  logic        cpl_skid_load;
  logic        cpl_out_clk;
  logic        cpl_skid_clk;

  // The increment leaves with the event, so both must have room
  assign event_ready = !cpl_skid_valid && inc_space;
  assign cpl_take    = event_valid && event_ready;
  assign inc_valid   = cpl_take && event_increment;
  assign inc_ctr     = event_ctr;

  assign cpl_free      = !cpl_valid || cpl_ready;
  assign cpl_out_load  = cpl_free && (cpl_skid_valid || cpl_take);
  assign cpl_skid_load = cpl_take && !cpl_free;

  tpe_clock_gate u_cpl_out_gate (
    .clk         (clk),
    .enable      (cpl_out_load),
    .test_enable (scan_en),
    .gated_clk   (cpl_out_clk)
  );

  tpe_clock_gate u_cpl_skid_gate (
    .clk         (clk),
    .enable      (cpl_skid_load),
    .test_enable (scan_en),
    .gated_clk   (cpl_skid_clk)
  );

  always_ff @(posedge cpl_out_clk) begin
    cpl_data <= cpl_skid_valid ? cpl_skid_data : event_data;
  end

  always_ff @(posedge cpl_skid_clk) begin
    cpl_skid_data <= event_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid      <= 1'b0;
      cpl_skid_valid <= 1'b0;
    end else begin
      if (cpl_free) begin
        cpl_valid      <= cpl_skid_valid || cpl_take;
        cpl_skid_valid <= 1'b0;
      end else if (cpl_take) begin
        cpl_skid_valid <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Release register and its skid
  // ==========================================================================
  logic         rel_skid_valid;
  logic [255:0] rel_skid_data;
  logic         rel_free;
  logic         rel_out_load;
  logic         rel_skid_load;
  logic         rel_out_clk;
  logic         rel_skid_clk;

  assign release_held = 2'(rel_valid) + 2'(rel_skid_valid);

  assign rel_free      = !rel_valid || rel_ready;
  assign rel_out_load  = rel_free && (rel_skid_valid || release_load);
  assign rel_skid_load = release_load && !(rel_free && !rel_skid_valid);

  tpe_clock_gate u_rel_out_gate (
    .clk         (clk),
    .enable      (rel_out_load),
    .test_enable (scan_en),
    .gated_clk   (rel_out_clk)
  );

  tpe_clock_gate u_rel_skid_gate (
    .clk         (clk),
    .enable      (rel_skid_load),
    .test_enable (scan_en),
    .gated_clk   (rel_skid_clk)
  );

  always_ff @(posedge rel_out_clk) begin
    rel_data <= rel_skid_valid ? rel_skid_data : release_data;
  end

  always_ff @(posedge rel_skid_clk) begin
    rel_skid_data <= release_data;
  end

  // With the skid full and the port free, the skid moves out and a landing
  // release takes its place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid      <= 1'b0;
      rel_skid_valid <= 1'b0;
    end else begin
      if (rel_free) begin
        rel_valid      <= rel_skid_valid || release_load;
        rel_skid_valid <= rel_skid_valid && release_load;
      end else if (release_load) begin
        rel_skid_valid <= 1'b1;
      end
    end
  end

endmodule
