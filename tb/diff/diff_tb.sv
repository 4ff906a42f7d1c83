// ============================================================================
// diff_tb.sv    Release 1.1 against the current RTL, cycle by cycle
// ============================================================================

`timescale 1ns/1ps

module diff_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] REG_CAPABILITY  = 16'h0000;
  localparam logic [15:0] REG_CONTROL     = 16'h0001;
  localparam logic [15:0] REG_STATUS      = 16'h0002;
  localparam logic [15:0] REG_STICKY      = 16'h0003;
  localparam logic [15:0] REG_SEED        = 16'h0004;
  localparam logic [15:0] REG_DETECT      = 16'h0005;
  localparam logic [15:0] REG_PAD_ALONG   = 16'h0006;
  localparam logic [15:0] REG_PAD_CROSS   = 16'h0007;
  localparam logic [15:0] REG_SEV_ERR     = 16'h0008;
  localparam logic [15:0] REG_SEV_SIZE    = 16'h0009;
  localparam logic [15:0] REG_BANK0_TRACK = 16'h0011;
  localparam logic [15:0] REG_HIST        = 16'h1000;

  localparam logic [31:0] CMD_START       = 32'h0000_0001;
  localparam logic [31:0] CMD_END_SCAN    = 32'h0000_0002;
  localparam logic [31:0] CMD_FLUSH       = 32'h0000_0004;
  localparam logic [31:0] CMD_RELEASE0    = 32'h0000_0010;
  localparam logic [31:0] CMD_RELEASE1    = 32'h0000_0020;
  localparam logic [31:0] STICKY_ALL      = 32'h0000_03FF;

  localparam int          ST_IDLE         = 0;
  localparam int          ST_SCANNING     = 1;
  localparam int          ST_ENDING       = 2;
  localparam int          ST_DONE         = 3;
  localparam int          ST_FLUSHING     = 4;

  // Every address that reads a register, histogram window aside
  localparam int          MAPPED_COUNT    = 28;
  localparam logic [15:0] MAPPED [MAPPED_COUNT] = '{
    16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h0005, 16'h0006, 16'h0007,
    16'h0008, 16'h0009, 16'h0010, 16'h0011, 16'h0012, 16'h0020, 16'h0021, 16'h0022,
    16'h0028, 16'h0029, 16'h002A, 16'h002B, 16'h002C, 16'h002D, 16'h002E, 16'h0030,
    16'h0031, 16'h0032, 16'h0033, 16'h0034};

  localparam int          UNMAPPED_COUNT  = 12;
  localparam logic [15:0] UNMAPPED [UNMAPPED_COUNT] = '{
    16'h000A, 16'h000F, 16'h0013, 16'h0023, 16'h0027, 16'h002F,
    16'h0035, 16'h0FFF, 16'h1400, 16'h17FF, 16'h8001, 16'hFFFF};

  localparam int          CONFIG_COUNT    = 6;
  localparam logic [15:0] CONFIG [CONFIG_COUNT] = '{
    REG_SEED, REG_DETECT, REG_PAD_ALONG, REG_PAD_CROSS, REG_SEV_ERR, REG_SEV_SIZE};

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int          LANES           = 3;
  localparam int          SMP_BITS        = 6 * LANES;
  localparam int          STIM_MAX        = 65536;
  localparam int          CONFIG_MAX      = 256;
  localparam int          TRACK_MAX       = 1024;
  localparam int          WEDGE_READS     = 160;
  localparam int          MISMATCH_LIMIT  = 20;
  localparam int          REPORT_LIMIT    = 10;

  // ==========================================================================
  // Inputs, driven once for both designs
  // ==========================================================================

  logic                clk       = 1'b0;
  logic                rst_n     = 1'b0;
  logic                smp_valid = 1'b0;
  logic [SMP_BITS-1:0] smp_data  = '0;
  logic [7:0]          smp_wedge = '0;
  logic                smp_sync  = 1'b0;
  logic                dl_ready  = 1'b0;
  logic [135:0]        pt_in     = '0;
  logic                rp_clk    = 1'b0;
  logic                rp_rst_n  = 1'b0;
  logic                rp_req    = 1'b0;
  logic                rp_we     = 1'b0;
  logic [15:0]         rp_addr   = '0;
  logic [31:0]         rp_wdata  = '0;
  logic                scan_en   = 1'b0;
  logic                test_mode = 1'b0;
  logic [15:0]         scan_in   = '0;

  // Inputs change 50 ps after the edge that launches them. At the edge
  // itself a flop behind a gated clock would take the new value, because
  // its clock rises a delta later than clk.
  localparam real INPUT_DELAY_NS = 0.05;

  logic                rst_n_in;
  logic                smp_valid_in;
  logic [SMP_BITS-1:0] smp_data_in;
  logic [7:0]          smp_wedge_in;
  logic                smp_sync_in;
  logic                dl_ready_in;
  logic [135:0]        pt_in_in;
  logic                rp_rst_n_in;
  logic                rp_req_in;
  logic                rp_we_in;
  logic [15:0]         rp_addr_in;
  logic [31:0]         rp_wdata_in;
  logic [15:0]         scan_in_in;

  assign #(INPUT_DELAY_NS) rst_n_in     = rst_n;
  assign #(INPUT_DELAY_NS) smp_valid_in = smp_valid;
  assign #(INPUT_DELAY_NS) smp_data_in  = smp_data;
  assign #(INPUT_DELAY_NS) smp_wedge_in = smp_wedge;
  assign #(INPUT_DELAY_NS) smp_sync_in  = smp_sync;
  assign #(INPUT_DELAY_NS) dl_ready_in  = dl_ready;
  assign #(INPUT_DELAY_NS) pt_in_in     = pt_in;
  assign #(INPUT_DELAY_NS) rp_rst_n_in  = rp_rst_n;
  assign #(INPUT_DELAY_NS) rp_req_in    = rp_req;
  assign #(INPUT_DELAY_NS) rp_we_in     = rp_we;
  assign #(INPUT_DELAY_NS) rp_addr_in   = rp_addr;
  assign #(INPUT_DELAY_NS) rp_wdata_in  = rp_wdata;
  assign #(INPUT_DELAY_NS) scan_in_in   = scan_in;

  // ==========================================================================
  // Designs
  // ==========================================================================

  logic         current_dl_valid;
  logic [63:0]  current_dl_data;
  logic [135:0] current_pt_out;
  logic [31:0]  current_rp_rdata;
  logic         current_rp_ack;
  logic [15:0]  current_scan_out;

  logic         release_dl_valid;
  logic [63:0]  release_dl_data;
  logic [135:0] release_pt_out;
  logic [31:0]  release_rp_rdata;
  logic         release_rp_ack;
  logic [15:0]  release_scan_out;

  msd #(.LANES(LANES)) u_current (
    .clk       (clk),
    .rst_n     (rst_n_in),
    .smp_valid (smp_valid_in),
    .smp_data  (smp_data_in),
    .smp_wedge (smp_wedge_in),
    .smp_sync  (smp_sync_in),
    .dl_valid  (current_dl_valid),
    .dl_data   (current_dl_data),
    .dl_ready  (dl_ready_in),
    .pt_in     (pt_in_in),
    .pt_out    (current_pt_out),
    .rp_clk    (rp_clk),
    .rp_rst_n  (rp_rst_n_in),
    .rp_req    (rp_req_in),
    .rp_we     (rp_we_in),
    .rp_addr   (rp_addr_in),
    .rp_wdata  (rp_wdata_in),
    .rp_rdata  (current_rp_rdata),
    .rp_ack    (current_rp_ack),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in_in),
    .scan_out  (current_scan_out)
  );

  r11_msd #(.LANES(LANES)) u_release (
    .clk       (clk),
    .rst_n     (rst_n_in),
    .smp_valid (smp_valid_in),
    .smp_data  (smp_data_in),
    .smp_wedge (smp_wedge_in),
    .smp_sync  (smp_sync_in),
    .dl_valid  (release_dl_valid),
    .dl_data   (release_dl_data),
    .dl_ready  (dl_ready_in),
    .pt_in     (pt_in_in),
    .pt_out    (release_pt_out),
    .rp_clk    (rp_clk),
    .rp_rst_n  (rp_rst_n_in),
    .rp_req    (rp_req_in),
    .rp_we     (rp_we_in),
    .rp_addr   (rp_addr_in),
    .rp_wdata  (rp_wdata_in),
    .rp_rdata  (release_rp_rdata),
    .rp_ack    (release_rp_ack),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in_in),
    .scan_out  (release_scan_out)
  );

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================

  string       test_name      = "case";
  string       case_name      = "detect";
  string       case_root      = "tests/cases";
  int unsigned seed           = 1;
  longint      max_cycles     = 1000000;
  int          accesses_asked = 1500;
  longint      core_cycles    = 0;
  int          error_count    = 0;
  int          mismatch_count = 0;
  bit          finished       = 1'b0;
  bit          verbose        = 1'b0;

  longint      core_edges     = 0;
  longint      port_edges     = 0;
  longint      access_count   = 0;
  longint      beat_count     = 0;
  longint      list_words     = 0;
  int          core_resets    = 0;
  int          port_resets    = 0;

  function automatic void error(input string message);
    error_count++;
    if (error_count <= REPORT_LIMIT)
      $display("DIFF ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("INFO %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    string summary;
    if (finished)
      return;
    finished = 1'b1;
    summary = $sformatf("test %s%s, seed %0d: %0d clk and %0d rp_clk edges compared, %0d accesses, %0d beats, %0d list words, %0d core and %0d port resets",
                        test_name, (test_name == "case" || test_name == "resets") ? {" of case ", case_name} : "",
                        seed, core_edges, port_edges, access_count, beat_count, list_words,
                        core_resets, port_resets);
    if (mismatch_count == 0 && error_count == 0) begin
      $display("DIFF PASS %s", summary);
      $finish;
    end else begin
      summary = $sformatf("DIFF FAIL %s; %0d output mismatches, %0d run errors", summary, mismatch_count, error_count);
      $fatal(1, summary);
    end
  endtask

  always @(posedge clk) begin
    core_cycles++;
    if (core_cycles > max_cycles && !finished) begin
      error($sformatf("watchdog: more than %0d clk cycles", max_cycles));
      finish_run();
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_period_ns = 0.889;
  real rp_period_ns  = 5.0;

  initial begin
    real high_ns;
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The register port clock moves by up to 18 ps and in phase with the
  // seed, so that the crossing meets the core clock at other points.
  initial begin
    int unsigned clock_seed;
    int          skew_ps;
    int          phase_ps;
    real         high_ns;
    if (!$value$plusargs("seed=%d", clock_seed))
      clock_seed = 1;
    clock_seed = clock_seed * 32'd2654435761 + 32'd12345;
    skew_ps = int'(clock_seed % 37) - 18;
    phase_ps = int'((clock_seed >> 8) % 5000);
    rp_period_ns = real'(5000 + skew_ps) / 1000.0;
    high_ns = $floor(rp_period_ns * 500.0) / 1000.0;
    #(real'(phase_ps) / 1000.0);
    forever begin
      rp_clk = 1'b1;
      #(high_ns);
      rp_clk = 1'b0;
      #(rp_period_ns - high_ns);
    end
  end

  // ==========================================================================
  // Output comparison
  // ==========================================================================

  bit core_armed        = 1'b0;
  bit port_armed        = 1'b0;
  bit unreset_masked    = 1'b0;
  bit rdata_armed       = 1'b0;
  bit dl_data_armed     = 1'b0;
  int core_reset_edges  = 0;
  int port_reset_edges  = 0;

  function automatic void compare(input string port, input logic [135:0] current_value,
                                  input logic [135:0] release_value);
    if ($isunknown(current_value) || $isunknown(release_value) || current_value !== release_value) begin
      mismatch_count++;
      if (mismatch_count <= REPORT_LIMIT)
        $display("DIFF MISMATCH %s at %0.3f ns (clk cycle %0d): current 0x%0h, release 1.1 0x%0h",
                 port, $realtime, core_cycles, current_value, release_value);
    end
  endfunction

  // Comparison starts at the third rising edge inside each power-up reset.
  always @(posedge clk) begin
    if (!core_armed && rst_n_in === 1'b0) begin
      core_reset_edges++;
      core_armed = (core_reset_edges >= 3);
    end
  end

  always @(posedge rp_clk) begin
    if (!port_armed && rp_rst_n_in === 1'b0) begin
      port_reset_edges++;
      port_armed = (port_reset_edges >= 3);
    end
  end

  // The read-data hold register and the defect list data have no reset, so
  // with a random power-up state rp_rdata is compared from the first
  // acknowledged read on and dl_data from the first word on offer.
  always @(posedge rp_clk)
    if (port_armed && !rdata_armed && (!unreset_masked || (release_rp_ack === 1'b1 && rp_we_in === 1'b0)))
      rdata_armed = 1'b1;

  always @(posedge clk)
    if (core_armed && !dl_data_armed && (!unreset_masked || release_dl_valid === 1'b1))
      dl_data_armed = 1'b1;

  always @(posedge clk or negedge clk) begin
    if (core_armed && !finished) begin
      compare("dl_valid", 136'(current_dl_valid), 136'(release_dl_valid));
      if (dl_data_armed)
        compare("dl_data", 136'(current_dl_data), 136'(release_dl_data));
      compare("pt_out", current_pt_out, release_pt_out);
      compare("scan_out", 136'(current_scan_out), 136'(release_scan_out));
      core_edges++;
      if (mismatch_count >= MISMATCH_LIMIT)
        finish_run();
    end
  end

  always @(posedge rp_clk or negedge rp_clk) begin
    if (port_armed && !finished) begin
      compare("rp_ack", 136'(current_rp_ack), 136'(release_rp_ack));
      if (rdata_armed)
        compare("rp_rdata", 136'(current_rp_rdata), 136'(release_rp_rdata));
      port_edges++;
      if (mismatch_count >= MISMATCH_LIMIT)
        finish_run();
    end
  end

  // ==========================================================================
  // Free-running inputs
  // ==========================================================================

  always @(posedge clk) begin
    pt_in <= {$urandom(), $urandom(), $urandom(), $urandom(), 8'($urandom())};
    scan_in <= 16'($urandom());
  end

  // --------------------------------------------------------------------------
  // Defect list back-pressure
  // --------------------------------------------------------------------------

  int ready_percent    = 50;
  bit ready_hold_low   = 1'b0;
  bit ready_hold_high  = 1'b0;
  int ready_mode_left  = 0;
  bit ready_random     = 1'b1;
  int ready_phase_left = 0;
  bit ready_phase_high = 1'b1;

  // Random phases alternate with long stretches low and short ones high.
  always @(posedge clk) begin
    bit next;
    if (ready_mode_left == 0) begin
      ready_random = !ready_random;
      ready_mode_left = $urandom_range(100, 600);
    end
    ready_mode_left--;
    if (ready_random) begin
      next = ($urandom_range(99) < ready_percent);
    end else begin
      if (ready_phase_left == 0) begin
        ready_phase_high = !ready_phase_high;
        ready_phase_left = ready_phase_high ? $urandom_range(1, 8) : $urandom_range(20, 300);
      end
      ready_phase_left--;
      next = ready_phase_high;
    end
    dl_ready <= ready_hold_high || (next && !ready_hold_low);
  end

  // List monitor on release 1.1's outputs
  bit list_end = 1'b0;

  always @(posedge clk) begin
    if (release_dl_valid === 1'b1 && dl_ready_in === 1'b1) begin
      list_words++;
      if (verbose)
        note($sformatf("defect list word 0x%016h", release_dl_data));
      if (release_dl_data === 64'h0)
        list_end = 1'b1;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  int force_beats = 0;

  always @(posedge clk)
    if (force_beats > 0)
      force_beats--;

  // Beats are forced valid for six cycles after the release, so the first
  // cycles after the reset carry a beat whatever the driver is doing.
  task automatic pulse_core_reset(input real width_ns);
    note($sformatf("core reset for %0.3f ns", width_ns));
    rst_n = 1'b0;
    core_resets++;
    #(width_ns);
    rst_n = 1'b1;
    force_beats = 6;
  endtask

  task automatic pulse_port_reset(input real width_ns);
    note($sformatf("register port reset for %0.3f ns", width_ns));
    rp_rst_n = 1'b0;
    port_resets++;
    #(width_ns);
    rp_rst_n = 1'b1;
  endtask

  function automatic real core_reset_width();
    return real'($urandom_range(300, 7200)) / 1000.0;
  endfunction

  function automatic real port_reset_width();
    return real'($urandom_range(1000, 14000)) / 1000.0;
  endfunction

  // ==========================================================================
  // Register port host
  // ==========================================================================

  int          rp_timeout           = 4000;
  int          known_state          = ST_IDLE;
  logic [1:0]  known_ready          = '0;
  logic [31:0] sticky_seen          = '0;
  int          states_seen      [8] = '{default: 0};
  int          commands_written [6] = '{default: 0};

  // An access that a register port reset abandons is issued again. With
  // at_edge set the request rises at the current rp_clk edge.
  task automatic rp_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                           output logic [31:0] rdata, input bit at_edge = 1'b0);
    bit          complete;
    bit          acked;
    bit          abandoned;
    int          waited;
    int          resets;
    complete = 1'b0;
    rdata = '0;
    while (!complete && !finished) begin

      // request
      if (!at_edge)
        @(posedge rp_clk);
      at_edge = 1'b0;
      while (rp_rst_n !== 1'b1)
        @(posedge rp_clk);
      resets = port_resets;
      rp_we <= write;
      rp_addr <= address;
      rp_wdata <= write ? wdata : $urandom();
      rp_req <= 1'b1;

      // acknowledge
      acked = 1'b0;
      abandoned = 1'b0;
      waited = 0;
      while (!acked && !abandoned) begin
        @(posedge rp_clk);
        waited++;
        if (port_resets != resets) begin
          abandoned = 1'b1;
        end else if (release_rp_ack === 1'b1) begin
          acked = 1'b1;
          rdata = release_rp_rdata;
        end else if (waited > rp_timeout) begin
          error($sformatf("no rp_ack within %0d rp_clk cycles (%s of 0x%04h)", rp_timeout,
                          write ? "write" : "read", address));
          finish_run();
          return;
        end
      end
      rp_req <= 1'b0;
      if (abandoned) begin
        note($sformatf("access to 0x%04h abandoned by a register port reset, issued again", address));
        continue;
      end

      // release
      waited = 0;
      while (release_rp_ack !== 1'b0 && port_resets == resets) begin
        @(posedge rp_clk);
        waited++;
        if (waited > rp_timeout) begin
          error($sformatf("rp_ack stays high after rp_req fell (0x%04h)", address));
          finish_run();
          return;
        end
      end
      complete = 1'b1;
    end
    access_count++;
    if (verbose)
      note($sformatf("%s 0x%04h: 0x%08h", write ? "write" : "read ", address, write ? wdata : rdata));
    if (!write && address == REG_STATUS) begin
      known_state = int'(rdata[2:0]);
      known_ready = rdata[5:4];
      states_seen[known_state[2:0]]++;
    end
    if (!write && address == REG_STICKY)
      sticky_seen |= rdata;
    if (write && address == REG_CONTROL)
      for (int i = 0; i < 6; i++)
        commands_written[i] += int'(wdata[i]);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input bit at_edge = 1'b0);
    rp_access(1'b0, address, 32'h0, data, at_edge);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input bit at_edge = 1'b0);
    logic [31:0] unused;
    rp_access(1'b1, address, data, unused, at_edge);
  endtask

  function automatic logic [15:0] hist_address(input int bank, input int wedge, input int half);
    return REG_HIST + 16'(512 * bank + 2 * wedge + half);
  endfunction

  function automatic logic [15:0] random_register();
    return MAPPED[$urandom_range(MAPPED_COUNT - 1)];
  endfunction

  task automatic sweep_registers(input bit report = 1'b0);
    logic [31:0] value;
    string       text;
    text = "";
    for (int i = 0; i < MAPPED_COUNT; i++) begin
      reg_read(MAPPED[i], value);
      if (value != 0 && MAPPED[i] != REG_CAPABILITY)
        text = {text, $sformatf(" 0x%02h=0x%0h", MAPPED[i], value)};
    end
    if (report)
      note($sformatf("non-zero registers:%s", text));
    for (int i = 0; i < UNMAPPED_COUNT; i++)
      reg_read(UNMAPPED[i], value);
    reg_read(hist_address($urandom_range(1), $urandom_range(255), 0), value);
    reg_read(hist_address($urandom_range(1), $urandom_range(255), 1), value);
  endtask

  task automatic wait_state(input int state, input longint limit);
    logic [31:0] status;
    longint      deadline;
    deadline = core_cycles + limit;
    reg_read(REG_STATUS, status);
    while (int'(status[2:0]) != state && core_cycles < deadline && !finished)
      reg_read(REG_STATUS, status);
    if (int'(status[2:0]) != state)
      error($sformatf("scan state %0d, expected %0d within %0d cycles", status[2:0], state, limit));
  endtask

  // ==========================================================================
  // Sample bus
  // ==========================================================================

  task automatic bus_idle();
    @(posedge clk);
    smp_valid <= (force_beats > 0);
    smp_data <= SMP_BITS'({$urandom(), $urandom()});
    smp_wedge <= 8'($urandom());
    smp_sync <= 1'($urandom());
  endtask

  task automatic drive_beat(input logic [SMP_BITS-1:0] data, input logic [7:0] wedge, input logic sync);
    @(posedge clk);
    smp_valid <= 1'b1;
    smp_data <= data;
    smp_wedge <= wedge;
    smp_sync <= sync;
    beat_count++;
  endtask

  // Random beats while the scan state ignores them
  bit junk_on      = 1'b0;
  bit junk_running = 1'b0;

  task automatic junk_driver();
    junk_running = 1'b1;
    while (junk_on) begin
      @(posedge clk);
      smp_valid <= 1'($urandom());
      smp_data <= SMP_BITS'({$urandom(), $urandom()});
      smp_wedge <= 8'($urandom());
      smp_sync <= ($urandom_range(15) == 0);
    end
    @(posedge clk);
    smp_valid <= 1'b0;
    smp_sync <= 1'b0;
    junk_running = 1'b0;
  endtask

  task automatic junk_start();
    if (junk_running)
      return;
    junk_on = 1'b1;
    fork
      junk_driver();
    join_none
    #0;
  endtask

  task automatic junk_stop();
    junk_on = 1'b0;
    while (junk_running)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Bench cases
  // ==========================================================================

  logic [63:0]  config_mem   [0:CONFIG_MAX-1];
  logic [63:0]  stim_mem     [0:STIM_MAX-1];
  logic [255:0] track_wedges [0:TRACK_MAX-1];
  bit           released     [0:TRACK_MAX-1];
  int           n_config;
  int           n_stim;
  int           n_tracks;

  function automatic bit file_readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string directory;
    logic [63:0] word;
    directory = {case_root, "/", name, "/"};
    if (!file_readable({directory, "config.hex"}) || !file_readable({directory, "stim.hex"})) begin
      error($sformatf("case %s: cannot read %sconfig.hex or %sstim.hex", name, directory, directory));
      finish_run();
    end
    for (int i = 0; i < CONFIG_MAX; i++)
      config_mem[i] = '0;
    for (int i = 0; i < STIM_MAX; i++)
      stim_mem[i] = '0;
    $readmemh({directory, "config.hex"}, config_mem);
    $readmemh({directory, "stim.hex"}, stim_mem);

    // terminators
    n_config = -1;
    for (int i = 0; i < CONFIG_MAX && n_config < 0; i++)
      if (config_mem[i] === '1)
        n_config = i;
    n_stim = -1;
    for (int i = 0; i < STIM_MAX && n_stim < 0; i++)
      if (stim_mem[i] === '1)
        n_stim = i;
    if (n_config < 0 || n_stim < 1) begin
      error($sformatf("case %s: config.hex or stim.hex has no terminator line", name));
      finish_run();
    end

    // tracks and their wedges
    n_tracks = 0;
    for (int i = 0; i < n_stim; i++) begin
      word = stim_mem[i];
      if (word[47:45] != 3'b000 || word[35:SMP_BITS] != '0) begin
        error($sformatf("case %s: stim.hex beat %0d (0x%016h) has bits outside its fields", name, i, word));
        finish_run();
      end
      if (word[44] && n_tracks < TRACK_MAX) begin
        track_wedges[n_tracks] = '0;
        n_tracks++;
      end
      if (n_tracks > 0)
        track_wedges[n_tracks - 1][word[43:36]] = 1'b1;
    end
    note($sformatf("case %s: %0d configuration writes, %0d beats, %0d tracks", name, n_config, n_stim, n_tracks));
  endtask

  bit hold_for_release = 1'b1;
  bit driver_done      = 1'b0;
  int drive_track      = -1;
  int beat_index       = -1;

  // The bus has no back-pressure, so the sync of track T+2 waits until the
  // bank of track T has been released.
  task automatic drive_case();
    logic [63:0] word;
    longint      waited;
    drive_track = -1;
    beat_index = -1;
    for (int i = 0; i < n_stim && !finished; i++) begin
      word = stim_mem[i];
      if (word[44] && hold_for_release && drive_track >= 1) begin
        waited = 0;
        while (!released[drive_track - 1] && waited < 400000 && !finished) begin
          bus_idle();
          waited++;
        end
        if (!released[drive_track - 1])
          error($sformatf("bank of track %0d never released", drive_track - 1));
      end
      repeat (int'(word[63:48]))
        bus_idle();
      drive_beat(word[SMP_BITS-1:0], word[43:36], word[44]);
      if (word[44])
        drive_track++;
      beat_index = i;
    end
    bus_idle();
  endtask

  task automatic read_bank(input int bank, input int track);
    logic [31:0] value;
    int          count;
    count = 0;
    if (track < TRACK_MAX) begin
      for (int wedge = 0; wedge < 256 && count < WEDGE_READS; wedge++) begin
        if (track_wedges[track][wedge]) begin
          reg_read(hist_address(bank, wedge, 0), value);
          reg_read(hist_address(bank, wedge, 1), value);
          count++;
        end
      end
    end
    repeat (2) begin
      reg_read(hist_address(bank, $urandom_range(255), $urandom_range(1)), value);
    end
  endtask

  task automatic configure();
    logic [31:0] value;
    junk_start();
    reg_write(REG_STICKY, STICKY_ALL);
    for (int i = 0; i < n_config; i++)
      reg_write(config_mem[i][47:32], config_mem[i][31:0]);
    sweep_registers();
    junk_stop();
  endtask

  // ==========================================================================
  // Scan sessions and reset events
  // ==========================================================================

  typedef enum int {
    EVENT_NONE,
    EVENT_CORE_IN_FLIGHT,
    EVENT_CORE_THEN_ACCESS,
    EVENT_PORT_IN_FLIGHT,
    EVENT_PORT_HELD,
    EVENT_PORT_THEN_ACCESS,
    EVENT_FLUSH
  } event_t;

  event_t session_event = EVENT_NONE;
  int     event_beat    = 0;
  bit     event_done    = 1'b1;
  bit     end_written   = 1'b0;

  task automatic run_event(input event_t kind);
    logic [31:0] value;
    int          waited;
    case (kind)

      // core reset while a request waits for its acknowledge
      EVENT_CORE_IN_FLIGHT: begin
        note("core reset with an access in flight");
        fork
          reg_read(random_register(), value);
          begin
            wait (rp_req === 1'b1);
            #(real'($urandom_range(0, 6000)) / 1000.0);
            pulse_core_reset(core_reset_width());
          end
        join
      end

      // core reset with the port idle, then a request at the first rp_clk edge
      EVENT_CORE_THEN_ACCESS: begin
        note("core reset, then an access at the first rp_clk edge");
        @(posedge rp_clk);
        #(real'($urandom_range(0, 4000)) / 1000.0);
        pulse_core_reset(core_reset_width());
        @(posedge rp_clk);
        if ($urandom_range(1))
          reg_write(REG_SEED, 32'($urandom_range(32'h7FFF)), 1'b1);
        else
          reg_read(REG_STATUS, value, 1'b1);
      end

      // port reset with an access in flight, which is issued again
      EVENT_PORT_IN_FLIGHT: begin
        note("register port reset with an access in flight");
        fork
          if ($urandom_range(1))
            reg_read(random_register(), value);
          else
            reg_write(REG_PAD_ALONG, 32'($urandom_range(0, 256)));
          begin
            wait (rp_req === 1'b1);
            repeat ($urandom_range(0, 3))
              @(posedge rp_clk);
            #(real'($urandom_range(0, 4000)) / 1000.0);
            pulse_port_reset(port_reset_width());
          end
        join
      end

      // port reset with the request held high through it
      EVENT_PORT_HELD: begin
        note("register port reset with a request held high");
        @(posedge rp_clk);
        rp_we <= 1'b0;
        rp_addr <= random_register();
        rp_req <= 1'b1;
        repeat (2)
          @(posedge rp_clk);
        #(real'($urandom_range(0, 4000)) / 1000.0);
        pulse_port_reset(port_reset_width());
        waited = 0;
        while (release_rp_ack !== 1'b1 && waited < rp_timeout) begin
          @(posedge rp_clk);
          waited++;
        end
        if (release_rp_ack !== 1'b1)
          error("request held through a register port reset was never acknowledged");
        rp_req <= 1'b0;
        while (release_rp_ack !== 1'b0 && waited < 2 * rp_timeout) begin
          @(posedge rp_clk);
          waited++;
        end
        access_count++;
      end

      // port reset with the port idle, then a request at the first rp_clk edge
      EVENT_PORT_THEN_ACCESS: begin
        note("register port reset, then an access at the first rp_clk edge");
        @(posedge rp_clk);
        #(real'($urandom_range(0, 4000)) / 1000.0);
        pulse_port_reset(port_reset_width());
        @(posedge rp_clk);
        reg_read(REG_STATUS, value, 1'b1);
      end

      default: ;
    endcase
  endtask

  // Bank reads and releases, random reads, END_SCAN after the last beat
  task automatic host_scan();
    logic [31:0] status;
    logic [31:0] holder;
    logic [31:0] value;
    int          state;
    int          track;
    bit          complete;
    complete = 1'b0;
    while (!complete && !finished) begin
      if (!event_done && beat_index >= event_beat) begin
        run_event(session_event);
        event_done = 1'b1;
      end
      reg_read(REG_STATUS, status);
      state = int'(status[2:0]);
      for (int bank = 0; bank < 2; bank++) begin
        if (status[4 + bank]) begin
          reg_read(REG_BANK0_TRACK + 16'(bank), holder);
          track = int'(holder[19:0]);
          read_bank(bank, track);
          reg_write(REG_CONTROL, bank == 0 ? CMD_RELEASE0 : CMD_RELEASE1);
          if (track < TRACK_MAX)
            released[track] = 1'b1;
        end
      end
      if ($urandom_range(99) < 40)
        reg_read(random_register(), value);
      if (driver_done && !end_written && state != ST_IDLE) begin
        reg_write(REG_CONTROL, CMD_END_SCAN);
        end_written = 1'b1;
      end
      if (driver_done && event_done) begin
        if (state == ST_IDLE)
          complete = 1'b1;
        else if (end_written && state == ST_DONE && status[7:4] == 4'h0)
          complete = 1'b1;
      end
    end
  endtask

  task automatic flush_list();
    logic [31:0] value;
    longint      deadline;
    list_end = 1'b0;
    reg_write(REG_CONTROL, CMD_FLUSH);
    deadline = core_cycles + 400000;
    while (!list_end && core_cycles < deadline && !finished)
      reg_read($urandom_range(1) ? REG_STATUS : random_register(), value);
    if (!list_end)
      error("no end-of-list word after FLUSH");
    wait_state(ST_IDLE, 4000);
  endtask

  // A port reset and then a core reset during the flush, the second with a
  // word on offer and a write in flight.
  task automatic flush_with_resets();
    logic [31:0] value;
    longint      deadline;
    longint      words;
    list_end = 1'b0;
    ready_hold_low = 1'b1;
    reg_write(REG_CONTROL, CMD_FLUSH);
    deadline = core_cycles + 100000;
    while (release_dl_valid !== 1'b1 && core_cycles < deadline)
      @(posedge clk);
    if (release_dl_valid !== 1'b1)
      error("no defect list word on offer after FLUSH");
    repeat (20)
      @(posedge clk);

    // port reset
    fork
      reg_read(REG_STATUS, value);
      begin
        wait (rp_req === 1'b1);
        repeat ($urandom_range(0, 2))
          @(posedge rp_clk);
        pulse_port_reset(port_reset_width());
      end
    join

    // a few words, then a word on offer again
    words = list_words;
    ready_hold_low = 1'b0;
    while (list_words < words + 2 && !list_end && core_cycles < deadline)
      @(posedge clk);
    ready_hold_low = 1'b1;
    repeat (4)
      @(posedge clk);

    // core reset
    note("core reset during the flush");
    fork
      pulse_core_reset(3.0 + real'($urandom_range(0, 9000)) / 1000.0);
      begin
        #(real'($urandom_range(500, 4000)) / 1000.0);
        reg_write(REG_SEED, 32'($urandom_range(32'h7FFF)));
      end
    join
    repeat (2)
      @(posedge clk);
    ready_hold_low = 1'b0;
    wait_state(ST_IDLE, 4000);
  endtask

  task automatic scan_session(input string label, input event_t kind);
    note($sformatf("session %s", label));
    configure();
    for (int t = 0; t < TRACK_MAX; t++)
      released[t] = 1'b0;
    driver_done = 1'b0;
    end_written = 1'b0;
    beat_index = -1;
    session_event = kind;
    event_done = (kind == EVENT_NONE || kind == EVENT_FLUSH);
    event_beat = n_stim * $urandom_range(25, 60) / 100;
    hold_for_release = (case_name != "short_tracks")
                       && kind != EVENT_CORE_IN_FLIGHT && kind != EVENT_CORE_THEN_ACCESS;
    reg_write(REG_CONTROL, CMD_START);
    fork
      begin
        drive_case();
        repeat (16)
          bus_idle();
        driver_done = 1'b1;
      end
      host_scan();
    join

    // results and the defect list
    junk_start();
    sweep_registers();
    if (known_state == ST_DONE) begin
      if (kind == EVENT_FLUSH)
        flush_with_resets();
      else
        flush_list();
    end
    sweep_registers();
    junk_stop();
  endtask

  // Short core resets 50 to 400 ps after rp_ack rises on a SEED write
  task automatic resets_after_acknowledge(input int count);
    logic [31:0] value;
    int          waited;
    for (int i = 0; i < count && !finished; i++) begin
      repeat ($urandom_range(1, 6))
        @(posedge rp_clk);
      rp_we <= 1'b1;
      rp_addr <= REG_SEED;
      rp_wdata <= 32'($urandom_range(32'h7FFF));
      rp_req <= 1'b1;
      waited = 0;
      while (release_rp_ack !== 1'b1 && waited < rp_timeout) begin
        #0.1;
        waited++;
      end
      #(real'($urandom_range(50, 400)) / 1000.0);
      pulse_core_reset(real'($urandom_range(300, 1500)) / 1000.0);
      @(posedge rp_clk);
      rp_req <= 1'b0;
      while (release_rp_ack !== 1'b0 && waited < 2 * rp_timeout) begin
        @(posedge rp_clk);
        waited++;
      end
      if (waited >= rp_timeout)
        error("SEED write around a core reset did not complete its handshake");
      access_count++;
      reg_read(REG_SEED, value);
    end
  endtask

  // ==========================================================================
  // Random register traffic
  // ==========================================================================

  bit          generator_on = 1'b0;
  int          scan_limit   = 120;
  logic [14:0] pattern_seed = 15'h0001;
  logic [7:0]  last_wedge   = '0;

  function automatic logic [31:0] random_config(input logic [15:0] address);
    logic [31:0] value;
    value = $urandom();
    case (address)
      REG_SEED:      return ($urandom_range(9) == 0) ? 32'h0 : value;
      REG_DETECT:    return ($urandom_range(3) == 0) ? value : {20'h0, 4'(value[11:8]), 1'b0, 7'($urandom_range(0, 24))};
      REG_PAD_ALONG,
      REG_PAD_CROSS: return ($urandom_range(3) == 0) ? value : 32'($urandom_range(0, 400));
      default:       return value;
    endcase
  endfunction

  // Tracks of ideal samples with bursts and weak samples, in any state
  task automatic generate_samples();
    logic [14:0]         state;
    logic [SMP_BITS-1:0] data;
    logic [7:0]          wedge;
    int                  samples;
    int                  beats;
    int                  wedge_left;
    int                  burst_left;
    int                  choice;
    int                  gap_percent;
    int                  burst_odds;
    int                  x0;
    int                  x1;
    int                  x2;
    int                  x3;
    int                  level;
    while (generator_on && !finished) begin

      // gap between tracks
      choice = $urandom_range(99);
      if (choice < 60)
        repeat ($urandom_range(0, 4)) bus_idle();
      else if (choice < 90)
        repeat ($urandom_range(5, 100)) bus_idle();
      else
        repeat ($urandom_range(100, 1500)) bus_idle();

      // track length, rate and defect density
      choice = $urandom_range(99);
      gap_percent = 10;
      if (choice < 15) begin
        samples = $urandom_range(3, 96);
      end else if (choice < 70) begin
        samples = $urandom_range(100, 3000);
      end else if (choice < 90) begin
        samples = $urandom_range(3000, 9000);
      end else begin
        samples = $urandom_range(20000, 60000);
        gap_percent = 0;
      end
      choice = $urandom_range(99);
      burst_odds = (choice < 70) ? 600 : (choice < 90) ? 80 : 25;
      beats = (samples + LANES - 1) / LANES;
      state = ($urandom_range(9) == 0) ? 15'($urandom()) : pattern_seed;
      if (state == 15'h0)
        state = 15'h7FFF;
      x1 = -1;
      x2 = -1;
      x3 = -1;
      wedge = 8'($urandom_range(0, 15));
      wedge_left = $urandom_range(22, 100);
      burst_left = 0;

      for (int b = 0; b < beats && generator_on && !finished; b++) begin
        wedge_left--;
        if (b > 0 && wedge_left <= 0) begin
          wedge = wedge + 8'd1;
          wedge_left = ($urandom_range(19) == 0) ? $urandom_range(3, 20) : $urandom_range(22, 100);
        end
        for (int s = 0; s < LANES; s++) begin
          x0 = state[14] ? 1 : -1;
          state = {state[13:0], state[14] ^ state[13]};
          level = 6 * (x0 + x1 - x2 - x3);
          x3 = x2;
          x2 = x1;
          x1 = x0;
          if (burst_left == 0 && $urandom_range(burst_odds - 1) == 0)
            burst_left = ($urandom_range(3) == 0) ? $urandom_range(8, 40) : $urandom_range(1, 6);
          if (burst_left > 0) begin
            burst_left--;
            level = $urandom_range(0, 63) - 32;
          end else if ($urandom_range(399) == 0) begin
            level = level + (($urandom_range(1) == 0) ? 5 : -5);
          end
          if (level > 31)
            level = 31;
          if (level < -32)
            level = -32;
          data[6*s +: 6] = 6'(level);
        end
        if ($urandom_range(99) < gap_percent)
          repeat ($urandom_range(1, 3)) bus_idle();
        drive_beat(data, wedge, b == 0);
        last_wedge = wedge;
      end
    end
    bus_idle();
  endtask

  // Commands follow the last STATUS read so that scans start, end and flush.
  task automatic random_command(inout int scan_ops);
    logic [31:0] command;
    int          choice;
    choice = $urandom_range(99);
    command = 32'h0;
    if (known_ready != 2'b00 && choice < 40) begin
      command = {26'h0, known_ready & 2'($urandom()), 4'h0};
      if (command == 0)
        command = {26'h0, known_ready, 4'h0};
    end else if (choice < 45) begin
      command = $urandom();
      if (known_state == ST_SCANNING && scan_ops <= scan_limit)
        command[1] = 1'b0;
    end else begin
      case (known_state)
        ST_IDLE: begin
          if (choice < 80) begin
            pattern_seed = 15'($urandom());
            reg_write(REG_SEED, {17'h0, pattern_seed});
            command = CMD_START;
            scan_limit = $urandom_range(60, 600);
          end else begin
            command = ($urandom_range(1) == 0) ? CMD_FLUSH : CMD_END_SCAN;
          end
          scan_ops = 0;
        end
        ST_SCANNING: begin
          if (scan_ops > scan_limit && choice < 85)
            command = ($urandom_range(3) == 0) ? (CMD_END_SCAN | CMD_FLUSH) : CMD_END_SCAN;
          else
            command = ($urandom_range(1) == 0) ? CMD_START : CMD_FLUSH;
        end
        ST_DONE: begin
          if (choice < 80)
            command = CMD_FLUSH;
          else if (choice < 92)
            command = CMD_START;
          else
            command = CMD_START | CMD_END_SCAN;
        end
        default:
          command = ($urandom_range(1) == 0) ? CMD_START : (CMD_FLUSH | CMD_END_SCAN);
      endcase
    end
    reg_write(REG_CONTROL, command);
  endtask

  task automatic random_traffic(input int count);
    logic [31:0] value;
    logic [15:0] address;
    int          choice;
    int          scan_ops;
    scan_ops = 0;
    for (int i = 0; i < count && !finished; i++) begin
      if (known_state == ST_SCANNING)
        scan_ops++;
      choice = $urandom_range(99);
      if (choice < 12) begin
        reg_read(REG_STATUS, value);
      end else if (choice < 30) begin
        reg_read(random_register(), value);
      end else if (choice < 44) begin
        if ($urandom_range(3) != 0)
          address = hist_address($urandom_range(1), (int'(last_wedge) - $urandom_range(0, 3)) & 255, $urandom_range(1));
        else
          address = REG_HIST + 16'($urandom_range(0, 1023));
        reg_read(address, value);
      end else if (choice < 47) begin
        address = ($urandom_range(1) == 0) ? UNMAPPED[$urandom_range(UNMAPPED_COUNT - 1)]
                                           : 16'($urandom_range(16'h1400, 16'hFFFF));
        reg_read(address, value);
      end else if (choice < 57) begin
        address = CONFIG[$urandom_range(CONFIG_COUNT - 1)];
        value = random_config(address);
        if (address == REG_SEED)
          pattern_seed = value[14:0];
        reg_write(address, value);
      end else if (choice < 61) begin
        case ($urandom_range(2))
          0:       address = MAPPED[$urandom_range(MAPPED_COUNT - 1)];
          1:       address = UNMAPPED[$urandom_range(UNMAPPED_COUNT - 1)];
          default: address = REG_HIST + 16'($urandom_range(0, 1023));
        endcase
        if (address != REG_CONTROL)
          reg_write(address, $urandom());
      end else if (choice < 66) begin
        reg_write(REG_STICKY, ($urandom_range(1) == 0) ? STICKY_ALL : $urandom());
      end else if (choice < 90) begin
        random_command(scan_ops);
      end else begin
        repeat ($urandom_range(1, 40))
          @(posedge rp_clk);
      end
    end
  endtask

  // END_SCAN, release and FLUSH until the scan state is IDLE again
  task automatic drain_to_idle();
    logic [31:0] status;
    longint      deadline;
    deadline = core_cycles + 200000;
    reg_read(REG_STATUS, status);
    while (int'(status[2:0]) != ST_IDLE && core_cycles < deadline && !finished) begin
      case (int'(status[2:0]))
        ST_SCANNING: reg_write(REG_CONTROL, CMD_END_SCAN);
        ST_DONE: begin
          list_end = 1'b0;
          reg_write(REG_CONTROL, CMD_FLUSH);
        end
        default: ;
      endcase
      if (status[5:4] != 2'b00)
        reg_write(REG_CONTROL, {26'h0, status[5:4], 4'h0});
      reg_read(REG_STATUS, status);
    end
    if (int'(status[2:0]) != ST_IDLE)
      error($sformatf("scan state did not return to IDLE after the random traffic (STATUS 0x%02h, dl_valid %b, %0d list words)",
                      status[7:0], release_dl_valid, list_words));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_case();
    load_case(case_name);
    scan_session(case_name, EVENT_NONE);
  endtask

  task automatic test_regs();
    note($sformatf("random register traffic, %0d accesses", accesses_asked));
    reg_write(REG_STICKY, STICKY_ALL);
    generator_on = 1'b1;
    fork
      generate_samples();
      begin
        random_traffic(accesses_asked);
        drain_to_idle();
        sweep_registers();
        generator_on = 1'b0;
      end
    join
  endtask

  // One track in one wedge of inverted ideal samples, so that every decided
  // bit is an error and the wedge's bit error counter saturates.
  task automatic test_saturate();
    logic [14:0]         state;
    logic [SMP_BITS-1:0] data;
    logic [7:0]          wedge;
    logic [31:0]         value;
    int                  x0;
    int                  x1;
    int                  x2;
    int                  x3;
    int                  beats;
    beats = 24000;
    wedge = 8'($urandom_range(255));
    state = 15'h2D4B;
    reg_write(REG_STICKY, STICKY_ALL);
    reg_write(REG_SEED, {17'h0, state});
    reg_write(REG_DETECT, 32'h0000_0100);
    for (int t = 0; t < TRACK_MAX; t++)
      released[t] = 1'b0;
    driver_done = 1'b0;
    end_written = 1'b0;
    event_done = 1'b1;
    beat_index = -1;
    n_tracks = 1;
    track_wedges[0] = '0;
    track_wedges[0][wedge] = 1'b1;
    reg_write(REG_CONTROL, CMD_START);
    fork
      begin
        x1 = -1;
        x2 = -1;
        x3 = -1;
        for (int b = 0; b < beats && !finished; b++) begin
          for (int s = 0; s < LANES; s++) begin
            x0 = state[14] ? 1 : -1;
            state = {state[13:0], state[14] ^ state[13]};
            data[6*s +: 6] = 6'(-6 * (x0 + x1 - x2 - x3));
            x3 = x2;
            x2 = x1;
            x1 = x0;
          end
          if ($urandom_range(99) < 8)
            bus_idle();
          drive_beat(data, wedge, b == 0);
          beat_index = b;
        end
        repeat (16)
          bus_idle();
        driver_done = 1'b1;
      end
      host_scan();
    join
    sweep_registers();
    flush_list();
  endtask

  // dl_ready rises at 0 to 47 clk cycles after a RELEASE_BANK0 request, so
  // that one flush has the release carried out as the end-of-list word
  // transfers. The scan state must return to IDLE after every flush.
  task automatic test_flush_release();
    logic [31:0] value;
    int          stuck;
    longint      deadline;
    stuck = 0;
    for (int offset = 0; offset < 48 && !finished; offset++) begin
      reg_write(REG_CONTROL, CMD_START | CMD_END_SCAN);
      wait_state(ST_DONE, 4000);
      ready_hold_low = 1'b1;
      reg_write(REG_CONTROL, CMD_FLUSH);
      deadline = core_cycles + 4000;
      while (release_dl_valid !== 1'b1 && core_cycles < deadline)
        @(posedge clk);
      fork
        reg_write(REG_CONTROL, CMD_RELEASE0);
        begin
          wait (rp_req === 1'b1);
          repeat (offset)
            @(posedge clk);
          ready_hold_high = 1'b1;
        end
      join
      repeat (300)
        @(posedge clk);
      ready_hold_high = 1'b0;
      ready_hold_low = 1'b0;
      reg_read(REG_STATUS, value);
      if (int'(value[2:0]) != ST_IDLE) begin
        stuck++;
        note($sformatf("STATUS 0x%02h after the flush with the release %0d clk cycles before dl_ready rose",
                       value[7:0], offset));
        pulse_core_reset(3.0);
        reg_read(REG_STATUS, value);
      end
    end
    if (stuck > 0)
      error($sformatf("scan state stayed in FLUSHING after %0d of 48 flushes with a RELEASE_BANK0 write", stuck));
  endtask

  task automatic test_resets();
    load_case(case_name);
    scan_session("core reset with an access in flight", EVENT_CORE_IN_FLIGHT);
    scan_session("core reset, then an access", EVENT_CORE_THEN_ACCESS);
    scan_session("port reset with an access in flight", EVENT_PORT_IN_FLIGHT);
    scan_session("port reset with a held request", EVENT_PORT_HELD);
    scan_session("port reset, then an access", EVENT_PORT_THEN_ACCESS);
    scan_session("resets during the flush", EVENT_FLUSH);
    note("core resets right after rp_ack");
    resets_after_acknowledge(6);
    scan_session("clean scan after the resets", EVENT_NONE);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("accesses=%d", accesses_asked));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("ready_percent=%d", ready_percent))
      ready_percent = $urandom_range(20, 90);
    unreset_masked = $test$plusargs("random_state");
    verbose = $test$plusargs("verbose");
    note($sformatf("test %s, seed %0d, rp_clk %0.3f ns, dl_ready %0d%% in random phases%s",
                   test_name, seed, rp_period_ns, ready_percent,
                   unreset_masked ? ", random power-up state" : ""));

    // power-up reset of both domains
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    repeat (24)
      @(posedge clk);
    #(real'($urandom_range(0, 800)) / 1000.0);
    rst_n = 1'b1;
    @(posedge rp_clk);
    #(real'($urandom_range(0, 4000)) / 1000.0);
    rp_rst_n = 1'b1;
    repeat (4)
      @(posedge rp_clk);

    case (test_name)
      "case":   test_case();
      "regs":   test_regs();
      "resets": test_resets();
      "saturate": test_saturate();
      "flush_release": test_flush_release();
      default:  error($sformatf("unknown test %s", test_name));
    endcase

    sweep_registers(1'b1);
    note($sformatf("STATUS reads by state: IDLE %0d, SCANNING %0d, ENDING %0d, DONE %0d, FLUSHING %0d",
                   states_seen[ST_IDLE], states_seen[ST_SCANNING], states_seen[ST_ENDING],
                   states_seen[ST_DONE], states_seen[ST_FLUSHING]));
    note($sformatf("CONTROL bits written: START %0d, END_SCAN %0d, FLUSH %0d, RELEASE_BANK0 %0d, RELEASE_BANK1 %0d",
                   commands_written[0], commands_written[1], commands_written[2],
                   commands_written[4], commands_written[5]));
    note($sformatf("STICKY bits read as set: 0x%03h", sticky_seen));
    repeat (8)
      @(posedge rp_clk);
    finish_run();
  end

endmodule
