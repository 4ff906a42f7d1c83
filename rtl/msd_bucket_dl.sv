// ==============================================================================
// msd_bucket_dl.sv    Defect list output queue and port flops
// ==============================================================================

module msd_bucket_dl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Words from the flush walk
  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic [2:0]  queue_count,

  // Defect list port
  output logic        dl_valid,
  output logic [63:0] dl_data,
  input  logic        dl_ready,

  output logic        flush_done
);

  localparam int DEPTH = 4;

  logic [63:0] queue_data [DEPTH];
  logic [3:0]  queue_last;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        out_last;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic [2:0]  count_held;
  logic [2:0]  count_popped;
  logic        advance;
  logic        pop;

  // Queue writes never depend on dl_ready
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (push_valid) begin
      write_pointer <= write_pointer + 2'd1;
    end
  end

  // Entry clock gates
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic        entry_enable;
    logic [63:0] data;
    logic        last;

    assign entry_enable = push_valid && write_pointer == 2'(entry);

    msd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
      last <= push_last;
    end

    assign queue_data[entry] = data;
    assign queue_last[entry] = last;
  end

  assign head_valid   = queue_count != 3'd0;
  assign head_data    = queue_data[read_pointer];
  assign head_last    = queue_last[read_pointer];
  assign count_held   = queue_count + {2'b00, push_valid};
  assign count_popped = queue_count + {2'b00, push_valid} - 3'd1;

  // Port flops
  // dl_ready arrives late, so it only selects between next states that are
  // already formed from flops: every flop below holds or advances.
  assign advance = dl_ready | ~dl_valid;
  assign pop     = advance & head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      dl_valid     <= 1'b0;
      read_pointer <= '0;
      queue_count  <= '0;
      flush_done   <= 1'b0;
    end else begin
      dl_valid     <= advance ? head_valid : dl_valid;
      read_pointer <= pop ? read_pointer + 2'd1 : read_pointer;
      queue_count  <= pop ? count_popped : count_held;
      flush_done   <= dl_valid & dl_ready & out_last;
    end
    if (pop) begin
      dl_data  <= head_data;
      out_last <= head_last;
    end
  end

endmodule
