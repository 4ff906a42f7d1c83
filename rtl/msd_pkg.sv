// ==============================================================================
// msd_pkg.sv    Shared constants, record fields and register map
// ==============================================================================

package msd_pkg;

  // ----------------------------------------------------------------------------
  // Block size
  // ----------------------------------------------------------------------------
  // The store keeps LANES blocks in flight and one more complete block, their
  // overlap words and the word being filled in 128 slots. The spare block
  // covers the gap that a discarded block leaves in a full-rate stream.
  function automatic int block_words(input int lanes);
    return (128 - 3) / (lanes + 1);
  endfunction

  function automatic int block_samples(input int lanes);
    return 32 * block_words(lanes);
  endfunction

  // ----------------------------------------------------------------------------
  // Widths
  // ----------------------------------------------------------------------------
  localparam int POSITION_BITS = 26;
  localparam int TRACK_BITS    = 20;
  localparam int WEDGE_BITS    = 8;
  localparam int SLOT_BITS     = 7;
  localparam int STORE_WORDS   = 128;
  localparam int SAMPLE_BITS   = 6;
  localparam int WORD_SAMPLES  = 32;
  localparam int PRBS_BITS     = 15;

  // ----------------------------------------------------------------------------
  // Sample word (256 bits)
  // ----------------------------------------------------------------------------
  localparam int WORD_BITS       = 256;
  localparam int WORD_SAMPLES_LO = 0;
  localparam int WORD_SAMPLES_HI = 191;
  localparam int WORD_PRBS_LO    = 192;
  localparam int WORD_PRBS_HI    = 206;
  localparam int WORD_WEDGE_LO   = 207;
  localparam int WORD_WEDGE_HI   = 214;
  localparam int WORD_WCHG       = 215;
  localparam int WORD_WOFF_LO    = 216;
  localparam int WORD_WOFF_HI    = 220;
  localparam int WORD_WNEW_LO    = 221;
  localparam int WORD_WNEW_HI    = 228;
  localparam int WORD_COUNT_LO   = 229;
  localparam int WORD_COUNT_HI   = 234;
  localparam int WORD_INDEX_LO   = 235;
  localparam int WORD_INDEX_HI   = 255;

  // ----------------------------------------------------------------------------
  // Region record (64 bits)
  // ----------------------------------------------------------------------------
  localparam int REGION_START_LO  = 45;
  localparam int REGION_START_HI  = 63;
  localparam int REGION_LENGTH_LO = 35;
  localparam int REGION_LENGTH_HI = 44;
  localparam int REGION_FIRST_LO  = 15;
  localparam int REGION_FIRST_HI  = 34;
  localparam int REGION_TRACKS_LO = 9;
  localparam int REGION_TRACKS_HI = 14;
  localparam int REGION_ERRORS_LO = 1;
  localparam int REGION_ERRORS_HI = 8;
  localparam int REGION_TRUNCATED = 0;

  // ----------------------------------------------------------------------------
  // Scan states
  // ----------------------------------------------------------------------------
  localparam logic [2:0] STATE_IDLE     = 3'd0;
  localparam logic [2:0] STATE_SCANNING = 3'd1;
  localparam logic [2:0] STATE_ENDING   = 3'd2;
  localparam logic [2:0] STATE_DONE     = 3'd3;
  localparam logic [2:0] STATE_FLUSHING = 3'd4;

  // ----------------------------------------------------------------------------
  // Order queue and span stream types
  // ----------------------------------------------------------------------------
  localparam logic [1:0] ORDER_BLOCK     = 2'd0;
  localparam logic [1:0] ORDER_DISCARD   = 2'd1;
  localparam logic [1:0] ORDER_TRACK_END = 2'd2;
  localparam logic [1:0] ORDER_FINAL     = 2'd3;

  localparam logic [1:0] SPAN_SPAN      = 2'd0;
  localparam logic [1:0] SPAN_TRACK_END = 2'd1;
  localparam logic [1:0] SPAN_FINAL     = 2'd2;

  // ----------------------------------------------------------------------------
  // Register map (word addresses)
  // ----------------------------------------------------------------------------
  localparam logic [15:0] ADDR_CAPABILITY        = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL           = 16'h0001;
  localparam logic [15:0] ADDR_STATUS            = 16'h0002;
  localparam logic [15:0] ADDR_STICKY            = 16'h0003;
  localparam logic [15:0] ADDR_SEED              = 16'h0004;
  localparam logic [15:0] ADDR_DETECT            = 16'h0005;
  localparam logic [15:0] ADDR_PAD_ALONG         = 16'h0006;
  localparam logic [15:0] ADDR_PAD_CROSS         = 16'h0007;
  localparam logic [15:0] ADDR_SEV_ERR           = 16'h0008;
  localparam logic [15:0] ADDR_SEV_SIZE          = 16'h0009;
  localparam logic [15:0] ADDR_TRACK             = 16'h0010;
  localparam logic [15:0] ADDR_BANK0_TRACK       = 16'h0011;
  localparam logic [15:0] ADDR_BANK1_TRACK       = 16'h0012;
  localparam logic [15:0] ADDR_LANE_SAMPLES      = 16'h0020;
  localparam logic [15:0] ADDR_ACCEPTED_SAMPLES  = 16'h0028;
  localparam logic [15:0] ADDR_LOST_WORDS        = 16'h0029;
  localparam logic [15:0] ADDR_DISCARDED_BLOCKS  = 16'h002A;
  localparam logic [15:0] ADDR_DROPPED_SPANS     = 16'h002B;
  localparam logic [15:0] ADDR_DROPPED_REGIONS   = 16'h002C;
  localparam logic [15:0] ADDR_TRUNCATED_REGIONS = 16'h002D;
  localparam logic [15:0] ADDR_BUCKET_DROPS      = 16'h002E;
  localparam logic [15:0] ADDR_CLASS_1           = 16'h0030;
  localparam logic [15:0] ADDR_CLASS_2           = 16'h0031;
  localparam logic [15:0] ADDR_CLASS_3           = 16'h0032;
  localparam logic [15:0] ADDR_CLASS_4           = 16'h0033;
  localparam logic [15:0] ADDR_CLASS_8           = 16'h0034;
  localparam logic [15:0] ADDR_HIST_WINDOW       = 16'h1000;

  // CONTROL bits
  localparam int CONTROL_START         = 0;
  localparam int CONTROL_END_SCAN      = 1;
  localparam int CONTROL_FLUSH         = 2;
  localparam int CONTROL_RELEASE_BANK0 = 4;
  localparam int CONTROL_RELEASE_BANK1 = 5;

  // STICKY bits
  localparam int STICKY_BITS              = 9;
  localparam int STICKY_STORE_OVERFLOW    = 0;
  localparam int STICKY_SPAN_QUEUE_FULL   = 1;
  localparam int STICKY_BANK_OVERRUN      = 2;
  localparam int STICKY_REGION_TABLE_FULL = 3;
  localparam int STICKY_BUCKET_FULL       = 4;
  localparam int STICKY_FLUSH_REFUSED     = 5;
  localparam int STICKY_START_REFUSED     = 6;
  localparam int STICKY_WEDGE_SHORT       = 7;
  localparam int STICKY_HIST_SATURATED    = 8;

  // Reset values
  localparam logic [14:0] RESET_SEED      = 15'h0001;
  localparam logic [6:0]  RESET_NF        = 7'h08;
  localparam logic [3:0]  RESET_GAP       = 4'h4;
  localparam logic [25:0] RESET_PAD_ALONG = 26'd64;
  localparam logic [25:0] RESET_PAD_CROSS = 26'd128;
  localparam logic [23:0] RESET_SEV_ERR   = 24'h802008;
  localparam logic [23:0] RESET_SEV_SIZE  = 24'h200802;
  localparam logic [15:0] CAPABILITY_ID   = 16'h4D53;

endpackage
