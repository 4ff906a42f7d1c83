// ============================================================================
// msd_stitch.sv    Block stitch: clusters and spans across blocks
// ============================================================================

module msd_stitch #(
  parameter int LANES         = 4,
  parameter int WORDS         = (128 - 19) / LANES,
  parameter int OFFSET_WIDTH  = $clog2(32 * WORDS)
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                start,

  // Configuration
  input  logic [3:0]                          gap,
  input  logic [25:0]                         pad_along,

  // Lane records
  input  logic [LANES-1:0]                    rec_valid,
  input  logic [LANES-1:0][2:0]               rec_kind,
  input  logic [LANES-1:0][OFFSET_WIDTH-1:0]  rec_first,
  input  logic [LANES-1:0][OFFSET_WIDTH-1:0]  rec_last,
  input  logic [LANES-1:0][7:0]               rec_errors,
  input  logic [LANES-1:0][7:0]               rec_wedge,

  // Lane queue room (lane_taken is blk_valid & blk_ready of each lane)
  input  logic [LANES-1:0]                    lane_taken,
  output logic [LANES-1:0]                    lane_room,

  // Order queue
  input  logic                                ord_valid,
  output logic                                ord_ready,
  input  logic [1:0]                          ord_type,
  input  logic [2:0]                          ord_lane,
  input  logic [19:0]                         ord_track,
  input  logic                                ord_bank,

  // Count records
  output logic                                cnt_valid,
  input  logic                                cnt_ready,
  output logic                                cnt_bank,
  output logic [7:0]                          cnt_wedge,
  output logic [10:0]                         cnt_bits,
  output logic [10:0]                         cnt_events,
  output logic [10:0]                         cnt_bursts,
  output logic [10:0]                         cnt_nf,

  // Event classes
  output logic [4:0]                          class_pulse,

  // Spans and track ends
  output logic                                sp_valid,
  input  logic                                sp_ready,
  output logic [1:0]                          sp_type,
  output logic [25:0]                         sp_first,
  output logic [25:0]                         sp_last,
  output logic [7:0]                          sp_errors,
  output logic [19:0]                         sp_track,

  // Bookkeeping and status
  output logic                                block_retired,
  output logic                                retired_bank,
  output logic [LANES-1:0]                    dropped_span,
  output logic                                stitch_idle
);

  assign lane_room     = '0;
  assign ord_ready     = 1'b0;
  assign cnt_valid     = 1'b0;
  assign cnt_bank      = 1'b0;
  assign cnt_wedge     = '0;
  assign cnt_bits      = '0;
  assign cnt_events    = '0;
  assign cnt_bursts    = '0;
  assign cnt_nf        = '0;
  assign class_pulse   = '0;
  assign sp_valid      = 1'b0;
  assign sp_type       = '0;
  assign sp_first      = '0;
  assign sp_last       = '0;
  assign sp_errors     = '0;
  assign sp_track      = '0;
  assign block_retired = 1'b0;
  assign retired_bank  = 1'b0;
  assign dropped_span  = '0;
  assign stitch_idle   = 1'b1;

endmodule
