// ==============================================================================
// msd_passthru.sv    Two-stage pass-through of the sector bus
// ==============================================================================

module msd_passthru (
  input  logic         clk,
  input  logic [135:0] pt_in,
  output logic [135:0] pt_out
);

  // No reset and no enable, so sector data flows through a core reset.
  logic [135:0] stage1_q;
  logic [135:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= pt_in;
    stage2_q <= stage1_q;
  end

  assign pt_out = stage2_q;

endmodule
