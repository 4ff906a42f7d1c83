// ==============================================================================
// msd_sram_256x32.sv    Bucket store SRAM with registered ports
// ==============================================================================

module msd_sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        read_q;
  logic [31:0] rdata_q;
  logic [31:0] macro_rdata;

  // Input registers
  always_ff @(posedge clk) begin
    ce_q    <= ce;
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // Output register
  always_ff @(posedge clk) begin
    read_q <= ce_q & ~we_q;
    if (read_q) begin
      rdata_q <= macro_rdata;
    end
  end

  assign rdata = rdata_q;

endmodule
