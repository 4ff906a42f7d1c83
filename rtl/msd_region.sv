// ==============================================================================
// msd_region.sv    Region builder over adjacent tracks
// ==============================================================================

module msd_region (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [25:0] pad_cross,

  // Spans and track ends from the stitch
  input  logic        sp_valid,
  output logic        sp_ready,
  input  logic [1:0]  sp_type,
  input  logic [25:0] sp_first,
  input  logic [25:0] sp_last,
  input  logic [7:0]  sp_errors,
  input  logic [19:0] sp_track,

  // Closed regions to the bucket sort
  output logic        reg_valid,
  input  logic        reg_ready,
  output logic [63:0] reg_record,

  // Status and counter pulses
  output logic        final_done,
  output logic        dropped_region,
  output logic        truncated_region
);

endmodule
