// ============================================================================
// msd_lane.sv    Detector lane: feed, Viterbi detector, event decoder
// ============================================================================

module msd_lane #(
  parameter int LANES         = 4,
  parameter int WORDS         = (128 - 19) / LANES,
  parameter int OFFSET_WIDTH  = $clog2(32 * WORDS)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    start,

  // Configuration
  input  logic [6:0]              nf_threshold,
  input  logic [3:0]              gap,
  input  logic [25:0]             pad_along,

  // Block descriptor
  input  logic                    blk_valid,
  output logic                    blk_ready,
  input  logic [6:0]              blk_first_slot,
  input  logic                    blk_has_warmup,
  input  logic [5:0]              blk_new_words,
  input  logic [5:0]              blk_last_count,
  input  logic                    blk_has_tail,
  input  logic [5:0]              blk_tail_count,
  input  logic [25:0]             blk_start_pos,
  input  logic                    blk_bank,

  // Sample store read port
  output logic                    rd_req,
  output logic [6:0]              rd_slot,
  input  logic                    rd_grant,
  input  logic                    rd_valid,
  input  logic [255:0]            rd_data,
  output logic                    hold_valid,
  output logic [6:0]              hold_slot,

  // Count records
  output logic                    cnt_valid,
  input  logic                    cnt_ready,
  output logic                    cnt_bank,
  output logic [7:0]              cnt_wedge,
  output logic [10:0]             cnt_bits,
  output logic [10:0]             cnt_events,
  output logic [10:0]             cnt_bursts,
  output logic [10:0]             cnt_nf,

  // Event classes
  output logic [4:0]              class_pulse,

  // Records to the stitch (kind: 0 END, 1 SPAN, 2..7 fragment)
  output logic                    rec_valid,
  output logic [2:0]              rec_kind,
  output logic [OFFSET_WIDTH-1:0] rec_first,
  output logic [OFFSET_WIDTH-1:0] rec_last,
  output logic [7:0]              rec_errors,
  output logic [7:0]              rec_wedge,

  // Status
  output logic                    lane_sample,
  output logic                    lane_idle
);

  assign blk_ready   = 1'b0;
  assign rd_req      = 1'b0;
  assign rd_slot     = '0;
  assign hold_valid  = 1'b0;
  assign hold_slot   = '0;
  assign cnt_valid   = 1'b0;
  assign cnt_bank    = 1'b0;
  assign cnt_wedge   = '0;
  assign cnt_bits    = '0;
  assign cnt_events  = '0;
  assign cnt_bursts  = '0;
  assign cnt_nf      = '0;
  assign class_pulse = '0;
  assign rec_valid   = 1'b0;
  assign rec_kind    = '0;
  assign rec_first   = '0;
  assign rec_last    = '0;
  assign rec_errors  = '0;
  assign rec_wedge   = '0;
  assign lane_sample = 1'b0;
  assign lane_idle   = 1'b1;

endmodule
