// ============================================================================
// tpe_burst_tb.sv : release bursts on several counters of slice 0
// ============================================================================
`timescale 1ns/1ps

module tpe_burst_tb;

  import tpe_pkg::*;

  // ==========================================================================
  // Bounds and register map
  // ==========================================================================
  localparam int     CREDITS        = STORE_ENTRIES;
  localparam int     INIT_BOUND     = 300;
  localparam int     REL_BOUND      = 15;
  localparam int     CFG_BOUND      = 72;
  localparam int     BURST_CYCLES   = 2;
  localparam int     STREAM_EXTRA   = 16;
  localparam int     SETTLE_CYCLES  = 40;
  localparam int     QUIET_CYCLES   = 64;
  localparam int     WAIT_LIMIT     = 4000;
  localparam int     AHB_LIMIT      = 2000;
  localparam int     POLL_LIMIT     = 400;
  localparam int     POOL_SIZE      = 4096;
  localparam longint RUN_LIMIT      = 200_000;
  localparam real    HCLK_HALF_NS   = 1.25;

  // Counters of slice 0: the stream completes on its own 32 counters, which
  // no case posts to
  localparam int STREAM_BASE   = 16;
  localparam int STREAM_SPREAD = 32;
  localparam int STREAM_LENGTH = 120;

  // Wide bursts start at the first counter above the stream's
  localparam int SPREAD_BASE = STREAM_BASE + STREAM_SPREAD;

  // Walks into waiting bursts
  localparam int WAIT_BURST_COUNT = 12;
  localparam int WAIT_BURST_STEP  = 16;
  localparam int WAIT_BURST_DEPTH = 3;
  localparam int WAIT_TAIL        = 6;
  localparam int WAIT_WALKER      = 3;
  localparam int WAIT_ROUNDS      = 6;
  localparam int WAIT_POST_STEP   = 4;

  // Walks beside a burst, and the compare after them
  localparam int RECHECK_TRIALS  = 96;
  localparam int RECHECK_BURST   = 8;
  localparam int RECHECK_DEPTH   = 30;
  localparam int RECHECK_BASE    = 100;
  localparam int RECHECK_HEAD    = 6;
  localparam int RECHECK_STREAM  = 60;
  localparam int RECHECK_WALKER  = 5;
  localparam int RECHECK_TAIL    = 9;

  // Head joins on waiting bursts, with a post to an idle counter behind them
  localparam int JOIN_TRIALS        = 16;
  localparam int JOIN_BURST_COUNT   = 12;
  localparam int JOIN_BURST_STEP    = 16;
  localparam int JOIN_BURST_DEPTH   = 4;
  localparam int JOIN_HEAD          = 2;
  localparam int JOIN_THRESHOLD     = 1;
  localparam int JOIN_IDLE_BASE     = 8;
  localparam int JOIN_IDLE          = 2;
  localparam int JOIN_RELEASE_STEP  = 2;
  localparam int JOIN_OFFSET_STEP   = 6;

  // Long streams: ten bursting counters three apart, and 100 stream counters
  // above them that hold no descriptor
  localparam int          LONG_BURST_BASE    = 'h010;
  localparam int          LONG_BURST_STEP    = 3;
  localparam int          LONG_BURST_COUNT   = 10;
  localparam int          LONG_BURST_DEPTH   = 6;
  localparam int          LONG_STREAM_BASE   = 'h08C;
  localparam int          LONG_STREAM_SPREAD = 100;
  localparam int          LONG_STREAM_LENGTH = 2000;
  localparam logic [63:0] DRAW_SEED          = 64'h2545_F491_4F6C_DD1D;

  localparam logic [15:0] ADDR_STATUS     = 16'h0004;
  localparam logic [15:0] ADDR_COUNT_BASE = 16'h2000;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  clk_period_ns = 1.25;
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
  logic                       cpl_ready    = 1'b1;
  logic [CPL_W-1:0]           cpl_data;
  logic                       rel_valid;
  logic                       rel_ready    = 1'b1;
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

  assign ahb_ready = ahb_readyout;

  // Drive values, copied to the ports a fraction of a cycle after each edge
  logic              drive_rst_n      = 1'b0;
  logic              drive_hresetn    = 1'b0;
  logic              drive_arr_valid  = 1'b0;
  logic [ARR_W-1:0]  drive_arr_data   = '0;
  logic              drive_post_valid = 1'b0;
  logic [POST_W-1:0] drive_post_data  = '0;
  logic              drive_ahb_sel    = 1'b0;
  logic [15:0]       drive_ahb_addr   = '0;
  logic [1:0]        drive_ahb_trans  = TRANS_IDLE;
  logic              drive_ahb_write  = 1'b0;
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
  // Bench state
  // ==========================================================================
  logic [63:0] rng_state  = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] draw_state = DRAW_SEED;

  string test_name    = "";
  string case_name    = "setup";
  bit    case_failed  = 1'b0;
  int    case_notes   = 0;
  bit    bench_failed = 1'b0;
  int    cases_passed = 0;

  // The arrival rule without the allowance for bursts on more than eight
  // counters, for a run that must fail on the cases that need it
  bit strict_arrivals = 1'b0;

  longint cycle     = 0;
  bit     engine_up = 1'b0;

  // Message slots of slice 0
  int next_slot = 0;
  int slot_gen [MSG_SLOTS];

  // Counters of slice 0, counted from each accepted arrival and each write
  int counter_count [COUNTERS];

  // Descriptors in posting order
  logic [255:0] desc_data     [POOL_SIZE];
  longint       desc_posted   [POOL_SIZE];
  longint       desc_released [POOL_SIZE];
  int           desc_count  = 0;
  int           outstanding [COUNTERS][$];
  int           unreleased  = 0;
  longint       settle_cycle = 0;

  // Arrivals
  logic [ARR_W-1:0] arr_queue [$];
  int               arr_gap   [$];
  int               arr_gap_left = -1;
  bit               arr_offering = 1'b0;
  bit               arr_watch    = 1'b0;
  longint           arr_start    = -1;
  longint           arr_edges [$];
  int               arr_ctr   [$];

  // Posts
  logic [POST_W-1:0] post_queue [$];
  bit                post_offering = 1'b0;

  // Completions and releases
  logic [63:0] expected_cpl [$];
  longint      rel_edges    [$];
  int          rel_index    [$];
  bit          outputs_seen = 1'b0;

  // AHB-Lite master, one transfer at a time
  bit          ahb_request  = 1'b0;
  logic [15:0] ahb_req_addr = '0;
  logic        ahb_req_write = 1'b0;
  logic [31:0] ahb_req_wdata = '0;
  int          ahb_phase    = 0;
  int          ahb_waits    = 0;
  bit          ahb_done     = 1'b0;
  bit          ahb_error    = 1'b0;
  logic [31:0] ahb_data     = '0;
  realtime     ahb_start    = 0.0;
  realtime     ahb_end      = 0.0;

  // ==========================================================================
  // Testbench procedures
  // ==========================================================================
  class Bench;

    // ========================================================================
    // Random numbers and reporting
    // ========================================================================
    function automatic logic [31:0] xorshift(inout logic [63:0] state);
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function automatic logic [31:0] random32();
      return xorshift(rng_state);
    endfunction

    // Stream counters come from a sequence of their own, so that the draw
    // does not depend on how many cycles the engine took before the stream
    function automatic logic [31:0] draw32();
      return xorshift(draw_state);
    endfunction

    function automatic logic [255:0] random256();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = random32();
      return value;
    endfunction

    function automatic void fail(input string reason);
      case_failed  = 1'b1;
      bench_failed = 1'b1;
      if (case_notes < 10)
        $display("CASE %s FAIL %s", case_name, reason);
      case_notes++;
    endfunction

    // ========================================================================
    // Words
    // ========================================================================
    function automatic logic [ARR_W-1:0] arrival(input int slot, input int gen, input int ctr, input int tag);
      logic [255:0] word;
      word        = random256();
      word[9:0]   = {2'd0, slot[7:0]};
      word[17:10] = gen[7:0];
      word[25:18] = 8'd0;
      word[34:26] = 9'd1;
      word[42:35] = ctr[7:0];
      word[58:43] = tag[15:0];
      return word[ARR_W-1:0];
    endfunction

    function automatic logic [POST_W-1:0] descriptor(input int ctr, input int threshold);
      logic [255:0] word;
      word        = random256();
      word[9:0]   = {2'd0, ctr[7:0]};
      word[29:10] = threshold[19:0];
      return word;
    endfunction

    function automatic logic [63:0] completion(input logic [ARR_W-1:0] word);
      logic [63:0] event_word;
      event_word        = '0;
      event_word[9:0]   = word[9:0];
      event_word[17:10] = word[17:10];
      event_word[27:18] = {word[9:8], word[42:35]};
      event_word[43:28] = word[58:43];
      event_word[52:44] = 9'd1;
      event_word[62:54] = 9'd1;
      return event_word;
    endfunction

    // ========================================================================
    // Reference
    // ========================================================================
    function automatic void model_reset();
      for (int ctr = 0; ctr < COUNTERS; ctr++) begin
        counter_count[ctr] = 0;
        outstanding[ctr].delete();
      end
      for (int slot = 0; slot < MSG_SLOTS; slot++)
        slot_gen[slot] = int'(random32() % 256);
      next_slot  = 0;
      desc_count = 0;
      unreleased = 0;
      expected_cpl.delete();
      arr_queue.delete();
      arr_gap.delete();
      arr_gap_left = -1;
      post_queue.delete();
      arr_offering  = 1'b0;
      post_offering = 1'b0;
    endfunction

    function automatic void model_arrival(input logic [ARR_W-1:0] word);
      expected_cpl.push_back(completion(word));
      counter_count[int'(word[42:35])]++;
      arr_edges.push_back(cycle);
      arr_ctr.push_back(int'(word[42:35]));
    endfunction

    function automatic void model_post(input logic [POST_W-1:0] word);
      int index;
      if (desc_count == POOL_SIZE) begin
        fail("more posts than the bench can track");
        return;
      end
      index = desc_count++;
      desc_data[index]     = word;
      desc_posted[index]   = cycle;
      desc_released[index] = -1;
      outstanding[int'(word[7:0])].push_back(index);
      unreleased++;
    endfunction

    // Threshold order, with posting order among equal thresholds
    function automatic bit ahead_of(input int first, input int second);
      logic [19:0] first_threshold;
      logic [19:0] second_threshold;
      first_threshold  = desc_data[first][29:10];
      second_threshold = desc_data[second][29:10];
      return (first_threshold < second_threshold) || (first_threshold == second_threshold && first < second);
    endfunction

    function automatic void model_release(input logic [REL_W-1:0] word);
      int ctr;
      int found;
      int index;
      if (word[9:8] != 2'd0) begin
        fail($sformatf("release %h of slice %0d, which has no posts", word[63:0], word[9:8]));
        return;
      end
      ctr   = int'(word[7:0]);
      found = -1;
      for (int i = 0; i < outstanding[ctr].size(); i++)
        if (desc_data[outstanding[ctr][i]] === word) begin
          found = i;
          break;
        end
      if (found < 0) begin
        fail($sformatf("release %h on counter %0d is not an unreleased post", word[63:0], ctr));
        return;
      end
      index = outstanding[ctr][found];

      if (int'(word[29:10]) > counter_count[ctr])
        fail($sformatf("counter %0d released threshold %0d at count %0d", ctr, word[29:10], counter_count[ctr]));

      // A post that is linked and ahead in the order must leave first. Posts
      // accepted before this one, or before the last settle, are linked.
      for (int i = 0; i < outstanding[ctr].size(); i++) begin
        int other;
        other = outstanding[ctr][i];
        if (other != index && ahead_of(other, index) && (other < index || desc_posted[other] < settle_cycle))
          fail($sformatf("counter %0d released post %0d (threshold %0d) ahead of post %0d (threshold %0d)",
                         ctr, index, word[29:10], other, desc_data[other][29:10]));
      end

      outstanding[ctr].delete(found);
      desc_released[index] = cycle;
      unreleased--;
      rel_edges.push_back(cycle);
      rel_index.push_back(index);
    endfunction

    function automatic int due_count();
      int due;
      due = 0;
      for (int ctr = 0; ctr < COUNTERS; ctr++)
        for (int i = 0; i < outstanding[ctr].size(); i++)
          if (int'(desc_data[outstanding[ctr][i]][29:10]) <= counter_count[ctr])
            due++;
      return due;
    endfunction

    // ========================================================================
    // Engine edge
    // ========================================================================
    task automatic engine_edge();
      cycle++;
      if (cycle == RUN_LIMIT) begin
        $display("CASE %s FAIL watchdog at %0d cycles of clk", case_name, cycle);
        $display("BENCH FAIL");
        $finish;
      end
      if (!engine_up || rst_n !== 1'b1) begin
        drive_arr_valid  = 1'b0;
        drive_post_valid = 1'b0;
        return;
      end
      if ($isunknown({arr_ready, post_ready, cpl_valid, rel_valid}))
        fail("a valid or ready output is unknown");
      outputs_seen = (cpl_valid === 1'b1) || (rel_valid === 1'b1);

      // Completions
      if (cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
        if (expected_cpl.size() == 0)
          fail($sformatf("completion %h was not expected", cpl_data));
        else if (cpl_data !== expected_cpl[0])
          fail($sformatf("completion %h, expected %h", cpl_data, expected_cpl[0]));
        if (expected_cpl.size() > 0)
          void'(expected_cpl.pop_front());
      end

      // Releases
      if (rel_valid === 1'b1 && rel_ready === 1'b1)
        model_release(rel_data);

      // Arrivals
      if (arr_valid === 1'b1 && arr_ready === 1'b1) begin
        model_arrival(arr_data);
        arr_offering = 1'b0;
      end
      if (!arr_offering) begin
        if (arr_queue.size() > 0 && arr_gap_left < 0)
          arr_gap_left = arr_gap[0];
        if (arr_queue.size() > 0 && arr_gap_left == 0) begin
          drive_arr_valid = 1'b1;
          drive_arr_data  = arr_queue.pop_front();
          void'(arr_gap.pop_front());
          arr_gap_left    = -1;
          arr_offering    = 1'b1;
          if (arr_watch && arr_start < 0)
            arr_start = cycle + 1;
        end else begin
          if (arr_gap_left > 0)
            arr_gap_left--;
          drive_arr_valid = 1'b0;
          drive_arr_data  = random256();
        end
      end

      // Posts, within the credit of the slice
      if (post_valid === 1'b1 && post_ready === 1'b1) begin
        model_post(post_data);
        post_offering = 1'b0;
      end
      if (!post_offering) begin
        if (post_queue.size() > 0 && unreleased < CREDITS) begin
          drive_post_valid = 1'b1;
          drive_post_data  = post_queue.pop_front();
          post_offering    = 1'b1;
        end else begin
          drive_post_valid = 1'b0;
          drive_post_data  = random256();
        end
      end
    endtask

    // ========================================================================
    // Fabric edge
    // ========================================================================
    task automatic fabric_edge();
      if (hresetn !== 1'b1) begin
        ahb_phase = 0;
      end else begin
        case (ahb_phase)
          1: begin
            if (ahb_ready === 1'b1) begin
              ahb_start = $realtime;
              ahb_waits = 0;
              ahb_phase = 2;
            end
          end
          2: begin
            if (ahb_readyout === 1'b1) begin
              ahb_error = (ahb_resp !== 1'b0);
              ahb_data  = ahb_rdata;
              ahb_end   = $realtime;
              ahb_done  = 1'b1;
              ahb_phase = 0;
            end else if (++ahb_waits == AHB_LIMIT) begin
              fail($sformatf("access to 0x%h not answered in %0d cycles of hclk", ahb_req_addr, AHB_LIMIT));
              ahb_error = 1'b1;
              ahb_done  = 1'b1;
              ahb_phase = 0;
            end
          end
          default: ;
        endcase
        if (ahb_phase == 0 && ahb_request) begin
          ahb_request = 1'b0;
          ahb_phase   = 1;
        end
      end

      drive_ahb_sel   = (ahb_phase == 1);
      drive_ahb_trans = (ahb_phase == 1) ? TRANS_NONSEQ : TRANS_IDLE;
      drive_ahb_addr  = (ahb_phase == 1) ? ahb_req_addr : 16'h0;
      drive_ahb_write = (ahb_phase == 1) ? ahb_req_write : 1'b0;
      drive_ahb_wdata = (ahb_phase == 2 && ahb_req_write) ? ahb_req_wdata : random32();
    endtask

    // ========================================================================
    // Register access
    // ========================================================================
    task automatic bus_access(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output real wait_ns);
      ahb_req_addr  = addr;
      ahb_req_write = write;
      ahb_req_wdata = wdata;
      ahb_done      = 1'b0;
      ahb_request   = 1'b1;
      while (!ahb_done)
        @(negedge hclk);
      rdata   = ahb_data;
      error   = ahb_error;
      wait_ns = ahb_end - ahb_start;
    endtask

    task automatic read_count(input int ctr, output logic [31:0] value, output real wait_ns);
      bit error;
      bus_access(ADDR_COUNT_BASE + 16'(8 * ctr), 1'b0, '0, value, error, wait_ns);
      if (error)
        fail($sformatf("read of COUNT[%0d] answered ERROR", ctr));
    endtask

    task automatic write_count(input int ctr, input int value);
      logic [31:0] rdata;
      bit          error;
      real         wait_ns;
      // Releases that the write makes due may leave before its response
      counter_count[ctr] = value;
      bus_access(ADDR_COUNT_BASE + 16'(8 * ctr), 1'b1, 32'(value), rdata, error, wait_ns);
      if (error)
        fail($sformatf("write of COUNT[%0d] answered ERROR", ctr));
    endtask

    task automatic wait_core_ready();
      logic [31:0] status;
      bit          error;
      real         wait_ns;
      for (int poll = 0; poll < POLL_LIMIT; poll++) begin
        bus_access(ADDR_STATUS, 1'b0, '0, status, error, wait_ns);
        if (!error && status[1:0] == 2'b01)
          return;
      end
      fail("STATUS never read CORE_READY with RESYNC clear");
    endtask

    // ========================================================================
    // Reset and waits
    // ========================================================================
    task automatic reset_engine();
      int waited;
      @(negedge clk);
      engine_up   = 1'b0;
      drive_rst_n = 1'b0;
      repeat (6)
        @(negedge clk);
      model_reset();
      drive_rst_n = 1'b1;
      waited = 0;
      while (!(arr_ready === 1'b1 && post_ready === 1'b1)) begin
        @(negedge clk);
        if (++waited > INIT_BOUND + 8) begin
          fail("arr_ready and post_ready still low after the core reset");
          return;
        end
      end
      engine_up = 1'b1;
      wait_core_ready();
    endtask

    task automatic wait_cycles(input int cycles);
      repeat (cycles)
        @(negedge clk);
    endtask

    task automatic wait_accepted(input int limit = WAIT_LIMIT);
      int waited;
      waited = 0;
      while (arr_queue.size() > 0 || arr_offering || post_queue.size() > 0 || post_offering) begin
        @(negedge clk);
        if (++waited == limit) begin
          fail($sformatf("%0d arrivals and %0d posts never accepted", arr_queue.size() + arr_offering,
                         post_queue.size() + post_offering));
          arr_queue.delete();
          arr_gap.delete();
          arr_gap_left = -1;
          post_queue.delete();
          return;
        end
      end
    endtask

    // Posts are linked within a few cycles of their acceptance
    task automatic settle();
      wait_accepted();
      wait_cycles(SETTLE_CYCLES);
      settle_cycle = cycle;
    endtask

    // Until every due descriptor and every completion has left, then a quiet
    // spell in which nothing more may leave
    task automatic drain(input int limit);
      int waited;
      int quiet;
      wait_accepted(limit);
      waited = 0;
      while (due_count() > 0 || expected_cpl.size() > 0) begin
        @(negedge clk);
        if (++waited == limit) begin
          fail($sformatf("%0d due descriptors and %0d completions still waiting after %0d cycles",
                         due_count(), expected_cpl.size(), limit));
          break;
        end
      end
      quiet = 0;
      while (quiet < QUIET_CYCLES) begin
        @(negedge clk);
        quiet = outputs_seen ? 0 : quiet + 1;
      end
      settle_cycle = cycle;
    endtask

    // ========================================================================
    // Stimulus
    // ========================================================================
    function automatic void send_arrival(input int ctr, input int gap = 0);
      int slot;
      slot           = next_slot;
      next_slot      = (next_slot + 1) % MSG_SLOTS;
      slot_gen[slot] = (slot_gen[slot] + 1) % 256;
      arr_queue.push_back(arrival(slot, slot_gen[slot], ctr, int'(random32() % 65536)));
      arr_gap.push_back(gap);
    endfunction

    // An arrival placed at a given position of the queue, ahead of the rest
    function automatic void send_arrival_at(input int ctr, input int position);
      int slot;
      slot           = next_slot;
      next_slot      = (next_slot + 1) % MSG_SLOTS;
      slot_gen[slot] = (slot_gen[slot] + 1) % 256;
      if (position > arr_queue.size())
        position = arr_queue.size();
      arr_queue.insert(position, arrival(slot, slot_gen[slot], ctr, int'(random32() % 65536)));
      arr_gap.insert(position, 0);
    endfunction

    function automatic void send_post(input int ctr, input int threshold);
      post_queue.push_back(descriptor(ctr, threshold));
    endfunction

    function automatic void send_stream(input int length);
      for (int i = 0; i < length; i++)
        send_arrival(STREAM_BASE + i % STREAM_SPREAD);
    endfunction

    function automatic void watch_stream();
      arr_watch = 1'b1;
      arr_start = -1;
      arr_edges.delete();
      arr_ctr.delete();
    endfunction

    function automatic void watch_arrivals();
      watch_stream();
      rel_edges.delete();
      rel_index.delete();
    endfunction

    // ========================================================================
    // Checks
    // ========================================================================

    // Extra cycles of the arrival rule while bursts are due on more than
    // eight counters at a time, two for each counter above eight
    function automatic int arrival_allowance(input int counters);
      if (strict_arrivals || counters <= 8)
        return 0;
      return 2 * (counters - 8);
    endfunction

    // N arrivals of different messages of one slice within 2N + 16 cycles and
    // the allowance, over the whole stream and over every part of it
    function automatic void check_arrival_rule(input int counters, output int span, output int worst);
      int number;
      int extra;
      number = arr_edges.size();
      extra  = STREAM_EXTRA + arrival_allowance(counters);
      span   = 0;
      worst  = -extra;
      if (number == 0)
        return;
      span = int'(arr_edges[number - 1] - arr_start + 1);
      if (span > 2 * number + extra)
        fail($sformatf("%0d arrivals took %0d cycles, bound %0d", number, span, 2 * number + extra));
      for (int first = 0; first < number; first++)
        for (int last = first + 1; last < number; last++) begin
          int excess;
          excess = int'(arr_edges[last] - arr_edges[first]) - (2 * (last - first + 1) + extra);
          if (excess > worst)
            worst = excess;
          if (excess > 0 && worst == excess)
            fail($sformatf("arrivals %0d to %0d took %0d cycles, bound %0d", first, last,
                           arr_edges[last] - arr_edges[first], 2 * (last - first + 1) + extra));
        end
    endfunction

    // At most two releases in any three cycles, the rate of the store's port
    function automatic void check_store_rate();
      for (int i = 2; i < rel_edges.size(); i++)
        if (rel_edges[i] - rel_edges[i - 2] < 3)
          fail($sformatf("three releases within %0d cycles", rel_edges[i] - rel_edges[i - 2] + 1));
    endfunction

    function automatic int released_on(input int ctr);
      int released;
      released = 0;
      foreach (rel_index[i])
        if (int'(desc_data[rel_index[i]][7:0]) == ctr)
          released++;
      return released;
    endfunction

    function automatic void check_released(input int ctr, input int expected);
      int released;
      released = released_on(ctr);
      if (released != expected)
        fail($sformatf("counter %0d released %0d descriptors, expected %0d", ctr, released, expected));
    endfunction

    function automatic longint first_edge_of(input int ctr);
      foreach (arr_edges[i])
        if (arr_ctr[i] == ctr)
          return arr_edges[i];
      return -1;
    endfunction

    function automatic longint last_release_of(input int ctr);
      for (int i = rel_index.size() - 1; i >= 0; i--)
        if (int'(desc_data[rel_index[i]][7:0]) == ctr)
          return rel_edges[i];
      return -1;
    endfunction

    function automatic int max_of(input int first, input int second);
      return first > second ? first : second;
    endfunction

    // ========================================================================
    // Case framing
    // ========================================================================
    task automatic begin_case(input string name);
      case_name   = name;
      case_failed = 1'b0;
      case_notes  = 0;
      reset_engine();
    endtask

    task automatic end_case();
      if (!case_failed) begin
        $display("CASE %s PASS", case_name);
        cases_passed++;
      end
    endtask

    // ========================================================================
    // Bursts while arrivals stream
    // ========================================================================
    // Every bursting counter gets DEPTH descriptors of threshold 1, posted in
    // turn. The stream opens with one message on each bursting counter, so
    // that the bursts become due together, and goes on with STREAM_LENGTH
    // messages on the stream's counters. Every fourth of the first SHARED
    // messages of the stream completes on a bursting counter instead, while
    // most of those wait for their turn.
    task automatic run_bursts(input string name, input int counters [$], input int depth, input int shared);
      int     number;
      int     span;
      int     worst;
      int     bound;
      longint due_edge;
      longint last_release;

      begin_case(name);
      for (int i = 0; i < counters.size() * depth; i++)
        send_post(counters[i % counters.size()], 1);
      settle();

      watch_arrivals();
      foreach (counters[i])
        send_arrival(counters[i]);
      for (int i = 0; i < STREAM_LENGTH; i++)
        if (i < shared && i % 4 == 0)
          send_arrival(counters[(i / 4) % counters.size()]);
        else
          send_arrival(STREAM_BASE + i % STREAM_SPREAD);
      drain(WAIT_LIMIT);
      arr_watch = 1'b0;

      foreach (counters[i])
        check_released(counters[i], depth);
      check_arrival_rule(counters.size(), span, worst);
      check_store_rate();

      // One release every two cycles from the first one's latency on,
      // however many counters wait for their turn
      number       = counters.size() * depth;
      due_edge     = first_edge_of(counters[0]);
      last_release = rel_edges.size() > 0 ? rel_edges[rel_edges.size() - 1] : cycle;
      bound        = REL_BOUND + BURST_CYCLES * (number - 1);
      if (rel_edges.size() > 0 && rel_edges[0] - due_edge > REL_BOUND)
        fail($sformatf("first release %0d cycles after the first due arrival, bound %0d",
                       rel_edges[0] - due_edge, REL_BOUND));
      if (last_release - due_edge > bound)
        fail($sformatf("%0d releases took %0d cycles from the first due arrival, bound %0d",
                       number, last_release - due_edge, bound));
      $display("%s: %0d arrivals in %0d cycles (bound %0d with allowance %0d), tightest part %0d cycles inside its bound, %0d releases in %0d cycles (bound %0d)",
               name, arr_edges.size(), span, 2 * arr_edges.size() + STREAM_EXTRA + arrival_allowance(counters.size()),
               arrival_allowance(counters.size()), -worst, number, last_release - due_edge, bound);
      end_case();
    endtask

    task automatic run_rate();
      run_bursts("one", '{8}, 30, 0);
      run_bursts("two", '{8, 9}, 30, 0);
      run_bursts("three", '{8, 9, 10}, 20, 0);
      run_bursts("four", '{8, 9, 10, 11}, 15, 0);
      run_bursts("four_shared", '{8, 9, 10, 11}, 15, STREAM_LENGTH);
      run_bursts("four_spread", '{8, 72, 136, 200}, 15, 32);
      run_bursts("five_spread", '{8, 60, 112, 164, 216}, 12, 32);
    endtask

    task automatic run_overflow();
      run_bursts("eight", '{4, 5, 6, 7, 8, 9, 10, 11}, 7, 0);
      run_bursts("eight_spread", '{4, 60, 120, 180, 250, 5, 61, 121}, 7, 0);
      run_bursts("twelve_spread", '{2, 3, 50, 51, 90, 110, 150, 151, 200, 201, 240, 255}, 5, STREAM_LENGTH);
      run_spread(12, 5);
      run_spread(16, 4);
      run_spread(21, 3);
      run_spread(32, 2);
      run_spread(64, 1);
    endtask

    // COUNT counters from SPREAD_BASE to the top of the slice, DEPTH
    // descriptors each, once beside the plain stream and once with every
    // fourth stream message on a bursting counter
    task automatic run_spread(input int count, input int depth);
      int    counters [$];
      int    step;
      string name;
      step = (COUNTERS - SPREAD_BASE) / count;
      for (int i = 0; i < count; i++)
        counters.push_back(SPREAD_BASE + step * i);
      name = $sformatf("spread_%0dx%0d", count, depth);
      run_bursts(name, counters, depth, 0);
      run_bursts({name, "_shared"}, counters, depth, STREAM_LENGTH);
    endtask

    // ========================================================================
    // Bursts beside a long stream
    // ========================================================================
    // Ten counters become due together, more than 8 at a time, and a
    // stream of LONG_STREAM_LENGTH messages follows at once on counters that
    // hold no descriptor. Every burst must finish while the stream still
    // runs, since the stream leaves the slot no idle cycle.
    task automatic run_long_stream(input string name, input bit random_counters);
      int     bursting [LONG_BURST_COUNT];
      int     number;
      int     span;
      int     worst;
      int     bound;
      int     late;
      int     limit;
      longint due_edge;
      longint last_release;
      longint last_arrival;

      begin_case(name);
      foreach (bursting[i])
        bursting[i] = LONG_BURST_BASE + LONG_BURST_STEP * i;
      for (int round = 0; round < LONG_BURST_DEPTH; round++)
        foreach (bursting[i])
          send_post(bursting[i], 1);
      settle();

      watch_arrivals();
      foreach (bursting[i])
        send_arrival(bursting[i]);
      draw_state = DRAW_SEED;
      for (int i = 0; i < LONG_STREAM_LENGTH; i++)
        if (random_counters)
          send_arrival(LONG_STREAM_BASE + int'(draw32() % LONG_STREAM_SPREAD));
        else
          send_arrival(LONG_STREAM_BASE + i % LONG_STREAM_SPREAD);
      limit = 2 * (LONG_BURST_COUNT + LONG_STREAM_LENGTH) + STREAM_EXTRA + WAIT_LIMIT;
      drain(limit);
      arr_watch = 1'b0;

      foreach (bursting[i])
        check_released(bursting[i], LONG_BURST_DEPTH);
      for (int index = 0; index < desc_count; index++)
        if (desc_released[index] < 0)
          fail($sformatf("post %0d on counter %0d was never released", index, desc_data[index][7:0]));
      check_arrival_rule(LONG_BURST_COUNT, span, worst);
      check_store_rate();

      number       = LONG_BURST_COUNT * LONG_BURST_DEPTH;
      due_edge     = first_edge_of(bursting[0]);
      last_release = rel_edges.size() > 0 ? rel_edges[rel_edges.size() - 1] : cycle;
      last_arrival = arr_edges.size() > 0 ? arr_edges[arr_edges.size() - 1] : cycle;
      bound        = REL_BOUND + BURST_CYCLES * (number - 1);
      late         = 0;
      foreach (rel_edges[i])
        if (rel_edges[i] - due_edge > bound)
          late++;
      if (rel_edges.size() > 0 && rel_edges[0] - due_edge > REL_BOUND)
        fail($sformatf("first release %0d cycles after the first due arrival, bound %0d",
                       rel_edges[0] - due_edge, REL_BOUND));
      if (last_release - due_edge > bound)
        fail($sformatf("%0d releases took %0d cycles from the first due arrival, bound %0d, %0d of them late",
                       number, last_release - due_edge, bound, late));
      if (last_release >= last_arrival)
        fail($sformatf("last release %0d cycles after the stream's last arrival", last_release - last_arrival));
      $display("%s: %0d arrivals in %0d cycles (bound %0d with allowance %0d), tightest part %0d cycles inside its bound, %0d releases in %0d cycles (bound %0d), %0d late, last release %0d cycles %s the last arrival",
               name, arr_edges.size(), span, 2 * arr_edges.size() + STREAM_EXTRA + arrival_allowance(LONG_BURST_COUNT),
               arrival_allowance(LONG_BURST_COUNT), -worst,
               number, last_release - due_edge, bound, late,
               last_release < last_arrival ? last_arrival - last_release : last_release - last_arrival,
               last_release < last_arrival ? "before" : "after");
      end_case();
    endtask

    task automatic run_stream();
      run_long_stream("ten_in_turn", 1'b0);
      run_long_stream("ten_random", 1'b1);
    endtask

    // ========================================================================
    // Posts into bursts and walks
    // ========================================================================
    // A post below the head's threshold joins a running burst at the head,
    // and the burst goes on afterwards beside another one. The stream's
    // messages are spaced by 4 to 6 cycles in the rounds, so that its
    // increments meet the bursts' two-cycle turns in both phases.
    task automatic case_join_head();
      begin_case("join_head");
      for (int round = 0; round < 3; round++) begin
        int joining;
        int other;
        int joined;
        joining = 100 + 2 * round;
        other   = joining + 1;
        for (int i = 0; i < 24; i++)
          send_post(joining, 3);
        for (int i = 0; i < 24; i++)
          send_post(other, 1);
        settle();

        watch_arrivals();
        for (int i = 0; i < 3; i++)
          send_arrival(joining);
        send_arrival(other);
        for (int i = 0; i < 50; i++)
          send_arrival(STREAM_BASE + i % STREAM_SPREAD, 3 + round);
        while (counter_count[joining] < 3 || rel_edges.size() < 4)
          @(negedge clk);
        joined = desc_count;
        send_post(joining, 2);
        drain(WAIT_LIMIT);
        arr_watch = 1'b0;

        check_released(joining, 25);
        check_released(other, 24);
        if (desc_released[joined] < 0)
          fail($sformatf("round %0d: the post that joined at the head was never released", round));
      end
      end_case();
    endtask

    // A post between the head and the tail of a due counter is sent back and
    // walks once the burst has passed its threshold
    task automatic case_walk_back();
      int walker;
      int span;
      int worst;
      begin_case("walk_back");
      for (int i = 0; i < 20; i++)
        send_post(110, 3);
      for (int i = 0; i < 4; i++)
        send_post(110, 6);
      for (int i = 0; i < 12; i++)
        send_post(111, 1);
      settle();

      watch_arrivals();
      for (int i = 0; i < 3; i++)
        send_arrival(110);
      send_arrival(111);
      send_stream(60);
      while (counter_count[110] < 3 || rel_edges.size() < 4)
        @(negedge clk);
      walker = desc_count;
      send_post(110, 4);
      drain(WAIT_LIMIT);

      check_arrival_rule(2, span, worst);
      check_released(110, 20);
      if (desc_released[walker] >= 0)
        fail("the post of threshold 4 left at count 3");

      // Three more messages bring the count to 6
      watch_stream();
      for (int i = 0; i < 3; i++)
        send_arrival(110);
      send_stream(20);
      drain(WAIT_LIMIT);
      arr_watch = 1'b0;
      check_arrival_rule(1, span, worst);
      check_released(110, 25);
      end_case();
    endtask

    // A long walk on one counter while two others burst. The message that
    // meets the walking counter's threshold lands at a different point of
    // the walk in each round, so that some rounds meet it while the releases
    // of that counter wait for the link and the compare after the walk.
    task automatic case_walk_met();
      int span;
      int worst;
      begin_case("walk_met");
      for (int round = 0; round < 12; round++) begin
        int walking;
        int first;
        int second;
        int walker;
        int last;
        walking = 120 + 3 * round;
        first   = walking + 1;
        second  = walking + 2;
        last = desc_count + 19;
        for (int threshold = 1; threshold <= 20; threshold++)
          send_post(walking, threshold);
        for (int i = 0; i < 12; i++) begin
          send_post(first, 1);
          send_post(second, 1);
        end
        settle();

        watch_arrivals();
        send_arrival(first);
        send_arrival(second);
        for (int i = 0; i < round; i++)
          send_arrival(STREAM_BASE + i % STREAM_SPREAD);
        send_arrival(walking);
        send_stream(30);
        walker = desc_count;
        send_post(walking, 19);
        drain(WAIT_LIMIT);
        arr_watch = 1'b0;
        check_arrival_rule(3, span, worst);

        check_released(walking, 1);
        check_released(first, 12);
        check_released(second, 12);

        // The rest of the list, in threshold order with the walker after
        // the entry of equal threshold
        write_count(walking, 100);
        drain(WAIT_LIMIT);
        if (desc_released[walker] < 0)
          fail($sformatf("round %0d: the walking post was never released", round));
        if (desc_released[walker] > desc_released[last])
          fail($sformatf("round %0d: threshold 20 left ahead of the walking post of 19", round));
      end
      end_case();
    endtask

    // Twelve counters burst beside a stream, each with three descriptors of
    // threshold 1 ahead of a tail of threshold 6. Each round posts once a
    // given number of releases has left, to the counter whose burst has
    // begun and has the most descriptors left, as that burst most likely
    // waits for its turn. The post lies between the head's threshold and the
    // tail's, so it is sent back, links once the burst has passed, and
    // leaves only when a write brings the count to the tail's threshold.
    task automatic case_walk_waiting();
      int span;
      int worst;
      begin_case("walk_waiting");
      for (int round = 0; round < WAIT_ROUNDS; round++) begin
        int     bursting [WAIT_BURST_COUNT];
        int     target;
        int     walker;
        int     tail;
        int     number;
        int     bound;
        int     fewest;
        longint due_edge;
        longint last_release;

        foreach (bursting[i])
          bursting[i] = SPREAD_BASE + WAIT_BURST_STEP * i + round;
        for (int depth = 0; depth < WAIT_BURST_DEPTH; depth++)
          foreach (bursting[i])
            send_post(bursting[i], 1);
        foreach (bursting[i])
          send_post(bursting[i], WAIT_TAIL);
        settle();

        watch_arrivals();
        foreach (bursting[i])
          send_arrival(bursting[i]);
        send_stream(STREAM_LENGTH);
        while (rel_edges.size() < 1 + WAIT_POST_STEP * round)
          @(negedge clk);
        target = -1;
        fewest = WAIT_BURST_DEPTH;
        foreach (bursting[i])
          if (released_on(bursting[i]) > 0 && released_on(bursting[i]) < fewest) begin
            target = bursting[i];
            fewest = released_on(bursting[i]);
          end
        if (target < 0) begin
          fail($sformatf("round %0d: no burst in progress after %0d releases", round, rel_edges.size()));
          target = bursting[0];
        end
        walker = desc_count;
        send_post(target, WAIT_WALKER);
        drain(WAIT_LIMIT);
        arr_watch = 1'b0;

        check_arrival_rule(WAIT_BURST_COUNT, span, worst);
        check_store_rate();
        foreach (bursting[i])
          check_released(bursting[i], WAIT_BURST_DEPTH);
        if (walker >= desc_count)
          fail($sformatf("round %0d: the post to counter %0d was never accepted", round, target));
        else if (desc_released[walker] >= 0)
          fail($sformatf("round %0d: the post of threshold %0d left at count 1", round, WAIT_WALKER));

        // The due descriptors and the one post that joined them
        number       = WAIT_BURST_COUNT * WAIT_BURST_DEPTH;
        due_edge     = first_edge_of(bursting[0]);
        last_release = rel_edges.size() > 0 ? rel_edges[rel_edges.size() - 1] : cycle;
        bound        = REL_BOUND + BURST_CYCLES * (number - 1) + BURST_CYCLES;
        if (last_release - due_edge > bound)
          fail($sformatf("round %0d: %0d releases took %0d cycles from the first due arrival, bound %0d",
                         round, number, last_release - due_edge, bound));
        $display("walk_waiting round %0d: post to counter %0d after %0d of its releases, %0d arrivals in %0d cycles (bound %0d with allowance %0d), tightest part %0d cycles inside its bound, %0d releases in %0d cycles (bound %0d)",
                 round, target, fewest, arr_edges.size(), span,
                 2 * arr_edges.size() + STREAM_EXTRA + arrival_allowance(WAIT_BURST_COUNT),
                 arrival_allowance(WAIT_BURST_COUNT), -worst, number, last_release - due_edge, bound);

        // The tails, with the post ahead of its own counter's
        tail = -1;
        foreach (outstanding[target][i])
          if (int'(desc_data[outstanding[target][i]][29:10]) == WAIT_TAIL)
            tail = outstanding[target][i];
        foreach (bursting[i])
          write_count(bursting[i], WAIT_TAIL);
        drain(WAIT_LIMIT);
        foreach (bursting[i])
          check_released(bursting[i], WAIT_BURST_DEPTH + 1 + (bursting[i] == target));
        if (walker < desc_count && desc_released[walker] < 0)
          fail($sformatf("round %0d: the post to counter %0d was never released", round, target));
        if (tail < 0)
          fail($sformatf("round %0d: the tail of counter %0d left with the burst", round, target));
        else if (walker < desc_count && desc_released[walker] > desc_released[tail])
          fail($sformatf("round %0d: threshold %0d left ahead of the post of %0d", round, WAIT_TAIL, WAIT_WALKER));
      end
      end_case();
    endtask

    // Counter W holds two messages and a head of threshold 3 while counter 8
    // bursts beside a stream. One stream message lands on W, and posts of
    // threshold 5 to W and W + 1 both walk, so that in some trials W becomes
    // due while its own walk holds its releases and the compare after that
    // walk waits for the burst on counter 8. The trials step the message
    // through the stream and the posts behind the stream's start.
    task automatic case_walk_recheck();
      int failed;
      int first_failed;
      int burst_bound;
      int burst_worst;
      int walking_worst;
      int last_worst;
      begin_case("walk_recheck");
      failed        = 0;
      first_failed  = -1;
      burst_bound   = REL_BOUND + BURST_CYCLES * (RECHECK_DEPTH - 1);
      burst_worst   = 0;
      walking_worst = 0;
      last_worst    = 0;
      for (int trial = 0; trial < RECHECK_TRIALS; trial++) begin
        int     offset;
        int     delay;
        int     walking;
        int     behind;
        int     head;
        int     tail;
        int     walker;
        int     behind_tail;
        int     behind_walker;
        int     notes;
        longint due_edge;
        longint walking_edge;

        offset  = trial % 16;
        delay   = 2 * (trial / 16);
        walking = RECHECK_BASE + 4 * (trial % 8);
        behind  = walking + 1;
        notes   = case_notes;
        if (trial > 0)
          reset_engine();

        // Lists
        for (int i = 0; i < RECHECK_DEPTH; i++)
          send_post(RECHECK_BURST, 1);
        for (int i = 0; i < RECHECK_HEAD; i++)
          send_post(walking, 3);
        send_post(walking, RECHECK_TAIL);
        for (int i = 0; i < RECHECK_HEAD; i++)
          send_post(behind, 3);
        send_post(behind, RECHECK_TAIL);
        head          = RECHECK_DEPTH;
        tail          = head + RECHECK_HEAD;
        behind_tail   = tail + 1 + RECHECK_HEAD;
        walker        = behind_tail + 1;
        behind_walker = walker + 1;
        send_arrival(walking);
        send_arrival(walking);
        settle();

        // Burst, stream and walks
        watch_arrivals();
        send_arrival(RECHECK_BURST);
        for (int i = 0; i < RECHECK_STREAM; i++)
          if (i == offset)
            send_arrival(walking);
          else
            send_arrival(STREAM_BASE + i % STREAM_SPREAD);
        wait_cycles(delay);
        send_post(walking, RECHECK_WALKER);
        send_post(behind, RECHECK_WALKER);
        drain(WAIT_LIMIT);
        arr_watch = 1'b0;

        check_released(RECHECK_BURST, RECHECK_DEPTH);
        check_released(walking, RECHECK_HEAD);
        check_released(behind, 0);
        if (desc_released[head] < 0)
          fail($sformatf("trial %0d: counter %0d at count %0d never released its head of threshold 3",
                         trial, walking, counter_count[walking]));

        // The burst's own descriptors became due together
        due_edge = first_edge_of(RECHECK_BURST);
        if (last_release_of(RECHECK_BURST) - due_edge > burst_bound)
          fail($sformatf("trial %0d: %0d releases of counter %0d took %0d cycles from its due arrival, bound %0d",
                         trial, RECHECK_DEPTH, RECHECK_BURST, last_release_of(RECHECK_BURST) - due_edge, burst_bound));
        walking_edge = first_edge_of(walking);
        if (desc_released[head] >= 0) begin
          burst_worst   = max_of(burst_worst, int'(last_release_of(RECHECK_BURST) - due_edge));
          walking_worst = max_of(walking_worst, int'(last_release_of(walking) - walking_edge));
          last_worst    = max_of(last_worst, int'(last_release_of(walking) - due_edge));
        end

        // Both counters to the tails' threshold, with each walker ahead of
        // its own counter's tail
        write_count(walking, RECHECK_TAIL);
        write_count(behind, RECHECK_TAIL);
        drain(WAIT_LIMIT);
        check_released(walking, RECHECK_HEAD + 2);
        check_released(behind, RECHECK_HEAD + 2);
        for (int index = 0; index < desc_count; index++)
          if (desc_released[index] < 0)
            fail($sformatf("trial %0d: post %0d on counter %0d was never released", trial, index, desc_data[index][7:0]));
        if (desc_released[walker] > desc_released[tail])
          fail($sformatf("trial %0d: threshold %0d left ahead of the walker on counter %0d", trial, RECHECK_TAIL, walking));
        if (desc_released[behind_walker] > desc_released[behind_tail])
          fail($sformatf("trial %0d: threshold %0d left ahead of the walker on counter %0d", trial, RECHECK_TAIL, behind));

        if (case_notes > notes) begin
          failed++;
          if (first_failed < 0)
            first_failed = trial;
        end
      end
      $display("walk_recheck: %0d trials, %0d failed%s, burst of %0d within %0d cycles (bound %0d), W's %0d due within %0d cycles of its message and %0d of the burst's",
               RECHECK_TRIALS, failed, failed > 0 ? $sformatf(" (first %0d)", first_failed) : "",
               RECHECK_DEPTH, burst_worst, burst_bound, RECHECK_HEAD, walking_worst, last_worst);
      end_case();
    endtask

    // Twelve counters burst beside a stream, each with four descriptors of
    // threshold 2 and two messages. Once a given number of releases has left,
    // a post of threshold 1 goes to the bursting counter with the most left,
    // which most likely waits for its turn, so it joins at the due head. A
    // post of threshold 2 to an idle counter follows at once, and its two
    // messages are placed into the stream once both posts are accepted.
    // Nothing may hold the idle counter's post until a burst's turn.
    task automatic case_head_join_waiting();
      int failed;
      int first_failed;
      int worst;
      int tightest;
      int most_due;
      begin_case("head_join_waiting");
      failed       = 0;
      first_failed = -1;
      worst        = 0;
      tightest     = -1;
      most_due     = 0;
      for (int trial = 0; trial < JOIN_TRIALS; trial++) begin
        int     bursting [JOIN_BURST_COUNT];
        int     releases;
        int     offset;
        int     idle;
        int     target;
        int     fewest;
        int     joined;
        int     behind;
        int     due;
        int     bound;
        int     latency;
        int     waited;
        int     notes;
        longint due_edge;

        releases = 1 + JOIN_RELEASE_STEP * (trial % 8);
        offset   = JOIN_OFFSET_STEP * (trial / 8);
        idle     = JOIN_IDLE_BASE + trial % 8;
        notes    = case_notes;
        if (trial > 0)
          reset_engine();

        foreach (bursting[i])
          bursting[i] = SPREAD_BASE + JOIN_BURST_STEP * i + trial;
        for (int depth = 0; depth < JOIN_BURST_DEPTH; depth++)
          foreach (bursting[i])
            send_post(bursting[i], JOIN_HEAD);
        settle();

        // Bursts and stream
        watch_arrivals();
        for (int message = 0; message < JOIN_HEAD; message++)
          foreach (bursting[i])
            send_arrival(bursting[i]);
        send_stream(STREAM_LENGTH);
        waited = 0;
        while (rel_edges.size() < releases || counter_count[bursting[JOIN_BURST_COUNT - 1]] < JOIN_HEAD) begin
          @(negedge clk);
          if (++waited == WAIT_LIMIT) begin
            fail($sformatf("trial %0d: only %0d releases after %0d cycles", trial, rel_edges.size(), waited));
            break;
          end
        end

        // Head join, and the post behind it
        target = -1;
        fewest = JOIN_BURST_DEPTH;
        foreach (bursting[i])
          if (released_on(bursting[i]) > 0 && released_on(bursting[i]) < fewest) begin
            target = bursting[i];
            fewest = released_on(bursting[i]);
          end
        if (target < 0) begin
          fail($sformatf("trial %0d: no burst in progress after %0d releases", trial, rel_edges.size()));
          target = bursting[0];
        end
        joined = desc_count;
        behind = joined + 1;
        send_post(target, JOIN_THRESHOLD);
        send_post(idle, JOIN_IDLE);
        waited = 0;
        while (desc_count <= behind) begin
          @(negedge clk);
          if (++waited == WAIT_LIMIT) begin
            fail($sformatf("trial %0d: the posts to counters %0d and %0d were not accepted", trial, target, idle));
            break;
          end
        end

        // Messages that make the idle counter due
        for (int message = 0; message < JOIN_IDLE; message++)
          send_arrival_at(idle, offset + message);
        waited = 0;
        while (counter_count[idle] < JOIN_IDLE) begin
          @(negedge clk);
          if (++waited == WAIT_LIMIT) begin
            fail($sformatf("trial %0d: the messages on counter %0d were not accepted", trial, idle));
            break;
          end
        end
        due_edge = cycle;
        due      = due_count();
        drain(WAIT_LIMIT);
        arr_watch = 1'b0;

        foreach (bursting[i])
          check_released(bursting[i], JOIN_BURST_DEPTH + (bursting[i] == target));
        check_released(idle, int'(behind < desc_count));
        check_store_rate();
        for (int index = 0; index < desc_count; index++)
          if (desc_released[index] < 0)
            fail($sformatf("trial %0d: post %0d on counter %0d was never released", trial, index,
                           desc_data[index][7:0]));

        // The idle counter's descriptor is one of the due ones on the slice at its
        // due message, so it leaves within 15 + 2(due - 1) cycles, plus 2 for the head join
        bound = REL_BOUND + BURST_CYCLES * (due - 1) + BURST_CYCLES;
        if (behind < desc_count && desc_released[behind] >= 0) begin
          latency = int'(desc_released[behind] - due_edge);
          if (latency > bound)
            fail($sformatf("trial %0d: counter %0d released %0d cycles after its due message, bound %0d with %0d due",
                           trial, idle, latency, bound, due));
          worst    = max_of(worst, latency);
          most_due = max_of(most_due, due);
          if (tightest < 0 || bound - latency < tightest)
            tightest = bound - latency;

          // Both posts were linked once the idle counter's descriptor left,
          // so the head join leaves ahead of every later release of its counter
          foreach (rel_index[i])
            if (int'(desc_data[rel_index[i]][7:0]) == target && rel_edges[i] > desc_released[behind]
                && desc_released[rel_index[i]] < desc_released[joined])
              fail($sformatf("trial %0d: counter %0d released threshold %0d ahead of the head join of %0d",
                             trial, target, JOIN_HEAD, JOIN_THRESHOLD));
        end

        if (case_notes > notes) begin
          failed++;
          if (first_failed < 0)
            first_failed = trial;
        end
      end
      $display("head_join_waiting: %0d trials, %0d failed%s, idle counter's descriptor within %0d cycles of its due message, tightest %0d cycles inside its bound, at most %0d due",
               JOIN_TRIALS, failed, failed > 0 ? $sformatf(" (first %0d)", first_failed) : "",
               worst, tightest, most_due);
      end_case();
    endtask

    task automatic run_walks();
      case_join_head();
      case_walk_back();
      case_walk_met();
      case_walk_waiting();
      case_walk_recheck();
      case_head_join_waiting();
    endtask

    // ========================================================================
    // Counter reads during bursts
    // ========================================================================
    // The crossing of the fabric bridge is measured on a quiet engine, and a
    // read during the bursts may take the slice's 72 cycles on top of it, with
    // one cycle of each clock for the phase of the crossing.
    task automatic case_reads();
      logic [31:0] value;
      real         wait_ns;
      real         quiet_ns;
      real         bound_ns;
      real         worst_ns;
      int          reads;
      int          bursting [3] = '{8, 9, 10};
      begin_case("reads");
      write_count(60, 32'h321);
      quiet_ns = 0.0;
      for (int i = 0; i < 6; i++) begin
        read_count(60, value, wait_ns);
        if (wait_ns > quiet_ns)
          quiet_ns = wait_ns;
        wait_cycles(1 + i);
      end
      bound_ns = quiet_ns + CFG_BOUND * clk_period_ns + clk_period_ns + 2.0 * HCLK_HALF_NS;

      for (int i = 0; i < 60; i++)
        send_post(bursting[i % 3], 1);
      settle();
      watch_arrivals();
      foreach (bursting[i])
        send_arrival(bursting[i]);
      send_stream(STREAM_LENGTH);
      while (rel_edges.size() == 0)
        @(negedge clk);

      // Each bursting counter holds 1 from its first release on
      worst_ns = 0.0;
      reads    = 0;
      while (unreleased > 0) begin
        int          ctr;
        logic [31:0] expected;
        ctr = bursting[reads % 3];
        if (reads % 4 == 3 || released_on(ctr) == 0)
          ctr = 60;
        expected = (ctr == 60) ? 32'h321 : 32'h1;
        read_count(ctr, value, wait_ns);
        if (value !== expected)
          fail($sformatf("COUNT[%0d] reads 0x%h during the bursts, expected 0x%h", ctr, value, expected));
        if (wait_ns > worst_ns)
          worst_ns = wait_ns;
        reads++;
      end
      drain(WAIT_LIMIT);
      arr_watch = 1'b0;
      if (reads < 3)
        fail($sformatf("only %0d reads during the bursts", reads));
      if (worst_ns > bound_ns)
        fail($sformatf("a read took %0.2f ns during the bursts, bound %0.2f ns", worst_ns, bound_ns));
      $display("reads: %0d during the bursts, longest %0.2f ns, quiet %0.2f ns, bound %0.2f ns",
               reads, worst_ns, quiet_ns, bound_ns);
      end_case();
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================
    task automatic main();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "rate";
      strict_arrivals = $test$plusargs("strict_arrivals");
      model_reset();
      case (test_name)
        "rate":     run_rate();
        "overflow": run_overflow();
        "stream":   run_stream();
        "walks":    run_walks();
        "reads":    case_reads();
        default:    fail($sformatf("unknown test %s", test_name));
      endcase
      $display("FIGURE cycles %0d", cycle);
      if (bench_failed || cases_passed == 0)
        $display("BENCH FAIL");
      else
        $display("BENCH PASS");
      $finish;
    endtask

  endclass

  Bench bench = new;

  // ==========================================================================
  // Processes
  // ==========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.25;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(HCLK_HALF_NS);
      hclk = ~hclk;
    end
  end

  // Fabric reset for the first four hclk edges
  initial begin
    repeat (4)
      @(posedge hclk);
    drive_hresetn = 1'b1;
  end

  assign rst_n = drive_rst_n;

  always @(posedge clk) begin : engine_domain
    bench.engine_edge();
    #(clk_period_ns / 5.0);
    arr_valid  = drive_arr_valid;
    arr_data   = drive_arr_data;
    post_valid = drive_post_valid;
    post_data  = drive_post_data;
  end

  always @(posedge hclk) begin : fabric_domain
    bench.fabric_edge();
    #(HCLK_HALF_NS / 2.5);
    hresetn   = drive_hresetn;
    ahb_sel   = drive_ahb_sel;
    ahb_addr  = drive_ahb_addr;
    ahb_trans = drive_ahb_trans;
    ahb_write = drive_ahb_write;
    ahb_wdata = drive_ahb_wdata;
  end

  initial bench.main();

endmodule
