// ============================================================================
// tpe_top_tb.sv : self-checking testbench of the engine top
// ============================================================================
`timescale 1ns/1ps

module tpe_top_tb;

  import tpe_pkg::*;

  // ==========================================================================
  // Limits and register map
  // ==========================================================================
  localparam int     CREDITS        = STORE_ENTRIES;
  localparam int     ALL_COUNTERS   = NUM_SLICES * COUNTERS;
  localparam int     POOL_SIZE      = 16384;
  localparam int     AHB_SLOTS      = 4096;
  localparam int     STIM_DEPTH     = 16384;
  localparam int     QUIET_CYCLES   = 64;
  localparam int     INIT_BOUND     = 300;
  localparam int     CPL_BOUND      = 10;
  localparam int     REL_BOUND      = 15;
  localparam int     ACCEPT_TIMEOUT = 20000;
  localparam int     DRAIN_TIMEOUT  = 20000;
  localparam int     AHB_TIMEOUT    = 4000;
  localparam int     POLL_LIMIT     = 400;
  localparam int     FAIR_BACKLOG   = 3;
  localparam int     CHECKED_LIMIT  = 32;
  localparam longint RUN_LIMIT      = 2_000_000;
  localparam real    HCLK_HALF_NS   = 1.25;
  localparam int     RESEND_STREAM  = 320;
  localparam int     SETTLE_CYCLES  = 16;
  localparam int     FILL_EVENTS    = 6;
  localparam int     EVENT_STREAM   = 240;
  localparam int     EVENT_SLOTS    = 8;

  // Case files that the model writes (model/gen_cases.py). An ECO's design
  // file may hand the bench its patched copy's folder as TPE_CASES.
`ifdef TPE_CASES
  localparam string  CASE_BASE      = `TPE_CASES;
`else
  localparam string  CASE_BASE      = "tests/cases/";
