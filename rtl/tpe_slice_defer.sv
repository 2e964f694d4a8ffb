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
  input  logic [1:0]   slot_post_outcome,
  input  logic [5:0]   slot_post_head,
  input  logic [5:0]   slot_post_tail,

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

  // Post outcomes from the slot
  localparam logic [1:0] LINK_TAIL  = 2'd1;
  localparam logic [1:0] LINK_HEAD  = 2'd2;
  localparam logic [1:0] LINK_WALK  = 2'd3;

  // Post states
  localparam logic [1:0] POST_IDLE  = 2'd0;
  localparam logic [1:0] POST_ISSUE = 2'd1;
  localparam logic [1:0] POST_SLOT  = 2'd2;
  localparam logic [1:0] POST_WALK  = 2'd3;

  // ==========================================================================
  // Entry registers
  // ==========================================================================
  logic [5:0]   next_entry [ENTRIES];
  logic [19:0]  entry_threshold [ENTRIES];
  logic [ENTRIES-1:0] free;

  assign head_next           = next_entry[lookup_head];
  assign head_next_threshold = entry_threshold[head_next];
  assign tail_threshold      = entry_threshold[lookup_tail];

  // ==========================================================================
  // Allocation
  // ==========================================================================
  logic [ENTRIES-1:0] alloc_onehot;
  logic [5:0]         alloc_entry;

  assign alloc_onehot = free & (~free + 64'd1);

  always_comb begin
    alloc_entry = 6'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (alloc_onehot[entry]) begin
        alloc_entry = alloc_entry | 6'(entry);
      end
    end
  end

  // ==========================================================================
  // Post register
  // ==========================================================================
  // The post register is also the store's pending write
  logic         accept;
  logic         post_held;
  logic [5:0]   post_entry;
  logic [255:0] post_word;
  logic         post_clk;
  logic         threshold_load;

  assign accept = post_valid && post_ready;

  tpe_clock_gate u_post_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (post_clk)
  );

  always_ff @(posedge post_clk) begin
    post_word <= post_data;
  end

  // ==========================================================================
  // Post in progress
  // ==========================================================================
  // The post register keeps the descriptor until the next accept, which waits
  // until this post is linked
  logic [1:0]  post_state;
  logic [7:0]  post_ctr;
  logic [19:0] post_threshold;
  logic [5:0]  walk_cursor;
  logic [5:0]  walk_next;
  logic [19:0] walk_next_threshold;
  logic        walk_link;
  logic        post_finish;

  assign post_ctr       = post_word[DESC_CTR_LSB +: 8];
  assign post_threshold = post_word[DESC_THR_LSB +: 20];

  assign slot_post_valid     = (post_state == POST_ISSUE);
  assign slot_post_ctr       = post_ctr;
  assign slot_post_entry     = post_entry;
  assign slot_post_threshold = post_threshold;

  assign walk_active = (post_state == POST_WALK);
  assign walk_ctr    = post_ctr;

  // The walk stops before the first entry above the new threshold, which the
  // tail always is
  assign walk_next           = next_entry[walk_cursor];
  assign walk_next_threshold = entry_threshold[walk_next];
  assign walk_link           = walk_active && (walk_next_threshold > post_threshold);

  assign post_finish = walk_link || (slot_post_resolve && (slot_post_outcome != LINK_WALK));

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
          if (accept) begin
            post_state <= POST_ISSUE;
          end
        end
        POST_ISSUE: begin
          if (slot_post_taken) begin
            post_state <= POST_SLOT;
          end
        end
        POST_SLOT: begin
          if (slot_post_resolve) begin
            post_state <= (slot_post_outcome == LINK_WALK) ? POST_WALK : POST_IDLE;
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
  logic link_tail;
  logic link_head;

  assign link_tail = slot_post_resolve && (slot_post_outcome == LINK_TAIL);
  assign link_head = slot_post_resolve && (slot_post_outcome == LINK_HEAD);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic is_new;

    assign is_new = (post_entry == 6'(entry));

    always_ff @(posedge clk) begin
      if ((link_head || walk_link) && is_new) begin
        next_entry[entry] <= link_head ? slot_post_head : walk_next;
      end else if (link_tail && (slot_post_tail == 6'(entry))) begin
        next_entry[entry] <= post_entry;
      end else if (walk_link && (walk_cursor == 6'(entry))) begin
        next_entry[entry] <= post_entry;
      end
    end

    // The threshold is copied from the post register a cycle after the
    // accept, before the entry can join a list
    always_ff @(posedge clk) begin
      if (threshold_load && (post_entry == 6'(entry))) begin
        entry_threshold[entry] <= post_threshold;
      end
    end
  end

  // ==========================================================================
  // Release queue
  // ==========================================================================
  logic [5:0] queue [ENTRIES];
  logic [5:0] queue_read_ptr;
  logic [5:0] queue_write_ptr;
  logic [6:0] queue_fill;
  logic       queue_pop;
  logic [5:0] queue_head;

  assign queue_head = queue[queue_read_ptr];

  always_ff @(posedge clk) begin
    if (release_valid) begin
      queue[queue_write_ptr] <= release_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read_ptr  <= 6'd0;
      queue_write_ptr <= 6'd0;
      queue_fill      <= 7'd0;
    end else begin
      if (queue_pop) begin
        queue_read_ptr <= queue_read_ptr + 6'd1;
      end
      if (release_valid) begin
        queue_write_ptr <= queue_write_ptr + 6'd1;
      end
      queue_fill <= queue_fill + 7'(release_valid) - 7'(queue_pop);
    end
  end

  // ==========================================================================
  // Store port
  // ==========================================================================
  logic         landing;
  logic         write_post;
  logic         sram_enable;
  logic [5:0]   sram_addr;

  // A read is issued only when the egress has room for it at the next edge
  assign queue_pop  = (queue_fill != 7'd0) && ((2'(landing) + release_held) <= 2'd1);
  assign write_post = post_held && !queue_pop;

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
  // at least four cycles from its accept to its own release read, so its
  // write always lands first and no read needs the post register's copy
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(queue_pop && post_held && (post_entry == queue_head)));

  // ==========================================================================
  // Free list and post readiness
  // ==========================================================================
  logic               post_held_next;
  logic               post_busy_next;
  logic [ENTRIES-1:0] free_next;
  logic [ENTRIES-1:0] freed;

  always_comb begin
    freed = '0;
    freed[queue_head] = queue_pop;
  end

  assign free_next      = (free & ~(accept ? alloc_onehot : '0)) | freed;
  assign post_held_next = accept || (post_held && !write_post);
  assign post_busy_next = accept || ((post_state != POST_IDLE) && !post_finish);

  always_ff @(posedge clk) begin
    if (accept) begin
      post_entry <= alloc_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free           <= '1;
      post_held      <= 1'b0;
      threshold_load <= 1'b0;
      post_ready     <= 1'b0;
    end else begin
      free           <= free_next;
      post_held      <= post_held_next;
      threshold_load <= accept;
      post_ready     <= initialized && !post_held_next && !post_busy_next && (|free_next);
    end
  end

endmodule
