// ============================================================================
// tpe_slice.sv : behavioural slice stand-in for the top's unit tests
// ============================================================================
// Every accepted arrival leaves as a completion event of its message, which
// is aborted when the two low bits of its generation are set, every post
// leaves unchanged as a release, and configuration requests reach a small
// register file. Readies, response delays and initialization time are drawn
// at random so that the spine and the bridge see stalls.
module tpe_slice
  import tpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  arr_valid,
  output logic                  arr_ready,
  input  logic [ARR_W-1:0]      arr_data,
  input  logic                  post_valid,
  output logic                  post_ready,
  input  logic [POST_W-1:0]     post_data,
  output logic                  cpl_valid,
  input  logic                  cpl_ready,
  output logic [CPL_W-1:0]      cpl_data,
  output logic                  rel_valid,
  input  logic                  rel_ready,
  output logic [REL_W-1:0]      rel_data,
  input  logic                  cfg_req_valid,
  input  logic                  cfg_req_write,
  input  logic [CFG_ADDR_W-1:0] cfg_req_addr,
  input  logic [31:0]           cfg_req_wdata,
  output logic                  cfg_rsp_valid,
  output logic [31:0]           cfg_rsp_rdata,
  output logic                  cfg_init_done,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [4:0]            scan_in,
  output logic [4:0]            scan_out
);

  int unsigned stall_percent;
  int unsigned init_cycles;
  int unsigned cfg_delay_min;
  int unsigned cfg_delay_max;

  initial begin
    stall_percent = 30;
    init_cycles   = 40;
    cfg_delay_min = 0;
    cfg_delay_max = 12;
    void'($value$plusargs("slice_stall=%d", stall_percent));
    void'($value$plusargs("slice_init=%d", init_cycles));
    void'($value$plusargs("slice_cfg_delay=%d", cfg_delay_max));
  end

  assign scan_out = scan_in ^ {5{scan_en & test_mode}};

  // Initialization, of a drawn length up to init_cycles
  int unsigned init_count;
  int unsigned init_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count    <= 0;
      init_length   <= $urandom_range(init_cycles, init_cycles / 2);
      cfg_init_done <= 1'b0;
    end else if (init_count < init_length) begin
      init_count <= init_count + 1;
    end else begin
      cfg_init_done <= 1'b1;
    end
  end

  // Arrivals to completions
  logic [CPL_W-1:0] cpl_queue[$];
  logic [REL_W-1:0] rel_queue[$];
  logic [CPL_W-1:0] event_word;

  always_comb begin
    event_word = '0;
    event_word[CPL_MSG_LSB +: 10]  = arr_data[ARR_MSG_LSB +: 10];
    event_word[CPL_GEN_LSB +: 8]   = arr_data[ARR_GEN_LSB +: 8];
    event_word[CPL_CTR_LSB +: 10]  = {arr_data[ARR_MSG_LSB + 8 +: 2], arr_data[ARR_CTR_LSB +: 8]};
    event_word[CPL_TAG_LSB +: 16]  = arr_data[ARR_TAG_LSB +: 16];
    event_word[CPL_COUNT_LSB +: 9] = arr_data[ARR_COUNT_LSB +: 9];
    event_word[CPL_RECV_LSB +: 9]  = arr_data[ARR_COUNT_LSB +: 9];
    event_word[CPL_ABORT_BIT]      = &arr_data[ARR_GEN_LSB +: 2];
  end

  // Own slice number from the instance name, u_slice0 to u_slice3. The
  // bench adds up the violations of every stand-in.
  int    own_slice;
  string path;
  int    violations = 0;

  function automatic void violation(input string text);
    violations++;
    $error("slice stub %0d: %s", own_slice, text);
  endfunction

  initial begin
    path      = $sformatf("%m");
    own_slice = int'(path.getc(path.len() - 1)) - int'("0");
  end

  always_ff @(posedge clk) begin
    if (rst_n && arr_valid && arr_ready) begin
      if (int'(arr_data[ARR_MSG_LSB + 8 +: 2]) != own_slice) begin
        violation("arrival for another slice");
      end
    end
    if (rst_n && post_valid && post_ready) begin
      if (int'(post_data[DESC_CTR_LSB + 8 +: 2]) != own_slice) begin
        violation("post for another slice");
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arr_ready  <= 1'b0;
      post_ready <= 1'b0;
      cpl_valid  <= 1'b0;
      rel_valid  <= 1'b0;
      cpl_queue.delete();
      rel_queue.delete();
    end else begin
      if (arr_valid && arr_ready) begin
        cpl_queue.push_back(event_word);
      end
      if (post_valid && post_ready) begin
        rel_queue.push_back(post_data);
      end
      if (cpl_valid && cpl_ready) begin
        cpl_valid <= 1'b0;
      end
      if (rel_valid && rel_ready) begin
        rel_valid <= 1'b0;
      end
      if ((!cpl_valid || cpl_ready) && cpl_queue.size() > 0 && ($urandom_range(99) >= stall_percent)) begin
        cpl_valid <= 1'b1;
        cpl_data  <= cpl_queue.pop_front();
      end
      if ((!rel_valid || rel_ready) && rel_queue.size() > 0 && ($urandom_range(99) >= stall_percent)) begin
        rel_valid <= 1'b1;
        rel_data  <= rel_queue.pop_front();
      end
      arr_ready  <= cfg_init_done && cpl_queue.size() < 6 && ($urandom_range(99) >= stall_percent);
      post_ready <= cfg_init_done && rel_queue.size() < 6 && ($urandom_range(99) >= stall_percent);
    end
  end

  // Configuration registers
  // Status register 0 returns the number of requests served before it, so a
  // bench can see any request performed twice or not at all.
  logic [31:0] counter_word[256];
  logic [31:0] served;
  int          cfg_wait;
  logic        cfg_busy;
  logic [31:0] cfg_answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_busy      <= 1'b0;
      cfg_rsp_valid <= 1'b0;
      cfg_wait      <= 0;
      served        <= '0;
      for (int c = 0; c < 256; c++) begin
        counter_word[c] <= 32'(c);
      end
    end else begin
      cfg_rsp_valid <= 1'b0;
      if (cfg_req_valid) begin
        if (cfg_busy) begin
          violation("request while one is outstanding");
        end
        if (!cfg_init_done) begin
          violation("request before initialization");
        end
        cfg_busy <= 1'b1;
        cfg_wait <= $urandom_range(cfg_delay_max, cfg_delay_min);
        served   <= served + 1;
        if (cfg_req_write) begin
          if (cfg_req_addr[9] || cfg_req_addr[0]) begin
            violation("write to a read-only register");
          end
          counter_word[cfg_req_addr[8:1]] <= {11'd0, cfg_req_wdata[20:0]};
          cfg_answer <= '0;
        end else if (cfg_req_addr[9] && cfg_req_addr[1:0] == 2'd0) begin
          cfg_answer <= served;
        end else if (cfg_req_addr[9]) begin
          cfg_answer <= {16'hC0DE, 14'd0, cfg_req_addr[1:0]};
        end else if (cfg_req_addr[0]) begin
          cfg_answer <= {1'b1, 11'd0, 12'd0, cfg_req_addr[8:1]};
        end else begin
          cfg_answer <= counter_word[cfg_req_addr[8:1]];
        end
      end else if (cfg_busy) begin
        if (cfg_wait == 0) begin
          cfg_busy      <= 1'b0;
          cfg_rsp_valid <= 1'b1;
          cfg_rsp_rdata <= cfg_answer;
        end else begin
          cfg_wait <= cfg_wait - 1;
        end
      end
    end
  end

endmodule
