// ============================================================================
// msd_stitch_queue.sv    Record queue of one lane in the stitch
// ============================================================================

module msd_stitch_queue #(
  parameter int WIDTH = 39,
  parameter int DEPTH = 32
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    clear,
  input  logic                    push,
  input  logic [WIDTH-1:0]        push_data,
  input  logic                    pop,
  output logic [WIDTH-1:0]        head,
  output logic                    empty,
  output logic [$clog2(DEPTH):0]  free
);

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PW-1:0]    write_pointer;
  logic [PW-1:0]    read_pointer;
  logic [PW:0]      count;

  assign head  = entry[read_pointer];
  assign empty = (count == '0);
  assign free  = (PW + 1)'(DEPTH) - count;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Entry clock gates
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    assign entry_enable = push && (write_pointer == PW'(e));

    msd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[e] = data;
  end

endmodule
