// ============================================================================
// msd_bmu.sv    Branch metrics for the five EPR4 levels
// ============================================================================

module msd_bmu (
  input  logic            clk,
  input  logic            clear,
  input  logic            in_valid,
  input  logic            in_first,
  input  logic            in_last,
  input  logic [5:0]      in_sample,
  output logic            out_valid,
  output logic            out_first,
  output logic            out_last,
  output logic [4:0][6:0] out_metric
);

  // Level i is 12*i - 24
  logic            error_valid;
  logic            error_first;
  logic            error_last;
  logic [4:0][4:0] error_magnitude;
  logic [4:0]      error_large;

  // Error magnitudes
  always_ff @(posedge clk) begin
    if (clear) begin
      error_valid <= '0;
    end else begin
      error_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    error_first <= in_first;
    error_last  <= in_last;
  end

  for (genvar level = 0; level < 5; level++) begin : g_error
    logic signed [6:0] difference;
    logic        [6:0] magnitude;

    assign difference = $signed({in_sample[5], in_sample}) - 7'(12 * level - 24);
    assign magnitude  = difference[6] ? 7'(-difference) : difference;

    always_ff @(posedge clk) begin
      error_magnitude[level] <= magnitude[4:0];
      error_large[level]     <= (magnitude >= 7'd23);
    end
  end

  // Square, quarter and saturate (23 squared over 4 is past 127)
  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_first <= error_first;
    out_last  <= error_last;
  end

  for (genvar level = 0; level < 5; level++) begin : g_square
    logic [8:0] square;

    assign square = 9'(error_magnitude[level]) * 9'(error_magnitude[level]);

    always_ff @(posedge clk) begin
      if (error_large[level]) begin
        out_metric[level] <= 7'd127;
      end else begin
        out_metric[level] <= square[8:2];
      end
    end
  end

endmodule
