// ============================================================================
// tpe_pkg.sv : shared sizes and field positions
// ============================================================================
package tpe_pkg;

  // Sizing
  localparam int NUM_SLICES        = 4;
  localparam int NUM_BANKS         = 4;
  localparam int BANK_BITS         = 256 / NUM_BANKS;
  localparam int MSG_SLOTS         = 256;
  localparam int COUNTERS          = 256;
  localparam int STORE_ENTRIES     = 64;

  // Scan chains
  localparam int SLICE_SCAN_CHAINS = 5;
  localparam int TOP_CLK_CHAINS    = 5;
  localparam int TOP_HCLK_CHAINS   = 1;
  localparam int TOP_SCAN_CHAINS   = NUM_SLICES * SLICE_SCAN_CHAINS + TOP_CLK_CHAINS + TOP_HCLK_CHAINS;

  // Port widths
  localparam int ARR_W  = 128;
  localparam int POST_W = 256;
  localparam int CPL_W  = 64;
  localparam int REL_W  = 256;

  // Arrival event fields
  localparam int ARR_MSG_LSB    = 0;    // 10 bits, [9:8] selects the slice
  localparam int ARR_GEN_LSB    = 10;   // 8 bits
  localparam int ARR_PKT_LSB    = 18;   // 8 bits
  localparam int ARR_COUNT_LSB  = 26;   // 9 bits, 1 to 256
  localparam int ARR_CTR_LSB    = 35;   // 8 bits, counter index in the slice
  localparam int ARR_TAG_LSB    = 43;   // 16 bits

  // Descriptor fields
  localparam int DESC_CTR_LSB   = 0;    // 10 bits, [9:8] selects the slice
  localparam int DESC_THR_LSB   = 10;   // 20 bits

  // Completion event fields
  localparam int CPL_MSG_LSB    = 0;    // 10 bits
  localparam int CPL_GEN_LSB    = 10;   // 8 bits
  localparam int CPL_CTR_LSB    = 18;   // 10 bits, full counter ID
  localparam int CPL_TAG_LSB    = 28;   // 16 bits
  localparam int CPL_COUNT_LSB  = 44;   // 9 bits, expected packets
  localparam int CPL_ABORT_BIT  = 53;
  localparam int CPL_RECV_LSB   = 54;   // 9 bits, packets received

  // Message-state word
  localparam int MS_STATE_LSB   = 0;    // 2 bits
  localparam int MS_GEN_LSB     = 2;    // 8 bits
  localparam int MS_EXP_LSB     = 10;   // 9 bits
  localparam int MS_RECV_LSB    = 19;   // 9 bits
  localparam int MS_CTR_LSB     = 28;   // 8 bits
  localparam int MS_TAG_LSB     = 36;   // 16 bits
  localparam int MS_VALID_LSB   = 52;   // NUM_BANKS bits

  localparam logic [1:0] MS_IDLE = 2'd0;
  localparam logic [1:0] MS_OPEN = 2'd1;
  localparam logic [1:0] MS_DONE = 2'd2;

  // Counter word
  localparam int CW_COUNT_LSB   = 0;    // 20 bits, saturating
  localparam int CW_OVF_BIT     = 20;
  localparam int CW_THR_LSB     = 21;   // 20 bits, armed threshold
  localparam int CW_ARMED_BIT   = 41;
  localparam int CW_HEAD_LSB    = 42;   // 6 bits
  localparam int CW_TAIL_LSB    = 48;   // 6 bits
  localparam int CW_MARK_BIT    = 54;   // on a waiting list
  localparam int CW_LINK_LSB    = 55;   // 8 bits, next counter on the list
  localparam int CW_END_BIT     = 63;   // last on its list

  // Slice configuration address
  localparam int CFG_ADDR_W     = 10;   // [9] status, else [8:1] counter and [0] word

endpackage
