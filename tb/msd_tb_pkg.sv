// ============================================================================
// msd_tb_pkg.sv    Register map and record helpers for the testbench
// ============================================================================

package msd_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] REG_CAPABILITY        = 16'h0000;
  localparam logic [15:0] REG_CONTROL           = 16'h0001;
  localparam logic [15:0] REG_STATUS            = 16'h0002;
  localparam logic [15:0] REG_STICKY            = 16'h0003;
  localparam logic [15:0] REG_SEED              = 16'h0004;
  localparam logic [15:0] REG_DETECT            = 16'h0005;
  localparam logic [15:0] REG_PAD_ALONG         = 16'h0006;
  localparam logic [15:0] REG_PAD_CROSS         = 16'h0007;
  localparam logic [15:0] REG_SEV_ERR           = 16'h0008;
  localparam logic [15:0] REG_SEV_SIZE          = 16'h0009;
  localparam logic [15:0] REG_TRACK             = 16'h0010;
  localparam logic [15:0] REG_BANK0_TRACK       = 16'h0011;
  localparam logic [15:0] REG_BANK1_TRACK       = 16'h0012;
  localparam logic [15:0] REG_LANE_SAMPLES      = 16'h0020;
  localparam logic [15:0] REG_ACCEPTED_SAMPLES  = 16'h0028;
  localparam logic [15:0] REG_LOST_WORDS        = 16'h0029;
  localparam logic [15:0] REG_DISCARDED_BLOCKS  = 16'h002A;
  localparam logic [15:0] REG_DROPPED_SPANS     = 16'h002B;
  localparam logic [15:0] REG_DROPPED_REGIONS   = 16'h002C;
  localparam logic [15:0] REG_TRUNCATED_REGIONS = 16'h002D;
  localparam logic [15:0] REG_BUCKET_DROPS      = 16'h002E;
  localparam logic [15:0] REG_CLASS_1           = 16'h0030;
  localparam logic [15:0] REG_CLASS_2           = 16'h0031;
  localparam logic [15:0] REG_CLASS_3           = 16'h0032;
  localparam logic [15:0] REG_CLASS_4           = 16'h0033;
  localparam logic [15:0] REG_CLASS_8           = 16'h0034;
  localparam logic [15:0] REG_HIST              = 16'h1000;

  // ==========================================================================
  // Commands, states and sticky bits
  // ==========================================================================

  localparam logic [31:0] CMD_START    = 32'h0000_0001;
  localparam logic [31:0] CMD_END_SCAN = 32'h0000_0002;
  localparam logic [31:0] CMD_FLUSH    = 32'h0000_0004;
  localparam logic [31:0] CMD_RELEASE0 = 32'h0000_0010;
  localparam logic [31:0] CMD_RELEASE1 = 32'h0000_0020;

  localparam int ST_IDLE     = 0;
  localparam int ST_SCANNING = 1;
  localparam int ST_ENDING   = 2;
  localparam int ST_DONE     = 3;
  localparam int ST_FLUSHING = 4;

  localparam int STICKY_STORE_OVERFLOW      = 0;
  localparam int STICKY_SPAN_QUEUE_FULL     = 1;
  localparam int STICKY_BANK_OVERRUN        = 2;
  localparam int STICKY_REGION_TABLE_FULL   = 3;
  localparam int STICKY_BUCKET_FULL         = 4;
  localparam int STICKY_FLUSH_REFUSED       = 5;
  localparam int STICKY_START_REFUSED       = 6;
  localparam int STICKY_WEDGE_SHORT         = 7;
  localparam int STICKY_HIST_SATURATED      = 8;
  localparam int STICKY_DISPATCH_QUEUE_FULL = 9;
  localparam logic [31:0] STICKY_ALL      = 32'h0000_03FF;

  // ==========================================================================
  // Reset values and readable bits
  // ==========================================================================

  localparam logic [31:0] SEED_RESET      = 32'h0000_0001;
  localparam logic [31:0] DETECT_RESET    = 32'h0000_0408;
  localparam logic [31:0] PAD_ALONG_RESET = 32'd64;
  localparam logic [31:0] PAD_CROSS_RESET = 32'd128;
  localparam logic [31:0] SEV_ERR_RESET   = 32'h0080_2008;
  localparam logic [31:0] SEV_SIZE_RESET  = 32'h0020_0802;

  localparam logic [31:0] SEED_BITS       = 32'h0000_7FFF;
  localparam logic [31:0] DETECT_BITS     = 32'h0000_0F7F;
  localparam logic [31:0] PAD_BITS        = 32'h03FF_FFFF;
  localparam logic [31:0] SEV_BITS        = 32'h00FF_FFFF;

  localparam logic [15:0] CAPABILITY_TAG  = 16'h4D53;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Largest block for which LANES blocks in flight, one spare block, their
  // overlap and one open word fit in the 128-word store.
  function automatic int block_words(input int lanes);
    return (128 - 3) / (lanes + 1);
  endfunction

  // Samples per cycle that the lanes sustain, one overlap word each side of
  // every block.
  function automatic real stream_rate_plan(input int lanes);
    real length;
    length = real'(32 * block_words(lanes));
    return real'(lanes) * length / (length + 64.0);
  endfunction

  function automatic logic [15:0] hist_address(input int bank, input int wedge, input int half);
    return REG_HIST + 16'(512 * bank + 2 * wedge + half);
  endfunction

  function automatic logic [14:0] prbs_next(input logic [14:0] state);
    return {state[13:0], state[14] ^ state[13]};
  endfunction

  function automatic int record_severity(input logic [63:0] record,
                                         input logic [31:0] sev_err,
                                         input logic [31:0] sev_size);
    int errors;
    int size;
    int level_err;
    int level_size;
    errors = int'(record[8:1]);
    size = int'(record[44:35]) + int'(record[14:9]);
    if (size > 255)
      size = 255;
    level_err = 0;
    level_size = 0;
    for (int i = 0; i < 3; i++) begin
      if (errors >= int'(sev_err[8*i +: 8]))
        level_err++;
      if (size >= int'(sev_size[8*i +: 8]))
        level_size++;
    end
    return 4 * level_err + level_size;
  endfunction

  function automatic string register_name(input logic [15:0] address);
    case (address)
      REG_CAPABILITY:        return "CAPABILITY";
      REG_CONTROL:           return "CONTROL";
      REG_STATUS:            return "STATUS";
      REG_STICKY:            return "STICKY";
      REG_SEED:              return "SEED";
      REG_DETECT:            return "DETECT";
      REG_PAD_ALONG:         return "PAD_ALONG";
      REG_PAD_CROSS:         return "PAD_CROSS";
      REG_SEV_ERR:           return "SEV_ERR";
      REG_SEV_SIZE:          return "SEV_SIZE";
      REG_TRACK:             return "TRACK";
      REG_BANK0_TRACK:       return "BANK0_TRACK";
      REG_BANK1_TRACK:       return "BANK1_TRACK";
      REG_ACCEPTED_SAMPLES:  return "ACCEPTED_SAMPLES";
      REG_LOST_WORDS:        return "LOST_WORDS";
      REG_DISCARDED_BLOCKS:  return "DISCARDED_BLOCKS";
      REG_DROPPED_SPANS:     return "DROPPED_SPANS";
      REG_DROPPED_REGIONS:   return "DROPPED_REGIONS";
      REG_TRUNCATED_REGIONS: return "TRUNCATED_REGIONS";
      REG_BUCKET_DROPS:      return "BUCKET_DROPS";
      REG_CLASS_1:           return "CLASS_1";
      REG_CLASS_2:           return "CLASS_2";
      REG_CLASS_3:           return "CLASS_3";
      REG_CLASS_4:           return "CLASS_4";
      REG_CLASS_8:           return "CLASS_8";
      default: begin
        if (address >= REG_LANE_SAMPLES && address < REG_LANE_SAMPLES + 16'd8)
          return $sformatf("LANE_SAMPLES[%0d]", address - REG_LANE_SAMPLES);
        if (address >= REG_HIST && address < REG_HIST + 16'h0400)
          return $sformatf("HIST bank %0d wedge %0d half %0d", (address - REG_HIST) / 512,
                           ((address - REG_HIST) % 512) / 2, address[0]);
        return $sformatf("0x%04h", address);
      end
    endcase
  endfunction

endpackage
