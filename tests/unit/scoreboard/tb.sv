// ============================================================================
// tb.sv : unit testbench of the slice ingress and scoreboard
// ============================================================================
module tb;

  // ==========================================================================
  // Clock, reset and wiring
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic         arr_valid;
  logic         arr_ready;
  logic [127:0] arr_data;
  logic         ev_valid;
  logic         ev_ready;
  logic [9:0]   ev_msg;
  logic [7:0]   ev_gen;
  logic [7:0]   ev_pkt;
  logic [8:0]   ev_count;
  logic [7:0]   ev_ctr;
  logic [15:0]  ev_tag;
  logic         ev_bad;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;
  logic         cpl_increment;
  logic [7:0]   cpl_ctr;
  logic         stat_duplicate;
  logic         stat_stale;
  logic         stat_error;
  logic         stat_abort;
  logic         init_done;

  tpe_slice_ingress u_ingress (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .accept    (init_done),
    .arr_valid (arr_valid),
    .arr_ready (arr_ready),
    .arr_data  (arr_data),
    .ev_valid  (ev_valid),
    .ev_ready  (ev_ready),
    .ev_msg    (ev_msg),
    .ev_gen    (ev_gen),
    .ev_pkt    (ev_pkt),
    .ev_count  (ev_count),
    .ev_ctr    (ev_ctr),
    .ev_tag    (ev_tag),
    .ev_bad    (ev_bad)
  );

  tpe_slice_scoreboard u_scoreboard (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_msg         (ev_msg),
    .ev_gen         (ev_gen),
    .ev_pkt         (ev_pkt),
    .ev_count       (ev_count),
    .ev_ctr         (ev_ctr),
    .ev_tag         (ev_tag),
    .ev_bad         (ev_bad),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .cpl_increment  (cpl_increment),
    .cpl_ctr        (cpl_ctr),
    .stat_duplicate (stat_duplicate),
    .stat_stale     (stat_stale),
    .stat_error     (stat_error),
    .stat_abort     (stat_abort),
    .init_done      (init_done)
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] DONE = 2'd2;

  logic [1:0]   slot_state    [256];
  logic [7:0]   slot_gen      [256];
  logic [8:0]   slot_expected [256];
  logic [8:0]   slot_received [256];
  logic [7:0]   slot_ctr      [256];
  logic [15:0]  slot_tag      [256];
  logic [255:0] slot_bits     [256];

  logic [63:0]  expected_data      [$];
  logic         expected_increment [$];

  int model_duplicates;
  int model_stale;
  int model_errors;
  int model_aborts;
  int model_completions;

  function automatic void model_reset();
    for (int slot = 0; slot < 256; slot++) begin
      slot_state[slot] = IDLE;
      slot_gen[slot] = 8'd0;
      slot_expected[slot] = 9'd0;
      slot_received[slot] = 9'd0;
      slot_ctr[slot] = 8'd0;
      slot_tag[slot] = 16'd0;
      slot_bits[slot] = '0;
    end
    expected_data.delete();
    expected_increment.delete();
    model_duplicates = 0;
    model_stale = 0;
    model_errors = 0;
    model_aborts = 0;
    model_completions = 0;
  endfunction

  function automatic void model_event(logic [9:0] msg, int slot, logic aborted);
    logic [63:0] word;
    word = '0;
    word[9:0] = msg;
    word[17:10] = slot_gen[slot];
    word[27:18] = {msg[9:8], slot_ctr[slot]};
    word[43:28] = slot_tag[slot];
    word[52:44] = slot_expected[slot];
    word[53] = aborted;
    word[62:54] = slot_received[slot];
    expected_data.push_back(word);
    expected_increment.push_back(!aborted);
    if (!aborted) begin
      model_completions++;
    end
  endfunction

  function automatic void model_open(logic [9:0] msg, int slot, logic [7:0] gen, logic [7:0] pkt,
                                     logic [8:0] count, logic [7:0] ctr, logic [15:0] tag);
    slot_state[slot] = OPEN;
    slot_gen[slot] = gen;
    slot_expected[slot] = count;
    slot_received[slot] = 9'd1;
    slot_ctr[slot] = ctr;
    slot_tag[slot] = tag;
    slot_bits[slot] = '0;
    slot_bits[slot][pkt] = 1'b1;
    if (count == 9'd1) begin
      slot_state[slot] = DONE;
      model_event(msg, slot, 1'b0);
    end
  endfunction

  function automatic void model_arrival(logic [127:0] data);
    logic [9:0]  msg;
    logic [7:0]  gen;
    logic [7:0]  pkt;
    logic [8:0]  count;
    logic [7:0]  ctr;
    logic [15:0] tag;
    logic [7:0]  delta;
    logic        equal;
    logic        newer;
    int          slot;

    msg = data[9:0];
    gen = data[17:10];
    pkt = data[25:18];
    count = data[34:26];
    ctr = data[42:35];
    tag = data[58:43];
    slot = int'(msg[7:0]);
    delta = gen - slot_gen[slot];
    equal = (delta == 8'd0);
    newer = !equal && (delta < 8'd128);

    if (count == 9'd0 || count > 9'd256 || {1'b0, pkt} >= count) begin
      model_errors++;
    end else if (slot_state[slot] != IDLE && equal &&
                 (count != slot_expected[slot] || ctr != slot_ctr[slot] || tag != slot_tag[slot])) begin
      model_errors++;
    end else if (slot_state[slot] == IDLE) begin
      model_open(msg, slot, gen, pkt, count, ctr, tag);
    end else if (slot_state[slot] == OPEN && equal) begin
      if (slot_bits[slot][pkt]) begin
        model_duplicates++;
      end else begin
        slot_bits[slot][pkt] = 1'b1;
        slot_received[slot]++;
        if (slot_received[slot] == slot_expected[slot]) begin
          slot_state[slot] = DONE;
          model_event(msg, slot, 1'b0);
        end
      end
    end else if (slot_state[slot] == DONE && equal) begin
      model_duplicates++;
    end else if (!newer) begin
      model_stale++;
    end else begin
      if (slot_state[slot] == OPEN) begin
        model_event(msg, slot, 1'b1);
        model_aborts++;
      end
      model_open(msg, slot, gen, pkt, count, ctr, tag);
    end
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================
  int   cycle;
  int   errors;
  int   seen_duplicates;
  int   seen_stale;
  int   seen_errors;
  int   seen_aborts;
  int   seen_events;
  int   seen_increments;
  int   accepted;
  int   last_accept_cycle;
  int   last_event_cycle;
  int   fired;
  int   first_fire_cycle;
  int   last_fire_cycle;
  logic held_valid;
  logic [63:0] held_data;
  logic [63:0] seen_data [$];

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      held_valid = 1'b0;
    end else begin
      if (arr_valid && arr_ready) begin
        model_arrival(arr_data);
        accepted++;
        last_accept_cycle = cycle;
      end

      if (ev_valid && ev_ready) begin
        if (fired == 0) begin
          first_fire_cycle = cycle;
        end
        fired++;
        last_fire_cycle = cycle;
      end

      // Valid and data hold until the transfer
      if (held_valid && !(cpl_valid && cpl_data == held_data)) begin
        $error("cycle %0d: completion dropped or changed before its transfer", cycle);
        errors++;
      end
      held_valid = cpl_valid && !cpl_ready;
      held_data = cpl_data;

      if (cpl_valid && cpl_ready) begin
        seen_data.push_back(cpl_data);
        seen_events++;
        last_event_cycle = cycle;
        if (cpl_increment) begin
          seen_increments++;
        end
        if (expected_data.size() == 0) begin
          $error("cycle %0d: unexpected event %h", cycle, cpl_data);
          errors++;
        end else begin
          if (cpl_data !== expected_data[0] || cpl_increment !== expected_increment[0] ||
              (cpl_increment && cpl_ctr !== expected_data[0][25:18])) begin
            $error("cycle %0d: event %h increment %b counter %h, expected %h increment %b",
                   cycle, cpl_data, cpl_increment, cpl_ctr, expected_data[0], expected_increment[0]);
            errors++;
          end
          void'(expected_data.pop_front());
          void'(expected_increment.pop_front());
        end
      end

      seen_duplicates += int'(stat_duplicate);
      seen_stale += int'(stat_stale);
      seen_errors += int'(stat_error);
      seen_aborts += int'(stat_abort);
    end
  end

  // Paths taken inside the scoreboard
  int cover_state_u;
  int cover_state_pw;
  int cover_state_stall;
  int cover_word_u;
  int cover_word_pw;
  int cover_word_stall;
  int cover_hold;
  int cover_double;
  int cover_full;

  always @(posedge clk) begin
    if (rst_n && ev_valid && ev_ready) begin
      cover_state_u += int'(u_scoreboard.i_state_from_u);
      cover_state_pw += int'(u_scoreboard.i_state_from_pw && !u_scoreboard.i_state_from_u);
      cover_word_u += int'(u_scoreboard.i_word_from_u);
      cover_word_pw += int'(u_scoreboard.i_word_from_pw && !u_scoreboard.i_word_from_u);
    end
    if (rst_n && u_scoreboard.r_valid && !u_scoreboard.advance) begin
      cover_state_stall += int'(!u_scoreboard.r_state_from_u && !u_scoreboard.r_state_held);
      cover_word_stall += int'(!u_scoreboard.r_word_from_u && !u_scoreboard.r_word_held);
    end
    if (rst_n && ev_valid && (u_scoreboard.state_conflict || u_scoreboard.word_conflict)) begin
      cover_hold++;
    end
    if (rst_n && cpl_valid && cpl_ready && u_scoreboard.u_then_complete) begin
      cover_double++;
    end
    if (rst_n && arr_valid && !arr_ready && init_done) begin
      cover_full++;
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================
  logic [127:0] queue_data [$];
  int           queue_gap  [$];
  int           ready_mode;
  int           ready_percent;

  // Arrivals leave in order, each after its gap, and valid holds until ready
  int gap_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      arr_valid <= 1'b0;
      arr_data <= '0;
      gap_left <= 0;
    end else if (arr_valid && !arr_ready) begin
      arr_valid <= 1'b1;
    end else if (queue_data.size() != 0 && gap_left >= queue_gap[0]) begin
      arr_valid <= 1'b1;
      arr_data <= queue_data.pop_front();
      void'(queue_gap.pop_front());
      gap_left <= 0;
    end else begin
      arr_valid <= 1'b0;
      arr_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
      gap_left <= gap_left + 1;
    end
  end

  // Completion back-pressure: 0 always ready, 1 random, 2 long stalls
  int stall_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      cpl_ready <= 1'b0;
      stall_left <= 0;
    end else if (ready_mode == 0) begin
      cpl_ready <= 1'b1;
    end else if (ready_mode == 1) begin
      cpl_ready <= ($urandom_range(99) < ready_percent);
    end else if (stall_left > 0) begin
      cpl_ready <= 1'b0;
      stall_left <= stall_left - 1;
    end else begin
      cpl_ready <= 1'b1;
      if ($urandom_range(19) == 0) begin
        stall_left <= $urandom_range(60, 10);
      end
    end
  end

  function automatic logic [127:0] arrival(int msg, int gen, int pkt, int count, int ctr, int tag);
    logic [127:0] data;
    data = {$urandom(), $urandom(), $urandom(), $urandom()};
    data[9:0] = 10'(msg);
    data[17:10] = 8'(gen);
    data[25:18] = 8'(pkt);
    data[34:26] = 9'(count);
    data[42:35] = 8'(ctr);
    data[58:43] = 16'(tag);
    return data;
  endfunction

  task automatic send(int msg, int gen, int pkt, int count, int ctr, int tag, int gap);
    queue_data.push_back(arrival(msg, gen, pkt, count, ctr, tag));
    queue_gap.push_back(gap);
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================
  task automatic start_reset();
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    model_reset();
    rst_n <= 1'b1;
    @(posedge clk);
    while (!arr_ready) begin
      @(posedge clk);
    end
  endtask

  task automatic drain(string name);
    int quiet;
    quiet = 0;
    while (quiet < 80) begin
      @(posedge clk);
      if (queue_data.size() != 0 || arr_valid || ev_valid || cpl_valid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (expected_data.size() != 0) begin
      $error("%s: %0d events missing", name, expected_data.size());
      errors++;
      expected_data.delete();
      expected_increment.delete();
    end
    if (seen_duplicates != model_duplicates || seen_stale != model_stale ||
        seen_errors != model_errors || seen_aborts != model_aborts ||
        seen_increments != model_completions) begin
      $error("%s: duplicates %0d/%0d stale %0d/%0d errors %0d/%0d aborts %0d/%0d increments %0d/%0d",
             name, seen_duplicates, model_duplicates, seen_stale, model_stale,
             seen_errors, model_errors, seen_aborts, model_aborts, seen_increments, model_completions);
      errors++;
    end
    $display("CASE %s events %0d duplicates %0d stale %0d errors %0d aborts %0d",
             name, seen_events, seen_duplicates, seen_stale, seen_errors, seen_aborts);
    seen_events = 0;
    seen_duplicates = 0;
    seen_stale = 0;
    seen_errors = 0;
    seen_aborts = 0;
    seen_increments = 0;
    model_duplicates = 0;
    model_stale = 0;
    model_errors = 0;
    model_aborts = 0;
    model_completions = 0;
  endtask

  // Each case starts from fresh slots so that cases do not depend on each other
  task automatic fresh_case();
    start_reset();
    seen_events = 0;
    seen_duplicates = 0;
    seen_stale = 0;
    seen_errors = 0;
    seen_aborts = 0;
    seen_increments = 0;
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================
  // A, B, A on one state word in two banks, then an abort that reports the count
  task automatic case_aba_state(int gap);
    fresh_case();
    send(10'h101, 1, 0, 100, 7, 16'h1111, 0);
    send(10'h102, 1, 0, 100, 8, 16'h2222, gap);
    send(10'h101, 1, 64, 100, 7, 16'h1111, gap);
    send(10'h102, 1, 70, 100, 8, 16'h2222, gap);
    send(10'h101, 1, 64, 100, 7, 16'h1111, gap);
    send(10'h101, 1, 1, 100, 7, 16'h1111, gap);
    send(10'h101, 2, 0, 1, 7, 16'h1111, gap);
    send(10'h102, 2, 0, 1, 8, 16'h2222, gap);
    drain($sformatf("aba_state_gap%0d", gap));
  endtask

  // A, B, A on one bank word, B in the same bank of another slot
  task automatic case_aba_bank(int gap);
    fresh_case();
    send(10'h105, 3, 0, 3, 9, 16'h3333, 0);
    send(10'h106, 3, 0, 3, 9, 16'h4444, gap);
    send(10'h105, 3, 1, 3, 9, 16'h3333, gap);
    send(10'h106, 3, 1, 3, 9, 16'h4444, gap);
    send(10'h105, 3, 0, 3, 9, 16'h3333, gap);
    send(10'h105, 3, 2, 3, 9, 16'h3333, gap);
    send(10'h106, 3, 2, 3, 9, 16'h4444, gap);
    send(10'h106, 3, 2, 3, 9, 16'h4444, gap);
    drain($sformatf("aba_bank_gap%0d", gap));
  endtask

  task automatic case_duplicates();
    fresh_case();
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      send(10'h110, 9, 200, 256, 1, 16'h5555, repeat_index);
      send(10'h110, 9, 200, 256, 1, 16'h5555, 0);
      send(10'h110, 9, 3, 256, 1, 16'h5555, 1);
      send(10'h110, 9, 3, 256, 1, 16'h5555, 2);
    end
    drain("duplicates");
  endtask

  task automatic case_stale();
    fresh_case();
    send(10'h120, 50, 0, 2, 3, 16'h0001, 0);
    send(10'h120, 49, 1, 2, 3, 16'h0001, 0);
    send(10'h120, 50 + 128, 1, 2, 3, 16'h0001, 0);
    send(10'h120, 50, 1, 2, 3, 16'h0001, 0);
    send(10'h120, 50, 1, 2, 3, 16'h0001, 0);
    send(10'h120, 50, 0, 2, 3, 16'h0001, 1);
    send(10'h120, 20, 0, 2, 3, 16'h0001, 2);
    drain("stale");
  endtask

  task automatic case_wrap();
    fresh_case();
    send(10'h130, 255, 0, 2, 4, 16'h0002, 0);
    send(10'h130, 0, 0, 2, 4, 16'h0002, 0);
    send(10'h130, 255, 1, 2, 4, 16'h0002, 0);
    send(10'h130, 0, 1, 2, 4, 16'h0002, 0);
    send(10'h131, 127, 0, 1, 4, 16'h0003, 0);
    send(10'h131, 0, 0, 1, 4, 16'h0003, 0);
    send(10'h131, 255, 0, 1, 4, 16'h0003, 0);
    send(10'h131, 126, 0, 1, 4, 16'h0003, 0);
    drain("generation_wrap");
  endtask

  task automatic case_abort();
    fresh_case();
    send(10'h140, 5, 0, 10, 6, 16'h0a0a, 0);
    send(10'h140, 5, 70, 10, 6, 16'h0a0a, 0);
    send(10'h140, 5, 9, 10, 6, 16'h0a0a, 0);
    send(10'h140, 6, 2, 4, 7, 16'h0b0b, 0);
    send(10'h140, 6, 3, 4, 7, 16'h0b0b, 0);
    send(10'h140, 7, 3, 4, 7, 16'h0c0c, 3);
    drain("abort");
  endtask

  task automatic case_abort_single(int gap);
    fresh_case();
    send(10'h150, 5, 0, 10, 6, 16'h0a0a, 0);
    send(10'h150, 5, 1, 10, 6, 16'h0a0a, 0);
    send(10'h150, 5, 2, 10, 6, 16'h0a0a, 0);
    send(10'h150, 6, 0, 1, 12, 16'h0d0d, gap);
    send(10'h150, 7, 0, 5, 13, 16'h0e0e, gap);
    send(10'h150, 8, 0, 1, 14, 16'h0f0f, 0);
    send(10'h151, 8, 0, 1, 14, 16'h0f0f, 0);
    drain($sformatf("abort_single_gap%0d", gap));
  endtask

  task automatic case_bad_count();
    fresh_case();
    send(10'h160, 1, 0, 0, 1, 16'h0001, 0);
    send(10'h160, 1, 0, 257, 1, 16'h0001, 0);
    send(10'h160, 1, 0, 511, 1, 16'h0001, 0);
    send(10'h160, 1, 4, 4, 1, 16'h0001, 0);
    send(10'h160, 1, 255, 255, 1, 16'h0001, 0);
    send(10'h160, 1, 0, 4, 1, 16'h0001, 0);
    send(10'h160, 1, 1, 5, 1, 16'h0001, 0);
    send(10'h160, 1, 1, 4, 2, 16'h0001, 0);
    send(10'h160, 1, 1, 4, 1, 16'h0002, 0);
    send(10'h160, 1, 1, 4, 1, 16'h0001, 0);
    send(10'h160, 1, 255, 256, 1, 16'h0001, 0);
    drain("bad_count");
  endtask

  // Changed fields on a done slot, right behind the completing arrival and
  // later, then the message's own fields again
  task automatic case_done_fields(int gap);
    fresh_case();
    send(10'h190, 7, 0, 1, 20, 16'h7777, 0);
    send(10'h190, 7, 0, 2, 20, 16'h7777, gap);
    send(10'h190, 7, 0, 1, 21, 16'h7777, gap);
    send(10'h190, 7, 0, 1, 20, 16'h7778, gap);
    send(10'h190, 7, 0, 1, 20, 16'h7777, gap);
    send(10'h191, 8, 1, 2, 22, 16'h8888, 0);
    send(10'h191, 8, 0, 2, 22, 16'h8888, 0);
    send(10'h191, 8, 1, 3, 23, 16'h8889, gap);
    send(10'h191, 8, 1, 2, 22, 16'h8888, 0);
    send(10'h191, 9, 0, 1, 22, 16'h8888, gap);
    send(10'h191, 9, 0, 1, 22, 16'h8880, 0);
    drain($sformatf("done_fields_gap%0d", gap));
  endtask

  // Two messages of 130 packets completed in shuffled order, interleaved
  task automatic case_multi_bank();
    int order [2][130];
    fresh_case();
    ready_mode = 2;
    for (int message = 0; message < 2; message++) begin
      for (int index = 0; index < 130; index++) begin
        order[message][index] = index;
      end
      for (int index = 129; index > 0; index--) begin
        int other;
        int swap;
        other = $urandom_range(index);
        swap = order[message][index];
        order[message][index] = order[message][other];
        order[message][other] = swap;
      end
    end
    for (int index = 0; index < 130; index++) begin
      send(10'h180, 4, order[0][index], 130, 33, 16'h1234, 0);
      send(10'h180, 4, order[0][index], 130, 33, 16'h1234, 0);
      send(10'h181, 4, order[1][index], 130, 34, 16'h5678, $urandom_range(1));
    end
    drain("multi_bank_complete");
    ready_mode = 0;
  endtask

  // Idle pipeline: accepted at edge N, transfer to C at edge N + 3
  task automatic case_latency();
    fresh_case();
    send(10'h170, 1, 0, 1, 1, 16'h0001, 0);
    drain("latency");
    if (last_event_cycle - last_accept_cycle != 3) begin
      $error("latency: %0d edges from acceptance to the completion transfer, expected 3",
             last_event_cycle - last_accept_cycle);
      errors++;
    end
    $display("FIGURE edges_accept_to_completion %0d", last_event_cycle - last_accept_cycle);
  endtask

  // Rate at the scoreboard's input with the completion port ready
  task automatic case_rate(string name, int messages, int arrivals, int limit_per_two);
    int cycles;
    fresh_case();
    fired = 0;
    for (int index = 0; index < arrivals; index++) begin
      send(10'h100 + (index % messages), 1, index / messages, 256, 1, 16'h0001, 0);
    end
    drain(name);
    cycles = last_fire_cycle - first_fire_cycle + 1;
    $display("FIGURE %s_cycles_per_arrival %0.2f", name, real'(cycles) / real'(fired));
    if (fired != arrivals || cycles * limit_per_two > 2 * arrivals) begin
      $error("%s: %0d arrivals took %0d cycles", name, fired, cycles);
      errors++;
    end
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  int plan_gen   [8];
  int plan_count [8];
  int plan_ctr   [8];
  int plan_tag   [8];

  function automatic void plan_new(int index);
    int counts [8] = '{1, 2, 3, 4, 8, 70, 130, 256};
    plan_gen[index] = (plan_gen[index] + $urandom_range(3, 1)) % 256;
    plan_count[index] = counts[$urandom_range(7)];
    plan_ctr[index] = $urandom_range(255);
    plan_tag[index] = $urandom_range(65535);
  endfunction

  task automatic case_random(int seed_index, int slots, int arrivals, int mode);
    fresh_case();
    ready_mode = mode;
    ready_percent = $urandom_range(90, 20);
    for (int index = 0; index < slots; index++) begin
      plan_gen[index] = $urandom_range(255);
      plan_new(index);
    end
    for (int index = 0; index < arrivals; index++) begin
      int slot;
      int choice;
      int pkt;
      int gap;
      slot = $urandom_range(slots - 1);
      choice = $urandom_range(99);
      gap = ($urandom_range(3) == 0) ? $urandom_range(3) : 0;
      if (plan_count[slot] <= 8) begin
        pkt = $urandom_range(plan_count[slot] - 1);
      end else begin
        pkt = ($urandom_range(plan_count[slot] - 1) & 8'hc3);
      end
      if (choice < 6) begin
        plan_new(slot);
        pkt = $urandom_range(plan_count[slot] - 1);
      end
      if (choice >= 6 && choice < 10) begin
        send(10'h100 + slot, plan_gen[slot] - $urandom_range(130, 1), pkt, plan_count[slot],
             plan_ctr[slot], plan_tag[slot], gap);
      end else if (choice >= 10 && choice < 12) begin
        send(10'h100 + slot, plan_gen[slot], $urandom_range(255), $urandom_range(511),
             plan_ctr[slot], plan_tag[slot], gap);
      end else if (choice >= 12 && choice < 14) begin
        send(10'h100 + slot, plan_gen[slot], pkt, plan_count[slot],
             plan_ctr[slot] ^ 1, plan_tag[slot], gap);
      end else begin
        send(10'h100 + slot, plan_gen[slot], pkt, plan_count[slot],
             plan_ctr[slot], plan_tag[slot], gap);
      end
    end
    drain($sformatf("random%0d_slots%0d_mode%0d", seed_index, slots, mode));
    ready_mode = 0;
  endtask

  // ==========================================================================
  // Project cases
  // ==========================================================================
  // Arrivals of one slice from a case file, checked against the bench's model
  // and against the slice's share of the case's own expected events
  logic [287:0] case_records [16384];
  logic [63:0]  case_events  [4096];
  string        cases_dir;

  task automatic case_project(string name, int slice);
    logic [63:0] reference [$];
    int          sent;
    fresh_case();
    ready_mode = 1;
    ready_percent = 70;
    for (int index = 0; index < 16384; index++) begin
      case_records[index] = 'x;
    end
    for (int index = 0; index < 4096; index++) begin
      case_events[index] = 'x;
    end
    $readmemh({cases_dir, "/", name, ".stim.hex"}, case_records);
    $readmemh({cases_dir, "/", name, ".cpl.hex"}, case_events);
    sent = 0;
    for (int index = 0; index < 16384 && !$isunknown(case_records[index][287:284]) && case_records[index][287:284] != 4'd0; index++) begin
      if (case_records[index][287:284] == 4'd1 && case_records[index][9:8] == 2'(slice)) begin
        queue_data.push_back(case_records[index][127:0]);
        queue_gap.push_back(($urandom_range(3) == 0) ? $urandom_range(2) : 0);
        sent++;
      end
    end
    for (int index = 0; index < 4096 && !$isunknown(case_events[index]) && case_events[index] != '0; index++) begin
      if (case_events[index][9:8] == 2'(slice)) begin
        reference.push_back(case_events[index]);
      end
    end
    seen_data.delete();
    drain($sformatf("%s_slice%0d", name, slice));
    if (sent == 0 || seen_data.size() != reference.size()) begin
      $error("%s slice %0d: %0d arrivals gave %0d events, the case expects %0d",
             name, slice, sent, seen_data.size(), reference.size());
      errors++;
    end else begin
      for (int index = 0; index < reference.size(); index++) begin
        if (seen_data[index] !== reference[index]) begin
          $error("%s slice %0d: event %0d is %h, the case expects %h",
                 name, slice, index, seen_data[index], reference[index]);
          errors++;
          break;
        end
      end
    end
    ready_mode = 0;
  endtask

  // Reset while arrivals and events are in flight
  task automatic case_reset_mid_traffic();
    fresh_case();
    ready_mode = 2;
    for (int index = 0; index < 40; index++) begin
      send(10'h1f0 + (index % 3), 2, index, 256, 1, 16'h0001, 0);
    end
    repeat (30) @(posedge clk);
    queue_data.delete();
    queue_gap.delete();
    ready_mode = 0;
    fresh_case();
    send(10'h1f0, 2, 0, 2, 1, 16'h0001, 0);
    send(10'h1f0, 2, 1, 2, 1, 16'h0001, 0);
    drain("reset_mid_traffic");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int seed;
    int rounds;
    errors = 0;
    cycle = 0;
    accepted = 0;
    fired = 0;
    ready_mode = 0;
    ready_percent = 100;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 6;
    end
    void'($urandom(seed));
    model_reset();

    for (int gap = 0; gap < 3; gap++) begin
      case_aba_state(gap);
      case_aba_bank(gap);
      case_abort_single(gap);
      case_done_fields(gap);
    end
    case_duplicates();
    case_stale();
    case_wrap();
    case_abort();
    case_bad_count();
    case_multi_bank();
    case_latency();
    case_rate("one_message", 1, 200, 2);
    case_rate("eight_messages", 8, 200, 1);
    case_reset_mid_traffic();

    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    for (int slice = 0; slice < 4; slice++) begin
      case_project("arrivals_mix", slice);
      case_project("workload", slice);
      case_project("done_fields_mix", slice);
    end

    for (int round = 0; round < rounds; round++) begin
      case_random(round, 2 + (round % 4), 1500, round % 3);
    end

    $display("COVER state from U %0d, from pending write %0d, captured after a stall %0d",
             cover_state_u, cover_state_pw, cover_state_stall);
    $display("COVER word from U %0d, from pending write %0d, captured after a stall %0d",
             cover_word_u, cover_word_pw, cover_word_stall);
    $display("COVER holds for a pending write %0d, double events %0d, full ingress %0d",
             cover_hold, cover_double, cover_full);
    if (errors == 0) begin
      $display("PASS unit scoreboard, %0d cycles", cycle);
    end else begin
      $error("FAIL unit scoreboard, %0d errors", errors);
    end
    $finish;
  end

endmodule
