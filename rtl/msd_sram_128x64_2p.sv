// ==============================================================================
// msd_sram_128x64_2p.sv    Histogram register file with unregistered read data
// ==============================================================================

module msd_sram_128x64_2p (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en_q,
  input  logic [6:0]  wr_addr_q,
  input  logic [63:0] wr_data_q
);

  logic        rd_en_q;
  logic [6:0]  rd_addr_q;

  // Read input registers
  always_ff @(posedge clk) begin
    rd_en_q   <= rd_en;
    rd_addr_q <= rd_addr;
  end

  // The write port takes registers of msd_hist stage 3, which end the
  // read-modify-write loop once for all four macros.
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