`endif

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;
  localparam logic [15:0] ADDR_ARRIVALS    = 16'h0010;
  localparam logic [15:0] ADDR_POSTS       = 16'h0014;
  localparam logic [15:0] ADDR_COMPLETIONS = 16'h0018;
  localparam logic [15:0] ADDR_RELEASES    = 16'h001C;
  localparam logic [15:0] ADDR_SLICE_BASE  = 16'h0100;
  localparam logic [15:0] ADDR_COUNT_BASE  = 16'h2000;
  // ID: bits 31:8 name the engine and are checked exactly. Bits 7:0 are the
  // design's revision, which the design file hands to the bench as the
  // define TPE_REVISION, so that a metal-only revision changes no bench file.
  localparam logic [23:0] ID_NAME          = 24'h54_5045;
  localparam logic [7:0]  ID_REVISION      = 8'(`TPE_REVISION);
  localparam logic [31:0] ID_VALUE         = {ID_NAME, ID_REVISION};

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  localparam int AHB_OKAY      = 0;
  localparam int AHB_ERROR     = 1;
  localparam int AHB_ABANDONED = 2;
  localparam int AHB_NO_PHASE  = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_CREDIT = 4;

  // Counterexample cases of the protocol models, by short name
  string model_case_names [$] = '{"walk_release", "walk_lost", "recompare", "abort_single", "slot_pending",
                                  "slot_u", "counter_pending", "counter_k2", "store_pending"};

  // Cases of the done slot, from release 1.1 and from release 1.3's field
  // checks
  string resend_case_names [$] = '{"resend_done", "done_equal_bit_clear", "resend_older", "resend_pipeline",
                                   "resend_between", "resend_stall_capture", "resend_abort_complete",
                                   "resend_reopen", "resend_generation_wrap", "resend_banks",
                                   "resend_status_read", "resend_bad_count", "id_revision",
                                   "done_fields_each", "done_fields_pipeline", "done_fields_reopen",
                                   "done_fields"};
  string resend_mix_names  [$] = '{"resend_mix", "resend_mix_held", "done_fields_mix", "done_fields_mix_held"};

  // Register cases, with those of release 1.3's COMPLETIONS
  string register_case_names [$] = '{"register_map", "error_responses", "status_counters", "status_wrap",
                                     "completions_abort_complete", "completions_status_read", "completion_count",
                                     "id_before_ready"};

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  clk_period_ns = 1.25;
  real  hclk_slip_ns  = 0.0;
  int   hclk_slips    = 0;
  logic clk           = 1'b0;
  logic hclk          = 1'b0;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                       rst_n;
  logic                       hresetn      = 1'b0;
  logic                       arr_valid    = 1'b0;
  logic                       arr_ready;
  logic [ARR_W-1:0]           arr_data     = '0;
  logic                       post_valid   = 1'b0;
  logic                       post_ready;
  logic [POST_W-1:0]          post_data    = '0;
  logic                       cpl_valid;
  logic                       cpl_ready    = 1'b0;
  logic [CPL_W-1:0]           cpl_data;
  logic                       rel_valid;
  logic                       rel_ready    = 1'b0;
  logic [REL_W-1:0]           rel_data;
  logic                       ahb_sel      = 1'b0;
  logic [15:0]                ahb_addr     = '0;
  logic [1:0]                 ahb_trans    = TRANS_IDLE;
  logic                       ahb_write    = 1'b0;
  logic [2:0]                 ahb_size     = 3'd2;
  logic [31:0]                ahb_wdata    = '0;
  logic                       ahb_ready;
  logic                       ahb_readyout;
  logic [31:0]                ahb_rdata;
  logic                       ahb_resp;
  logic                       scan_en      = 1'b0;
  logic                       test_mode    = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in      = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // Single slave on the bus
  assign ahb_ready = ahb_readyout;

  // Values the testbench applies a fraction of a cycle after each edge
  logic              drive_rst_n      = 1'b0;
  logic              drive_arr_valid  = 1'b0;
  logic [ARR_W-1:0]  drive_arr_data   = '0;
  logic              drive_post_valid = 1'b0;
  logic [POST_W-1:0] drive_post_data  = '0;
  logic              drive_cpl_ready  = 1'b0;
  logic              drive_rel_ready  = 1'b0;
  logic              drive_hresetn    = 1'b0;
  logic              drive_test_mode  = 1'b0;
  logic              drive_ahb_sel    = 1'b0;
  logic [15:0]       drive_ahb_addr   = '0;
  logic [1:0]        drive_ahb_trans  = TRANS_IDLE;
  logic              drive_ahb_write  = 1'b0;
  logic [2:0]        drive_ahb_size   = 3'd2;
  logic [31:0]       drive_ahb_wdata  = '0;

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
  // Random numbers
  // ==========================================================================
  logic [63:0] rng_state = 64'h2545_F491_4F6C_DD1D;

  // ==========================================================================
  // Case reporting
  // ==========================================================================
  string test_name    = "";
  string case_name    = "setup";
  bit    case_failed  = 1'b0;
  string case_reason  = "";
  int    case_notes   = 0;
  bit    bench_failed = 1'b0;
  int    cases_passed = 0;
  bit    ahb_stuck    = 1'b0;
  string case_only    = "";

  // ==========================================================================
  // Reference state
  // ==========================================================================
  // Message slots
  logic [1:0]   slot_state    [NUM_SLICES][MSG_SLOTS];
  logic [7:0]   slot_gen      [NUM_SLICES][MSG_SLOTS];
  logic [8:0]   slot_expected [NUM_SLICES][MSG_SLOTS];
  logic [8:0]   slot_received [NUM_SLICES][MSG_SLOTS];
  logic [7:0]   slot_ctr      [NUM_SLICES][MSG_SLOTS];
  logic [15:0]  slot_tag      [NUM_SLICES][MSG_SLOTS];
  logic [255:0] slot_bitmap   [NUM_SLICES][MSG_SLOTS];

  // Counters
  logic [19:0] counter_count    [ALL_COUNTERS];
  logic        counter_overflow [ALL_COUNTERS];
  int          counter_bound    [ALL_COUNTERS];
  bit          counter_touched  [ALL_COUNTERS];
  int          touched_counters [$];

  // Descriptors, numbered in posting order since the last core reset
  logic [255:0] desc_data       [POOL_SIZE];
  longint       desc_post_cycle [POOL_SIZE];
  longint       desc_met_cycle  [POOL_SIZE];
  bit           desc_met        [POOL_SIZE];
  bit           desc_released   [POOL_SIZE];

  int desc_count = 0;
  int outstanding [NUM_SLICES][$];
  int waiting     [NUM_SLICES][$];
  int met_pending [NUM_SLICES];

  // Expected completion events in slice order
  logic [63:0] expected_cpl       [NUM_SLICES][$];
  longint      expected_cpl_cycle [NUM_SLICES][$];

  // Case file expectations
  bit file_mode = 1'b0;

  logic [63:0]  file_cpl      [NUM_SLICES][$];
  logic [255:0] file_rel      [$];
  logic [255:0] file_rel_seen [$];

  // Status counters
  logic [31:0] model_arrivals    = '0;
  logic [31:0] model_posts       = '0;
  logic [31:0] model_completions = '0;
  logic [31:0] model_releases    = '0;

  logic [31:0] model_duplicates [NUM_SLICES];
  logic [31:0] model_stale      [NUM_SLICES];
  logic [31:0] model_errors     [NUM_SLICES];
  logic [31:0] model_aborts     [NUM_SLICES];

  // Completion events that have left at the port
  logic [31:0] sent_completions = '0;
  logic [31:0] sent_aborts      [NUM_SLICES];

  // Clock-domain bookkeeping
  longint cycle            = 0;
  longint last_drain_cycle = 0;
  bit     drained          = 1'b0;
  bit     stimulus_seen    = 1'b0;
  int     quiet_cycles     = 0;

  // ==========================================================================
  // Core reset tracking
  // ==========================================================================
  int      reset_low_edges  = 0;
  int      edges_since_rise = 0;
  bit      engine_up        = 1'b0;
  bit      reset_seen       = 1'b0;
  longint  up_cycle         = 0;
  longint  reset_cut_cycle  = 0;
  bit      power_up         = 1'b1;
  realtime core_fall_time   = 0.0;
  realtime core_up_time     = -1.0;

  // ==========================================================================
  // Output protocol, completions and releases
  // ==========================================================================
  bit           cpl_hold      = 1'b0;
  logic [63:0]  cpl_hold_data = '0;
  bit           rel_hold      = 1'b0;
  logic [255:0] rel_hold_data = '0;

  int           probe_cpl_worst     = -1;
  int           probe_rel_worst     = -1;
  int           probe_cpl_count     = 0;
  int           probe_rel_count     = 0;
  longint       first_rel_cycle     = -1;
  longint       last_rel_cycle      = -1;
  logic [255:0] rel_log         [$];
  longint       rel_log_cycle   [$];
  int           cpl_log_slice   [$];
  int           rel_log_slice   [$];

  bit fair_cpl                     = 1'b0;
  bit fair_rel                     = 1'b0;
  int cpl_passed_by   [NUM_SLICES];
  int rel_passed_by   [NUM_SLICES];
  int fair_cpl_checks              = 0;
  int fair_rel_checks              = 0;

  // ==========================================================================
  // Arrival and post drivers
  // ==========================================================================
  logic [ARR_W-1:0] arr_queue_data        [$];
  int               arr_queue_gap         [$];
  int               arr_gap_left              = -1;
  bit               arr_offering              = 1'b0;
  bit               arr_hold                  = 1'b0;
  longint           arr_accepted              = 0;
  longint           arr_valid_cycles          = 0;
  longint           arr_last_accept_cycle     = 0;
  longint           arr_window_start          = -1;
  realtime          arr_log_time          [$];

  logic [POST_W-1:0] post_queue_data        [$];
  int                post_queue_gap         [$];
  int                post_gap_left              = -1;
  bit                post_offering              = 1'b0;
  bit                post_hold                  = 1'b0;
  bit                credit_overrun             = 1'b0;
  longint            post_accepted              = 0;
  longint            post_last_accept_cycle     = 0;

  // ==========================================================================
  // Output readies
  // ==========================================================================
  int cpl_ready_mode    = READY_ALWAYS;
  int cpl_ready_percent = 100;
  int cpl_ready_credits = 0;
  int rel_ready_mode    = READY_ALWAYS;
  int rel_ready_percent = 100;

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  logic [15:0] ahb_cmd_addr  [$];
  logic        ahb_cmd_write [$];
  logic [2:0]  ahb_cmd_size  [$];
  logic [1:0]  ahb_cmd_trans [$];
  logic [31:0] ahb_cmd_wdata [$];
  logic        ahb_cmd_sel   [$];
  int          ahb_cmd_id    [$];

  int ahb_issued = 0;

  bit          ahb_done     [AHB_SLOTS];
  int          ahb_outcome  [AHB_SLOTS];
  logic [31:0] ahb_data_out [AHB_SLOTS];
  realtime     ahb_start    [AHB_SLOTS];
  realtime     ahb_end      [AHB_SLOTS];

  bit          address_busy  = 1'b0;
  int          address_id    = 0;
  logic [15:0] address_addr  = '0;
  logic        address_write = 1'b0;
  logic [2:0]  address_size  = '0;
  logic [1:0]  address_trans = '0;
  logic [31:0] address_wdata = '0;
  logic        address_sel   = 1'b0;

  bit          data_busy  = 1'b0;
  int          data_id    = 0;
  logic [15:0] data_addr  = '0;
  logic        data_write = 1'b0;
  logic [31:0] data_wdata = '0;
  bit          data_error = 1'b0;
  int          data_waits = 0;

  int hreset_pending = 4;
  int hreset_edges   = 0;
  bit ahb_pipeline   = 1'b1;

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  int plan_gen   [NUM_SLICES][MSG_SLOTS];
  int plan_next  [NUM_SLICES];
  int plan_count [ALL_COUNTERS];

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [287:0] stim_memory [STIM_DEPTH];
  logic [63:0]  cpl_memory  [STIM_DEPTH];
  logic [255:0] rel_memory  [STIM_DEPTH];
  logic [47:0]  regs_memory [STIM_DEPTH];

  // ==========================================================================
  // Figures
  // ==========================================================================
  real arrival_rate      = 0.0;
  bit  workload_done     = 1'b0;
  bit  resend_streaming  = 1'b0;
  bit  event_streaming   = 1'b0;
  int  worst_cpl_latency = -1;
  int  worst_rel_latency = -1;

  // ==========================================================================
  // Testbench procedures
  // ==========================================================================

  // One class holds every procedure, because Verilator copies a module task
  // into each place that calls it, which made the build too large, while a
  // class method is compiled once.
  class Bench;

    // ========================================================================
    // Random numbers
    // ========================================================================
    function automatic logic [31:0] random32();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state[63:32];
    endfunction

    function automatic int below(input int limit);
      return int'(random32() % 32'(limit));
    endfunction

    function automatic logic [255:0] random256();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = random32();
      return value;
    endfunction

    function automatic real random_fraction();
      return real'(below(1000)) / 1000.0;
    endfunction

    // ========================================================================
    // Case reporting
    // ========================================================================
    function automatic void fail(input string reason);
      if (!case_failed)
        case_reason = reason;
      case_failed  = 1'b1;
      bench_failed = 1'b1;
      if (case_notes < 10)
        $display("[%0.3f ns] %s: %s", $realtime, case_name, reason);
      case_notes++;
    endfunction

    // ========================================================================
    // Field helpers
    // ========================================================================

    // Field positions are typed from the specification rather than taken from
    // the package, so that a wrong package constant shows here.
    function automatic int counter_of(input int slice, input int ctr);
      return slice * COUNTERS + ctr;
    endfunction

    function automatic logic [15:0] count_addr(input int counter_id);
      return ADDR_COUNT_BASE + 16'(8 * counter_id);
    endfunction

    function automatic logic [15:0] threshold_addr(input int counter_id);
      return ADDR_COUNT_BASE + 16'(8 * counter_id + 4);
    endfunction

    function automatic logic [15:0] slice_addr(input int slice, input int index);
      return ADDR_SLICE_BASE + 16'(16 * slice + 4 * index);
    endfunction

    function automatic logic [ARR_W-1:0] arrival(input int msg, input int gen, input int pkt,
                                                 input int count, input int ctr, input int tag);
      logic [255:0] word;
      word = random256();
      word[9:0]   = msg[9:0];
      word[17:10] = gen[7:0];
      word[25:18] = pkt[7:0];
      word[34:26] = count[8:0];
      word[42:35] = ctr[7:0];
      word[58:43] = tag[15:0];
      return word[ARR_W-1:0];
    endfunction

    function automatic logic [POST_W-1:0] descriptor(input int counter_id, input int threshold);
      logic [255:0] word;
      word = random256();
      word[9:0]   = counter_id[9:0];
      word[29:10] = threshold[19:0];
      return word;
    endfunction

    function automatic logic [63:0] completion_word(input int msg, input logic [7:0] gen,
                                                    input int counter_id, input logic [15:0] tag,
                                                    input logic [8:0] count, input logic aborted,
                                                    input logic [8:0] received);
      logic [63:0] word;
      word        = '0;
      word[9:0]   = msg[9:0];
      word[17:10] = gen;
      word[27:18] = counter_id[9:0];
      word[43:28] = tag;
      word[52:44] = count;
      word[53]    = aborted;
      word[62:54] = received;
      return word;
    endfunction

    // ========================================================================
    // Reference behaviour
    // ========================================================================
    function automatic void mark_touched(input int counter_id);
      if (!counter_touched[counter_id]) begin
        counter_touched[counter_id] = 1'b1;
        touched_counters.push_back(counter_id);
      end
    endfunction

    function automatic void model_reset();
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int slot = 0; slot < MSG_SLOTS; slot++) begin
          slot_state[s][slot]    = MS_IDLE;
          slot_gen[s][slot]      = '0;
          slot_expected[s][slot] = '0;
          slot_received[s][slot] = '0;
          slot_ctr[s][slot]      = '0;
          slot_tag[s][slot]      = '0;
          slot_bitmap[s][slot]   = '0;
        end
        outstanding[s].delete();
        waiting[s].delete();
        expected_cpl[s].delete();
        expected_cpl_cycle[s].delete();
        file_cpl[s].delete();
        met_pending[s]      = 0;
        model_duplicates[s] = '0;
        model_stale[s]      = '0;
        model_errors[s]     = '0;
        model_aborts[s]     = '0;
        sent_aborts[s]      = '0;
      end
      for (int c = 0; c < ALL_COUNTERS; c++) begin
        counter_count[c]    = '0;
        counter_overflow[c] = 1'b0;
        counter_bound[c]    = 0;
      end
      desc_count        = 0;
      model_arrivals    = '0;
      model_posts       = '0;
      model_completions = '0;
      model_releases    = '0;
      sent_completions  = '0;
      file_rel.delete();
      file_rel_seen.delete();
    endfunction

    function automatic void model_meet(input int index);
      int s;
      s = int'(desc_data[index][9:8]);
      desc_met[index]       = 1'b1;
      desc_met_cycle[index] = cycle;
      met_pending[s]++;
      model_releases++;
    endfunction

    function automatic void model_release_met(input int counter_id);
      int s;
      int i;
      s = counter_id / COUNTERS;
      i = 0;
      while (i < waiting[s].size()) begin
        int index;
        index = waiting[s][i];
        if (int'(desc_data[index][9:0]) == counter_id && desc_data[index][29:10] <= counter_count[counter_id]) begin
          model_meet(index);
          waiting[s].delete(i);
        end else begin
          i++;
        end
      end
    endfunction

    function automatic void model_increment(input int counter_id);
      if (counter_count[counter_id] == 20'hFFFFF)
        counter_overflow[counter_id] = 1'b1;
      else
        counter_count[counter_id] = counter_count[counter_id] + 20'd1;
      if (counter_bound[counter_id] < 20'hFFFFF)
        counter_bound[counter_id]++;
      mark_touched(counter_id);
      model_release_met(counter_id);
    endfunction

    // COMPLETIONS counts the events that leave with aborted clear
    function automatic void model_emit(input int s, input logic [63:0] word);
      expected_cpl[s].push_back(word);
      expected_cpl_cycle[s].push_back(cycle);
      if (!word[53])
        model_completions++;
    endfunction

    function automatic void model_complete(input int s, input int slot);
      slot_state[s][slot] = MS_DONE;
      model_emit(s, completion_word(s * MSG_SLOTS + slot, slot_gen[s][slot], counter_of(s, int'(slot_ctr[s][slot])),
                                    slot_tag[s][slot], slot_expected[s][slot], 1'b0, slot_expected[s][slot]));
      model_increment(counter_of(s, int'(slot_ctr[s][slot])));
    endfunction

    function automatic void model_open(input int s, input int slot, input logic [7:0] gen, input logic [7:0] pkt,
                                       input logic [8:0] count, input logic [7:0] ctr, input logic [15:0] tag);
      slot_state[s][slot]       = MS_OPEN;
      slot_gen[s][slot]         = gen;
      slot_expected[s][slot]    = count;
      slot_received[s][slot]    = 9'd1;
      slot_ctr[s][slot]         = ctr;
      slot_tag[s][slot]         = tag;
      slot_bitmap[s][slot]      = '0;
      slot_bitmap[s][slot][pkt] = 1'b1;
      if (count == 9'd1)
        model_complete(s, slot);
    endfunction

    function automatic void model_arrival(input logic [ARR_W-1:0] word);
      int          s;
      int          slot;
      logic [7:0]  gen;
      logic [7:0]  pkt;
      logic [8:0]  count;
      logic [7:0]  ctr;
      logic [15:0] tag;
      logic [7:0]  distance;
      bit          error;
      s     = int'(word[9:8]);
      slot  = int'(word[7:0]);
      gen   = word[17:10];
      pkt   = word[25:18];
      count = word[34:26];
      ctr   = word[42:35];
      tag   = word[58:43];
      model_arrivals++;

      // Field checks, on an open or a done slot of equal generation
      error = (count == 9'd0) || (count > 9'd256) || ({1'b0, pkt} >= count);
      if (slot_state[s][slot] != MS_IDLE && gen == slot_gen[s][slot])
        error = error || count != slot_expected[s][slot] || ctr != slot_ctr[s][slot] || tag != slot_tag[s][slot];
      if (error) begin
        model_errors[s]++;
        return;
      end
      mark_touched(counter_of(s, int'(ctr)));

      // Outcome by slot state
      distance = gen - slot_gen[s][slot];
      case (slot_state[s][slot])
        MS_IDLE: begin
          model_open(s, slot, gen, pkt, count, ctr, tag);
        end
        MS_OPEN: begin
          if (distance == 8'd0) begin
            if (slot_bitmap[s][slot][pkt]) begin
              model_duplicates[s]++;
            end else begin
              slot_bitmap[s][slot][pkt] = 1'b1;
              slot_received[s][slot]    = slot_received[s][slot] + 9'd1;
              if (slot_received[s][slot] == slot_expected[s][slot])
                model_complete(s, slot);
            end
          end else if (distance < 8'd128) begin
            model_emit(s, completion_word(s * MSG_SLOTS + slot, slot_gen[s][slot], counter_of(s, int'(slot_ctr[s][slot])),
                                          slot_tag[s][slot], slot_expected[s][slot], 1'b1, slot_received[s][slot]));
            model_aborts[s]++;
            model_open(s, slot, gen, pkt, count, ctr, tag);
          end else begin
            model_stale[s]++;
          end
        end
        default: begin
          if (distance == 8'd0)
            model_duplicates[s]++;
          else if (distance < 8'd128)
            model_open(s, slot, gen, pkt, count, ctr, tag);
          else
            model_stale[s]++;
        end
      endcase
    endfunction

    function automatic void model_post(input logic [POST_W-1:0] word);
      int index;
      int s;
      int counter_id;
      index      = desc_count;
      s          = int'(word[9:8]);
      counter_id = int'(word[9:0]);
      if (desc_count == POOL_SIZE) begin
        fail("more posts in one case than the testbench can track");
        return;
      end
      desc_count++;
      desc_data[index]       = word;
      desc_post_cycle[index] = cycle;
      desc_met[index]        = 1'b0;
      desc_released[index]   = 1'b0;
      outstanding[s].push_back(index);
      model_posts++;
      mark_touched(counter_id);
      if (outstanding[s].size() > CREDITS && !credit_overrun)
        fail($sformatf("the testbench holds %0d unreleased posts on slice %0d, above the credit of %0d",
                       outstanding[s].size(), s, CREDITS));
      if (word[29:10] <= counter_count[counter_id])
        model_meet(index);
      else
        waiting[s].push_back(index);
    endfunction

    // Threshold and armed bit as THRESHOLD reads them when the engine is quiet
    function automatic logic [31:0] model_threshold_register(input int counter_id);
      int          s;
      bit          armed;
      logic [19:0] head;
      s     = counter_id / COUNTERS;
      armed = 1'b0;
      head  = '0;
      foreach (waiting[s][i]) begin
        int index;
        index = waiting[s][i];
        if (int'(desc_data[index][9:0]) == counter_id) begin
          if (!armed || desc_data[index][29:10] < head)
            head = desc_data[index][29:10];
          armed = 1'b1;
        end
      end
      return {armed, 11'd0, head};
    endfunction

    function automatic logic [31:0] model_count_register(input int counter_id);
      return {11'd0, counter_overflow[counter_id], counter_count[counter_id]};
    endfunction

    // ========================================================================
    // Core reset tracking
    // ========================================================================
    task automatic track_core_reset();
      if (rst_n !== 1'b1) begin
        reset_low_edges++;
        engine_up        = 1'b0;
        edges_since_rise = 0;
        if (reset_low_edges == 4) begin
          model_reset();
          reset_seen      = 1'b1;
          reset_cut_cycle = cycle;
        end
        if (reset_low_edges >= 4 && !power_up) begin
          if (arr_ready !== 1'b0 || post_ready !== 1'b0)
            fail($sformatf("arr_ready %b post_ready %b at edge %0d of the core reset", arr_ready, post_ready, reset_low_edges));
          if (cpl_valid !== 1'b0 || rel_valid !== 1'b0)
            fail($sformatf("cpl_valid %b rel_valid %b at edge %0d of the core reset", cpl_valid, rel_valid, reset_low_edges));
        end
      end else begin
        reset_low_edges = 0;
        power_up        = 1'b0;
        if (reset_seen && !engine_up) begin
          edges_since_rise++;
          if (cpl_valid !== 1'b0 || rel_valid !== 1'b0)
            fail($sformatf("cpl_valid %b rel_valid %b during initialization", cpl_valid, rel_valid));
          if (arr_ready === 1'b1 || post_ready === 1'b1) begin
            if (arr_ready !== 1'b1 || post_ready !== 1'b1)
              fail("arr_ready and post_ready rose at different edges after the core reset");
            if (edges_since_rise > INIT_BOUND)
              fail($sformatf("readies rose %0d cycles after rst_n rose", edges_since_rise));
            engine_up    = 1'b1;
            up_cycle     = cycle;
            core_up_time = $realtime;
          end else if (edges_since_rise == INIT_BOUND + 1) begin
            fail("readies still low 300 cycles after rst_n rose");
          end
        end
      end
    endtask

    // The fabric side has surely seen the core down within this window
    function automatic bit core_surely_down(input realtime start_time, input realtime end_time);
      realtime from_time;
      from_time = core_fall_time + 12.0 * clk_period_ns + 8.0 * HCLK_HALF_NS;
      return (start_time >= from_time) && (core_up_time < core_fall_time || end_time <= core_up_time);
    endfunction

    // ========================================================================
    // Output protocol, completions and releases
    // ========================================================================
    task automatic check_output_protocol();
      if (engine_up && rst_n === 1'b1) begin
        if ($isunknown({arr_ready, post_ready, cpl_valid, rel_valid}))
          fail("a valid or ready output is unknown");
        if (cpl_valid === 1'b1 && $isunknown(cpl_data))
          fail("cpl_data is unknown while cpl_valid is high");
        if (rel_valid === 1'b1 && $isunknown(rel_data))
          fail("rel_data is unknown while rel_valid is high");
        if (cpl_hold) begin
          if (cpl_valid !== 1'b1)
            fail("cpl_valid fell before its transfer");
          else if (cpl_data !== cpl_hold_data)
            fail("cpl_data changed while cpl_valid waited for cpl_ready");
        end
        if (rel_hold) begin
          if (rel_valid !== 1'b1)
            fail("rel_valid fell before its transfer");
          else if (rel_data !== rel_hold_data)
            fail("rel_data changed while rel_valid waited for rel_ready");
        end
        cpl_hold      = (cpl_valid === 1'b1) && (cpl_ready !== 1'b1);
        cpl_hold_data = cpl_data;
        rel_hold      = (rel_valid === 1'b1) && (rel_ready !== 1'b1);
        rel_hold_data = rel_data;
      end else begin
        cpl_hold = 1'b0;
        rel_hold = 1'b0;
      end
    endtask

    function automatic void fairness_step(input int s, input bit releases);
      for (int t = 0; t < NUM_SLICES; t++) begin
        int backlog;
        if (t == s)
          continue;
        backlog = releases ? met_pending[t] : expected_cpl[t].size();
        if (releases) begin
          if (backlog < FAIR_BACKLOG) begin
            rel_passed_by[t] = 0;
          end else begin
            rel_passed_by[t]++;
            fair_rel_checks++;
            if (rel_passed_by[t] > NUM_SLICES - 1)
              fail($sformatf("slice %0d with %0d releases waiting was passed by %0d releases of other slices",
                             t, backlog, rel_passed_by[t]));
          end
        end else begin
          if (backlog < FAIR_BACKLOG) begin
            cpl_passed_by[t] = 0;
          end else begin
            cpl_passed_by[t]++;
            fair_cpl_checks++;
            if (cpl_passed_by[t] > NUM_SLICES - 1)
              fail($sformatf("slice %0d with %0d completions waiting was passed by %0d completions of other slices",
                             t, backlog, cpl_passed_by[t]));
          end
        end
      end
      if (releases)
        rel_passed_by[s] = 0;
      else
        cpl_passed_by[s] = 0;
    endfunction

    task automatic monitor_completion();
      int          s;
      logic [63:0] expected;
      longint      cause;
      if (!(engine_up && cpl_valid === 1'b1 && cpl_ready === 1'b1))
        return;
      s = int'(cpl_data[9:8]);
      cpl_log_slice.push_back(s);
      if (cpl_data[53])
        sent_aborts[s]++;
      else
        sent_completions++;
      if (cpl_ready_mode == READY_CREDIT && cpl_ready_credits > 0)
        cpl_ready_credits--;
      if (fair_cpl)
        fairness_step(s, 1'b0);
      if (file_mode) begin
        if (file_cpl[s].size() == 0)
          fail($sformatf("completion %h of slice %0d is not in the case file", cpl_data, s));
        else if (file_cpl[s].pop_front() !== cpl_data)
          fail($sformatf("completion %h of slice %0d differs from the case file", cpl_data, s));
      end
      if (expected_cpl[s].size() == 0) begin
        fail($sformatf("completion %h of slice %0d was not expected", cpl_data, s));
        return;
      end
      expected = expected_cpl[s].pop_front();
      cause    = expected_cpl_cycle[s].pop_front();
      if (cpl_data !== expected) begin
        fail($sformatf("completion of slice %0d is %h, expected %h", s, cpl_data, expected));
        return;
      end
      probe_cpl_count++;
      if (int'(cycle - cause) > probe_cpl_worst)
        probe_cpl_worst = int'(cycle - cause);
    endtask

    task automatic monitor_release();
      int          s;
      int          counter_id;
      logic [19:0] threshold;
      int          found;
      int          index;
      if (!(engine_up && rel_valid === 1'b1 && rel_ready === 1'b1))
        return;
      s          = int'(rel_data[9:8]);
      counter_id = int'(rel_data[9:0]);
      threshold  = rel_data[29:10];
      rel_log.push_back(rel_data);
      rel_log_cycle.push_back(cycle);
      rel_log_slice.push_back(s);
      if (first_rel_cycle < 0)
        first_rel_cycle = cycle;
      last_rel_cycle = cycle;
      if (file_mode)
        file_rel_seen.push_back(rel_data);
      found = -1;
      foreach (outstanding[s][i]) begin
        if (desc_data[outstanding[s][i]] === rel_data) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("release %h is not an outstanding post", rel_data[63:0]));
        return;
      end
      index = outstanding[s][found];

      // The bound counts each arrival from its acceptance, so the engine's own
      // count can only be lower, except while a write of COUNT is in flight.
      if (counter_bound[counter_id] < int'(threshold))
        fail($sformatf("counter %0d released threshold %0d while its count is at most %0d",
                       counter_id, threshold, counter_bound[counter_id]));

      // Threshold order within the counter, against earlier posts and against
      // any post that a drain has surely linked
      foreach (outstanding[s][i]) begin
        int          other;
        logic [19:0] other_threshold;
        bit          ahead;
        other           = outstanding[s][i];
        other_threshold = desc_data[other][29:10];
        if (other == index || int'(desc_data[other][9:0]) != counter_id)
          continue;
        ahead = (other_threshold < threshold) || (other_threshold == threshold && other < index);
        if (ahead && (other < index || desc_post_cycle[other] < last_drain_cycle))
          fail($sformatf("counter %0d released threshold %0d (post %0d) ahead of threshold %0d (post %0d)",
                         counter_id, threshold, index, other_threshold, other));
      end

      if (fair_rel)
        fairness_step(s, 1'b1);
      outstanding[s].delete(found);
      desc_released[index] = 1'b1;
      if (desc_met[index]) begin
        met_pending[s]--;
        probe_rel_count++;
        if (int'(cycle - desc_met_cycle[index]) > probe_rel_worst)
          probe_rel_worst = int'(cycle - desc_met_cycle[index]);
      end
    endtask

    // ========================================================================
    // Arrival and post drivers
    // ========================================================================
    task automatic drive_arrivals();
      if (arr_valid === 1'b1)
        arr_valid_cycles++;
      if (arr_valid === 1'b1 && arr_ready === 1'b1) begin
        arr_offering          = 1'b0;
        arr_accepted++;
        arr_last_accept_cycle = cycle;
        drained               = 1'b0;
        stimulus_seen         = 1'b1;
        arr_log_time.push_back($realtime);
        if (reset_seen)
          model_arrival(arr_data);
      end
      if (!arr_offering) begin
        if (arr_queue_data.size() > 0 && !arr_hold) begin
          if (arr_gap_left < 0)
            arr_gap_left = arr_queue_gap[0];
          if (arr_gap_left == 0) begin
            drive_arr_valid = 1'b1;
            drive_arr_data  = arr_queue_data.pop_front();
            void'(arr_queue_gap.pop_front());
            arr_offering = 1'b1;
            arr_gap_left = -1;
            if (arr_window_start < 0)
              arr_window_start = cycle + 1;
          end else begin
            arr_gap_left--;
            drive_arr_valid = 1'b0;
            drive_arr_data  = random256();
          end
        end else begin
          drive_arr_valid = 1'b0;
          drive_arr_data  = random256();
        end
      end
    endtask

    task automatic drive_posts();
      if (post_valid === 1'b1 && post_ready === 1'b1) begin
        post_offering          = 1'b0;
        post_accepted++;
        post_last_accept_cycle = cycle;
        drained                = 1'b0;
        stimulus_seen          = 1'b1;
        if (reset_seen)
          model_post(post_data);
      end
      if (!post_offering) begin
        if (post_queue_data.size() > 0 && !post_hold) begin
          if (post_gap_left < 0)
            post_gap_left = post_queue_gap[0];
          if (post_gap_left == 0 && (credit_overrun || outstanding[int'(post_queue_data[0][9:8])].size() < CREDITS)) begin
            drive_post_valid = 1'b1;
            drive_post_data  = post_queue_data.pop_front();
            void'(post_queue_gap.pop_front());
            post_offering = 1'b1;
            post_gap_left = -1;
          end else begin
            if (post_gap_left > 0)
              post_gap_left--;
            drive_post_valid = 1'b0;
            drive_post_data  = random256();
          end
        end else begin
          drive_post_valid = 1'b0;
          drive_post_data  = random256();
        end
      end
    endtask

    // ========================================================================
    // Output readies
    // ========================================================================
    function automatic logic ready_value(input int mode, input int percent, input logic current);
      case (mode)
        READY_ALWAYS: return 1'b1;
        READY_RANDOM: return below(100) < percent;
        READY_TOGGLE: return ~current;
        READY_CREDIT: return cpl_ready_credits > 0;
        default:      return 1'b0;
      endcase
    endfunction

    // ========================================================================
    // AHB-Lite master
    // ========================================================================
    function automatic void ahb_finish(input int id, input int outcome, input logic [31:0] data);
      int slot;
      slot               = id % AHB_SLOTS;
      ahb_outcome[slot]  = outcome;
      ahb_data_out[slot] = data;
      ahb_end[slot]      = $realtime;
      ahb_done[slot]     = 1'b1;
    endfunction

    function automatic bit fabric_register(input logic [15:0] addr);
      return addr == ADDR_ID || addr == ADDR_STATUS;
    endfunction

    // ========================================================================
    // AHB-Lite access tasks
    // ========================================================================
    function automatic int ahb_issue(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                                     input logic [2:0] size = 3'd2, input logic [1:0] trans = TRANS_NONSEQ,
                                     input logic sel = 1'b1);
      int id;
      id = ahb_issued;
      ahb_issued++;
      ahb_done[id % AHB_SLOTS] = 1'b0;
      ahb_cmd_addr.push_back(addr);
      ahb_cmd_write.push_back(write);
      ahb_cmd_size.push_back(size);
      ahb_cmd_trans.push_back(trans);
      ahb_cmd_wdata.push_back(wdata);
      ahb_cmd_sel.push_back(sel);
      ahb_cmd_id.push_back(id);
      return id;
    endfunction

    task automatic ahb_wait(input int id);
      while (!ahb_done[id % AHB_SLOTS])
        @(negedge hclk);
    endtask

    function automatic string outcome_name(input int outcome);
      case (outcome)
        AHB_OKAY:      return "OKAY";
        AHB_ERROR:     return "ERROR";
        AHB_ABANDONED: return "abandoned";
        default:       return "no data phase";
      endcase
    endfunction

    task automatic bus_read(input logic [15:0] addr, output logic [31:0] data, output int outcome);
      int id;
      id = ahb_issue(addr, 1'b0, '0);
      ahb_wait(id);
      data    = ahb_data_out[id % AHB_SLOTS];
      outcome = ahb_outcome[id % AHB_SLOTS];
    endtask

    task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
      logic [31:0] data;
      int          outcome;
      bus_read(addr, data, outcome);
      if (outcome != AHB_OKAY)
        fail($sformatf("read of %s (0x%h) answered %s", what, addr, outcome_name(outcome)));
      else if (data !== expected)
        fail($sformatf("%s (0x%h) reads 0x%h, expected 0x%h", what, addr, data, expected));
    endtask

    task automatic access_expect_error(input logic [15:0] addr, input logic write, input logic [2:0] size,
                                       input string what);
      int id;
      id = ahb_issue(addr, write, random32(), size);
      ahb_wait(id);
      if (ahb_outcome[id % AHB_SLOTS] != AHB_ERROR)
        fail($sformatf("%s at 0x%h size %0d answered %s, expected ERROR", what, addr, size,
                       outcome_name(ahb_outcome[id % AHB_SLOTS])));
    endtask

    // Poll STATUS until the core is ready and the bridge aligned
    task automatic wait_core_ready();
      logic [31:0] data;
      int          outcome;
      for (int poll = 0; poll < POLL_LIMIT; poll++) begin
        bus_read(ADDR_STATUS, data, outcome);
        if (outcome == AHB_OKAY && data[31:2] != '0)
          fail($sformatf("STATUS reads 0x%h, bits 31:2 not zero", data));
        if (outcome == AHB_OKAY && data[1:0] == 2'b01)
          return;
      end
      fail("STATUS never read CORE_READY 1 with RESYNC 0");
    endtask

    // ========================================================================
    // Resets
    // ========================================================================
    task automatic core_reset_pulse(input int low_cycles);
      @(posedge clk);
      #(clk_period_ns * (0.1 + 0.8 * random_fraction()));
      drive_rst_n    = 1'b0;
      core_fall_time = $realtime;
      repeat (low_cycles)
        @(posedge clk);
      #(clk_period_ns * (0.1 + 0.8 * random_fraction()));
      drive_rst_n = 1'b1;
    endtask

    task automatic wait_engine_up();
      int waited;
      waited = 0;
      while (!engine_up) begin
        @(negedge clk);
        waited++;
        if (waited == 2 * INIT_BOUND) begin
          fail("engine never became ready after the core reset");
          return;
        end
      end
    endtask

    task automatic fabric_reset_begin(input int low_cycles);
      @(negedge hclk);
      hreset_pending = low_cycles;
      while (hresetn !== 1'b0)
        @(negedge hclk);
    endtask

    task automatic fabric_reset_end();
      while (hreset_pending > 0 || hresetn !== 1'b1)
        @(negedge hclk);
    endtask

    task automatic fabric_reset(input int low_cycles);
      fabric_reset_begin(low_cycles);
      fabric_reset_end();
    endtask

    // ========================================================================
    // Stimulus
    // ========================================================================
    task automatic send_arrival(input logic [ARR_W-1:0] word, input int gap = 0);
      arr_queue_data.push_back(word);
      arr_queue_gap.push_back(gap);
    endtask

    task automatic send_post(input logic [POST_W-1:0] word, input int gap = 0);
      post_queue_data.push_back(word);
      post_queue_gap.push_back(gap);
    endtask

    task automatic flush_stimulus();
      arr_queue_data.delete();
      arr_queue_gap.delete();
      post_queue_data.delete();
      post_queue_gap.delete();
      arr_gap_left  = -1;
      post_gap_left = -1;
    endtask

    // Fresh message ID on the upper half of a slice's slots
    task automatic new_message(input int s, output int msg, output int gen);
      int slot;
      slot         = 128 + plan_next[s];
      plan_next[s] = (plan_next[s] + 1) % 128;
      plan_gen[s][slot] = (plan_gen[s][slot] + 1) % 256;
      msg = s * MSG_SLOTS + slot;
      gen = plan_gen[s][slot];
    endtask

    // Single-packet message that completes on a counter
    task automatic complete_on(input int counter_id, input int gap = 0);
      int msg;
      int gen;
      new_message(counter_id / COUNTERS, msg, gen);
      send_arrival(arrival(msg, gen, 0, 1, counter_id % COUNTERS, below(65536)), gap);
      plan_count[counter_id]++;
    endtask

    // Whole message with its packets in random order
    task automatic send_message(input int msg, input int gen, input int count, input int ctr, input int tag,
                                input int gap = 0);
      int order [$];
      for (int p = 0; p < count; p++)
        order.push_back(p);
      for (int i = count - 1; i > 0; i--) begin
        int j;
        int swap;
        j        = below(i + 1);
        swap     = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      foreach (order[i])
        send_arrival(arrival(msg, gen, order[i], count, ctr, tag), gap);
    endtask

    // Random traffic over the slices on counters 0 to 7 of each
    task automatic queue_traffic(input int messages, input int posts, input int max_gap);
      for (int m = 0; m < messages; m++) begin
        int s;
        int msg;
        int gen;
        int count;
        int ctr;
        s   = m % NUM_SLICES;
        ctr = below(8);
        count = (below(4) == 0) ? 1 + below(24) : 1 + below(4);
        new_message(s, msg, gen);
        send_message(msg, gen, count, ctr, below(65536), below(max_gap + 1));
        plan_count[counter_of(s, ctr)]++;
        if (below(20) == 0)
          send_arrival(arrival(msg, gen, below(count), count, ctr, 0), 0);
      end
      for (int p = 0; p < posts; p++) begin
        int counter_id;
        counter_id = counter_of(below(NUM_SLICES), below(8));
        send_post(descriptor(counter_id, 1 + below(plan_count[counter_id] + 1)), below(4 * max_gap + 1));
      end
    endtask

    task automatic wait_accepted();
      int     idle;
      longint seen;
      idle = 0;
      seen = arr_accepted + post_accepted;
      while (arr_queue_data.size() > 0 || arr_offering || post_queue_data.size() > 0 || post_offering) begin
        @(negedge clk);
        if (arr_accepted + post_accepted != seen) begin
          seen = arr_accepted + post_accepted;
          idle = 0;
        end else begin
          idle++;
        end
        if (idle == ACCEPT_TIMEOUT) begin
          fail($sformatf("%0d arrivals and %0d posts waited %0d cycles without a transfer",
                         arr_queue_data.size() + arr_offering, post_queue_data.size() + post_offering, idle));
          flush_stimulus();
          return;
        end
      end
    endtask

    task automatic drain();
      int waited;
      wait_accepted();
      if (drained && quiet_cycles >= QUIET_CYCLES)
        return;
      waited = 0;
      while (quiet_cycles < QUIET_CYCLES) begin
        @(negedge clk);
        waited++;
        if (waited == DRAIN_TIMEOUT) begin
          fail("the outputs never went quiet");
          break;
        end
      end
      last_drain_cycle = cycle;
      drained          = 1'b1;
      for (int c = 0; c < ALL_COUNTERS; c++)
        counter_bound[c] = int'(counter_count[c]);
    endtask

    task automatic wait_cycles(input int cycles);
      repeat (cycles)
        @(negedge clk);
    endtask

    // ========================================================================
    // Counter writes
    // ========================================================================
    function automatic int count_write_issue(input int counter_id, input logic [31:0] value);
      if (counter_bound[counter_id] < int'(value[19:0]))
        counter_bound[counter_id] = int'(value[19:0]);
      mark_touched(counter_id);
      drained = 1'b0;
      return ahb_issue(count_addr(counter_id), 1'b1, value);
    endfunction

    task automatic count_write_complete(input int id, input int counter_id, input logic [31:0] value);
      ahb_wait(id);
      if (ahb_outcome[id % AHB_SLOTS] != AHB_OKAY) begin
        fail($sformatf("write of COUNT[%0d] answered %s", counter_id, outcome_name(ahb_outcome[id % AHB_SLOTS])));
        return;
      end
      counter_count[counter_id]    = value[19:0];
      counter_overflow[counter_id] = value[20];
      model_release_met(counter_id);
      drained       = 1'b0;
      stimulus_seen = 1'b1;
    endtask

    task automatic count_write(input int counter_id, input logic [31:0] value);
      int id;
      drain();
      id = count_write_issue(counter_id, value);
      count_write_complete(id, counter_id, value);
    endtask

    // Only for a counter with nothing in flight, while posts wait for credit
    task automatic count_write_now(input int counter_id, input logic [31:0] value);
      int id;
      id = count_write_issue(counter_id, value);
      count_write_complete(id, counter_id, value);
    endtask

    // ========================================================================
    // End-of-case checks
    // ========================================================================
    task automatic check_release_sets();
      int missing;
      int early;
      missing = 0;
      early   = 0;
      for (int index = 0; index < desc_count; index++) begin
        if (desc_met[index] && !desc_released[index]) begin
          if (missing == 0)
            fail($sformatf("post %0d (counter %0d, threshold %0d) met its threshold but was not released",
                           index, desc_data[index][9:0], desc_data[index][29:10]));
          missing++;
        end
        if (!desc_met[index] && desc_released[index]) begin
          if (early == 0)
            fail($sformatf("post %0d (counter %0d, threshold %0d) was released below its threshold",
                           index, desc_data[index][9:0], desc_data[index][29:10]));
          early++;
        end
      end
    endtask

    task automatic check_status_registers();
      read_expect(ADDR_ID, ID_VALUE, "ID");
      read_expect(ADDR_STATUS, 32'h1, "STATUS");
      read_expect(ADDR_ARRIVALS, model_arrivals, "ARRIVALS");
      read_expect(ADDR_POSTS, model_posts, "POSTS");
      read_expect(ADDR_COMPLETIONS, model_completions, "COMPLETIONS");
      read_expect(ADDR_RELEASES, model_releases, "RELEASES");
      for (int s = 0; s < NUM_SLICES; s++) begin
        read_expect(slice_addr(s, 0), model_duplicates[s], $sformatf("DUPLICATES[%0d]", s));
        read_expect(slice_addr(s, 1), model_stale[s], $sformatf("STALE[%0d]", s));
        read_expect(slice_addr(s, 2), model_errors[s], $sformatf("ERRORS[%0d]", s));
        read_expect(slice_addr(s, 3), model_aborts[s], $sformatf("ABORTS[%0d]", s));
      end
    endtask

    task automatic check_counter_registers(input int counter_id);
      read_expect(count_addr(counter_id), model_count_register(counter_id), $sformatf("COUNT[%0d]", counter_id));
      read_expect(threshold_addr(counter_id), model_threshold_register(counter_id), $sformatf("THRESHOLD[%0d]", counter_id));
    endtask

    task automatic check_touched_counters();
      int checked;
      checked = 0;
      foreach (touched_counters[i]) begin
        if (checked == CHECKED_LIMIT)
          break;
        check_counter_registers(touched_counters[i]);
        checked++;
      end
    endtask

    task automatic check_expected_empty();
      for (int s = 0; s < NUM_SLICES; s++)
        if (expected_cpl[s].size() > 0)
          fail($sformatf("%0d completion events of slice %0d never left, the next %h",
                         expected_cpl[s].size(), s, expected_cpl[s][0]));
    endtask

    task automatic finish_checks();
      drain();
      check_expected_empty();
      check_release_sets();
      check_status_registers();
      check_touched_counters();
    endtask

    // ========================================================================
    // Case framing
    // ========================================================================
    task automatic prepare_engine();
      cpl_ready_mode = READY_ALWAYS;
      rel_ready_mode = READY_ALWAYS;
      fair_cpl       = 1'b0;
      fair_rel       = 1'b0;
      arr_hold       = 1'b0;
      post_hold      = 1'b0;
      credit_overrun = 1'b0;
      file_mode      = 1'b0;
      ahb_pipeline   = 1'b1;
      flush_stimulus();
      if (ahb_stuck) begin
        ahb_stuck = 1'b0;
        fabric_reset(3);
      end
      hclk_slip_ns = 2.0 * HCLK_HALF_NS * random_fraction();
      hclk_slips++;
      core_reset_pulse(4 + below(5));
      wait_engine_up();
      wait_core_ready();
      for (int s = 0; s < NUM_SLICES; s++) begin
        plan_next[s] = 0;
        for (int slot = 0; slot < MSG_SLOTS; slot++)
          plan_gen[s][slot] = below(256);
      end
      for (int c = 0; c < ALL_COUNTERS; c++) begin
        plan_count[c]      = 0;
        counter_touched[c] = 1'b0;
      end
      touched_counters.delete();
      rel_log.delete();
      rel_log_cycle.delete();
      rel_log_slice.delete();
      cpl_log_slice.delete();
      arr_log_time.delete();
    endtask

    task automatic begin_case(input string name);
      case_name   = name;
      case_failed = 1'b0;
      case_reason = "";
      case_notes  = 0;
      prepare_engine();
    endtask

    task automatic end_case();
      if (case_failed) begin
        $display("CASE %s FAIL %s", case_name, case_reason);
      end else begin
        $display("CASE %s PASS", case_name);
        cases_passed++;
      end
    endtask

    // ========================================================================
    // Case files
    // ========================================================================
    function automatic int count_records(input string path);
      int    fd;
      int    records;
      string line;
      fd = $fopen(path, "r");
      if (fd == 0)
        return -1;
      records = 0;
      while ($fgets(line, fd) != 0)
        if (line.len() > 2 && line.substr(0, 1) != "//")
          records++;
      $fclose(fd);
      return records;
    endfunction

    function automatic string register_name(input logic [15:0] addr);
      string slice_names [4] = '{"DUPLICATES", "STALE", "ERRORS", "ABORTS"};
      int    offset;
      case (addr)
        ADDR_STATUS:      return "STATUS";
        ADDR_ARRIVALS:    return "ARRIVALS";
        ADDR_POSTS:       return "POSTS";
        ADDR_COMPLETIONS: return "COMPLETIONS";
        ADDR_RELEASES:    return "RELEASES";
        default:          ;
      endcase
      offset = int'(addr) - int'(ADDR_SLICE_BASE);
      if (offset >= 0 && offset < 16 * NUM_SLICES)
        return $sformatf("%s[%0d]", slice_names[(offset / 4) % 4], offset / 16);
      offset = int'(addr) - int'(ADDR_COUNT_BASE);
      if (offset >= 0)
        return $sformatf("%s[%0d]", addr[2] ? "THRESHOLD" : "COUNT", offset / 8);
      return "register";
    endfunction

    function automatic bit case_file_exists(input string name);
      return count_records({CASE_BASE, name, ".stim.hex"}) >= 0;
    endfunction

    task automatic run_case_file(input string name);
      string base;
      int    stim_records;
      int    cpl_records;
      int    rel_records;
      int    regs_records;
      base         = {CASE_BASE, name};
      stim_records = count_records({base, ".stim.hex"});
      cpl_records  = count_records({base, ".cpl.hex"});
      rel_records  = count_records({base, ".rel.hex"});
      regs_records = count_records({base, ".regs.hex"});
      if (stim_records < 0 || cpl_records < 0 || rel_records < 0 || regs_records < 0) begin
        fail($sformatf("case files of %s are missing", name));
        return;
      end
      if (stim_records > STIM_DEPTH || cpl_records > STIM_DEPTH || rel_records > STIM_DEPTH || regs_records > STIM_DEPTH) begin
        fail($sformatf("case files of %s hold more than %0d records", name, STIM_DEPTH));
        return;
      end
      if (stim_records > 0)
        $readmemh({base, ".stim.hex"}, stim_memory);
      if (cpl_records > 0)
        $readmemh({base, ".cpl.hex"}, cpl_memory);
      if (rel_records > 0)
        $readmemh({base, ".rel.hex"}, rel_memory);
      if (regs_records > 0)
        $readmemh({base, ".regs.hex"}, regs_memory);

      // Expected outputs
      drain();
      for (int s = 0; s < NUM_SLICES; s++)
        file_cpl[s].delete();
      file_rel.delete();
      file_rel_seen.delete();
      for (int i = 0; i < cpl_records; i++)
        file_cpl[int'(cpl_memory[i][9:8])].push_back(cpl_memory[i]);
      for (int i = 0; i < rel_records; i++)
        file_rel.push_back(rel_memory[i]);
      file_mode = 1'b1;

      // Stimulus
      for (int i = 0; i < stim_records; i++) begin
        logic [3:0]   kind;
        logic [27:0]  arg;
        logic [255:0] data;
        kind = stim_memory[i][287:284];
        arg  = stim_memory[i][283:256];
        data = stim_memory[i][255:0];
        if (kind == 4'd0)
          break;
        case (kind)
          4'd1:    send_arrival(data[ARR_W-1:0], int'(arg));
          4'd2:    send_post(data, int'(arg));
          4'd3:    drain();
          4'd4:    count_write(int'(arg[9:0]), {11'd0, data[20:0]});
          default: fail($sformatf("record %0d of %s has kind %0d", i, name, kind));
        endcase
      end
      drain();

      // Completions, releases and registers
      for (int s = 0; s < NUM_SLICES; s++)
        if (file_cpl[s].size() > 0)
          fail($sformatf("%0d completions of slice %0d in the case file never left, the next %h",
                         file_cpl[s].size(), s, file_cpl[s][0]));
      check_expected_empty();
      check_release_sets();
      foreach (file_rel[i]) begin
        int found;
        found = -1;
        foreach (file_rel_seen[j]) begin
          if (file_rel_seen[j] === file_rel[i]) begin
            found = j;
            break;
          end
        end
        if (found < 0)
          fail($sformatf("release %h of the case file never left", file_rel[i][63:0]));
        else
          file_rel_seen.delete(found);
      end
      foreach (file_rel_seen[i])
        fail($sformatf("release %h is not in the case file", file_rel_seen[i][63:0]));
      // Case files leave the ID's revision byte at 0 for the design file's
      for (int i = 0; i < regs_records; i++) begin
        if (regs_memory[i][47:32] != ADDR_ID)
          read_expect(regs_memory[i][47:32], regs_memory[i][31:0],
                      $sformatf("%s of %s", register_name(regs_memory[i][47:32]), name));
        else if (regs_memory[i][7:0] != 8'h00 || regs_memory[i][31:8] != ID_NAME)
          fail($sformatf("case file %s.regs.hex gives ID 0x%h, expected 0x%h00", name, regs_memory[i][31:0], ID_NAME));
        else
          read_expect(ADDR_ID, {regs_memory[i][31:8], ID_REVISION}, $sformatf("ID of %s", name));
      end
      file_mode = 1'b0;
    endtask

    // Run a case's own file when the generator has written one
    task automatic run_own_file();
      if (case_file_exists(case_name)) begin
        prepare_engine();
        run_case_file(case_name);
      end
    endtask

    // ========================================================================
    // Run: workload
    // ========================================================================
    task automatic background_reads();
      logic [31:0] previous;
      previous = '0;
      while (!workload_done) begin
        logic [31:0] lower;
        logic [31:0] data;
        int          outcome;
        wait_cycles(40);
        lower = model_arrivals;
        wait_cycles(8);
        bus_read(ADDR_ARRIVALS, data, outcome);
        if (outcome != AHB_OKAY)
          fail($sformatf("ARRIVALS read during traffic answered %s", outcome_name(outcome)));
        else if (data < previous || data < lower || data > model_arrivals)
          fail($sformatf("ARRIVALS reads %0d during traffic, outside %0d to %0d", data,
                         (lower > previous) ? lower : previous, model_arrivals));
        else
          previous = data;
        read_expect(ADDR_ID, ID_VALUE, "ID during traffic");
      end
    endtask

    task automatic run_workload();
      longint accepted_before;
      longint valid_before;
      begin_case("workload");
      accepted_before = arr_accepted;
      valid_before    = arr_valid_cycles;
      workload_done   = 1'b0;
      if (!case_file_exists("workload")) begin
        fail({CASE_BASE, "workload.stim.hex is missing"});
      end else begin
        fork
          begin
            run_case_file("workload");
            workload_done = 1'b1;
          end
          background_reads();
        join
      end
      if (arr_valid_cycles > valid_before)
        arrival_rate = real'(arr_accepted - accepted_before) / real'(arr_valid_cycles - valid_before);
      $display("FIGURE arrival_rate %0.4f", arrival_rate);
      if (arrival_rate < 0.95)
        fail($sformatf("arrival rate %0.4f is below 0.95 a cycle", arrival_rate));
      check_status_registers();
      end_case();
    endtask

    // ========================================================================
    // Run: latency
    // ========================================================================
    task automatic latency_probe(input logic [ARR_W-1:0] word, input bit with_release, input string what);
      drain();
      probe_cpl_worst = -1;
      probe_rel_worst = -1;
      probe_cpl_count = 0;
      probe_rel_count = 0;
      send_arrival(word, 0);
      drain();
      if (probe_cpl_count != 1) begin
        fail($sformatf("%s gave %0d completion events", what, probe_cpl_count));
      end else begin
        if (probe_cpl_worst > worst_cpl_latency)
          worst_cpl_latency = probe_cpl_worst;
        if (probe_cpl_worst > CPL_BOUND)
          fail($sformatf("%s completed after %0d cycles", what, probe_cpl_worst));
      end
      if (with_release) begin
        if (probe_rel_count != 1) begin
          fail($sformatf("%s gave %0d releases", what, probe_rel_count));
        end else begin
          if (probe_rel_worst > worst_rel_latency)
            worst_rel_latency = probe_rel_worst;
          if (probe_rel_worst > REL_BOUND)
            fail($sformatf("%s released after %0d cycles", what, probe_rel_worst));
        end
      end else if (probe_rel_count != 0) begin
        fail($sformatf("%s gave %0d releases", what, probe_rel_count));
      end
    endtask

    task automatic case_latency(input int s);
      int base;
      int gen;
      base = s * MSG_SLOTS;
      begin_case($sformatf("latency_slice%0d", s));

      // Single-packet message
      latency_probe(arrival(base + 3, below(256), 0, 1, 9, 16'h1234), 1'b0, "single-packet message");

      // Last packet of a three-packet message
      gen = below(256);
      send_arrival(arrival(base + 77, gen, 0, 3, 12, 16'h0F0F), 0);
      send_arrival(arrival(base + 77, gen, 2, 3, 12, 16'h0F0F), 0);
      latency_probe(arrival(base + 77, gen, 1, 3, 12, 16'h0F0F), 1'b0, "last packet of a message");

      // Release of a descriptor with threshold 1
      send_post(descriptor(counter_of(s, 21), 1), 0);
      latency_probe(arrival(base + 40, below(256), 0, 1, 21, 16'h5555), 1'b1, "release at threshold 1");

      // Release at a written count, with a second descriptor left armed
      count_write(counter_of(s, 200), 99);
      send_post(descriptor(counter_of(s, 200), 150), 0);
      send_post(descriptor(counter_of(s, 200), 100), 0);
      gen = below(256);
      send_arrival(arrival(base + 250, gen, 1, 2, 200, 16'hA5A5), 0);
      latency_probe(arrival(base + 250, gen, 0, 2, 200, 16'hA5A5), 1'b1, "release at a written count");

      // Highest slot, counter and generation
      send_post(descriptor(counter_of(s, 255), 1), 0);
      latency_probe(arrival(base + 255, 255, 0, 1, 255, 16'hFFFF), 1'b1, "release on counter 255");

      finish_checks();
      end_case();
    endtask

    task automatic run_latency();
      for (int s = 0; s < NUM_SLICES; s++)
        case_latency(s);
      if (worst_cpl_latency >= 0)
        $display("FIGURE completion_latency_cycles %0d", worst_cpl_latency);
      if (worst_rel_latency >= 0)
        $display("FIGURE release_latency_cycles %0d", worst_rel_latency);
    endtask

    // ========================================================================
    // Run: arrivals
    // ========================================================================
    task automatic case_aba(input bit bank_word, input int gap);
      string word_kind;
      word_kind = bank_word ? "bank" : "state";
      begin_case($sformatf("aba_%s_gap%0d", word_kind, gap));
      for (int s = 0; s < NUM_SLICES; s++) begin
        int base;
        int gen_a;
        int gen_b;
        base  = s * MSG_SLOTS;
        gen_a = below(256);
        gen_b = below(256);
        if (!bank_word) begin
          // Two bank words of one message, another message between
          for (int p = 1; p < 128; p++)
            send_arrival(arrival(base + 10, gen_a, p, 129, 3, 16'hA000 + s), 0);
          send_arrival(arrival(base + 10, gen_a, 0, 129, 3, 16'hA000 + s), 0);
          send_arrival(arrival(base + 11, gen_b, 0, 1, 4, 16'hB000), gap);
          send_arrival(arrival(base + 10, gen_a, 128, 129, 3, 16'hA000 + s), gap);

          // Opened from idle, then its second packet
          send_arrival(arrival(base + 20, gen_a, 5, 200, 5, 16'h2020), 0);
          send_arrival(arrival(base + 21, gen_b, 0, 2, 6, 16'h2121), gap);
          send_arrival(arrival(base + 20, gen_a, 133, 200, 5, 16'h2020), gap);

          // Abort through the state word
          send_arrival(arrival(base + 30, gen_a, 0, 3, 7, 16'h3030), 0);
          send_arrival(arrival(base + 31, gen_b, 0, 1, 8, 16'h3131), gap);
          send_arrival(arrival(base + 30, gen_a + 1, 0, 1, 9, 16'h3232), gap);

          // Resend after done
          send_arrival(arrival(base + 40, gen_a, 0, 1, 7, 16'h4040), 0);
          send_arrival(arrival(base + 41, gen_b, 0, 1, 7, 16'h4141), gap);
          send_arrival(arrival(base + 40, gen_a, 0, 1, 7, 16'h4040), gap);

          // Field error through the state word
          send_arrival(arrival(base + 60, gen_a, 0, 4, 5, 16'h6060), 0);
          send_arrival(arrival(base + 61, gen_b, 0, 1, 5, 16'h6161), gap);
          send_arrival(arrival(base + 60, gen_a, 1, 4, 6, 16'h6060), gap);
          send_arrival(arrival(base + 60, gen_a, 1, 4, 5, 16'h6060), gap);
        end else begin
          // Two bits of one bank word, another message of that bank between
          send_arrival(arrival(base + 12, gen_a, 0, 2, 3, 16'hC000 + s), 0);
          send_arrival(arrival(base + 13, gen_b, 0, 1, 4, 16'hC100), gap);
          send_arrival(arrival(base + 12, gen_a, 1, 2, 3, 16'hC000 + s), gap);

          // Same bit twice
          send_arrival(arrival(base + 14, gen_a, 2, 3, 3, 16'hC200), 0);
          send_arrival(arrival(base + 14, gen_a, 0, 3, 3, 16'hC200), 0);
          send_arrival(arrival(base + 15, gen_b, 0, 2, 4, 16'hC300), gap);
          send_arrival(arrival(base + 14, gen_a, 0, 3, 3, 16'hC200), gap);
          send_arrival(arrival(base + 14, gen_a, 1, 3, 3, 16'hC200), gap);

          // Last two bits of a full bank word
          for (int p = 2; p < 64; p++)
            send_arrival(arrival(base + 16, gen_a, p, 64, 5, 16'hC400), 0);
          send_arrival(arrival(base + 16, gen_a, 0, 64, 5, 16'hC400), 0);
          send_arrival(arrival(base + 17, gen_b, 0, 64, 5, 16'hC500), gap);
          send_arrival(arrival(base + 16, gen_a, 1, 64, 5, 16'hC400), gap);

          // Top bank word
          send_arrival(arrival(base + 18, gen_a, 192, 200, 6, 16'hC600), 0);
          send_arrival(arrival(base + 19, gen_b, 192, 193, 6, 16'hC700), gap);
          send_arrival(arrival(base + 18, gen_a, 193, 200, 6, 16'hC600), gap);

          // Bank word of an aborted generation reads as zero
          send_arrival(arrival(base + 22, gen_a, 1, 2, 7, 16'hC800), 0);
          send_arrival(arrival(base + 23, gen_b, 1, 2, 7, 16'hC900), gap);
          send_arrival(arrival(base + 22, gen_a + 1, 1, 2, 7, 16'hC800), gap);
          send_arrival(arrival(base + 22, gen_a + 1, 0, 2, 7, 16'hC800), gap);

          // Bank word of a finished generation reads as zero
          send_arrival(arrival(base + 24, gen_a, 0, 2, 8, 16'hCA00), 0);
          send_arrival(arrival(base + 24, gen_a, 1, 2, 8, 16'hCA00), 0);
          send_arrival(arrival(base + 25, gen_b, 0, 1, 8, 16'hCB00), gap);
          send_arrival(arrival(base + 24, gen_a + 1, 0, 2, 8, 16'hCA00), gap);
          send_arrival(arrival(base + 24, gen_a + 1, 0, 2, 8, 16'hCA00), gap);
          send_arrival(arrival(base + 24, gen_a + 1, 1, 2, 8, 16'hCA00), gap);
        end
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_duplicate();
      begin_case("duplicate");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int base;
        int gen;
        base = s * MSG_SLOTS;
        gen  = below(256);
        send_arrival(arrival(base + 70, gen, 0, 4, 2, 16'h7000), 0);
        send_arrival(arrival(base + 70, gen, 0, 4, 2, 16'h7000), 0);
        send_arrival(arrival(base + 70, gen, 1, 4, 2, 16'h7000), 0);
        send_arrival(arrival(base + 70, gen, 1, 4, 2, 16'h7000), 1);
        send_arrival(arrival(base + 70, gen, 2, 4, 2, 16'h7000), 0);
        send_arrival(arrival(base + 70, gen, 2, 4, 2, 16'h7000), 2);
        send_arrival(arrival(base + 70, gen, 3, 4, 2, 16'h7000), 0);
        send_arrival(arrival(base + 70, gen, 3, 4, 2, 16'h7000), 0);
        send_arrival(arrival(base + 70, gen, 0, 4, 2, 16'h7000), 0);
        send_arrival(arrival(base + 71, gen, 255, 256, 3, 16'h7100), 0);
        send_arrival(arrival(base + 71, gen, 255, 256, 3, 16'h7100), 0);
        send_arrival(arrival(base + 71, gen, 0, 256, 3, 16'h7100), 0);
        send_arrival(arrival(base + 71, gen, 128, 256, 3, 16'h7100), 0);
        send_arrival(arrival(base + 71, gen, 128, 256, 3, 16'h7100), 0);
        send_arrival(arrival(base + 71, gen, 64, 256, 3, 16'h7100), 0);
        send_arrival(arrival(base + 71, gen, 64, 256, 3, 16'h7100), 1);
        for (int i = 0; i < s + 1; i++)
          send_arrival(arrival(base + 71, gen, 0, 256, 3, 16'h7100), 0);
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_stale_generation();
      begin_case("stale_generation");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int base;
        int gen;
        base = s * MSG_SLOTS;
        gen  = below(256);
        send_arrival(arrival(base + 80, gen, 0, 3, 4, 16'h8000), 0);
        send_arrival(arrival(base + 80, gen - 1, 1, 3, 4, 16'h8000), 0);
        send_arrival(arrival(base + 80, gen + 128, 1, 3, 4, 16'h8000), 0);
        send_arrival(arrival(base + 80, gen + 129, 1, 3, 4, 16'h8000), 1);
        send_arrival(arrival(base + 80, gen + 200, 2, 3, 4, 16'h8000), 0);
        send_arrival(arrival(base + 80, gen, 1, 3, 4, 16'h8000), 0);
        send_arrival(arrival(base + 80, gen, 2, 3, 4, 16'h8000), 0);
        send_arrival(arrival(base + 80, gen, 0, 3, 4, 16'h8000), 0);
        send_arrival(arrival(base + 80, gen - 1, 0, 3, 4, 16'h8000), 2);
        send_arrival(arrival(base + 80, gen + 128, 0, 3, 4, 16'h8000), 0);
        send_arrival(arrival(base + 80, gen + 1, 0, 1, 5, 16'h8001), 0);
        send_arrival(arrival(base + 80, gen + 1, 0, 1, 5, 16'h8001), 0);
        send_arrival(arrival(base + 81, gen - 50, 0, 1, 5, 16'h8100), 0);
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_generation_wrap();
      begin_case("generation_wrap");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int base;
        base = s * MSG_SLOTS;
        send_arrival(arrival(base + 90, 254, 0, 1, 1, 16'h9000), 0);
        send_arrival(arrival(base + 90, 255, 0, 1, 1, 16'h9001), 0);
        send_arrival(arrival(base + 90, 0, 0, 1, 1, 16'h9002), 0);
        send_arrival(arrival(base + 90, 127, 0, 1, 1, 16'h9003), 0);
        send_arrival(arrival(base + 90, 255, 0, 1, 1, 16'h9004), 0);
        send_arrival(arrival(base + 90, 0, 0, 1, 1, 16'h9005), 1);
        send_arrival(arrival(base + 90, 128, 0, 1, 1, 16'h9006), 0);
        send_arrival(arrival(base + 91, 255, 0, 2, 2, 16'h9100), 0);
        send_arrival(arrival(base + 91, 0, 0, 2, 2, 16'h9101), 0);
        send_arrival(arrival(base + 91, 255, 1, 2, 2, 16'h9100), 0);
        send_arrival(arrival(base + 91, 0, 1, 2, 2, 16'h9101), 0);
        send_arrival(arrival(base + 92, 127, 0, 2, 2, 16'h9200), 0);
        send_arrival(arrival(base + 92, 255, 0, 2, 2, 16'h9201), 0);
        send_arrival(arrival(base + 92, 254, 1, 2, 2, 16'h9202), 2);
        send_arrival(arrival(base + 92, 254, 0, 2, 2, 16'h9202), 0);
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_abort();
      begin_case("abort");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int base;
        int gen;
        int order [$];
        base = s * MSG_SLOTS;
        gen  = below(256);

        // Open message replaced by a newer generation with other fields
        for (int p = 0; p < 3; p++)
          send_arrival(arrival(base + 100, gen, p, 5, 11, 16'hAB00), 0);
        send_arrival(arrival(base + 100, gen + 1, 3, 4, 12, 16'hAB01), 0);
        for (int p = 0; p < 3; p++)
          send_arrival(arrival(base + 100, gen + 1, p, 4, 12, 16'hAB01), 0);

        // Aborts back to back
        send_arrival(arrival(base + 101, gen, 0, 3, 13, 16'hAB10), 0);
        send_arrival(arrival(base + 101, gen + 1, 1, 3, 13, 16'hAB11), 0);
        send_arrival(arrival(base + 101, gen + 2, 2, 3, 13, 16'hAB12), 0);
        send_arrival(arrival(base + 101, gen + 2, 0, 3, 13, 16'hAB12), 0);
        send_arrival(arrival(base + 101, gen + 2, 1, 3, 13, 16'hAB12), 0);

        // Large message aborted part way
        for (int p = 0; p < 256; p++)
          order.push_back(p);
        for (int i = 0; i < 100; i++) begin
          int j;
          int swap;
          j        = i + below(256 - i);
          swap     = order[i];
          order[i] = order[j];
          order[j] = swap;
          send_arrival(arrival(base + 102, gen, order[i], 256, 14, 16'hAB20), 0);
        end
        send_arrival(arrival(base + 102, gen + 3, 0, 2, 14, 16'hAB21), 0);
        send_arrival(arrival(base + 102, gen + 3, 1, 2, 14, 16'hAB21), 1);
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_abort_single_packet();
      begin_case("abort_single_packet");
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int gap = 0; gap < 3; gap++) begin
          int slot;
          int gen;
          slot = s * MSG_SLOTS + 110 + gap;
          gen  = below(256);
          send_arrival(arrival(slot, gen, 0, 3, 13, 16'h1100), 0);
          send_arrival(arrival(slot, gen, 1, 3, 13, 16'h1100), 0);
          send_arrival(arrival(slot, gen + 1, 0, 1, 14, 16'h1101), gap);
          send_arrival(arrival(slot, gen + 1, 0, 1, 14, 16'h1101), gap);
          send_arrival(arrival(slot, gen + 2, 0, 1, 15, 16'h1102), gap);
        end
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_bad_count();
      begin_case("bad_count");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int base;
        int gen;
        base = s * MSG_SLOTS;
        gen  = below(256);
        send_arrival(arrival(base + 120, gen, 0, 0, 1, 16'h1200), 0);
        send_arrival(arrival(base + 120, gen, 0, 257, 1, 16'h1200), 0);
        send_arrival(arrival(base + 120, gen, 3, 511, 1, 16'h1200), 1);
        send_arrival(arrival(base + 120, gen, 5, 5, 1, 16'h1200), 0);
        send_arrival(arrival(base + 120, gen, 1, 1, 1, 16'h1200), 0);
        send_arrival(arrival(base + 120, gen, 255, 256, 1, 16'h1200), 0);
        send_arrival(arrival(base + 121, gen, 0, 2, 2, 16'h1210), 0);
        send_arrival(arrival(base + 121, gen, 1, 0, 2, 16'h1210), 0);
        send_arrival(arrival(base + 121, gen, 2, 2, 2, 16'h1210), 0);
        send_arrival(arrival(base + 121, gen, 255, 2, 2, 16'h1210), 0);
        send_arrival(arrival(base + 121, gen, 1, 2, 2, 16'h1210), 0);
        send_arrival(arrival(base + 122, gen, 200, 1, 3, 16'h1220), 0);
        send_arrival(arrival(base + 122, gen + 5, 0, 1, 3, 16'h1220), 0);
        for (int i = 0; i < s; i++)
          send_arrival(arrival(base + 123, gen, 9, 9, 3, 16'h1230), 0);
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_field_errors();
      begin_case("field_errors");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int base;
        int gen;
        base = s * MSG_SLOTS;
        gen  = below(256);
        send_arrival(arrival(base + 60, gen, 0, 4, 7, 16'h1357), 0);
        send_arrival(arrival(base + 60, gen, 1, 5, 7, 16'h1357), 0);
        send_arrival(arrival(base + 60, gen, 1, 4, 8, 16'h1357), 0);
        send_arrival(arrival(base + 60, gen, 1, 4, 7, 16'h1356), 1);
        send_arrival(arrival(base + 60, gen, 0, 5, 9, 16'h135A), 0);
        send_arrival(arrival(base + 60, gen, 1, 4, 7, 16'h1357), 0);
        send_arrival(arrival(base + 60, gen, 2, 4, 7, 16'h1357), 0);
        send_arrival(arrival(base + 60, gen, 3, 4, 7, 16'h1357), 0);
        send_arrival(arrival(base + 60, gen, 1, 9, 7, 16'h1357), 0);
        send_arrival(arrival(base + 60, gen, 9, 4, 7, 16'h1357), 0);
        send_arrival(arrival(base + 61, gen, 0, 4, 7, 16'h2468), 0);
        send_arrival(arrival(base + 61, gen + 1, 8, 9, 3, 16'h2469), 0);
        send_arrival(arrival(base + 61, gen + 1, 8, 9, 4, 16'h2469), 2);
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_same_word_back_to_back();
      begin_case("same_word_back_to_back");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int     base;
        int     gen;
        int     order [$];
        int     sent;
        longint span;
        base = s * MSG_SLOTS;
        gen  = below(256);

        // One bank word, every bit, with duplicates right behind
        drain();
        for (int p = 0; p < 64; p++)
          order.push_back(p);
        for (int i = 63; i > 0; i--) begin
          int j;
          int swap;
          j        = below(i + 1);
          swap     = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
        sent = 0;
        arr_window_start = -1;
        foreach (order[i]) begin
          send_arrival(arrival(base + 140, gen, order[i], 64, 20, 16'h1400), 0);
          sent++;
          if (i % 8 == 3) begin
            send_arrival(arrival(base + 140, gen, order[i], 64, 20, 16'h1400), 0);
            sent++;
          end
        end
        wait_accepted();
        span = arr_last_accept_cycle - arr_window_start + 1;
        if (span > sent + 16)
          fail($sformatf("slice %0d took %0d cycles for %0d arrivals of one message", s, span, sent));

        // Different messages back to back
        drain();
        arr_window_start = -1;
        for (int m = 0; m < 24; m++)
          send_arrival(arrival(base + 150 + m, gen, 0, 1, 21, 16'h1500 + m), 0);
        wait_accepted();
        span = arr_last_accept_cycle - arr_window_start + 1;
        if (span > 2 * 24 + 16)
          fail($sformatf("slice %0d took %0d cycles for 24 arrivals of different messages", s, span));
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    // Messages of one slice interleaved over every bitmap bank
    task automatic case_bank_spread();
      begin_case("bank_spread");
      for (int round = 0; round < 2 * NUM_SLICES; round++) begin
        int     s;
        int     base;
        int     messages;
        int     low;
        int     high;
        int     gen [5];
        int     stream [$];
        int     sent_items [$];
        int     sent;
        longint span;

        // Five messages over all banks, then three crowded into two banks
        s        = round % NUM_SLICES;
        base     = s * MSG_SLOTS + ((round < NUM_SLICES) ? 160 : 170);
        messages = (round < NUM_SLICES) ? 5 : 3;
        low      = (round < NUM_SLICES) ? 0 : 64 * (round % 3);
        high     = (round < NUM_SLICES) ? 256 : low + 128;

        // Forty packets of each message in one shuffled stream
        for (int m = 0; m < messages; m++) begin
          int pick [$];
          gen[m] = below(256);
          for (int p = low; p < high; p++)
            pick.push_back(p);
          for (int i = 0; i < 40; i++) begin
            int j;
            j = i + below(high - low - i);
            stream.push_back(256 * m + pick[j]);
            pick[j] = pick[i];
          end
        end
        for (int i = stream.size() - 1; i > 0; i--) begin
          int j;
          int swap;
          j         = below(i + 1);
          swap      = stream[i];
          stream[i] = stream[j];
          stream[j] = swap;
        end

        // Packets repeated at once or later
        drain();
        arr_window_start = -1;
        sent = 0;
        foreach (stream[i]) begin
          int item;
          item = stream[i];
          if (below(6) == 0 && sent_items.size() > 0)
            item = sent_items[below(sent_items.size())];
          else
            sent_items.push_back(item);
          for (int copy = 0; copy < ((below(8) == 0) ? 2 : 1); copy++) begin
            send_arrival(arrival(base + item / 256, gen[item / 256], item % 256, 256,
                                 10 + item / 256, 16'hD000 + item / 256), 0);
            sent++;
          end
        end
        wait_accepted();
        span = arr_last_accept_cycle - arr_window_start + 1;
        if (span > 2 * sent + 16)
          fail($sformatf("slice %0d took %0d cycles for %0d arrivals of %0d messages", s, span, sent, messages));

        // A newer generation ends each message
        for (int m = 0; m < messages; m++)
          send_arrival(arrival(base + m, gen[m] + 1, 0, 1, 10 + m, 16'hD100 + m), 0);
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    // Three long messages of a slice with field errors between their packets
    task automatic case_crowded_slots();
      begin_case("crowded_slots");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int gens [3];
        for (int k = 0; k < 3; k++)
          gens[k] = below(256);
        for (int i = 0; i < 2500; i++) begin
          int k;
          int gap;
          k   = below(3);
          gap = (below(5) == 0) ? 1 : 0;
          if (below(60) == 0)
            gens[k] = gens[k] + 1;
          if (below(4) == 0)
            send_arrival(arrival(s * MSG_SLOTS + 200 + k, gens[k], 130 + below(120), 128, 3 + k, 16'hE000 + k), gap);
          else
            send_arrival(arrival(s * MSG_SLOTS + 200 + k, gens[k], below(128), 128, 3 + k, 16'hE000 + k), gap);
        end
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_from_file(input string name);
      begin_case(name);
      run_case_file(name);
      end_case();
    endtask

    task automatic run_arrivals();
      for (int gap = 0; gap < 3; gap++)
        case_aba(1'b0, gap);
      for (int gap = 0; gap < 3; gap++)
        case_aba(1'b1, gap);
      case_duplicate();
      case_stale_generation();
      case_generation_wrap();
      case_abort();
      case_abort_single_packet();
      case_bad_count();
      case_field_errors();
      case_same_word_back_to_back();
      case_bank_spread();
      case_crowded_slots();
      case_from_file("arrivals_mix");
    endtask

    // ========================================================================
    // Run: counters
    // ========================================================================
    // Releases of one counter must leave in threshold order, then posting order
    task automatic check_release_order(input int counter_id, input int first_index, input int last_index,
                                       input int log_start);
      int          expected [$];
      int          seen;
      for (int index = first_index; index <= last_index; index++)
        if (int'(desc_data[index][9:0]) == counter_id)
          expected.push_back(index);
      for (int i = 1; i < expected.size(); i++) begin
        int j;
        int key;
        key = expected[i];
        j   = i - 1;
        while (j >= 0 && desc_data[expected[j]][29:10] > desc_data[key][29:10]) begin
          expected[j + 1] = expected[j];
          j--;
        end
        expected[j + 1] = key;
      end
      seen = 0;
      for (int i = log_start; i < rel_log.size(); i++) begin
        if (int'(rel_log[i][9:0]) != counter_id)
          continue;
        if (seen >= expected.size())
          fail($sformatf("counter %0d released more than its %0d posts", counter_id, expected.size()));
        else if (rel_log[i] !== desc_data[expected[seen]])
          fail($sformatf("counter %0d release %0d has threshold %0d, expected post %0d with threshold %0d",
                         counter_id, seen, rel_log[i][29:10], expected[seen], desc_data[expected[seen]][29:10]));
        seen++;
      end
      if (seen != expected.size())
        fail($sformatf("counter %0d released %0d of %0d posts", counter_id, seen, expected.size()));
    endtask

    task automatic case_same_counter(input int spacing);
      begin_case($sformatf("same_counter_gap%0d", spacing));
      for (int s = 0; s < NUM_SLICES; s++) begin
        int counter_id;
        int other_id;
        counter_id = counter_of(s, 30 + spacing);
        other_id   = counter_of(s, 60 + spacing);
        for (int t = 1; t <= 12; t++)
          send_post(descriptor(counter_id, t), 0);
        send_post(descriptor(counter_id, 3), 0);
        send_post(descriptor(counter_id, 6), 0);
        send_post(descriptor(other_id, 4), 0);
        drain();
        for (int m = 0; m < 12; m++)
          complete_on(counter_id, spacing - 1);
        drain();
        for (int m = 0; m < 8; m++) begin
          complete_on(counter_id, spacing - 1);
          complete_on(other_id, spacing - 1);
        end
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_post_race_increment();
      begin_case("post_race_increment");
      for (int k = 0; k < 8; k++) begin
        int counter_id;
        counter_id = counter_of(k % NUM_SLICES, 70 + k);
        count_write(counter_id, 5);
        drain();
        send_post(descriptor(counter_id, 6), 4);
        send_post(descriptor(counter_id, 7), 0);
        complete_on(counter_id, 1 + k);
        drain();
        check_counter_registers(counter_id);
        complete_on(counter_id, 0);
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_count_write_race_increment();
      begin_case("count_write_race_increment");
      for (int k = 0; k < 3; k++) begin
        int          counter_id;
        int          id;
        int          after;
        int          arrivals_before;
        logic [31:0] data;
        int          outcome;
        counter_id = counter_of((k + 1) % NUM_SLICES, 90 + k);
        for (int t = 101; t <= 108; t++)
          send_post(descriptor(counter_id, t), 0);
        drain();

        // Write and increments in flight together
        arrivals_before = arr_log_time.size();
        id = count_write_issue(counter_id, 100);

        // Each increment may land before or after the write
        counter_bound[counter_id] = 108;
        for (int m = 0; m < 8; m++)
          complete_on(counter_id, (m == 0) ? 6 * k : 2);
        ahb_wait(id);
        if (ahb_outcome[id % AHB_SLOTS] != AHB_OKAY)
          fail($sformatf("racing write of COUNT[%0d] answered %s", counter_id, outcome_name(ahb_outcome[id % AHB_SLOTS])));
        wait_accepted();
        drain();
        after = 0;
        for (int i = arrivals_before; i < arr_log_time.size(); i++)
          if (arr_log_time[i] > ahb_end[id % AHB_SLOTS])
            after++;

        // Either order of each increment against the write
        bus_read(count_addr(counter_id), data, outcome);
        if (outcome != AHB_OKAY)
          fail($sformatf("read of COUNT[%0d] answered %s", counter_id, outcome_name(outcome)));
        else if (data < 100 + after || data > 108)
          fail($sformatf("COUNT[%0d] reads %0d after a write of 100 raced 8 increments (%0d after the write)",
                         counter_id, data, after));
        counter_count[counter_id] = data[19:0];
        counter_bound[counter_id] = int'(data[19:0]);
        model_release_met(counter_id);
        drain();
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_thresholds_out_of_order();
      int thresholds [8] = '{5, 3, 4, 3, 1, 7, 7, 2};
      int first;
      int log_start;
      begin_case("thresholds_out_of_order");

      // One increment at a time
      first = desc_count;
      foreach (thresholds[i])
        send_post(descriptor(counter_of(1, 40), thresholds[i]), 0);
      drain();
      log_start = rel_log.size();
      for (int step = 0; step < 7; step++) begin
        complete_on(counter_of(1, 40), 0);
        drain();
        check_counter_registers(counter_of(1, 40));
      end
      check_release_order(counter_of(1, 40), first, desc_count - 1, log_start);

      // One write releases the whole list
      first = desc_count;
      foreach (thresholds[i])
        send_post(descriptor(counter_of(2, 41), thresholds[i]), 0);
      drain();
      log_start = rel_log.size();
      count_write(counter_of(2, 41), 10);
      drain();
      check_release_order(counter_of(2, 41), first, desc_count - 1, log_start);

      // Posted in falling threshold order
      first = desc_count;
      for (int t = 20; t >= 1; t--)
        send_post(descriptor(counter_of(3, 42), t), 0);
      drain();
      check_counter_registers(counter_of(3, 42));
      log_start = rel_log.size();
      count_write(counter_of(3, 42), 20);
      drain();
      check_release_order(counter_of(3, 42), first, desc_count - 1, log_start);

      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_post_after_threshold();
      int counter_id;
      begin_case("post_after_threshold");
      counter_id = counter_of(3, 50);
      for (int m = 0; m < 10; m++)
        complete_on(counter_id, 0);
      drain();
      send_post(descriptor(counter_id, 5), 0);
      send_post(descriptor(counter_id, 10), 0);
      send_post(descriptor(counter_id, 0), 0);
      send_post(descriptor(counter_id, 11), 0);
      send_post(descriptor(counter_id, 10), 0);
      drain();
      check_counter_registers(counter_id);
      complete_on(counter_id, 0);
      drain();
      check_counter_registers(counter_id);
      count_write(counter_id, 20'h7FFFF);
      send_post(descriptor(counter_id, 20'h7FFFF), 0);
      send_post(descriptor(counter_id, 20'h80000), 0);
      drain();
      check_counter_registers(counter_id);
      send_post(descriptor(counter_of(0, 51), 0), 0);
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_count_write_release();
      int counter_id;
      int saturating;
      begin_case("count_write_release");
      counter_id = counter_of(0, 60);
      send_post(descriptor(counter_id, 50), 0);
      send_post(descriptor(counter_id, 60), 0);
      send_post(descriptor(counter_id, 60), 0);
      send_post(descriptor(counter_id, 70), 0);
      drain();
      count_write(counter_id, 55);
      drain();
      check_counter_registers(counter_id);
      count_write(counter_id, 65);
      drain();
      check_counter_registers(counter_id);
      count_write(counter_id, 20);
      drain();
      check_counter_registers(counter_id);
      count_write(counter_id, 32'h0010_0064);
      drain();
      check_counter_registers(counter_id);
      count_write(counter_id, 0);
      drain();
      check_counter_registers(counter_id);

      // Saturation and the overflow bit
      saturating = counter_of(1, 61);
      send_post(descriptor(saturating, 20'hFFFFF), 0);
      count_write(saturating, 20'hFFFFE);
      drain();
      check_counter_registers(saturating);
      complete_on(saturating, 0);
      drain();
      check_counter_registers(saturating);
      complete_on(saturating, 0);
      drain();
      check_counter_registers(saturating);
      send_post(descriptor(saturating, 20'hFFFFF), 0);
      drain();
      count_write(saturating, 20'hFFFFF);
      drain();
      check_counter_registers(saturating);
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_post_met_during_burst();
      int offsets [4] = '{1, 6, 15, 30};
      begin_case("post_met_during_burst");
      foreach (offsets[k]) begin
        int bursting;
        int other;
        bursting = counter_of(2, 70 + k);
        other    = counter_of(2, 100 + k);
        count_write(other, 50);
        for (int i = 0; i < 40; i++)
          send_post(descriptor(bursting, 1), 0);
        drain();
        complete_on(bursting, 0);
        send_post(descriptor(other, 20), offsets[k]);
        send_post(descriptor(bursting, 1), 0);
        send_post(descriptor(bursting, 2), 0);
        drain();
        check_counter_registers(bursting);
        complete_on(bursting, 0);
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_walk_against_release();
      begin_case("walk_against_release");
      for (int k = 0; k < 6; k++) begin
        int counter_id;
        int first;
        int log_start;
        counter_id = counter_of(k % NUM_SLICES, 80 + k);
        count_write(counter_id, 9);
        first = desc_count;
        send_post(descriptor(counter_id, 10), 0);
        for (int t = 11; t <= 18; t++)
          send_post(descriptor(counter_id, t), 0);
        send_post(descriptor(counter_id, 30), 0);
        drain();
        log_start = rel_log.size();

        // The walking post and the completion that arms the next entry
        send_post(descriptor(counter_id, 20), 3);
        complete_on(counter_id, 1 + k);
        drain();
        check_counter_registers(counter_id);
        count_write(counter_id, 20);
        drain();
        check_counter_registers(counter_id);
        count_write(counter_id, 30);
        drain();
        check_release_order(counter_id, first, desc_count - 1, log_start);
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_full_store();
      int slices [2] = '{0, 3};
      begin_case("full_store");
      foreach (slices[k]) begin
        int s;
        s = slices[k];
        for (int i = 0; i < CREDITS; i++)
          send_post(descriptor(counter_of(s, 100 + i % 8), 10 + below(990)), 0);
        wait_accepted();
        drain();
        for (int c = 0; c < 8; c++)
          check_counter_registers(counter_of(s, 100 + c));

        // A post beyond the credit waits in the testbench
        send_post(descriptor(counter_of(s, 108), 5), 0);
        wait_cycles(100);
        if (post_queue_data.size() != 1 || post_offering)
          fail($sformatf("the testbench offered a post beyond the credit of slice %0d", s));
        for (int c = 0; c < 8; c++)
          count_write_now(counter_of(s, 100 + c), 1000);
        drain();

        // Entries taken again
        for (int i = 0; i < CREDITS - 1; i++)
          send_post(descriptor(counter_of(s, 109), 1 + i), 0);
        drain();
        check_counter_registers(counter_of(s, 109));
        count_write(counter_of(s, 109), CREDITS);
        count_write(counter_of(s, 108), 5);
        drain();
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_release_burst();
      int first;
      int log_start;
      int ids [NUM_SLICES];
      begin_case("release_burst");

      // One counter alone
      first = desc_count;
      for (int i = 0; i < 48; i++)
        send_post(descriptor(counter_of(0, 120), 1 + (i * 29) % 48), 0);
      drain();
      log_start       = rel_log.size();
      first_rel_cycle = -1;
      count_write(counter_of(0, 120), 48);
      drain();
      check_release_order(counter_of(0, 120), first, desc_count - 1, log_start);
      if (last_rel_cycle - first_rel_cycle + 1 > 2 * 48 + 16)
        fail($sformatf("48 releases of one counter took %0d cycles", last_rel_cycle - first_rel_cycle + 1));

      // All four slices at once
      first = desc_count;
      for (int i = 0; i < 48; i++)
        for (int s = 0; s < NUM_SLICES; s++)
          send_post(descriptor(counter_of(s, 121), 1 + (i * 13 + s) % 48), 0);
      drain();
      log_start = rel_log.size();
      for (int s = 0; s < NUM_SLICES; s++)
        ids[s] = count_write_issue(counter_of(s, 121), 48);
      for (int s = 0; s < NUM_SLICES; s++)
        count_write_complete(ids[s], counter_of(s, 121), 48);
      drain();
      for (int s = 0; s < NUM_SLICES; s++)
        check_release_order(counter_of(s, 121), first, desc_count - 1, log_start);
      finish_checks();
      run_own_file();
      end_case();
    endtask

    // Register reads between the releases of a burst
    task automatic case_read_during_burst();
      begin_case("read_during_burst");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int     bursting;
        int     other;
        int     ids [$];
        int     log_start;
        longint previous;
        bursting = counter_of(s, 130);
        other    = counter_of(s, 131 + s);
        count_write(other, 32'h321);
        for (int i = 0; i < 60; i++)
          send_post(descriptor(bursting, 1), 0);
        drain();
        log_start = rel_log.size();
        for (int r = 0; r < 12; r++) begin
          ids.push_back(ahb_issue(count_addr(bursting), 1'b0, '0));
          ids.push_back(ahb_issue(threshold_addr(bursting), 1'b0, '0));
          ids.push_back(ahb_issue(count_addr(other), 1'b0, '0));
        end
        complete_on(bursting, 2 * s);
        ahb_wait(ids[ids.size() - 1]);
        drain();

        // Each read returns the word between two changes
        foreach (ids[i]) begin
          int          slot;
          logic [31:0] data;
          slot = ids[i] % AHB_SLOTS;
          data = ahb_data_out[slot];
          if (ahb_outcome[slot] != AHB_OKAY)
            fail($sformatf("read %0d during the burst answered %s", i, outcome_name(ahb_outcome[slot])));
          else if (i % 3 == 0 && data !== 32'h0 && data !== 32'h1)
            fail($sformatf("COUNT[%0d] reads 0x%h during its burst", bursting, data));
          else if (i % 3 == 1 && data !== 32'h0 && data !== 32'h8000_0001)
            fail($sformatf("THRESHOLD[%0d] reads 0x%h during its burst", bursting, data));
          else if (i % 3 == 2 && data !== 32'h321)
            fail($sformatf("COUNT[%0d] reads 0x%h during the burst of another counter", other, data));
        end

        // Reads never slow the burst below one release every two cycles
        previous = -1;
        for (int i = log_start; i < rel_log.size(); i++) begin
          if (int'(rel_log[i][9:0]) != bursting)
            continue;
          if (previous >= 0 && rel_log_cycle[i] - previous > 2)
            fail($sformatf("counter %0d released %0d cycles after its previous release, during reads",
                           bursting, rel_log_cycle[i] - previous));
          previous = rel_log_cycle[i];
        end
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    // Completions on two other counters while one counter releases a burst
    task automatic case_increments_during_burst();
      begin_case("increments_during_burst");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int bursting;
        int first;
        int last;
        int span;
        bursting = counter_of(s, 140);
        for (int i = 0; i < CREDITS; i++)
          send_post(descriptor(bursting, 1), 0);
        drain();

        // Single-packet messages back to back. The counters alternate so that
        // every increment after the first reads the counter table.
        first = arr_log_time.size() + 16;
        complete_on(bursting, 0);
        for (int m = 0; m < 55; m++)
          complete_on(counter_of(s, 141 + m % 2), 0);
        wait_accepted();

        // Rate once the stations and the ingress FIFO have filled
        last = arr_log_time.size() - 1;
        span = int'((arr_log_time[last] - arr_log_time[first]) / clk_period_ns);
        if (span > 2 * (last - first) + 16)
          fail($sformatf("slice %0d took %0d cycles for %0d arrivals of different messages during a burst",
                         s, span, last - first));
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic run_counters();
      for (int spacing = 1; spacing <= 3; spacing++)
        case_same_counter(spacing);
      case_post_race_increment();
      case_count_write_race_increment();
      case_thresholds_out_of_order();
      case_post_after_threshold();
      case_count_write_release();
      case_post_met_during_burst();
      case_walk_against_release();
      case_full_store();
      case_release_burst();
      case_read_during_burst();
      case_increments_during_burst();
      case_from_file("counters_mix");
    endtask

    // ========================================================================
    // Run: backpressure
    // ========================================================================
    task automatic case_cpl_backpressure();
      begin_case("cpl_backpressure");
      cpl_ready_mode    = READY_RANDOM;
      cpl_ready_percent = 50;
      rel_ready_mode    = READY_RANDOM;
      rel_ready_percent = 80;
      queue_traffic(200, 60, 1);
      wait_accepted();
      cpl_ready_mode = READY_LOW;
      queue_traffic(60, 10, 0);
      wait_cycles(150);
      cpl_ready_mode = READY_TOGGLE;
      wait_cycles(100);
      cpl_ready_mode    = READY_RANDOM;
      cpl_ready_percent = 10;
      wait_accepted();
      wait_cycles(200);
      cpl_ready_mode    = READY_RANDOM;
      cpl_ready_percent = 70;
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_rel_backpressure();
      begin_case("rel_backpressure");
      rel_ready_mode    = READY_RANDOM;
      rel_ready_percent = 40;
      for (int s = 0; s < NUM_SLICES; s++)
        for (int i = 0; i < 24; i++)
          send_post(descriptor(counter_of(s, i % 6), 1 + below(3)), below(2));
      queue_traffic(160, 80, 1);
      wait_accepted();
      rel_ready_mode = READY_LOW;
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int i = 0; i < 12; i++)
          send_post(descriptor(counter_of(s, 9), 1), 0);
        complete_on(counter_of(s, 9), 0);
      end
      wait_cycles(200);
      rel_ready_mode = READY_TOGGLE;
      wait_cycles(60);
      rel_ready_mode    = READY_RANDOM;
      rel_ready_percent = 15;
      wait_cycles(200);
      rel_ready_percent = 60;
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_merge_fairness();
      begin_case("merge_fairness");

      // Completions of all four slices queue behind a closed port
      cpl_ready_mode = READY_LOW;
      for (int m = 0; m < 12; m++)
        for (int s = 0; s < NUM_SLICES; s++)
          complete_on(counter_of(s, 1), 0);
      wait_cycles(300);
      flush_stimulus();
      for (int s = 0; s < NUM_SLICES; s++)
        cpl_passed_by[s] = 0;
      fair_cpl_checks = 0;
      fair_cpl        = 1'b1;
      cpl_ready_mode  = READY_ALWAYS;
      wait_accepted();
      drain();
      fair_cpl = 1'b0;
      if (fair_cpl_checks == 0)
        fail("no completion backlog formed on the slices");

      // First round after the reset starts at slice 0
      for (int i = 0; i < NUM_SLICES && i < cpl_log_slice.size(); i++)
        if (cpl_log_slice[i] != i)
          fail($sformatf("completion %0d after the reset came from slice %0d", i, cpl_log_slice[i]));

      // Releases of all four slices the same way
      for (int s = 0; s < NUM_SLICES; s++)
        for (int i = 0; i < 14; i++)
          send_post(descriptor(counter_of(s, 2), 1), 0);
      drain();
      rel_ready_mode = READY_LOW;
      for (int s = 0; s < NUM_SLICES; s++)
        complete_on(counter_of(s, 2), 0);
      wait_cycles(200);
      for (int s = 0; s < NUM_SLICES; s++)
        rel_passed_by[s] = 0;
      fair_rel_checks = 0;
      fair_rel        = 1'b1;
      rel_ready_mode  = READY_ALWAYS;
      drain();
      fair_rel = 1'b0;
      if (fair_rel_checks == 0)
        fail("no release backlog formed on the slices");
      for (int i = 0; i < NUM_SLICES && i < rel_log_slice.size(); i++)
        if (rel_log_slice[i] != i)
          fail($sformatf("release %0d after the reset came from slice %0d", i, rel_log_slice[i]));
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic run_backpressure();
      case_cpl_backpressure();
      case_rel_backpressure();
      case_merge_fairness();
    endtask

    // ========================================================================
    // Run: core reset
    // ========================================================================
    // Accesses while the core is surely held in reset or initialization
    task automatic check_core_down_accesses(input int counter_id);
      int          id_status;
      int          id_read;
      int          id_write;
      int          id_ident;
      id_ident  = ahb_issue(ADDR_ID, 1'b0, '0);
      id_status = ahb_issue(ADDR_STATUS, 1'b0, '0);
      id_read   = ahb_issue(count_addr(counter_id), 1'b0, '0);
      id_write  = ahb_issue(count_addr(counter_id), 1'b1, 32'h99);
      ahb_wait(id_write);
      if (ahb_outcome[id_ident % AHB_SLOTS] != AHB_OKAY || ahb_data_out[id_ident % AHB_SLOTS] !== ID_VALUE)
        fail("ID read in the core reset failed");
      if (core_surely_down(ahb_start[id_status % AHB_SLOTS], ahb_end[id_status % AHB_SLOTS])) begin
        if (ahb_outcome[id_status % AHB_SLOTS] != AHB_OKAY || ahb_data_out[id_status % AHB_SLOTS][0] !== 1'b0)
          fail($sformatf("STATUS read in the core reset answered %s with 0x%h",
                         outcome_name(ahb_outcome[id_status % AHB_SLOTS]), ahb_data_out[id_status % AHB_SLOTS]));
      end
      if (core_surely_down(ahb_start[id_read % AHB_SLOTS], ahb_end[id_read % AHB_SLOTS])
          && ahb_outcome[id_read % AHB_SLOTS] != AHB_ERROR)
        fail($sformatf("core read in the core reset answered %s", outcome_name(ahb_outcome[id_read % AHB_SLOTS])));
      if (core_surely_down(ahb_start[id_write % AHB_SLOTS], ahb_end[id_write % AHB_SLOTS])
          && ahb_outcome[id_write % AHB_SLOTS] != AHB_ERROR)
        fail($sformatf("core write in the core reset answered %s", outcome_name(ahb_outcome[id_write % AHB_SLOTS])));
    endtask

    // Slots and counters used before a reset must read as fresh
    task automatic replay_after_reset(input int first_slot, input int slots);
      for (int s = 0; s < NUM_SLICES; s++)
        for (int slot = first_slot; slot < first_slot + slots; slot++)
          send_arrival(arrival(s * MSG_SLOTS + slot, plan_gen[s][slot], 0, 1, 0, 16'hFEED), 0);
    endtask

    task automatic case_core_reset_mid_traffic();
      begin_case("core_reset_mid_traffic");
      for (int k = 0; k < 3; k++) begin
        int probe;
        probe = counter_of(k, 250);

        // Slice 0 store full before the reset in one round
        if (k == 1) begin
          while (outstanding[0].size() + post_queue_data.size() < CREDITS)
            send_post(descriptor(counter_of(0, 200), 500), 0);
          wait_accepted();
        end
        cpl_ready_mode    = (k == 0) ? READY_ALWAYS : READY_RANDOM;
        cpl_ready_percent = 60;
        rel_ready_mode    = (k == 2) ? READY_ALWAYS : READY_RANDOM;
        rel_ready_percent = 50;
        queue_traffic(120, (k == 1) ? 0 : 40, 1);
        wait_cycles(60 + below(200));
        core_reset_pulse(4 + 3 * k);
        wait_cycles(20);
        check_core_down_accesses(probe);
        wait_engine_up();
        wait_core_ready();

        // Slots, counters and store entries read as fresh
        replay_after_reset(128, 6);
        if (k == 1)
          for (int i = 0; i < CREDITS; i++)
            send_post(descriptor(counter_of(0, 201), 500), 0);
        wait_accepted();
        cpl_ready_mode = READY_ALWAYS;
        rel_ready_mode = READY_ALWAYS;
        drain();
        if (k == 1)
          count_write(counter_of(0, 201), 500);
        mark_touched(probe);
        check_counter_registers(probe);
        check_status_registers();
        check_touched_counters();
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_reset_falls_with_valid();
      begin_case("reset_falls_with_valid");
      for (int k = 0; k < 3; k++) begin
        longint accepted_arrivals;
        longint accepted_posts;

        // A completion and a release wait at closed ports
        cpl_ready_mode = READY_LOW;
        rel_ready_mode = READY_LOW;
        send_post(descriptor(counter_of(1, 7), 0), 0);
        complete_on(counter_of(2, 7), 0);
        wait_accepted();
        wait_cycles(40);
        if (cpl_valid !== 1'b1 || rel_valid !== 1'b1)
          fail("no completion and release waiting before the reset");

        // Both inputs offered as the reset falls
        arr_hold = 1'b1;
        post_hold = 1'b1;
        complete_on(counter_of(3, 8), 0);
        send_post(descriptor(counter_of(3, 8), 0), 0);
        @(negedge clk);
        arr_hold  = 1'b0;
        post_hold = 1'b0;
        accepted_arrivals = arr_accepted;
        accepted_posts    = post_accepted;
        core_reset_pulse(4 + k);
        wait_engine_up();
        @(negedge clk);

        // Taken before the cut and lost, or taken at the edge the readies rose
        if (arr_accepted == accepted_arrivals)
          fail("the held arrival was never accepted");
        else if (arr_last_accept_cycle > reset_cut_cycle && arr_last_accept_cycle != up_cycle)
          fail($sformatf("the held arrival was accepted at edge %0d, the readies rose at %0d", arr_last_accept_cycle, up_cycle));
        if (post_accepted == accepted_posts)
          fail("the held post was never accepted");
        else if (post_last_accept_cycle > reset_cut_cycle && post_last_accept_cycle != up_cycle)
          fail($sformatf("the held post was accepted at edge %0d, the readies rose at %0d", post_last_accept_cycle, up_cycle));
        wait_cycles(30);
        cpl_ready_mode = READY_ALWAYS;
        rel_ready_mode = READY_ALWAYS;
        drain();
        wait_core_ready();
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_core_reset_ahb_pending();
      begin_case("core_reset_ahb_pending");
      for (int k = 0; k < 6; k++) begin
        int          counter_id;
        int          id;
        counter_id = counter_of(k % NUM_SLICES, 5);
        count_write(counter_id, 32'h55);
        drain();

        // Core access in flight as the reset falls
        id = ahb_issue(count_addr(counter_id), k % 2 == 1, 32'h66);
        repeat (k)
          @(negedge hclk);
        core_reset_pulse(6);
        ahb_wait(id);
        if (ahb_outcome[id % AHB_SLOTS] == AHB_OKAY) begin
          if (k % 2 == 0 && ahb_data_out[id % AHB_SLOTS] !== 32'h55)
            fail($sformatf("read in flight at the core reset returned 0x%h", ahb_data_out[id % AHB_SLOTS]));
        end else if (ahb_outcome[id % AHB_SLOTS] != AHB_ERROR) begin
          fail($sformatf("access in flight at the core reset answered %s", outcome_name(ahb_outcome[id % AHB_SLOTS])));
        end
        wait_cycles(10);
        check_core_down_accesses(counter_id);
        wait_engine_up();
        wait_core_ready();
        read_expect(count_addr(counter_id), 32'h0, "COUNT after the core reset");
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_first_transfer_after_reset();
      begin_case("first_transfer_after_reset");
      for (int k = 0; k < 3; k++) begin
        logic [31:0] data;
        int          id_status;
        int          id_count;
        bit          ready_seen;
        fork
          core_reset_pulse(5 + k);
        join_none
        wait (rst_n === 1'b0);
        wait_cycles(6);

        // Offered through the whole initialization
        complete_on(counter_of(k, 11), 0);
        send_post(descriptor(counter_of(k, 11), 0), 0);
        wait_engine_up();
        @(negedge clk);
        if (arr_last_accept_cycle != up_cycle)
          fail($sformatf("first arrival accepted at edge %0d, readies rose at %0d", arr_last_accept_cycle, up_cycle));
        if (post_last_accept_cycle != up_cycle)
          fail($sformatf("first post accepted at edge %0d, readies rose at %0d", post_last_accept_cycle, up_cycle));

        // A core access right behind the first STATUS that reads ready
        ready_seen = 1'b0;
        for (int poll = 0; poll < POLL_LIMIT && !ready_seen; poll++) begin
          id_status = ahb_issue(ADDR_STATUS, 1'b0, '0);
          id_count  = ahb_issue(count_addr(counter_of(k, 12)), 1'b0, '0);
          ahb_wait(id_count);
          if (ahb_data_out[id_status % AHB_SLOTS][0] === 1'b1 && ahb_outcome[id_status % AHB_SLOTS] == AHB_OKAY) begin
            ready_seen = 1'b1;
            if (ahb_outcome[id_count % AHB_SLOTS] != AHB_OKAY)
              fail($sformatf("core read right after CORE_READY answered %s", outcome_name(ahb_outcome[id_count % AHB_SLOTS])));
            else if (ahb_data_out[id_count % AHB_SLOTS] !== 32'h0)
              fail($sformatf("COUNT right after the core reset reads 0x%h", ahb_data_out[id_count % AHB_SLOTS]));
          end
        end
        if (!ready_seen)
          fail("STATUS never read CORE_READY 1");
        drain();
        check_status_registers();
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    // In test mode the core reset reaches its registers from the pin
    task automatic case_test_mode_reset();
      begin_case("test_mode_reset");
      for (int k = 0; k < 3; k++) begin
        int edges;

        // A completion and a release wait at closed ports
        cpl_ready_mode = READY_LOW;
        rel_ready_mode = READY_LOW;
        send_post(descriptor(counter_of(k, 7), 0), 0);
        complete_on(counter_of(k + 1, 7), 0);
        wait_accepted();
        wait_cycles(40);
        if (cpl_valid !== 1'b1 || rel_valid !== 1'b1)
          fail("no completion and release waiting before the reset");

        // Both valids fall at the first edge that samples rst_n low
        drive_test_mode = 1'b1;
        wait_cycles(2);
        fork
          core_reset_pulse(5 + k);
        join_none
        wait (rst_n === 1'b0);
        @(posedge clk);
        @(negedge clk);
        if (cpl_valid !== 1'b0 || rel_valid !== 1'b0)
          fail($sformatf("cpl_valid %b rel_valid %b after the first edge of the core reset in test mode",
                         cpl_valid, rel_valid));
        wait_engine_up();
        drive_test_mode = 1'b0;
        cpl_ready_mode  = READY_ALWAYS;
        rel_ready_mode  = READY_ALWAYS;
        wait_core_ready();

        // Fresh engine after the reset
        replay_after_reset(128, 4);
        queue_traffic(24, 6, 1);
        drain();
        check_status_registers();
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    // The core reset reaches the bridge at the last clk edge before hresetn is
    // first sampled high, or one cycle earlier. The acknowledge that the core
    // side raised while hresetn was low is then cleared before the fabric side
    // can take it, so RESYNC must hold until the core is seen down, after the
    // three cycles in which a low ready is ignored.
    task automatic case_core_reset_during_resync();
      realtime clk_time;
      real     slip;
      begin_case("core_reset_during_resync");

      // hclk edges half-way between clk edges
      @(posedge clk);
      clk_time = $realtime;
      @(posedge hclk);
      slip = 0.5 * clk_period_ns - ($realtime - clk_time);
      while (slip < 0.0)
        slip += clk_period_ns;
      hclk_slip_ns = slip;
      hclk_slips++;
      repeat (2)
        @(posedge hclk);

      for (int k = 0; k < 4; k++) begin
        int          ids [5];
        logic [31:0] expected;

        // STATUS read in each of the first five cycles
        fabric_reset_begin(2 + k % 3);
        foreach (ids[i])
          ids[i] = ahb_issue(ADDR_STATUS, 1'b0, '0);
        while (hreset_pending > 1)
          @(negedge hclk);

        // Core registers reset at the third clk edge after rst_n falls
        repeat (1 - k % 2)
          @(posedge clk);
        fork
          core_reset_pulse(6);
        join_none
        ahb_wait(ids[4]);
        foreach (ids[i]) begin
          expected = (i < 4) ? 32'h2 : 32'h0;
          if (ahb_outcome[ids[i] % AHB_SLOTS] != AHB_OKAY || ahb_data_out[ids[i] % AHB_SLOTS] !== expected)
            fail($sformatf("STATUS in cycle %0d after the fabric reset answered %s with 0x%h, expected 0x%h", i + 1,
                           outcome_name(ahb_outcome[ids[i] % AHB_SLOTS]), ahb_data_out[ids[i] % AHB_SLOTS], expected));
        end
        wait_engine_up();
        wait_core_ready();
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic run_core_reset();
      case_core_reset_mid_traffic();
      case_reset_falls_with_valid();
      case_core_reset_ahb_pending();
      case_first_transfer_after_reset();
      case_test_mode_reset();
      case_core_reset_during_resync();
    endtask

    // ========================================================================
    // Run: fabric reset
    // ========================================================================
    task automatic case_fabric_reset_mid_traffic();
      int          fixed [8];
      logic [31:0] values [8];
      begin_case("fabric_reset_mid_traffic");
      for (int i = 0; i < 8; i++) begin
        fixed[i]  = counter_of(i % NUM_SLICES, 200 + i);
        values[i] = 32'h1000 + 32'h111 * i;
        count_write(fixed[i], values[i]);
      end
      drain();
      cpl_ready_mode    = READY_RANDOM;
      cpl_ready_percent = 70;
      queue_traffic(240, 60, 0);
      for (int j = 0; j < 12; j++) begin
        int          pick;
        int          other;
        int          scratch;
        int          id_before;
        int          id_write;
        int          id_after;
        logic [31:0] first_read;
        int          outcome;
        pick    = below(8);
        other   = (pick + 1 + below(7)) % 8;
        scratch = counter_of(j % NUM_SLICES, 220 + j);
        mark_touched(scratch);

        // Accesses cut by the fabric reset
        id_before = ahb_issue(count_addr(fixed[pick]), 1'b0, '0);
        id_write  = ahb_issue(count_addr(scratch), 1'b1, 32'h300 + j);
        repeat (below(8))
          @(negedge hclk);
        fabric_reset_begin(1 + below(4));
        id_after = ahb_issue(count_addr(fixed[other]), 1'b0, '0);
        fabric_reset_end();
        ahb_wait(id_after);
        if (ahb_outcome[id_before % AHB_SLOTS] == AHB_OKAY && ahb_data_out[id_before % AHB_SLOTS] !== values[pick])
          fail($sformatf("read of COUNT[%0d] before the fabric reset returned 0x%h", fixed[pick], ahb_data_out[id_before % AHB_SLOTS]));
        else if (ahb_outcome[id_before % AHB_SLOTS] == AHB_ERROR || ahb_outcome[id_before % AHB_SLOTS] == AHB_NO_PHASE)
          fail($sformatf("read before the fabric reset answered %s", outcome_name(ahb_outcome[id_before % AHB_SLOTS])));
        if (ahb_outcome[id_after % AHB_SLOTS] != AHB_OKAY)
          fail($sformatf("first read after the fabric reset answered %s", outcome_name(ahb_outcome[id_after % AHB_SLOTS])));
        else if (ahb_data_out[id_after % AHB_SLOTS] !== values[other])
          fail($sformatf("first read after the fabric reset returned 0x%h, COUNT[%0d] holds 0x%h",
                         ahb_data_out[id_after % AHB_SLOTS], fixed[other], values[other]));

        // The cut write happened before the reset or never
        bus_read(count_addr(scratch), first_read, outcome);
        if (ahb_outcome[id_write % AHB_SLOTS] == AHB_OKAY && first_read !== 32'h300 + j)
          fail($sformatf("COUNT[%0d] reads 0x%h after its write was answered OKAY", scratch, first_read));
        if (outcome != AHB_OKAY || (first_read !== 32'h0 && first_read !== 32'h300 + j))
          fail($sformatf("COUNT[%0d] reads 0x%h (%s) after a write cut by the fabric reset", scratch, first_read,
                         outcome_name(outcome)));
        wait_cycles(100);
        read_expect(count_addr(scratch), first_read, "COUNT after a cut write, read again");
        counter_count[scratch] = first_read[19:0];
        read_expect(ADDR_ID, ID_VALUE, "ID after the fabric reset");
      end
      wait_accepted();
      cpl_ready_mode = READY_ALWAYS;
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_fabric_reset_read_held();
      begin_case("fabric_reset_read_held");
      for (int k = 0; k < 3; k++) begin
        int held;
        int other;
        int id_held;
        int id_other;
        held  = counter_of(1 + k % 3, 150 + k);
        other = counter_of(1 + k % 3, 160 + k);
        count_write(other, 32'h777 + k);
        for (int i = 0; i < 48; i++)
          send_post(descriptor(held, 1), 0);
        drain();

        // Counter slot busy with releases that cannot leave
        rel_ready_mode = READY_LOW;
        complete_on(held, 0);
        wait_accepted();
        wait_cycles(40);
        id_held = ahb_issue(count_addr(held), 1'b0, '0);
        repeat (4 + 3 * k)
          @(negedge hclk);
        fabric_reset_begin(2);
        id_other = ahb_issue(count_addr(other), 1'b0, '0);
        fabric_reset_end();
        repeat (100)
          @(negedge hclk);
        rel_ready_mode = READY_ALWAYS;
        ahb_wait(id_other);
        if (ahb_outcome[id_held % AHB_SLOTS] == AHB_OKAY && ahb_data_out[id_held % AHB_SLOTS] !== 32'h1)
          fail($sformatf("held read of COUNT[%0d] returned 0x%h", held, ahb_data_out[id_held % AHB_SLOTS]));
        if (ahb_outcome[id_held % AHB_SLOTS] == AHB_ERROR)
          fail("held read answered ERROR");
        if (ahb_outcome[id_other % AHB_SLOTS] != AHB_OKAY)
          fail($sformatf("read after the fabric reset answered %s", outcome_name(ahb_outcome[id_other % AHB_SLOTS])));
        else if (ahb_data_out[id_other % AHB_SLOTS] !== 32'h777 + k)
          fail($sformatf("read of COUNT[%0d] after the fabric reset returned 0x%h", other, ahb_data_out[id_other % AHB_SLOTS]));
        drain();
        read_expect(count_addr(held), 32'h1, "COUNT of the held counter");
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_fabric_reset_toggle_alignment();
      int counter_id;
      begin_case("fabric_reset_toggle_alignment");
      counter_id = counter_of(2, 160);
      for (int k = 0; k < 4; k++) begin
        count_write(counter_id, 32'h100 + k);
        if (k % 2 == 1)
          read_expect(count_addr(counter_id), 32'h100 + k, "COUNT after its write");
        for (int m = 0; m < 3 + k; m++)
          complete_on(counter_id, 1);
        drain();
        fabric_reset((k < 2) ? 1 : 3);
        repeat (20)
          @(negedge hclk);
        read_expect(count_addr(counter_id), 32'h100 + k + 3 + k, "COUNT after the fabric reset");
        drain();
        read_expect(count_addr(counter_id), 32'h100 + k + 3 + k, "COUNT after the fabric reset, read again");
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_first_access_after_hresetn();
      begin_case("first_access_after_hresetn");
      count_write(counter_of(3, 30), 32'h4321);
      count_write(counter_of(0, 31), 32'h1234);
      for (int k = 0; k < 6; k++) begin
        int id_first;
        int id_second;
        fabric_reset_begin(1 + k % 4);
        case (k)
          0: id_first = ahb_issue(ADDR_ID, 1'b0, '0);
          1: id_first = ahb_issue(ADDR_STATUS, 1'b0, '0);
          2: id_first = ahb_issue(count_addr(counter_of(3, 30)), 1'b0, '0);
          3: id_first = ahb_issue(count_addr(counter_of(0, 31)), 1'b1, 32'h2345);
          4: id_first = ahb_issue(ADDR_ARRIVALS, 1'b0, '0);
          default: id_first = ahb_issue(threshold_addr(counter_of(3, 30)), 1'b0, '0);
        endcase
        id_second = ahb_issue(ADDR_ID, 1'b0, '0);
        fabric_reset_end();
        ahb_wait(id_second);
        if (ahb_outcome[id_first % AHB_SLOTS] != AHB_OKAY)
          fail($sformatf("first access after the fabric reset (%0d) answered %s", k,
                         outcome_name(ahb_outcome[id_first % AHB_SLOTS])));
        case (k)
          0: if (ahb_data_out[id_first % AHB_SLOTS] !== ID_VALUE) fail("ID wrong after the fabric reset");
          1: if (ahb_data_out[id_first % AHB_SLOTS] !== 32'h2)
               fail($sformatf("STATUS reads 0x%h in the first cycle after the fabric reset", ahb_data_out[id_first % AHB_SLOTS]));
          2: if (ahb_data_out[id_first % AHB_SLOTS] !== 32'h4321) fail("COUNT wrong after the fabric reset");
          4: if (ahb_data_out[id_first % AHB_SLOTS] !== model_arrivals) fail("ARRIVALS wrong after the fabric reset");
          5: if (ahb_data_out[id_first % AHB_SLOTS] !== 32'h0) fail("THRESHOLD wrong after the fabric reset");
          default: ;
        endcase
        if (ahb_outcome[id_second % AHB_SLOTS] != AHB_OKAY || ahb_data_out[id_second % AHB_SLOTS] !== ID_VALUE)
          fail("second access after the fabric reset failed");
        if (k == 3) begin
          counter_count[counter_of(0, 31)] = 20'h2345;
          read_expect(count_addr(counter_of(0, 31)), 32'h2345, "COUNT written first after the fabric reset");
        end
        wait_core_ready();
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic run_fabric_reset();
      case_fabric_reset_mid_traffic();
      case_fabric_reset_read_held();
      case_fabric_reset_toggle_alignment();
      case_first_access_after_hresetn();
    endtask

    // ========================================================================
    // Run: registers
    // ========================================================================
    task automatic case_register_map();
      int ctrs [5] = '{0, 1, 127, 254, 255};
      int ids [$];
      begin_case("register_map");
      read_expect(ADDR_ID, ID_VALUE, "ID");
      read_expect(ADDR_STATUS, 32'h1, "STATUS");
      check_status_registers();

      // Counter registers of every slice
      for (int s = 0; s < NUM_SLICES; s++) begin
        foreach (ctrs[i]) begin
          int          counter_id;
          logic [31:0] value;
          counter_id = counter_of(s, ctrs[i]);
          value      = {11'd0, 1'(i % 2), 20'(32'h5A000 + 32'h321 * counter_id)};
          count_write(counter_id, value);
          check_counter_registers(counter_id);
        end
      end
      count_write(counter_of(3, 255), 32'h001F_FFFF);
      check_counter_registers(counter_of(3, 255));

      // Armed thresholds
      send_post(descriptor(counter_of(0, 5), 9), 0);
      send_post(descriptor(counter_of(1, 6), 20'hABCDE), 0);
      send_post(descriptor(counter_of(2, 7), 3), 0);
      send_post(descriptor(counter_of(2, 7), 2), 0);
      send_post(descriptor(counter_of(3, 250), 20'hFFFFF), 0);
      drain();
      check_counter_registers(counter_of(0, 5));
      check_counter_registers(counter_of(1, 6));
      check_counter_registers(counter_of(2, 7));
      check_counter_registers(counter_of(3, 250));

      // Pipelined transfers across both sides
      ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0));
      ids.push_back(ahb_issue(count_addr(counter_of(1, 1)), 1'b0, '0));
      ids.push_back(ahb_issue(ADDR_STATUS, 1'b0, '0));
      ids.push_back(ahb_issue(count_addr(counter_of(2, 127)), 1'b1, 32'h0001_2345));
      ids.push_back(ahb_issue(count_addr(counter_of(2, 127)), 1'b0, '0));
      ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0, 3'd2, TRANS_SEQ));
      ids.push_back(ahb_issue(threshold_addr(counter_of(0, 5)), 1'b0, '0, 3'd2, TRANS_SEQ));
      ahb_wait(ids[6]);
      foreach (ids[i])
        if (ahb_outcome[ids[i] % AHB_SLOTS] != AHB_OKAY)
          fail($sformatf("pipelined transfer %0d answered %s", i, outcome_name(ahb_outcome[ids[i] % AHB_SLOTS])));
      if (ahb_data_out[ids[0] % AHB_SLOTS] !== ID_VALUE || ahb_data_out[ids[5] % AHB_SLOTS] !== ID_VALUE)
        fail("pipelined ID read wrong");
      if (ahb_data_out[ids[1] % AHB_SLOTS] !== model_count_register(counter_of(1, 1)))
        fail("pipelined COUNT read wrong");
      if (ahb_data_out[ids[2] % AHB_SLOTS] !== 32'h1)
        fail("pipelined STATUS read wrong");
      if (ahb_data_out[ids[4] % AHB_SLOTS] !== 32'h0001_2345)
        fail("pipelined read after a write wrong");
      if (ahb_data_out[ids[6] % AHB_SLOTS] !== model_threshold_register(counter_of(0, 5)))
        fail("THRESHOLD read with SEQ wrong");
      counter_count[counter_of(2, 127)]    = 20'h12345;
      counter_overflow[counter_of(2, 127)] = 1'b0;

      // Idle and busy types and a deselected slave change nothing
      ids.delete();
      ids.push_back(ahb_issue(count_addr(counter_of(0, 1)), 1'b1, 32'h77, 3'd2, TRANS_IDLE));
      ids.push_back(ahb_issue(count_addr(counter_of(0, 1)), 1'b1, 32'h78, 3'd2, TRANS_BUSY));
      ids.push_back(ahb_issue(count_addr(counter_of(0, 1)), 1'b1, 32'h79, 3'd2, TRANS_NONSEQ, 1'b0));
      ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0));
      ahb_wait(ids[3]);
      check_counter_registers(counter_of(0, 1));

      // Status counters after some traffic
      queue_traffic(40, 12, 1);
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_error_responses();
      logic [15:0] unmapped [12] = '{16'h0008, 16'h000C, 16'h0020, 16'h00FC, 16'h0140, 16'h0200,
                                     16'h1000, 16'h1FFC, 16'h4000, 16'h8000, 16'hFFFC, 16'h0104 + 16'h0040};
      logic [15:0] read_only [10] = '{16'h0000, 16'h0004, 16'h0010, 16'h0014, 16'h0018, 16'h001C,
                                      16'h0100, 16'h013C, 16'h2004, 16'h3FFC};
      int ids [$];
      begin_case("error_responses");
      count_write(counter_of(1, 1), 32'h4444);
      send_post(descriptor(counter_of(1, 1), 20'h5000), 0);
      complete_on(counter_of(2, 2), 0);
      drain();

      // Sizes other than a word, one transfer on the bus at a time
      ahb_pipeline = 1'b0;
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        access_expect_error(ADDR_ID, 1'b0, 3'(size), "read of ID");
        access_expect_error(count_addr(counter_of(1, 1)), 1'b1, 3'(size), "write of COUNT");
        access_expect_error(count_addr(counter_of(1, 1)), 1'b0, 3'(size), "read of COUNT");
      end

      // Unaligned
      for (int offset = 1; offset < 4; offset++) begin
        access_expect_error(ADDR_ID + 16'(offset), 1'b0, 3'd2, "unaligned read");
        access_expect_error(count_addr(counter_of(1, 1)) + 16'(offset), 1'b1, 3'd2, "unaligned write");
        access_expect_error(ADDR_ARRIVALS + 16'(offset), 1'b0, 3'd2, "unaligned read");
      end

      // Outside the map
      foreach (unmapped[i]) begin
        access_expect_error(unmapped[i], 1'b0, 3'd2, "read outside the map");
        access_expect_error(unmapped[i], 1'b1, 3'd2, "write outside the map");
      end

      // Read-only registers
      foreach (read_only[i])
        access_expect_error(read_only[i], 1'b1, 3'd2, "write of a read-only register");
      access_expect_error(threshold_addr(counter_of(1, 1)), 1'b1, 3'd2, "write of THRESHOLD");

      // An error with a transfer queued behind it
      ahb_pipeline = 1'b1;
      ids.push_back(ahb_issue(16'h0008, 1'b0, '0));
      ids.push_back(ahb_issue(count_addr(counter_of(1, 1)), 1'b0, '0));
      ids.push_back(ahb_issue(16'h0003, 1'b1, '0));
      ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0));
      ahb_wait(ids[3]);
      if (ahb_outcome[ids[0] % AHB_SLOTS] != AHB_ERROR || ahb_outcome[ids[2] % AHB_SLOTS] != AHB_ERROR)
        fail("error transfer in a pipelined sequence not answered ERROR");
      if (ahb_outcome[ids[1] % AHB_SLOTS] != AHB_OKAY || ahb_data_out[ids[1] % AHB_SLOTS] !== 32'h4444)
        fail("read behind an ERROR response failed");
      if (ahb_outcome[ids[3] % AHB_SLOTS] != AHB_OKAY || ahb_data_out[ids[3] % AHB_SLOTS] !== ID_VALUE)
        fail("ID read behind an ERROR response failed");

      // Nothing changed
      check_counter_registers(counter_of(1, 1));
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic case_status_counters();
      begin_case("status_counters");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int base;
        int gen;
        base = s * MSG_SLOTS;
        gen  = below(256);

        // Distinct tallies for each slice
        send_arrival(arrival(base + 5, gen, 0, 8, 1, 16'h5000), 0);
        for (int i = 0; i < s + 1; i++)
          send_arrival(arrival(base + 5, gen, 0, 8, 1, 16'h5000), 0);
        for (int i = 0; i < s + 2; i++)
          send_arrival(arrival(base + 5, gen - 1, 1, 8, 1, 16'h5000), 0);
        for (int i = 0; i < s + 3; i++)
          send_arrival(arrival(base + 6, gen, 0, 0, 1, 16'h5000), 0);
        for (int i = 0; i < 4 - s; i++) begin
          send_arrival(arrival(base + 7, gen + 2 * i, 0, 2, 2, 16'h5000), 0);
          send_arrival(arrival(base + 7, gen + 2 * i + 1, 1, 2, 2, 16'h5000), 0);
        end
        for (int i = 0; i < 3; i++)
          send_post(descriptor(counter_of(s, 2), i), 0);
      end
      drain();
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (model_duplicates[s] != s + 1 || model_stale[s] != s + 2 || model_errors[s] != s + 3
            || model_aborts[s] != 2 * (4 - s) - 1)
          fail($sformatf("bench tallies of slice %0d are %0d %0d %0d %0d", s, model_duplicates[s], model_stale[s],
                         model_errors[s], model_aborts[s]));
      end
      finish_checks();

      // Cleared by the core reset
      core_reset_pulse(5);
      wait_engine_up();
      wait_core_ready();
      check_status_registers();
      run_own_file();
      end_case();
    endtask

    // Status counters past the carry between their 16-bit halves
    task automatic case_status_wrap();
      int gen;
      begin_case("status_wrap");
      gen = below(256);
      send_arrival(arrival(30, gen, 0, 2, 1, 16'h7A00), 0);
      for (int i = 0; i < 65536 + 5; i++)
        send_arrival(arrival(30, gen - 1, 0, 2, 1, 16'h7A00), 0);
      send_arrival(arrival(30, gen, 1, 2, 1, 16'h7A00), 0);
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic run_registers();
      run_listed(register_case_names);
    endtask

    // ========================================================================
    // Run: credits
    // ========================================================================
    task automatic case_credit_rule();
      longint accepted_before;
      begin_case("credit_rule");

      // Slice 0 at its credit
      for (int i = 0; i < CREDITS; i++)
        send_post(descriptor(counter_of(0, 10 + i % 8), 1000 + i), 0);
      wait_accepted();
      if (outstanding[0].size() != CREDITS)
        fail($sformatf("slice 0 holds %0d posts, expected %0d", outstanding[0].size(), CREDITS));

      // Posts to the other slices still flow
      accepted_before = post_accepted;
      for (int i = 0; i < 30; i++)
        for (int s = 1; s < NUM_SLICES; s++)
          send_post(descriptor(counter_of(s, 10 + i % 4), (i % 3 == 0) ? 0 : 2000 + i), 0);
      for (int wait_count = 0; wait_count < 2000 && post_queue_data.size() + post_offering > 0; wait_count++)
        @(negedge clk);
      if (post_accepted - accepted_before != 90)
        fail($sformatf("only %0d of 90 posts to slices 1 to 3 accepted while slice 0 held its credit",
                       post_accepted - accepted_before));

      // A further post to slice 0 waits, and so do posts behind it
      send_post(descriptor(counter_of(0, 20), 1), 0);
      send_post(descriptor(counter_of(1, 20), 1), 0);
      wait_cycles(200);
      if (post_queue_data.size() != 2)
        fail("the testbench offered a post beyond the credit of slice 0");
      count_write_now(counter_of(0, 10), 2000);
      drain();
      if (post_queue_data.size() != 0)
        fail("posts waited after slice 0 regained credit");

      // Release everything
      for (int c = 11; c < 18; c++)
        count_write(counter_of(0, c), 2000);
      complete_on(counter_of(0, 20), 0);
      complete_on(counter_of(1, 20), 0);
      for (int s = 1; s < NUM_SLICES; s++)
        for (int c = 10; c < 14; c++)
          count_write(counter_of(s, c), 3000);
      finish_checks();
      run_own_file();
      end_case();
    endtask

    // A post beyond the credit waits at its full slice and holds the posts behind it
    task automatic case_credit_overrun();
      int     waiting_post;
      int     held_counter;
      int     log_start;
      begin_case("credit_overrun");
      for (int i = 0; i < CREDITS; i++)
        send_post(descriptor(counter_of(0, 40 + i % 8), 500 + i), 0);
      wait_accepted();
      drain();

      // The testbench breaks the credit rule on purpose here
      credit_overrun = 1'b1;
      waiting_post   = counter_of(0, 48);
      held_counter   = counter_of(1, 48);
      log_start      = rel_log.size();
      send_post(descriptor(waiting_post, 0), 0);
      for (int i = 0; i < 6; i++)
        send_post(descriptor(held_counter, 0), 0);
      wait_cycles(200);
      for (int i = log_start; i < rel_log.size(); i++)
        fail($sformatf("release %h left while the post ahead of it waited at the full slice 0", rel_log[i][63:0]));

      // One entry freed lets the waiting post in, and the rest behind it
      count_write_now(counter_of(0, 40), 500);
      wait_accepted();
      drain();
      credit_overrun = 1'b0;
      for (int c = 40; c < 48; c++)
        count_write(counter_of(0, c), 600);
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic run_credits();
      case_credit_rule();
      case_credit_overrun();
    endtask

    // ========================================================================
    // Run: model cases
    // ========================================================================
    // Releases of one counter since a log position, exactly these and in order
    task automatic expect_releases(input int counter_id, input int log_start, input int indices [$]);
      int seen;
      seen = 0;
      for (int i = log_start; i < rel_log.size(); i++) begin
        if (int'(rel_log[i][9:0]) != counter_id)
          continue;
        if (seen >= indices.size())
          fail($sformatf("counter %0d released threshold %0d beyond the %0d expected", counter_id,
                         rel_log[i][29:10], indices.size()));
        else if (rel_log[i] !== desc_data[indices[seen]])
          fail($sformatf("counter %0d release %0d has threshold %0d, expected post %0d with threshold %0d",
                         counter_id, seen, rel_log[i][29:10], indices[seen], desc_data[indices[seen]][29:10]));
        seen++;
      end
      if (seen < indices.size())
        fail($sformatf("counter %0d released %0d of %0d expected posts", counter_id, seen, indices.size()));
    endtask

    // The head meets its threshold while a post walks past it
    task automatic case_model_walk_release();
      begin_case("model_walk_release");
      for (int offset = 0; offset < 16; offset++) begin
        int counter_id;
        int first;
        int log_start;
        int expected [$];
        counter_id = counter_of(offset % NUM_SLICES, 20 + offset);
        first      = desc_count;
        send_post(descriptor(counter_id, 2), 0);
        send_post(descriptor(counter_id, 4), 0);
        drain();
        log_start = rel_log.size();
        send_post(descriptor(counter_id, 3), offset % 8);
        complete_on(counter_id, (offset < 8) ? 0 : offset - 8);
        complete_on(counter_id, 0);
        drain();
        expected.push_back(first);
        expect_releases(counter_id, log_start, expected);
        check_counter_registers(counter_id);

        // The walker sits between the two it walked past
        count_write(counter_id, 4);
        expected.push_back(first + 2);
        expected.push_back(first + 1);
        expect_releases(counter_id, log_start, expected);

        // The model's own trace, a post below a head that is met meanwhile
        first = desc_count;
        send_post(descriptor(counter_id, 6), 0);
        drain();
        log_start = rel_log.size();
        complete_on(counter_id, 0);
        complete_on(counter_id, 0);
        send_post(descriptor(counter_id, 5), offset);
        drain();
        expected.delete();
        expected.push_back(first);
        expected.push_back(first + 1);
        if (rel_log.size() - log_start == 2 && rel_log[log_start + 1] === desc_data[first])
          expected.reverse();
        expect_releases(counter_id, log_start, expected);
        check_counter_registers(counter_id);
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    // A post walks past equal thresholds that a burst releases under it
    task automatic case_model_walk_lost();
      begin_case("model_walk_lost");
      for (int offset = 0; offset < 24; offset++) begin
        int counter_id;
        int first;
        int log_start;
        int expected [$];
        int equal;
        counter_id = counter_of(offset % NUM_SLICES, 50 + offset);
        equal      = 1 + offset % 3;
        first      = desc_count;
        for (int i = 0; i < equal; i++)
          send_post(descriptor(counter_id, 1), 0);
        send_post(descriptor(counter_id, 4), 0);
        drain();
        log_start = rel_log.size();
        send_post(descriptor(counter_id, 1), offset / 3);
        complete_on(counter_id, 0);
        drain();

        // Posting order among equal thresholds puts the walker last
        for (int i = 0; i < equal; i++)
          expected.push_back(first + i);
        expected.push_back(first + equal + 1);
        expect_releases(counter_id, log_start, expected);
        check_counter_registers(counter_id);
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    // Releases held by a walk are decided again once the walker is linked
    task automatic case_model_recompare();
      begin_case("model_recompare");
      for (int offset = 0; offset < 24; offset++) begin
        int counter_id;
        int first;
        int log_start;
        int expected [$];
        int equal;
        counter_id = counter_of(offset % NUM_SLICES, 80 + offset);
        equal      = 1 + offset % 4;
        first      = desc_count;
        for (int i = 0; i < equal; i++)
          send_post(descriptor(counter_id, 1), 0);
        send_post(descriptor(counter_id, 5), 0);
        drain();
        log_start = rel_log.size();
        send_post(descriptor(counter_id, 2), offset / 4);
        complete_on(counter_id, 0);
        drain();
        for (int i = 0; i < equal; i++)
          expected.push_back(first + i);
        expect_releases(counter_id, log_start, expected);
        check_counter_registers(counter_id);

        // A post below the head of a met list leaves once linked
        count_write(counter_id, 5);
        first = desc_count;
        send_post(descriptor(counter_id, 7), 0);
        drain();
        log_start = rel_log.size();
        complete_on(counter_id, offset % 6);
        send_post(descriptor(counter_id, 6), 0);
        drain();
        expected.delete();
        expected.push_back(first + 1);
        expect_releases(counter_id, log_start, expected);
        check_counter_registers(counter_id);
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    // An abort and a one-packet completion from one arrival
    task automatic case_model_abort_single();
      begin_case("model_abort_single");
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int gap = 0; gap < 3; gap++) begin
          int msg;
          int gen;
          int aborted_ctr;
          int single_ctr;
          msg         = s * MSG_SLOTS + 40 + gap;
          gen         = below(256);
          aborted_ctr = 110 + gap;
          single_ctr  = 120 + gap;
          send_post(descriptor(counter_of(s, aborted_ctr), 1), 0);
          send_post(descriptor(counter_of(s, single_ctr), 1), 0);
          send_post(descriptor(counter_of(s, single_ctr), 2), 0);
          drain();
          send_arrival(arrival(msg, gen, 1, 2, aborted_ctr, 16'h4A00 + gap), 0);
          send_arrival(arrival(msg, gen + 1, 0, 1, single_ctr, 16'h4B00 + gap), gap);
          send_arrival(arrival(msg, gen + 1, 0, 1, single_ctr, 16'h4B00 + gap), gap);
          drain();
        end
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    // A slot word read while its last update waits in the pending-write register
    task automatic case_model_slot_pending();
      begin_case("model_slot_pending");
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int gap = 0; gap < 5; gap++) begin
          int msg_a;
          int msg_b;
          int gen;
          int pkt;
          msg_a = s * MSG_SLOTS + 50 + gap;
          msg_b = s * MSG_SLOTS + 60 + gap;
          gen   = below(256);
          pkt   = 64 * (gap % 4);

          // A, A
          send_arrival(arrival(msg_a, gen, pkt, 256, 5, 16'h5A00), 0);
          send_arrival(arrival(msg_a, gen, pkt, 256, 5, 16'h5A00), gap);
          send_arrival(arrival(msg_a, gen, pkt + 1, 256, 5, 16'h5A00), gap);

          // A, B, A
          send_arrival(arrival(msg_b, gen, 0, 1, 6, 16'h5B00), 0);
          send_arrival(arrival(msg_a, gen, pkt + 1, 256, 5, 16'h5A00), gap);
          send_arrival(arrival(msg_b, gen + 1, 0, 2, 6, 16'h5B01), 0);
          send_arrival(arrival(msg_a, gen, pkt + 2, 256, 5, 16'h5A00), gap);
          send_arrival(arrival(msg_b, gen + 1, 1, 2, 6, 16'h5B01), 0);
          send_arrival(arrival(msg_a, gen + 1, 0, 1, 7, 16'h5A01), gap);
          send_arrival(arrival(msg_b, gen + 1, 1, 2, 6, 16'h5B01), 0);
          send_arrival(arrival(msg_a, gen + 1, 0, 1, 7, 16'h5A01), gap);

          // A word written by each arrival in turn
          drain();
          send_arrival(arrival(msg_b, gen + 2, 2, 3, 6, 16'h5B02), 0);
          send_arrival(arrival(msg_b, gen + 2, 0, 3, 6, 16'h5B02), gap);
          send_arrival(arrival(msg_b, gen + 2, 1, 3, 6, 16'h5B02), gap);
          send_arrival(arrival(msg_b, gen + 3, 0, 1, 6, 16'h5B03), gap);
          send_arrival(arrival(msg_b, gen + 3, 0, 1, 6, 16'h5B03), gap);
        end
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    // Back-to-back arrivals on one slot word through the U register
    task automatic case_model_slot_u();
      begin_case("model_slot_u");
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int bank = 0; bank < 4; bank++) begin
          int msg;
          int gen;
          int pkt;
          msg = s * MSG_SLOTS + 70 + bank;
          gen = below(256);
          pkt = 64 * bank + 62;
          send_arrival(arrival(msg, gen, pkt, 256, 8, 16'h6000 + bank), 0);
          send_arrival(arrival(msg, gen, pkt, 256, 8, 16'h6000 + bank), 0);
          send_arrival(arrival(msg, gen, pkt + 1, 256, 8, 16'h6000 + bank), 0);
          send_arrival(arrival(msg, gen, pkt + 1, 256, 8, 16'h6000 + bank), 0);
          send_arrival(arrival(msg, gen + 1, 1, 2, 9, 16'h6100 + bank), 0);
          send_arrival(arrival(msg, gen + 1, 0, 2, 9, 16'h6100 + bank), 0);
          send_arrival(arrival(msg, gen + 1, 0, 2, 9, 16'h6100 + bank), 0);
          send_arrival(arrival(msg, gen + 2, 0, 1, 9, 16'h6200 + bank), 0);
        end
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    // Counter words X, Y, X through the pending-write register
    task automatic case_model_counter_pending();
      begin_case("model_counter_pending");
      for (int k = 0; k < 12; k++) begin
        int s;
        int first_id;
        int second_id;
        s         = k % NUM_SLICES;
        first_id  = counter_of(s, 140 + k);
        second_id = counter_of(s, 160 + k);
        send_post(descriptor(first_id, 2), 0);
        send_post(descriptor(first_id, 1), 0);
        send_post(descriptor(second_id, 1), 0);
        complete_on(first_id, k / 4);
        complete_on(second_id, k % 4);
        complete_on(first_id, k % 3);
        drain();
        check_counter_registers(first_id);
        check_counter_registers(second_id);
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    // Changes of one counter on consecutive cycles, through K2 to K1
    task automatic case_model_counter_k2();
      begin_case("model_counter_k2");
      for (int k = 0; k < 12; k++) begin
        int counter_id;
        counter_id = counter_of(k % NUM_SLICES, 180 + k);
        send_post(descriptor(counter_id, 1), 0);
        send_post(descriptor(counter_id, 3), 0);
        complete_on(counter_id, k);
        send_post(descriptor(counter_id, 2), 0);
        complete_on(counter_id, 0);
        complete_on(counter_id, 0);
        send_post(descriptor(counter_id, 3), 0);
        drain();
        check_counter_registers(counter_id);
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    // Posts met at once while bursts hold the store port with release reads
    task automatic case_model_store_pending();
      begin_case("model_store_pending");
      for (int k = 0; k < 12; k++) begin
        int s;
        int other;
        s     = k % NUM_SLICES;
        other = counter_of(s, 220 + k);
        for (int c = 0; c < 3; c++)
          for (int i = 0; i < 16; i++)
            send_post(descriptor(counter_of(s, 200 + 3 * k + c), 1), 0);
        drain();

        // Release reads back to back once the port opens, in every other round
        rel_ready_mode = (k % 2 == 0) ? READY_LOW : READY_ALWAYS;
        for (int c = 0; c < 3; c++)
          complete_on(counter_of(s, 200 + 3 * k + c), 0);
        if (k % 2 == 0) begin
          wait_accepted();
          wait_cycles(150);
          rel_ready_mode = READY_ALWAYS;
        end
        for (int i = 0; i < 4; i++)
          send_post(descriptor(other, 0), (i == 0) ? 2 * k : 0);
        send_post(descriptor(other, 1), 0);
        drain();
        check_counter_registers(other);
      end
      finish_checks();
      run_own_file();
      end_case();
    endtask

    task automatic run_model_cases();
      if (model_case_names.size() == 0) begin
        case_name = "model_cases";
        fail("no counterexample cases of the protocol models are listed");
        $display("CASE model_cases FAIL %s", case_reason);
        return;
      end
      foreach (model_case_names[i]) begin
        case (model_case_names[i])
          "walk_release":    case_model_walk_release();
          "walk_lost":       case_model_walk_lost();
          "recompare":       case_model_recompare();
          "abort_single":    case_model_abort_single();
          "slot_pending":    case_model_slot_pending();
          "slot_u":          case_model_slot_u();
          "counter_pending": case_model_counter_pending();
          "counter_k2":      case_model_counter_k2();
          "store_pending":   case_model_store_pending();
          default:           case_from_file({"model_", model_case_names[i]});
        endcase
      end
    endtask

    // ========================================================================
    // Run: resend
    // ========================================================================
    // Slice tallies against counts worked out by hand, read ahead of the
    // closing checks so that a miscount is the first failure of its case
    task automatic expect_tallies(input int s, input int duplicates, input int stale, input int errors);
      drain();
      if (model_duplicates[s] != duplicates || model_stale[s] != stale || model_errors[s] != errors)
        fail($sformatf("bench tallies of slice %0d are %0d %0d %0d, expected %0d %0d %0d", s, model_duplicates[s],
                       model_stale[s], model_errors[s], duplicates, stale, errors));
      read_expect(slice_addr(s, 0), duplicates, $sformatf("DUPLICATES[%0d]", s));
      read_expect(slice_addr(s, 1), stale, $sformatf("STALE[%0d]", s));
      read_expect(slice_addr(s, 2), errors, $sformatf("ERRORS[%0d]", s));
    endtask

    // With cpl_ready low, one-packet messages on spare slots fill the
    // completion path down to the slice's egress, so that the next event
    // holds U
    task automatic fill_completion_path(input int s, input int first_slot);
      drain();
      cpl_ready_mode = READY_LOW;
      for (int i = 0; i < FILL_EVENTS; i++)
        send_arrival(arrival(s * MSG_SLOTS + first_slot + i, 1, 0, 1, 27, 16'hF000 + i), 0);
      wait_accepted();
      wait_cycles(20);
    endtask

    task automatic case_resend_done();
      begin_case("resend_done");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int base;
        int gen;
        int duplicates;
        base       = s * MSG_SLOTS;
        gen        = below(256);
        duplicates = 0;
        send_post(descriptor(counter_of(s, 2), 2), 0);

        // Every packet of a finished message again
        send_message(base + 30, gen, 4, 2, 16'h3000 + s, 0);
        for (int p = 0; p < 4; p++) begin
          send_arrival(arrival(base + 30, gen, p, 4, 2, 16'h3000 + s), p);
          duplicates++;
        end

        // Other fields are field errors on a done slot
        send_arrival(arrival(base + 30, gen, 9, 10, 7, 16'h3100), 0);
        send_arrival(arrival(base + 30, gen, 255, 256, 2, 16'h3000 + s), 1);
        send_arrival(arrival(base + 30, gen, 0, 1, 200, 16'hFFFF), 0);

        // One-packet message
        send_arrival(arrival(base + 31, gen + 7, 0, 1, 3, 16'h3200), 0);
        for (int i = 0; i < 3; i++) begin
          send_arrival(arrival(base + 31, gen + 7, 0, 1, 3, 16'h3200), 2 * i);
          duplicates++;
        end

        // Message over two bank words
        send_message(base + 32, gen + 100, 66, 4, 16'h3300, 0);
        send_arrival(arrival(base + 32, gen + 100, 65, 66, 4, 16'h3300), 0);
        send_arrival(arrival(base + 32, gen + 100, 0, 66, 4, 16'h3300), 0);
        duplicates += 2;
        expect_tallies(s, duplicates, 0, 3);
      end
      finish_checks();
      end_case();
    endtask

    task automatic case_resend_older();
      begin_case("resend_older");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int base;
        int gen;
        int stale;
        base  = s * MSG_SLOTS;
        gen   = below(256);
        stale = 0;

        // Both ends of the older range
        send_arrival(arrival(base + 40, gen, 0, 1, 5, 16'h4000), 0);
        send_arrival(arrival(base + 40, gen - 1, 0, 1, 5, 16'h4000), 0);
        send_arrival(arrival(base + 40, gen - 127, 0, 1, 5, 16'h4000), 1);
        send_arrival(arrival(base + 40, gen + 128, 0, 1, 5, 16'h4000), 2);
        send_arrival(arrival(base + 40, gen - 2, 0, 3, 6, 16'h4001), 0);
        stale += 4;

        // Right behind the last packet
        for (int gap = 0; gap < 3; gap++) begin
          send_arrival(arrival(base + 41 + gap, gen, 1, 2, 5, 16'h4100), 0);
          send_arrival(arrival(base + 41 + gap, gen, 0, 2, 5, 16'h4100), 0);
          send_arrival(arrival(base + 41 + gap, gen - 1, 0, 2, 5, 16'h4100), gap);
          send_arrival(arrival(base + 41 + gap, gen + 200, 1, 2, 5, 16'h4100), 0);
          stale += 2;
        end

        // The one resend, which release 1.0 counted as stale
        send_arrival(arrival(base + 40, gen, 0, 1, 5, 16'h4000), 0);
        expect_tallies(s, 1, stale, 0);
      end
      finish_checks();
      end_case();
    endtask

    // Resends while the finishing arrival is in U (back to back), in the
    // pending write (one cycle apart) or just written (two and three)
    task automatic case_resend_pipeline();
      begin_case("resend_pipeline");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int base;
        int duplicates;
        base       = s * MSG_SLOTS;
        duplicates = 0;
        for (int gap = 0; gap < 4; gap++) begin
          int gen;
          int msg;
          gen = below(256);
          msg = base + 50 + 4 * gap;

          // Opened and finished by one arrival
          send_arrival(arrival(msg, gen, 0, 1, 9, 16'h5000 + gap), 0);
          send_arrival(arrival(msg, gen, 0, 1, 9, 16'h5000 + gap), gap);
          send_arrival(arrival(msg, gen, 0, 1, 9, 16'h5000 + gap), 0);

          // Finished by its last packet
          send_arrival(arrival(msg + 1, gen, 2, 3, 10, 16'h5100 + gap), 0);
          send_arrival(arrival(msg + 1, gen, 0, 3, 10, 16'h5100 + gap), 0);
          send_arrival(arrival(msg + 1, gen, 1, 3, 10, 16'h5100 + gap), 0);
          send_arrival(arrival(msg + 1, gen, 1, 3, 10, 16'h5100 + gap), gap);
          send_arrival(arrival(msg + 1, gen, 2, 3, 10, 16'h5100 + gap), 0);

          // Another message of the slice between
          send_arrival(arrival(msg + 2, gen, 0, 1, 11, 16'h5200 + gap), 0);
          send_arrival(arrival(msg + 3, gen, 0, 1, 11, 16'h5300 + gap), 0);
          send_arrival(arrival(msg + 2, gen, 0, 1, 11, 16'h5200 + gap), gap);
          send_arrival(arrival(msg + 3, gen, 0, 1, 11, 16'h5300 + gap), 0);
          duplicates += 6;
        end

        // Held in U behind a full completion path
        fill_completion_path(s, 208);
        for (int i = 0; i < 3; i++)
          send_arrival(arrival(base + 70, 5, 0, 1, 12, 16'h5400), 0);
        send_arrival(arrival(base + 71, 6, 1, 2, 12, 16'h5500), 0);
        for (int i = 0; i < 3; i++)
          send_arrival(arrival(base + 71, 6, i % 2, 2, 12, 16'h5500), 0);
        wait_cycles(40);
        cpl_ready_mode = READY_ALWAYS;
        duplicates += 4;
        expect_tallies(s, duplicates, 0, 0);
      end
      finish_checks();
      end_case();
    endtask

    // An abort and a completion from one arrival, then that arrival again
    task automatic case_resend_abort_complete();
      begin_case("resend_abort_complete");
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int gap = 0; gap < 4; gap++) begin
          int msg;
          int gen;
          msg = s * MSG_SLOTS + 80 + gap;
          gen = below(256);
          send_arrival(arrival(msg, gen, 0, 3, 13, 16'h8000), 0);
          send_arrival(arrival(msg, gen, 1, 3, 13, 16'h8000), 0);
          send_arrival(arrival(msg, gen + 1, 0, 1, 14, 16'h8100), 0);
          send_arrival(arrival(msg, gen + 1, 0, 1, 14, 16'h8100), gap);
          send_arrival(arrival(msg, gen + 1, 0, 1, 14, 16'h8100), 0);
          send_arrival(arrival(msg, gen, 2, 3, 13, 16'h8000), gap);
        end
        expect_tallies(s, 8, 4, 0);
      end
      finish_checks();
      end_case();
    endtask

    task automatic case_resend_reopen();
      begin_case("resend_reopen");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int msg;
        int gen;
        int gap;
        msg = s * MSG_SLOTS + 90;
        gen = below(256);
        gap = s % 3;

        // Finished, resent, reopened by a newer generation
        send_arrival(arrival(msg, gen, 0, 2, 15, 16'h9000), 0);
        send_arrival(arrival(msg, gen, 1, 2, 15, 16'h9000), 0);
        send_arrival(arrival(msg, gen, 0, 2, 15, 16'h9000), gap);
        send_arrival(arrival(msg, gen + 1, 0, 3, 16, 16'h9001), 0);

        // Old and new generation on the open slot, then on the done slot
        send_arrival(arrival(msg, gen, 1, 2, 15, 16'h9000), gap);
        send_arrival(arrival(msg, gen + 1, 0, 3, 16, 16'h9001), 0);
        send_arrival(arrival(msg, gen + 1, 1, 3, 16, 16'h9001), gap);
        send_arrival(arrival(msg, gen + 1, 2, 3, 16, 16'h9001), 0);
        send_arrival(arrival(msg, gen + 1, 2, 3, 16, 16'h9001), 0);
        send_arrival(arrival(msg, gen, 0, 2, 15, 16'h9000), gap);
        send_arrival(arrival(msg, gen + 1, 1, 3, 16, 16'h9001), 0);

        // Reopened and finished by one arrival
        send_arrival(arrival(msg, gen + 2, 0, 1, 17, 16'h9002), 0);
        send_arrival(arrival(msg, gen + 1, 0, 3, 16, 16'h9001), 0);
        send_arrival(arrival(msg, gen + 2, 0, 1, 17, 16'h9002), gap);
        send_arrival(arrival(msg, gen, 1, 2, 15, 16'h9000), 0);
        expect_tallies(s, 5, 4, 0);
      end
      finish_checks();
      end_case();
    endtask

    // DUPLICATES and STALE of a slice read in turn while a stream counts.
    // Each read lies between the bench's tally SETTLE_CYCLES before its
    // issue and the tally at its answer.
    task automatic status_reads(input int s, output logic [31:0] seen [2][$]);
      int which;
      which = 0;
      while (resend_streaming) begin
        logic [31:0] lower;
        logic [31:0] upper;
        logic [31:0] data;
        int          outcome;
        string       name;
        name  = (which == 0) ? "DUPLICATES" : "STALE";
        lower = (which == 0) ? model_duplicates[s] : model_stale[s];
        wait_cycles(SETTLE_CYCLES);
        bus_read(slice_addr(s, which), data, outcome);
        upper = (which == 0) ? model_duplicates[s] : model_stale[s];
        if (outcome != AHB_OKAY)
          fail($sformatf("%s[%0d] read during resends answered %s", name, s, outcome_name(outcome)));
        else if (data < lower || data > upper)
          fail($sformatf("%s[%0d] reads %0d during resends, outside %0d to %0d", name, s, data, lower, upper));
        else if (seen[which].size() > 0 && data < seen[which][$])
          fail($sformatf("%s[%0d] reads %0d after %0d", name, s, data, seen[which][$]));
        seen[which].push_back(data);
        which = 1 - which;
      end
    endtask

    task automatic case_resend_status_read();
      begin_case("resend_status_read");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int          base;
        int          gen;
        logic [31:0] seen [2][$];
        int          totals [2];
        base = s * MSG_SLOTS;
        gen  = below(256);
        send_arrival(arrival(base + 100, gen, 0, 1, 18, 16'hA000), 0);
        drain();

        // Resends one a cycle, every eighth of an older generation
        for (int i = 0; i < RESEND_STREAM; i++)
          send_arrival(arrival(base + 100, (i % 8 == 7) ? gen - 1 : gen, 0, 1, 18, 16'hA000), 0);
        resend_streaming = 1'b1;
        fork
          begin
            wait_accepted();
            resend_streaming = 1'b0;
          end
          status_reads(s, seen);
        join
        totals[0] = RESEND_STREAM - RESEND_STREAM / 8;
        totals[1] = RESEND_STREAM / 8;
        expect_tallies(s, totals[0], totals[1], 0);

        // Some read of each landed while its count was moving
        for (int which = 0; which < 2; which++) begin
          int moving;
          moving = 0;
          foreach (seen[which][i])
            if (seen[which][i] > 0 && seen[which][i] < totals[which])
              moving++;
          if (moving == 0)
            fail($sformatf("no read of slice %0d status counter %0d landed while the resends counted", s, which));
        end
      end
      finish_checks();
      end_case();
    endtask

    task automatic case_resend_bad_count();
      begin_case("resend_bad_count");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int msg;
        int gen;
        int gap;
        msg = s * MSG_SLOTS + 110;
        gen = below(256);
        gap = s % 3;
        send_message(msg, gen, 4, 19, 16'hB000, 0);

        // Errors with the done generation, among resends
        send_arrival(arrival(msg, gen, 0, 0, 19, 16'hB000), 0);
        send_arrival(arrival(msg, gen, 1, 4, 19, 16'hB000), gap);
        send_arrival(arrival(msg, gen, 0, 257, 19, 16'hB000), 0);
        send_arrival(arrival(msg, gen, 3, 511, 19, 16'hB000), 0);
        send_arrival(arrival(msg, gen, 4, 4, 19, 16'hB000), gap);
        send_arrival(arrival(msg, gen, 200, 100, 19, 16'hB000), 0);
        send_arrival(arrival(msg, gen, 2, 4, 19, 16'hB000), 0);
        send_arrival(arrival(msg, gen - 1, 0, 0, 19, 16'hB000), gap);
        send_arrival(arrival(msg, gen, 3, 4, 19, 16'hB000), 0);
        expect_tallies(s, 3, 0, 6);
      end
      finish_checks();
      end_case();
    endtask

    // Packets beyond a done slot's count, in a written bank word and in one
    // never written, carry another count, so they are field errors and leave
    // the slot as it was
    task automatic case_done_equal_bit_clear();
      begin_case("done_equal_bit_clear");
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int round = 0; round < 2; round++) begin
          int msg;
          int gap;
          msg = s * MSG_SLOTS + 96 + round;
          gap = 2 * round;
          send_arrival(arrival(msg, 3, 0, 2, 20, 16'h6001), 0);
          send_arrival(arrival(msg, 3, 1, 2, 20, 16'h6001), 0);
          send_arrival(arrival(msg, 3, 3, 4, 20, 16'h6001), gap);
          send_arrival(arrival(msg, 3, 200, 256, 20, 16'h6001), gap);
          send_arrival(arrival(msg, 3, 0, 2, 20, 16'h6001), gap);
          send_arrival(arrival(msg, 3, 3, 4, 20, 16'h6001), 0);
          send_arrival(arrival(msg, 4, 0, 1, 21, 16'h6002), gap);
        end
        expect_tallies(s, 2, 0, 6);
      end
      finish_checks();
      end_case();
    endtask

    // Two messages of a slice interleaved, each resend taking the other's
    // pending write or the SRAM
    task automatic case_resend_between();
      begin_case("resend_between");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int msg_a;
        int msg_b;
        int gen;
        msg_a = s * MSG_SLOTS + 34;
        msg_b = s * MSG_SLOTS + 35;
        gen   = below(256);
        send_arrival(arrival(msg_a, gen, 0, 2, 22, 16'h6A00), 0);
        send_arrival(arrival(msg_b, gen, 0, 3, 23, 16'h6B00), 0);
        send_arrival(arrival(msg_a, gen, 1, 2, 22, 16'h6A00), 0);
        send_arrival(arrival(msg_b, gen, 1, 3, 23, 16'h6B00), 0);
        send_arrival(arrival(msg_a, gen, 1, 2, 22, 16'h6A00), 0);
        send_arrival(arrival(msg_b, gen, 2, 3, 23, 16'h6B00), 0);
        send_arrival(arrival(msg_a, gen, 0, 2, 22, 16'h6A00), 0);
        send_arrival(arrival(msg_b, gen, 2, 3, 23, 16'h6B00), 0);
        expect_tallies(s, 3, 0, 0);
      end
      finish_checks();
      end_case();
    endtask

    // A resend read from the SRAM stalls in R behind another message's
    // event, and is judged from the word captured in its first stalled cycle
    task automatic case_resend_stall_capture();
      begin_case("resend_stall_capture");
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int round = 0; round < 4; round++) begin
          int msg_a;
          int msg_b;
          msg_a = s * MSG_SLOTS + 36 + 2 * round;
          msg_b = msg_a + 1;
          send_arrival(arrival(msg_a, 9, 0, 1, 24, 16'h6C00), 0);
          fill_completion_path(s, 200 + 8 * round);
          send_arrival(arrival(msg_b, 9, 0, 1, 24, 16'h6D00), 0);
          send_arrival(arrival(msg_a, 9, 0, 1, 24, 16'h6C00), 0);
          send_arrival(arrival(msg_a, 8, 0, 1, 24, 16'h6C00), 0);
          wait_cycles(12 + 4 * round);
          cpl_ready_mode = READY_ALWAYS;
        end
        expect_tallies(s, 4, 4, 0);
      end
      finish_checks();
      end_case();
    endtask

    // One-packet messages across the generation wrap, back to back and one
    // cycle apart. Each tag differs, so an equal generation is a field error.
    task automatic case_resend_generation_wrap();
      int gens [8] = '{255, 255, 0, 255, 0, 128, 127, 127};
      begin_case("resend_generation_wrap");
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int gap = 0; gap < 2; gap++)
          foreach (gens[i])
            send_arrival(arrival(s * MSG_SLOTS + 112 + gap, gens[i], 0, 1, 25, 16'h7000 + i), gap);
        expect_tallies(s, 0, 4, 6);
      end
      finish_checks();
      end_case();
    endtask

    // Resends into all four bank words of a finished 200-packet message
    task automatic case_resend_banks();
      int resent [4] = '{199, 0, 64, 130};
      begin_case("resend_banks");
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int gap = 0; gap < 3; gap++) begin
          int msg;
          int gen;
          msg = s * MSG_SLOTS + 128 + gap;
          gen = below(256);
          for (int p = 0; p < 200; p++)
            send_arrival(arrival(msg, gen, p, 200, 26, 16'h7100), 0);
          foreach (resent[i])
            send_arrival(arrival(msg, gen, resent[i], 200, 26, 16'h7100), gap);
        end
        expect_tallies(s, 12, 0, 0);
      end
      finish_checks();
      end_case();
    endtask

    // The model-driven mix again, its completions taken at random
    task automatic case_resend_mix_held();
      begin_case("resend_mix_held");
      cpl_ready_mode    = READY_RANDOM;
      cpl_ready_percent = 40;
      run_case_file("resend_mix");
      end_case();
    endtask

    // Every ID read answers OKAY with the release's value
    task automatic expect_id_reads(input int ids [$], input string what);
      foreach (ids[i])
        if (ahb_outcome[ids[i] % AHB_SLOTS] != AHB_OKAY || ahb_data_out[ids[i] % AHB_SLOTS] !== ID_VALUE)
          fail($sformatf("ID %s (read %0d) answered %s with 0x%h, expected 0x%h", what, i,
                         outcome_name(ahb_outcome[ids[i] % AHB_SLOTS]), ahb_data_out[ids[i] % AHB_SLOTS], ID_VALUE));
    endtask

    task automatic case_id_revision();
      begin_case("id_revision");
      for (int k = 0; k < 3; k++) begin
        int ids [$];
        int errors [$];

        // As the core reset falls, while it is held, then in initialization
        fork
          core_reset_pulse(20 + 10 * k);
        join_none
        wait (rst_n === 1'b0);
        for (int i = 0; i < 4; i++)
          ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0));
        ahb_wait(ids[$]);
        expect_id_reads(ids, "as the core reset falls");
        wait_cycles(6);
        read_expect(ADDR_ID, ID_VALUE, "ID in the core reset");
        wait (rst_n === 1'b1);
        read_expect(ADDR_ID, ID_VALUE, "ID before the core is ready");
        if (engine_up)
          fail("the core was ready before the ID read that was to precede it");
        wait_engine_up();
        wait_core_ready();

        // Behind ERROR responses of core registers
        ids.delete();
        errors.push_back(ahb_issue(count_addr(counter_of(k, 3)), 1'b0, '0, 3'd1));
        ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0));
        errors.push_back(ahb_issue(count_addr(counter_of(k, 3)) + 16'd2, 1'b1, '0));
        ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0, 3'd2, TRANS_SEQ));
        ahb_wait(ids[$]);
        foreach (errors[i])
          if (ahb_outcome[errors[i] % AHB_SLOTS] != AHB_ERROR)
            fail($sformatf("bad core access %0d answered %s, expected ERROR", i,
                           outcome_name(ahb_outcome[errors[i] % AHB_SLOTS])));
        expect_id_reads(ids, "behind an ERROR");

        // First transfers after a fabric reset
        ids.delete();
        fabric_reset_begin(1 + k);
        ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0));
        void'(ahb_issue(ADDR_STATUS, 1'b0, '0));
        ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0, 3'd2, TRANS_SEQ));
        fabric_reset_end();
        ahb_wait(ids[$]);
        expect_id_reads(ids, "after the fabric reset");
        wait_core_ready();

        // After a fabric reset that cuts a core access, while RESYNC is set
        ids.delete();
        void'(ahb_issue(count_addr(counter_of(k, 4)), 1'b0, '0));
        repeat (2 + k)
          @(negedge hclk);
        fabric_reset_begin(1);
        ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0));
        fabric_reset_end();
        ahb_wait(ids[$]);
        expect_id_reads(ids, "after a fabric reset that cut a core access");
        wait_core_ready();
      end
      finish_checks();
      end_case();
    endtask

    // ========================================================================
    // Field checks on a done slot
    // ========================================================================
    // Finished messages of each slice sent again with each field changed
    // alone, with all three and with none
    task automatic case_done_fields_each();
      begin_case("done_fields_each");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int base;
        int gen;
        base = s * MSG_SLOTS;
        gen  = below(256);
        send_post(descriptor(counter_of(s, 28), 3), 0);

        // Three packets, with a packet beyond the completed count
        send_message(base + 140, gen, 3, 28, 16'h8C00 + s, 0);
        send_arrival(arrival(base + 140, gen, 3, 4, 28, 16'h8C00 + s), 0);
        send_arrival(arrival(base + 140, gen, 1, 3, 29, 16'h8C00 + s), 1);
        send_arrival(arrival(base + 140, gen, 2, 3, 28, 16'h8C10 + s), 0);
        send_arrival(arrival(base + 140, gen, 0, 1, 200, 16'h1234), 2);
        send_arrival(arrival(base + 140, gen, 2, 3, 28, 16'h8C00 + s), 0);

        // One packet
        send_arrival(arrival(base + 141, gen + 9, 0, 1, 28, 16'h8D00), 0);
        send_arrival(arrival(base + 141, gen + 9, 0, 2, 28, 16'h8D00), 0);
        send_arrival(arrival(base + 141, gen + 9, 0, 1, 30, 16'h8D00), 0);
        send_arrival(arrival(base + 141, gen + 9, 0, 1, 28, 16'h8D01), 0);
        send_arrival(arrival(base + 141, gen + 9, 1, 256, 31, 16'h0000), 0);
        send_arrival(arrival(base + 141, gen + 9, 0, 1, 28, 16'h8D00), 0);

        // Every bank word of a 200-packet message
        send_message(base + 142, gen + 50, 200, 28, 16'h8E00, 0);
        send_arrival(arrival(base + 142, gen + 50, 199, 256, 28, 16'h8E00), 0);
        send_arrival(arrival(base + 142, gen + 50, 0, 200, 27, 16'h8E00), 0);
        send_arrival(arrival(base + 142, gen + 50, 64, 200, 28, 16'h8E10), 0);
        send_arrival(arrival(base + 142, gen + 50, 130, 199, 29, 16'h8E11), 0);
        send_arrival(arrival(base + 142, gen + 50, 130, 200, 28, 16'h8E00), 0);
        expect_tallies(s, 3, 0, 12);
      end
      finish_checks();
      end_case();
    endtask

    // Changed fields 0 to 3 cycles behind the arrival that completes the
    // message, so that the slot word comes from U, the pending write or the
    // SRAM, and held in U behind a full completion path
    task automatic case_done_fields_pipeline();
      begin_case("done_fields_pipeline");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int base;
        base = s * MSG_SLOTS;
        for (int gap = 0; gap < 4; gap++) begin
          int gen;
          int msg;
          gen = below(256);
          msg = base + 150 + 4 * gap;

          // Opened and finished by one arrival
          send_arrival(arrival(msg, gen, 0, 1, 9, 16'h9000 + gap), 0);
          send_arrival(arrival(msg, gen, 1, 2, 9, 16'h9000 + gap), gap);
          send_arrival(arrival(msg, gen, 0, 1, 9, 16'h9000 + gap), 0);

          // Finished by its last packet
          send_arrival(arrival(msg + 1, gen, 2, 3, 10, 16'h9100 + gap), 0);
          send_arrival(arrival(msg + 1, gen, 0, 3, 10, 16'h9100 + gap), 0);
          send_arrival(arrival(msg + 1, gen, 1, 3, 10, 16'h9100 + gap), 0);
          send_arrival(arrival(msg + 1, gen, 1, 3, 11, 16'h9100 + gap), gap);
          send_arrival(arrival(msg + 1, gen, 2, 3, 10, 16'h9180 + gap), 0);

          // Another message of the slice between
          send_arrival(arrival(msg + 2, gen, 0, 1, 11, 16'h9200 + gap), 0);
          send_arrival(arrival(msg + 3, gen, 0, 1, 11, 16'h9300 + gap), 0);
          send_arrival(arrival(msg + 2, gen, 0, 1, 11, 16'h92F0 + gap), gap);
          send_arrival(arrival(msg + 3, gen, 3, 4, 12, 16'h0000), 0);
        end

        // Aborted and finished by one arrival, which holds U for a second
        // event, then changed fields behind it
        for (int gap = 0; gap < 4; gap++) begin
          int msg;
          int gen;
          msg = base + 170 + gap;
          gen = below(256);
          send_arrival(arrival(msg, gen, 0, 3, 13, 16'hA000), 0);
          send_arrival(arrival(msg, gen + 1, 0, 1, 14, 16'hA100), 0);
          send_arrival(arrival(msg, gen + 1, 0, 1, 13, 16'hA100), gap);
          send_arrival(arrival(msg, gen + 1, 0, 3, 13, 16'hA000), 0);
          send_arrival(arrival(msg, gen + 1, 0, 1, 14, 16'hA100), 0);
        end

        // Held in U behind a full completion path
        fill_completion_path(s, 208);
        send_arrival(arrival(base + 180, 5, 0, 1, 12, 16'hB400), 0);
        send_arrival(arrival(base + 180, 5, 0, 1, 12, 16'hB401), 0);
        send_arrival(arrival(base + 180, 5, 0, 2, 12, 16'hB400), 0);
        send_arrival(arrival(base + 180, 5, 0, 1, 12, 16'hB400), 0);
        send_arrival(arrival(base + 181, 6, 1, 2, 12, 16'hB500), 0);
        send_arrival(arrival(base + 181, 6, 0, 2, 12, 16'hB500), 0);
        send_arrival(arrival(base + 181, 6, 1, 2, 13, 16'hB500), 0);
        send_arrival(arrival(base + 181, 6, 0, 2, 12, 16'hB500), 0);
        wait_cycles(40);
        cpl_ready_mode = READY_ALWAYS;
        expect_tallies(s, 10, 0, 31);
      end
      finish_checks();
      end_case();
    endtask

    // A done slot reopened by a newer generation, then changed fields of the
    // old and the new generation on the open and on the done slot
    task automatic case_done_fields_reopen();
      begin_case("done_fields_reopen");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int msg;
        int gen;
        int gap;
        msg = s * MSG_SLOTS + 190;
        gen = below(256);
        gap = s % 3;

        // Finished, changed, reopened
        send_arrival(arrival(msg, gen, 0, 2, 15, 16'hC000), 0);
        send_arrival(arrival(msg, gen, 1, 2, 15, 16'hC000), 0);
        send_arrival(arrival(msg, gen, 0, 2, 16, 16'hC000), gap);
        send_arrival(arrival(msg, gen + 1, 0, 3, 17, 16'hC001), 0);

        // Both generations on the open slot
        send_arrival(arrival(msg, gen, 1, 2, 15, 16'hC000), gap);
        send_arrival(arrival(msg, gen, 1, 3, 17, 16'hC001), 0);
        send_arrival(arrival(msg, gen + 1, 1, 3, 17, 16'hC002), gap);
        send_arrival(arrival(msg, gen + 1, 1, 3, 17, 16'hC001), 0);
        send_arrival(arrival(msg, gen + 1, 2, 3, 17, 16'hC001), 0);

        // Both generations on the done slot
        send_arrival(arrival(msg, gen + 1, 2, 4, 17, 16'hC001), gap);
        send_arrival(arrival(msg, gen, 0, 2, 15, 16'hC000), 0);
        send_arrival(arrival(msg, gen + 1, 0, 3, 18, 16'hC003), 0);
        send_arrival(arrival(msg, gen, 0, 3, 17, 16'hC001), gap);
        send_arrival(arrival(msg, gen + 1, 1, 3, 17, 16'hC001), 0);

        // Reopened and finished by one arrival
        send_arrival(arrival(msg, gen + 2, 0, 1, 19, 16'hC004), 0);
        send_arrival(arrival(msg, gen + 2, 0, 1, 19, 16'hC005), 0);
        send_arrival(arrival(msg, gen + 1, 0, 3, 17, 16'hC001), gap);
        send_arrival(arrival(msg, gen + 2, 0, 2, 19, 16'hC004), 0);
        send_arrival(arrival(msg, gen + 2, 0, 1, 19, 16'hC004), 0);
        expect_tallies(s, 2, 5, 6);
      end
      finish_checks();
      end_case();
    endtask

    // The model-driven mix of changed fields, its completions taken at random
    task automatic case_done_fields_mix_held();
      begin_case("done_fields_mix_held");
      cpl_ready_mode    = READY_RANDOM;
      cpl_ready_percent = 40;
      run_case_file("done_fields_mix");
      end_case();
    endtask

    // ========================================================================
    // COMPLETIONS
    // ========================================================================
    // Counts worked out by hand, against the events that have left at the
    // port and the registers
    task automatic expect_event_counts(input int s, input int completions, input int aborts, input string what);
      if (sent_completions != completions || model_aborts[s] != aborts)
        fail($sformatf("bench counts %s are %0d completions and %0d aborts of slice %0d, expected %0d and %0d",
                       what, sent_completions, model_aborts[s], s, completions, aborts));
      read_expect(ADDR_COMPLETIONS, completions, $sformatf("COMPLETIONS %s", what));
      read_expect(slice_addr(s, 3), aborts, $sformatf("ABORTS[%0d] %s", s, what));
    endtask

    // One arrival gives an aborted event and a completion, which wait behind
    // cpl_ready low and then leave one at a time. ABORTS counts at the slice,
    // COMPLETIONS at the port.
    task automatic case_completions_abort_complete();
      begin_case("completions_abort_complete");
      for (int s = 0; s < NUM_SLICES; s++) begin
        int msg;
        int gen;
        msg = s * MSG_SLOTS + 60;
        gen = below(256);
        send_arrival(arrival(msg, gen, 0, 3, 5, 16'h6000), 0);
        drain();

        cpl_ready_mode    = READY_CREDIT;
        cpl_ready_credits = 0;
        send_arrival(arrival(msg, gen + 1, 0, 1, 6, 16'h6001), 0);
        wait_accepted();
        wait_cycles(30);
        expect_event_counts(s, 2 * s, 1, "with both events held");
        cpl_ready_credits = 1;
        wait_cycles(30);
        expect_event_counts(s, 2 * s, 1, "after the aborted event left");
        cpl_ready_credits = 1;
        wait_cycles(30);
        expect_event_counts(s, 2 * s + 1, 1, "after the completion left");

        // An abort alone and the new generation's completion, with cpl_ready
        // toggling
        cpl_ready_mode = READY_TOGGLE;
        send_arrival(arrival(msg, gen + 2, 1, 2, 7, 16'h6002), 0);
        send_arrival(arrival(msg, gen + 3, 0, 2, 8, 16'h6003), 0);
        send_arrival(arrival(msg, gen + 3, 1, 2, 8, 16'h6003), 1);
        drain();
        expect_event_counts(s, 2 * s + 2, 2, "after an abort and a completion");
        cpl_ready_mode = READY_ALWAYS;
      end
      finish_checks();
      end_case();
    endtask

    // COMPLETIONS and ABORTS[s] read in turn while events of both kinds
    // leave. COMPLETIONS lies between the completions sent SETTLE_CYCLES
    // before its issue and those sent at its answer, and ABORTS[s] between
    // the aborted events sent and the aborts accepted.
    task automatic event_reads(input int s, output logic [31:0] seen [2][$]);
      int which;
      which = 0;
      while (event_streaming) begin
        logic [31:0] lower;
        logic [31:0] upper;
        logic [31:0] data;
        int          outcome;
        string       name;
        name  = (which == 0) ? "COMPLETIONS" : $sformatf("ABORTS[%0d]", s);
        lower = (which == 0) ? sent_completions : sent_aborts[s];
        wait_cycles(SETTLE_CYCLES);
        bus_read((which == 0) ? ADDR_COMPLETIONS : slice_addr(s, 3), data, outcome);
        upper = (which == 0) ? sent_completions : model_aborts[s];
        if (outcome != AHB_OKAY)
          fail($sformatf("%s read during traffic answered %s", name, outcome_name(outcome)));
        else if (data < lower || data > upper)
          fail($sformatf("%s reads %0d during traffic, outside %0d to %0d", name, data, lower, upper));
        else if (seen[which].size() > 0 && data < seen[which][$])
          fail($sformatf("%s reads %0d after %0d", name, data, seen[which][$]));
        seen[which].push_back(data);
        which = 1 - which;
      end
    endtask

    task automatic case_completions_status_read();
      begin_case("completions_status_read");
      cpl_ready_mode    = READY_RANDOM;
      cpl_ready_percent = 60;
      for (int s = 0; s < NUM_SLICES; s++) begin
        int          base;
        bit          slot_open [EVENT_SLOTS];
        int          completions;
        int          aborts;
        int          first;
        logic [31:0] seen [2][$];
        base        = s * MSG_SLOTS + 16;
        completions = int'(sent_completions);
        first       = completions;
        aborts      = 0;
        foreach (slot_open[k])
          slot_open[k] = 1'b0;
        drain();

        // Newer generations on a few slots, each opening a message of two
        // packets or finishing one of one, and aborting the open message
        for (int i = 0; i < EVENT_STREAM; i++) begin
          int k;
          int count;
          k     = below(EVENT_SLOTS);
          count = 1 + below(2);
          plan_gen[s][16 + k] = (plan_gen[s][16 + k] + 1) % 256;
          send_arrival(arrival(base + k, plan_gen[s][16 + k], 0, count, 3, 16'hD000 + i), 0);
          if (slot_open[k])
            aborts++;
          if (count == 1)
            completions++;
          slot_open[k] = (count == 2);
        end
        event_streaming = 1'b1;
        fork
          begin
            wait_accepted();
            drain();
            event_streaming = 1'b0;
          end
          event_reads(s, seen);
        join
        expect_event_counts(s, completions, aborts, "after the stream");

        // Some read of each landed while its count was moving
        for (int which = 0; which < 2; which++) begin
          int moving;
          int low;
          int high;
          low    = (which == 0) ? first : 0;
          high   = (which == 0) ? completions : aborts;
          moving = 0;
          foreach (seen[which][i])
            if (int'(seen[which][i]) > low && int'(seen[which][i]) < high)
              moving++;
          if (moving == 0)
            fail($sformatf("no read of %s landed while it counted", (which == 0) ? "COMPLETIONS" : "ABORTS"));
        end
      end
      finish_checks();
      end_case();
    endtask

    // ========================================================================
    // ID before the core is ready
    // ========================================================================
    // ID is read first after both resets, as a driver probes the engine: it
    // answers at once with the release's value, in the core reset and in
    // initialization, while core registers answer ERROR
    task automatic case_id_before_ready();
      begin_case("id_before_ready");
      for (int k = 0; k < 2; k++) begin
        int ids [$];
        int core_read;
        int before_ready;
        fork
          core_reset_pulse(60 + 40 * k);
        join_none
        wait (rst_n === 1'b0);
        fabric_reset_begin(2 + k);
        ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0));
        core_read = ahb_issue(ADDR_ARRIVALS, 1'b0, '0);
        ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0, 3'd2, TRANS_SEQ));
        fabric_reset_end();
        ahb_wait(ids[$]);
        expect_id_reads(ids, "after both resets");
        if (core_surely_down(ahb_start[core_read % AHB_SLOTS], ahb_end[core_read % AHB_SLOTS])
            && ahb_outcome[core_read % AHB_SLOTS] != AHB_ERROR)
          fail($sformatf("ARRIVALS read in the core reset answered %s",
                         outcome_name(ahb_outcome[core_read % AHB_SLOTS])));

        // In initialization, until the core is ready
        wait (rst_n === 1'b1);
        before_ready = 0;
        while (!engine_up) begin
          ids.delete();
          ids.push_back(ahb_issue(ADDR_ID, 1'b0, '0));
          ahb_wait(ids[0]);
          if (!engine_up)
            before_ready++;
          expect_id_reads(ids, "in initialization");
        end
        if (before_ready == 0)
          fail("no ID read ended before the core was ready");
        wait_engine_up();
        wait_core_ready();
        read_expect(ADDR_ID, ID_VALUE, "ID once the core is ready");
      end
      finish_checks();
      end_case();
    endtask

    task automatic run_named_case(input string name);
      case (name)
        "resend_done":                case_resend_done();
        "done_equal_bit_clear":       case_done_equal_bit_clear();
        "resend_older":               case_resend_older();
        "resend_pipeline":            case_resend_pipeline();
        "resend_between":             case_resend_between();
        "resend_stall_capture":       case_resend_stall_capture();
        "resend_abort_complete":      case_resend_abort_complete();
        "resend_reopen":              case_resend_reopen();
        "resend_generation_wrap":     case_resend_generation_wrap();
        "resend_banks":               case_resend_banks();
        "resend_status_read":         case_resend_status_read();
        "resend_bad_count":           case_resend_bad_count();
        "id_revision":                case_id_revision();
        "resend_mix_held":            case_resend_mix_held();
        "done_fields_each":           case_done_fields_each();
        "done_fields_pipeline":       case_done_fields_pipeline();
        "done_fields_reopen":         case_done_fields_reopen();
        "done_fields_mix_held":       case_done_fields_mix_held();
        "register_map":               case_register_map();
        "error_responses":            case_error_responses();
        "status_counters":            case_status_counters();
        "status_wrap":                case_status_wrap();
        "completions_abort_complete": case_completions_abort_complete();
        "completions_status_read":    case_completions_status_read();
        "id_before_ready":            case_id_before_ready();
        default:                      case_from_file(name);
      endcase
    endtask

    // +case=NAME runs one case of the list alone
    function automatic bit case_wanted(input string name);
      return case_only == "" || case_only == name;
    endfunction

    task automatic run_listed(input string names [$]);
      int wanted;
      wanted = 0;
      foreach (names[i])
        if (case_wanted(names[i]))
          wanted++;
      if (wanted == 0) begin
        case_name = case_only;
        fail($sformatf("test %s has no case %s", test_name, case_only));
        $display("CASE %s FAIL %s", case_only, case_reason);
        return;
      end
      foreach (names[i])
        if (case_wanted(names[i]))
          run_named_case(names[i]);
    endtask

    task automatic run_resend();
      run_listed(resend_case_names);
    endtask

    task automatic run_resend_mix();
      run_listed(resend_mix_names);
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================
    task automatic main();
      int seed;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if ($value$plusargs("seed=%d", seed))
        rng_state = rng_state ^ 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
      void'($value$plusargs("case=%s", case_only));
      model_reset();

      case (test_name)
        "workload":     run_workload();
        "latency":      run_latency();
        "arrivals":     run_arrivals();
        "counters":     run_counters();
        "backpressure": run_backpressure();
        "core_reset":   run_core_reset();
        "fabric_reset": run_fabric_reset();
        "registers":    run_registers();
        "credits":      run_credits();
        "model_cases":  run_model_cases();
        "resend":       run_resend();
        "resend_mix":   run_resend_mix();
        default: begin
          fail($sformatf("unknown test %s", test_name));
          $display("CASE %s FAIL %s", test_name, case_reason);
        end
      endcase

      if (bench_failed || cases_passed == 0)
        $display("BENCH FAIL");
      else
        $display("BENCH PASS");
      $finish;
    endtask

    // ========================================================================
    // Clock-domain edges
    // ========================================================================
    task automatic engine_edge();
      cycle++;
      if (cycle == RUN_LIMIT) begin
        $display("CASE %s FAIL watchdog: %0d cycles of clk", case_name, cycle);
        $display("BENCH FAIL");
        $finish;
      end
      track_core_reset();
      check_output_protocol();
      monitor_completion();
      monitor_release();
      drive_arrivals();
      drive_posts();
      drive_cpl_ready = ready_value(cpl_ready_mode, cpl_ready_percent, cpl_ready);
      drive_rel_ready = ready_value(rel_ready_mode, rel_ready_percent, rel_ready);
      if (cpl_valid === 1'b1 || rel_valid === 1'b1 || stimulus_seen)
        quiet_cycles = 0;
      else if (quiet_cycles < 1_000_000)
        quiet_cycles++;
      stimulus_seen = 1'b0;
    endtask

    task automatic fabric_edge();
      bit reset_now;
      bit reset_next;
      reset_now  = (hresetn !== 1'b1);
      reset_next = (hreset_pending > 0);
      if (reset_next)
        hreset_pending--;
      drive_hresetn = !reset_next;

      if (reset_now) begin
        if (hreset_edges > 0 && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
          fail($sformatf("HREADYOUT %b HRESP %b in the fabric reset", ahb_readyout, ahb_resp));
        hreset_edges++;
        if (data_busy)
          ahb_finish(data_id, AHB_ABANDONED, '0);
        if (address_busy)
          ahb_finish(address_id, AHB_ABANDONED, '0);
        data_busy    = 1'b0;
        address_busy = 1'b0;
      end else begin
        hreset_edges = 0;

        // Data phase
        if (data_busy) begin
          if (ahb_readyout === 1'b1) begin
            if (ahb_resp === 1'b1) begin
              if (!data_error)
                fail($sformatf("ERROR response to 0x%h without its first cycle", data_addr));
              ahb_finish(data_id, AHB_ERROR, '0);
            end else if (ahb_resp === 1'b0) begin
              if (data_error)
                fail($sformatf("ERROR response to 0x%h lasted one cycle", data_addr));
              if (fabric_register(data_addr) && data_waits > 0)
                fail($sformatf("fabric register 0x%h answered after %0d wait states", data_addr, data_waits));
              if (!data_write && $isunknown(ahb_rdata))
                fail($sformatf("read data of 0x%h is unknown", data_addr));
              ahb_finish(data_id, data_error ? AHB_ERROR : AHB_OKAY, ahb_rdata);
            end else begin
              fail("HRESP is unknown");
              ahb_finish(data_id, AHB_ERROR, '0);
            end
            data_busy = 1'b0;
          end else if (ahb_readyout === 1'b0) begin
            if (ahb_resp === 1'b1) begin
              if (data_error)
                fail($sformatf("first ERROR cycle to 0x%h repeated", data_addr));
              data_error = 1'b1;
              if (address_busy) begin
                ahb_cmd_addr.push_front(address_addr);
                ahb_cmd_write.push_front(address_write);
                ahb_cmd_size.push_front(address_size);
                ahb_cmd_trans.push_front(address_trans);
                ahb_cmd_wdata.push_front(address_wdata);
                ahb_cmd_sel.push_front(address_sel);
                ahb_cmd_id.push_front(address_id);
                address_busy = 1'b0;
              end
            end else begin
              if (data_error)
                fail($sformatf("wait state after the first ERROR cycle to 0x%h", data_addr));
              data_waits++;
              if (data_waits == AHB_TIMEOUT) begin
                fail($sformatf("transfer to 0x%h not answered in %0d cycles of hclk", data_addr, AHB_TIMEOUT));
                ahb_stuck      = 1'b1;
                hreset_pending = 3;
              end
            end
          end else begin
            fail("HREADYOUT is unknown");
          end
        end else if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
          fail($sformatf("HREADYOUT %b HRESP %b with no transfer in its data phase", ahb_readyout, ahb_resp));
        end

        // Address phase
        if (address_busy && ahb_ready === 1'b1) begin
          ahb_start[address_id % AHB_SLOTS] = $realtime;
          if (address_sel && address_trans[1]) begin
            data_busy  = 1'b1;
            data_id    = address_id;
            data_addr  = address_addr;
            data_write = address_write;
            data_wdata = address_wdata;
            data_error = 1'b0;
            data_waits = 0;
          end else begin
            ahb_finish(address_id, AHB_NO_PHASE, '0);
          end
          address_busy = 1'b0;
        end
      end

      // Next address phase
      if (!reset_next && !address_busy && ahb_cmd_id.size() > 0 && !(data_busy && data_error)
          && (ahb_pipeline || !data_busy)) begin
        address_addr  = ahb_cmd_addr.pop_front();
        address_write = ahb_cmd_write.pop_front();
        address_size  = ahb_cmd_size.pop_front();
        address_trans = ahb_cmd_trans.pop_front();
        address_wdata = ahb_cmd_wdata.pop_front();
        address_sel   = ahb_cmd_sel.pop_front();
        address_id    = ahb_cmd_id.pop_front();
        address_busy  = 1'b1;
      end

      // Bus drive
      if (address_busy) begin
        drive_ahb_sel   = address_sel;
        drive_ahb_addr  = address_addr;
        drive_ahb_trans = address_trans;
        drive_ahb_write = address_write;
        drive_ahb_size  = address_size;
      end else begin
        drive_ahb_sel   = random32() < 32'h4000_0000;
        drive_ahb_addr  = random32();
        drive_ahb_trans = TRANS_IDLE;
        drive_ahb_write = random32() < 32'h8000_0000;
        drive_ahb_size  = random32();
      end
      if (data_busy && data_write)
        drive_ahb_wdata = data_wdata;
      else
        drive_ahb_wdata = random32();
    endtask

  endclass

  Bench bench = new;

  // ==========================================================================
  // Processes
  // ==========================================================================

  // Only these processes write the design's inputs and the clocks. The class
  // writes the drive values, which they copy, because Verilator may lose a
  // class method's write to a signal that a port reads.
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.25;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The fabric clock starts out of phase and slips once at each case start
  initial begin
    int slips_taken;
    slips_taken = 0;
    #(0.37);
    forever begin
      if (slips_taken != hclk_slips) begin
        slips_taken = hclk_slips;
        #(hclk_slip_ns);
      end
      #(HCLK_HALF_NS);
      hclk = ~hclk;
    end
  end

  assign rst_n = drive_rst_n;

  // Inputs change a fifth of a period after the edge, clear of every race
  always @(posedge clk) begin : engine_domain
    bench.engine_edge();
    #(clk_period_ns / 5.0);
    arr_valid  = drive_arr_valid;
    arr_data   = drive_arr_data;
    post_valid = drive_post_valid;
    post_data  = drive_post_data;
    cpl_ready  = drive_cpl_ready;
    rel_ready  = drive_rel_ready;
    test_mode  = drive_test_mode;
  end

  always @(posedge hclk) begin : fabric_domain
    bench.fabric_edge();
    #(HCLK_HALF_NS / 2.5);
    hresetn   = drive_hresetn;
    ahb_sel   = drive_ahb_sel;
    ahb_addr  = drive_ahb_addr;
    ahb_trans = drive_ahb_trans;
    ahb_write = drive_ahb_write;
    ahb_size  = drive_ahb_size;
    ahb_wdata = drive_ahb_wdata;
  end

  initial bench.main();

endmodule
