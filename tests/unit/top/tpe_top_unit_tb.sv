// ============================================================================
// tpe_top_unit_tb.sv : spine and register-access tests of the top
// ============================================================================
// Runs the top with four slice stand-ins. +test= selects spine, registers,
// core_reset or fabric_reset, and +period_ns= the clk period. Traffic keeps running in every test, and its
// scoreboard drops what a core reset loses.
`timescale 1ps/1ps
module tpe_top_unit_tb;
  import tpe_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk  = 1'b0;
  logic hclk = 1'b0;
  int   clk_half;
  int   hclk_half;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  // clk period from +period_ns, 1.25 ns unless given
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    clk_half = int'(period_ns * 500.0);
    forever #(clk_half) clk = !clk;
  end

  // hclk runs near 400 MHz with a drawn period and phase, asynchronous to clk
  initial begin
    hclk_half = 1250 - 150 + $urandom_range(300);
    #($urandom_range(2000));
    forever #(hclk_half) hclk = !hclk;
  end

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $error("%0t: %s", $time, text);
  endfunction

  // ==========================================================================
  // Device
  // ==========================================================================
  logic                 arr_valid = 1'b0;
  logic                 arr_ready;
  logic [ARR_W-1:0]     arr_data  = '0;
  logic                 post_valid = 1'b0;
  logic                 post_ready;
  logic [POST_W-1:0]    post_data = '0;
  logic                 cpl_valid;
  logic                 cpl_ready = 1'b0;
  logic [CPL_W-1:0]     cpl_data;
  logic                 rel_valid;
  logic                 rel_ready = 1'b0;
  logic [REL_W-1:0]     rel_data;
  logic                 ahb_sel   = 1'b0;
  logic [15:0]          ahb_addr  = '0;
  logic [1:0]           ahb_trans = 2'b00;
  logic                 ahb_write = 1'b0;
  logic [2:0]           ahb_size  = 3'd2;
  logic [31:0]          ahb_wdata = '0;
  logic                 ahb_readyout;
  logic [31:0]          ahb_rdata;
  logic                 ahb_resp;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // Another slave's wait states hold the bus's HREADY low
  logic                 other_wait = 1'b0;
  logic                 ahb_ready;

  assign ahb_ready = ahb_readyout && !other_wait;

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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Stand-in settings
  task automatic set_slices(input int stall, input int delay_min, input int delay_max);
    dut.u_slice0.stall_percent = stall;
    dut.u_slice1.stall_percent = stall;
    dut.u_slice2.stall_percent = stall;
    dut.u_slice3.stall_percent = stall;
    dut.u_slice0.cfg_delay_min = delay_min;
    dut.u_slice1.cfg_delay_min = delay_min;
    dut.u_slice2.cfg_delay_min = delay_min;
    dut.u_slice3.cfg_delay_min = delay_min;
    dut.u_slice0.cfg_delay_max = delay_max;
    dut.u_slice1.cfg_delay_max = delay_max;
    dut.u_slice2.cfg_delay_max = delay_max;
    dut.u_slice3.cfg_delay_max = delay_max;
  endtask

  task automatic set_init_cycles(input int cycles);
    dut.u_slice0.init_cycles = cycles;
    dut.u_slice1.init_cycles = cycles;
    dut.u_slice2.init_cycles = cycles;
    dut.u_slice3.init_cycles = cycles;
  endtask

  function automatic logic slices_initialized();
    return dut.u_slice0.cfg_init_done && dut.u_slice1.cfg_init_done
           && dut.u_slice2.cfg_init_done && dut.u_slice3.cfg_init_done;
  endfunction

  // ==========================================================================
  // Traffic and scoreboard
  // ==========================================================================
  // Inputs are driven and transfers recorded at the falling edge of clk,
  // where the values that the next rising edge samples are settled.
  bit          traffic_on     = 1'b0;
  int          arr_gap        = 20;
  int          post_gap       = 60;
  int          out_stall      = 20;
  int unsigned sequence_count = 0;
  logic        arr_pending    = 1'b0;
  logic        post_pending   = 1'b0;
  logic        cpl_held       = 1'b0;
  logic        rel_held       = 1'b0;
  logic [CPL_W-1:0] cpl_last;
  logic [REL_W-1:0] rel_last;

  logic [CPL_W-1:0] expect_cpl[NUM_SLICES][$];
  logic [REL_W-1:0] expect_rel[NUM_SLICES][$];

  int unsigned arr_count;
  int unsigned post_count;
  int unsigned cpl_count;
  int unsigned rel_count;

  function automatic logic [ARR_W-1:0] make_arrival();
    logic [ARR_W-1:0] word;
    logic [23:0]      number;
    number = 24'(sequence_count);
    sequence_count++;
    for (int i = 0; i < ARR_W; i += 32) begin
      word[i +: 32] = $urandom;
    end
    word[ARR_GEN_LSB +: 8]   = number[7:0];
    word[ARR_TAG_LSB +: 16]  = number[23:8];
    word[ARR_COUNT_LSB +: 9] = 9'($urandom_range(256, 1));
    return word;
  endfunction

  function automatic logic [CPL_W-1:0] completion_of(input logic [ARR_W-1:0] word);
    logic [CPL_W-1:0] event_word;
    event_word = '0;
    event_word[CPL_MSG_LSB +: 10]  = word[ARR_MSG_LSB +: 10];
    event_word[CPL_GEN_LSB +: 8]   = word[ARR_GEN_LSB +: 8];
    event_word[CPL_CTR_LSB +: 10]  = {word[ARR_MSG_LSB + 8 +: 2], word[ARR_CTR_LSB +: 8]};
    event_word[CPL_TAG_LSB +: 16]  = word[ARR_TAG_LSB +: 16];
    event_word[CPL_COUNT_LSB +: 9] = word[ARR_COUNT_LSB +: 9];
    event_word[CPL_RECV_LSB +: 9]  = word[ARR_COUNT_LSB +: 9];
    event_word[CPL_ABORT_BIT]      = &word[ARR_GEN_LSB +: 2];
    return event_word;
  endfunction

  function automatic logic [POST_W-1:0] make_post();
    logic [POST_W-1:0] word;
    for (int i = 0; i < POST_W; i += 32) begin
      word[i +: 32] = $urandom;
    end
    return word;
  endfunction

  // Core reset loses everything in flight and clears the engine counters
  task automatic scoreboard_clear();
    for (int s = 0; s < NUM_SLICES; s++) begin
      expect_cpl[s].delete();
      expect_rel[s].delete();
    end
    arr_count  = 0;
    post_count = 0;
    cpl_count  = 0;
    rel_count  = 0;
  endtask

  function automatic int outstanding();
    int total;
    total = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      total += expect_cpl[s].size() + expect_rel[s].size();
    end
    return total;
  endfunction

  always @(negedge clk) begin
    // Arrivals
    if (!arr_pending) begin
      arr_valid = 1'b0;
      if (traffic_on && ($urandom_range(99) >= arr_gap)) begin
        arr_valid   = 1'b1;
        arr_data    = make_arrival();
        arr_pending = 1'b1;
      end
    end
    if (arr_valid && arr_ready) begin
      expect_cpl[arr_data[ARR_MSG_LSB + 8 +: 2]].push_back(completion_of(arr_data));
      arr_count++;
      arr_pending = 1'b0;
    end

    // Posts
    if (!post_pending) begin
      post_valid = 1'b0;
      if (traffic_on && ($urandom_range(99) >= post_gap)) begin
        post_valid   = 1'b1;
        post_data    = make_post();
        post_pending = 1'b1;
      end
    end
    if (post_valid && post_ready) begin
      expect_rel[post_data[DESC_CTR_LSB + 8 +: 2]].push_back(post_data);
      post_count++;
      post_pending = 1'b0;
    end

    // Completions
    if (cpl_held && (!cpl_valid || cpl_data != cpl_last) && rst_n) begin
      fail("cpl_valid fell or cpl_data changed before the transfer");
    end
    cpl_ready = ($urandom_range(99) >= out_stall);
    cpl_held  = cpl_valid && !cpl_ready;
    cpl_last  = cpl_data;
    if (cpl_valid && cpl_ready) begin
      int s;
      s = int'(cpl_data[CPL_CTR_LSB + 8 +: 2]);
      if (cpl_data[63] !== 1'b0) begin
        fail("cpl_data bit 63 is not 0");
      end
      if (expect_cpl[s].size() == 0) begin
        fail($sformatf("completion %h with none expected from slice %0d", cpl_data, s));
      end else begin
        logic [CPL_W-1:0] wanted;
        wanted = expect_cpl[s].pop_front();
        if (cpl_data !== wanted) begin
          fail($sformatf("completion %h, expected %h", cpl_data, wanted));
        end
      end
      if (!cpl_data[CPL_ABORT_BIT]) begin
        cpl_count++;
      end
    end

    // Releases
    if (rel_held && (!rel_valid || rel_data != rel_last) && rst_n) begin
      fail("rel_valid fell or rel_data changed before the transfer");
    end
    rel_ready = ($urandom_range(99) >= out_stall);
    rel_held  = rel_valid && !rel_ready;
    rel_last  = rel_data;
    if (rel_valid && rel_ready) begin
      int s;
      s = int'(rel_data[DESC_CTR_LSB + 8 +: 2]);
      if (expect_rel[s].size() == 0) begin
        fail($sformatf("release with none expected from slice %0d", s));
      end else begin
        logic [REL_W-1:0] wanted;
        wanted = expect_rel[s].pop_front();
        if (rel_data !== wanted) begin
          fail("release differs from its post");
        end
      end
      rel_count++;
    end
  end

  task automatic drain();
    bit was_on;
    int cycles;
    was_on     = traffic_on;
    traffic_on = 1'b0;
    cycles     = 0;
    while ((arr_pending || post_pending || outstanding() != 0) && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= 20000) begin
      fail($sformatf("traffic did not drain, %0d outstanding", outstanding()));
    end
    repeat (10) @(negedge clk);
    traffic_on = was_on;
  endtask

  // ==========================================================================
  // Core reset timing
  // ==========================================================================
  // From the fourth clk edge after rst_n falls the south handshakes stay low
  // until all four slices are initialized.
  int  edges_since_fall = -1;
  int  cycles_since_rise = 0;
  bit  reset_window = 1'b0;

  always @(negedge rst_n) begin
    edges_since_fall = 0;
  end

  always @(posedge clk) begin
    if (edges_since_fall >= 0) begin
      edges_since_fall++;
    end
    if (rst_n) begin
      cycles_since_rise++;
    end else begin
      cycles_since_rise = 0;
    end
    if (edges_since_fall == 4) begin
      reset_window = 1'b1;
      edges_since_fall = -1;
    end
  end

  always @(negedge clk) begin
    if (reset_window) begin
      if (arr_ready && post_ready && rst_n) begin
        reset_window = 1'b0;
        if (!slices_initialized()) begin
          fail("arr_ready rose before every slice was initialized");
        end
        if (cycles_since_rise > 300) begin
          fail($sformatf("arr_ready rose %0d cycles after rst_n", cycles_since_rise));
        end
      end else if (arr_ready || post_ready || cpl_valid || rel_valid) begin
        fail("a south handshake is high while the core is in reset");
      end else begin
        scoreboard_clear();
      end
    end
  end

  task automatic core_reset(input int cycles);
    // rst_n falls at an arbitrary point of the clk period
    #($urandom_range(2 * clk_half - 1));
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #($urandom_range(2 * clk_half - 1));
    rst_n = 1'b1;
  endtask

  task automatic wait_engine_ready();
    int cycles;
    cycles = 0;
    while (!(arr_ready || post_ready) && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= 2000) begin
      fail("the engine never became ready");
    end
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  typedef struct {
    logic [15:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
  } transfer_t;

  typedef struct {
    logic [31:0] rdata;
    logic        resp;
    int          waits;
    logic        aborted;
  } answer_t;

  // A fabric reset ends the master's transfers as well
  int fabric_resets = 0;

  task automatic fabric_reset(input int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    fabric_resets++;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_STATUS    = 16'h0004;
  localparam logic [15:0] ADDR_ARRIVALS  = 16'h0010;
  localparam logic [15:0] ADDR_POSTS     = 16'h0014;
  localparam logic [15:0] ADDR_CPLS      = 16'h0018;
  localparam logic [15:0] ADDR_RELEASES  = 16'h001C;
  // ID bits 31:8 are checked exactly, bits 7:0 against the revision that the
  // design file gives (the define TPE_REVISION)
  localparam logic [31:0] ID_VALUE       = {24'h54_5045, 8'(`TPE_REVISION)};

  function automatic logic [15:0] slice_status_addr(input int s, input int k);
    return 16'(16'h0100 + 16 * s + 4 * k);
  endfunction

  function automatic logic [15:0] count_addr(input int c);
    return 16'(16'h2000 + 8 * c);
  endfunction

  function automatic transfer_t read_of(input logic [15:0] addr);
    transfer_t t;
    t.addr  = addr;
    t.write = 1'b0;
    t.size  = 3'd2;
    t.wdata = '0;
    return t;
  endfunction

  function automatic transfer_t write_of(input logic [15:0] addr, input logic [31:0] value);
    transfer_t t;
    t.addr  = addr;
    t.write = 1'b1;
    t.size  = 3'd2;
    t.wdata = value;
    return t;
  endfunction

  // Drives the transfers back to back, each address phase in the data phase
  // of the one before, and checks the two-cycle shape of every ERROR. It
  // drives at falling edges of hclk and starts at once when called at one,
  // so that a transfer can follow a reset in the next cycle.
  task automatic ahb_run(input transfer_t list[$], output answer_t answers[$]);
    int          next_address;
    int          in_data;
    int          waits;
    logic        ready_seen;
    logic        resp_seen;
    logic [31:0] rdata_seen;
    logic        first_error;
    int          resets_at_start;
    answer_t     answer;

    answers.delete();
    if (hclk) begin
      @(negedge hclk);
    end
    resets_at_start = fabric_resets;
    next_address    = 0;
    in_data      = -1;
    waits        = 0;
    first_error  = 1'b0;
    forever begin
      if (next_address < list.size()) begin
        ahb_sel   = 1'b1;
        ahb_trans = 2'b10;
        ahb_addr  = list[next_address].addr;
        ahb_write = list[next_address].write;
        ahb_size  = list[next_address].size;
      end else begin
        ahb_sel   = 1'b0;
        ahb_trans = 2'b00;
      end
      ahb_wdata  = (in_data >= 0) ? list[in_data].wdata : 32'hDEAD_BEEF;
      ready_seen = ahb_readyout;
      resp_seen  = ahb_resp;
      rdata_seen = ahb_rdata;
      @(negedge hclk);

      if (fabric_resets != resets_at_start) begin
        ahb_sel   = 1'b0;
        ahb_trans = 2'b00;
        break;
      end
      if (ready_seen) begin
        if (in_data >= 0) begin
          if (resp_seen && !first_error) begin
            fail($sformatf("ERROR for %h without its first cycle", list[in_data].addr));
          end
          answer.rdata   = rdata_seen;
          answer.resp    = resp_seen;
          answer.waits   = waits;
          answer.aborted = 1'b0;
          answers.push_back(answer);
        end
        in_data = (next_address < list.size()) ? next_address : -1;
        if (next_address < list.size()) begin
          next_address++;
        end
        waits       = 0;
        first_error = 1'b0;
        if (in_data < 0) begin
          break;
        end
      end else begin
        if (in_data < 0) begin
          fail("wait state with no transfer in its data phase");
        end
        if (first_error) begin
          fail("first ERROR cycle not followed by the second");
        end
        first_error = resp_seen;
        waits++;
        if (waits > 20000) begin
          fail($sformatf("transfer to %h never ended", list[in_data].addr));
          break;
        end
      end
    end
  endtask

  task automatic ahb_one(input transfer_t t, output answer_t answer);
    transfer_t list[$];
    answer_t   answers[$];
    list.push_back(t);
    ahb_run(list, answers);
    if (answers.size() == 0) begin
      answer.aborted = 1'b1;
      answer.resp    = 1'bx;
      answer.rdata   = 'x;
      answer.waits   = 0;
    end else begin
      answer = answers[0];
    end
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value);
    answer_t answer;
    ahb_one(read_of(addr), answer);
    if (answer.resp || answer.rdata !== value) begin
      fail($sformatf("read %h gave %h resp %0d, expected %h", addr, answer.rdata, answer.resp, value));
    end
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] value);
    answer_t answer;
    ahb_one(read_of(addr), answer);
    if (answer.resp) begin
      fail($sformatf("read %h answered ERROR", addr));
    end
    value = answer.rdata;
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value);
    answer_t answer;
    ahb_one(write_of(addr, value), answer);
    if (answer.resp) begin
      fail($sformatf("write %h answered ERROR", addr));
    end
  endtask

  task automatic expect_error(input transfer_t t);
    answer_t answer;
    ahb_one(t, answer);
    if (!answer.resp) begin
      fail($sformatf("transfer to %h size %0d write %0d was not refused", t.addr, t.size, t.write));
    end
  endtask

  // A short core reset can end before the fabric side sees it
  task automatic wait_core_restart();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_value(ADDR_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 20);
    if (polls >= 20) begin
      fail("CORE_READY did not fall after the core reset");
    end
    wait_core_ready();
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_value(ADDR_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 2000);
    if (polls >= 2000) begin
      fail("CORE_READY never rose");
    end
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================
  // Counter words reset to their own index in the stand-in, and its status
  // register 0 counts the requests that the slice has served.
  logic [31:0] model_count[1024];
  int unsigned model_served[NUM_SLICES];

  task automatic model_reset();
    for (int c = 0; c < 1024; c++) begin
      model_count[c] = 32'(c % 256);
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      model_served[s] = 0;
    end
  endtask

  task automatic check_count(input int c);
    expect_read(count_addr(c), model_count[c]);
    model_served[c / 256]++;
  endtask

  task automatic write_count(input int c, input logic [31:0] value);
    expect_write(count_addr(c), value);
    model_count[c] = {11'd0, value[20:0]};
    model_served[c / 256]++;
  endtask

  task automatic check_served(input int s);
    expect_read(slice_status_addr(s, 0), model_served[s]);
    model_served[s]++;
  endtask

  // After an access of unknown fate the served count may be one higher
  task automatic resync_served(input int s, input int unsure);
    logic [31:0] value;
    read_value(slice_status_addr(s, 0), value);
    if (value < model_served[s] || value > model_served[s] + unsure) begin
      fail($sformatf("slice %0d served %0d requests, expected %0d to %0d", s, value,
                     model_served[s], model_served[s] + unsure));
    end
    model_served[s] = value + 1;
  endtask

  task automatic check_all_served();
    for (int s = 0; s < NUM_SLICES; s++) begin
      check_served(s);
    end
  endtask

  task automatic check_engine_counters();
    bit was_on;
    was_on     = traffic_on;
    drain();
    traffic_on = 1'b0;
    expect_read(ADDR_ARRIVALS, arr_count);
    expect_read(ADDR_POSTS, post_count);
    expect_read(ADDR_CPLS, cpl_count);
    expect_read(ADDR_RELEASES, rel_count);
    traffic_on = was_on;
  endtask

  // ==========================================================================
  // Bridge acknowledge in the core reset
  // ==========================================================================
  // The core side of the bridge returns its handshake to reset values at a
  // core reset and cannot acknowledge a resync while it is in reset, so
  // resync_ack is 0 after every clk edge that samples its reset low. A stale
  // acknowledge reaches the ports only when the first hclk edge that samples
  // hresetn high falls in the same clk cycle, so the rule is checked on the
  // bridge itself.
  logic bridge_reset_sampled = 1'b0;

  always @(negedge clk) begin
    if (bridge_reset_sampled && dut.u_bridge.resync_ack !== 1'b0) begin
      fail("the bridge's resync acknowledge is high after a clk edge in the core reset");
    end
    bridge_reset_sampled = (dut.u_bridge.rst_n === 1'b0);
  end

  logic [63:0] clk_rise_time = 0;

  always @(posedge clk) begin
    clk_rise_time = $time;
  end

  int gap_least = 0;
  int gap_most  = 0;

  // The core registers take a core reset at the lead-th clk edge before the
  // last one ahead of the first hclk edge that samples hresetn high. STATUS
  // must then read RESYNC in the first four cycles after hresetn rises and 0
  // in the fifth, once the fabric side sees the core down.

  task automatic core_reset_in_resync(input int lead);
    logic [63:0] clk_period;
    logic [63:0] sampled_high;
    logic [63:0] reset_edge;
    logic [63:0] fall;
    int          low_cycles;
    transfer_t   list[$];
    answer_t     answers[$];
    logic [31:0] expected;

    clk_period = 64'(2 * clk_half);
    low_cycles = 4 + $urandom_range(2);
    while ((2 * low_cycles + 1) * hclk_half < (5 + lead) * 2 * clk_half) begin
      low_cycles++;
    end
    @(negedge hclk);
    sampled_high = $time + 64'(low_cycles * 2 * hclk_half + hclk_half);
    reset_edge   = clk_rise_time + (sampled_high - 1 - clk_rise_time) / clk_period * clk_period
                   - 64'(lead) * clk_period;
    fall         = reset_edge - 3 * clk_period + clk_period / 10 + 64'($urandom_range(2 * clk_half * 8 / 10));
    if (lead == 0) begin
      if (gap_least == 0 || int'(sampled_high - reset_edge) < gap_least) begin
        gap_least = int'(sampled_high - reset_edge);
      end
      if (int'(sampled_high - reset_edge) > gap_most) begin
        gap_most = int'(sampled_high - reset_edge);
      end
    end

    fork
      begin
        #(fall - $time);
        rst_n = 1'b0;
        repeat (24) @(posedge clk);
        #($urandom_range(2 * clk_half - 1));
        rst_n = 1'b1;
      end
      begin
        hresetn = 1'b0;
        fabric_resets++;
        repeat (low_cycles) @(negedge hclk);
        hresetn = 1'b1;
        repeat (5) list.push_back(read_of(ADDR_STATUS));
        ahb_run(list, answers);
      end
    join

    if (answers.size() != 5) begin
      fail($sformatf("%0d of 5 STATUS reads after hresetn answered", answers.size()));
      return;
    end
    foreach (answers[i]) begin
      expected = (i < 4) ? 32'h2 : 32'h0;
      if (answers[i].resp || answers[i].waits != 0 || answers[i].rdata !== expected) begin
        fail($sformatf("STATUS in cycle %0d after hresetn gave %h resp %0d after %0d waits, expected %h (core reset %0d ps before hresetn was sampled high)",
                       i + 1, answers[i].rdata, answers[i].resp, answers[i].waits, expected,
                       sampled_high - reset_edge));
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic start_up();
    $display("clk period %0d ps, hclk period %0d ps", 2 * clk_half, 2 * hclk_half);
    set_slices(30, 0, 12);
    model_reset();
    scoreboard_clear();
    repeat (6) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    rst_n   = 1'b1;
    wait_engine_ready();
    @(negedge hclk);
    wait_core_ready();
    if ($isunknown({arr_ready, post_ready, cpl_valid, rel_valid, ahb_readyout, ahb_resp})) begin
      fail("a control output is unknown after reset");
    end
  endtask

  task automatic test_spine();
    int          accepted;
    int          cycles;
    int          latency;

    // Random stalls everywhere
    traffic_on = 1'b1;
    for (int round = 0; round < 6; round++) begin
      arr_gap   = $urandom_range(60);
      post_gap  = $urandom_range(80);
      out_stall = $urandom_range(70);
      set_slices($urandom_range(60), 0, 12);
      repeat (1500) @(negedge clk);
    end
    check_engine_counters();

    // Output held for a long time, then released
    out_stall = 100;
    repeat (300) @(negedge clk);
    out_stall = 0;
    check_engine_counters();

    // Throughput with no stalls
    set_slices(0, 0, 12);
    arr_gap  = 0;
    post_gap = 100;
    repeat (50) @(negedge clk);
    accepted = arr_count;
    cycles   = 2000;
    repeat (cycles) @(negedge clk);
    accepted = arr_count - accepted;
    $display("spine arrival rate %0.3f", real'(accepted) / real'(cycles));
    if (accepted < cycles * 99 / 100) begin
      fail($sformatf("spine accepted %0d arrivals in %0d cycles", accepted, cycles));
    end
    check_engine_counters();

    // Arrival and completion counters past the carry between their halves
    while (arr_count < 32'h0001_0400) begin
      repeat (1000) @(negedge clk);
    end
    check_engine_counters();

    // Latency through the spine alone, with a stand-in that answers at once.
    // The arrival is set up after a rising edge so that the scoreboard takes
    // it at the next falling edge.
    traffic_on = 1'b0;
    drain();
    @(posedge clk);
    #1;
    arr_valid   = 1'b1;
    arr_data    = make_arrival();
    arr_pending = 1'b1;
    @(negedge clk);
    latency = 0;
    while (!(cpl_valid && cpl_ready) && latency < 100) begin
      @(negedge clk);
      latency++;
    end
    $display("spine latency %0d edges from arrival to completion transfer", latency);
    if (latency != 5) begin
      fail($sformatf("spine latency %0d edges, planned 5 (2 in, 3 out)", latency));
    end
    drain();
  endtask

  task automatic test_registers();
    answer_t     answer;
    transfer_t   list[$];
    answer_t     answers[$];
    logic [15:0] refused_reads[$];
    logic [15:0] refused_writes[$];

    traffic_on = 1'b1;

    // Fabric registers with no wait state
    ahb_one(read_of(ADDR_ID), answer);
    if (answer.resp || answer.rdata !== ID_VALUE || answer.waits != 0) begin
      fail($sformatf("ID gave %h resp %0d after %0d waits", answer.rdata, answer.resp, answer.waits));
    end
    ahb_one(read_of(ADDR_STATUS), answer);
    if (answer.resp || answer.rdata !== 32'd1 || answer.waits != 0) begin
      fail($sformatf("STATUS gave %h resp %0d after %0d waits", answer.rdata, answer.resp, answer.waits));
    end

    // Core registers with wait states
    for (int i = 0; i < 24; i++) begin
      int c;
      c = $urandom_range(1023);
      ahb_one(read_of(count_addr(c)), answer);
      model_served[c / 256]++;
      if (answer.resp || answer.rdata !== model_count[c] || answer.waits == 0) begin
        fail($sformatf("COUNT[%0d] gave %h resp %0d after %0d waits", c, answer.rdata, answer.resp, answer.waits));
      end
      expect_read(16'(count_addr(c) + 4), {1'b1, 11'd0, 12'd0, 8'(c % 256)});
      model_served[c / 256]++;
      write_count(c, $urandom);
      check_count(c);
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int k = 1; k < 4; k++) begin
        expect_read(slice_status_addr(s, k), {16'hC0DE, 14'd0, 2'(k)});
        model_served[s]++;
      end
    end
    check_all_served();

    // Refused transfers have no effect
    refused_reads = '{16'h0008, 16'h000C, 16'h0020, 16'h00FC, 16'h0140, 16'h01FC,
                      16'h1000, 16'h1FFC, 16'h4000, 16'h8000, 16'hFFFC};
    refused_writes = '{ADDR_ID, ADDR_STATUS, ADDR_ARRIVALS, ADDR_RELEASES, 16'h0100,
                       16'h013C, 16'h2004, 16'h3FFC, 16'h0008};
    foreach (refused_reads[i]) begin
      expect_error(read_of(refused_reads[i]));
    end
    foreach (refused_writes[i]) begin
      expect_error(write_of(refused_writes[i], 32'h1234_5678));
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        transfer_t t;
        t = read_of(count_addr(7));
        t.size = 3'(size);
        expect_error(t);
        t = write_of(count_addr(7), 32'h0000_0055);
        t.size = 3'(size);
        expect_error(t);
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(read_of(16'(ADDR_ID + offset)));
      expect_error(write_of(16'(count_addr(9) + offset), 32'h77));
    end
    check_count(7);
    check_count(9);
    check_all_served();

    // Back to back, with errors and core accesses between fabric reads
    list.delete();
    list.push_back(read_of(ADDR_ID));
    list.push_back(read_of(16'h0008));
    list.push_back(read_of(ADDR_ID));
    list.push_back(write_of(count_addr(300), 32'h000A_BCDE));
    list.push_back(read_of(ADDR_STATUS));
    list.push_back(read_of(count_addr(300)));
    list.push_back(write_of(ADDR_ID, 32'h1));
    list.push_back(read_of(count_addr(300)));
    list.push_back(read_of(ADDR_ID));
    ahb_run(list, answers);
    if (answers.size() != list.size()) begin
      fail("back-to-back transfers lost an answer");
    end else begin
      if (answers[0].resp || answers[0].rdata !== ID_VALUE) fail("back to back: ID");
      if (!answers[1].resp) fail("back to back: unmapped read not refused");
      if (answers[2].resp || answers[2].rdata !== ID_VALUE) fail("back to back: ID after ERROR");
      if (answers[3].resp) fail("back to back: COUNT write");
      if (answers[4].resp || answers[4].rdata !== 32'd1) fail("back to back: STATUS");
      if (answers[5].resp || answers[5].rdata !== 32'h000A_BCDE) fail("back to back: COUNT read");
      if (!answers[6].resp) fail("back to back: ID write not refused");
      if (answers[7].resp || answers[7].rdata !== 32'h000A_BCDE) fail("back to back: COUNT read after ERROR");
      if (answers[8].resp || answers[8].rdata !== ID_VALUE) fail("back to back: last ID");
    end
    model_count[300] = 32'h000A_BCDE;
    model_served[1] += 3;
    check_all_served();

    // An address phase seen while another slave holds HREADY low is taken
    // only once HREADY rises
    for (int round = 0; round < 4; round++) begin
      int c;
      c = $urandom_range(1023);
      @(negedge hclk);
      other_wait = 1'b1;
      ahb_sel    = 1'b1;
      ahb_trans  = 2'b10;
      ahb_addr   = (round % 2 == 0) ? ADDR_ID : count_addr(c);
      ahb_write  = 1'b0;
      ahb_size   = 3'd2;
      repeat (1 + $urandom_range(5)) begin
        @(negedge hclk);
        if (!ahb_readyout) begin
          fail("the slave took an address phase while HREADY was low");
        end
      end
      other_wait = 1'b0;
      ahb_sel    = 1'b0;
      ahb_trans  = 2'b00;
      if (round % 2 == 0) begin
        expect_read(ADDR_ID, ID_VALUE);
      end else begin
        check_count(c);
      end
    end
    check_all_served();

    check_engine_counters();
  endtask

  task automatic test_core_reset();
    answer_t answer;
    int      c;

    traffic_on = 1'b1;
    set_init_cycles(256);

    // An access waiting in a slice when the core resets ends with ERROR
    for (int round = 0; round < 4; round++) begin
      set_slices(30, 300, 400);
      c = $urandom_range(1023);
      fork
        ahb_one(read_of(count_addr(c)), answer);
        begin
          repeat (20 + $urandom_range(40)) @(posedge hclk);
          core_reset(4 + $urandom_range(8));
        end
      join
      if (!answer.resp) begin
        fail("a read waiting on the core was not ended with ERROR by the core reset");
      end
      set_slices(30, 0, 12);
      model_reset();

      // Fabric registers answer and core registers refuse until ready
      expect_read(ADDR_ID, ID_VALUE);
      ahb_one(read_of(ADDR_STATUS), answer);
      if (answer.rdata[0] !== 1'b0) begin
        fail("CORE_READY is 1 during initialization");
      end
      expect_error(read_of(count_addr(c)));
      expect_error(write_of(count_addr(c), 32'h5));
      wait_core_ready();
      check_all_served();
      check_count(c);
    end

    // A write that meets the core reset is never performed after it
    for (int round = 0; round < 16; round++) begin
      c = $urandom_range(1023);
      fork
        ahb_one(write_of(count_addr(c), 32'h0015_5555), answer);
        begin
          repeat ($urandom_range(8)) @(posedge clk);
          core_reset(4 + $urandom_range(3));
        end
      join
      model_reset();
      wait_core_restart();
      check_all_served();
      check_count(c);
    end

    // A short core reset right after an access leaves the fabric's toggle
    // set while the core restarts, and the core must not take it again
    for (int round = 0; round < 12; round++) begin
      c = $urandom_range(1023);
      for (int access = 0; access <= round % 2; access++) begin
        write_count(c, 32'(round));
      end
      repeat ($urandom_range(3)) @(posedge clk);
      core_reset(4);
      model_reset();
      wait_core_restart();
      check_all_served();
      check_count(c);
    end

    // Core reset on one of the last three clk edges before the end of a
    // fabric reset. hclk's drawn period moves the gap between the two edges
    // from round to round. Half the rounds take the last edge, the only one
    // where a stale acknowledge can reach the ports, and then only when the
    // fabric side's synchronizer resolves at once.
    for (int round = 0; round < 24; round++) begin
      c = $urandom_range(1023);
      core_reset_in_resync((round % 2 == 0) ? 0 : 1 + round % 4 / 2);
      model_reset();
      wait_engine_ready();
      wait_core_ready();
      check_all_served();
      check_count(c);
    end
    $display("core reset in resync: last clk edge %0d to %0d ps before hresetn is sampled high", gap_least, gap_most);

    // Core reset in mid traffic, then counters of the new traffic only
    for (int round = 0; round < 4; round++) begin
      repeat (200 + $urandom_range(400)) @(negedge clk);
      core_reset(4 + $urandom_range(20));
      model_reset();
      wait_engine_ready();
      repeat (500) @(negedge clk);
      wait_core_ready();
      check_engine_counters();
    end
  endtask

  task automatic test_fabric_reset();
    int          unsure;
    answer_t     answer;
    answer_t     first;
    int          c;
    int          other;
    int          s;
    logic [31:0] status;

    traffic_on = 1'b1;

    // A one-cycle hresetn with a read held in a slice: the next access, in
    // the first cycle after the reset, waits and gets its own answer
    for (int round = 0; round < 6; round++) begin
      s = $urandom_range(NUM_SLICES - 1);
      c = 256 * s + $urandom_range(255);
      other = 256 * s + ((c + 1 + $urandom_range(200)) % 256);
      write_count(other, 32'h000F_0000 | 32'(round));
      set_slices(30, 150, 200);
      @(negedge hclk);
      ahb_sel   = 1'b1;
      ahb_trans = 2'b10;
      ahb_addr  = count_addr(c);
      ahb_write = 1'b0;
      ahb_size  = 3'd2;
      @(negedge hclk);
      ahb_sel   = 1'b0;
      ahb_trans = 2'b00;
      repeat (15 + $urandom_range(20)) @(negedge hclk);
      if (ahb_readyout) begin
        fail("the held read is not waiting");
      end
      hresetn = 1'b0;
      fabric_resets++;
      @(negedge hclk);
      hresetn = 1'b1;
      if (!ahb_readyout || ahb_resp) begin
        fail("the slave is not idle after hresetn");
      end
      set_slices(30, 0, 12);
      if (round % 2 == 0) begin
        ahb_one(read_of(ADDR_STATUS), first);
        if (first.waits != 0 || first.rdata[1] !== 1'b1) begin
          fail($sformatf("STATUS after hresetn gave %h after %0d waits", first.rdata, first.waits));
        end
      end
      ahb_one(read_of(count_addr(other)), answer);
      if (answer.resp || answer.rdata !== model_count[other]) begin
        fail($sformatf("first read after hresetn gave %h, expected %h", answer.rdata, model_count[other]));
      end
      if (answer.waits == 0) begin
        fail("first core read after hresetn had no wait state");
      end
      model_served[s] += 2;
      check_served(s);
      check_count(c);
      ahb_one(read_of(ADDR_STATUS), answer);
      if (answer.rdata !== 32'd1) begin
        fail($sformatf("STATUS %h after the resync", answer.rdata));
      end
    end

    // hresetn after an odd or even number of accesses, with nothing
    // outstanding, repeats none of them
    for (int round = 0; round < 6; round++) begin
      s = $urandom_range(NUM_SLICES - 1);
      c = 256 * s + $urandom_range(255);
      @(negedge hclk);
      hresetn = 1'b0;
      @(negedge hclk);
      hresetn = 1'b1;
      for (int access = 0; access <= round; access++) begin
        write_count(c, 32'(round * 16 + access));
      end
      repeat ($urandom_range(30)) @(negedge hclk);
      hresetn = 1'b0;
      repeat (1 + $urandom_range(2)) @(negedge hclk);
      hresetn = 1'b1;
      check_served(s);
      check_count(c);
    end

    // First cycle after hresetn: ID at once, then a core write and read
    for (int round = 0; round < 4; round++) begin
      s = $urandom_range(NUM_SLICES - 1);
      c = 256 * s + $urandom_range(255);
      @(negedge hclk);
      hresetn = 1'b0;
      @(negedge hclk);
      hresetn = 1'b1;
      ahb_one(read_of(ADDR_ID), first);
      if (first.resp || first.rdata !== ID_VALUE || first.waits != 0) begin
        fail("ID in the first cycle after hresetn");
      end
      @(negedge hclk);
      hresetn = 1'b0;
      @(negedge hclk);
      hresetn = 1'b1;
      write_count(c, 32'(round + 7));
      check_count(c);
      check_served(s);
    end

    // hresetn at a random point of random accesses: an access made before
    // it may have been performed, but none is performed after it
    for (int round = 0; round < 16; round++) begin
      s = $urandom_range(NUM_SLICES - 1);
      c = 256 * s + $urandom_range(255);
      set_slices(30, 0, $urandom_range(40));
      fork
        if ($urandom_range(1)) begin
          ahb_one(write_of(count_addr(c), 32'(32'h0010_0000 + round)), answer);
        end else begin
          ahb_one(read_of(count_addr(c)), answer);
        end
        begin
          repeat ($urandom_range(25)) @(negedge hclk);
          fabric_reset(1 + $urandom_range(1));
        end
      join

      // Half the time a second hresetn meets the first access after the
      // first one, while the realignment may still be ending
      if ($urandom_range(1)) begin
        fork
          ahb_one(read_of(count_addr(c)), answer);
          begin
            if ($urandom_range(1)) begin
              repeat ($urandom_range(12)) @(negedge hclk);
            end else begin
              // Just after the bridge takes the access, where the core may
              // still hold the acknowledge of the first realignment
              for (int wait_cycles = 0; wait_cycles < 200 && !dut.u_bridge.waiting; wait_cycles++) begin
                @(negedge hclk);
              end
              repeat ($urandom_range(3)) @(negedge hclk);
            end
            fabric_reset(1);
          end
        join
        unsure = 2;
      end else begin
        unsure = 1;
      end
      set_slices(30, 0, 12);
      resync_served(s, unsure);
      begin
        logic [31:0] value;
        read_value(count_addr(c), value);
        if (value !== model_count[c] && value !== {11'd0, 21'(32'h0010_0000 + round)}) begin
          fail($sformatf("COUNT[%0d] %h is neither the old nor the written value", c, value));
        end
        model_count[c] = value;
        model_served[s]++;
      end
      repeat (100) @(negedge hclk);
      check_served(s);
    end

    // A fabric reset while the core is held in reset does not hang the bus
    fork
      core_reset(400);
      begin
        repeat (20) @(negedge hclk);
        hresetn = 1'b0;
        @(negedge hclk);
        hresetn = 1'b1;
        ahb_one(read_of(ADDR_STATUS), answer);
        if (answer.rdata[1] !== 1'b1) begin
          fail("RESYNC is 0 right after hresetn");
        end
        ahb_one(read_of(count_addr(5)), answer);
        if (!answer.resp) begin
          fail("a core read during core reset and resync was not refused");
        end
        if (answer.waits > 10) begin
          fail($sformatf("a core read during core reset waited %0d cycles", answer.waits));
        end
      end
    join
    model_reset();
    wait_core_restart();
    check_all_served();

    check_engine_counters();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "spine";
    end
    start_up();
    case (test)
      "spine":        test_spine();
      "registers":    test_registers();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    traffic_on = 1'b0;
    drain();
    errors += dut.u_slice0.violations + dut.u_slice1.violations
              + dut.u_slice2.violations + dut.u_slice3.violations;
    if (errors == 0) begin
      $display("UNIT PASS %s", test);
    end else begin
      $display("UNIT FAIL %s with %0d errors", test, errors);
    end
    $finish;
  end

  initial begin
    #(5ms);
    fail("watchdog");
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
