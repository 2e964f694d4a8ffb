// ============================================================================
// tpe_queue_tb.sv : full release queue of slice 0, seen at the top
// ============================================================================
`timescale 1ns/1ps

module tpe_queue_tb;

  import tpe_pkg::*;

  // ==========================================================================
  // Case
  // ==========================================================================
  localparam int          POSTS        = 80;
  localparam logic [9:0]  COUNTER_ID   = 10'h023;
  localparam int          RESET_CYCLES = 8;
  localparam int          INIT_BOUND   = 300;
  // 80 posts of at most 8 cycles each (accept, 3 to link, 2 to join a burst, 2 per release) fill 64 entries in 640
  localparam int          HOLD_CYCLES  = 1000;
  localparam int          STALL_CYCLES = 100;
  localparam int          DRAIN_BOUND  = 4000;
  localparam int          QUIET_CYCLES = 64;
  localparam int          RUN_LIMIT    = 8000;
  localparam real         HCLK_HALF_NS = 1.25;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  clk_period_ns = 1.25;
  logic clk           = 1'b0;
  logic hclk          = 1'b0;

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

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                       rst_n      = 1'b0;
  logic                       hresetn    = 1'b0;
  logic                       post_valid = 1'b0;
  logic                       post_ready;
  logic [POST_W-1:0]          post_data  = '0;
  logic                       arr_ready;
  logic                       cpl_valid;
  logic [CPL_W-1:0]           cpl_data;
  logic                       rel_valid;
  logic                       rel_ready  = 1'b0;
  logic [REL_W-1:0]           rel_data;
  logic                       ahb_readyout;
  logic [31:0]                ahb_rdata;
  logic                       ahb_resp;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  tpe_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .arr_valid    (1'b0),
    .arr_ready    (arr_ready),
    .arr_data     ('0),
    .post_valid   (post_valid),
    .post_ready   (post_ready),
    .post_data    (post_data),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (1'b1),
    .cpl_data     (cpl_data),
    .rel_valid    (rel_valid),
    .rel_ready    (rel_ready),
    .rel_data     (rel_data),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (1'b0),
    .ahb_addr     ('0),
    .ahb_trans    (2'b00),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_wdata    ('0),
    .ahb_ready    (ahb_readyout),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  logic [63:0]  rng_state     = 64'h2545_F491_4F6C_DD1D;
  bit           random_ready  = 1'b0;
  int           errors        = 0;
  int           cycle         = 0;
  bit           engine_up     = 1'b0;
  bit           posts_open    = 1'b0;
  bit           releases_open = 1'b0;

  logic [255:0] posted     [POSTS];
  int           seen_count [POSTS];
  int           offered       = 0;
  int           accepted      = 0;
  int           accept_cycle  = 0;
  int           released      = 0;

  bit           rel_hold      = 1'b0;
  logic [255:0] rel_hold_data = '0;

  logic              drive_rst_n      = 1'b0;
  logic              drive_post_valid = 1'b0;
  logic [POST_W-1:0] drive_post_data  = '0;
  logic              drive_rel_ready  = 1'b0;

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic void fail(input string reason);
    if (errors < 10)
      $display("[%0.3f ns] cycle %0d: %s", $realtime, cycle, reason);
    errors++;
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  function automatic int post_index(input logic [255:0] word);
    for (int i = 0; i < POSTS; i++)
      if (posted[i] === word)
        return i;
    return -1;
  endfunction

  // ==========================================================================
  // Descriptors
  // ==========================================================================
  // Threshold 0 is met on the zero count, so every post is released at once
  task automatic make_posts();
    for (int i = 0; i < POSTS; i++) begin
      logic [255:0] word;
      for (int part = 0; part < 8; part++)
        word[32*part +: 32] = random32();
      word[9:0]     = COUNTER_ID;
      word[29:10]   = 20'd0;
      word[37:30]   = 8'(i);
      posted[i]     = word;
      seen_count[i] = 0;
    end
  endtask

  // ==========================================================================
  // Port checks
  // ==========================================================================
  task automatic check_outputs();
    if ($isunknown({post_ready, arr_ready, cpl_valid, rel_valid})) begin
      fail("a valid or ready output is unknown");
      return;
    end
    if (cpl_valid)
      fail($sformatf("completion %h left with no arrival", cpl_data));

    if (rel_hold) begin
      if (!rel_valid)
        fail("rel_valid fell before its transfer");
      else if (rel_data !== rel_hold_data)
        fail("rel_data changed while rel_valid waited for rel_ready");
    end
    rel_hold      = rel_valid && !rel_ready;
    rel_hold_data = rel_data;

    if (rel_valid && rel_ready) begin
      int index;
      if ($isunknown(rel_data)) begin
        fail("rel_data is unknown at a transfer");
      end else begin
        index = post_index(rel_data);
        if (index < 0)
          fail($sformatf("release %0d (%h) is no posted descriptor", released, rel_data[63:0]));
        else if (seen_count[index] > 0)
          fail($sformatf("release %0d repeats post %0d", released, index));
        else if (index != released)
          fail($sformatf("release %0d is post %0d, out of posting order", released, index));
        if (index >= 0)
          seen_count[index]++;
      end
      released++;
    end
  endtask

  // ==========================================================================
  // Post driver
  // ==========================================================================
  // A post stays offered, with its data, until the edge that takes it
  task automatic drive_posts();
    if (post_valid && post_ready) begin
      accepted++;
      accept_cycle = cycle;
    end
    if (!posts_open || (post_valid && !post_ready)) begin
      drive_post_valid = post_valid && posts_open;
    end else if (offered < POSTS) begin
      drive_post_valid = 1'b1;
      drive_post_data  = posted[offered];
      offered++;
    end else begin
      drive_post_valid = 1'b0;
      for (int part = 0; part < 8; part++)
        drive_post_data[32*part +: 32] = random32();
    end
  endtask

  // ==========================================================================
  // Clock-domain edges
  // ==========================================================================
  always @(posedge clk) begin : engine_domain
    cycle++;
    if (cycle == RUN_LIMIT) begin
      fail($sformatf("watchdog: %0d of %0d descriptors released", released, POSTS));
      finish_bench();
    end
    if (engine_up)
      check_outputs();
    drive_posts();
    drive_rel_ready = releases_open && (!random_ready || random32() < 32'h8000_0000);
    #(clk_period_ns / 5.0);
    rst_n      = drive_rst_n;
    post_valid = drive_post_valid;
    post_data  = drive_post_data;
    rel_ready  = drive_rel_ready;
  end

  always @(posedge hclk) begin : fabric_domain
    #(HCLK_HALF_NS / 2.5);
    hresetn = (cycle > 4);
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string mode;
    int    seed;
    int    waited;
    int    waiting_posts;

    if (!$value$plusargs("ready=%s", mode))
      mode = "steady";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (mode != "steady" && mode != "random") begin
      fail($sformatf("unknown +ready=%s", mode));
      finish_bench();
    end
    random_ready = (mode == "random");
    rng_state    = rng_state ^ {32'(seed), 32'(seed) * 32'h9E37_79B9};
    for (int i = 0; i < 4; i++)
      void'(random32());
    make_posts();

    // Reset and initialization
    repeat (RESET_CYCLES)
      @(posedge clk);
    drive_rst_n = 1'b1;
    waited = 0;
    while (post_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > INIT_BOUND + 4) begin
        fail($sformatf("post_ready still low %0d cycles after rst_n rose", waited));
        finish_bench();
      end
    end
    engine_up = 1'b1;

    // Posts beyond the credit with the release port closed
    posts_open = 1'b1;
    repeat (HOLD_CYCLES)
      @(negedge clk);
    if (released != 0)
      fail($sformatf("%0d releases left while rel_ready was low", released));
    waiting_posts = POSTS - accepted;
    $display("rel_ready rises after %0d cycles: %0d posts accepted, %0d waiting for %0d cycles",
             HOLD_CYCLES, accepted, waiting_posts, cycle - accept_cycle);

    // Within the credit a post is taken once the posts ahead are linked, so a
    // post that waits this long stands at a full store
    if (waiting_posts == 0 || cycle - accept_cycle < STALL_CYCLES)
      fail("no post waited at the port, so the store of slice 0 never filled");

    // Release port open, steady or at random
    releases_open = 1'b1;
    waited        = 0;
    while (released < POSTS && waited < DRAIN_BOUND) begin
      @(negedge clk);
      waited++;
    end
    if (released < POSTS)
      fail($sformatf("%0d of %0d descriptors released in %0d cycles", released, POSTS, DRAIN_BOUND));

    // Nothing more may leave
    repeat (QUIET_CYCLES)
      @(negedge clk);
    if (accepted != POSTS)
      fail($sformatf("%0d of %0d posts accepted", accepted, POSTS));
    for (int i = 0; i < POSTS; i++)
      if (seen_count[i] != 1)
        fail($sformatf("post %0d left %0d times", i, seen_count[i]));

    $display("%s rel_ready: %0d posts, %0d releases, %0d errors, %0d cycles",
             mode, accepted, released, errors, cycle);
    finish_bench();
  end

endmodule
