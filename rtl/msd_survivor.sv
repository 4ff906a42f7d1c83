// ============================================================================
// msd_survivor.sv    Register-exchange survivor, eight rows of 32
// ============================================================================

module msd_survivor (
  input  logic       clk,
  input  logic       in_valid,
  input  logic       in_first,
  input  logic [7:0] in_decision,
  output logic [7:0] out_column
);

  logic [7:0][31:0] row;

  // Each decision selects a whole predecessor row, so its net fans out to 32 flops
  for (genvar state = 0; state < 8; state++) begin : g_row
    localparam int P0  = 2 * (state % 4);
    localparam int P1  = P0 + 1;
    localparam bit BIT = ((state >> 2) & 1) == 1;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        if (in_first) begin
          row[state] <= {31'd0, BIT};
        end else if (in_decision[state]) begin
          row[state] <= {row[P1][30:0], BIT};
        end else begin
          row[state] <= {row[P0][30:0], BIT};
        end
      end
    end

    assign out_column[state] = row[state][31];
  end

endmodule
