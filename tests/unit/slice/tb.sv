// ============================================================================
// tb.sv : unit testbench of the slice counter slot and store
// ============================================================================
module tb;
  import tpe_pkg::*;

  // 0 drives the completions into the egress directly, 1 sends arrivals
  // through the whole slice
  parameter bit WHOLE = 1'b0;

  // Longest wait of a configuration access, from the request edge to the
  // response: 64 releases ahead of it, one compare after a walk and the
  // registers on both sides
  localparam int CFG_BOUND = 72;

  // A descriptor posted this long before another one's threshold was met
  // must already be in its list
  localparam int LINK_WINDOW = 160;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic         arr_valid = 1'b0;
  logic         arr_ready;
  logic [127:0] arr_data = '0;
  logic         post_valid = 1'b0;
  logic         post_ready;
  logic [255:0] post_data = '0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;
  logic [63:0]  cpl_data;
  logic         rel_valid;
  logic         rel_ready = 1'b1;
  logic [255:0] rel_data;
  logic         cfg_req_valid = 1'b0;
  logic         cfg_req_write = 1'b0;
  logic [9:0]   cfg_req_addr = '0;
  logic [31:0]  cfg_req_wdata = '0;
  logic         cfg_rsp_valid;
  logic [31:0]  cfg_rsp_rdata;
  logic         cfg_init_done;

  // The scoreboard's side of the egress, driven here without the slice
  logic         event_valid = 1'b0;
  logic         event_ready;
  logic [63:0]  event_data = '0;
  logic         event_increment = 1'b0;
  logic [7:0]   event_ctr = '0;
  logic [3:0]   stat_pulse = '0;

  // ==========================================================================
  // Design
  // ==========================================================================
  if (WHOLE) begin : g_slice
    logic [4:0] scan_out;

    tpe_slice u_slice (
      .clk           (clk),
      .rst_n         (rst_n),
      .arr_valid     (arr_valid),
      .arr_ready     (arr_ready),
      .arr_data      (arr_data),
      .post_valid    (post_valid),
      .post_ready    (post_ready),
      .post_data     (post_data),
      .cpl_valid     (cpl_valid),
      .cpl_ready     (cpl_ready),
      .cpl_data      (cpl_data),
      .rel_valid     (rel_valid),
      .rel_ready     (rel_ready),
      .rel_data      (rel_data),
      .cfg_req_valid (cfg_req_valid),
      .cfg_req_write (cfg_req_write),
      .cfg_req_addr  (cfg_req_addr),
      .cfg_req_wdata (cfg_req_wdata),
      .cfg_rsp_valid (cfg_rsp_valid),
      .cfg_rsp_rdata (cfg_rsp_rdata),
      .cfg_init_done (cfg_init_done),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       (5'd0),
      .scan_out      (scan_out)
    );

    assign event_ready = 1'b0;
  end else begin : g_units
    logic         slice_rst_n;
    logic         initialized;
    logic         counter_init_done;
    logic         inc_valid;
    logic [7:0]   inc_ctr;
    logic         inc_space;
    logic         release_load;
    logic [255:0] release_data;
    logic [1:0]   release_held;
    logic         slot_post_valid;
    logic [7:0]   slot_post_ctr;
    logic [5:0]   slot_post_entry;
    logic [19:0]  slot_post_threshold;
    logic         slot_post_taken;
    logic         slot_post_resolve;
    logic         slot_post_first;
    logic         slot_post_at_head;
    logic         slot_post_at_tail;
    logic [5:0]   slot_post_head;
    logic [19:0]  slot_post_head_threshold;
    logic [5:0]   slot_post_tail;
    logic         slot_post_retry;
    logic         walk_active;
    logic [7:0]   walk_ctr;
    logic         recheck_valid;
    logic [7:0]   recheck_ctr;
    logic         recheck_taken;
    logic [5:0]   lookup_head;
    logic [5:0]   lookup_tail;
    logic [5:0]   head_next;
    logic [19:0]  head_next_threshold;
    logic [19:0]  tail_threshold;
    logic         release_valid;
    logic [5:0]   release_entry;
    logic         cfg_slot_valid;
    logic         cfg_slot_write;
    logic [7:0]   cfg_slot_ctr;
    logic [20:0]  cfg_slot_wdata;
    logic         cfg_slot_taken;
    logic         cfg_slot_done;
    logic [63:0]  cfg_slot_word;

    always_ff @(posedge clk) begin
      slice_rst_n <= rst_n;
    end

    always_ff @(posedge clk) begin
      if (!slice_rst_n) begin
        initialized <= 1'b0;
      end else begin
        initialized <= counter_init_done;
      end
    end

    assign cfg_init_done = initialized;
    assign arr_ready     = 1'b0;

    tpe_slice_egress u_egress (
      .clk             (clk),
      .rst_n           (slice_rst_n),
      .scan_en         (1'b0),
      .event_valid     (event_valid),
      .event_ready     (event_ready),
      .event_data      (event_data),
      .event_increment (event_increment),
      .event_ctr       (event_ctr),
      .inc_valid       (inc_valid),
      .inc_ctr         (inc_ctr),
      .inc_space       (inc_space),
      .cpl_valid       (cpl_valid),
      .cpl_ready       (cpl_ready),
      .cpl_data        (cpl_data),
      .release_load    (release_load),
      .release_data    (release_data),
      .release_held    (release_held),
      .rel_valid       (rel_valid),
      .rel_ready       (rel_ready),
      .rel_data        (rel_data)
    );

    tpe_slice_counter u_counter (
      .clk                 (clk),
      .rst_n               (slice_rst_n),
      .scan_en             (1'b0),
      .init_done           (counter_init_done),
      .inc_valid           (inc_valid),
      .inc_ctr             (inc_ctr),
      .inc_space           (inc_space),
      .post_valid          (slot_post_valid),
      .post_ctr            (slot_post_ctr),
      .post_entry          (slot_post_entry),
      .post_threshold      (slot_post_threshold),
      .post_taken          (slot_post_taken),
      .post_resolve        (slot_post_resolve),
      .post_first          (slot_post_first),
      .post_at_head        (slot_post_at_head),
      .post_at_tail        (slot_post_at_tail),
      .post_head           (slot_post_head),
      .post_head_threshold (slot_post_head_threshold),
      .post_tail           (slot_post_tail),
      .post_retry          (slot_post_retry),
      .walk_active         (walk_active),
      .walk_ctr            (walk_ctr),
      .recheck_valid       (recheck_valid),
      .recheck_ctr         (recheck_ctr),
      .recheck_taken       (recheck_taken),
      .lookup_head         (lookup_head),
      .lookup_tail         (lookup_tail),
      .head_next           (head_next),
      .head_next_threshold (head_next_threshold),
      .tail_threshold      (tail_threshold),
      .release_valid       (release_valid),
      .release_entry       (release_entry),
      .cfg_valid           (cfg_slot_valid),
      .cfg_write           (cfg_slot_write),
      .cfg_ctr             (cfg_slot_ctr),
      .cfg_wdata           (cfg_slot_wdata),
      .cfg_taken           (cfg_slot_taken),
      .cfg_done            (cfg_slot_done),
      .cfg_word            (cfg_slot_word)
    );

    tpe_slice_defer u_defer (
      .clk                      (clk),
      .rst_n                    (slice_rst_n),
      .scan_en                  (1'b0),
      .initialized              (initialized),
      .post_valid               (post_valid),
      .post_ready               (post_ready),
      .post_data                (post_data),
      .slot_post_valid          (slot_post_valid),
      .slot_post_ctr            (slot_post_ctr),
      .slot_post_entry          (slot_post_entry),
      .slot_post_threshold      (slot_post_threshold),
      .slot_post_taken          (slot_post_taken),
      .slot_post_resolve        (slot_post_resolve),
      .slot_post_first          (slot_post_first),
      .slot_post_at_head        (slot_post_at_head),
      .slot_post_at_tail        (slot_post_at_tail),
      .slot_post_head           (slot_post_head),
      .slot_post_head_threshold (slot_post_head_threshold),
      .slot_post_tail           (slot_post_tail),
      .slot_post_retry          (slot_post_retry),
      .walk_active              (walk_active),
      .walk_ctr                 (walk_ctr),
      .recheck_valid            (recheck_valid),
      .recheck_ctr              (recheck_ctr),
      .recheck_taken            (recheck_taken),
      .lookup_head              (lookup_head),
      .lookup_tail              (lookup_tail),
      .head_next                (head_next),
      .head_next_threshold      (head_next_threshold),
      .tail_threshold           (tail_threshold),
      .release_valid            (release_valid),
      .release_entry            (release_entry),
      .release_held             (release_held),
      .release_load             (release_load),
      .release_data             (release_data)
    );

    tpe_slice_cfg u_cfg (
      .clk            (clk),
      .rst_n          (slice_rst_n),
      .scan_en        (1'b0),
      .cfg_req_valid  (cfg_req_valid),
      .cfg_req_write  (cfg_req_write),
      .cfg_req_addr   (cfg_req_addr),
      .cfg_req_wdata  (cfg_req_wdata),
      .cfg_rsp_valid  (cfg_rsp_valid),
      .cfg_rsp_rdata  (cfg_rsp_rdata),
      .stat_duplicate (stat_pulse[0]),
      .stat_stale     (stat_pulse[1]),
      .stat_error     (stat_pulse[2]),
      .stat_abort     (stat_pulse[3]),
      .slot_valid     (cfg_slot_valid),
      .slot_write     (cfg_slot_write),
      .slot_ctr       (cfg_slot_ctr),
      .slot_wdata     (cfg_slot_wdata),
      .slot_taken     (cfg_slot_taken),
      .slot_done      (cfg_slot_done),
      .slot_word      (cfg_slot_word)
    );
  end

  // ==========================================================================
  // Reference model
  // ==========================================================================
  typedef struct {
    int           threshold;
    int           order;
    int           id;
    int           accepted;
    int           met;
    logic [255:0] data;
  } pending_t;

  pending_t     pending [256][$];
  int           count_model [256];
  bit           overflow_model [256];
  int           released_ids [256][$];
  int           release_cycles [256][$];
  int           post_sequence = 0;
  int           outstanding = 0;
  int           next_id = 1;
  logic [63:0]  expected_cpl [$];
  int           released_total = 0;
  int           completed_total = 0;

  function automatic logic [255:0] descriptor(int ctr, int threshold, int id);
    logic [255:0] data;
    data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    data[DESC_CTR_LSB +: 10] = 10'(ctr);
    data[DESC_THR_LSB +: 20] = 20'(threshold);
    data[61:30]              = 32'(id);
    return data;
  endfunction

  function automatic void model_post(logic [255:0] data);
    pending_t entry;
    int       ctr;
    int       place;
    ctr             = int'(data[DESC_CTR_LSB +: 8]);
    entry.threshold = int'(data[DESC_THR_LSB +: 20]);
    entry.order     = post_sequence;
    entry.id        = int'(data[61:30]);
    entry.accepted  = cycle + 1;
    entry.met       = -1;
    entry.data      = data;
    post_sequence++;
    outstanding++;
    place = pending[ctr].size();
    for (int index = 0; index < pending[ctr].size(); index++) begin
      if (pending[ctr][index].threshold > entry.threshold) begin
        place = index;
        break;
      end
    end
    pending[ctr].insert(place, entry);
    model_met(ctr);
  endfunction

  // Notes when each descriptor's threshold is first met
  function automatic void model_met(int ctr);
    for (int index = 0; index < pending[ctr].size(); index++) begin
      if ((pending[ctr][index].met < 0) && (pending[ctr][index].threshold <= count_model[ctr])) begin
        pending[ctr][index].met = cycle + 1;
      end
    end
  endfunction

  function automatic void model_increment(int ctr);
    if (count_model[ctr] == 'hFFFFF) begin
      overflow_model[ctr] = 1'b1;
    end else begin
      count_model[ctr]++;
    end
    model_met(ctr);
  endfunction

  function automatic void model_release(logic [255:0] data);
    int ctr;
    int found;
    ctr   = int'(data[DESC_CTR_LSB +: 8]);
    found = -1;
    for (int index = 0; index < pending[ctr].size(); index++) begin
      if (pending[ctr][index].data == data) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      $display("ERROR cycle %0d: release of id %0d on counter %0d was not posted or is repeated",
               cycle, int'(data[61:30]), ctr);
      errors++;
      return;
    end
    if (pending[ctr][found].threshold > count_model[ctr]) begin
      $display("ERROR cycle %0d: id %0d on counter %0d released at count %0d below threshold %0d",
               cycle, pending[ctr][found].id, ctr, count_model[ctr], pending[ctr][found].threshold);
      errors++;
    end
    for (int index = 0; index < found; index++) begin
      if (pending[ctr][index].accepted + LINK_WINDOW < pending[ctr][found].met) begin
        $display("ERROR cycle %0d: id %0d on counter %0d released ahead of id %0d",
                 cycle, pending[ctr][found].id, ctr, pending[ctr][index].id);
        errors++;
      end
    end
    released_ids[ctr].push_back(pending[ctr][found].id);
    release_cycles[ctr].push_back(cycle);
    pending[ctr].delete(found);
    outstanding--;
    released_total++;
  endfunction

  // ==========================================================================
  // Port monitors
  // ==========================================================================
  logic         cpl_held = 1'b0;
  logic [63:0]  cpl_held_data;
  logic         rel_held = 1'b0;
  logic [255:0] rel_held_data;
  int           first_cpl_cycle;
  int           first_rel_cycle;

  always @(negedge clk) begin
    if (rst_n) begin
      if (cpl_held && (!cpl_valid || (cpl_data != cpl_held_data))) begin
        $display("ERROR cycle %0d: completion changed before its transfer", cycle);
        errors++;
      end
      if (rel_held && (!rel_valid || (rel_data != rel_held_data))) begin
        $display("ERROR cycle %0d: release changed before its transfer", cycle);
        errors++;
      end
      cpl_held      = cpl_valid && !cpl_ready;
      cpl_held_data = cpl_data;
      rel_held      = rel_valid && !rel_ready;
      rel_held_data = rel_data;

      if (cpl_valid && (first_cpl_cycle < 0)) begin
        first_cpl_cycle = cycle;
      end
      if (rel_valid && (first_rel_cycle < 0)) begin
        first_rel_cycle = cycle;
      end

      if (cpl_valid && cpl_ready) begin
        if (expected_cpl.size() == 0) begin
          $display("ERROR cycle %0d: completion %h not expected", cycle, cpl_data);
          errors++;
        end else begin
          if (cpl_data != expected_cpl[0]) begin
            $display("ERROR cycle %0d: completion %h, expected %h", cycle, cpl_data, expected_cpl[0]);
            errors++;
          end
          void'(expected_cpl.pop_front());
          completed_total++;
        end
      end
      if (rel_valid && rel_ready) begin
        model_release(rel_data);
      end
    end else begin
      cpl_held = 1'b0;
      rel_held = 1'b0;
    end
  end

  // ==========================================================================
  // Port readiness
  // ==========================================================================
  // 0 always ready, 1 random, 2 never
  int cpl_mode = 0;
  int rel_mode = 0;

  always @(posedge clk) begin
    #1;
    cpl_ready = (cpl_mode == 0) || ((cpl_mode == 1) && ($urandom_range(0, 1) == 1));
    rel_ready = (rel_mode == 0) || ((rel_mode == 1) && ($urandom_range(0, 3) != 0));
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================
  typedef struct {
    logic [255:0] data;
    int           delay;
  } post_item_t;

  typedef struct {
    int ctr;
    int delay;
    bit error;
  } inc_item_t;

  post_item_t post_queue [$];
  inc_item_t  inc_queue [$];
  int         message_gen [256];
  int         next_slot = 0;
  int         last_inc_edge;
  int         error_arrivals = 0;
  int         post_wait_max = 0;

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  initial begin : post_driver
    post_item_t item;
    int         start;
    forever begin
      while (post_queue.size() == 0) begin
        tick();
      end
      item = post_queue.pop_front();
      ticks(item.delay);
      post_valid = 1'b1;
      post_data  = item.data;
      start      = cycle;
      forever begin
        @(negedge clk);
        if (post_ready) begin
          break;
        end
        tick();
      end
      model_post(item.data);
      if (cycle - start > post_wait_max) begin
        post_wait_max = cycle - start;
      end
      tick();
      post_valid = 1'b0;
    end
  end

  // Each increment is one completion: a one-packet message through the whole
  // slice, or the scoreboard's event at the egress
  initial begin : inc_driver
    inc_item_t    item;
    logic [63:0]  cpl;
    logic [127:0] arrival;
    int           slot;
    int           tag;
    forever begin
      while (inc_queue.size() == 0) begin
        tick();
      end
      item = inc_queue.pop_front();
      ticks(item.delay);
      slot = next_slot;
      next_slot = (next_slot + 1) % 256;
      message_gen[slot] = (message_gen[slot] + 1) % 256;
      tag = $urandom_range(0, 65535);
      cpl = '0;
      cpl[CPL_MSG_LSB +: 10]   = 10'(slot);
      cpl[CPL_GEN_LSB +: 8]    = 8'(message_gen[slot]);
      cpl[CPL_CTR_LSB +: 10]   = 10'(item.ctr);
      cpl[CPL_TAG_LSB +: 16]   = 16'(tag);
      cpl[CPL_COUNT_LSB +: 9]  = 9'd1;
      cpl[CPL_RECV_LSB +: 9]   = 9'd1;
      if (WHOLE) begin
        arrival = '0;
        arrival[ARR_MSG_LSB +: 10]  = 10'(slot);
        arrival[ARR_GEN_LSB +: 8]   = 8'(message_gen[slot]);
        arrival[ARR_PKT_LSB +: 8]   = 8'd0;
        arrival[ARR_COUNT_LSB +: 9] = item.error ? 9'd0 : 9'd1;
        arrival[ARR_CTR_LSB +: 8]   = 8'(item.ctr);
        arrival[ARR_TAG_LSB +: 16]  = 16'(tag);
        arrival[127:100]            = 28'(next_id);
        arr_valid = 1'b1;
        arr_data  = arrival;
        forever begin
          @(negedge clk);
          if (arr_ready) begin
            break;
          end
          tick();
        end
      end else if (item.error) begin
        stat_pulse[2] = 1'b1;
      end else begin
        event_valid     = 1'b1;
        event_data      = cpl;
        event_ctr       = 8'(item.ctr);
        event_increment = 1'b1;
        forever begin
          @(negedge clk);
          if (event_ready) begin
            break;
          end
          tick();
        end
      end
      if (item.error) begin
        error_arrivals++;
      end else begin
        expected_cpl.push_back(cpl);
        model_increment(item.ctr);
      end
      last_inc_edge = cycle + 1;
      tick();
      arr_valid   = 1'b0;
      event_valid = 1'b0;
      stat_pulse  = '0;
    end
  end

  task automatic post(int ctr, int threshold, int delay = 0, output int id);
    post_item_t item;
    id         = next_id;
    next_id++;
    item.data  = descriptor(ctr, threshold, id);
    item.delay = delay;
    post_queue.push_back(item);
  endtask

  task automatic increment(int ctr, int delay = 0);
    inc_item_t item;
    item.ctr   = ctr;
    item.delay = delay;
    item.error = 1'b0;
    inc_queue.push_back(item);
  endtask

  task automatic increments(int ctr, int number, int delay = 0);
    repeat (number) increment(ctr, delay);
  endtask

  // ==========================================================================
  // Configuration access
  // ==========================================================================
  int cfg_latency_max = 0;

  task automatic cfg_access(bit write, logic [9:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int start;
    cfg_req_valid = 1'b1;
    cfg_req_write = write;
    cfg_req_addr  = addr;
    cfg_req_wdata = wdata;
    start         = cycle + 1;
    tick();
    cfg_req_valid = 1'b0;
    cfg_req_wdata = {$urandom()};
    forever begin
      @(negedge clk);
      if (cfg_rsp_valid) begin
        break;
      end
      if (cycle - start > 4 * CFG_BOUND) begin
        $display("ERROR cycle %0d: no response to the access of %h", cycle, addr);
        errors++;
        break;
      end
    end
    rdata = cfg_rsp_rdata;
    if (cycle - start > cfg_latency_max) begin
      cfg_latency_max = cycle - start;
    end
    tick();
  endtask

  task automatic write_count(int ctr, int value, bit overflow = 1'b0);
    logic [31:0] rdata;
    count_model[ctr]    = value;
    overflow_model[ctr] = overflow;
    model_met(ctr);
    cfg_access(1'b1, {1'b0, 8'(ctr), 1'b0}, {11'd0, overflow, 20'(value)}, rdata);
    if (rdata != 32'd0) begin
      $display("ERROR cycle %0d: write response %h", cycle, rdata);
      errors++;
    end
  endtask

  // Waits until every queue is empty and the ports stay quiet
  task automatic drain(int quiet_cycles = 120);
    int quiet;
    cpl_mode = 0;
    rel_mode = 0;
    while ((post_queue.size() != 0) || (inc_queue.size() != 0) || post_valid || arr_valid || event_valid) begin
      tick();
    end
    quiet = 0;
    while (quiet < quiet_cycles) begin
      tick();
      quiet = (cpl_valid || rel_valid) ? 0 : quiet + 1;
    end
  endtask

  task automatic check_counter(int ctr);
    logic [31:0] rdata;
    logic [31:0] expected;
    cfg_access(1'b0, {1'b0, 8'(ctr), 1'b0}, '0, rdata);
    expected = {11'd0, overflow_model[ctr], 20'(count_model[ctr])};
    if (rdata != expected) begin
      $display("ERROR cycle %0d: COUNT of counter %0d is %h, expected %h", cycle, ctr, rdata, expected);
      errors++;
    end
    cfg_access(1'b0, {1'b0, 8'(ctr), 1'b1}, '0, rdata);
    expected = (pending[ctr].size() == 0) ? 32'd0 : {1'b1, 11'd0, 20'(pending[ctr][0].threshold)};
    if (rdata != expected) begin
      $display("ERROR cycle %0d: THRESHOLD of counter %0d is %h, expected %h", cycle, ctr, rdata, expected);
      errors++;
    end
    if ((pending[ctr].size() != 0) && (pending[ctr][0].threshold <= count_model[ctr])) begin
      $display("ERROR cycle %0d: counter %0d keeps id %0d with its threshold met",
               cycle, ctr, pending[ctr][0].id);
      errors++;
    end
  endtask

  task automatic expect_order(string name, int ctr, int ids [$]);
    bit same;
    same = (released_ids[ctr].size() == ids.size());
    for (int index = 0; same && (index < ids.size()); index++) begin
      same = (released_ids[ctr][index] == ids[index]);
    end
    if (!same) begin
      $display("ERROR %s: counter %0d released %p, expected %p", name, ctr, released_ids[ctr], ids);
      errors++;
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  // An increment taken at edge T reaches the completion register at T, or at
  // N + 3 for an arrival taken at N, and the release register by T + 5
  task automatic case_latency();
    int id;
    int taken;
    post(1, 1, 0, id);
    drain();
    first_cpl_cycle = -1;
    first_rel_cycle = -1;
    increment(1);
    while (first_rel_cycle < 0) begin
      tick();
    end
    taken = last_inc_edge;
    $display("latency: increment taken at %0d, completion at %0d, release at %0d",
             taken, first_cpl_cycle, first_rel_cycle);
    if (first_cpl_cycle != taken + (WHOLE ? 3 : 0)) begin
      $display("ERROR latency: completion register loaded %0d edges after the take",
               first_cpl_cycle - taken);
      errors++;
    end
    if (first_rel_cycle > taken + (WHOLE ? 8 : 5)) begin
      $display("ERROR latency: release register loaded %0d edges after the take",
               first_rel_cycle - taken);
      errors++;
    end
    drain();
    expect_order("latency", 1, {id});
    check_counter(1);
  endtask

  task automatic case_out_of_order();
    int ids [4];
    post(2, 8, 0, ids[0]);
    post(2, 4, 0, ids[1]);
    post(2, 6, 0, ids[2]);
    post(2, 2, 0, ids[3]);
    drain();
    increments(2, 8, 2);
    drain();
    expect_order("thresholds_out_of_order", 2, {ids[3], ids[1], ids[2], ids[0]});
    check_counter(2);
  endtask

  task automatic case_equal();
    int ids [6];
    post(3, 5, 0, ids[0]);
    post(3, 5, 0, ids[1]);
    post(3, 5, 0, ids[2]);
    post(3, 3, 0, ids[3]);
    post(3, 5, 0, ids[4]);
    post(3, 9, 0, ids[5]);
    drain();
    increments(3, 9);
    drain();
    expect_order("equal_thresholds", 3, {ids[3], ids[0], ids[1], ids[2], ids[4], ids[5]});
    check_counter(3);
  endtask

  task automatic case_post_after_met();
    int ids [5];
    increments(4, 7);
    drain();
    post(4, 5, 0, ids[0]);
    post(4, 7, 0, ids[1]);
    post(4, 0, 0, ids[2]);
    post(4, 8, 0, ids[3]);
    drain();
    expect_order("post_after_threshold", 4, {ids[0], ids[1], ids[2]});
    check_counter(4);
    post(4, 3, 0, ids[4]);
    drain();
    expect_order("post_after_threshold", 4, {ids[0], ids[1], ids[2], ids[4]});
    increment(4);
    drain();
    expect_order("post_after_threshold", 4, {ids[0], ids[1], ids[2], ids[4], ids[3]});
    check_counter(4);
  endtask

  task automatic case_count_write();
    int ids [4];
    post(5, 100, 0, ids[0]);
    post(5, 200, 0, ids[1]);
    post(5, 300, 0, ids[2]);
    post(5, 200, 0, ids[3]);
    drain();
    write_count(5, 250);
    drain();
    expect_order("count_write_release", 5, {ids[0], ids[1], ids[3]});
    check_counter(5);
    write_count(5, 300, 1'b1);
    drain();
    expect_order("count_write_release", 5, {ids[0], ids[1], ids[3], ids[2]});
    check_counter(5);
    write_count(5, 7);
    drain();
    check_counter(5);
  endtask

  task automatic case_saturation();
    int id;
    write_count(6, 'hFFFFE);
    post(6, 'hFFFFF, 0, id);
    drain();
    check_counter(6);
    increments(6, 3, 1);
    drain();
    expect_order("saturation", 6, {id});
    check_counter(6);
  endtask

  // Increments one, two and three cycles apart on one counter, with a
  // release due at every second count
  task automatic case_gaps();
    int ids [$];
    int id;
    for (int gap = 1; gap <= 3; gap++) begin
      ids = {};
      for (int threshold = 2; threshold <= 24; threshold += 2) begin
        post(10 + gap, threshold, 0, id);
        ids.push_back(id);
      end
      drain();
      for (int number = 0; number < 24; number++) begin
        increment(10 + gap, gap - 1);
      end
      drain();
      expect_order("same_counter_gap", 10 + gap, ids);
      check_counter(10 + gap);
    end
  endtask

  // Two counters increment alternately, so each finds its word in the
  // pending register or the table
  task automatic case_interleave();
    for (int number = 0; number < 30; number++) begin
      increment(15 + (number % 3));
    end
    drain();
    for (int ctr = 15; ctr < 18; ctr++) begin
      check_counter(ctr);
    end
  endtask

  task automatic case_post_race();
    int id;
    int ctr;
    for (int offset = -4; offset <= 4; offset++) begin
      ctr = 24 + offset;
      increments(ctr, 4);
      drain();
      if (offset < 0) begin
        increment(ctr, -offset);
        post(ctr, 5, 0, id);
      end else begin
        post(ctr, 5, offset, id);
        increment(ctr);
      end
      drain();
      expect_order("post_race_increment", ctr, {id});
      check_counter(ctr);
    end
  endtask

  // Count 9 with A(10) and B(30), optionally with fillers at 15 between them.
  // P(20) walks while an increment makes the count 10; A may only leave once
  // P is linked, and P must leave at 20.
  task automatic case_walk_release();
    int ids [$];
    int id_a;
    int id_b;
    int id_p;
    int ctr;
    ctr = 40;
    for (int fill = 0; fill <= 12; fill += 12) begin
      for (int offset = 0; offset <= 14; offset++) begin
        ids = {};
        write_count(ctr, 9);
        post(ctr, 10, 0, id_a);
        ids.push_back(id_a);
        for (int number = 0; number < fill; number++) begin
          post(ctr, 15, 0, id_p);
          ids.push_back(id_p);
        end
        post(ctr, 30, 0, id_b);
        drain();
        post(ctr, 20, 0, id_p);
        increment(ctr, offset);
        drain();
        expect_order("walk_against_release", ctr, {id_a});
        check_counter(ctr);
        increments(ctr, 10);
        drain();
        ids.push_back(id_p);
        expect_order("walk_against_release", ctr, ids);
        check_counter(ctr);
        increments(ctr, 10);
        drain();
        ids.push_back(id_b);
        expect_order("walk_against_release", ctr, ids);
        check_counter(ctr);
        ctr++;
      end
    end
  endtask

  // Posts with met thresholds take entries that a release burst is freeing
  task automatic case_burst_met();
    int id;
    for (int threshold = 1; threshold <= 40; threshold++) begin
      post(80, threshold, 0, id);
    end
    drain();
    rel_mode = 2;
    write_count(80, 40);
    ticks(20);
    rel_mode = 1;
    for (int number = 0; number < 16; number++) begin
      post(81, 0, 0, id);
    end
    ticks(10);
    rel_mode = 0;
    for (int number = 0; number < 8; number++) begin
      post(82, number % 3, 0, id);
    end
    drain();
    if (released_ids[80].size() != 40 || released_ids[81].size() != 16 || released_ids[82].size() != 3) begin
      $display("ERROR post_met_during_burst: released %0d, %0d and %0d",
               released_ids[80].size(), released_ids[81].size(), released_ids[82].size());
      errors++;
    end
    write_count(82, 2);
    drain();
    for (int ctr = 80; ctr <= 82; ctr++) begin
      check_counter(ctr);
    end
  endtask

  // A long burst on one counter, started by a count write, while more posts
  // of that counter arrive at a swept offset and land in the middle of the
  // list. With walk_first, one post walks most of the list as the write
  // arrives and another waits behind it for the compare after the walk.
  // The burst must keep one release every two cycles, with two more for
  // each post that joins it and for one post sent back.
  task automatic case_burst_rate(bit walk_first);
    localparam int LENGTH = 40;
    int by_threshold [LENGTH + 1];
    int expected [$];
    int id;
    int walker;
    int late;
    int ctr;
    int span;
    int span_max;
    int releases;
    span_max = 0;
    releases = walk_first ? LENGTH + 2 : LENGTH + 1;
    for (int offset = 0; offset < 10; offset++) begin
      ctr = (walk_first ? 210 : 200) + offset;
      for (int number = 0; number < LENGTH; number++) begin
        post(ctr, 1 + (number * 7) % LENGTH, 0, id);
        by_threshold[1 + (number * 7) % LENGTH] = id;
      end
      drain();
      if (walk_first) begin
        post(ctr, LENGTH - 1, 0, walker);
        ticks(10 + offset);
      end
      post(ctr, LENGTH / 2, walk_first ? 0 : offset, late);
      write_count(ctr, LENGTH);
      drain();

      expected = {};
      for (int threshold = 1; threshold <= LENGTH; threshold++) begin
        expected.push_back(by_threshold[threshold]);
        if (threshold == LENGTH / 2) begin
          expected.push_back(late);
        end
        if (walk_first && (threshold == LENGTH - 1)) begin
          expected.push_back(walker);
        end
      end
      expect_order("release_burst", ctr, expected);
      check_counter(ctr);

      span = release_cycles[ctr][$] - release_cycles[ctr][0] + 1;
      if (span > span_max) begin
        span_max = span;
      end
      if (span > 2 * releases + 6) begin
        $display("ERROR release_burst: %0d releases of counter %0d took %0d cycles with the post at offset %0d",
                 releases, ctr, span, offset);
        errors++;
      end
    end
    $display("release burst: longest %0d cycles for %0d releases", span_max, releases);
  endtask

  // A full store holds post_ready low until a release read frees an entry
  task automatic case_full_store();
    int id;
    int extra;
    if (outstanding != 0) begin
      $display("ERROR full_store: %0d descriptors left by earlier cases", outstanding);
      errors++;
    end
    for (int number = 0; number < 64; number++) begin
      post(90 + (number % 4), 1000 + number, 0, id);
    end
    drain();
    if (outstanding != 64) begin
      $display("ERROR full_store: %0d descriptors stored", outstanding);
      errors++;
    end
    post(94, 5, 0, extra);
    ticks(100);
    if (outstanding != 64 || post_queue.size() != 0 || !post_valid) begin
      $display("ERROR full_store: a post was taken with the store full");
      errors++;
    end
    write_count(90, 1000);
    drain();
    if (released_ids[90].size() != 1 || outstanding != 64) begin
      $display("ERROR full_store: the post did not take the freed entry");
      errors++;
    end
    for (int ctr = 90; ctr < 94; ctr++) begin
      write_count(ctr, 2000);
    end
    increments(94, 5);
    drain();
    if (outstanding != 0) begin
      $display("ERROR full_store: %0d descriptors left", outstanding);
      errors++;
    end
    for (int ctr = 90; ctr <= 94; ctr++) begin
      check_counter(ctr);
    end
  endtask

  // Past the credit rule: 64 releases wait behind a held release port, two
  // of them in the egress, and two more posts take the entries those freed,
  // so the release queue holds all 64 entries
  task automatic case_queue_full();
    int ids [$];
    int id;
    for (int number = 0; number < 64; number++) begin
      post(96 + (number % 2), 500, 0, id);
    end
    drain();
    rel_mode = 2;
    write_count(96, 500);
    write_count(97, 500);
    ticks(100);
    post(96, 0, 0, id);
    post(97, 0, 0, id);
    ticks(100);
    rel_mode = 0;
    drain();
    if (outstanding != 0 || released_ids[96].size() != 33 || released_ids[97].size() != 33) begin
      $display("ERROR queue_full: %0d left, %0d and %0d released",
               outstanding, released_ids[96].size(), released_ids[97].size());
      errors++;
    end
    check_counter(96);
    check_counter(97);
  endtask

  // Release and completion ports held off for hundreds of cycles
  task automatic case_backpressure();
    int ids [$];
    int id;
    for (int threshold = 1; threshold <= 30; threshold++) begin
      post(100, threshold, 0, id);
      ids.push_back(id);
    end
    drain();
    rel_mode = 2;
    cpl_mode = 2;
    increments(100, 30);
    ticks(600);
    if (released_ids[100].size() != 0) begin
      $display("ERROR long_backpressure: a release left with rel_ready low");
      errors++;
    end
    cpl_mode = 1;
    ticks(200);
    rel_mode = 1;
    drain();
    expect_order("long_backpressure", 100, ids);
    check_counter(100);
  endtask

  // Configuration accesses while two counters release in bursts
  task automatic case_cfg_bound();
    logic [31:0] rdata;
    int          start_max;
    int          id;
    for (int number = 0; number < 30; number++) begin
      post(110, 1, 0, id);
      post(111, 1, 0, id);
    end
    drain();
    start_max = cfg_latency_max;
    cfg_latency_max = 0;
    increment(110);
    increment(111);
    while (inc_queue.size() != 0 || event_valid || arr_valid) begin
      tick();
    end
    for (int number = 0; number < 6; number++) begin
      cfg_access(1'b0, {1'b0, 8'd112, 1'b0}, '0, rdata);
    end
    for (int number = 0; number < 200; number++) begin
      increment(113 + (number % 4));
    end
    for (int number = 0; number < 40; number++) begin
      cfg_access(1'b0, {1'b0, 8'(113 + (number % 4)), 1'(number % 2)}, '0, rdata);
    end
    drain();
    $display("configuration access: longest %0d cycles under bursts", cfg_latency_max);
    if (cfg_latency_max > CFG_BOUND) begin
      $display("ERROR cfg_bound: %0d cycles", cfg_latency_max);
      errors++;
    end
    if (start_max > cfg_latency_max) begin
      cfg_latency_max = start_max;
    end
    for (int ctr = 110; ctr < 117; ctr++) begin
      check_counter(ctr);
    end
  endtask

  task automatic case_status();
    logic [31:0] rdata;
    inc_item_t   item;
    item.ctr   = 0;
    item.delay = 1;
    item.error = 1'b1;
    repeat (5) inc_queue.push_back(item);
    drain();
    cfg_access(1'b0, {1'b1, 7'd0, 2'd2}, '0, rdata);
    if (rdata != 32'(error_arrivals)) begin
      $display("ERROR status: ERRORS reads %0d, expected %0d", rdata, error_arrivals);
      errors++;
    end
    cfg_access(1'b1, {1'b1, 7'd0, 2'd2}, 32'd77, rdata);
    cfg_access(1'b0, {1'b1, 7'd0, 2'd0}, '0, rdata);
    if (rdata != 32'd0) begin
      $display("ERROR status: DUPLICATES reads %0d", rdata);
      errors++;
    end
    if (!WHOLE) begin
      for (int index = 0; index < 4; index++) begin
        for (int number = 0; number <= index; number++) begin
          stat_pulse[index] = 1'b1;
          tick();
          stat_pulse = '0;
        end
      end
      tick();
      for (int index = 0; index < 4; index++) begin
        cfg_access(1'b0, {1'b1, 7'd0, 2'(index)}, '0, rdata);
        if (rdata != 32'(index + 1 + ((index == 2) ? error_arrivals : 0))) begin
          $display("ERROR status: counter %0d reads %0d", index, rdata);
          errors++;
        end
      end
    end
    cfg_access(1'b1, {1'b0, 8'd120, 1'b1}, 32'd55, rdata);
    check_counter(120);
  endtask

  // The lower half of a status counter carries into the upper half
  task automatic case_status_carry();
    logic [31:0] rdata;
    logic [31:0] start_value;
    cfg_access(1'b0, {1'b1, 7'd0, 2'd1}, '0, start_value);
    stat_pulse[1] = 1'b1;
    ticks(65537);
    stat_pulse[1] = 1'b0;
    tick();
    cfg_access(1'b0, {1'b1, 7'd0, 2'd1}, '0, rdata);
    if (rdata != start_value + 32'd65537) begin
      $display("ERROR status_carry: STALE reads %h after %h and 65537 events", rdata, start_value);
      errors++;
    end
  endtask

  task automatic case_random(int round, int posts, int counters);
    int          ctr;
    int          id;
    int          base;
    logic [31:0] rdata;
    base = 130 + 8 * (round % 8);
    cpl_mode = 1;
    rel_mode = 1;
    for (int number = 0; number < posts; number++) begin
      ctr = base + $urandom_range(0, counters - 1);
      if (outstanding + post_queue.size() < 60) begin
        post(ctr, count_model[ctr] + $urandom_range(0, 12), $urandom_range(0, 3), id);
      end
      repeat ($urandom_range(0, 3)) begin
        increment(base + $urandom_range(0, counters - 1), $urandom_range(0, 2));
      end
      if ($urandom_range(0, 7) == 0) begin
        cfg_access(1'b0, {1'b0, 8'(base + $urandom_range(0, counters - 1)), 1'($urandom_range(0, 1))}, '0, rdata);
      end
      while (post_queue.size() > 4 || inc_queue.size() > 8) begin
        tick();
      end
    end
    drain();
    for (int index = 0; index < counters; index++) begin
      check_counter(base + index);
    end
    ctr = base + $urandom_range(0, counters - 1);
    write_count(ctr, count_model[ctr] + $urandom_range(0, 20));
    drain();
    check_counter(ctr);
  endtask

  // ==========================================================================
  // Arrival rate under release bursts
  // ==========================================================================
  int arrival_edges [$];
  int stream_start = -1;
  bit rate_watch   = 1'b0;

  always @(negedge clk) begin
    if (rate_watch && arr_valid) begin
      if (stream_start < 0) begin
        stream_start = cycle + 1;
      end
      if (arr_ready) begin
        arrival_edges.push_back(cycle + 1);
      end
    end
  end

  // Descriptors still in the store are lost with it, so the model drops
  // them at the same time
  task automatic core_reset();
    if (expected_cpl.size() != 0) begin
      $display("ERROR cycle %0d: %0d completions never left before the reset", cycle, expected_cpl.size());
      errors++;
      expected_cpl = {};
    end
    rst_n = 1'b0;
    ticks(8);
    for (int ctr = 0; ctr < 256; ctr++) begin
      count_model[ctr]    = 0;
      overflow_model[ctr] = 1'b0;
      pending[ctr].delete();
      released_ids[ctr].delete();
      release_cycles[ctr].delete();
    end
    outstanding    = 0;
    error_arrivals = 0;
    rst_n = 1'b1;
    while (!cfg_init_done || !post_ready || (WHOLE && !arr_ready)) begin
      tick();
    end
  endtask

  // After a core reset, each bursting counter gets DEPTH descriptors of
  // threshold 1, posted in turn. The stream opens with one message on each
  // of them, so all the bursts start together, and 120 new messages follow
  // back to back on counters without descriptors. With SHARED every third
  // of those completes on a bursting counter instead. STRIDE spaces the
  // bursting counters. The burst bench holds the releases to their bound
  // (Caxito-TPE interface, section 7.4), so the wait for the last ones here
  // is only a limit.
  task automatic case_arrival_rate(string name, int bursting, int depth, bit shared, int stride = 1,
                                   bit walker = 1'b0);
    localparam int FIRST     = 8;
    localparam int OTHERS    = 64;
    localparam int SPREAD    = 32;
    localparam int FOLLOWING = 120;
    localparam int SETTLE    = 512;
    int ids [8][$];
    int id;
    int number;
    int span;
    int bound;
    int excess;
    int worst;
    int worst_first;
    int worst_length;
    int release_first;
    int release_last;
    int base;
    int tails [8];
    int walker_id;

    // Spaced counters lie above the others
    base = (stride == 1) ? FIRST : OTHERS + SPREAD + 4;

    core_reset();

    // Posts
    for (int index = 0; index < bursting * depth; index++) begin
      post(base + stride * (index % bursting), 1, 0, id);
      ids[index % bursting].push_back(id);
    end

    // With WALKER each list ends in a tail at 9, and a post at 3 to the
    // second counter, sent 10 cycles into the stream, must walk its list
    if (walker) begin
      for (int ctr = 0; ctr < bursting; ctr++) begin
        post(base + stride * ctr, 9, 0, id);
        tails[ctr] = id;
      end
    end
    drain();

    // Stream
    arrival_edges.delete();
    stream_start = -1;
    rate_watch   = 1'b1;
    for (int ctr = 0; ctr < bursting; ctr++) begin
      increment(base + stride * ctr);
    end
    for (int index = 0; index < FOLLOWING; index++) begin
      if (shared && (index % 3 == 0)) begin
        increment(base + stride * ((index / 3) % bursting));
      end else begin
        increment(OTHERS + index % SPREAD);
      end
    end
    if (walker) begin
      post(base + stride, 3, 10, walker_id);
    end
    while ((inc_queue.size() != 0) || arr_valid || event_valid) begin
      tick();
    end
    rate_watch = 1'b0;
    drain(SETTLE);

    // The tails and the walking post leave once the counts reach 9
    if (walker) begin
      for (int ctr = 0; ctr < bursting; ctr++) begin
        write_count(base + stride * ctr, 9);
      end
      drain();
      ids[1].push_back(walker_id);
      for (int ctr = 0; ctr < bursting; ctr++) begin
        ids[ctr].push_back(tails[ctr]);
      end
    end

    // Releases and counts
    for (int ctr = 0; ctr < bursting; ctr++) begin
      expect_order(name, base + stride * ctr, ids[ctr]);
      check_counter(base + stride * ctr);
    end
    for (int ctr = OTHERS; ctr < OTHERS + SPREAD; ctr++) begin
      check_counter(ctr);
    end
    if (outstanding != 0) begin
      $display("ERROR %s: %0d descriptors never released", name, outstanding);
      errors++;
    end
    if (expected_cpl.size() != 0) begin
      $display("ERROR %s: %0d completions never left", name, expected_cpl.size());
      errors++;
    end

    // The units build drives completions into the egress, which has no
    // arrival rate of its own
    if (!WHOLE) begin
      $display("%s: arrival rate not measured in the units build", name);
      return;
    end

    // Whole stream
    number = arrival_edges.size();
    if (number != bursting + FOLLOWING) begin
      $display("ERROR %s: %0d arrivals seen, %0d sent", name, number, bursting + FOLLOWING);
      errors++;
      return;
    end
    span  = arrival_edges[number - 1] - stream_start + 1;
    bound = 2 * number + 16;
    if (span > bound) begin
      $display("ERROR %s: %0d arrivals took %0d cycles, bound %0d", name, number, span, bound);
      errors++;
    end

    // Every window
    worst = -bound;
    for (int first = 0; first < number; first++) begin
      for (int last = first; last < number; last++) begin
        excess = arrival_edges[last] - arrival_edges[first] - (2 * (last - first + 1) + 16);
        if (excess > worst) begin
          worst        = excess;
          worst_first  = first;
          worst_length = last - first + 1;
        end
      end
    end
    if (worst > 0) begin
      $display("ERROR %s: arrivals %0d to %0d took %0d cycles, bound %0d", name, worst_first,
               worst_first + worst_length - 1,
               arrival_edges[worst_first + worst_length - 1] - arrival_edges[worst_first],
               2 * worst_length + 16);
      errors++;
    end

    // Release edges, from the stream's first edge
    release_first = cycle;
    release_last  = 0;
    for (int ctr = base; ctr < base + stride * bursting; ctr += stride) begin
      if (release_cycles[ctr].size() == 0) begin
        continue;
      end
      if (release_cycles[ctr][0] + 1 < release_first) begin
        release_first = release_cycles[ctr][0] + 1;
      end
      if (release_cycles[ctr][$] + 1 > release_last) begin
        release_last = release_cycles[ctr][$] + 1;
      end
    end
    $display("%s: %0d arrivals in %0d cycles (bound %0d), worst window excess %0d (%0d arrivals from %0d in %0d cycles), releases at +%0d to +%0d",
             name, number, span, bound, worst, worst_length, worst_first,
             arrival_edges[worst_first + worst_length - 1] - arrival_edges[worst_first],
             release_first - stream_start, release_last - stream_start);
  endtask

  // ==========================================================================
  // Coverage of the slot's hazards
  // ==========================================================================
  int cover_lock_held = 0;
  int cover_from_result = 0;
  int cover_from_pending = 0;
  int cover_from_table = 0;
  int cover_continue = 0;
  int cover_read_refused = 0;
  int cover_outcome [4] = '{0, 0, 0, 0};
  int cover_walk_longest = 0;
  int cover_post_behind = 0;
  int cover_post_ahead = 0;
  int cover_post_retry = 0;

  if (!WHOLE) begin : g_cover
    int walk_length = 0;

    always @(negedge clk) begin
      if (g_units.u_counter.k1_valid && g_units.u_counter.lock && g_units.u_counter.armed
          && (g_units.u_counter.new_count >= g_units.u_counter.threshold)) begin
        cover_lock_held++;
      end
      if (g_units.u_counter.update) begin
        if (g_units.u_counter.k1_from_result) begin
          cover_from_result++;
        end else if (g_units.u_counter.k1_from_pending) begin
          cover_from_pending++;
        end else begin
          cover_from_table++;
        end
      end
      if (g_units.u_counter.grant[0]) begin
        cover_continue++;
      end
      if (g_units.u_counter.pending_lost && (g_units.u_counter.request[3] || g_units.u_counter.request[4])) begin
        cover_read_refused++;
      end
      if (g_units.u_counter.post_resolve) begin
        if (g_units.u_counter.post_first) begin
          cover_outcome[0]++;
        end else if (g_units.u_counter.post_at_tail) begin
          cover_outcome[1]++;
        end else if (g_units.u_counter.post_at_head) begin
          cover_outcome[2]++;
        end else begin
          cover_outcome[3]++;
        end
      end
      if (g_units.u_counter.post_valid && g_units.u_counter.post_behind_release) begin
        cover_post_behind++;
      end
      if (g_units.u_counter.grant[3] && g_units.u_counter.post_ahead) begin
        cover_post_ahead++;
      end
      if (g_units.u_defer.walk_start && g_units.u_counter.post_retry) begin
        cover_post_retry++;
      end
      walk_length = g_units.walk_active ? walk_length + 1 : 0;
      if (walk_length > cover_walk_longest) begin
        cover_walk_longest = walk_length;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int rounds;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 12;
    end
    void'($urandom(seed));
    for (int ctr = 0; ctr < 256; ctr++) begin
      count_model[ctr]    = 0;
      overflow_model[ctr] = 1'b0;
      message_gen[ctr]    = 0;
    end

    ticks(6);
    if ($isunknown({arr_ready, post_ready, cpl_valid, rel_valid, cfg_rsp_valid, cfg_init_done})) begin
      $display("ERROR a control output is unknown in reset");
      errors++;
    end
    rst_n = 1'b1;
    while (!cfg_init_done) begin
      tick();
    end
    $display("initialized at cycle %0d", cycle);
    if (post_ready || (WHOLE && !arr_ready)) begin
      tick();
    end

    $display("latency at cycle %0d", cycle);
    case_latency();
    $display("out_of_order at cycle %0d", cycle);
    case_out_of_order();
    $display("equal at cycle %0d", cycle);
    case_equal();
    $display("post_after_met at cycle %0d", cycle);
    case_post_after_met();
    $display("count_write at cycle %0d", cycle);
    case_count_write();
    $display("saturation at cycle %0d", cycle);
    case_saturation();
    $display("gaps at cycle %0d", cycle);
    case_gaps();
    $display("interleave at cycle %0d", cycle);
    case_interleave();
    $display("post_race at cycle %0d", cycle);
    case_post_race();
    $display("walk_release at cycle %0d", cycle);
    case_walk_release();
    $display("burst_met at cycle %0d", cycle);
    case_burst_met();
    $display("burst_rate at cycle %0d", cycle);
    case_burst_rate(1'b0);
    case_burst_rate(1'b1);
    $display("full_store at cycle %0d", cycle);
    case_full_store();
    $display("queue_full at cycle %0d", cycle);
    case_queue_full();
    $display("backpressure at cycle %0d", cycle);
    case_backpressure();
    $display("cfg_bound at cycle %0d", cycle);
    case_cfg_bound();
    $display("status at cycle %0d", cycle);
    case_status();
    if (!WHOLE) begin
      $display("status_carry at cycle %0d", cycle);
      case_status_carry();
    end
    for (int round = 0; round < rounds; round++) begin
      case_random(round, 60, 2 + (round % 4));
    end
    $display("arrival_rate at cycle %0d", cycle);
    case_arrival_rate("arrival_rate_two", 2, 30, 1'b0);
    case_arrival_rate("arrival_rate_three", 3, 20, 1'b0);
    case_arrival_rate("arrival_rate_four", 4, 15, 1'b0);
    case_arrival_rate("arrival_rate_eight", 8, 7, 1'b0);
    case_arrival_rate("arrival_rate_shared", 2, 30, 1'b1);
    case_arrival_rate("arrival_rate_spread", 8, 7, 1'b0, 19);
    case_arrival_rate("arrival_rate_walker", 2, 30, 1'b0, 1, 1'b1);

    if (!WHOLE) begin
      $display("COVER words from the result register %0d, pending register %0d, table %0d",
               cover_from_result, cover_from_pending, cover_from_table);
      $display("COVER repeated releases %0d, reads refused %0d, releases held by a walk %0d",
               cover_continue, cover_read_refused, cover_lock_held);
      $display("COVER posts first %0d, at the tail %0d, at the head %0d, walking %0d, longest walk %0d",
               cover_outcome[0], cover_outcome[1], cover_outcome[2], cover_outcome[3], cover_walk_longest);
      $display("COVER cycles of a post behind a repeated release %0d, posts ahead of one %0d, sent back %0d",
               cover_post_behind, cover_post_ahead, cover_post_retry);
    end
    if (expected_cpl.size() != 0) begin
      $display("ERROR %0d completions never left", expected_cpl.size());
      errors++;
    end
    $display("%0d completions, %0d releases, longest post wait %0d, longest access %0d cycles",
             completed_total, released_total, post_wait_max, cfg_latency_max);
    if (errors == 0) begin
      $display("PASS unit slice, %s, %0d cycles", WHOLE ? "whole" : "units", cycle);
    end else begin
      $error("FAIL unit slice, %s, %0d errors", WHOLE ? "whole" : "units", errors);
    end
    $finish;
  end

  initial begin
    repeat (500000) @(posedge clk);
    $error("FAIL unit slice: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
