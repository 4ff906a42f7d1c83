// ==============================================================================
// regs_tb.sv    Unit testbench of the register port and register file
// ==============================================================================

`timescale 1ns/1ps

module regs_tb;

  localparam int LANES = 4;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic rst = 1'b1;
  logic rp_rst = 1'b1;

  always #0.4445 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 rp_clk = ~rp_clk;
  end

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------
  logic        rp_req = 1'b0;
  logic        rp_we = 1'b0;
  logic [15:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic [31:0] rp_rdata;
  logic        rp_ack;
  logic        port_req;
  logic        port_we;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  msd_regs_port u_regs_port (
    .rp_clk, .rp_rst, .rp_req, .rp_we, .rp_addr, .rp_wdata, .rp_rdata, .rp_ack,
    .port_req, .port_we, .port_addr, .port_wdata, .core_ack, .core_rdata
  );

  logic        start;
  logic        scanning;
  logic        end_scan;
  logic        flush;
  logic [1:0]  release_bank;
  logic [14:0] seed;
  logic [6:0]  nf_threshold;
  logic [3:0]  gap;
  logic [25:0] pad_along;
  logic [25:0] pad_cross;
  logic [7:0]  sev_err1;
  logic [7:0]  sev_err2;
  logic [7:0]  sev_err3;
  logic [7:0]  sev_size1;
  logic [7:0]  sev_size2;
  logic [7:0]  sev_size3;

  logic                dispatch_idle = 1'b1;
  logic                lanes_idle = 1'b1;
  logic                stitch_idle = 1'b1;
  logic                hist_idle = 1'b1;
  logic                final_done = 1'b0;
  logic                bucket_idle = 1'b1;
  logic                flush_done;
  logic [19:0]         track_number = 20'h12345;
  logic [1:0]          bank_ready = 2'b01;
  logic [1:0]          bank_active = 2'b10;
  logic [1:0][19:0]    bank_track = {20'hABCDE, 20'h00042};
  logic [LANES-1:0]    lane_sample = '0;
  logic                accepted_valid = 1'b0;
  logic [5:0]          accepted_count = '0;
  logic [7:0]          event_pulse = '0;
  logic                lost_word;
  logic                discarded_block;
  logic [LANES-1:0]    dropped_span = '0;
  logic                dropped_region;
  logic                truncated_region;
  logic                bucket_drop;
  logic [LANES:0][4:0] class_pulse = '0;
  logic                wedge_short;
  logic                hist_saturated;
  logic                bank_overrun;
  logic                hrd_valid;
  logic                hrd_ready = 1'b0;
  logic                hrd_bank;
  logic [7:0]          hrd_wedge;
  logic                hrd_rvalid = 1'b0;
  logic [63:0]         hrd_data = '0;

  assign lost_word        = event_pulse[0];
  assign discarded_block  = event_pulse[1];
  assign dropped_region   = event_pulse[2];
  assign truncated_region = event_pulse[3];
  assign bucket_drop      = event_pulse[4];
  assign wedge_short      = event_pulse[5];
  assign hist_saturated   = event_pulse[6];
  assign bank_overrun     = event_pulse[7];

  logic flush_pulse = 1'b0;
  assign flush_done = flush_pulse;

  msd_regs #(.LANES(LANES)) u_regs (
    .clk, .rst, .port_req, .port_we, .port_addr, .port_wdata, .core_ack, .core_rdata,
    .start, .scanning, .end_scan, .flush, .release_bank,
    .seed, .nf_threshold, .gap, .pad_along, .pad_cross,
    .sev_err1, .sev_err2, .sev_err3, .sev_size1, .sev_size2, .sev_size3,
    .dispatch_idle, .lanes_idle, .stitch_idle, .hist_idle, .final_done, .bucket_idle,
    .flush_done, .track_number, .bank_ready, .bank_active, .bank_track,
    .lane_sample, .accepted_valid, .accepted_count, .lost_word, .discarded_block,
    .dropped_span, .dropped_region, .truncated_region, .bucket_drop, .class_pulse,
    .wedge_short, .hist_saturated, .bank_overrun,
    .hrd_valid, .hrd_ready, .hrd_bank, .hrd_wedge, .hrd_rvalid, .hrd_data
  );

  // ----------------------------------------------------------------------------
  // Checks and host accesses
  // ----------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("REGS FAIL: %s", text);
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
    end while (!rp_ack && cycles < 200);
    if (!rp_ack) begin
      fail($sformatf("no acknowledge at %h", address));
    end
    value = rp_rdata;
    rp_req  <= 1'b0;
    rp_addr <= $urandom();
    cycles = 0;
    do begin
      @(posedge rp_clk);
      cycles++;
    end while (rp_ack && cycles < 200);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("read %h = %h, expected %h", address, value, expected));
    end
  endtask

  // Pulses on the core clock
  task automatic pulse_core(input int which, input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      event_pulse[which] <= 1'b1;
      @(posedge clk);
      event_pulse[which] <= 1'b0;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Pulse monitors
  // ----------------------------------------------------------------------------
  int starts = 0;
  int end_scans = 0;
  int flushes = 0;
  int releases [2] = '{0, 0};

  always @(posedge clk) begin
    starts    += int'(start);
    end_scans += int'(end_scan);
    flushes   += int'(flush);
    releases[0] += int'(release_bank[0]);
    releases[1] += int'(release_bank[1]);
  end

  // Histogram responder: data follow bank and wedge after a few cycles
  always @(posedge clk) begin
    hrd_rvalid <= 1'b0;
    hrd_ready  <= hrd_valid && !hrd_ready && ($urandom_range(0, 2) == 0);
    if (hrd_valid && hrd_ready) begin
      fork
        begin
          automatic logic [63:0] entry = {8'hA0, 7'd0, hrd_bank, 8'hB0, hrd_wedge, 8'hC0, 8'h0F, 8'h00, hrd_wedge};
          repeat (3) @(posedge clk);
          hrd_data   <= entry;
          hrd_rvalid <= 1'b1;
        end
      join_none
    end
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------
  initial begin
    logic [31:0] value;

    repeat (3) @(posedge rp_clk);
    rp_rst <= 1'b0;

    // Request held through the core reset, carried out once after it
    @(posedge rp_clk);
    rp_we    <= 1'b1;
    rp_addr  <= 16'h0004;
    rp_wdata <= 32'h0000_0055;
    rp_req   <= 1'b1;
    repeat (4) @(posedge rp_clk);
    if (rp_ack) begin
      fail("acknowledge while the core is in reset");
    end
    @(posedge clk);
    rst <= 1'b0;
    wait (rp_ack);
    @(posedge rp_clk);
    rp_req <= 1'b0;
    wait (!rp_ack);
    expect_register(16'h0004, 32'h0000_0055);
    write_register(16'h0004, 32'h0000_0001);

    // Reset values
    expect_register(16'h0000, 32'h4D53_1B04);
    expect_register(16'h0001, 32'h0000_0000);
    expect_register(16'h0002, 32'h0000_0090);
    expect_register(16'h0003, 32'h0000_0000);
    expect_register(16'h0004, 32'h0000_0001);
    expect_register(16'h0005, 32'h0000_0408);
    expect_register(16'h0006, 32'd64);
    expect_register(16'h0007, 32'd128);
    expect_register(16'h0008, 32'h0080_2008);
    expect_register(16'h0009, 32'h0020_0802);
    expect_register(16'h0010, 32'h0001_2345);
    expect_register(16'h0011, 32'h0000_0042);
    expect_register(16'h0012, 32'h000A_BCDE);
    expect_register(16'h000A, 32'h0000_0000);
    expect_register(16'h0013, 32'h0000_0000);
    expect_register(16'h2000, 32'h0000_0000);

    // Configuration masks
    write_register(16'h0004, 32'hFFFF_FFFF);
    write_register(16'h0005, 32'hFFFF_FFFF);
    write_register(16'h0006, 32'hFFFF_FFFF);
    write_register(16'h0007, 32'hFFFF_FFFF);
    write_register(16'h0008, 32'hFFFF_FFFF);
    write_register(16'h0009, 32'hFFFF_FFFF);
    write_register(16'h0013, 32'hFFFF_FFFF);
    expect_register(16'h0004, 32'h0000_7FFF);
    expect_register(16'h0005, 32'h0000_0F7F);
    expect_register(16'h0006, 32'h03FF_FFFF);
    expect_register(16'h0007, 32'h03FF_FFFF);
    expect_register(16'h0008, 32'h00FF_FFFF);
    expect_register(16'h0009, 32'h00FF_FFFF);
    expect_register(16'h0013, 32'h0000_0000);
    if (seed != 15'h7FFF || gap != 4'hF || nf_threshold != 7'h7F || sev_size3 != 8'hFF) begin
      fail("configuration outputs do not follow the registers");
    end

    // Scan states and refusals
    write_register(16'h0001, 32'h0000_0004);
    expect_register(16'h0003, 32'h0000_0020);
    write_register(16'h0001, 32'h0000_0001);
    expect_register(16'h0002, 32'h0000_0091);
    if (starts != 1 || !scanning) begin
      fail($sformatf("%0d start pulses, scanning %0d", starts, scanning));
    end
    write_register(16'h0001, 32'h0000_0001);
    expect_register(16'h0003, 32'h0000_0060);
    write_register(16'h0003, 32'h0000_0020);
    expect_register(16'h0003, 32'h0000_0040);
    write_register(16'h0003, 32'hFFFF_FFFF);
    expect_register(16'h0003, 32'h0000_0000);
    write_register(16'h0001, 32'h0000_0002);
    expect_register(16'h0002, 32'h0000_0092);
    if (end_scans != 1 || scanning) begin
      fail("END_SCAN did not end the scan");
    end
    write_register(16'h0001, 32'h0000_0004);
    expect_register(16'h0003, 32'h0000_0020);
    final_done = 1'b1;
    expect_register(16'h0002, 32'h0000_0093);
    write_register(16'h0001, 32'h0000_0030);
    if (releases[0] != 1 || releases[1] != 1) begin
      fail("release pulses missing");
    end
    write_register(16'h0001, 32'h0000_0004);
    expect_register(16'h0002, 32'h0000_0094);
    if (flushes != 1) begin
      fail("FLUSH pulse missing");
    end
    @(posedge clk);
    flush_pulse <= 1'b1;
    @(posedge clk);
    flush_pulse <= 1'b0;
    expect_register(16'h0002, 32'h0000_0090);
    final_done = 1'b0;

    // START and END_SCAN in one write run in order
    write_register(16'h0001, 32'h0000_0003);
    expect_register(16'h0002, 32'h0000_0092);
    final_done = 1'b1;
    write_register(16'h0001, 32'h0000_0005);
    expect_register(16'h0002, 32'h0000_0091);
    expect_register(16'h0003, 32'h0000_0020);
    write_register(16'h0003, 32'h0000_0020);
    final_done = 1'b0;

    // Counters, sticky bits and the clear by START
    pulse_core(0, 3);
    pulse_core(1, 2);
    pulse_core(2, 1);
    pulse_core(3, 4);
    pulse_core(4, 5);
    pulse_core(5, 1);
    pulse_core(6, 1);
    pulse_core(7, 1);
    @(posedge clk);
    dropped_span   <= 4'b1011;
    class_pulse    <= {5'b10000, 5'b00001, 5'b00001, 5'b00100, 5'b00001};
    lane_sample    <= 4'b0110;
    accepted_valid <= 1'b1;
    accepted_count <= 6'd32;
    @(posedge clk);
    dropped_span   <= '0;
    class_pulse    <= '0;
    lane_sample    <= 4'b0100;
    accepted_count <= 6'd7;
    @(posedge clk);
    lane_sample    <= '0;
    accepted_valid <= 1'b0;
    expect_register(16'h0029, 32'd3);
    expect_register(16'h002A, 32'd2);
    expect_register(16'h002B, 32'd3);
    expect_register(16'h002C, 32'd1);
    expect_register(16'h002D, 32'd4);
    expect_register(16'h002E, 32'd5);
    expect_register(16'h0030, 32'd3);
    expect_register(16'h0031, 32'd0);
    expect_register(16'h0032, 32'd1);
    expect_register(16'h0033, 32'd0);
    expect_register(16'h0034, 32'd1);
    expect_register(16'h0020, 32'd0);
    expect_register(16'h0021, 32'd1);
    expect_register(16'h0022, 32'd2);
    expect_register(16'h0023, 32'd0);
    expect_register(16'h0024, 32'd0);
    expect_register(16'h0028, 32'd39);
    expect_register(16'h0003, 32'h0000_019F);
    write_register(16'h0001, 32'h0000_0002);
    final_done = 1'b1;
    expect_register(16'h0002, 32'h0000_0093);
    write_register(16'h0001, 32'h0000_0001);
    final_done = 1'b0;
    expect_register(16'h0029, 32'd0);
    expect_register(16'h0030, 32'd0);
    expect_register(16'h0022, 32'd2);
    expect_register(16'h0028, 32'd39);
    expect_register(16'h0003, 32'h0000_019F);

    // Saturation
    u_regs.lost_words_q = 32'hFFFF_FFFE;
    pulse_core(0, 3);
    expect_register(16'h0029, 32'hFFFF_FFFF);

    // Histogram window
    expect_register(16'h1000 + 16'd2 * 16'h35, {8'hC0, 8'h0F, 8'h00, 8'h35});
    expect_register(16'h1000 + 16'd512 + 16'd2 * 16'hF1 + 16'd1, {8'hA0, 7'd0, 1'b1, 8'hB0, 8'hF1});
    expect_register(16'h13FF, {8'hA0, 7'd0, 1'b1, 8'hB0, 8'hFF});
    expect_register(16'h1400, 32'h0000_0000);

    // Register port reset in the middle of an access
    @(posedge rp_clk);
    rp_we   <= 1'b0;
    rp_addr <= 16'h0000;
    rp_req  <= 1'b1;
    @(posedge rp_clk);
    rp_rst <= 1'b1;
    rp_req <= 1'b0;
    repeat (4) @(posedge rp_clk);
    if (rp_ack) begin
      fail("acknowledge during the register port reset");
    end
    rp_rst <= 1'b0;
    repeat (2) @(posedge rp_clk);
    expect_register(16'h0005, 32'h0000_0F7F);
    expect_register(16'h0000, 32'h4D53_1B04);

    repeat (10) @(posedge rp_clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("REGS FAIL: time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
