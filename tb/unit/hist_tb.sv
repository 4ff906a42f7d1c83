// ==============================================================================
// hist_tb.sv    Unit testbench of the histogram merge
// ==============================================================================

module hist_tb;

  localparam int LANES   = 4;
  localparam int SOURCES = LANES + 1;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  start = 1'b0;
  logic [LANES:0]        cnt_valid = '0;
  logic [LANES:0]        cnt_ready;
  logic [LANES:0]        cnt_bank = '0;
  logic [LANES:0][7:0]   cnt_wedge = '0;
  logic [LANES:0][10:0]  cnt_bits = '0;
  logic [LANES:0][10:0]  cnt_events = '0;
  logic [LANES:0][10:0]  cnt_bursts = '0;
  logic [LANES:0][10:0]  cnt_nf = '0;
  logic                  bank_take = 1'b0;
  logic                  take_bank = 1'b0;
  logic [19:0]           take_track = '0;
  logic                  block_dispatched = 1'b0;
  logic                  dispatched_bank = 1'b0;
  logic                  track_ended = 1'b0;
  logic                  ended_bank = 1'b0;
  logic                  block_retired = 1'b0;
  logic                  retired_bank = 1'b0;
  logic [1:0]            release_bank = '0;
  logic [1:0]            bank_active;
  logic [1:0]            bank_ready;
  logic [1:0][19:0]      bank_track;
  logic                  hrd_valid = 1'b0;
  logic                  hrd_ready;
  logic                  hrd_bank = 1'b0;
  logic [7:0]            hrd_wedge = '0;
  logic                  hrd_rvalid;
  logic [63:0]           hrd_data;
  logic                  hist_idle;
  logic                  hist_saturated;
  logic                  bank_overrun;

  msd_hist #(.LANES(LANES)) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .start            (start),
    .cnt_valid        (cnt_valid),
    .cnt_ready        (cnt_ready),
    .cnt_bank         (cnt_bank),
    .cnt_wedge        (cnt_wedge),
    .cnt_bits         (cnt_bits),
    .cnt_events       (cnt_events),
    .cnt_bursts       (cnt_bursts),
    .cnt_nf           (cnt_nf),
    .bank_take        (bank_take),
    .take_bank        (take_bank),
    .take_track       (take_track),
    .block_dispatched (block_dispatched),
    .dispatched_bank  (dispatched_bank),
    .track_ended      (track_ended),
    .ended_bank       (ended_bank),
    .block_retired    (block_retired),
    .retired_bank     (retired_bank),
    .release_bank     (release_bank),
    .bank_active      (bank_active),
    .bank_ready       (bank_ready),
    .bank_track       (bank_track),
    .hrd_valid        (hrd_valid),
    .hrd_ready        (hrd_ready),
    .hrd_bank         (hrd_bank),
    .hrd_wedge        (hrd_wedge),
    .hrd_rvalid       (hrd_rvalid),
    .hrd_data         (hrd_data),
    .hist_idle        (hist_idle),
    .hist_saturated   (hist_saturated),
    .bank_overrun     (bank_overrun)
  );

  always #5 clk = ~clk;

  initial begin
    #20000000;
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

  // ============================================================================
  // Reference histogram
  // ============================================================================
  logic [63:0] expected [2][256];
  int          errors = 0;
  int          records = 0;
  int          expected_saturations = 0;
  int          seen_saturations = 0;
  int          overruns = 0;

  function automatic logic [63:0] add_counts(input logic [63:0] base, input logic [43:0] counts, output logic overflow);
    logic [63:0] result;
    overflow = 1'b0;
    for (int field = 0; field < 4; field++) begin
      int total;
      total = int'(base[16*field +: 16]) + int'(counts[11*field +: 11]);
      if (total > 65535) begin
        total = 65535;
        overflow = 1'b1;
      end
      result[16*field +: 16] = 16'(total);
    end
    return result;
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      for (int source = 0; source < SOURCES; source++) begin
        if (cnt_valid[source] && cnt_ready[source]) begin
          logic overflow;
          expected[cnt_bank[source]][cnt_wedge[source]] = add_counts(expected[cnt_bank[source]][cnt_wedge[source]], {cnt_nf[source], cnt_bursts[source], cnt_events[source], cnt_bits[source]}, overflow);
          records++;
          if (overflow) begin
            expected_saturations++;
          end
        end
      end
      if (hist_saturated) begin
        seen_saturations++;
      end
      if (bank_overrun) begin
        overruns++;
      end
      if ($countones(cnt_ready) > 1) begin
        $display("ERROR: more than one grant");
        errors++;
      end
    end
  end

  // ============================================================================
  // Sources
  // ============================================================================
  // mode 0: random wedges of both banks, mode 1: one wedge, mode 2: one wedge
  // in alternating banks, mode 3: two neighbouring wedges
  int mode = 0;
  int load = 100;
  int count_limit = 2047;
  logic [7:0] focus_wedge = 8'd17;
  logic       bank_mask = 1'b1;
  logic       bank_value = 1'b0;

  task automatic new_record(input int source);
    logic [7:0] wedge;
    logic       bank;
    case (mode)
      0: begin
        wedge = 8'($urandom);
        bank  = 1'($urandom);
      end
      1: begin
        wedge = focus_wedge;
        bank  = 1'($urandom);
      end
      2: begin
        wedge = focus_wedge;
        bank  = 1'(source);
      end
      default: begin
        wedge = focus_wedge + 8'($urandom_range(0, 2));
        bank  = 1'($urandom);
      end
    endcase
    if (!bank_mask) begin
      bank = bank_value;
    end
    cnt_bank[source]   <= bank;
    cnt_wedge[source]  <= wedge;
    cnt_bits[source]   <= 11'($urandom_range(0, count_limit));
    cnt_events[source] <= 11'($urandom_range(0, count_limit));
    cnt_bursts[source] <= 11'($urandom_range(0, count_limit));
    cnt_nf[source]     <= 11'($urandom_range(0, count_limit));
  endtask

  logic sources_on = 1'b0;

  always @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      if (cnt_valid[source] && cnt_ready[source] || !cnt_valid[source]) begin
        if (sources_on && $urandom_range(0, 99) < load) begin
          cnt_valid[source] <= 1'b1;
          new_record(source);
        end else begin
          cnt_valid[source] <= 1'b0;
        end
      end
    end
  end

  // ============================================================================
  // Readout
  // ============================================================================
  task automatic read_entry(input logic bank, input logic [7:0] wedge, output logic [63:0] data);
    hrd_valid <= 1'b1;
    hrd_bank  <= bank;
    hrd_wedge <= wedge;
    #1;
    while (!hrd_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    hrd_valid <= 1'b0;
    #1;
    while (!hrd_rvalid) begin
      @(negedge clk);
      #1;
    end
    data = hrd_data;
    @(negedge clk);
  endtask

  task automatic check_bank(input logic bank);
    logic [63:0] data;
    for (int wedge = 0; wedge < 256; wedge++) begin
      read_entry(bank, 8'(wedge), data);
      if (data !== expected[bank][wedge]) begin
        $display("ERROR: bank %0d wedge %0d read %h expected %h", bank, wedge, data, expected[bank][wedge]);
        errors++;
      end
    end
  endtask

  task automatic take(input logic bank, input int track);
    bank_take  <= 1'b1;
    take_bank  <= bank;
    take_track <= 20'(track);
    @(negedge clk);
    bank_take <= 1'b0;
    for (int wedge = 0; wedge < 256; wedge++) begin
      expected[bank][wedge] = '0;
    end
  endtask

  task automatic drain;
    sources_on = 1'b0;
    @(negedge clk);
    while (!hist_idle) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic expect_state(input logic [1:0] active, input logic [1:0] ready, input string label);
    if (bank_active !== active || bank_ready !== ready) begin
      $display("ERROR: %s: active %b ready %b, expected %b %b", label, bank_active, bank_ready, active, ready);
      errors++;
    end
  endtask

  task automatic pulse_dispatch(input logic bank);
    block_dispatched <= 1'b1;
    dispatched_bank  <= bank;
    @(negedge clk);
    block_dispatched <= 1'b0;
  endtask

  task automatic pulse_retire(input logic bank);
    block_retired <= 1'b1;
    retired_bank  <= bank;
    @(negedge clk);
    block_retired <= 1'b0;
  endtask

  task automatic pulse_end(input logic bank);
    track_ended <= 1'b1;
    ended_bank  <= bank;
    @(negedge clk);
    track_ended <= 1'b0;
  endtask

  // ============================================================================
  // Sequence
  // ============================================================================
  initial begin
    logic [63:0] data;
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    expect_state(2'b00, 2'b00, "after start");

    // Both banks taken, so the merge writes both
    take(1'b0, 0);
    take(1'b1, 1);
    @(negedge clk);
    expect_state(2'b11, 2'b00, "after take");
    if (bank_track[0] !== 20'd0 || bank_track[1] !== 20'd1) begin
      $display("ERROR: bank tracks %0d %0d", bank_track[0], bank_track[1]);
      errors++;
    end

    // Forwarding: one wedge, then one wedge in alternating banks
    mode = 1;
    load = 100;
    count_limit = 40;
    sources_on = 1'b1;
    repeat (2000) @(negedge clk);
    mode = 2;
    focus_wedge = 8'd18;
    repeat (2000) @(negedge clk);
    mode = 3;
    focus_wedge = 8'd100;
    repeat (2000) @(negedge clk);
    mode = 0;
    load = 30;
    count_limit = 2047;
    repeat (3000) @(negedge clk);
    drain();
    check_bank(1'b0);
    check_bank(1'b1);

    // Saturation in a single wedge
    mode = 1;
    load = 100;
    focus_wedge = 8'd200;
    sources_on = 1'b1;
    repeat (300) @(negedge clk);
    drain();
    check_bank(1'b0);
    check_bank(1'b1);
    if (expected_saturations == 0 || seen_saturations != expected_saturations) begin
      $display("ERROR: saturations seen %0d expected %0d", seen_saturations, expected_saturations);
      errors++;
    end

    // Readout of bank 0 while the merge writes bank 1 only
    mode = 0;
    load = 80;
    count_limit = 2047;
    bank_mask = 1'b0;
    bank_value = 1'b1;
    sources_on = 1'b1;
    check_bank(1'b0);
    drain();
    check_bank(1'b1);
    bank_mask = 1'b1;

    // Retake clears the bank lazily
    take(1'b0, 2);
    check_bank(1'b0);

    // Bank states
    pulse_dispatch(1'b0);
    pulse_dispatch(1'b0);
    pulse_end(1'b0);
    pulse_retire(1'b0);
    repeat (3) @(negedge clk);
    expect_state(2'b11, 2'b00, "one block outstanding");
    pulse_retire(1'b0);
    repeat (3) @(negedge clk);
    expect_state(2'b10, 2'b01, "bank 0 ready");
    release_bank <= 2'b10;
    @(negedge clk);
    release_bank <= 2'b00;
    @(negedge clk);
    expect_state(2'b10, 2'b01, "release of an active bank ignored");
    release_bank <= 2'b01;
    @(negedge clk);
    release_bank <= 2'b00;
    @(negedge clk);
    expect_state(2'b10, 2'b00, "bank 0 free");

    // Track with every block discarded: take and end together
    bank_take   <= 1'b1;
    take_bank   <= 1'b0;
    take_track  <= 20'd4;
    track_ended <= 1'b1;
    ended_bank  <= 1'b0;
    @(negedge clk);
    bank_take   <= 1'b0;
    track_ended <= 1'b0;
    repeat (3) @(negedge clk);
    expect_state(2'b10, 2'b01, "empty track ready");

    // Overrun: take a ready bank that was never released
    take(1'b0, 6);
    @(negedge clk);
    if (overruns != 1) begin
      $display("ERROR: overruns %0d", overruns);
      errors++;
    end
    expect_state(2'b11, 2'b00, "taken after overrun");

    // Ready waits for records still queued for the bank
    pulse_end(1'b1);
    repeat (3) @(negedge clk);
    expect_state(2'b01, 2'b10, "bank 1 ready");

    $display("hist_tb: %0d records, %0d saturations, %0d errors", records, seen_saturations, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
