// ============================================================================
// msd_acs.sv    Reordered add-compare-select, eight states
// ============================================================================

module msd_acs (
  input  logic            clk,
  input  logic            clear,
  input  logic            in_valid,
  input  logic            in_first,
  input  logic            in_last,
  input  logic [4:0][6:0] in_metric,
  output logic            out_valid,
  output logic            out_first,
  output logic            out_last,
  output logic [7:0]      out_decision,
  output logic [7:0][9:0] out_metric,
  output logic [7:0][9:0] out_difference
);

  // Candidates of the step held for compare
  logic [7:0][9:0] candidate0;
  logic [7:0][9:0] candidate1;
  logic            candidate_valid;
  logic            candidate_first;
  logic            candidate_last;

  // Compare
  logic [7:0][9:0] difference;
  logic [7:0]      decision;
  logic [7:0][9:0] metric;

  for (genvar state = 0; state < 8; state++) begin : g_compare
    assign difference[state] = candidate1[state] - candidate0[state];
    assign decision[state]   = difference[state][9];
    assign metric[state]     = decision[state] ? candidate1[state] : candidate0[state];
  end

  // Add next branch metrics to both candidates, then select
  logic [7:0][9:0] next0;
  logic [7:0][9:0] next1;

  for (genvar state = 0; state < 8; state++) begin : g_add
    localparam int P0     = 2 * (state % 4);
    localparam int P1     = P0 + 1;
    localparam int LEVEL0 = ((state >> 2) & 1) + ((state >> 1) & 1) - (state & 1) + 2;
    localparam int LEVEL1 = LEVEL0 - 1;

    logic [9:0] branch0;
    logic [9:0] branch1;
    logic [9:0] sum00;
    logic [9:0] sum01;
    logic [9:0] sum10;
    logic [9:0] sum11;

    assign branch0 = {3'd0, in_metric[LEVEL0]};
    assign branch1 = {3'd0, in_metric[LEVEL1]};
    assign sum00   = candidate0[P0] + branch0;
    assign sum01   = candidate1[P0] + branch0;
    assign sum10   = candidate0[P1] + branch1;
    assign sum11   = candidate1[P1] + branch1;

    always_comb begin
      if (in_first) begin
        next0[state] = branch0;
        next1[state] = branch1;
      end else begin
        next0[state] = decision[P0] ? sum01 : sum00;
        next1[state] = decision[P1] ? sum11 : sum10;
      end
    end
  end

  // Metric loop registers
  always_ff @(posedge clk) begin
    if (in_valid) begin
      candidate0      <= next0;
      candidate1      <= next1;
      candidate_first <= in_first;
      candidate_last  <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      candidate_valid <= 1'b0;
      out_valid       <= 1'b0;
    end else begin
      candidate_valid <= in_valid;
      out_valid       <= candidate_valid;
    end
  end

  // Decisions, metrics and differences of the step
  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      out_first      <= candidate_first;
      out_last       <= candidate_last;
      out_decision   <= decision;
      out_metric     <= metric;
      out_difference <= difference;
    end
  end

endmodule
