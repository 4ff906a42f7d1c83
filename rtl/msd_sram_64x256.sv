// ==============================================================================
// msd_sram_64x256.sv    Sample store macro with registered pins
// ==============================================================================

module msd_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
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

  // Write data clock gate
  logic write_enable;
  logic write_clk;

  assign write_enable = ce && we;

  msd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wdata_q <= wdata;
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

  // Read data clock gate
  logic read_enable;
  logic read_clk;

  assign read_enable = read_q;

  msd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_q <= macro_rdata;
  end

  assign rdata = rdata_q;

endmodule
