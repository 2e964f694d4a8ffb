// ============================================================================
// tpe_slice.sv : reassembly slice partition
// ============================================================================
module tpe_slice
  import tpe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         arr_valid,
  output logic                         arr_ready,
  input  logic [ARR_W-1:0]             arr_data,

  input  logic                         post_valid,
  output logic                         post_ready,
  input  logic [POST_W-1:0]            post_data,

  output logic                         cpl_valid,
  input  logic                         cpl_ready,
  output logic [CPL_W-1:0]             cpl_data,

  output logic                         rel_valid,
  input  logic                         rel_ready,
  output logic [REL_W-1:0]             rel_data,

  input  logic                         cfg_req_valid,
  input  logic                         cfg_req_write,
  input  logic [CFG_ADDR_W-1:0]        cfg_req_addr,
  input  logic [31:0]                  cfg_req_wdata,
  output logic                         cfg_rsp_valid,
  output logic [31:0]                  cfg_rsp_rdata,
  output logic                         cfg_init_done,

  input  logic                         scan_en,
  // Only the scan chains stitched by the flow use these
  // verilator lint_off UNUSEDSIGNAL
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Reset and initialization
  // ==========================================================================
  logic slice_rst_n;
  logic initialized;
  logic scoreboard_init_done;
  logic counter_init_done;

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      initialized <= 1'b0;
    end else begin
      initialized <= scoreboard_init_done && counter_init_done;
    end
  end

  assign cfg_init_done = initialized;

  // ==========================================================================
  // Arrivals
  // ==========================================================================
  logic        ev_valid;
  logic        ev_ready;
  logic [9:0]  ev_msg;
  logic [7:0]  ev_gen;
  logic [7:0]  ev_pkt;
  logic [8:0]  ev_count;
  logic [7:0]  ev_ctr;
  logic [15:0] ev_tag;
  logic        ev_bad;

  tpe_slice_ingress u_ingress (
    .clk       (clk),
    .rst_n     (slice_rst_n),
    .scan_en   (scan_en),
    .accept    (initialized),
    .arr_valid (arr_valid),
    .arr_ready (arr_ready),
    .arr_data  (arr_data),
    .ev_valid  (ev_valid),
    .ev_ready  (ev_ready),
    .ev_msg    (ev_msg),
    .ev_gen    (ev_gen),
    .ev_pkt    (ev_pkt),
    .ev_count  (ev_count),
    .ev_ctr    (ev_ctr),
    .ev_tag    (ev_tag),
    .ev_bad    (ev_bad)
  );

  logic        event_valid;
  logic        event_ready;
  logic [63:0] event_data;
  logic        event_increment;
  logic [7:0]  event_ctr;
  logic        stat_duplicate;
  logic        stat_stale;
  logic        stat_error;
  logic        stat_abort;

  tpe_slice_scoreboard u_scoreboard (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_msg         (ev_msg),
    .ev_gen         (ev_gen),
    .ev_pkt         (ev_pkt),
    .ev_count       (ev_count),
    .ev_ctr         (ev_ctr),
    .ev_tag         (ev_tag),
    .ev_bad         (ev_bad),
    .cpl_valid      (event_valid),
    .cpl_ready      (event_ready),
    .cpl_data       (event_data),
    .cpl_increment  (event_increment),
    .cpl_ctr        (event_ctr),
    .stat_duplicate (stat_duplicate),
    .stat_stale     (stat_stale),
    .stat_error     (stat_error),
    .stat_abort     (stat_abort),
    .init_done      (scoreboard_init_done)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================
  logic         inc_valid;
  logic [7:0]   inc_ctr;
  logic         inc_space;
  logic         release_load;
  logic [255:0] release_data;
  logic [1:0]   release_held;

  tpe_slice_egress u_egress (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .event_valid     (event_valid),
    .event_ready     (event_ready),
    .event_data      (event_data),
    .event_increment (event_increment),
    .event_ctr       (event_ctr),
    .inc_valid       (inc_valid),
    .inc_ctr         (inc_ctr),
    .inc_space       (inc_space),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data),
    .release_load    (release_load),
    .release_data    (release_data),
    .release_held    (release_held),
    .rel_valid       (rel_valid),
    .rel_ready       (rel_ready),
    .rel_data        (rel_data)
  );

  // ==========================================================================
  // Counter table and store
  // ==========================================================================
  logic        slot_post_valid;
  logic [7:0]  slot_post_ctr;
  logic [5:0]  slot_post_entry;
  logic [19:0] slot_post_threshold;
  logic        slot_post_taken;
  logic        slot_post_resolve;
  logic        slot_post_first;
  logic        slot_post_at_head;
  logic        slot_post_at_tail;
  logic [5:0]  slot_post_head;
  logic [19:0] slot_post_head_threshold;
  logic [5:0]  slot_post_tail;
  logic        slot_post_retry;
  logic        walk_active;
  logic [7:0]  walk_ctr;
  logic        recheck_valid;
  logic [7:0]  recheck_ctr;
  logic        recheck_taken;
  logic [5:0]  lookup_head;
  logic [5:0]  lookup_tail;
  logic [5:0]  head_next;
  logic [19:0] head_next_threshold;
  logic [19:0] tail_threshold;
  logic        release_valid;
  logic [5:0]  release_entry;
  logic        cfg_slot_valid;
  logic        cfg_slot_write;
  logic [7:0]  cfg_slot_ctr;
  logic [20:0] cfg_slot_wdata;
  logic        cfg_slot_taken;
  logic        cfg_slot_done;
  logic [63:0] cfg_slot_word;

  tpe_slice_counter u_counter (
    .clk                 (clk),
    .rst_n               (slice_rst_n),
    .scan_en             (scan_en),
    .init_done           (counter_init_done),
    .inc_valid           (inc_valid),
    .inc_ctr             (inc_ctr),
    .inc_space           (inc_space),
    .post_valid          (slot_post_valid),
    .post_ctr            (slot_post_ctr),
    .post_entry          (slot_post_entry),
    .post_threshold      (slot_post_threshold),
    .post_taken          (slot_post_taken),
    .post_resolve        (slot_post_resolve),
    .post_first          (slot_post_first),
    .post_at_head        (slot_post_at_head),
    .post_at_tail        (slot_post_at_tail),
    .post_head           (slot_post_head),
    .post_head_threshold (slot_post_head_threshold),
    .post_tail           (slot_post_tail),
    .post_retry          (slot_post_retry),
    .walk_active         (walk_active),
    .walk_ctr            (walk_ctr),
    .recheck_valid       (recheck_valid),
    .recheck_ctr         (recheck_ctr),
    .recheck_taken       (recheck_taken),
    .lookup_head         (lookup_head),
    .lookup_tail         (lookup_tail),
    .head_next           (head_next),
    .head_next_threshold (head_next_threshold),
    .tail_threshold      (tail_threshold),
    .release_valid       (release_valid),
    .release_entry       (release_entry),
    .cfg_valid           (cfg_slot_valid),
    .cfg_write           (cfg_slot_write),
    .cfg_ctr             (cfg_slot_ctr),
    .cfg_wdata           (cfg_slot_wdata),
    .cfg_taken           (cfg_slot_taken),
    .cfg_done            (cfg_slot_done),
    .cfg_word            (cfg_slot_word)
  );

  tpe_slice_defer u_defer (
    .clk                      (clk),
    .rst_n                    (slice_rst_n),
    .scan_en                  (scan_en),
    .initialized              (initialized),
    .post_valid               (post_valid),
    .post_ready               (post_ready),
    .post_data                (post_data),
    .slot_post_valid          (slot_post_valid),
    .slot_post_ctr            (slot_post_ctr),
    .slot_post_entry          (slot_post_entry),
    .slot_post_threshold      (slot_post_threshold),
    .slot_post_taken          (slot_post_taken),
    .slot_post_resolve        (slot_post_resolve),
    .slot_post_first          (slot_post_first),
    .slot_post_at_head        (slot_post_at_head),
    .slot_post_at_tail        (slot_post_at_tail),
    .slot_post_head           (slot_post_head),
    .slot_post_head_threshold (slot_post_head_threshold),
    .slot_post_tail           (slot_post_tail),
    .slot_post_retry          (slot_post_retry),
    .walk_active              (walk_active),
    .walk_ctr                 (walk_ctr),
    .recheck_valid            (recheck_valid),
    .recheck_ctr              (recheck_ctr),
    .recheck_taken            (recheck_taken),
    .lookup_head              (lookup_head),
    .lookup_tail              (lookup_tail),
    .head_next                (head_next),
    .head_next_threshold      (head_next_threshold),
    .tail_threshold           (tail_threshold),
    .release_valid            (release_valid),
    .release_entry            (release_entry),
    .release_held             (release_held),
    .release_load             (release_load),
    .release_data             (release_data)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================
  tpe_slice_cfg u_cfg (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_rdata  (cfg_rsp_rdata),
    .stat_duplicate (stat_duplicate),
    .stat_stale     (stat_stale),
    .stat_error     (stat_error),
    .stat_abort     (stat_abort),
    .slot_valid     (cfg_slot_valid),
    .slot_write     (cfg_slot_write),
    .slot_ctr       (cfg_slot_ctr),
    .slot_wdata     (cfg_slot_wdata),
    .slot_taken     (cfg_slot_taken),
    .slot_done      (cfg_slot_done),
    .slot_word      (cfg_slot_word)
  );

endmodule
