// ==============================================================================
// msd_sram_64x256.sv    Sample store macro with registered pins
// ==============================================================================

module msd_sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic         ce_q;
  logic         we_q;
  logic [5:0]   addr_q;
  logic [255:0] wdata_q;
  logic         read_q;
  logic [255:0] macro_rdata;
  logic [255:0] rdata_q;

  // Input registers
  always_ff @(posedge clk) begin
    ce_q   <= ce;
    we_q   <= we;
    addr_q <= addr;
  end

  always_ff @(posedge clk) begin
    if (ce && we) begin
      wdata_q <= wdata;
    end
  end

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // Output register, loaded in the cycle after a read
  always_ff @(posedge clk) begin
    read_q <= ce_q && !we_q;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata_q <= macro_rdata;
    end
  end

  assign rdata = rdata_q;

endmodule
