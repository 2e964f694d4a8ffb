// ============================================================================
// tpe_slice_defer.sv : deferred-send store, descriptor lists, release queue
// ============================================================================
module tpe_slice_defer
  import tpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         initialized,

  // Post port
  input  logic         post_valid,
  output logic         post_ready,
  input  logic [255:0] post_data,

  // Post in the counter slot
  output logic         slot_post_valid,
  output logic [7:0]   slot_post_ctr,
  output logic [5:0]   slot_post_entry,
  output logic [19:0]  slot_post_threshold,
  input  logic         slot_post_taken,
  input  logic         slot_post_resolve,
  input  logic         slot_post_first,
  input  logic         slot_post_at_head,
  input  logic         slot_post_at_tail,
  input  logic [5:0]   slot_post_head,
  input  logic [19:0]  slot_post_head_threshold,
  input  logic [5:0]   slot_post_tail,
  input  logic         slot_post_retry,

  // Walk lock and the compare after a link
  output logic         walk_active,
  output logic [7:0]   walk_ctr,
  output logic         recheck_valid,
  output logic [7:0]   recheck_ctr,
  input  logic         recheck_taken,

  // List lookups for the slot
  input  logic [5:0]   lookup_head,
  input  logic [5:0]   lookup_tail,
  output logic [5:0]   head_next,
  output logic [19:0]  head_next_threshold,
  output logic [19:0]  tail_threshold,

  // Releases from the slot
  input  logic         release_valid,
  input  logic [5:0]   release_entry,

  // Release data to the egress
  input  logic [1:0]   release_held,
  output logic         release_load,
  output logic [255:0] release_data
);

  localparam int ENTRIES = STORE_ENTRIES;
  localparam int GROUPS  = ENTRIES / 8;

  // Post states
  localparam logic [1:0] POST_IDLE  = 2'd0;
  localparam logic [1:0] POST_ISSUE = 2'd1;
  localparam logic [1:0] POST_SLOT  = 2'd2;
  localparam logic [1:0] POST_WALK  = 2'd3;

  // ==========================================================================
  // Entry registers
  // ==========================================================================
  // Each entry keeps its successor and the successor's threshold, so that a
  // release arms the next entry with one lookup. A tail has no successor and
  // keeps its own threshold there instead, for the append compare.
  logic [5:0]         next_entry [ENTRIES];
  logic [19:0]        next_threshold [ENTRIES];
  logic [ENTRIES-1:0] free;

  assign head_next           = next_entry[lookup_head];
  assign head_next_threshold = next_threshold[lookup_head];
  assign tail_threshold      = next_threshold[lookup_tail];

  // ==========================================================================
  // Allocation
  // ==========================================================================
  // The lowest free entry is chosen a cycle ahead. An entry is only taken in
  // the cycle after an accept, and accepts are at least three edges apart,
  // so the choice is still free when it is taken.
  logic [GROUPS-1:0] group_free;
  logic [2:0]        group_lowest [GROUPS];
  logic [2:0]        lowest_group;
  logic [5:0]        alloc_entry;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_free[group] = |free[8*group +: 8];

    always_comb begin
      group_lowest[group] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (free[8*group + bit_index]) begin
          group_lowest[group] = 3'(bit_index);
        end
      end
    end
  end

  always_comb begin
    lowest_group = 3'd0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_free[group]) begin
        lowest_group = 3'(group);
      end
    end
  end

  always_ff @(posedge clk) begin
    alloc_entry <= {lowest_group, group_lowest[lowest_group]};
  end

  // ==========================================================================
  // Post register
  // ==========================================================================
  // The post register is also the store's pending write, and it keeps the
  // descriptor until the next accept, which waits until this post is linked.
  // The port only loads registers; the post is taken into the store in the
  // next cycle, while post_new is set.
  logic         accept;
  logic         post_new;
  logic         post_held;
  logic [5:0]   post_entry;
  logic [5:0]   post_slot_entry;
  logic [255:0] post_word;
  logic         post_clk;
  logic [7:0]   post_ctr;
  logic [19:0]  post_threshold;

  assign accept         = post_valid && post_ready;
  assign post_ctr       = post_word[DESC_CTR_LSB +: 8];
  assign post_threshold = post_word[DESC_THR_LSB +: 20];

  // The entry is taken from the allocation while post_new is set
  assign post_slot_entry = post_new ? alloc_entry : post_entry;

  tpe_clock_gate u_post_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (post_clk)
  );

  always_ff @(posedge post_clk) begin
    post_word <= post_data;
  end

  always_ff @(posedge clk) begin
    if (post_new) begin
      post_entry <= alloc_entry;
    end
  end

  // ==========================================================================
  // Post in progress
  // ==========================================================================
  logic [1:0]  post_state;
  logic [5:0]  walk_cursor;
  logic [5:0]  walk_next;
  logic [19:0] walk_next_threshold;
  logic        walk_link;
  logic        walk_start;
  logic        post_finish;

  assign slot_post_valid     = post_new || (post_state == POST_ISSUE);
  assign slot_post_ctr       = post_ctr;
  assign slot_post_entry     = post_slot_entry;
  assign slot_post_threshold = post_threshold;

  assign walk_active = (post_state == POST_WALK);
  assign walk_ctr    = post_ctr;

  // The walk starts at the head and stops before the first entry above the
  // new threshold, which the tail always is
  assign walk_next           = next_entry[walk_cursor];
  assign walk_next_threshold = next_threshold[walk_cursor];
  assign walk_link           = walk_active && (walk_next_threshold > post_threshold);

  assign walk_start  = slot_post_resolve && !slot_post_first && !slot_post_at_head && !slot_post_at_tail;
  assign post_finish = walk_link || (slot_post_resolve && !walk_start);

  always_ff @(posedge clk) begin
    if (slot_post_resolve) begin
      walk_cursor <= slot_post_head;
    end else if (walk_active) begin
      walk_cursor <= walk_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_state <= POST_IDLE;
    end else begin
      case (post_state)
        POST_IDLE: begin
          if (post_new) begin
            post_state <= slot_post_taken ? POST_SLOT : POST_ISSUE;
          end
        end
        POST_ISSUE: begin
          if (slot_post_taken) begin
            post_state <= POST_SLOT;
          end
        end
        POST_SLOT: begin
          // A walk into a burst of its own counter is sent back to wait
          if (walk_start && slot_post_retry) begin
            post_state <= POST_ISSUE;
          end else if (slot_post_resolve) begin
            post_state <= walk_start ? POST_WALK : POST_IDLE;
          end
        end
        default: begin
          if (walk_link) begin
            post_state <= POST_IDLE;
          end
        end
      endcase
    end
  end

  // Compare once more after a walk, since releases of the counter waited
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recheck_valid <= 1'b0;
    end else if (walk_link) begin
      recheck_valid <= 1'b1;
    end else if (recheck_taken) begin
      recheck_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_link) begin
      recheck_ctr <= post_ctr;
    end
  end

  // ==========================================================================
  // List links
  // ==========================================================================
  // The new entry goes before the old head, between the walk's two entries,
  // or at the tail with its own threshold. The old tail or the walk's entry
  // then points to it. The outcome arrives late in the cycle, so it selects
  // one shared word and each entry's clock gate, not each register.
  logic        link_head;
  logic        link_tail;
  logic [5:0]  new_next;
  logic [19:0] new_threshold;

  assign link_head = slot_post_resolve && slot_post_at_head;
  assign link_tail = slot_post_resolve && slot_post_at_tail;

  always_comb begin
    new_next      = walk_next;
    new_threshold = post_threshold;
    if (link_head) begin
      new_next      = slot_post_head;
      new_threshold = slot_post_head_threshold;
    end else if (walk_link) begin
      new_threshold = walk_next_threshold;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        is_new;
    logic        entry_load;
    logic        entry_clk;
    logic [5:0]  entry_next;
    logic [19:0] entry_threshold;

    assign is_new     = (post_entry == 6'(entry));
    assign entry_load = (is_new && post_finish)
                     || ((slot_post_tail == 6'(entry)) && link_tail)
                     || ((walk_cursor == 6'(entry)) && walk_link);

    tpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_next      <= is_new ? new_next : post_entry;
      entry_threshold <= is_new ? new_threshold : post_threshold;
    end

    assign next_entry[entry]     = entry_next;
    assign next_threshold[entry] = entry_threshold;
  end

  // ==========================================================================
  // Release queue
  // ==========================================================================
  // The queue can hold all 64 entries, so the pointers carry a wrap bit. The
  // slot past the tail is written in every cycle unless the queue is full,
  // and the late release only moves the write pointer.
  logic [ENTRIES-1:0][5:0] queue;
  logic [6:0]              queue_read_ptr;
  logic [6:0]              queue_write_ptr;
  logic                    queue_full;
  logic                    queue_pop;
  logic [5:0]              queue_head;
  logic [ENTRIES-1:0]      queue_write;

  assign queue_head = queue[queue_read_ptr[5:0]];
  assign queue_full = (queue_write_ptr == (queue_read_ptr ^ 7'h40));

  always_comb begin
    queue_write = '0;
    if (!queue_full) begin
      queue_write[queue_write_ptr[5:0]] = 1'b1;
    end
  end

  // Words are clocked only when written. The queue is a packed array, since
  // an unpacked one with a write per word is read as a memory of 64 write
  // ports, which the mutant proofs cannot model.
  for (genvar word = 0; word < ENTRIES; word++) begin : g_queue
    logic word_clk;

    tpe_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (queue_write[word]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      queue[word] <= release_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read_ptr  <= 7'd0;
      queue_write_ptr <= 7'd0;
    end else begin
      if (queue_pop) begin
        queue_read_ptr <= queue_read_ptr + 7'd1;
      end
      if (release_valid) begin
        queue_write_ptr <= queue_write_ptr + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Store port
  // ==========================================================================
  logic       landing;
  logic       write_post;
  logic       sram_enable;
  logic [5:0] sram_addr;

  // A read is issued only when the egress has room for it at the next edge.
  // The post is written once its entry is known.
  assign queue_pop  = (queue_read_ptr != queue_write_ptr) && ((2'(landing) + release_held) <= 2'd1);
  assign write_post = post_held && !post_new && !queue_pop;

  assign sram_enable = queue_pop || write_post;
  assign sram_addr   = queue_pop ? queue_head : post_entry;

  tpe_sram_64x256 u_store (
    .clk    (clk),
    .enable (sram_enable),
    .write  (write_post),
    .addr   (sram_addr),
    .wdata  (post_word),
    .rdata  (release_data)
  );

  assign release_load = landing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing <= 1'b0;
    end else begin
      landing <= queue_pop;
    end
  end

  // The egress room rule allows at most two reads in a row, and a post takes
  // at least five cycles from its accept to its own release read, so its
  // write always lands first and no read needs the post register's copy
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   !(queue_pop && post_held && (post_slot_entry == queue_head)));

  // ==========================================================================
  // Free list and post readiness
  // ==========================================================================
  logic               post_held_next;
  logic               post_busy_next;
  logic [ENTRIES-1:0] taken;
  logic [ENTRIES-1:0] freed;

  always_comb begin
    taken = '0;
    taken[alloc_entry] = post_new;
    freed = '0;
    freed[queue_head] = queue_pop;
  end

  assign post_held_next = accept || (post_held && !write_post);
  assign post_busy_next = post_new || ((post_state != POST_IDLE) && !post_finish);

  // post_ready looks at the free list a cycle old, as the allocation does
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free       <= '1;
      post_new   <= 1'b0;
      post_held  <= 1'b0;
      post_ready <= 1'b0;
    end else begin
      free       <= (free & ~taken) | freed;
      post_new   <= accept;
      post_held  <= post_held_next;
      post_ready <= initialized && !accept && !post_held_next && !post_busy_next && (|group_free);
    end
  end

endmodule
