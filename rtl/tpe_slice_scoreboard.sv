// ============================================================================
// tpe_slice_scoreboard.sv : message state, bitmap banks and update loop
// ============================================================================
module tpe_slice_scoreboard
  import tpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [9:0]   ev_msg,
  input  logic [7:0]   ev_gen,
  input  logic [7:0]   ev_pkt,
  input  logic [8:0]   ev_count,
  input  logic [7:0]   ev_ctr,
  input  logic [15:0]  ev_tag,
  input  logic         ev_bad,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,
  output logic         cpl_increment,
  output logic [7:0]   cpl_ctr,
  output logic         stat_duplicate,
  output logic         stat_stale,
  output logic         stat_error,
  output logic         stat_abort,
  output logic         init_done
);

  localparam int SELECT_W = $clog2(NUM_BANKS);
  localparam int BIT_W    = 8 - SELECT_W;
  localparam int WORD_W   = BANK_BITS;
  localparam int STATE_W  = MS_VALID_LSB + NUM_BANKS;

  // ==========================================================================
  // Message-state initialization
  // ==========================================================================
  logic [7:0] init_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_addr <= 8'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_addr <= init_addr + 8'd1;
      init_done <= (init_addr == 8'd255);
    end
  end

  // ==========================================================================
  // Declarations shared by the stages
  // ==========================================================================
  // Stage R
  logic                r_valid;
  logic [9:0]          r_msg;
  logic [7:0]          r_gen;
  logic [SELECT_W-1:0] r_bank;
  logic [BIT_W-1:0]    r_bit;
  logic [8:0]          r_count;
  logic [7:0]          r_ctr;
  logic [15:0]         r_tag;
  logic                r_bad;
  logic                r_state_from_u;
  logic                r_state_held;
  logic [STATE_W-1:0]  r_state_capture;
  logic                r_word_from_u;
  logic                r_word_held;
  logic [WORD_W-1:0]   r_word_capture;
  logic                r_may_write;
  logic                advance;

  // Update results
  logic                write_back;
  logic [STATE_W-1:0]  state_next;
  logic [WORD_W-1:0]   word_next;

  // Stage U
  logic [9:0]          u_msg;
  logic [STATE_W-1:0]  u_state;
  logic [WORD_W-1:0]   u_word;
  logic [7:0]          u_old_gen;
  logic [8:0]          u_old_expected;
  logic [8:0]          u_old_received;
  logic [7:0]          u_old_ctr;
  logic [15:0]         u_old_tag;
  logic                u_show_abort;
  logic                u_then_complete;
  logic                u_hold;

  // Pending writes
  logic                pw_state_full;
  logic [7:0]          pw_state_addr;
  logic [STATE_W-1:0]  pw_state_data;
  logic                pw_word_full [NUM_BANKS];
  logic [7:0]          pw_word_addr [NUM_BANKS];
  logic [WORD_W-1:0]   pw_word_data [NUM_BANKS];

  // SRAM ports, with the top bits of the message-state word always zero
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]         state_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [WORD_W-1:0]   word_rdata [NUM_BANKS];
  logic                state_read;
  logic                state_drain;

  // ==========================================================================
  // Stage I: newest copy and read decisions
  // ==========================================================================
  // An event is taken at each edge where ev_valid and ev_ready are both high,
  // and the SRAMs sample its reads at that same edge. ev_ready is
  // combinational from the ev fields and the pipeline state.
  logic [7:0]          i_slot;
  logic [SELECT_W-1:0] i_bank;
  logic                i_fire;
  logic                i_state_from_u;
  logic                i_state_from_pw;
  logic                i_word_from_u;
  logic                i_word_from_pw;
  logic                i_state_skip;
  logic                i_word_skip;
  logic                state_conflict;
  logic                word_conflict;

  assign i_slot = ev_msg[7:0];
  assign i_bank = ev_pkt[7 -: SELECT_W];

  // R always advances when I fires, so its result is in U for the next update
  assign i_state_from_u  = r_valid && (r_msg[7:0] == i_slot);
  assign i_word_from_u   = i_state_from_u && (r_bank == i_bank);
  assign i_state_from_pw = pw_state_full && (pw_state_addr == i_slot);
  assign i_word_from_pw  = pw_word_full[i_bank] && (pw_word_addr[i_bank] == i_slot);
  assign i_state_skip    = i_state_from_u || i_state_from_pw;
  assign i_word_skip     = i_word_from_u || i_word_from_pw;

  // Hold I when R will write into a pending-write register that must drain
  assign r_may_write    = r_valid && !r_bad;
  assign state_conflict = !i_state_skip && pw_state_full && r_may_write;
  assign word_conflict  = !i_word_skip && pw_word_full[i_bank] && r_may_write && (r_bank == i_bank);

  assign ev_ready = init_done && (!r_valid || !u_hold) && !state_conflict && !word_conflict;
  assign i_fire   = ev_valid && ev_ready;

  // ==========================================================================
  // Message-state SRAM
  // ==========================================================================
  logic        state_enable;
  logic        state_write;
  logic [7:0]  state_addr;
  logic [63:0] state_wdata;

  assign state_read  = i_fire && !i_state_skip;
  assign state_drain = pw_state_full && !state_read;

  assign state_enable = !init_done || state_read || state_drain;
  assign state_write  = !init_done || state_drain;
  assign state_addr   = !init_done ? init_addr : (state_drain ? pw_state_addr : i_slot);
  assign state_wdata  = init_done ? 64'(pw_state_data) : 64'd0;

  tpe_sram_256x64 u_state_ram (
    .clk    (clk),
    .enable (state_enable),
    .write  (state_write),
    .addr   (state_addr),
    .wdata  (state_wdata),
    .rdata  (state_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pw_state_full <= 1'b0;
    end else begin
      pw_state_full <= (advance && write_back) || (pw_state_full && !state_drain);
    end
  end

  // ==========================================================================
  // Bitmap banks
  // ==========================================================================
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic              word_read;
    logic              word_drain;
    logic              word_enable;
    logic [7:0]        word_addr;
    logic              pending_load;
    logic              pending_clk;
    logic [7:0]        pending_addr;
    logic [WORD_W-1:0] pending_data;
    logic              pending_full;
    logic [WORD_W-1:0] rdata;

    assign word_read   = i_fire && (i_bank == SELECT_W'(bank)) && !i_word_skip;
    assign word_drain  = pending_full && !word_read;
    assign word_enable = word_read || word_drain;
    assign word_addr   = word_drain ? pending_addr : i_slot;

    if (NUM_BANKS == 2) begin : g_wide
      tpe_sram_256x128 u_ram (
        .clk    (clk),
        .enable (word_enable),
        .write  (word_drain),
        .addr   (word_addr),
        .wdata  (pending_data),
        .rdata  (rdata)
      );
    end else begin : g_narrow
      tpe_sram_256x64 u_ram (
        .clk    (clk),
        .enable (word_enable),
        .write  (word_drain),
        .addr   (word_addr),
        .wdata  (pending_data),
        .rdata  (rdata)
      );
    end

    // Pending write
    assign pending_load = advance && r_may_write && (r_bank == SELECT_W'(bank));

    tpe_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (pending_load),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_addr <= r_msg[7:0];
      pending_data <= word_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_full <= 1'b0;
      end else begin
        pending_full <= (pending_load && write_back) || (pending_full && !word_drain);
      end
    end

    assign pw_word_full[bank] = pending_full;
    assign pw_word_addr[bank] = pending_addr;
    assign pw_word_data[bank] = pending_data;
    assign word_rdata[bank]   = rdata;
  end

  // ==========================================================================
  // Stage R registers
  // ==========================================================================
  logic r_load;
  logic r_clk;
  logic r_state_fill;
  logic r_word_fill;
  logic r_state_clk;
  logic r_word_clk;

  assign r_load = i_fire;

  tpe_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (r_load),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_msg   <= ev_msg;
    r_gen   <= ev_gen;
    r_bank  <= i_bank;
    r_bit   <= ev_pkt[BIT_W-1:0];
    r_count <= ev_count;
    r_ctr   <= ev_ctr;
    r_tag   <= ev_tag;
    r_bad   <= ev_bad;
  end

  // A stalled arrival keeps its SRAM data, which is valid for one cycle only
  assign r_state_fill = (i_fire && i_state_from_pw && !i_state_from_u) || (r_valid && !advance && !r_state_from_u && !r_state_held);
  assign r_word_fill  = (i_fire && i_word_from_pw && !i_word_from_u) || (r_valid && !advance && !r_word_from_u && !r_word_held);

  tpe_clock_gate u_r_state_gate (
    .clk         (clk),
    .enable      (r_state_fill),
    .test_enable (scan_en),
    .gated_clk   (r_state_clk)
  );

  tpe_clock_gate u_r_word_gate (
    .clk         (clk),
    .enable      (r_word_fill),
    .test_enable (scan_en),
    .gated_clk   (r_word_clk)
  );

  always_ff @(posedge r_state_clk) begin
    r_state_capture <= i_fire ? pw_state_data : state_rdata[STATE_W-1:0];
  end

  always_ff @(posedge r_word_clk) begin
    r_word_capture <= i_fire ? pw_word_data[i_bank] : word_rdata[r_bank];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid        <= 1'b0;
      r_state_from_u <= 1'b0;
      r_state_held   <= 1'b0;
      r_word_from_u  <= 1'b0;
      r_word_held    <= 1'b0;
    end else if (i_fire) begin
      r_valid        <= 1'b1;
      r_state_from_u <= i_state_from_u;
      r_state_held   <= i_state_from_pw && !i_state_from_u;
      r_word_from_u  <= i_word_from_u;
      r_word_held    <= i_word_from_pw && !i_word_from_u;
    end else if (advance) begin
      r_valid        <= 1'b0;
    end else if (r_valid) begin
      r_state_held   <= !r_state_from_u;
      r_word_held    <= !r_word_from_u;
    end
  end

  // ==========================================================================
  // Update
  // ==========================================================================
  logic [STATE_W-1:0] state_word;
  logic [WORD_W-1:0]  word_source;
  logic [WORD_W-1:0]  word;
  logic [WORD_W-1:0]  bit_mask;
  logic [NUM_BANKS-1:0] bank_mask;

  // Newest copy from U, the capture register or the SRAM
  assign state_word  = r_state_from_u ? u_state : (r_state_held ? r_state_capture : state_rdata[STATE_W-1:0]);
  assign word_source = r_word_from_u ? u_word : (r_word_held ? r_word_capture : word_rdata[r_bank]);

  assign bank_mask = NUM_BANKS'(1) << r_bank;
  assign bit_mask  = WORD_W'(1) << r_bit;

  // Stored fields
  logic [1:0]           stored_state;
  logic [7:0]           stored_gen;
  logic [8:0]           stored_expected;
  logic [8:0]           stored_received;
  logic [7:0]           stored_ctr;
  logic [15:0]          stored_tag;
  logic [NUM_BANKS-1:0] stored_valid;

  assign stored_state    = state_word[MS_STATE_LSB +: 2];
  assign stored_gen      = state_word[MS_GEN_LSB +: 8];
  assign stored_expected = state_word[MS_EXP_LSB +: 9];
  assign stored_received = state_word[MS_RECV_LSB +: 9];
  assign stored_ctr      = state_word[MS_CTR_LSB +: 8];
  assign stored_tag      = state_word[MS_TAG_LSB +: 16];
  assign stored_valid    = state_word[MS_VALID_LSB +: NUM_BANKS];

  // A bank word whose valid bit is clear reads as zero
  assign word = (stored_valid & bank_mask) != '0 ? word_source : '0;

  // Classification
  logic [7:0] gen_delta;
  logic       is_open;
  logic       is_done;
  logic       is_idle;
  logic       gen_equal;
  logic       gen_newer;
  logic       fields_differ;
  logic       bit_set;
  logic       last_packet;
  logic       single_packet;

  assign is_open   = (stored_state == MS_OPEN);
  assign is_done   = (stored_state == MS_DONE);
  assign is_idle   = !is_open && !is_done;
  assign gen_delta = r_gen - stored_gen;
  assign gen_equal = (gen_delta == 8'd0);
  assign gen_newer = !gen_equal && !gen_delta[7];

  assign fields_differ = (r_count != stored_expected) || (r_ctr != stored_ctr) || (r_tag != stored_tag);
  assign bit_set       = (word & bit_mask) != '0;
  assign last_packet   = (stored_received == r_count - 9'd1);
  assign single_packet = (r_count == 9'd1);

  // Outcome
  logic field_error;
  logic opens;
  logic aborts;
  logic adds;
  logic duplicate;
  logic stale;
  logic completes;

  assign field_error = r_bad || ((is_open || is_done) && gen_equal && fields_differ);
  assign opens       = !field_error && (is_idle || gen_newer);
  assign aborts      = !field_error && is_open && gen_newer;
  assign adds        = !field_error && is_open && gen_equal && !bit_set;
  assign duplicate   = !field_error && ((is_open && gen_equal && bit_set) || (is_done && gen_equal));
  assign stale       = !field_error && !is_idle && !gen_newer && !gen_equal;
  assign completes   = (opens && single_packet) || (adds && last_packet);
  assign write_back  = opens || adds;

  // New words
  logic [STATE_W-1:0] opened_state;
  logic [STATE_W-1:0] added_state;

  always_comb begin
    opened_state = '0;
    opened_state[MS_STATE_LSB +: 2]         = single_packet ? MS_DONE : MS_OPEN;
    opened_state[MS_GEN_LSB +: 8]           = r_gen;
    opened_state[MS_EXP_LSB +: 9]           = r_count;
    opened_state[MS_RECV_LSB +: 9]          = 9'd1;
    opened_state[MS_CTR_LSB +: 8]           = r_ctr;
    opened_state[MS_TAG_LSB +: 16]          = r_tag;
    opened_state[MS_VALID_LSB +: NUM_BANKS] = bank_mask;
  end

  always_comb begin
    added_state = state_word;
    added_state[MS_STATE_LSB +: 2]         = last_packet ? MS_DONE : MS_OPEN;
    added_state[MS_RECV_LSB +: 9]          = stored_received + 9'd1;
    added_state[MS_VALID_LSB +: NUM_BANKS] = stored_valid | bank_mask;
  end

  assign state_next = opens ? opened_state : (adds ? added_state : state_word);
  assign word_next  = (opens ? '0 : word) | (write_back ? bit_mask : '0);

  // ==========================================================================
  // Stage U registers
  // ==========================================================================
  logic u_clk;

  assign u_hold  = cpl_valid && (!cpl_ready || u_then_complete);
  assign advance = r_valid && !u_hold;

  tpe_clock_gate u_u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (u_clk)
  );

  always_ff @(posedge u_clk) begin
    u_msg          <= r_msg;
    u_state        <= state_next;
    u_word         <= word_next;
    u_old_gen      <= stored_gen;
    u_old_expected <= stored_expected;
    u_old_received <= stored_received;
    u_old_ctr      <= stored_ctr;
    u_old_tag      <= stored_tag;
  end

  // State pending write
  logic pw_state_clk;

  tpe_clock_gate u_pw_state_gate (
    .clk         (clk),
    .enable      (advance && r_may_write),
    .test_enable (scan_en),
    .gated_clk   (pw_state_clk)
  );

  always_ff @(posedge pw_state_clk) begin
    pw_state_addr <= r_msg[7:0];
    pw_state_data <= state_next;
  end

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid       <= 1'b0;
      u_show_abort    <= 1'b0;
      u_then_complete <= 1'b0;
      stat_duplicate  <= 1'b0;
      stat_stale      <= 1'b0;
      stat_error      <= 1'b0;
      stat_abort      <= 1'b0;
    end else begin
      if (advance) begin
        cpl_valid       <= aborts || completes;
        u_show_abort    <= aborts;
        u_then_complete <= aborts && completes;
      end else if (cpl_valid && cpl_ready) begin
        cpl_valid       <= u_then_complete;
        u_show_abort    <= 1'b0;
        u_then_complete <= 1'b0;
      end
      stat_duplicate <= advance && duplicate;
      stat_stale     <= advance && stale;
      stat_error     <= advance && field_error;
      stat_abort     <= advance && aborts;
    end
  end

  // ==========================================================================
  // Completion event
  // ==========================================================================
  logic [7:0]  event_gen;
  logic [8:0]  event_expected;
  logic [8:0]  event_received;
  logic [15:0] event_tag;

  assign event_gen      = u_show_abort ? u_old_gen      : u_state[MS_GEN_LSB +: 8];
  assign event_expected = u_show_abort ? u_old_expected : u_state[MS_EXP_LSB +: 9];
  assign event_received = u_show_abort ? u_old_received : u_state[MS_RECV_LSB +: 9];
  assign event_tag      = u_show_abort ? u_old_tag      : u_state[MS_TAG_LSB +: 16];
  assign cpl_ctr        = u_show_abort ? u_old_ctr      : u_state[MS_CTR_LSB +: 8];
  assign cpl_increment  = !u_show_abort;

  always_comb begin
    cpl_data = '0;
    cpl_data[CPL_MSG_LSB +: 10]   = u_msg;
    cpl_data[CPL_GEN_LSB +: 8]    = event_gen;
    cpl_data[CPL_CTR_LSB +: 10]   = {u_msg[9:8], cpl_ctr};
    cpl_data[CPL_TAG_LSB +: 16]   = event_tag;
    cpl_data[CPL_COUNT_LSB +: 9]  = event_expected;
    cpl_data[CPL_ABORT_BIT]       = u_show_abort;
    cpl_data[CPL_RECV_LSB +: 9]   = event_received;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // A pending write is never overwritten before it drains
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) advance && r_may_write |-> !pw_state_full || state_drain);

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) g_bank[bank].pending_load |-> !g_bank[bank].pending_full || g_bank[bank].word_drain);
  end

endmodule
