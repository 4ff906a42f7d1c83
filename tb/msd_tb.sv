// ============================================================================
// msd_tb.sv    Self-checking top-level testbench of msd
// ============================================================================

`timescale 1ns/1ps

module msd_tb;

  import msd_tb_pkg::*;

  localparam int SMP_BITS    = 36;
  localparam int STIM_MAX    = 65536;
  localparam int HIST_MAX    = 8192;
  localparam int LIST_MAX    = 4096;
  localparam int TRACK_MAX   = 1024;
  localparam int ERROR_LIMIT = 20;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic                clk       = 1'b0;
  logic                rst_n     = 1'b0;
  logic                smp_valid = 1'b0;
  logic [SMP_BITS-1:0] smp_data  = '0;
  logic [7:0]          smp_wedge = '0;
  logic                smp_sync  = 1'b0;
  logic                dl_valid;
  logic [63:0]         dl_data;
  logic                dl_ready  = 1'b0;
  logic [135:0]        pt_in     = '0;
  logic [135:0]        pt_out;
  logic                rp_clk    = 1'b0;
  logic                rp_rst_n  = 1'b0;
  logic                rp_req    = 1'b0;
  logic                rp_we     = 1'b0;
  logic [15:0]         rp_addr   = '0;
  logic [31:0]         rp_wdata  = '0;
  logic [31:0]         rp_rdata;
  logic                rp_ack;
  logic                scan_en   = 1'b0;
  logic                test_mode = 1'b0;
  logic [15:0]         scan_in   = '0;
  logic [15:0]         scan_out;

  // Inputs reach the design 50 ps after the edge that launched them, as
  // board wiring would. A routed netlist's clock tree has no delay in a
  // zero-delay simulation, so an input changed at the edge itself would race
  // the flops behind the tree.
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

  // A build with MSD_TB_LANES set runs the design at that lane count. The
  // default build leaves the design's own parameter alone.
`ifdef MSD_TB_LANES
  msd #(.LANES(`MSD_TB_LANES)) dut (
