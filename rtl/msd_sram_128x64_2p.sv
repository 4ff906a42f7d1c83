// ==============================================================================
// msd_sram_128x64_2p.sv    Histogram register file with unregistered read data
// ==============================================================================

module msd_sram_128x64_2p (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic        rd_en_q;
  logic [6:0]  rd_addr_q;
  logic        wr_en_q;
  logic [6:0]  wr_addr_q;
  logic [63:0] wr_data_q;

  // Input registers
  always_ff @(posedge clk) begin
    rd_en_q   <= rd_en;
    rd_addr_q <= rd_addr;
    wr_en_q   <= wr_en;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
  end

  // Read data leaves unregistered because the histogram adder registers the sum
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (rd_en_q),
    .raddr_in  (rd_addr_q),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wr_en_q),
    .waddr_in  (wr_addr_q),
    .wdata_in  (wr_data_q),
    .wmask_in  ({64{1'b1}})
  );

endmodule
