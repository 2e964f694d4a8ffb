// ============================================================================
// relation.sv : mutant state beside the defer unit, and the relation
// ============================================================================
// product.py pastes this into the defer unit, before its endmodule.

  // ==========================================================================
  // Mutant beside the original
  // ==========================================================================
  // Only post_held, post_ready and the store depend on the mutated reset
  // value, so the mutant keeps its own copies of those and shares the rest.
  logic         mutant_post_held;
  logic         mutant_write_post;
  logic         mutant_sram_enable;
  logic         mutant_post_held_next;
  logic         mutant_post_ready_next;
  logic         original_post_ready_next;
  logic [255:0] mutant_mem [ENTRIES];
  logic [255:0] mutant_release_data;

  assign mutant_write_post        = mutant_post_held && !post_new && !queue_pop;
  assign mutant_sram_enable       = queue_pop || mutant_write_post;
  assign mutant_post_held_next    = accept || (mutant_post_held && !mutant_write_post);
  assign mutant_post_ready_next   = initialized && !accept && !mutant_post_held_next && !post_busy_next && (|group_free);
  assign original_post_ready_next = initialized && !accept && !post_held_next && !post_busy_next && (|group_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mutant_post_held <= 1'b1;
    end else begin
      mutant_post_held <= mutant_post_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (mutant_sram_enable && mutant_write_post)
      mutant_mem[sram_addr] <= post_word;
    if (mutant_sram_enable && !mutant_write_post)
      mutant_release_data <= mutant_mem[sram_addr];
  end

  // ==========================================================================
  // Relation
  // ==========================================================================
  logic        first = 1'b1;
  logic [63:0] differs;
  logic        held_ok;
  logic        shape_ok;
  logic        store_ok;
  logic        relation;

  always_ff @(posedge clk) first <= 1'b0;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_differs
    assign differs[entry] = (mem[entry] != mutant_mem[entry]);
  end

  // A word may differ only in a free entry or in the held post's entry
  always_comb begin
    store_ok = 1'b1;
    for (int entry = 0; entry < ENTRIES; entry++)
      if (differs[entry] && !free[entry]
          && !(post_held && mutant_post_held && !post_new && post_entry == 6'(entry)))
        store_ok = 1'b0;
  end

  // post_held differs only in the reset and in the first cycle after it
  assign held_ok = (post_held == mutant_post_held)
                || (mutant_post_held && !post_held && !post_new && !post_ready
                    && queue_read_ptr == queue_write_ptr && &free && !landing);

  assign shape_ok = (!post_new || (post_held && mutant_post_held && !post_ready))
                 && (!post_ready || (!post_held && !mutant_post_held));

  assign relation = held_ok && shape_ok && store_ok
                 && (!landing || release_data == mutant_release_data);

  always_comb begin
    if (first)
      assume (relation);

    // A release read takes an entry in use
    if (rst_n && queue_pop)
      assume (!free[queue_head]);

    // The design's own rule: no read of the held post's entry
`ifndef WITHOUT_READ_RULE
    if (rst_n)
      assume (!(queue_pop && post_held && post_slot_entry == queue_head));
`endif

    assert (relation);

    // The shared post_ready is the mutant's as well
    assert (!rst_n || mutant_post_ready_next == original_post_ready_next);

    // Read data that the egress takes is the same
    assert (!release_load || release_data == mutant_release_data);
  end
