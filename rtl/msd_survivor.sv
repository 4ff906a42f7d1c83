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

  // Bits 0 to 2 of every row are fixed by the trellis. Bit 0 is the state's
  // own bit, bit 1 is either 0 or lead_one and bit 2 either 0 or lead_two,
  // which is why the rows hold only bits 3 to 31.
  logic             lead_one;
  logic             lead_two;
  logic [7:0][31:3] row;
  logic [7:0][31:0] path;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      lead_one <= !in_first;
      lead_two <= !in_first && lead_one;
    end
  end

  for (genvar state = 0; state < 8; state++) begin : g_path
    localparam bit BIT     = ((state >> 2) & 1) == 1;
    localparam bit HAS_ONE = (state % 4) >= 2;
    localparam bit HAS_TWO = (state % 2) == 1;

    assign path[state] = {row[state], HAS_TWO ? lead_two : 1'b0, HAS_ONE ? lead_one : 1'b0, BIT};
  end

  // Each decision selects a whole predecessor row, so its net fans out to 29 flops
  for (genvar state = 0; state < 8; state++) begin : g_row
    localparam int P0 = 2 * (state % 4);
    localparam int P1 = P0 + 1;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        if (in_first) begin
          row[state] <= '0;
        end else if (in_decision[state]) begin
          row[state] <= path[P1][30:2];
        end else begin
          row[state] <= path[P0][30:2];
        end
      end
    end

    assign out_column[state] = row[state][31];
  end

endmodule
