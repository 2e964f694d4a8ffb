// ============================================================================
// tpe_slice_ingress.sv : arrival port register, field checks and FIFO
// ============================================================================
module tpe_slice_ingress
  import tpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept,
  input  logic         arr_valid,
  output logic         arr_ready,
  // Bits 127 to 59 carry no field
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] arr_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [9:0]   ev_msg,
  output logic [7:0]   ev_gen,
  output logic [7:0]   ev_pkt,
  output logic [8:0]   ev_count,
  output logic [7:0]   ev_ctr,
  output logic [15:0]  ev_tag,
  output logic         ev_bad
);

  localparam int FIELD_W = ARR_TAG_LSB + 16;
  localparam int DEPTH   = 4;

  // ==========================================================================
  // Port register
  // ==========================================================================
  logic               port_valid;
  logic [FIELD_W-1:0] port_data;
  logic               port_load;
  logic               port_clk;

  assign port_load = arr_valid && arr_ready;

  tpe_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= arr_data[FIELD_W-1:0];
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================
  logic [FIELD_W-1:0] fifo_data [DEPTH];
  logic [1:0]         read_ptr;
  logic [1:0]         write_ptr;
  logic [2:0]         fill;
  logic               fifo_empty;
  logic               fifo_full;
  logic               pop;
  logic               push;
  logic               take_port;
  logic               port_leaves;
  logic [2:0]         fill_next;
  logic               port_valid_next;

  assign fifo_empty = (fill == 3'd0);
  assign fifo_full  = (fill == 3'd4);

  // Head handshake
  assign pop       = !fifo_empty && ev_ready;
  assign take_port = fifo_empty && port_valid && ev_ready;

  // The port register moves into the FIFO whenever it is not taken directly
  assign push        = port_valid && !take_port && (!fifo_full || pop);
  assign port_leaves = take_port || push;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic               entry_load;
    logic               entry_clk;
    logic [FIELD_W-1:0] entry_data;

    assign entry_load = push && (write_ptr == 2'(entry));

    tpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= port_data;
    end

    assign fifo_data[entry] = entry_data;
  end

  assign fill_next       = fill + 3'(push) - 3'(pop);
  assign port_valid_next = port_load || (port_valid && !port_leaves);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr   <= 2'd0;
      write_ptr  <= 2'd0;
      fill       <= 3'd0;
      port_valid <= 1'b0;
      arr_ready  <= 1'b0;
    end else begin
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      fill       <= fill_next;
      port_valid <= port_valid_next;
      arr_ready  <= accept && (!port_valid_next || (fill_next != 3'd4));
    end
  end

  // ==========================================================================
  // Head and field checks
  // ==========================================================================
  // The head is the oldest FIFO entry, or the port register while the FIFO is
  // empty, so ev_valid and the ev fields come from registers through one mux.
  // ev_ready is combinational from the scoreboard, which reads its SRAMs in
  // the same cycle, and the head leaves at each edge where both are high.
  logic [FIELD_W-1:0] head;

  assign head = fifo_empty ? port_data : fifo_data[read_ptr];

  assign ev_valid = port_valid || !fifo_empty;
  assign ev_msg   = head[ARR_MSG_LSB +: 10];
  assign ev_gen   = head[ARR_GEN_LSB +: 8];
  assign ev_pkt   = head[ARR_PKT_LSB +: 8];
  assign ev_count = head[ARR_COUNT_LSB +: 9];
  assign ev_ctr   = head[ARR_CTR_LSB +: 8];
  assign ev_tag   = head[ARR_TAG_LSB +: 16];

  // A count of 0 fails the packet compare
  assign ev_bad = (ev_count > 9'd256) || ({1'b0, ev_pkt} >= ev_count);

endmodule
