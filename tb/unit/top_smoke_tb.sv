// ==============================================================================
// top_smoke_tb.sv    Top-level smoke test: one clean track, empty list
// ==============================================================================

`timescale 1ns/1ps

module top_smoke_tb;

  parameter int LANES = 3;

  localparam int BEATS    = 1000;
  localparam int STIM_MAX = 8192;

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------
  logic               clk       = 1'b0;
  logic               rst_n     = 1'b0;
  logic               smp_valid = 1'b0;
  logic [6*LANES-1:0] smp_data  = '0;
  logic [7:0]         smp_wedge = '0;
  logic               smp_sync  = 1'b0;
  logic               dl_valid;
  logic [63:0]        dl_data;
  logic               dl_ready  = 1'b0;
  logic [135:0]       pt_in     = '0;
  logic [135:0]       pt_out;
  logic               rp_clk    = 1'b0;
  logic               rp_rst_n  = 1'b0;
  logic               rp_req    = 1'b0;
  logic               rp_we     = 1'b0;
  logic [15:0]        rp_addr   = '0;
  logic [31:0]        rp_wdata  = '0;
  logic [31:0]        rp_rdata;
  logic               rp_ack;
  logic               scan_en   = 1'b0;
  logic               test_mode = 1'b0;
  logic [15:0]        scan_in   = '0;
  logic [15:0]        scan_out;

  always #0.4445 clk = ~clk;

  initial begin
    #0.7;
    forever #2.5 rp_clk = ~rp_clk;
  end

  msd #(.LANES(LANES)) dut (.*);

  // ----------------------------------------------------------------------------
  // Checks and host accesses
  // ----------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("SMOKE FAIL: %s", text);
  endtask

  task automatic access(input logic write, input logic [15:0] address,
                        input logic [31:0] data, output logic [31:0] value);
    int cycles;
    @(posedge rp_clk);
    rp_we    <= write;
    rp_addr  <= address;
    rp_wdata <= data;
    rp_req   <= 1'b1;
    cycles = 0;
    do begin
      @(posedge rp_clk);
      cycles++;
    end while (!rp_ack && cycles < 400);
    if (!rp_ack) begin
      fail($sformatf("no acknowledge at %h", address));
    end
    value = rp_rdata;
    rp_req <= 1'b0;
    do begin
      @(posedge rp_clk);
    end while (rp_ack);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    access(1'b0, address, 32'd0, value);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("read %h = %h, expected %h", address, value, expected));
    end
  endtask

  task automatic wait_state(input logic [2:0] state, input int limit);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read_register(16'h0002, value);
      polls++;
    end while (value[2:0] != state && polls < limit);
    if (value[2:0] != state) begin
      fail($sformatf("state %0d, expected %0d", value[2:0], state));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Pass-through
  // ----------------------------------------------------------------------------
  logic [135:0] pt_history [2];
  int           pt_checked = 0;

  always @(posedge clk) begin
    if (pt_checked > 2 && pt_out !== pt_history[1]) begin
      fail("pass-through does not delay by two cycles");
    end
    pt_history[1] <= pt_history[0];
    pt_history[0] <= pt_in;
    pt_in         <= {$urandom(), $urandom(), $urandom(), $urandom(), 8'($urandom())};
    pt_checked++;
  end

  // ----------------------------------------------------------------------------
  // Defect list
  // ----------------------------------------------------------------------------
  logic [63:0] list [$];

  always @(posedge clk) begin
    if (dl_valid && dl_ready) begin
      list.push_back(dl_data);
    end
    dl_ready <= ($urandom_range(0, 2) != 0);
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------
  logic [63:0] stim [STIM_MAX];

  initial begin
    logic [31:0] value;
    int          lane_total;
    string       stim_file;

    if (!$value$plusargs("stim=%s", stim_file)) begin
      stim_file = "build/frontend/top_smoke/stim.hex";
    end
    $readmemh(stim_file, stim);
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge rp_clk);
    rp_rst_n <= 1'b1;
    repeat (4) @(posedge rp_clk);

    // Configure and start
    expect_register(16'h0000, {16'h4D53, 8'((128 - 3) / (LANES + 1)), 8'(LANES)});
    write_register(16'h0004, 32'h0000_5A5A);
    write_register(16'h0005, 32'h0000_0400);
    write_register(16'h0001, 32'h0000_0001);
    expect_register(16'h0002, 32'h0000_0001);

    // One clean track at the full bus rate
    for (int beat = 0; beat < BEATS; beat++) begin
      @(posedge clk);
      smp_valid <= 1'b1;
      smp_sync  <= (beat == 0);
      smp_wedge <= stim[beat][43:36];
      smp_data  <= stim[beat][6*LANES-1:0];
    end
    @(posedge clk);
    smp_valid <= 1'b0;
    smp_sync  <= 1'b0;
    repeat (20) @(posedge clk);

    write_register(16'h0001, 32'h0000_0002);
    wait_state(3'd3, 400);

    // Results of the scan
    expect_register(16'h0010, 32'd0);
    expect_register(16'h0003, 32'd0);
    expect_register(16'h0028, 32'(LANES * BEATS));
    expect_register(16'h0029, 32'd0);
    expect_register(16'h002A, 32'd0);
    for (int address = 16'h0030; address <= 16'h0034; address++) begin
      expect_register(16'(address), 32'd0);
    end
    lane_total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(16'h0020 + 16'(lane), value);
      lane_total += int'(value);
    end
    if (lane_total < LANES * BEATS) begin
      fail($sformatf("lanes processed %0d samples of %0d", lane_total, LANES * BEATS));
    end
    read_register(16'h0002, value);
    if (value[4] !== 1'b1) begin
      fail($sformatf("bank 0 is not READY (STATUS %h)", value));
    end
    expect_register(16'h1000, 32'd0);
    expect_register(16'h1001, 32'd0);
    expect_register(16'h1000 + 16'd2 * 16'(stim[0][43:36]), 32'd0);
    write_register(16'h0001, 32'h0000_0010);

    // Flush
    write_register(16'h0001, 32'h0000_0004);
    wait_state(3'd0, 400);
    if (list.size() != 1 || list[0] !== 64'd0) begin
      fail($sformatf("defect list of %0d words, first %h", list.size(),
                     (list.size() != 0) ? list[0] : 64'hX));
    end

    repeat (10) @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #400000;
    $display("SMOKE FAIL: time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