`else
  msd dut (
`endif
    .clk       (clk),
    .rst_n     (rst_n_in),
    .smp_valid (smp_valid_in),
    .smp_data  (smp_data_in),
    .smp_wedge (smp_wedge_in),
    .smp_sync  (smp_sync_in),
    .dl_valid  (dl_valid),
    .dl_data   (dl_data),
    .dl_ready  (dl_ready_in),
    .pt_in     (pt_in_in),
    .pt_out    (pt_out),
    .rp_clk    (rp_clk),
    .rp_rst_n  (rp_rst_n_in),
    .rp_req    (rp_req_in),
    .rp_we     (rp_we_in),
    .rp_addr   (rp_addr_in),
    .rp_wdata  (rp_wdata_in),
    .rp_rdata  (rp_rdata),
    .rp_ack    (rp_ack),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================

  string       test_name   = "";
  string       case_name   = "";
  string       case_root   = "tests/cases";
  int unsigned seed        = 1;
  longint      max_cycles  = 120000;
  int          error_count = 0;
  longint      core_cycles = 0;
  bit          reset_done  = 1'b0;
  bit          finished    = 1'b0;

  function automatic void fail(input string message);
    error_count++;
    if (!finished)
      $display("BENCH FAIL: %s (%0.3f ns, core cycle %0d)", message, $realtime, core_cycles);
  endfunction

  function automatic void note(input string message);
    $display("INFO %0.3f ns: %s", $realtime, message);
  endfunction

  // The caller stops here, so that the verdict stays the last line.
  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("FIGURE cycles %0d", core_cycles);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d checks failed in run %s", error_count, test_name);
      $finish;
    end
    forever
      #1000;
  endtask

  always @(posedge clk) begin
    core_cycles++;
    if (max_cycles > 0 && core_cycles > max_cycles) begin
      fail($sformatf("watchdog: run %s exceeded %0d core cycles", test_name, max_cycles));
      finish_run();
    end
    if (error_count >= ERROR_LIMIT && !finished) begin
      $display("BENCH FAIL: stopping after %0d failed checks", error_count);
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
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.889;
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The register port clock stays within 0.4% of 5 ns so that the run still
  // applies the stated period, while the ratio and phase change with the seed.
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
  // Pass-through scoreboard
  // ==========================================================================

  logic [135:0] pt_sent1 = '0;
  logic [135:0] pt_sent2 = '0;
  logic [135:0] pt_sent3 = '0;
  longint       pt_edges = 0;
  longint       pt_checked = 0;

  // pt_out is sampled before the edge, so it shows the word driven three
  // edges earlier, which is pt_in two cycles earlier.
  always @(posedge clk) begin
    logic [135:0] word;
    if (pt_edges >= 3) begin
      if (pt_out !== pt_sent3)
        fail($sformatf("pass-through: pt_out 0x%034h, expected 0x%034h", pt_out, pt_sent3));
      pt_checked++;
    end
    word = {$urandom(), $urandom(), $urandom(), $urandom(), 8'($urandom())};
    pt_sent3 = pt_sent2;
    pt_sent2 = pt_sent1;
    pt_sent1 = word;
    pt_in <= word;
    pt_edges++;
  end

  // ==========================================================================
  // Defect list receiver
  // ==========================================================================

  typedef enum int {DL_ALWAYS, DL_RANDOM, DL_STRETCH, DL_MIXED, DL_LOW, DL_WORDS} dl_mode_t;

  dl_mode_t    dl_mode           = DL_ALWAYS;
  int          dl_random_percent = 40;
  bit          dl_armed          = 1'b0;
  bit          dl_exact          = 1'b0;
  bit          dl_done           = 1'b0;
  bit          dl_stray_reported = 1'b0;
  int          dl_count          = 0;
  int          dl_expected_count = 0;
  logic [63:0] dl_words [0:LIST_MAX-1];
  logic [63:0] dl_expect [0:LIST_MAX-1];
  bit          dl_pending        = 1'b0;
  logic [63:0] dl_pending_word;
  longint      dl_held_cycles    = 0;
  int          dl_reset_edges    = 0;
  int          dl_after_reset    = 0;
  int          dl_phase_left     = 0;
  bit          dl_phase_high     = 1'b1;
  int          dl_mixed_left     = 0;
  bit          dl_mixed_random   = 1'b1;
  int          dl_ready_words    = 0;

  always @(posedge clk) begin
    bit ready_next;

    // core reset window
    if (rst_n !== 1'b1) begin
      dl_reset_edges++;
      dl_after_reset = 0;
    end else if (dl_reset_edges > 0) begin
      dl_after_reset++;
      if (dl_after_reset > 3)
        dl_reset_edges = 0;
    end

    // transfer checks
    if (dl_reset_edges > 0) begin
      dl_pending = 1'b0;
      if ((dl_reset_edges >= 2 || dl_after_reset > 0) && reset_done && dl_valid !== 1'b0)
        fail($sformatf("dl_valid is %b while the core is in reset", dl_valid));
    end else if (reset_done) begin
      if (dl_pending) begin
        if (dl_valid !== 1'b1)
          fail("dl_valid fell without a transfer");
        else if (dl_data !== dl_pending_word)
          fail($sformatf("dl_data changed from 0x%016h to 0x%016h while dl_ready was low",
                         dl_pending_word, dl_data));
      end
      dl_pending = 1'b0;
      if (dl_valid === 1'b1) begin
        if (!dl_armed) begin
          if (!dl_stray_reported)
            fail($sformatf("dl_valid high outside a flush with word 0x%016h", dl_data));
          dl_stray_reported = 1'b1;
        end else if (dl_ready) begin
          if (dl_count < LIST_MAX)
            dl_words[dl_count] = dl_data;
          if (dl_exact) begin
            if (dl_count >= dl_expected_count)
              fail($sformatf("defect list word %0d (0x%016h) is beyond the %0d expected words",
                             dl_count, dl_data, dl_expected_count));
            else if (dl_data !== dl_expect[dl_count])
              fail($sformatf("defect list word %0d: expected 0x%016h, got 0x%016h",
                             dl_count, dl_expect[dl_count], dl_data));
          end
          dl_count++;
          if (dl_data === 64'h0) begin
            dl_done = 1'b1;
            dl_armed = 1'b0;
          end
        end else begin
          dl_pending = 1'b1;
          dl_pending_word = dl_data;
          dl_held_cycles++;
        end
      end else if (dl_valid !== 1'b0) begin
        fail($sformatf("dl_valid is %b", dl_valid));
      end
    end

    // ready pattern
    if (dl_mode == DL_MIXED) begin
      if (dl_mixed_left == 0) begin
        dl_mixed_random = !dl_mixed_random;
        dl_mixed_left = $urandom_range(100, 600);
      end
      dl_mixed_left--;
    end
    if (dl_mode == DL_STRETCH || (dl_mode == DL_MIXED && !dl_mixed_random)) begin
      if (dl_phase_left == 0) begin
        dl_phase_high = !dl_phase_high;
        dl_phase_left = dl_phase_high ? $urandom_range(1, 8) : $urandom_range(20, 300);
      end
      dl_phase_left--;
    end
    case (dl_mode)
      DL_ALWAYS:  ready_next = 1'b1;
      DL_LOW:     ready_next = 1'b0;
      DL_RANDOM:  ready_next = ($urandom_range(99) < dl_random_percent);
      DL_STRETCH: ready_next = dl_phase_high;
      DL_WORDS:   ready_next = (dl_count < dl_ready_words);
      default:    ready_next = dl_mixed_random ? ($urandom_range(99) < dl_random_percent) : dl_phase_high;
    endcase
    dl_ready <= ready_next;
  end

  function automatic void dl_arm(input bit exact);
    dl_exact = exact;
    dl_count = 0;
    dl_done = 1'b0;
    dl_stray_reported = 1'b0;
    dl_armed = 1'b1;
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit      port_busy          = 1'b0;
  int      rp_reset_count     = 0;
  bit      rp_inflight        = 1'b0;
  bit      rp_inflight_write  = 1'b0;
  longint  access_start_cycle = 0;
  realtime access_ack_time    = 0;
  int      rp_timeout_cycles  = 4000;

  task automatic port_get();
    while (port_busy)
      @(posedge rp_clk);
    port_busy = 1'b1;
  endtask

  // One server process carries out every handshake. An access that a
  // register port reset interrupts before its acknowledge is issued again, so
  // callers only ever see completed accesses.
  bit          server_go    = 1'b0;
  bit          server_done  = 1'b0;
  bit          server_write;
  logic [15:0] server_address;
  logic [31:0] server_wdata;
  logic [31:0] server_rdata;

  initial begin
    bit complete;
    bit acked;
    bit abandoned;
    int waited;
    int resets_at_start;
    forever begin
      wait (server_go && !server_done);
      rp_inflight = 1'b1;
      rp_inflight_write = server_write;
      server_rdata = 'x;
      complete = 1'b0;
      while (!complete) begin

        // request
        while (rp_rst_n !== 1'b1)
          @(posedge rp_clk);
        @(posedge rp_clk);
        resets_at_start = rp_reset_count;
        rp_we <= server_write;
        rp_addr <= server_address;
        rp_wdata <= server_wdata;
        rp_req <= 1'b1;
        access_start_cycle = core_cycles;

        // acknowledge
        acked = 1'b0;
        abandoned = 1'b0;
        waited = 0;
        while (!acked && !abandoned) begin
          @(posedge rp_clk);
          waited++;
          if (rp_reset_count != resets_at_start) begin
            abandoned = 1'b1;
          end else if (rp_ack === 1'b1) begin
            acked = 1'b1;
            server_rdata = rp_rdata;
            access_ack_time = $realtime;
          end else if (waited > rp_timeout_cycles) begin
            fail($sformatf("register port: no rp_ack within %0d rp_clk cycles for %s %s", rp_timeout_cycles,
                           server_write ? "write of" : "read of", register_name(server_address)));
            abandoned = 1'b1;
            complete = 1'b1;
          end
        end
        rp_req <= 1'b0;
        if (abandoned) begin
          if (!complete)
            note($sformatf("access to %s abandoned by a register port reset, issued again",
                           register_name(server_address)));
          continue;
        end

        // release
        waited = 0;
        while (rp_ack !== 1'b0 && rp_reset_count == resets_at_start) begin
          @(posedge rp_clk);
          waited++;
          if (waited > rp_timeout_cycles) begin
            fail($sformatf("register port: rp_ack stays high after rp_req fell (%s)",
                           register_name(server_address)));
            break;
          end
        end
        complete = 1'b1;
      end
      rp_inflight = 1'b0;
      server_done = 1'b1;
    end
  end

  task automatic rp_access(input bit write, input logic [15:0] address,
                           input logic [31:0] wdata, output logic [31:0] rdata);
    port_get();
    server_write = write;
    server_address = address;
    server_wdata = wdata;
    server_done = 1'b0;
    server_go = 1'b1;
    wait (server_done);
    rdata = server_rdata;
    server_go = 1'b0;
    port_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    rp_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    rp_access(1'b1, address, data, unused);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string where);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: %s read 0x%08h, expected 0x%08h", where, register_name(address), data, expected));
  endtask

  task automatic wait_state(input int state, input longint limit, input string where);
    logic [31:0] status;
    longint      deadline;
    deadline = core_cycles + limit;
    reg_read(REG_STATUS, status);
    while (int'(status[2:0]) != state && core_cycles < deadline) begin
      repeat (4) @(posedge rp_clk);
      reg_read(REG_STATUS, status);
    end
    if (int'(status[2:0]) != state)
      fail($sformatf("%s: scan state %0d, expected %0d within %0d cycles", where, status[2:0], state, limit));
  endtask

  // handshake monitor
  logic rp_ack_last = 1'b0;
  logic rp_req_last = 1'b0;
  int   rp_reset_edges = 0;
  int   rp_after_reset = 0;

  always @(posedge rp_clk) begin
    if (rp_rst_n !== 1'b1) begin
      rp_reset_edges++;
      rp_after_reset = 0;
    end else if (rp_reset_edges > 0) begin
      rp_after_reset++;
      if (rp_after_reset > 3)
        rp_reset_edges = 0;
    end
    if (reset_done) begin
      if (rp_reset_edges > 0) begin
        if ((rp_reset_edges >= 2 || rp_after_reset > 0) && rp_ack !== 1'b0)
          fail($sformatf("rp_ack is %b while the register port is in reset", rp_ack));
      end else begin
        if (rp_ack !== 1'b0 && rp_ack !== 1'b1)
          fail($sformatf("rp_ack is %b", rp_ack));
        if (rp_ack === 1'b1 && rp_ack_last === 1'b0 && rp_req_last !== 1'b1)
          fail("rp_ack rose without a request");
        if (rp_ack === 1'b0 && rp_ack_last === 1'b1 && rp_req_last === 1'b1)
          fail("rp_ack fell while rp_req was still high");
      end
    end
    rp_ack_last = rp_ack;
    rp_req_last = rp_req;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  realtime core_release_time = 0;
  realtime rp_release_time   = 0;
  realtime clk_rise_time     = 0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  task automatic pulse_core_reset(input real width_ns);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic pulse_rp_reset(input real width_ns);
    rp_rst_n = 1'b0;
    rp_reset_count++;
    #(width_ns);
    rp_rst_n = 1'b1;
    rp_release_time = $realtime;
  endtask

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [63:0]  config_mem [0:LIST_MAX-1];
  logic [63:0]  stim_mem   [0:STIM_MAX-1];
  logic [127:0] hist_mem   [0:HIST_MAX-1];
  logic [63:0]  regs_mem   [0:LIST_MAX-1];
  int           n_config;
  int           n_stim;
  int           n_hist;
  int           n_regs;
  bit           dl_known;

  int           n_tracks;
  int           first_sync_beat;
  longint       total_samples;
  longint       total_words;
  longint       total_blocks;
  longint       lane_samples_expected;
  int           track_samples [0:TRACK_MAX-1];
  logic [255:0] track_wedges  [0:TRACK_MAX-1];
  logic [255:0] track_listed  [0:TRACK_MAX-1];

  // learned from CAPABILITY
  int           lanes = 3;
  logic [31:0]  capability;
  int           block_len_words;
  int           block_len;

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
    string files [5];
    directory = {case_root, "/", name, "/"};
    files = '{"config.hex", "stim.hex", "expect_hist.hex", "expect_dl.hex", "expect_regs.hex"};
    foreach (files[i])
      if (!file_readable({directory, files[i]}))
        fail($sformatf("case %s: cannot read %s%s", name, directory, files[i]));
    if (error_count > 0)
      finish_run();
    for (int i = 0; i < LIST_MAX; i++) begin
      config_mem[i] = '0;
      regs_mem[i] = '0;
      dl_expect[i] = '0;
    end
    for (int i = 0; i < STIM_MAX; i++)
      stim_mem[i] = '0;
    for (int i = 0; i < HIST_MAX; i++)
      hist_mem[i] = '0;
    $readmemh({directory, "config.hex"}, config_mem);
    $readmemh({directory, "stim.hex"}, stim_mem);
    $readmemh({directory, "expect_hist.hex"}, hist_mem);
    $readmemh({directory, "expect_dl.hex"}, dl_expect);
    $readmemh({directory, "expect_regs.hex"}, regs_mem);

    // list lengths
    n_config = -1;
    for (int i = 0; i < LIST_MAX && n_config < 0; i++)
      if (config_mem[i] === '1)
        n_config = i;
    n_regs = -1;
    for (int i = 0; i < LIST_MAX && n_regs < 0; i++)
      if (regs_mem[i] === '1)
        n_regs = i;
    n_stim = -1;
    for (int i = 0; i < STIM_MAX && n_stim < 0; i++)
      if (stim_mem[i] === '1)
        n_stim = i;
    n_hist = -1;
    for (int i = 0; i < HIST_MAX && n_hist < 0; i++)
      if (hist_mem[i] === '1)
        n_hist = i;
    dl_expected_count = 0;
    for (int i = 0; i < LIST_MAX && dl_expected_count == 0; i++)
      if (dl_expect[i] === 64'h0)
        dl_expected_count = i + 1;
    if (n_config < 0 || n_regs < 0 || n_stim < 0 || n_hist < 0 || dl_expected_count == 0) begin
      fail($sformatf("case %s: a file has no terminator line", name));
      finish_run();
    end
    dl_known = 1'b1;
    derive_stimulus();
    derive_histogram();
    note($sformatf("case %s: %0d writes, %0d beats, %0d tracks, %0d samples, %0d histogram entries, %0d list words, %0d registers",
                   name, n_config, n_stim, n_tracks, total_samples, n_hist, dl_expected_count, n_regs));
  endtask

  function automatic void derive_stimulus();
    logic [63:0] word;
    longint      samples;
    longint      blocks;
    bit          format_reported;
    n_tracks = 0;
    first_sync_beat = -1;
    format_reported = 1'b0;
    for (int i = 0; i < n_stim; i++) begin
      word = stim_mem[i];
      if ((word[47:45] != 3'b000 || (word[35:0] >> (6 * lanes)) != '0) && !format_reported) begin
        fail($sformatf("stim.hex line %0d (0x%016h) has bits set outside its fields", i, word));
        format_reported = 1'b1;
      end
      if (word[44]) begin
        if (n_tracks == TRACK_MAX) begin
          fail("stimulus has more tracks than the bench holds");
          break;
        end
        if (first_sync_beat < 0)
          first_sync_beat = i;
        track_samples[n_tracks] = 0;
        track_wedges[n_tracks] = '0;
        track_listed[n_tracks] = '0;
        n_tracks++;
      end
      if (n_tracks > 0) begin
        track_samples[n_tracks-1] += lanes;
        track_wedges[n_tracks-1][word[43:36]] = 1'b1;
      end
    end

    // Lanes process the warm-up word of every block but the first and the
    // tail word of every block but the last.
    total_samples = 0;
    total_words = 0;
    total_blocks = 0;
    lane_samples_expected = 0;
    for (int t = 0; t < n_tracks; t++) begin
      samples = track_samples[t];
      blocks = (samples + block_len - 1) / block_len;
      total_samples += samples;
      total_words += (samples + 31) / 32;
      total_blocks += blocks;
      lane_samples_expected += samples + 32 * (blocks - 1);
      for (int b = 1; b < blocks; b++)
        lane_samples_expected += (samples - b * block_len >= 32) ? 32 : samples - b * block_len;
    end
  endfunction

  function automatic void derive_histogram();
    int track;
    for (int i = 0; i < n_hist; i++) begin
      track = int'(hist_mem[i][127:108]);
      if (track < n_tracks)
        track_listed[track][hist_mem[i][103:96]] = 1'b1;
      else
        fail($sformatf("expect_hist.hex line %0d names track %0d of %0d", i, track, n_tracks));
    end
  endfunction

  // Ideal EPR4 samples of the pattern, which the detector decides without
  // error once near-failures are disabled.
  task automatic generate_clean(input int tracks, input int samples, input logic [14:0] pattern_seed,
                                input int lead_beats, input int gap_percent);
    logic [14:0] state;
    logic [35:0] data;
    logic [7:0]  wedge;
    int          n;
    int          beats;
    int          gap;
    int          x0;
    int          x1;
    int          x2;
    int          x3;
    n = 0;
    for (int i = 0; i < lead_beats; i++) begin
      data = '0;
      data = 36'({$urandom(), $urandom()}) & ~(36'hF_FFFF_FFFF << (6 * lanes));
      stim_mem[n] = {16'd0, 3'b000, 1'b0, 8'($urandom()), data};
      n++;
    end
    for (int t = 0; t < tracks; t++) begin
      state = (pattern_seed == 15'h0) ? 15'h7FFF : pattern_seed;
      x1 = -1;
      x2 = -1;
      x3 = -1;
      wedge = 8'($urandom());
      beats = samples / lanes + t * 37;
      for (int b = 0; b < beats; b++) begin
        if (b != 0 && b % 64 == 0)
          wedge = wedge + 8'd1;
        data = '0;
        for (int s = 0; s < lanes; s++) begin
          x0 = state[14] ? 1 : -1;
          state = prbs_next(state);
          data[6*s +: 6] = 6'(6 * (x0 + x1 - x2 - x3));
          x3 = x2;
          x2 = x1;
          x1 = x0;
        end
        gap = ($urandom_range(99) < gap_percent) ? $urandom_range(1, 3) : 0;
        stim_mem[n] = {16'(gap), 3'b000, (b == 0), wedge, data};
        n++;
      end
    end
    stim_mem[n] = '1;
    n_stim = n;
    n_hist = 0;
    derive_stimulus();
  endtask

  // scan options
  int  late_track        = -1;
  bit  hist_check        = 1'b1;
  bit  hist_listed_only  = 1'b0;
  bit  measure_rate      = 1'b0;
  bit  inject_rp_resets  = 1'b0;
  bit  expect_overflow   = 1'b0;
  bit  expect_span_drop  = 1'b0;
  bit  start_in_flush    = 1'b0;
  bit  expect_queue_full = 1'b0;
  bit  stream_mode       = 1'b0;

  // progress
  longint      sync_cycle [0:TRACK_MAX-1];
  bit          released   [0:TRACK_MAX-1];
  bit          track_done [0:TRACK_MAX-1];
  bit          track_read [0:TRACK_MAX-1];
  bit          end_scan_written;
  logic [31:0] sev_err;
  logic [31:0] sev_size;
  logic [31:0] accepted_before;
  logic [31:0] lanes_before [0:7];
  logic [31:0] frozen_accepted;
  logic [31:0] frozen_track;

  // ==========================================================================
  // Sample bus
  // ==========================================================================

  bit     junk_on          = 1'b0;
  bit     junk_running     = 1'b0;
  int     beat_index       = -1;
  int     drive_track      = -1;
  bit     stretch_enabled  = 1'b1;
  longint stretch_cycles   = 0;

  task automatic bus_idle();
    @(posedge clk);
    smp_valid <= 1'b0;
    smp_data <= 36'({$urandom(), $urandom()});
    smp_wedge <= 8'($urandom());
    smp_sync <= 1'($urandom());
  endtask

  // Random beats while the state ignores them (IDLE, DONE, FLUSHING).
  task automatic junk_driver();
    junk_running = 1'b1;
    while (junk_on) begin
      @(posedge clk);
      smp_valid <= 1'($urandom());
      smp_data <= 36'({$urandom(), $urandom()});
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

  // The bus has no back-pressure, so the sync of track T+2 waits until the
  // host has released the bank of track T.
  task automatic drive_stim();
    logic [63:0] word;
    longint      waited;
    drive_track = -1;
    beat_index = -1;
    for (int i = 0; i < n_stim; i++) begin
      word = stim_mem[i];
      if (word[44]) begin
        if (stretch_enabled && drive_track >= 1 && drive_track - 1 != late_track) begin
          waited = 0;
          while (!released[drive_track - 1] && waited < 400000) begin
            bus_idle();
            waited++;
          end
          if (!released[drive_track - 1])
            fail($sformatf("bank of track %0d was never released, so track %0d cannot start",
                           drive_track - 1, drive_track + 1));
          stretch_cycles += waited;
        end
      end
      repeat (int'(word[63:48]))
        bus_idle();
      @(posedge clk);
      smp_valid <= 1'b1;
      smp_data <= word[35:0];
      smp_wedge <= word[43:36];
      smp_sync <= word[44];
      if (word[44]) begin
        drive_track++;
        sync_cycle[drive_track] = core_cycles;
      end
      beat_index = i;
    end
    bus_idle();
  endtask

  // ==========================================================================
  // Scan flow
  // ==========================================================================

  task automatic run_scan(input string label);
    scan_to_done(label);
    finish_scan(label);
  endtask

  task automatic scan_to_done(input string label);
    logic [31:0] status;
    note($sformatf("scan %s: configure and START", label));

    // configuration while random beats are ignored
    junk_start();
    reg_write(REG_STICKY, STICKY_ALL);
    for (int i = 0; i < n_config; i++)
      reg_write(config_mem[i][47:32], config_mem[i][31:0]);
    reg_read(REG_SEV_ERR, sev_err);
    reg_read(REG_SEV_SIZE, sev_size);
    reg_read(REG_ACCEPTED_SAMPLES, accepted_before);
    for (int i = 0; i < lanes; i++)
      reg_read(REG_LANE_SAMPLES + 16'(i), lanes_before[i]);
    junk_stop();

    // start
    for (int t = 0; t < TRACK_MAX; t++) begin
      released[t] = 1'b0;
      track_done[t] = 1'b0;
      track_read[t] = 1'b0;
    end
    end_scan_written = 1'b0;
    stretch_cycles = 0;
    drive_track = -1;
    beat_index = -1;
    reg_write(REG_CONTROL, CMD_START);
    reg_expect(REG_STATUS, 32'(ST_SCANNING), {label, " after START"});

    fork
      begin
        if (stream_mode)
          drive_stream();
        else
          drive_stim();
        repeat (16)
          bus_idle();
        reg_write(REG_CONTROL, CMD_END_SCAN);
        end_scan_written = 1'b1;
      end
      hist_reader(label);
      if (measure_rate)
        rate_probe();
      if (stream_mode)
        stream_probe();
      if (inject_rp_resets)
        rp_reset_injector();
    join
    if (stretch_cycles > 0)
      note($sformatf("scan %s: sample bus held %0d cycles for bank releases", label, stretch_cycles));
    reg_expect(REG_STATUS, 32'(ST_DONE), {label, " at DONE with every bank released"});

    // beats are ignored from here until the next START
    junk_start();
    reg_read(REG_ACCEPTED_SAMPLES, frozen_accepted);
    reg_read(REG_TRACK, frozen_track);
  endtask

  task automatic finish_scan(input string label);
    check_expected_registers(label);
    check_scan_counters(label);
    flush_and_check(label);
    reg_expect(REG_ACCEPTED_SAMPLES, frozen_accepted, {label, " (beats after END_SCAN must be ignored)"});
    reg_expect(REG_TRACK, frozen_track, {label, " (beats after END_SCAN must be ignored)"});
    junk_stop();
  endtask

  // --------------------------------------------------------------------------
  // Histogram reader
  // --------------------------------------------------------------------------

  task automatic hist_reader(input string label);
    logic [31:0] status;
    logic [31:0] holder;
    logic [31:0] after;
    logic [31:0] current;
    int          state;
    int          track;
    int          track_low;
    int          track_high;
    bit          ending;
    bit          complete;
    complete = 1'b0;
    while (!complete) begin

      // TRACK follows the syncs on the bus
      track_low = 0;
      for (int t = 0; t < drive_track; t++)
        if (sync_cycle[t + 1] + 16 < core_cycles)
          track_low = t + 1;
      reg_read(REG_TRACK, current);
      track_high = drive_track < 0 ? 0 : drive_track;
      if (int'(current) < track_low || int'(current) > track_high)
        fail($sformatf("%s: TRACK read %0d while tracks %0d to %0d had started", label, current, track_low, track_high));

      reg_read(REG_STATUS, status);
      ending = end_scan_written;
      state = int'(status[2:0]);
      if (!ending && state != ST_SCANNING)
        fail($sformatf("%s: scan state %0d before END_SCAN, expected SCANNING", label, state));
      if (ending && state != ST_ENDING && state != ST_DONE)
        fail($sformatf("%s: scan state %0d after END_SCAN, expected ENDING or DONE", label, state));
      if ((status[4] && status[6]) || (status[5] && status[7]))
        fail($sformatf("%s: STATUS 0x%02h shows a bank both READY and ACTIVE", label, status[7:0]));

      for (int bank = 0; bank < 2; bank++) begin
        if (status[4 + bank] || (late_track >= 0 && !track_done[late_track] && bank == late_track % 2)) begin
          // STATUS again, because a late bank can be taken between the reads
          reg_read(REG_BANK0_TRACK + 16'(bank), holder);
          reg_read(REG_STATUS, status);
          track = int'(holder[19:0]);
          if (!status[4 + bank] && !status[6 + bank])
            continue;
          if (track >= n_tracks || track % 2 != bank) begin
            fail($sformatf("%s: bank %0d holds track %0d (%0d tracks, bank = track mod 2)",
                           label, bank, track, n_tracks));
            continue;
          end

          // late release: the bank of late_track must be taken by late_track + 2
          if (late_track >= 0 && !track_done[late_track] && bank == late_track % 2 && track == late_track + 2) begin
            track_done[late_track] = 1'b1;
            note($sformatf("%s: bank %0d taken by track %0d before track %0d was released", label, bank, track, late_track));
            if (status[6 + bank]) begin
              reg_write(REG_CONTROL, bank == 0 ? CMD_RELEASE0 : CMD_RELEASE1);
              reg_read(REG_STATUS, after);
              if (!after[6 + bank] && !after[4 + bank])
                fail($sformatf("%s: a late RELEASE freed bank %0d while it was ACTIVE", label, bank));
            end
          end

          if (status[4 + bank] && !track_done[track] && track != late_track) begin
            if (expect_queue_full) begin
              read_bank_racing(label, bank, track);
            end else begin
              read_bank(label, bank, track);
              reg_write(REG_CONTROL, bank == 0 ? CMD_RELEASE0 : CMD_RELEASE1);
              track_read[track] = 1'b1;
            end
            released[track] = 1'b1;
            track_done[track] = 1'b1;
            reg_read(REG_STATUS, after);
            if (after[4 + bank] && track_read[track]) begin
              reg_read(REG_BANK0_TRACK + 16'(bank), holder);
              if (int'(holder[19:0]) == track)
                fail($sformatf("%s: bank %0d still READY with track %0d after RELEASE", label, bank, track));
            end
          end
        end
      end

      if (ending && state == ST_DONE) begin
        for (int t = 0; t < n_tracks; t++)
          if (!track_done[t] && !(expect_queue_full && t + 1 < n_tracks))
            fail($sformatf("%s: track %0d was %s before DONE", label, t,
                           t == late_track ? "never taken over by the late track" : "never READY"));
        if (expect_queue_full) begin
          int    count;
          string list;
          count = 0;
          list = "";
          for (int t = 0; t < n_tracks; t++) begin
            if (track_read[t]) begin
              count++;
              list = {list, $sformatf(" %0d", t)};
            end
          end
          note($sformatf("%s: histograms of %0d of %0d tracks read before their bank was taken (tracks%s)",
                         label, count, n_tracks, list));
          if (n_tracks > 0 && !track_read[n_tracks - 1])
            fail($sformatf("%s: histogram of the last track %0d was never read", label, n_tracks - 1));
        end
        complete = 1'b1;
      end else begin
        repeat (4)
          @(posedge rp_clk);
      end
    end
  endtask

  // Histogram mismatches are held back while a bank can be taken under the
  // reader, because the entries then belong to a later track.
  bit    hist_defer = 1'b0;
  string hist_problems [$];

  function automatic void hist_fail(input string message);
    if (hist_defer)
      hist_problems.push_back(message);
    else
      fail(message);
  endfunction

  // A bank can be taken by a newer track without a release while a run of
  // short tracks fills the dispatch queue. The entries count only if the bank
  // still holds the track, READY, after they were read, and the bank is
  // released only then.
  task automatic read_bank_racing(input string label, input int bank, input int track);
    logic [31:0] holder;
    logic [31:0] status;
    hist_problems.delete();
    hist_defer = 1'b1;
    read_bank(label, bank, track);
    hist_defer = 1'b0;
    reg_read(REG_BANK0_TRACK + 16'(bank), holder);
    reg_read(REG_STATUS, status);
    if (int'(holder[19:0]) == track && status[4 + bank]) begin
      foreach (hist_problems[i])
        fail(hist_problems[i]);
      reg_write(REG_CONTROL, bank == 0 ? CMD_RELEASE0 : CMD_RELEASE1);
      track_read[track] = 1'b1;
    end else begin
      note($sformatf("%s: bank %0d was taken by track %0d while track %0d was read, not checked",
                     label, bank, holder[19:0], track));
    end
  endtask

  task automatic read_bank(input string label, input int bank, input int track);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] entry;
    int          wedge;
    int          candidates [$];
    int          picks [$];
    if (!hist_check || (hist_listed_only && track_listed[track] == '0))
      return;

    // listed entries
    for (int i = 0; i < n_hist; i++) begin
      if (int'(hist_mem[i][127:108]) != track)
        continue;
      wedge = int'(hist_mem[i][103:96]);
      entry = hist_mem[i][63:0];
      reg_read(hist_address(bank, wedge, 0), low);
      reg_read(hist_address(bank, wedge, 1), high);
      if ({high, low} !== entry)
        hist_fail($sformatf("%s: histogram track %0d wedge %0d: expected errors %0d events %0d bursts %0d nf %0d, got %0d %0d %0d %0d",
                       label, track, wedge, entry[15:0], entry[31:16], entry[47:32], entry[63:48],
                       low[15:0], low[31:16], high[15:0], high[31:16]));
    end

    // Zero wedges: one that the previous track of the bank used, which lazy
    // clearing must hide, two that this track crossed, one anywhere.
    if (track >= 2) begin
      candidates.delete();
      for (int w = 0; w < 256; w++)
        if (!track_listed[track][w] && (track_listed[track-2][w] || track_wedges[track-2][w]))
          candidates.push_back(w);
      if (candidates.size() > 0)
        picks.push_back(candidates[$urandom_range(candidates.size() - 1)]);
    end
    candidates.delete();
    for (int w = 0; w < 256; w++)
      if (!track_listed[track][w] && track_wedges[track][w])
        candidates.push_back(w);
    for (int k = 0; k < 2 && candidates.size() > 0; k++) begin
      int index;
      index = $urandom_range(candidates.size() - 1);
      picks.push_back(candidates[index]);
      candidates.delete(index);
    end
    while (picks.size() < 3) begin
      wedge = $urandom_range(255);
      if (!track_listed[track][wedge])
        picks.push_back(wedge);
    end
    foreach (picks[k]) begin
      reg_read(hist_address(bank, picks[k], 0), low);
      reg_read(hist_address(bank, picks[k], 1), high);
      if ({high, low} !== 64'h0)
        hist_fail($sformatf("%s: histogram track %0d wedge %0d must read zero, got 0x%08h%08h",
                       label, track, picks[k], high, low));
    end
  endtask

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  task automatic check_expected_registers(input string label);
    logic [15:0] address;
    logic [31:0] expected;
    for (int i = 0; i < n_regs; i++) begin
      address = regs_mem[i][47:32];
      expected = regs_mem[i][31:0];
      if (address == REG_STICKY && late_track >= 0)
        expected[STICKY_BANK_OVERRUN] = 1'b1;
      reg_expect(address, expected, {label, " at DONE"});
    end
  endtask

  task automatic check_scan_counters(input string label);
    logic [31:0] lost;
    logic [31:0] discarded;
    logic [31:0] accepted;
    logic [31:0] sticky;
    logic [31:0] dropped;
    logic [31:0] count;
    logic [31:0] allowed;
    logic [31:0] difference;
    longint      accepted_delta;
    longint      lane_delta;
    bit          sticky_listed;
    int          short_count;
    int          short_least;
    int          short_most;
    sticky_listed = 1'b0;

    // one-block tracks of at most three words, which the dispatch queue can discard
    short_count = 0;
    short_least = 96;
    short_most = 0;
    for (int t = 0; t < n_tracks; t++) begin
      if (track_samples[t] > 0 && track_samples[t] <= 96) begin
        short_count++;
        if (track_samples[t] < short_least)
          short_least = track_samples[t];
        if (track_samples[t] > short_most)
          short_most = track_samples[t];
      end
    end
    for (int i = 0; i < n_regs; i++)
      if (regs_mem[i][47:32] == REG_STICKY)
        sticky_listed = 1'b1;
    reg_read(REG_LOST_WORDS, lost);
    reg_read(REG_DISCARDED_BLOCKS, discarded);
    reg_read(REG_ACCEPTED_SAMPLES, accepted);
    reg_read(REG_STICKY, sticky);
    difference = accepted - accepted_before;
    accepted_delta = longint'(difference);
    lane_delta = 0;
    for (int i = 0; i < lanes; i++) begin
      reg_read(REG_LANE_SAMPLES + 16'(i), count);
      difference = count - lanes_before[i];
      lane_delta += longint'(difference);
    end
    note($sformatf("scan %s: %0d samples accepted of %0d, %0d lost words, %0d discarded blocks, lanes processed %0d",
                   label, accepted_delta, total_samples, lost, discarded, lane_delta));

    if (lost == 0) begin
      if (accepted_delta != total_samples)
        fail($sformatf("%s: ACCEPTED_SAMPLES rose by %0d, expected %0d with no lost words",
                       label, accepted_delta, total_samples));
      if (expect_queue_full) begin
        // A discarded one-block track leaves its lane samples out.
        if (discarded < 1 || discarded > short_count)
          fail($sformatf("%s: DISCARDED_BLOCKS %0d, expected 1 to %0d (the one-block tracks of up to three words)",
                         label, discarded, short_count));
        else if (lane_delta > lane_samples_expected - longint'(short_least) * longint'(discarded)
                 || lane_delta < lane_samples_expected - longint'(short_most) * longint'(discarded))
          fail($sformatf("%s: LANE_SAMPLES rose by %0d in total, expected %0d less %0d to %0d samples for each of %0d discarded blocks",
                         label, lane_delta, lane_samples_expected, short_least, short_most, discarded));
      end else begin
        if (lane_delta != lane_samples_expected)
          fail($sformatf("%s: LANE_SAMPLES rose by %0d in total, expected %0d (new, warm-up and tail samples)",
                         label, lane_delta, lane_samples_expected));
        if (discarded != 0)
          fail($sformatf("%s: DISCARDED_BLOCKS %0d with no lost words", label, discarded));
      end
      if (sticky[STICKY_STORE_OVERFLOW])
        fail($sformatf("%s: STORE_OVERFLOW set with no lost words", label));
    end else begin
      if (!sticky[STICKY_STORE_OVERFLOW])
        fail($sformatf("%s: %0d lost words but STORE_OVERFLOW clear", label, lost));
      if (discarded < 1 || discarded > lost + (expect_queue_full ? short_count : 0))
        fail($sformatf("%s: DISCARDED_BLOCKS %0d, expected 1 to LOST_WORDS (%0d)%s", label, discarded, lost,
                       expect_queue_full ? " plus the one-block tracks" : ""));
      if (discarded > total_blocks)
        fail($sformatf("%s: DISCARDED_BLOCKS %0d exceeds the %0d blocks of the scan", label, discarded, total_blocks));
      if (lost > total_words)
        fail($sformatf("%s: LOST_WORDS %0d exceeds the %0d words of the scan", label, lost, total_words));
      if (accepted_delta + longint'(lost) > total_samples || accepted_delta + 32 * longint'(lost) < total_samples)
        fail($sformatf("%s: %0d accepted samples and %0d lost words do not add up to %0d samples",
                       label, accepted_delta, lost, total_samples));
    end
    if (expect_overflow && lost == 0)
      fail($sformatf("%s: the store never overflowed (LOST_WORDS 0)", label));
    if (expect_queue_full && !sticky[STICKY_DISPATCH_QUEUE_FULL])
      fail($sformatf("%s: DISPATCH_QUEUE_FULL clear (STICKY 0x%03h, DISCARDED_BLOCKS %0d)", label, sticky, discarded));
    if (expect_span_drop) begin
      reg_read(REG_DROPPED_SPANS, dropped);
      if (!sticky[STICKY_SPAN_QUEUE_FULL] || dropped == 0)
        fail($sformatf("%s: SPAN_QUEUE_FULL %0d and DROPPED_SPANS %0d, expected a dropped span",
                       label, sticky[STICKY_SPAN_QUEUE_FULL], dropped));
    end
    if (!sticky_listed) begin
      allowed = '0;
      allowed[STICKY_STORE_OVERFLOW] = (lost != 0);
      allowed[STICKY_SPAN_QUEUE_FULL] = expect_span_drop;
      allowed[STICKY_BANK_OVERRUN] = (late_track >= 0) || expect_queue_full;
      allowed[STICKY_DISPATCH_QUEUE_FULL] = expect_queue_full;
      if ((sticky & ~allowed) != 0)
        fail($sformatf("%s: STICKY 0x%03h has bits set beyond the bounded ones (0x%03h)", label, sticky, allowed));
    end
    if (late_track >= 0 && !sticky[STICKY_BANK_OVERRUN])
      fail($sformatf("%s: BANK_OVERRUN clear after the late release of track %0d", label, late_track));
    if (late_track < 0 && stretch_enabled && sticky[STICKY_BANK_OVERRUN])
      fail($sformatf("%s: BANK_OVERRUN set although every bank was released before it was needed", label));
  endtask

  task automatic flush_and_check(input string label);
    longint      deadline;
    int          severity_last;
    int          severity;
    dl_mode_t    mode;
    logic [31:0] sticky;
    note($sformatf("scan %s: FLUSH", label));
    dl_arm(dl_known);
    dl_expected_count = dl_known ? dl_expected_count : 0;
    reg_write(REG_CONTROL, CMD_FLUSH);
    if (start_in_flush) begin
      mode = dl_mode;
      while (dl_count < 2 && !dl_done)
        @(posedge clk);
      dl_mode = DL_LOW;
      reg_read(REG_STICKY, sticky);
      reg_write(REG_CONTROL, CMD_START);
      reg_write(REG_CONTROL, CMD_END_SCAN);
      reg_expect(REG_STATUS, 32'(ST_FLUSHING), {label, ": START and END_SCAN during the flush"});
      reg_expect(REG_STICKY, sticky | (32'h1 << STICKY_START_REFUSED), {label, ": START during the flush"});
      dl_mode = mode;
    end
    if (inject_rp_resets) begin
      while (dl_count < 1 && !dl_done)
        @(posedge clk);
      port_get();
      repeat ($urandom_range(0, 3))
        @(posedge rp_clk);
      note("register port reset during the flush");
      pulse_rp_reset(3.0 + real'($urandom_range(0, 12000)) / 1000.0);
      port_busy = 1'b0;
    end
    deadline = core_cycles + 400000;
    while (!dl_done && core_cycles < deadline)
      @(posedge clk);
    if (!dl_done)
      fail($sformatf("%s: end-of-list word not received after FLUSH (%0d words)", label, dl_count));
    if (dl_known && dl_count != dl_expected_count)
      fail($sformatf("%s: defect list had %0d words, expected %0d", label, dl_count, dl_expected_count));
    wait_state(ST_IDLE, 2000, {label, " after the end-of-list word"});

    // order and format of every list
    severity_last = 15;
    for (int i = 0; i + 1 < dl_count && i < LIST_MAX; i++) begin
      if (dl_words[i][14:9] == 6'd0)
        fail($sformatf("%s: defect list word %0d (0x%016h) has a track count of 0", label, i, dl_words[i]));
      severity = record_severity(dl_words[i], sev_err, sev_size);
      if (severity > severity_last)
        fail($sformatf("%s: defect list word %0d has severity %0d after severity %0d", label, i, severity, severity_last));
      severity_last = severity;
    end
    note($sformatf("scan %s: defect list of %0d words, %0d cycles held by dl_ready", label, dl_count, dl_held_cycles));
  endtask

  // --------------------------------------------------------------------------
  // Rate probe
  // --------------------------------------------------------------------------

  logic [31:0] segment_count [0:7];
  longint      segment_cycle [0:7];
  bit          segment_valid = 1'b0;
  int          segment_beats = 600;

  task automatic segment(const ref logic [31:0] first [0:7], const ref longint first_cycle [0:7]);
    logic [31:0] count [0:7];
    longint      cycle [0:7];
    logic [31:0] lost;
    logic [31:0] difference;
    string       text;
    for (int i = 0; i <= lanes; i++) begin
      reg_read(i < lanes ? REG_LANE_SAMPLES + 16'(i) : REG_ACCEPTED_SAMPLES, count[i]);
      cycle[i] = access_start_cycle;
    end
    reg_read(REG_LOST_WORDS, lost);
    text = $sformatf("segment to beat %0d:", beat_index);
    for (int i = 0; i <= lanes; i++) begin
      difference = count[i] - (segment_valid ? segment_count[i] : (i < lanes ? first[i] : 32'h0));
      if (segment_valid || i < lanes)
        text = {text, $sformatf(" %s %0.3f", i < lanes ? $sformatf("lane%0d", i) : "accepted",
                real'(difference) / real'(cycle[i] - (segment_valid ? segment_cycle[i] : first_cycle[i])))};
      segment_count[i] = count[i];
      segment_cycle[i] = cycle[i];
    end
    segment_valid = 1'b1;
    note({text, $sformatf(", %0d lost words", lost)});
  endtask

  task automatic rate_probe();
    logic [31:0] first  [0:7];
    logic [31:0] second [0:7];
    longint      first_cycle  [0:7];
    longint      second_cycle [0:7];
    logic [31:0] accepted_first;
    logic [31:0] accepted_second;
    logic [31:0] difference;
    longint      accepted_first_cycle;
    longint      accepted_second_cycle;
    int          start_beat;
    int          end_beat;
    real         lane_rate;
    real         rate;
    real         input_rate;
    start_beat = first_sync_beat + 1500;
    end_beat = n_stim - 400;
    if (end_beat - start_beat < 1500) begin
      fail($sformatf("workload: %0d beats leave no steady window of 1500 beats", n_stim));
      return;
    end
    while (beat_index < start_beat)
      @(posedge clk);
    $display("FIGURE steady_start_ns %0.1f", $realtime);
    for (int i = 0; i < lanes; i++) begin
      reg_read(REG_LANE_SAMPLES + 16'(i), first[i]);
      first_cycle[i] = access_start_cycle;
    end
    reg_read(REG_ACCEPTED_SAMPLES, accepted_first);
    accepted_first_cycle = access_start_cycle;
    // segments of the window, to show where lanes wait
    for (int next = start_beat + segment_beats; next + segment_beats / 2 < end_beat; next += segment_beats) begin
      if (beat_index + segment_beats / 2 >= end_beat)
        break;
      while (beat_index < next)
        @(posedge clk);
      segment(first, first_cycle);
    end
    while (beat_index < end_beat)
      @(posedge clk);
    for (int i = 0; i < lanes; i++) begin
      reg_read(REG_LANE_SAMPLES + 16'(i), second[i]);
      second_cycle[i] = access_start_cycle;
    end
    reg_read(REG_ACCEPTED_SAMPLES, accepted_second);
    accepted_second_cycle = access_start_cycle;
    $display("FIGURE steady_end_ns %0.1f", $realtime);

    lane_rate = 0.0;
    for (int i = 0; i < lanes; i++) begin
      difference = second[i] - first[i];
      rate = real'(difference) / real'(second_cycle[i] - first_cycle[i]);
      note($sformatf("lane %0d: %0d samples in %0d cycles, %0.4f per cycle",
                     i, difference, second_cycle[i] - first_cycle[i], rate));
      lane_rate += rate;
    end
    lane_rate = lane_rate / real'(lanes);
    difference = accepted_second - accepted_first;
    input_rate = real'(difference) / real'(accepted_second_cycle - accepted_first_cycle);
    $display("FIGURE lane_rate %0.4f", lane_rate);
    $display("FIGURE input_rate %0.4f", input_rate);
    if (lane_rate < 0.995)
      fail($sformatf("workload: lane_rate %0.4f, expected at least 0.995", lane_rate));
  endtask

  // --------------------------------------------------------------------------
  // Sustained stream
  // --------------------------------------------------------------------------

  localparam int STREAM_BEATS_MAX = 80000;

  int          stream_discards = 3;
  bit          stream_stop     = 1'b0;
  bit          stream_ended    = 1'b0;
  int          stream_beats    = 0;
  logic [14:0] stream_seed     = 15'h4B1D;

  // One track of ideal samples with a beat on every cycle, until the probe
  // has closed its window.
  task automatic drive_stream();
    logic [14:0] state;
    logic [35:0] data;
    logic [7:0]  wedge;
    int          x0;
    int          x1;
    int          x2;
    int          x3;
    state = stream_seed;
    x1 = -1;
    x2 = -1;
    x3 = -1;
    wedge = 8'($urandom());
    stream_beats = 0;
    stream_ended = 1'b0;
    track_wedges[0] = '0;
    while (!stream_stop && stream_beats < STREAM_BEATS_MAX) begin
      if (stream_beats != 0 && stream_beats % 64 == 0)
        wedge = wedge + 8'd1;
      track_wedges[0][wedge] = 1'b1;
      data = '0;
      for (int s = 0; s < lanes; s++) begin
        x0 = state[14] ? 1 : -1;
        state = prbs_next(state);
        data[6*s +: 6] = 6'(6 * (x0 + x1 - x2 - x3));
        x3 = x2;
        x2 = x1;
        x1 = x0;
      end
      @(posedge clk);
      smp_valid <= 1'b1;
      smp_data <= data;
      smp_wedge <= wedge;
      smp_sync <= (stream_beats == 0);
      if (stream_beats == 0) begin
        drive_track = 0;
        sync_cycle[0] = core_cycles;
      end
      beat_index = stream_beats;
      stream_beats++;
    end
    stream_ended = 1'b1;
    bus_idle();
    if (!stream_stop)
      fail($sformatf("stream: no steady window closed within %0d beats", STREAM_BEATS_MAX));

    // totals of the one track
    track_samples[0] = stream_beats * lanes;
    track_listed[0] = '0;
    n_tracks = 1;
    total_samples = track_samples[0];
    total_words = (total_samples + 31) / 32;
    total_blocks = (total_samples + block_len - 1) / block_len;
    lane_samples_expected = total_samples + 64 * (total_blocks - 1);
  endtask

  task automatic poll_discarded(input logic [31:0] target, output logic [31:0] value, output longint cycle);
    reg_read(REG_DISCARDED_BLOCKS, value);
    cycle = access_start_cycle;
    while (value < target && !stream_ended) begin
      repeat (2)
        @(posedge rp_clk);
      reg_read(REG_DISCARDED_BLOCKS, value);
      cycle = access_start_cycle;
    end
  endtask

  // The window runs from one discarded block to the stream_discards-th after
  // it, so both ends fall at the same point of the discard pattern. Within it
  // the bus brings LANES samples a cycle and the discarded blocks take L each,
  // and the rest are the new samples of blocks that the lanes complete.
  task automatic stream_probe();
    logic [31:0] first  [0:7];
    logic [31:0] second [0:7];
    longint      first_cycle  [0:7];
    longint      second_cycle [0:7];
    logic [31:0] discarded;
    logic [31:0] window_discards;
    logic [31:0] difference;
    longint      overflow_cycle;
    longint      start_cycle;
    longint      end_cycle;
    real         plan;
    real         stream_rate;
    real         lane_rate;
    real         overhead;
    string       relation;

    // overflow
    while (beat_index < 0)
      @(posedge clk);
    poll_discarded(32'd1, discarded, overflow_cycle);
    if (stream_ended)
      return;
    note($sformatf("stream: first block discarded about %0d cycles after the sync", overflow_cycle - sync_cycle[0]));

    // steady window
    poll_discarded(discarded + 32'd1, discarded, start_cycle);
    window_discards = discarded;
    for (int i = 0; i < lanes; i++) begin
      reg_read(REG_LANE_SAMPLES + 16'(i), first[i]);
      first_cycle[i] = access_start_cycle;
    end
    $display("FIGURE stream_start_ns %0.1f", $realtime);
    poll_discarded(window_discards + 32'(stream_discards), discarded, end_cycle);
    for (int i = 0; i < lanes; i++) begin
      reg_read(REG_LANE_SAMPLES + 16'(i), second[i]);
      second_cycle[i] = access_start_cycle;
    end
    $display("FIGURE stream_end_ns %0.1f", $realtime);
    stream_stop = 1'b1;
    if (stream_ended)
      return;
    window_discards = discarded - window_discards;

    // rates
    plan = stream_rate_plan(lanes);
    stream_rate = real'(lanes) - real'(window_discards) * real'(block_len) / real'(end_cycle - start_cycle);
    lane_rate = 0.0;
    for (int i = 0; i < lanes; i++) begin
      difference = second[i] - first[i];
      lane_rate += real'(difference) / real'(second_cycle[i] - first_cycle[i]);
    end
    overhead = (lane_rate - stream_rate) * real'(block_len) / stream_rate;
    note($sformatf("stream: %0d blocks discarded in %0d cycles, lanes processed %0.4f samples per cycle together, %0.1f per completed block beyond its %0d new ones",
                   window_discards, end_cycle - start_cycle, lane_rate, overhead, block_len));
    $display("FIGURE stream_rate %0.4f", stream_rate);
    $display("FIGURE stream_lane_rate %0.4f", lane_rate / real'(lanes));
    relation = stream_rate < real'(lanes) ? "below" : "not below";
    note($sformatf("stream: stream_rate %0.4f is %s the full bus rate of %0.1f", stream_rate, relation, real'(lanes)));
    relation = stream_rate < plan ? "below" : "not below";
    note($sformatf("stream: stream_rate %0.4f is %s the plan's %0.4f (LANES * L / (L + 64))", stream_rate, relation, plan));
    // The rate against the plan is judged by the project checks, which read
    // this figure, so that a shortfall does not stop the runs built on the bench.
    $display("FIGURE stream_rate_plan %0.4f", plan);
    if (overhead < -8.0 || overhead > 72.0)
      fail($sformatf("stream: lanes processed %0.1f samples per completed block beyond its new ones, expected 0 to 64 (warm-up and tail)",
                     overhead));
  endtask

  // --------------------------------------------------------------------------
  // Register port reset during a scan
  // --------------------------------------------------------------------------

  task automatic rp_reset_injector();
    while (drive_track < 1)
      @(posedge clk);
    @(posedge rp_clk);
    while (!(rp_inflight && !rp_inflight_write))
      @(posedge rp_clk);
    repeat ($urandom_range(1, 3))
      @(posedge rp_clk);
    #(real'($urandom_range(0, 4000)) / 1000.0);
    note("register port reset during the scan");
    pulse_rp_reset(4.0 + real'($urandom_range(0, 12000)) / 1000.0);
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  task automatic check_reset_values(input string where, input bit skip_seed);
    reg_expect(REG_CAPABILITY, capability, where);
    reg_expect(REG_CONTROL, 32'h0, where);
    reg_expect(REG_STATUS, 32'h0, where);
    reg_expect(REG_STICKY, 32'h0, where);
    if (!skip_seed)
      reg_expect(REG_SEED, SEED_RESET, where);
    reg_expect(REG_DETECT, DETECT_RESET, where);
    reg_expect(REG_PAD_ALONG, PAD_ALONG_RESET, where);
    reg_expect(REG_PAD_CROSS, PAD_CROSS_RESET, where);
    reg_expect(REG_SEV_ERR, SEV_ERR_RESET, where);
    reg_expect(REG_SEV_SIZE, SEV_SIZE_RESET, where);
    reg_expect(REG_TRACK, 32'h0, where);
    reg_expect(REG_BANK0_TRACK, 32'h0, where);
    reg_expect(REG_BANK1_TRACK, 32'h0, where);
    for (int i = 0; i < lanes; i++)
      reg_expect(REG_LANE_SAMPLES + 16'(i), 32'h0, where);
    for (logic [15:0] a = REG_ACCEPTED_SAMPLES; a <= REG_BUCKET_DROPS; a++)
      reg_expect(a, 32'h0, where);
    for (logic [15:0] a = REG_CLASS_1; a <= REG_CLASS_8; a++)
      reg_expect(a, 32'h0, where);
  endtask

  task automatic identify();
    reg_read(REG_CAPABILITY, capability);
    block_len_words = int'(capability[15:8]);
    block_len = 32 * block_len_words;
    note($sformatf("CAPABILITY 0x%08h: LANES %0d, W %0d", capability, capability[7:0], capability[15:8]));
    lanes = int'(capability[7:0]);
    if (capability[31:16] !== CAPABILITY_TAG || lanes < 3 || lanes > 6
        || block_len_words != block_words(lanes)) begin
      fail($sformatf("CAPABILITY 0x%08h: expected 0x%04h in 31:16, LANES 3 to 6 and W = 125 / (LANES + 1)",
                     capability, CAPABILITY_TAG));
      finish_run();
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_case(input string name);
    load_case(name);
    run_scan(name);
  endtask

  task automatic test_short_tracks();
    load_case(case_name);
    expect_queue_full = 1'b1;
    stretch_enabled = 1'b0;
    run_scan(case_name);
  endtask

  // Clean samples, so every count is zero and the list holds only the end word.
  task automatic test_stream();
    clean_config(stream_seed);
    n_stim = 0;
    n_hist = 0;
    n_tracks = 1;
    track_samples[0] = 0;
    track_wedges[0] = '0;
    track_listed[0] = '0;
    n_regs = 0;
    regs_mem[n_regs] = {16'h0, REG_TRACK, 32'h0};
    n_regs++;
    for (logic [15:0] a = REG_DROPPED_SPANS; a <= REG_BUCKET_DROPS; a++) begin
      regs_mem[n_regs] = {16'h0, a, 32'h0};
      n_regs++;
    end
    for (logic [15:0] a = REG_CLASS_1; a <= REG_CLASS_8; a++) begin
      regs_mem[n_regs] = {16'h0, a, 32'h0};
      n_regs++;
    end
    dl_known = 1'b1;
    dl_expect[0] = 64'h0;
    dl_expected_count = 1;
    expect_overflow = 1'b1;
    stream_mode = 1'b1;
    stream_stop = 1'b0;
    run_scan("stream");
  endtask

  task automatic test_banks();
    load_case(case_name);
    run_scan({case_name, ", prompt release"});
    late_track = 0;
    run_scan({case_name, ", late release of track 0"});
    late_track = -1;
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task automatic rw_check(input logic [15:0] address, input logic [31:0] bits, input logic [31:0] reset_value);
    logic [31:0] value;
    reg_write(address, 32'hFFFF_FFFF);
    reg_expect(address, bits, "RW all ones");
    reg_write(address, 32'h0);
    reg_expect(address, 32'h0, "RW zero");
    value = $urandom();
    reg_write(address, value);
    reg_expect(address, value & bits, "RW random");
    reg_write(address, reset_value);
  endtask

  task automatic clean_config(input logic [14:0] pattern_seed);
    n_config = 2;
    config_mem[0] = {16'h0, REG_SEED, 17'h0, pattern_seed};
    config_mem[1] = {16'h0, REG_DETECT, 32'h0000_0400};
  endtask

  task automatic test_regport();
    logic [15:0] rw_address [6];
    logic [31:0] rw_bits    [6];
    logic [31:0] rw_reset   [6];
    logic [31:0] rw_value   [6];
    logic [15:0] ro_address [$];
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] sum;
    logic [15:0] address;
    logic [31:0] entry;
    int          wedge;
    logic [15:0] alias_bits [5];

    // reset values
    check_reset_values("after reset", 1'b0);

    // RW registers
    rw_address = '{REG_SEED, REG_DETECT, REG_PAD_ALONG, REG_PAD_CROSS, REG_SEV_ERR, REG_SEV_SIZE};
    rw_bits    = '{SEED_BITS, DETECT_BITS, PAD_BITS, PAD_BITS, SEV_BITS, SEV_BITS};
    rw_reset   = '{SEED_RESET, DETECT_RESET, PAD_ALONG_RESET, PAD_CROSS_RESET, SEV_ERR_RESET, SEV_SIZE_RESET};
    foreach (rw_address[i])
      rw_check(rw_address[i], rw_bits[i], rw_reset[i]);
    foreach (rw_address[i]) begin
      rw_value[i] = $urandom() & rw_bits[i];
      reg_write(rw_address[i], rw_value[i]);
    end
    foreach (rw_address[i])
      reg_expect(rw_address[i], rw_value[i], "RW registers hold their own values");

    // RO registers ignore writes
    ro_address = '{REG_CAPABILITY, REG_STATUS, REG_TRACK, REG_BANK0_TRACK, REG_BANK1_TRACK};
    for (int i = 0; i < lanes; i++)
      ro_address.push_back(REG_LANE_SAMPLES + 16'(i));
    for (logic [15:0] a = REG_ACCEPTED_SAMPLES; a <= REG_BUCKET_DROPS; a++)
      ro_address.push_back(a);
    for (logic [15:0] a = REG_CLASS_1; a <= REG_CLASS_8; a++)
      ro_address.push_back(a);
    foreach (ro_address[i]) begin
      reg_read(ro_address[i], previous);
      reg_write(ro_address[i], $urandom() | 32'h1);
      reg_expect(ro_address[i], previous, "RO register written");
    end

    // WO CONTROL and unmapped addresses
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL reads 0");
    reg_expect(REG_STATUS, 32'h0, "CONTROL write of 0");
    check_unmapped("unmapped addresses");
    foreach (rw_address[i])
      reg_expect(rw_address[i], rw_value[i], "RW registers after unmapped writes");
    foreach (rw_address[i])
      reg_write(rw_address[i], rw_reset[i]);

    // commands and sticky bits in IDLE
    reg_write(REG_CONTROL, CMD_END_SCAN);
    reg_expect(REG_STATUS, 32'(ST_IDLE), "END_SCAN in IDLE is ignored");
    reg_expect(REG_STICKY, 32'h0, "END_SCAN in IDLE sets nothing");
    reg_write(REG_CONTROL, CMD_FLUSH);
    reg_expect(REG_STATUS, 32'(ST_IDLE), "FLUSH in IDLE");
    reg_expect(REG_STICKY, 32'h1 << STICKY_FLUSH_REFUSED, "FLUSH in IDLE");
    reg_write(REG_STICKY, 32'h0);
    reg_expect(REG_STICKY, 32'h1 << STICKY_FLUSH_REFUSED, "STICKY write of 0");
    reg_write(REG_STICKY, ~(32'h1 << STICKY_FLUSH_REFUSED));
    reg_expect(REG_STICKY, 32'h1 << STICKY_FLUSH_REFUSED, "STICKY write of other ones");
    reg_write(REG_STICKY, 32'h1 << STICKY_FLUSH_REFUSED);
    reg_expect(REG_STICKY, 32'h0, "STICKY write of one");
    reg_write(REG_CONTROL, CMD_RELEASE0 | CMD_RELEASE1);
    reg_expect(REG_STATUS, 32'h0, "RELEASE of FREE banks");

    // commands while scanning
    reg_write(REG_CONTROL, CMD_START);
    reg_expect(REG_STATUS, 32'(ST_SCANNING), "START in IDLE");
    reg_write(REG_CONTROL, CMD_START);
    reg_expect(REG_STATUS, 32'(ST_SCANNING), "START in SCANNING");
    reg_expect(REG_STICKY, 32'h1 << STICKY_START_REFUSED, "START in SCANNING");
    reg_write(REG_CONTROL, CMD_FLUSH);
    reg_expect(REG_STATUS, 32'(ST_SCANNING), "FLUSH in SCANNING");
    reg_expect(REG_STICKY, (32'h1 << STICKY_START_REFUSED) | (32'h1 << STICKY_FLUSH_REFUSED), "FLUSH in SCANNING");
    reg_write(REG_STICKY, 32'h1 << STICKY_START_REFUSED);
    reg_expect(REG_STICKY, 32'h1 << STICKY_FLUSH_REFUSED, "STICKY clear of one bit");
    reg_write(REG_STICKY, STICKY_ALL);
    reg_expect(REG_STICKY, 32'h0, "STICKY clear of all bits");

    // empty scan: END_SCAN, DONE, START and FLUSH refused during FLUSHING
    reg_write(REG_CONTROL, CMD_END_SCAN);
    wait_state(ST_DONE, 20000, "empty scan after END_SCAN");
    reg_write(REG_CONTROL, CMD_END_SCAN);
    reg_expect(REG_STATUS, 32'(ST_DONE), "END_SCAN in DONE is ignored");
    dl_mode = DL_LOW;
    dl_expected_count = 1;
    dl_expect[0] = 64'h0;
    dl_arm(1'b1);
    reg_write(REG_CONTROL, CMD_FLUSH);
    while (dl_valid !== 1'b1)
      @(posedge clk);
    reg_expect(REG_STATUS, 32'(ST_FLUSHING), "FLUSH in DONE");
    reg_write(REG_CONTROL, CMD_START);
    reg_write(REG_CONTROL, CMD_FLUSH);
    reg_write(REG_CONTROL, CMD_END_SCAN);
    reg_expect(REG_STATUS, 32'(ST_FLUSHING), "START, FLUSH and END_SCAN in FLUSHING");
    reg_expect(REG_STICKY, (32'h1 << STICKY_START_REFUSED) | (32'h1 << STICKY_FLUSH_REFUSED),
               "START and FLUSH in FLUSHING");
    repeat (20)
      @(posedge clk);
    dl_mode = DL_ALWAYS;
    while (!dl_done)
      @(posedge clk);
    wait_state(ST_IDLE, 2000, "after the empty list");
    if (dl_count != 1)
      fail($sformatf("empty scan: defect list of %0d words, expected the end word alone", dl_count));
    reg_write(REG_STICKY, STICKY_ALL);

    // END_SCAN with FLUSH, then START and FLUSH while a full-rate backlog drains
    generate_clean(1, 6000, 15'h3C3C, 0, 0);
    clean_config(15'h3C3C);
    for (int i = 0; i < n_config; i++)
      reg_write(config_mem[i][47:32], config_mem[i][31:0]);
    reg_write(REG_CONTROL, CMD_START);
    stretch_enabled = 1'b0;
    drive_stim();
    stretch_enabled = 1'b1;
    reg_write(REG_CONTROL, CMD_END_SCAN | CMD_FLUSH);
    reg_expect(REG_STATUS, 32'(ST_ENDING) | 32'h40, "END_SCAN with FLUSH after a full-rate track");
    reg_write(REG_CONTROL, CMD_START);
    reg_write(REG_CONTROL, CMD_FLUSH);
    reg_expect(REG_STICKY, (32'h1 << STICKY_START_REFUSED) | (32'h1 << STICKY_FLUSH_REFUSED),
               "END_SCAN with FLUSH, START and FLUSH in ENDING");
    wait_state(ST_DONE, 20000, "drain after END_SCAN");
    reg_expect(REG_STATUS, 32'(ST_DONE) | 32'h10, "DONE with the bank of the only track READY");
    reg_write(REG_CONTROL, CMD_RELEASE0);
    reg_expect(REG_STATUS, 32'(ST_DONE), "RELEASE_BANK0 in DONE");
    dl_expected_count = 1;
    dl_expect[0] = 64'h0;
    dl_known = 1'b1;
    flush_and_check("full-rate track");
    reg_write(REG_STICKY, STICKY_ALL);

    // clean scan: no errors, zero histograms, list [0]
    generate_clean(3, 3000, 15'h2B5D, 5, 25);
    clean_config(15'h2B5D);
    n_regs = 0;
    for (logic [15:0] a = REG_LOST_WORDS; a <= REG_BUCKET_DROPS; a++) begin
      regs_mem[n_regs] = {16'h0, a, 32'h0};
      n_regs++;
    end
    for (logic [15:0] a = REG_CLASS_1; a <= REG_CLASS_8; a++) begin
      regs_mem[n_regs] = {16'h0, a, 32'h0};
      n_regs++;
    end
    regs_mem[n_regs] = {16'h0, REG_STICKY, 32'h0};
    n_regs++;
    dl_known = 1'b1;
    dl_expect[0] = 64'h0;
    dl_expected_count = 1;
    dl_mode = DL_RANDOM;
    run_scan("clean pattern");

    // beats in IDLE are ignored
    reg_read(REG_ACCEPTED_SAMPLES, previous);
    junk_start();
    repeat (300)
      @(posedge clk);
    junk_stop();
    reg_expect(REG_ACCEPTED_SAMPLES, previous, "beats in IDLE");
    reg_expect(REG_STATUS, 32'(ST_IDLE), "beats in IDLE");

    // wrong seed: errors everywhere, list checked for order only
    generate_clean(2, 2000, 15'h1D2F, 0, 25);
    clean_config(15'h0ACE);
    n_regs = 0;
    dl_known = 1'b0;
    hist_check = 1'b0;
    scan_to_done("wrong seed");
    sum = 0;
    for (logic [15:0] a = REG_CLASS_1; a <= REG_CLASS_8; a++) begin
      reg_read(a, value);
      sum += value;
    end
    if (sum == 0)
      fail("wrong seed: no error events counted (CLASS_1 to CLASS_8 all 0)");

    // Histogram window aliasing: the bank holds counts now, addresses
    // above the two banks must still read 0.
    wedge = int'(stim_mem[first_sync_beat][43:36]);
    alias_bits = '{16'h0400, 16'h0800, 16'h2000, 16'h4000, 16'h8000};
    reg_read(hist_address(0, wedge, 0), entry);
    if (entry == 0)
      fail($sformatf("wrong seed: bank 0 wedge %0d reads no bit errors", wedge));
    foreach (alias_bits[k]) begin
      address = hist_address(0, wedge, 0) | alias_bits[k];
      reg_expect(address, 32'h0, "unmapped address above the histogram window");
    end
    for (int i = lanes; i < 8; i++)
      reg_expect(REG_LANE_SAMPLES + 16'(i), 32'h0, "lane counter address beyond lanes");
    finish_scan("wrong seed");

    // START and FLUSH in one write from DONE: START is taken, FLUSH refused
    generate_clean(1, 1200, 15'h0F0F, 0, 0);
    clean_config(15'h0ACE);
    n_regs = 0;
    scan_to_done("wrong seed, restarted");
    junk_stop();
    reg_write(REG_STICKY, STICKY_ALL);
    reg_write(REG_CONTROL, CMD_START | CMD_FLUSH);
    reg_expect(REG_STATUS, 32'(ST_SCANNING), "START with FLUSH in DONE");
    reg_expect(REG_STICKY, 32'h1 << STICKY_FLUSH_REFUSED, "START with FLUSH in DONE");
    for (logic [15:0] a = REG_LOST_WORDS; a <= REG_BUCKET_DROPS; a++)
      reg_expect(a, 32'h0, "counters cleared by START");
    for (logic [15:0] a = REG_CLASS_1; a <= REG_CLASS_8; a++)
      reg_expect(a, 32'h0, "counters cleared by START");
    reg_expect(REG_TRACK, 32'h0, "track counter cleared by START");
    reg_read(REG_ACCEPTED_SAMPLES, value);
    if (value == 0)
      fail("ACCEPTED_SAMPLES cleared by START");

    // START and END_SCAN in one write, then an empty list: START emptied the store
    reg_write(REG_CONTROL, CMD_END_SCAN);
    wait_state(ST_DONE, 20000, "END_SCAN after the restart");
    reg_write(REG_CONTROL, CMD_START | CMD_END_SCAN);
    wait_state(ST_DONE, 20000, "START with END_SCAN in DONE");
    dl_known = 1'b1;
    dl_expect[0] = 64'h0;
    dl_expected_count = 1;
    n_tracks = 0;
    flush_and_check("restarted scans");
    reg_expect(REG_STICKY, 32'h1 << STICKY_FLUSH_REFUSED, "after START with END_SCAN");
    hist_check = 1'b1;
  endtask

  task automatic check_unmapped(input string where);
    logic [15:0] addresses [$];
    addresses = '{16'h000A, 16'h000B, 16'h000C, 16'h000D, 16'h000E, 16'h000F, 16'h0013, 16'h0017,
                  16'h001F, 16'h002F, 16'h0035, 16'h003F, 16'h0040, 16'h0100, 16'h0FFF, 16'h1400,
                  16'h17FF, 16'h2000, 16'h8001, 16'hFFFF};
    repeat (4)
      addresses.push_back(16'($urandom_range(16'h0041, 16'h0FFF)));
    repeat (4)
      addresses.push_back(16'($urandom_range(16'h1400, 16'hFFFF)));
    foreach (addresses[i]) begin
      reg_write(addresses[i], 32'hFFFF_FFFF);
      reg_expect(addresses[i], 32'h0, where);
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic [31:0] background_read;

  task automatic test_resets();
    realtime ack_time;
    logic [31:0] value;

    // core reset during a flush with a word on offer
    load_case(case_name);
    if (dl_expected_count < 2)
      fail($sformatf("case %s has no defect list word to withdraw", case_name));
    scan_to_done({case_name, ", reset during the flush"});
    dl_mode = DL_LOW;
    dl_arm(1'b1);
    reg_write(REG_CONTROL, CMD_FLUSH);
    while (dl_valid !== 1'b1)
      @(posedge clk);
    repeat (20)
      @(posedge clk);
    #(real'($urandom_range(0, 800)) / 1000.0);
    note("core reset with a defect list word on offer");
    dl_armed = 1'b0;
    fork
      pulse_core_reset(50.0 + real'($urandom_range(0, 5000)) / 1000.0);
      begin
        #(8.0);
        reg_write(REG_SEED, 32'h0000_1234);
        ack_time = access_ack_time;
      end
      begin
        while (rst_n !== 1'b1)
          @(posedge clk);
        repeat (2)
          @(posedge clk);
        dl_mode = DL_ALWAYS;
      end
    join
    if (ack_time <= core_release_time)
      fail($sformatf("write during core reset acknowledged at %0.3f ns, before the reset ended at %0.3f ns",
                     ack_time, core_release_time));
    reg_expect(REG_SEED, 32'h0000_1234, "write held across the core reset");
    check_reset_values("after core reset", 1'b1);
    junk_stop();
    if (dl_count != 0)
      fail($sformatf("%0d defect list words transferred with dl_ready low", dl_count));

    // core reset in mid-scan
    generate_clean(3, 4000, 15'h5A5A, 0, 0);
    clean_config(15'h5A5A);
    for (int i = 0; i < n_config; i++)
      reg_write(config_mem[i][47:32], config_mem[i][31:0]);
    reg_write(REG_CONTROL, CMD_START);
    stretch_enabled = 1'b0;
    fork
      drive_stim();
      begin
        while (beat_index < n_stim / 2)
          @(posedge clk);
        fork
          reg_read(REG_STATUS, background_read);
        join_none
        while (rp_req !== 1'b1)
          @(posedge rp_clk);
        #(real'($urandom_range(0, 3000)) / 1000.0);
        note("core reset in mid-scan");
        pulse_core_reset(20.0 + real'($urandom_range(0, 5000)) / 1000.0);
        repeat (3)
          @(posedge clk);
        reg_expect(REG_STATUS, 32'(ST_IDLE), "core reset in mid-scan");
        reg_expect(REG_ACCEPTED_SAMPLES, 32'h0, "beats after a core reset");
        for (int i = 0; i < lanes; i++)
          reg_expect(REG_LANE_SAMPLES + 16'(i), 32'h0, "lanes after a core reset");
      end
    join
    stretch_enabled = 1'b1;
    check_reset_values("after core reset in mid-scan", 1'b0);

    // the same case again from clean state
    load_case(case_name);
    dl_mode = DL_RANDOM;
    run_scan({case_name, " after core resets"});

    // register port resets in mid-scan and mid-flush
    inject_rp_resets = 1'b1;
    run_scan({case_name, " with register port resets"});
    inject_rp_resets = 1'b0;
    held_request_across_rp_reset();
    reset_after_acknowledge();

    // capability reads against core resets
    capability_sweep();
  endtask

  task automatic held_request_across_rp_reset();
    int waited;
    port_get();
    @(posedge rp_clk);
    rp_we <= 1'b0;
    rp_addr <= REG_CAPABILITY;
    rp_req <= 1'b1;
    repeat (2)
      @(posedge rp_clk);
    #(real'($urandom_range(0, 4000)) / 1000.0);
    note("register port reset with a request held high");
    pulse_rp_reset(7.0);
    waited = 0;
    @(posedge rp_clk);
    while (rp_ack !== 1'b1 && waited < rp_timeout_cycles) begin
      @(posedge rp_clk);
      waited++;
    end
    if (rp_ack !== 1'b1)
      fail("request held through a register port reset was never acknowledged");
    else if (rp_rdata !== capability)
      fail($sformatf("request held through a register port reset read 0x%08h, expected 0x%08h", rp_rdata, capability));
    rp_req <= 1'b0;
    while (rp_ack !== 1'b0)
      @(posedge rp_clk);
    port_busy = 1'b0;
  endtask

  // A core reset that asserts once rp_ack is high comes after a completed
  // write, which must not be carried out again, so SEED reads its reset
  // value. The pulse ends before the next clk edge, so only the two reset
  // cycles after the release keep the withdrawn request out of the core.
  task automatic reset_after_acknowledge();
    logic [31:0] value;
    realtime     window;
    bit          pulsed;
    int          pulses;
    int          tries;
    pulses = 0;
    tries = 0;
    while (pulses < 6 && tries < 40) begin
      tries++;
      value = 32'h0000_4000 | 32'($urandom_range(2, 32'h3FFF));
      port_get();
      repeat ($urandom_range(1, 8))
        @(posedge rp_clk);
      rp_we <= 1'b1;
      rp_addr <= REG_SEED;
      rp_wdata <= value;
      rp_req <= 1'b1;
      wait (rp_ack === 1'b1);
      window = clk_rise_time + clk_period_ns - $realtime;
      pulsed = ($realtime - clk_rise_time >= 0.05) && (window >= 0.3);
      if (pulsed) begin
        #0.05;
        pulse_core_reset(window - 0.15);
        pulses++;
      end
      @(posedge rp_clk);
      rp_req <= 1'b0;
      while (rp_ack !== 1'b0)
        @(posedge rp_clk);
      port_busy = 1'b0;
      if (pulsed)
        reg_expect(REG_SEED, SEED_RESET, "core reset between rp_ack and the next clk edge");
      else
        reg_expect(REG_SEED, value, "write without a core reset");
    end
    if (pulses < 6)
      fail($sformatf("only %0d of %0d core resets fitted between rp_ack and the next clk edge", pulses, tries));
    note($sformatf("%0d core resets right after rp_ack in %0d writes of SEED", pulses, tries));
  endtask

  // Back-to-back reads of CAPABILITY while a short core reset moves across
  // the handshake in steps of about 0.55 ns.
  task automatic capability_sweep();
    logic [31:0] value;
    int          steps;
    real         offset_ns;
    steps = 96;
    note($sformatf("CAPABILITY reads against %0d core reset positions", steps));
    for (int k = 0; k < steps; k++) begin
      offset_ns = 0.55 * real'(k) + real'($urandom_range(0, 300)) / 1000.0;
      fork
        reg_read(REG_CAPABILITY, value);
        begin
          while (rp_req !== 1'b1)
            #0.1;
          #(offset_ns);
          pulse_core_reset(1.2 + real'($urandom_range(0, 4000)) / 1000.0);
        end
      join
      if (value !== capability)
        fail($sformatf("CAPABILITY read with a core reset %0.2f ns into the handshake returned 0x%08h",
                       offset_ns, value));
      repeat ($urandom_range(0, 3))
        @(posedge rp_clk);
    end
  endtask

  // ==========================================================================
  // Entry queue runs
  // ==========================================================================

  localparam int QUEUE_WEDGE_BEATS = 25;

  bit          flip_mask [];
  logic [63:0] wedge_expect [0:255];
  bit          wedge_sent   [0:255];
  logic [63:0] clean_counts [0:1][0:255];
  bit          clean_wedges [0:1][0:255];
  int          clean_track  [0:1];
  longint      class_expect [0:4];
  logic [63:0] record_expect [$];
  int          record_track  [$];
  int          sent_tracks;
  longint      sent_samples;
  longint      sent_words;
  longint      sent_blocks;
  logic [31:0] queue_gap;
  logic [31:0] queue_pad_along;
  logic [31:0] queue_accepted_before;

  function automatic int whole_beats(input int samples);
    return (samples + lanes - 1) / lanes;
  endfunction

  function automatic void flips_new(input int beats);
    flip_mask = new[beats * lanes];
  endfunction

  function automatic void flips_run(input int first, input int count);
    for (int p = first; p < first + count && p < flip_mask.size(); p++)
      flip_mask[p] = 1'b1;
  endfunction

  // A run at position 150 of every block, or at 2 in a block of fewer than
  // 300 samples
  function automatic void flips_block_runs(input int count);
    int size;
    for (int start = 0; start < flip_mask.size(); start += block_len) begin
      size = flip_mask.size() - start;
      if (size > block_len)
        size = block_len;
      flips_run(start + (size < 300 ? 2 : 150), count);
    end
  endfunction

  function automatic void flips_every_third(input int first, input int last);
    for (int p = first; p <= last && p < flip_mask.size(); p += 3)
      flip_mask[p] = 1'b1;
  endfunction

  function automatic logic [7:0] wedge_at(input int position, input logic [7:0] wedge_first, input int wedge_beats);
    if (wedge_beats == 0)
      return wedge_first;
    return wedge_first + 8'((position / lanes) / wedge_beats);
  endfunction

  function automatic logic [63:0] region_record(input int first, input int last, input int track, input int errors);
    logic [63:0] record;
    int          length;
    length = last / 128 - first / 128;
    record = '0;
    record[63:45] = 19'(first / 128);
    record[44:35] = 10'(length > 1023 ? 1023 : length);
    record[34:15] = 20'(track);
    record[14:9]  = 6'd1;
    record[8:1]   = 8'(errors > 255 ? 255 : errors);
    return record;
  endfunction

  function automatic string record_text(input logic [63:0] record);
    string text;
    text = $sformatf("{start %0d, length %0d, first_track %0d, tracks %0d, errors %0d",
                     record[63:45], record[44:35], record[34:15], record[14:9], record[8:1]);
    if (record[0])
      text = {text, ", truncated"};
    return {text, "}"};
  endfunction

  // Counts, classes and span records of the track in flip_mask when none of
  // its blocks is lost. Decided bits are those with 31 samples after them in
  // the track. A span shares no region with a neighbouring track here.
  function automatic void expect_track(input int track, input logic [7:0] wedge_first, input int wedge_beats);
    int first;
    int last;
    int errors;
    int length;
    int span_first [$];
    int span_last [$];
    int span_errors [$];
    logic [7:0] wedge;
    for (int w = 0; w < 256; w++) begin
      wedge_expect[w] = '0;
      wedge_sent[w] = 1'b0;
    end
    for (int p = 0; p < flip_mask.size(); p += lanes)
      wedge_sent[wedge_at(p, wedge_first, wedge_beats)] = 1'b1;
    first = -1;
    last = -1;
    errors = 0;
    for (int p = 0; p <= flip_mask.size(); p++) begin
      bit flagged;
      flagged = (p + 31 < flip_mask.size()) && flip_mask[p];
      if (flagged && first >= 0 && p - last <= int'(queue_gap)) begin
        last = p;
        errors++;
      end else if (flagged || p == flip_mask.size()) begin
        if (first >= 0) begin
          // cluster closed
          length = last - first + 1;
          wedge = wedge_at(last, wedge_first, wedge_beats);
          wedge_expect[wedge][31:16] += 16'd1;
          class_expect[length >= 8 ? 4 : (length >= 4 ? 3 : length - 1)]++;
          if (length >= 8) begin
            wedge_expect[wedge][47:32] += 16'd1;
            if (span_first.size() > 0 && first <= span_last[$] + int'(queue_pad_along)) begin
              span_last[$] = last;
              span_errors[$] += errors;
            end else begin
              span_first.push_back(first);
              span_last.push_back(last);
              span_errors.push_back(errors);
            end
          end
        end
        first = flagged ? p : -1;
        last = p;
        errors = 1;
      end
      if (flagged) begin
        wedge = wedge_at(p, wedge_first, wedge_beats);
        wedge_expect[wedge][15:0] += 16'd1;
      end
    end
    foreach (span_first[i]) begin
      record_expect.push_back(region_record(span_first[i], span_last[i], track, span_errors[i]));
      record_track.push_back(track);
    end
  endfunction

  // One track at a beat a cycle: ideal samples of the pattern with the bits
  // of flip_mask inverted, the wedge stepping every wedge_beats beats.
  task automatic send_track(input logic [7:0] wedge_first, input int wedge_beats);
    logic [14:0] state;
    logic [35:0] data;
    int          position;
    int          x0;
    int          x1;
    int          x2;
    int          x3;
    expect_track(sent_tracks, wedge_first, wedge_beats);
    state = (SEED_RESET[14:0] == 15'h0) ? 15'h7FFF : SEED_RESET[14:0];
    x1 = -1;
    x2 = -1;
    x3 = -1;
    position = 0;
    for (int b = 0; b < flip_mask.size() / lanes; b++) begin
      data = '0;
      for (int s = 0; s < lanes; s++) begin
        x0 = (state[14] ^ flip_mask[position]) ? 1 : -1;
        state = prbs_next(state);
        data[6*s +: 6] = 6'(6 * (x0 + x1 - x2 - x3));
        x3 = x2;
        x2 = x1;
        x1 = x0;
        position++;
      end
      @(posedge clk);
      smp_valid <= 1'b1;
      smp_data <= data;
      smp_wedge <= wedge_at(position - lanes, wedge_first, wedge_beats);
      smp_sync <= (b == 0);
    end
    sent_tracks++;
    sent_samples += flip_mask.size();
    sent_words += (flip_mask.size() + 31) / 32;
    sent_blocks += (flip_mask.size() + block_len - 1) / block_len;
  endtask

  task automatic send_idle(input int cycles);
    repeat (cycles)
      bus_idle();
  endtask

  // Two tracks of 100 beats with every third bit of positions 10 to 240
  // inverted, on wedges from 200 and from 210, 100 idle cycles after each
  task automatic send_clean_pair();
    for (int i = 0; i < 2; i++) begin
      flips_new(100);
      flips_every_third(10, 240);
      clean_track[i] = sent_tracks;
      send_track(8'(200 + 10 * i), QUEUE_WEDGE_BEATS);
      for (int w = 0; w < 256; w++) begin
        clean_counts[i][w] = wedge_expect[w];
        clean_wedges[i][w] = wedge_sent[w];
      end
      send_idle(100);
    end
  endtask

  // --------------------------------------------------------------------------
  // Scan steps
  // --------------------------------------------------------------------------

  task automatic queue_configure(input logic [31:0] detect, input logic [31:0] pad_along, input logic [31:0] pad_cross);
    reg_write(REG_SEED, SEED_RESET);
    reg_write(REG_DETECT, detect);
    reg_write(REG_PAD_ALONG, pad_along);
    reg_write(REG_PAD_CROSS, pad_cross);
    reg_write(REG_SEV_ERR, SEV_ERR_RESET);
    reg_write(REG_SEV_SIZE, SEV_SIZE_RESET);
    sev_err = SEV_ERR_RESET;
    sev_size = SEV_SIZE_RESET;
    queue_gap = (detect[11:8] == 4'd0) ? 32'd1 : 32'(detect[11:8]);
    queue_pad_along = pad_along;
  endtask

  task automatic queue_start(input string label);
    note($sformatf("scan %s: START", label));
    reg_write(REG_STICKY, STICKY_ALL);
    reg_read(REG_ACCEPTED_SAMPLES, queue_accepted_before);
    sent_tracks = 0;
    sent_samples = 0;
    sent_words = 0;
    sent_blocks = 0;
    record_expect.delete();
    record_track.delete();
    foreach (class_expect[i])
      class_expect[i] = 0;
    reg_write(REG_CONTROL, CMD_START);
    reg_expect(REG_STATUS, 32'(ST_SCANNING), {label, " after START"});
  endtask

  task automatic queue_end(input string label, input longint limit);
    logic [31:0] status;
    longint      deadline;
    send_idle(16);
    reg_write(REG_CONTROL, CMD_END_SCAN);
    deadline = core_cycles + limit;
    reg_read(REG_STATUS, status);
    while (int'(status[2:0]) != ST_DONE && core_cycles < deadline) begin
      repeat (4)
        @(posedge rp_clk);
      reg_read(REG_STATUS, status);
    end
    if (int'(status[2:0]) != ST_DONE)
      fail($sformatf("%s: STATUS 0x%02h %0d cycles after END_SCAN, expected DONE", label, status, limit));
  endtask

  // Bounds of the counters at DONE. More discarded blocks than lost words
  // means that the dispatch queue discarded one.
  task automatic queue_counters(input string label, input bit discard_expected);
    logic [31:0] lost;
    logic [31:0] discarded;
    logic [31:0] accepted;
    logic [31:0] sticky;
    logic [31:0] allowed;
    logic [31:0] difference;
    longint      accepted_delta;
    reg_expect(REG_TRACK, 32'(sent_tracks - 1), {label, " at DONE"});
    reg_read(REG_LOST_WORDS, lost);
    reg_read(REG_DISCARDED_BLOCKS, discarded);
    reg_read(REG_ACCEPTED_SAMPLES, accepted);
    reg_read(REG_STICKY, sticky);
    difference = accepted - queue_accepted_before;
    accepted_delta = longint'(difference);
    note($sformatf("scan %s: %0d tracks, %0d blocks, %0d words sent; %0d samples accepted of %0d, %0d lost words, %0d discarded blocks, STICKY 0x%03h",
                   label, sent_tracks, sent_blocks, sent_words, accepted_delta, sent_samples, lost, discarded, sticky));
    if (lost > sent_words)
      fail($sformatf("%s: LOST_WORDS %0d exceeds the %0d words sent", label, lost, sent_words));
    if (accepted_delta + longint'(lost) > sent_samples || accepted_delta + 32 * longint'(lost) < sent_samples)
      fail($sformatf("%s: %0d accepted samples and %0d lost words do not add up to the %0d samples sent",
                     label, accepted_delta, lost, sent_samples));
    if (sticky[STICKY_STORE_OVERFLOW] != (lost != 0))
      fail($sformatf("%s: STORE_OVERFLOW %0d with LOST_WORDS %0d", label, sticky[STICKY_STORE_OVERFLOW], lost));
    if (discarded > sent_blocks)
      fail($sformatf("%s: DISCARDED_BLOCKS %0d exceeds the %0d blocks sent", label, discarded, sent_blocks));
    if (discard_expected && discarded == 0)
      fail($sformatf("%s: DISCARDED_BLOCKS 0, expected at least one discarded block", label));
    if (discarded > lost && !sticky[STICKY_DISPATCH_QUEUE_FULL])
      fail($sformatf("%s: DISCARDED_BLOCKS %0d above LOST_WORDS %0d but DISPATCH_QUEUE_FULL clear", label, discarded, lost));
    if (sticky[STICKY_DISPATCH_QUEUE_FULL] && discarded == 0)
      fail($sformatf("%s: DISPATCH_QUEUE_FULL set with no discarded block", label));
    allowed = '0;
    allowed[STICKY_STORE_OVERFLOW] = 1'b1;
    allowed[STICKY_BANK_OVERRUN] = 1'b1;
    allowed[STICKY_DISPATCH_QUEUE_FULL] = 1'b1;
    if ((sticky & ~allowed) != 0)
      fail($sformatf("%s: STICKY 0x%03h has bits set beyond overflow, overrun and queue full", label, sticky));
  endtask

  task automatic queue_classes(input string label);
    for (int i = 0; i < 5; i++)
      reg_expect(REG_CLASS_1 + 16'(i), 32'(class_expect[i]), {label, " at DONE"});
  endtask

  // The two tracks of send_clean_pair, each in the bank of its own number,
  // READY, with its own counts and none of the other track's.
  task automatic check_clean_banks(input string label);
    logic [31:0] holder;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    int          bank;
    reg_expect(REG_STATUS, 32'(ST_DONE) | 32'h30, {label, " at DONE, both banks READY"});
    for (int i = 0; i < 2; i++) begin
      bank = clean_track[i] % 2;
      reg_read(REG_BANK0_TRACK + 16'(bank), holder);
      if (holder !== 32'(clean_track[i]))
        fail($sformatf("%s: BANK%0d_TRACK read %0d, expected track %0d", label, bank, holder, clean_track[i]));
      for (int w = 0; w < 256; w++) begin
        if (!clean_wedges[0][w] && !clean_wedges[1][w])
          continue;
        expected = clean_wedges[i][w] ? clean_counts[i][w] : 64'h0;
        reg_read(hist_address(bank, w, 0), low);
        reg_read(hist_address(bank, w, 1), high);
        if ({high, low} !== expected)
          fail($sformatf("%s: bank %0d wedge %0d: expected errors %0d events %0d bursts %0d nf %0d of track %0d, got %0d %0d %0d %0d",
                         label, bank, w, expected[15:0], expected[31:16], expected[47:32], expected[63:48],
                         clean_track[i], low[15:0], low[31:16], high[15:0], high[31:16]));
      end
    end
  endtask

  task automatic queue_flush_empty(input string label);
    dl_known = 1'b1;
    dl_expect[0] = 64'h0;
    dl_expected_count = 1;
    flush_and_check(label);
  endtask

  // Every record of the list is a burst of the scan, with its own track
  // number, and each track of required has one.
  task automatic check_records(input string label, input int required [$]);
    bit    used [$];
    bit    found;
    string owners;
    foreach (record_expect[j])
      used.push_back(1'b0);
    for (int i = 0; i + 1 < dl_count && i < LIST_MAX; i++) begin
      found = 1'b0;
      foreach (record_expect[j]) begin
        if (!used[j] && !found && dl_words[i] === record_expect[j]) begin
          used[j] = 1'b1;
          found = 1'b1;
        end
      end
      if (!found) begin
        owners = "";
        foreach (record_expect[j])
          if (record_expect[j][8:1] == dl_words[i][8:1])
            owners = {owners, $sformatf(" %0d", record_track[j])};
        fail($sformatf("%s: defect list word %0d %s is no burst of the scan (%0d errors are sent on track%s)",
                       label, i, record_text(dl_words[i]), dl_words[i][8:1], owners == "" ? " none" : owners));
      end
    end
    owners = "";
    foreach (record_expect[j])
      if (used[j])
        owners = {owners, $sformatf(" %0d", record_track[j])};
    note($sformatf("%s: %0d of %0d bursts listed, on tracks%s", label, dl_count - 1, record_expect.size(), owners));
    foreach (required[k]) begin
      found = 1'b0;
      foreach (record_expect[j])
        if (record_track[j] == required[k] && used[j])
          found = 1'b1;
      if (!found)
        foreach (record_expect[j])
          if (record_track[j] == required[k])
            fail($sformatf("%s: no defect list record %s of track %0d", label, record_text(record_expect[j]), required[k]));
    end
  endtask

  // Watchdog room for a run that follows others
  function automatic void queue_budget(input longint cycles);
    if (max_cycles > 0 && max_cycles < core_cycles + cycles)
      max_cycles = core_cycles + cycles;
  endfunction

  // --------------------------------------------------------------------------
  // Records of short tracks behind long ones
  // --------------------------------------------------------------------------

  task automatic test_queue_records();
    int    samples [18] = '{4254, 4002, 90, 66, 87, 45, 75, 87, 99, 90, 81, 90, 69, 90, 45, 81, 48, 4665};
    int    required [$] = '{4, 6, 8, 10, 12};
    string label;
    queue_budget(120000);
    queue_configure(32'h0000_0100, 32'd0, 32'd0);
    for (int pass = 0; pass < 2; pass++) begin
      label = pass == 0 ? "short tracks" : "short tracks and two clean tracks";
      queue_start(label);
      foreach (samples[t]) begin
        flips_new(whole_beats(samples[t]));
        if (t % 2 == 0)
          flips_block_runs(8 + t / 2);
        send_track(8'(t), 0);
      end
      send_idle(3000);
      flips_new(whole_beats(200));
      flips_block_runs(8 + 18 / 2);
      send_track(8'd18, 0);
      if (pass == 1)
        send_clean_pair();
      queue_end(label, 40000);
      queue_counters(label, 1'b1);
      if (pass == 1)
        check_clean_banks(label);
      dl_mode = DL_RANDOM;
      dl_known = 1'b0;
      flush_and_check(label);
      check_records(label, required);
    end
  endtask

  // --------------------------------------------------------------------------
  // Long runs of one-word tracks, then two clean tracks
  // --------------------------------------------------------------------------

  task automatic test_queue_word_tracks();
    int    runs [2] = '{163, 300};
    string label;
    queue_budget(80000);
    queue_configure(32'h0000_0100, PAD_ALONG_RESET, PAD_CROSS_RESET);
    foreach (runs[r]) begin
      label = $sformatf("%0d one-word tracks", runs[r]);
      queue_start(label);
      flips_new(431);
      send_track(8'd0, 0);
      for (int t = 1; t <= runs[r]; t++) begin
        flips_new(10);
        send_track(8'(t % 190), 0);
      end
      send_idle(4000);
      send_clean_pair();
      queue_end(label, 40000);
      queue_counters(label, 1'b0);
      check_clean_banks(label);
      queue_classes(label);
      dl_mode = DL_ALWAYS;
      queue_flush_empty(label);
    end
  endtask

  // --------------------------------------------------------------------------
  // One-block tracks between multi-block tracks, then two clean tracks
  // --------------------------------------------------------------------------

  task automatic test_queue_banks();
    string label;
    label = "one-block tracks";
    queue_budget(40000);
    queue_configure(32'h0000_0100, PAD_ALONG_RESET, PAD_CROSS_RESET);
    queue_start(label);
    flips_new(141);
    send_track(8'd0, 0);
    for (int t = 1; t <= 16; t++) begin
      flips_new(8);
      send_track(8'(t), 0);
    end
    flips_new(306);
    send_track(8'd17, 0);
    send_idle(3000);
    send_clean_pair();
    queue_end(label, 40000);
    queue_counters(label, 1'b0);
    check_clean_banks(label);
    queue_classes(label);
    dl_mode = DL_ALWAYS;
    queue_flush_empty(label);
  endtask

  // --------------------------------------------------------------------------
  // Drain after long and short tracks mixed
  // --------------------------------------------------------------------------

  task automatic test_queue_drain();
    int    samples [22] = '{2502, 1176, 2592, 48, 60, 48, 2184, 78, 2106, 48, 48, 96, 66, 2688, 72, 96,
                            48, 72, 978, 48, 1926, 1500};
    string label;
    label = "mixed tracks";
    queue_budget(60000);
    queue_configure(32'h0000_0100, PAD_ALONG_RESET, PAD_CROSS_RESET);
    queue_start(label);
    foreach (samples[t]) begin
      flips_new(whole_beats(samples[t]));
      send_track(8'(t), 0);
    end
    send_idle(3000);
    flips_new(whole_beats(200));
    send_track(8'd22, 0);
    queue_end(label, 40000);
    queue_counters(label, 1'b0);
    reg_expect(REG_STATUS, 32'(ST_DONE) | 32'h30, {label, " at DONE, both banks READY"});
    reg_expect(REG_BANK0_TRACK, 32'(sent_tracks - 1), {label, " at DONE"});
    reg_expect(REG_BANK1_TRACK, 32'(sent_tracks - 2), {label, " at DONE"});
    queue_classes(label);
    dl_mode = DL_ALWAYS;
    queue_flush_empty(label);
  endtask

  // --------------------------------------------------------------------------
  // Tracks of one word past a block, above the guard
  // --------------------------------------------------------------------------

  // Shortest track of the given number of words
  function automatic int word_count_beats(input int words);
    return 32 * (words - 1) / lanes + 1;
  endfunction

  // A track of nine blocks holds bank 0 while fourteen one-beat tracks take
  // the queue above the guard. Each track after them ends in a word that both
  // tails a waiting block and closes the track, so the cutter queues two
  // entries in that cycle. The last word only leaves at the next sync, so a
  // one-beat track follows the last of them at once. A round must start on an
  // empty queue, or its long track folds into the previous round's tail.
  task automatic send_past_block_round(input int blocks [$]);
    flips_new(whole_beats(9 * block_len));
    send_track(8'(sent_tracks), 0);
    for (int t = 0; t < 14; t++) begin
      flips_new(1);
      send_track(8'(sent_tracks), 0);
    end
    foreach (blocks[i]) begin
      flips_new(word_count_beats(blocks[i] * block_len_words + 1));
      send_track(8'(sent_tracks), 0);
    end
    flips_new(1);
    send_track(8'(sent_tracks), 0);
  endtask

  task automatic test_queue_two_entries();
    int    first_round [$] = '{1, 1, 1};
    int    second_round [$] = '{1, 2};
    string label;
    label = "tracks of one word past a block";
    queue_budget(40000);
    queue_configure(32'h0000_0100, PAD_ALONG_RESET, PAD_CROSS_RESET);
    queue_start(label);
    send_past_block_round(first_round);
    send_idle(2000);
    send_past_block_round(second_round);
    send_idle(4000);
    send_clean_pair();
    queue_end(label, 40000);
    queue_counters(label, 1'b1);
    check_clean_banks(label);
    queue_classes(label);
    dl_mode = DL_ALWAYS;
    queue_flush_empty(label);
  endtask

  // ==========================================================================
  // CONTROL write across the end-of-list transfer
  // ==========================================================================

  localparam int FLUSH_K_LAST = 19;

  longint transfer_cycle;

  typedef enum int {END_TAKEN_AFTER, END_REFUSED, END_RELEASED, END_STUCK} end_outcome_t;

  // Waits for a register port clock edge that lies phase periods of clk
  // ahead of the next core clock edge, so the request crosses into the core
  // with the same latency in every case of a sweep.
  task automatic rp_edge_at_phase(input real phase);
    real ahead;
    int  edges;
    edges = 0;
    forever begin
      @(posedge rp_clk);
      edges++;
      ahead = (clk_rise_time + clk_period_ns - $realtime) / clk_period_ns;
      if (ahead > 1.0)
        ahead -= 1.0;
      if (ahead > phase - 0.1 && ahead < phase + 0.1)
        break;
      if (edges > 400) begin
        fail($sformatf("no rp_clk edge within 0.1 periods of phase %0.2f", phase));
        break;
      end
    end
  endtask

  // Two tracks with one burst each, two records and the end word. The end
  // word is held with dl_ready low, the CONTROL write is issued, and dl_ready
  // rises at the k-th clk edge after rp_req (k = 0 is the first edge).
  task automatic flush_end_case(input logic [31:0] command, input real phase, input int k,
                                output end_outcome_t outcome, output longint transfer_offset);
    logic [31:0] status;
    logic [31:0] sticky;
    longint      request_cycle;
    longint      deadline;
    string       label;
    string       wanted;
    int          waited;
    label = $sformatf("CONTROL 0x%02h, phase %0.2f, k %0d", command, phase, k);
    outcome = END_STUCK;
    transfer_offset = -1;

    // scan
    reg_write(REG_STICKY, STICKY_ALL);
    reg_write(REG_CONTROL, CMD_START);
    reg_expect(REG_STATUS, 32'(ST_SCANNING), {label, ": START before the scan"});
    sent_tracks = 0;
    record_expect.delete();
    record_track.delete();
    flips_new(200);
    flips_run(100, 31);
    send_track(8'd5, 0);
    flips_new(200);
    flips_run(400, 31);
    send_track(8'd6, 0);
    queue_end(label, 20000);

    // flush up to the end word
    dl_expect[0] = record_expect[0];
    dl_expect[1] = record_expect[1];
    dl_expect[2] = 64'h0;
    dl_expected_count = 3;
    dl_ready_words = 2;
    dl_mode = DL_WORDS;
    dl_arm(1'b1);
    reg_write(REG_CONTROL, CMD_FLUSH);
    deadline = core_cycles + 4000;
    while (!(dl_count == 2 && dl_valid === 1'b1 && dl_data === 64'h0) && core_cycles < deadline)
      @(posedge clk);
    if (core_cycles >= deadline) begin
      fail($sformatf("%s: end-of-list word not offered after two records (%0d words)", label, dl_count));
      return;
    end
    repeat (4)
      @(posedge clk);

    // write, and dl_ready k edges after the request
    port_get();
    rp_edge_at_phase(phase);
    rp_we <= 1'b1;
    rp_addr <= REG_CONTROL;
    rp_wdata <= command;
    rp_req <= 1'b1;
    request_cycle = core_cycles;
    transfer_cycle = -1;
    fork
      begin
        #0.01;
        repeat (k) begin
          @(posedge clk);
          #0.01;
        end
        dl_mode = DL_ALWAYS;
        while (!dl_done && core_cycles < request_cycle + 4000) begin
          @(posedge clk);
          #0.01;
        end
        transfer_cycle = core_cycles;
      end
    join_none
    waited = 0;
    do begin
      @(posedge rp_clk);
      waited++;
    end while (rp_ack !== 1'b1 && waited <= rp_timeout_cycles);
    if (rp_ack !== 1'b1)
      fail($sformatf("%s: no rp_ack for the CONTROL write", label));
    rp_req <= 1'b0;
    waited = 0;
    while (rp_ack !== 1'b0 && waited <= rp_timeout_cycles) begin
      @(posedge rp_clk);
      waited++;
    end
    port_busy = 1'b0;
    deadline = core_cycles + 2000;
    while (!dl_done && core_cycles < deadline)
      @(posedge clk);
    if (!dl_done) begin
      fail($sformatf("%s: end-of-list word never transferred", label));
      return;
    end
    repeat (200)
      @(posedge clk);
    transfer_offset = transfer_cycle - request_cycle;
    dl_mode = DL_LOW;

    // state 200 cycles after the end word
    reg_read(REG_STATUS, status);
    reg_read(REG_STICKY, sticky);
    if (command == CMD_START) begin
      if (status == 32'(ST_SCANNING) && !sticky[STICKY_START_REFUSED])
        outcome = END_TAKEN_AFTER;
      else if (status == (32'(ST_IDLE) | 32'h30) && sticky[STICKY_START_REFUSED])
        outcome = END_REFUSED;
    end else if (status == 32'(ST_IDLE)) begin
      outcome = END_RELEASED;
    end
    if (outcome == END_STUCK) begin
      if (command == CMD_START)
        wanted = "SCANNING (0x01), or IDLE with both banks READY (0x30) and START_REFUSED";
      else
        wanted = "IDLE with both banks FREE (0x00)";
      fail($sformatf("%s: STATUS 0x%02h STICKY 0x%03h 200 cycles after the end word, which transferred %0d core cycles after rp_req rose; expected %s",
                     label, status, sticky, transfer_offset, wanted));
      reg_write(REG_STICKY, STICKY_ALL);
      reg_write(REG_CONTROL, CMD_START);
      reg_read(REG_STATUS, status);
      if (int'(status[2:0]) != ST_SCANNING)
        fail($sformatf("%s: a later START left STATUS 0x%02h, expected SCANNING", label, status));
      note($sformatf("%s: core reset to leave STATUS 0x%02h", label, status));
      pulse_core_reset(20.0);
      repeat (4)
        @(posedge clk);
      queue_configure(32'h0000_0400, PAD_ALONG_RESET, 32'd0);
    end else if (outcome == END_TAKEN_AFTER) begin
      reg_write(REG_CONTROL, CMD_END_SCAN);
      wait_state(ST_DONE, 20000, {label, ": empty scan after the accepted START"});
    end
  endtask

  task automatic test_flush_end_word();
    logic [31:0]  commands [2];
    real          phases [2] = '{0.25, 0.75};
    end_outcome_t outcome;
    longint       offset;
    longint       offsets [0:1][0:FLUSH_K_LAST];
    int           last_after;
    int           first_refused;
    bit           bracketed;
    string        text;
    commands = '{CMD_START, CMD_RELEASE0 | CMD_RELEASE1};
    queue_budget(4 * (FLUSH_K_LAST + 1) * 5000);
    queue_configure(32'h0000_0400, PAD_ALONG_RESET, 32'd0);
    bracketed = 1'b0;
    foreach (commands[c]) begin
      foreach (phases[f]) begin
        last_after = -1;
        first_refused = -1;
        text = "";
        for (int k = 0; k <= FLUSH_K_LAST; k++) begin
          flush_end_case(commands[c], phases[f], k, outcome, offset);
          text = {text, $sformatf(" %0d:%s", k, outcome == END_TAKEN_AFTER ? "S" : outcome == END_REFUSED ? "R" :
                                                outcome == END_RELEASED ? "I" : "X")};
          if (c == 0) begin
            offsets[f][k] = offset;
            if (outcome == END_TAKEN_AFTER)
              last_after = k;
            if (outcome == END_REFUSED && first_refused < 0)
              first_refused = k;
          end
        end
        note($sformatf("CONTROL 0x%02h at phase %0.2f, state by k (S SCANNING, R refused, I IDLE, X stuck):%s",
                       commands[c], phases[f], text));
        if (c == 0) begin
          if (last_after >= 0 && first_refused >= 0) begin
            bracketed = 1'b1;
            note($sformatf("phase %0.2f: START carried out after the end word up to k %0d (transfer %0d cycles after rp_req), before it from k %0d (%0d cycles)",
                           phases[f], last_after, offsets[f][last_after], first_refused, offsets[f][first_refused]));
          end
        end
      end
    end
    if (!bracketed)
      fail($sformatf("no phase of the START sweep (k 0 to %0d) has the end word both before and after the command", FLUSH_K_LAST));

    // a last START from wherever the sweep left the state
    reg_write(REG_STICKY, STICKY_ALL);
    reg_write(REG_CONTROL, CMD_START);
    reg_expect(REG_STATUS, 32'(ST_SCANNING), "START after the sweep");
    reg_write(REG_CONTROL, CMD_END_SCAN);
    wait_state(ST_DONE, 20000, "empty scan after the sweep");
    dl_mode = DL_ALWAYS;
    queue_flush_empty("empty scan after the sweep");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // A run can name several tests joined by "+", which then follow one
  // another in the same run.
  string dl_ready_arg = "";

  task automatic run_test(input string name, input bit alone);
    measure_rate = 1'b0;
    expect_overflow = 1'b0;
    expect_span_drop = 1'b0;
    start_in_flush = 1'b0;
    expect_queue_full = 1'b0;
    stream_mode = 1'b0;
    stretch_enabled = 1'b1;
    late_track = -1;
    hist_check = 1'b1;
    case (name)
      "banks":  case_name = "banks";
      "resets": case_name = "detect";
      "dlist":  case_name = "bucket_full";
      default:  case_name = name;
    endcase
    if (alone)
      void'($value$plusargs("case=%s", case_name));

    // defect list ready pattern
    case (name)
      "detect", "bucket_full", "span_queue", "resets", "regport", "long", "short_tracks": dl_mode = DL_RANDOM;
      "regions": dl_mode = DL_STRETCH;
      "dlist":   dl_mode = DL_MIXED;
      default:   dl_mode = DL_ALWAYS;
    endcase
    case (dl_ready_arg)
      "":        ;
      "always":  dl_mode = DL_ALWAYS;
      "random":  dl_mode = DL_RANDOM;
      "stretch": dl_mode = DL_STRETCH;
      "mixed":   dl_mode = DL_MIXED;
      default:   fail($sformatf("unknown dl_ready pattern %s", dl_ready_arg));
    endcase

    note($sformatf("test %s, case %s", name, case_name));
    case (name)
      "workload": begin
        measure_rate = 1'b1;
        test_case(case_name);
      end
      "overflow": begin
        expect_overflow = 1'b1;
        test_case(case_name);
      end
      "span_queue": begin
        expect_span_drop = 1'b1;
        test_case(case_name);
      end
      "dlist": begin
        start_in_flush = 1'b1;
        test_case(case_name);
      end
      "detect", "regions", "table_full", "bucket_full", "long":
        test_case(case_name);
      "short_tracks":
        test_short_tracks();
      "stream":
        test_stream();
      "banks":
        test_banks();
      "resets":
        test_resets();
      "regport":
        test_regport();
      "queue_records":
        test_queue_records();
      "queue_word_tracks":
        test_queue_word_tracks();
      "queue_banks":
        test_queue_banks();
      "queue_drain":
        test_queue_drain();
      "queue_two_entries":
        test_queue_two_entries();
      "flush_end_word":
        test_flush_end_word();
      default:
        fail($sformatf("unknown run +test=%s", name));
    endcase
  endtask

  initial begin
    string tests [$];
    int    from;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("segment=%d", segment_beats));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("dl_ready=%s", dl_ready_arg));
    void'($value$plusargs("stream_discards=%d", stream_discards));
    if (stream_discards < 1)
      stream_discards = 1;
    if ($test$plusargs("hist_listed_only"))
      hist_listed_only = 1'b1;

    // test list
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end

    note($sformatf("run %s, seed %0d, clk %0.3f ns, rp_clk %0.3f ns",
                   test_name, seed, clk_period_ns, rp_period_ns));

    // power-up reset of both domains
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    repeat (20)
      @(posedge clk);
    #(real'($urandom_range(0, 800)) / 1000.0);
    rst_n = 1'b1;
    @(posedge rp_clk);
    #(real'($urandom_range(0, 4000)) / 1000.0);
    rp_rst_n = 1'b1;
    repeat (4)
      @(posedge rp_clk);
    reset_done = 1'b1;
    identify();

    foreach (tests[i])
      run_test(tests[i], tests.size() == 1);

    note($sformatf("pass-through checked in %0d cycles", pt_checked));
    finish_run();
  end

endmodule
