// ==============================================================================
// msd_clock_gate.sv    Integrated clock gate wrapper
// ==============================================================================

module msd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Kit cell, so the latch is timed as a clock gate and never retimed
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
