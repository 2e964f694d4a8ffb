// ============================================================================
// tpe_slice_counter.sv : counter table and its read-modify-write slot
// ============================================================================
module tpe_slice_counter
  import tpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        init_done,

  // Increments of completed messages
  input  logic        inc_valid,
  input  logic [7:0]  inc_ctr,
  output logic        inc_space,

  // Post waiting in the store, held until it resolves
  input  logic        post_valid,
  input  logic [7:0]  post_ctr,
  input  logic [5:0]  post_entry,
  input  logic [19:0] post_threshold,
  output logic        post_taken,
  output logic        post_resolve,
  output logic        post_first,
  output logic        post_at_head,
  output logic        post_at_tail,
  output logic [5:0]  post_head,
  output logic [19:0] post_head_threshold,
  output logic [5:0]  post_tail,
  output logic        post_retry,

  // Walk lock and the compare after a link
  input  logic        walk_active,
  input  logic [7:0]  walk_ctr,
  input  logic        recheck_valid,
  input  logic [7:0]  recheck_ctr,
  output logic        recheck_taken,

  // List lookups in the store
  output logic [5:0]  lookup_head,
  output logic [5:0]  lookup_tail,
  input  logic [5:0]  head_next,
  input  logic [19:0] head_next_threshold,
  input  logic [19:0] tail_threshold,

  // Releases into the release queue
  output logic        release_valid,
  output logic [5:0]  release_entry,

  // Configuration access, held until done
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_ctr,
  input  logic [20:0] cfg_wdata,
  output logic        cfg_taken,
  output logic        cfg_done,
  output logic [63:0] cfg_word
);

  localparam logic [19:0] COUNT_MAX = 20'hFFFFF;

  // Slot operations
  localparam logic [2:0] OP_INC     = 3'd0;
  localparam logic [2:0] OP_WRITE   = 3'd1;
  localparam logic [2:0] OP_RELEASE = 3'd2;
  localparam logic [2:0] OP_POST    = 3'd3;
  localparam logic [2:0] OP_READ    = 3'd4;

  localparam int INC_DEPTH  = 4;

  // ==========================================================================
  // Initialization
  // ==========================================================================
  logic [7:0] init_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_addr <= 8'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'hFF) begin
        init_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Increment queue
  // ==========================================================================
  logic [7:0] inc_queue [INC_DEPTH];
  logic [1:0] inc_read_ptr;
  logic [1:0] inc_write_ptr;
  logic [2:0] inc_fill;
  logic       inc_pop;
  logic       inc_pending;
  logic [7:0] inc_head;

  assign inc_pending = (inc_fill != 3'd0);
  assign inc_head    = inc_queue[inc_read_ptr];
  assign inc_space   = (inc_fill != 3'(INC_DEPTH));

  always_ff @(posedge clk) begin
    if (inc_valid) begin
      inc_queue[inc_write_ptr] <= inc_ctr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_read_ptr  <= 2'd0;
      inc_write_ptr <= 2'd0;
      inc_fill      <= 3'd0;
    end else begin
      if (inc_pop) begin
        inc_read_ptr <= inc_read_ptr + 2'd1;
      end
      if (inc_valid) begin
        inc_write_ptr <= inc_write_ptr + 2'd1;
      end
      inc_fill <= inc_fill + 3'(inc_valid) - 3'(inc_pop);
    end
  end

  // ==========================================================================
  // Slot registers
  // ==========================================================================
  // K1 holds the operation whose word the counter table reads in this cycle
  logic        k1_valid;
  logic        k1_update;
  logic [2:0]  k1_op;
  logic [7:0]  k1_ctr;
  logic        k1_from_result;
  logic        k1_from_pending;
  logic        k1_repeat;
  logic        k1_release;

  // The result register holds the newest word, the pending register the one
  // before it, always of another counter; each is dirty until written back
  logic        result_present;
  logic        result_dirty;
  logic        result_fresh;
  logic [7:0]  result_ctr;
  logic [63:0] result_word;
  logic        pending_present;
  logic        pending_dirty;
  logic [7:0]  pending_ctr;
  logic [63:0] pending_word;

  logic        update;
  logic        result_moves;
  logic        pending_lost;
  logic [63:0] new_word;
  logic [63:0] word;

  // K1's source flags already tell whether its counter is the one in the
  // result or the pending register
  assign update       = k1_valid && k1_update;
  assign result_moves = update && result_present && !k1_from_result;
  assign pending_lost = result_moves && pending_dirty && !k1_from_pending;

  // ==========================================================================
  // Newest copy after this edge
  // ==========================================================================
  logic       next_result_present;
  logic [7:0] next_result_ctr;
  logic       next_pending_present;
  logic [7:0] next_pending_ctr;

  assign next_result_present  = update || result_present;
  assign next_result_ctr      = update ? k1_ctr : result_ctr;
  assign next_pending_present = result_moves || pending_present;
  assign next_pending_ctr     = result_moves ? result_ctr : pending_ctr;

  // ==========================================================================
  // Requests
  // ==========================================================================
  logic       continue_valid;
  logic       post_behind_release;
  logic       post_held;
  logic       post_ahead;
  logic       post_turn;
  logic       release_yields;
  logic       held_valid;
  logic [7:0] held_ctr;
  logic [4:0] request;
  logic [7:0] request_ctr [5];
  logic [2:0] request_op [5];
  logic [4:0] request_hit_result;
  logic [4:0] request_hit_pending;
  logic [4:0] eligible;
  logic [4:0] grant;
  logic       read_allowed;

  // A fresh result whose counter still meets its threshold releases again,
  // unless K1 already holds a change of the same counter
  assign continue_valid = result_fresh
                       && result_word[CW_ARMED_BIT]
                       && (result_word[CW_COUNT_LSB +: 20] >= result_word[CW_THR_LSB +: 20])
                       && !(walk_active && (walk_ctr == result_ctr))
                       && !(update && k1_from_result);

  // A post must not start a walk inside a release burst of its own counter,
  // because the walk would hold the rest of the burst. It waits while K1
  // holds a repeated release of its counter, and it goes ahead of the next
  // one once the head's threshold is above its own, so that it joins at the
  // head in threshold order. Every post waits while the compare after a
  // walk is due, since a second walk would overwrite its counter.
  assign post_behind_release = (k1_valid && k1_repeat && (k1_ctr == post_ctr)) || post_held || recheck_valid;

  assign post_ahead = continue_valid
                   && (post_ctr == result_ctr)
                   && (post_threshold < result_word[CW_THR_LSB +: 20]);

  // Sources in priority order
  assign request[0]     = continue_valid;
  assign request_ctr[0] = result_ctr;
  assign request_op[0]  = OP_RELEASE;

  assign request[1]     = held_valid;
  assign request_ctr[1] = held_ctr;
  assign request_op[1]  = OP_RELEASE;

  assign request[2]     = cfg_valid;
  assign request_ctr[2] = cfg_ctr;
  assign request_op[2]  = cfg_write ? OP_WRITE : OP_READ;

  assign request[3]     = post_valid && !post_behind_release;
  assign request_ctr[3] = post_ctr;
  assign request_op[3]  = OP_POST;

  assign request[4]     = inc_pending;
  assign request_ctr[4] = inc_head;
  assign request_op[4]  = OP_INC;

  // A read is refused when it would push a dirty pending word out unwritten
  assign read_allowed = init_done && !pending_lost;

  for (genvar source = 0; source < 5; source++) begin : g_source
    assign request_hit_result[source]  = next_result_present && (next_result_ctr == request_ctr[source]);
    assign request_hit_pending[source] = next_pending_present && (next_pending_ctr == request_ctr[source]);
    assign eligible[source] = request[source]
                           && (request_hit_result[source] || request_hit_pending[source] || read_allowed);
  end

  // Releases go first, but not in the cycle after a release while a
  // configuration access, a post or an increment can go. Bursts of two
  // counters would otherwise alternate in K1 and hold the slot for as long
  // as both last.
  assign release_yields = k1_valid && k1_release && (eligible[2] || eligible[3] || eligible[4]);

  // Posts and increments take turns below the other sources, except a post
  // that joins a burst at the head
  always_comb begin
    grant = 5'd0;
    if (init_done) begin
      if (request[3] && post_ahead) begin
        grant[3] = 1'b1;
      end else if (eligible[0] && !release_yields) begin
        grant[0] = 1'b1;
      end else if (eligible[1] && !release_yields) begin
        grant[1] = 1'b1;
      end else if (eligible[2]) begin
        grant[2] = 1'b1;
      end else if (eligible[3] && (post_turn || !eligible[4])) begin
        grant[3] = 1'b1;
      end else if (eligible[4]) begin
        grant[4] = 1'b1;
      end
    end
  end

  assign recheck_taken = grant[1] && recheck_valid;
  assign cfg_taken     = grant[2];
  assign post_taken    = grant[3];
  assign inc_pop       = grant[4];

  logic       issue;
  logic [7:0] issue_ctr;
  logic [2:0] issue_op;
  logic       issue_hit_result;
  logic       issue_hit_pending;
  logic       issue_read;

  always_comb begin
    issue_ctr         = 8'd0;
    issue_op          = OP_INC;
    issue_hit_result  = 1'b0;
    issue_hit_pending = 1'b0;
    for (int source = 0; source < 5; source++) begin
      if (grant[source]) begin
        issue_ctr         = request_ctr[source];
        issue_op          = request_op[source];
        issue_hit_result  = request_hit_result[source];
        issue_hit_pending = request_hit_pending[source];
      end
    end
  end

  assign issue      = |grant;
  assign issue_read = issue && !issue_hit_result && !issue_hit_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_turn <= 1'b0;
    end else if (grant[3]) begin
      post_turn <= 1'b0;
    end else if (grant[4]) begin
      post_turn <= 1'b1;
    end
  end

  // ==========================================================================
  // Waiting releases
  // ==========================================================================
  // A repeated release that yields the slot puts its counter on a waiting
  // list, linked through the counter's own word: the mark says that the
  // counter is on a list and the link names the counter below it. New
  // counters join the list of the next round, and the slot takes counters
  // from the list of this round, newest first, so every waiting counter is
  // taken within two rounds. The word of a taken counter gives the next one
  // a cycle later.
  logic        wait_join;
  logic        join_list;
  logic [63:0] joined_word;
  logic [1:0]  list_filled;
  logic [7:0]  list_top [2];
  logic        list_round;
  logic        list_reading;
  logic        list_ready;
  logic        list_take;
  logic        k1_take;

  assign wait_join = continue_valid && release_yields && !(request[3] && post_ahead)
                  && !result_word[CW_MARK_BIT];
  assign join_list = !list_round;

  always_comb begin
    joined_word                   = result_word;
    joined_word[CW_MARK_BIT]      = 1'b1;
    joined_word[CW_LINK_LSB +: 8] = list_top[join_list];
    joined_word[CW_END_BIT]       = !list_filled[join_list];
  end

  assign list_ready = list_filled[list_round] && !list_reading;
  assign list_take  = grant[1] && !recheck_valid;
  assign held_valid = recheck_valid || list_ready;
  assign held_ctr   = recheck_valid ? recheck_ctr : list_top[list_round];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_filled  <= 2'b00;
      list_round   <= 1'b0;
      list_reading <= 1'b0;
    end else begin
      if (wait_join) begin
        list_top[join_list]    <= result_ctr;
        list_filled[join_list] <= 1'b1;
      end
      if (list_take) begin
        list_reading <= 1'b1;
      end else if (k1_valid && k1_take) begin
        list_reading <= 1'b0;
        if (word[CW_END_BIT]) begin
          list_filled[list_round] <= 1'b0;
        end else begin
          list_top[list_round] <= word[CW_LINK_LSB +: 8];
        end
      end
      if (!list_filled[list_round] && !list_reading && list_filled[join_list]) begin
        list_round <= join_list;
      end
    end
  end

  // A post that would walk into a burst of a waiting counter is sent back
  // once and then waits until the counter is taken, so that it does not
  // take every other turn of the increments meanwhile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_held <= 1'b0;
    end else if (post_resolve && post_retry && !post_at_head && !post_at_tail && word[CW_MARK_BIT]) begin
      post_held <= 1'b1;
    end else if (k1_valid && k1_take && (k1_ctr == post_ctr)) begin
      post_held <= 1'b0;
    end
  end

  // ==========================================================================
  // Counter table port
  // ==========================================================================
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;
  logic        write_pending;
  logic        write_result;
  logic [7:0]  write_addr;

  // Reads first, then the older dirty word. The write word does not wait
  // for the read decision, since a read ignores it.
  assign write_pending = init_done && !issue_read && pending_dirty;
  assign write_result  = init_done && !issue_read && !pending_dirty && result_dirty;

  always_comb begin
    write_addr = result_ctr;
    sram_wdata = result_word;
    if (!init_done) begin
      write_addr = init_addr;
      sram_wdata = 64'd0;
    end else if (pending_dirty) begin
      write_addr = pending_ctr;
      sram_wdata = pending_word;
    end
  end

  assign sram_enable = !init_done || issue_read || pending_dirty || result_dirty;
  assign sram_write  = !issue_read;
  assign sram_addr   = issue_read ? issue_ctr : write_addr;

  tpe_sram_256x64 u_table (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // ==========================================================================
  // K1
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k1_valid <= 1'b0;
    end else begin
      k1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      k1_update       <= (issue_op != OP_READ);
      k1_op           <= issue_op;
      k1_ctr          <= issue_ctr;
      k1_from_result  <= issue_hit_result;
      k1_from_pending <= issue_hit_pending && !issue_hit_result;
      k1_repeat       <= grant[0] || (grant[1] && !recheck_valid);
      k1_release      <= grant[0] || grant[1];
      k1_take         <= list_take;
    end
  end

  // A post sent ahead of a repeated release finds its word where the
  // release would have, so it never needs a read of its own
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !(grant[3] && post_ahead) || request_hit_result[3] || request_hit_pending[3]);

  // ==========================================================================
  // K2
  // ==========================================================================
  logic [19:0] count;
  logic        overflow;
  logic [19:0] threshold;
  logic        armed;
  logic [5:0]  head;
  logic [5:0]  tail;
  logic        lock;
  logic [19:0] carry;
  logic [19:0] count_plus_one;
  logic [19:0] new_count;
  logic        new_overflow;
  logic        may_release;
  logic        release_now;
  logic        count_met;

  always_comb begin
    if (k1_from_result) begin
      word = result_word;
    end else if (k1_from_pending) begin
      word = pending_word;
    end else begin
      word = sram_rdata;
    end
  end

  assign count     = word[CW_COUNT_LSB +: 20];
  assign overflow  = word[CW_OVF_BIT];
  assign threshold = word[CW_THR_LSB +: 20];
  assign armed     = word[CW_ARMED_BIT];
  assign head      = word[CW_HEAD_LSB +: 6];
  assign tail      = word[CW_TAIL_LSB +: 6];

  assign lock = walk_active && (walk_ctr == k1_ctr);

  // Count plus one, with each carry as its own AND tree, so that the
  // increment's compare does not wait on a ripple chain
  assign carry[0] = 1'b1;

  for (genvar bit_index = 1; bit_index < 20; bit_index++) begin : g_carry
    assign carry[bit_index] = &count[bit_index-1:0];
  end

  assign count_plus_one = count ^ carry;

  // Count
  always_comb begin
    new_count    = count;
    new_overflow = overflow;
    if (k1_op == OP_INC) begin
      if (count == COUNT_MAX) begin
        new_overflow = 1'b1;
      end else begin
        new_count = count_plus_one;
      end
    end else if (k1_op == OP_WRITE) begin
      new_count    = cfg_wdata[19:0];
      new_overflow = cfg_wdata[20];
    end
  end

  // Release of the head; a post only links, and its result is compared in
  // the next cycle like any other. The increment's compare runs beside its
  // adder: count + 1 reaches the threshold when count already does or when
  // it is one below. A saturated count is above every threshold.
  always_comb begin
    if (k1_op == OP_WRITE) begin
      count_met = (cfg_wdata[19:0] >= threshold);
    end else if (k1_op == OP_INC) begin
      count_met = (count >= threshold) || (count_plus_one == threshold);
    end else begin
      count_met = (count >= threshold);
    end
  end

  assign may_release = (k1_op == OP_INC) || (k1_op == OP_WRITE) || (k1_op == OP_RELEASE);
  assign release_now = k1_valid && may_release && armed && !lock && count_met;

  assign release_valid = release_now;
  assign release_entry = head;

  // Place of a post in the list
  assign lookup_head  = head;
  assign lookup_tail  = tail;
  assign post_head           = head;
  assign post_head_threshold = threshold;
  assign post_tail           = tail;
  assign post_resolve = k1_valid && (k1_op == OP_POST);

  // A list's thresholds never fall from head to tail, so a post below the
  // head is never at the tail, and only the tail case waits for the lookup.
  // A post in none of the three walks.
  assign post_first   = !armed;
  assign post_at_head = armed && (post_threshold < threshold);
  assign post_at_tail = armed && !post_at_head && (post_threshold >= tail_threshold);

  // A post that would walk while the head is due goes back to wait, since
  // the first release of a burst leaves a cycle in which the post can take
  // the slot before the repeated release asks for it
  assign post_retry = armed && (count >= threshold);

  // New word
  always_comb begin
    new_word = word;
    new_word[CW_COUNT_LSB +: 20] = new_count;
    new_word[CW_OVF_BIT]         = new_overflow;
    if (k1_take) begin
      new_word[CW_MARK_BIT] = 1'b0;
    end
    if (release_now) begin
      if (head == tail) begin
        new_word[CW_ARMED_BIT]     = 1'b0;
        new_word[CW_THR_LSB +: 20] = 20'd0;
      end else begin
        new_word[CW_HEAD_LSB +: 6] = head_next;
        new_word[CW_THR_LSB +: 20] = head_next_threshold;
      end
    end
    if (k1_op == OP_POST) begin
      if (post_first) begin
        new_word[CW_ARMED_BIT]     = 1'b1;
        new_word[CW_THR_LSB +: 20] = post_threshold;
        new_word[CW_HEAD_LSB +: 6] = post_entry;
        new_word[CW_TAIL_LSB +: 6] = post_entry;
      end else if (post_at_head) begin
        new_word[CW_THR_LSB +: 20] = post_threshold;
        new_word[CW_HEAD_LSB +: 6] = post_entry;
      end else if (post_at_tail) begin
        new_word[CW_TAIL_LSB +: 6] = post_entry;
      end
    end
  end

  // Configuration result
  assign cfg_done = k1_valid && ((k1_op == OP_READ) || (k1_op == OP_WRITE));
  assign cfg_word = word;

  // ==========================================================================
  // Result and pending registers
  // ==========================================================================
  logic result_clk;
  logic pending_clk;

  tpe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  tpe_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (result_moves),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge result_clk) begin
    result_ctr  <= k1_ctr;
    result_word <= new_word;
  end

  always_ff @(posedge pending_clk) begin
    pending_ctr  <= result_ctr;
    pending_word <= wait_join ? joined_word : result_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_present  <= 1'b0;
      result_dirty    <= 1'b0;
      result_fresh    <= 1'b0;
      pending_present <= 1'b0;
      pending_dirty   <= 1'b0;
    end else begin
      result_fresh   <= update;
      result_present <= next_result_present;
      result_dirty   <= update || (result_dirty && !write_result);
      if (result_moves) begin
        pending_present <= 1'b1;
        pending_dirty   <= (result_dirty && !write_result) || wait_join;
      end else if (write_pending) begin
        pending_dirty <= 1'b0;
      end
    end
  end

endmodule
