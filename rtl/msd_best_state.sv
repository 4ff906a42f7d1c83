// ============================================================================
// msd_best_state.sv    Best-state tree, decided bit and margin
// ============================================================================

module msd_best_state (
  input  logic            clk,
  input  logic            clear,
  input  logic [6:0]      nf_threshold,

  // Step from the add-compare-select
  input  logic            in_valid,
  input  logic            in_first,
  input  logic            in_last,
  input  logic [7:0][9:0] in_metric,
  input  logic [7:0][9:0] in_difference,

  // Bit-31 column of the survivor rows, one cycle after the step
  input  logic [7:0]      in_column,

  output logic            out_valid,
  output logic            out_first,
  output logic            out_last,
  output logic            out_bit,
  output logic            out_near_fail
);

  // Right operand wins only when strictly smaller by modulo compare
  function automatic logic right_smaller(input logic [9:0] left, input logic [9:0] right);
    logic [9:0] difference;
    difference = right - left;
    return difference[9];
  endfunction

  // Margin of a step: modulo difference magnitude, saturated to 127
  function automatic logic [6:0] margin_of(input logic [9:0] difference);
    logic [9:0] magnitude;
    magnitude = difference[9] ? (~difference + 10'd1) : difference;
    return (magnitude[9:7] != 3'd0) ? 7'd127 : magnitude[6:0];
  endfunction

  // ==========================================================================
  // Tree level 1 and margins
  // ==========================================================================

  logic [3:0][9:0] level1_metric;
  logic [3:0]      level1_index;
  logic [7:0][6:0] margin1;
  logic            valid1;
  logic            first1;
  logic            last1;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (right_smaller(in_metric[2 * pair], in_metric[2 * pair + 1])) begin
        level1_metric[pair] <= in_metric[2 * pair + 1];
        level1_index[pair]  <= 1'b1;
      end else begin
        level1_metric[pair] <= in_metric[2 * pair];
        level1_index[pair]  <= 1'b0;
      end
    end
    for (int state = 0; state < 8; state++) begin
      margin1[state] <= margin_of(in_difference[state]);
    end
    first1 <= in_first;
    last1  <= in_last;
  end

  // ==========================================================================
  // Tree level 2, column taken
  // ==========================================================================

  logic [1:0][9:0] level2_metric;
  logic [1:0][1:0] level2_index;
  logic [7:0][6:0] margin2;
  logic [7:0]      column2;
  logic            valid2;
  logic            first2;
  logic            last2;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (right_smaller(level1_metric[2 * pair], level1_metric[2 * pair + 1])) begin
        level2_metric[pair] <= level1_metric[2 * pair + 1];
        level2_index[pair]  <= {1'b1, level1_index[2 * pair + 1]};
      end else begin
        level2_metric[pair] <= level1_metric[2 * pair];
        level2_index[pair]  <= {1'b0, level1_index[2 * pair]};
      end
    end
    margin2 <= margin1;
    column2 <= in_column;
    first2  <= first1;
    last2   <= last1;
  end

  // ==========================================================================
  // Tree level 3
  // ==========================================================================

  logic [2:0]      best;
  logic [7:0][6:0] margin3;
  logic [7:0]      column3;
  logic            valid3;
  logic            first3;
  logic            last3;

  always_ff @(posedge clk) begin
    if (right_smaller(level2_metric[0], level2_metric[1])) begin
      best <= {1'b1, level2_index[1]};
    end else begin
      best <= {1'b0, level2_index[0]};
    end
    margin3 <= margin2;
    column3 <= column2;
    first3  <= first2;
    last3   <= last2;
  end

  // ==========================================================================
  // Select by the best state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (clear) begin
      valid1    <= 1'b0;
      valid2    <= 1'b0;
      valid3    <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1    <= in_valid;
      valid2    <= valid1;
      valid3    <= valid2;
      out_valid <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    out_first     <= first3;
    out_last      <= last3;
    out_bit       <= column3[best];
    out_near_fail <= (margin3[best] < nf_threshold);
  end

endmodule
