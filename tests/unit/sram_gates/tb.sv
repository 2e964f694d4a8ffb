// ============================================================================
// tb.sv : unit testbench of the SRAM clock gates
// ============================================================================
`timescale 1ns/1ps
module sram_gate_tb;
  import tpe_pkg::*;

  // ==========================================================================
  // Clocks, controls and the engine
  // ==========================================================================
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #5 clk = !clk;
  always #10 hclk = !hclk;

  logic                       rst_n     = 1'b0;
  logic                       hresetn   = 1'b0;
  logic                       scan_en   = 1'b0;
  logic                       test_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in   = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  logic              arr_valid  = 1'b0;
  logic              arr_ready;
  logic [ARR_W-1:0]  arr_data   = '0;
  logic              post_valid = 1'b0;
  logic              post_ready;
  logic [POST_W-1:0] post_data  = '0;
  logic              cpl_valid;
  logic              cpl_ready  = 1'b1;
  logic [CPL_W-1:0]  cpl_data;
  logic              rel_valid;
  logic              rel_ready  = 1'b1;
  logic [REL_W-1:0]  rel_data;
  logic              ahb_readyout;
  logic [31:0]       ahb_rdata;
  logic              ahb_resp;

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
    .ahb_sel      (1'b0),
    .ahb_addr     (16'd0),
    .ahb_trans    (2'b00),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_wdata    (32'd0),
    .ahb_ready    (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // SRAM taps
  // ==========================================================================
  // Seven SRAMs a slice, numbered 7s + k: the message state, bitmap banks 0
  // to 3, the counter table and the descriptor store. The state and counter
  // SRAMs are the two that a core reset writes and the initialization clears.
  localparam int SRAMS_PER_SLICE = 7;
  localparam int SRAMS           = NUM_SLICES * SRAMS_PER_SLICE;
  localparam int STATE_RAM       = 0;
  localparam int COUNTER_RAM     = 5;
  localparam int RESET_LATENCY   = 2;

  logic [SRAMS-1:0]      sram_clock;
  logic [SRAMS-1:0]      sram_enable;
  logic [SRAMS-1:0]      sram_write;
  logic [SRAMS-1:0]      sram_zero;
  logic [7:0]            sram_addr [SRAMS];
  logic [NUM_SLICES-1:0] slice_rst_n;
  logic [NUM_SLICES-1:0] slice_ready;

`define TPE_SRAM_TAP(index, path) \
  assign sram_clock[index]  = path.u_macro.clk; \
  assign sram_enable[index] = path.enable; \
  assign sram_write[index]  = path.write; \
  assign sram_zero[index]   = (path.wdata == '0); \
  assign sram_addr[index]   = 8'(path.addr);

`define TPE_SLICE_TAPS(slice, path) \
  `TPE_SRAM_TAP(7 * slice + 0, path.u_scoreboard.u_state_ram) \
  `TPE_SRAM_TAP(7 * slice + 1, path.u_scoreboard.g_bank[0].g_narrow.u_ram) \
  `TPE_SRAM_TAP(7 * slice + 2, path.u_scoreboard.g_bank[1].g_narrow.u_ram) \
  `TPE_SRAM_TAP(7 * slice + 3, path.u_scoreboard.g_bank[2].g_narrow.u_ram) \
  `TPE_SRAM_TAP(7 * slice + 4, path.u_scoreboard.g_bank[3].g_narrow.u_ram) \
  `TPE_SRAM_TAP(7 * slice + 5, path.u_counter.u_table) \
  `TPE_SRAM_TAP(7 * slice + 6, path.u_defer.u_store) \
  assign slice_rst_n[slice] = path.rst_n; \
  assign slice_ready[slice] = path.cfg_init_done;

  `TPE_SLICE_TAPS(0, dut.u_slice0)
  `TPE_SLICE_TAPS(1, dut.u_slice1)
  `TPE_SLICE_TAPS(2, dut.u_slice2)
  `TPE_SLICE_TAPS(3, dut.u_slice3)

  function automatic string sram_name(int index);
    string kinds [SRAMS_PER_SLICE] = '{"state", "bank0", "bank1", "bank2", "bank3", "counter", "store"};
    return $sformatf("u_slice%0d %s", index / SRAMS_PER_SLICE, kinds[index % SRAMS_PER_SLICE]);
  endfunction

  function automatic bit cleared_by_reset(int index);
    return index % SRAMS_PER_SLICE inside {STATE_RAM, COUNTER_RAM};
  endfunction

  // ==========================================================================
  // Phases
  // ==========================================================================
  typedef enum int {FUNCTIONAL, SHIFT, CAPTURE, CORE_RESET, INITIALIZATION, PHASES} phase_t;

  phase_t phase    = CORE_RESET;
  logic   judging  = 1'b0;
  int     cycle;
  int     errors;

  int cycles       [PHASES];
  int enabled      [PHASES];
  int idle         [PHASES];
  int gated_edges  [PHASES];
  int stray_edges  [PHASES];
  int missed_edges [PHASES];

  function automatic string phase_name(phase_t value);
    case (value)
      FUNCTIONAL:     return "functional";
      SHIFT:          return "scan shift";
      CAPTURE:        return "capture";
      CORE_RESET:     return "core reset";
      INITIALIZATION: return "initialization";
      default:        return "?";
    endcase
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("UNIT ERROR cycle %0d %s: %s", cycle, phase_name(phase), message);
    end
  endtask

  // ==========================================================================
  // Gate check
  // ==========================================================================
  // The enable is sampled one time unit before each rising clk edge, where
  // the gate's latch closes on it, and the macro clock one unit after. Every
  // rising macro clock edge is also counted on its own, so that a glitch
  // between the edges shows as an edge that no cycle accounts for.
  int edges_seen  [SRAMS];
  int edges_due   [SRAMS];
  int idle_cycles [SRAMS];

  logic [SRAMS-1:0]      enable_before;
  logic [SRAMS-1:0]      write_before;
  logic [SRAMS-1:0]      zero_before;
  logic [7:0]            addr_before [SRAMS];
  logic [NUM_SLICES-1:0] in_reset;
  int                    reset_cycles [NUM_SLICES];
  logic [NUM_SLICES-1:0] ready_before;
  logic [255:0]          cleared [SRAMS] = '{default: '0};

  for (genvar index = 0; index < SRAMS; index++) begin : g_edges
    always @(posedge sram_clock[index]) begin
      if (judging) begin
        edges_seen[index]++;
      end
    end
  end

  always @(negedge clk) begin
    #4;
    enable_before = sram_enable;
    write_before  = sram_write;
    zero_before   = sram_zero;
    addr_before   = sram_addr;
    in_reset  = ~slice_rst_n;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      reset_cycles[slice] = in_reset[slice] ? reset_cycles[slice] + 1 : 0;
    end
    ready_before  = slice_ready;
    @(posedge clk);
    #1;
    cycle++;
    if (judging) begin
      judge_cycle();
    end
  end

  task automatic judge_cycle();
    cycles[phase]++;
    for (int index = 0; index < SRAMS; index++) begin
      int   slice;
      logic gated;
      slice = index / SRAMS_PER_SLICE;
      gated = sram_clock[index];

      if ($isunknown({enable_before[index], gated})) begin
        fail($sformatf("%s enable %b, macro clock %b", sram_name(index), enable_before[index], gated));
        continue;
      end
      if (enable_before[index]) begin
        enabled[phase]++;
        edges_due[index]++;
      end else begin
        idle[phase]++;
        idle_cycles[index]++;
      end
      if (gated) begin
        gated_edges[phase]++;
      end
      if (gated && !enable_before[index]) begin
        stray_edges[phase]++;
        fail($sformatf("%s clocked with its chip enable low", sram_name(index)));
      end
      if (!gated && enable_before[index]) begin
        missed_edges[phase]++;
        fail($sformatf("%s not clocked with its chip enable high", sram_name(index)));
      end

      // Once the slice's reset has reached its SRAM controls, two cycles
      // after its own rst_n falls, the state and counter SRAMs write zero at
      // address 0 every cycle and the others rest
      if (reset_cycles[slice] > RESET_LATENCY) begin
        if (cleared_by_reset(index)) begin
          if (!(enable_before[index] && write_before[index] && zero_before[index] && addr_before[index] == 8'd0)) begin
            fail($sformatf("%s in core reset: enable %b write %b address %0d zero data %b", sram_name(index),
                           enable_before[index], write_before[index], addr_before[index], zero_before[index]));
          end
        end else if (enable_before[index]) begin
          fail($sformatf("%s accessed in core reset", sram_name(index)));
        end
      end

      // Initialization writes zero at every address of the two, and the
      // others rest until the slice is ready
      if (!in_reset[slice] && !ready_before[slice]) begin
        if (cleared_by_reset(index)) begin
          if (enable_before[index] && write_before[index] && zero_before[index]) begin
            cleared[index][addr_before[index]] = 1'b1;
          end
        end else if (enable_before[index]) begin
          fail($sformatf("%s accessed during initialization", sram_name(index)));
        end
      end
    end
  endtask

  // Each rise of a slice's cfg_init_done must follow a clear of all 256
  // words of both SRAMs
  int initializations;

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_ready
    always @(posedge slice_ready[slice]) begin
      if (judging) begin
        initializations++;
        for (int kind = 0; kind < SRAMS_PER_SLICE; kind++) begin
          int index;
          index = SRAMS_PER_SLICE * slice + kind;
          if (cleared_by_reset(index) && cleared[index] !== '1) begin
            fail($sformatf("%s ready with %0d of 256 words cleared", sram_name(index), $countones(cleared[index])));
          end
          cleared[index] = '0;
        end
      end
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================
  // Short messages complete and count on four counters, on which the posts
  // wait, and long ones reach every bitmap bank. Posts stay within the
  // store's credit.
  logic traffic_on = 1'b0;
  logic arr_taken;
  logic post_taken;
  int   outstanding [NUM_SLICES];

  always @(posedge clk) begin
    arr_taken  <= arr_valid && arr_ready;
    post_taken <= post_valid && post_ready;
    if (post_valid && post_ready) begin
      outstanding[post_data[9:8]]++;
    end
    if (rel_valid && rel_ready && outstanding[rel_data[9:8]] > 0) begin
      outstanding[rel_data[9:8]]--;
    end
  end

  // A message's count, counter and tag follow from its ID, so that its
  // arrivals agree while it is open. Even IDs have 256 packets.
  function automatic logic [ARR_W-1:0] arrival();
    logic [ARR_W-1:0] data;
    logic [9:0]       msg;
    logic [8:0]       count;
    data  = '0;
    msg   = 10'($urandom_range(1023));
    count = msg[0] ? 9'(1 + msg % 3) : 9'd256;
    data[ARR_MSG_LSB   +: 10] = msg;
    data[ARR_GEN_LSB   +: 8]  = 8'($urandom_range(3));
    data[ARR_PKT_LSB   +: 8]  = 8'($urandom_range(count - 1));
    data[ARR_COUNT_LSB +: 9]  = count;
    data[ARR_CTR_LSB   +: 8]  = 8'(msg % 4);
    data[ARR_TAG_LSB   +: 16] = 16'(msg);
    return data;
  endfunction

  function automatic logic [POST_W-1:0] post();
    logic [POST_W-1:0] data;
    data = {8{$urandom}};
    data[DESC_CTR_LSB +: 10] = {2'($urandom_range(3)), 8'($urandom_range(3))};
    data[DESC_THR_LSB +: 20] = 20'($urandom_range(1, 4));
    return data;
  endfunction

  always @(negedge clk) begin
    if (!traffic_on) begin
      arr_valid  = 1'b0;
      post_valid = 1'b0;
    end else begin
      if (!arr_valid || arr_taken) begin
        arr_valid = ($urandom_range(99) < 60);
        arr_data  = arrival();
      end
      if (!post_valid || post_taken) begin
        post_data  = post();
        post_valid = ($urandom_range(99) < 20) && outstanding[post_data[9:8]] < 48;
      end
    end
    cpl_ready = ($urandom_range(99) < 80);
    rel_ready = ($urandom_range(99) < 80);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic core_reset(int length);
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    traffic_on = 1'b0;
    phase      = CORE_RESET;
    rst_n      = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    phase = INITIALIZATION;
    for (int wait_cycles = 0; wait_cycles < 400 && slice_ready !== '1; wait_cycles++) begin
      @(negedge clk);
    end
    if (slice_ready !== '1) begin
      fail($sformatf("slices ready %b 400 cycles after the core reset", slice_ready));
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic run_functional(int length);
    phase      = FUNCTIONAL;
    traffic_on = 1'b1;
    repeat (length) @(negedge clk);
  endtask

  // Shift with the inputs busy, and a capture cycle after each load. The
  // RTL has no chains, so shift is scan_en and test_mode high with the
  // registers running. The open register gates then break the engine's own
  // invariants, so its assertions are off until the core reset after the
  // scan.
  task automatic run_scan(int loads, int shift_length);
    $assertoff(0, dut);
    traffic_on = 1'b1;
    test_mode  = 1'b1;
    for (int load = 0; load < loads; load++) begin
      phase   = SHIFT;
      scan_en = 1'b1;
      repeat (shift_length) begin
        scan_in = TOP_SCAN_CHAINS'({$urandom, $urandom});
        @(negedge clk);
      end
      phase   = CAPTURE;
      scan_en = 1'b0;
      @(negedge clk);
    end
    traffic_on = 1'b0;
  endtask

  // The reset is low from the start, and the gates are judged once it has
  // reached the slices
  initial begin
    repeat (10) @(negedge clk);
    hresetn = 1'b1;
    judging = 1'b1;
    core_reset(12);
    run_functional(600);
    run_scan(8, 40);
    core_reset(12);
    $asserton(0, dut);
    run_functional(300);
    finish_run();
  end

  task automatic finish_run();
    for (int value = 0; value < PHASES; value++) begin
    $display("UNIT phase %s: cycles %0d, SRAM cycles enabled %0d idle %0d, macro edges %0d, stray %0d, missed %0d",
               phase_name(phase_t'(value)), cycles[value], enabled[value], idle[value], gated_edges[value],
               stray_edges[value], missed_edges[value]);
      if (enabled[value] == 0 || idle[value] == 0) begin
        fail($sformatf("%s: no enabled or no idle SRAM cycle, so the gate was not seen both ways",
                       phase_name(phase_t'(value))));
      end
    end
    for (int index = 0; index < SRAMS; index++) begin
      if (edges_seen[index] != edges_due[index]) begin
        fail($sformatf("%s: %0d macro clock edges for %0d enabled cycles", sram_name(index),
                       edges_seen[index], edges_due[index]));
      end
      if (edges_due[index] == 0 || idle_cycles[index] == 0) begin
        fail($sformatf("%s: %0d enabled and %0d idle cycles, so its gate was not seen both ways",
                       sram_name(index), edges_due[index], idle_cycles[index]));
      end
    end
    if (initializations != 2 * NUM_SLICES) begin
      fail($sformatf("%0d slice initializations seen, %0d expected", initializations, 2 * NUM_SLICES));
    end
    if (errors == 0) begin
      $display("UNIT PASS sram_gates");
    end else begin
      $display("UNIT FAIL sram_gates with %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    #(200us);
    fail("watchdog");
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
