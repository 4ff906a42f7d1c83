// ==============================================================================
// msd_hist.sv    Histogram merge and bank states
// ==============================================================================

module msd_hist #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  start,

  // Count records, source LANES is the stitch
  input  logic [LANES:0]        cnt_valid,
  output logic [LANES:0]        cnt_ready,
  input  logic [LANES:0]        cnt_bank,
  input  logic [LANES:0][7:0]   cnt_wedge,
  input  logic [LANES:0][10:0]  cnt_bits,
  input  logic [LANES:0][10:0]  cnt_events,
  input  logic [LANES:0][10:0]  cnt_bursts,
  input  logic [LANES:0][10:0]  cnt_nf,

  // Block bookkeeping
  input  logic                  bank_take,
  input  logic                  take_bank,
  input  logic [19:0]           take_track,
  input  logic                  block_dispatched,
  input  logic                  dispatched_bank,
  input  logic                  track_ended,
  input  logic                  ended_bank,
  input  logic                  block_retired,
  input  logic                  retired_bank,
  input  logic [1:0]            release_bank,

  // Bank states
  output logic [1:0]            bank_active,
  output logic [1:0]            bank_ready,
  output logic [1:0][19:0]      bank_track,

  // Histogram readout
  input  logic                  hrd_valid,
  output logic                  hrd_ready,
  input  logic                  hrd_bank,
  input  logic [7:0]            hrd_wedge,
  output logic                  hrd_rvalid,
  output logic [63:0]           hrd_data,

  // Status
  output logic                  hist_idle,
  output logic                  hist_saturated,
  output logic                  bank_overrun
);

endmodule
