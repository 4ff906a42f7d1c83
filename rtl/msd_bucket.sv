// ==============================================================================
// msd_bucket.sv    Severity bucket sort and defect list
// ==============================================================================

module msd_bucket (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        flush,

  // Severity thresholds
  input  logic [7:0]  sev_err1,
  input  logic [7:0]  sev_err2,
  input  logic [7:0]  sev_err3,
  input  logic [7:0]  sev_size1,
  input  logic [7:0]  sev_size2,
  input  logic [7:0]  sev_size3,

  // Closed regions
  input  logic        reg_valid,
  output logic        reg_ready,
  input  logic [63:0] reg_record,

  // Defect list port
  output logic        dl_valid,
  output logic [63:0] dl_data,
  input  logic        dl_ready,

  // Status and counter pulses
  output logic        flush_done,
  output logic        bucket_idle,
  output logic        bucket_drop
);

endmodule
