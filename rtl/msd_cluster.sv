// ============================================================================
// msd_cluster.sv    Cluster detector over one flag stream
// ============================================================================

module msd_cluster #(
  parameter int OFFSET_WIDTH = 10
) (
  input  logic                    clk,
  input  logic                    clear,
  input  logic [3:0]              gap,

  // Decided bits of a block, one per cycle
  input  logic                    in_valid,
  input  logic                    in_flag,
  input  logic                    in_error,
  input  logic [OFFSET_WIDTH-1:0] in_offset,
  input  logic [7:0]              in_wedge,

  // Block end, never in the cycle of a bit
  input  logic                    in_end,
  input  logic [OFFSET_WIDTH-1:0] in_trail_limit,

  // Open cluster
  output logic                    open,
  output logic [7:0]              open_wedge,

  // Closed cluster
  output logic                    close_valid,
  output logic [OFFSET_WIDTH-1:0] close_first,
  output logic [OFFSET_WIDTH-1:0] close_last,
  output logic [7:0]              close_errors,
  output logic [7:0]              close_wedge,
  output logic                    close_lead,
  output logic                    close_trail,
  output logic [3:0]              close_length
);

  logic [OFFSET_WIDTH-1:0] first;
  logic [OFFSET_WIDTH-1:0] last;
  logic [7:0]              errors;
  logic                    lead;
  logic [3:0]              since;
  logic [3:0]              extent;
  logic [3:0]              length;

  logic [3:0]              since_next;
  logic [3:0]              extent_next;
  logic [7:0]              errors_next;
  logic                    gap_reached;
  logic                    close_now;

  assign since_next  = since + 4'd1;
  assign extent_next = (extent == 4'd8) ? 4'd8 : extent + 4'd1;
  assign errors_next = (errors == 8'hFF) ? 8'hFF : errors + 8'(in_error);
  assign gap_reached = (since_next == gap);
  assign close_now   = open && ((in_valid && !in_flag && gap_reached) || in_end);
  assign open_wedge  = close_wedge;

  // Cluster state
  always_ff @(posedge clk) begin
    if (clear) begin
      open <= 1'b0;
    end else if (close_now) begin
      open <= 1'b0;
    end else if (in_valid && in_flag) begin
      open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_flag) begin
      last        <= in_offset;
      close_wedge <= in_wedge;
      since       <= 4'd0;
      if (open) begin
        errors <= errors_next;
        extent <= extent_next;
        length <= extent_next;
      end else begin
        first  <= in_offset;
        errors <= 8'(in_error);
        extent <= 4'd1;
        length <= 4'd1;
        lead   <= (in_offset < OFFSET_WIDTH'(gap));
      end
    end else if (in_valid && open) begin
      since  <= since_next;
      extent <= extent_next;
    end
  end

  // Close event
  always_ff @(posedge clk) begin
    if (clear) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= close_now;
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      close_first  <= first;
      close_last   <= last;
      close_errors <= errors;
      close_lead   <= lead;
      close_trail  <= in_end && (last >= in_trail_limit);
      close_length <= length;
    end
  end

endmodule
