// ==============================================================================
// msd_reset_sync.sv    Reset synchronizer with test bypass
// ==============================================================================

module msd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  // Asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The tester drives reset directly in test mode.
  assign rst = test_mode ? !rst_n : !stage2_q;

endmodule
