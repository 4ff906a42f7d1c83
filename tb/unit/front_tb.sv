// ==============================================================================
// front_tb.sv    Unit testbench of sample input, store and dispatcher
// ==============================================================================

`timescale 1ns/1ps

module front_tb;

  parameter int LANES = 4;

  localparam int STIM_MAX  = 65536;
  localparam int WORD_MAX  = 8192;
  localparam int ORDER_MAX = 1024;

  // ----------------------------------------------------------------------------
  // Clock, reset and control
  // ----------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic scanning = 1'b0;
  logic end_scan = 1'b0;
  logic [14:0] seed = 15'h1234;

  always #0.5 clk = ~clk;

  logic               smp_valid = 1'b0;
  logic [6*LANES-1:0] smp_data  = '0;
  logic [7:0]         smp_wedge = '0;
  logic               smp_sync  = 1'b0;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------
  logic         ev_word;
  logic [255:0] ev_data;
  logic         ev_end;
  logic         ev_final;
  logic         wedge_short;
  logic [19:0]  track_number;

  msd_sample_in #(.LANES(LANES)) u_sample_in (
    .clk, .rst, .smp_valid, .smp_data, .smp_wedge, .smp_sync,
    .start, .scanning, .end_scan, .seed,
    .ev_word, .ev_data, .ev_end, .ev_final, .wedge_short, .track_number
  );

  logic                  st_valid;
  logic                  st_word;
  logic                  st_lost;
  logic [6:0]            st_slot;
  logic [5:0]            st_count;
  logic                  st_end;
  logic                  st_final;
  logic [LANES-1:0]      rd_req;
  logic [LANES-1:0][6:0] rd_slot;
  logic [LANES-1:0]      rd_grant;
  logic [LANES-1:0]      rd_valid;
  logic [255:0]          rd_data;
  logic [LANES-1:0]      hold_valid;
  logic [LANES-1:0][6:0] hold_slot;
  logic                  dispatch_hold_valid;
  logic [6:0]            dispatch_hold_slot;
  logic                  lost_word;
  logic                  accepted_valid;
  logic [5:0]            accepted_count;

  msd_sample_store #(.LANES(LANES)) u_sample_store (
    .clk, .rst, .ev_word, .ev_data, .ev_end, .ev_final,
    .st_valid, .st_word, .st_lost, .st_slot, .st_count, .st_end, .st_final,
    .rd_req, .rd_slot, .rd_grant, .rd_valid, .rd_data, .hold_valid, .hold_slot,
    .dispatch_hold_valid, .dispatch_hold_slot,
    .lost_word, .accepted_valid, .accepted_count
  );

  logic [LANES-1:0] blk_valid;
  logic [LANES-1:0] blk_ready;
  logic [LANES-1:0] lane_room = '1;
  logic [6:0]       blk_first_slot;
  logic             blk_has_warmup;
  logic [5:0]       blk_new_words;
  logic [5:0]       blk_last_count;
  logic             blk_has_tail;
  logic [5:0]       blk_tail_count;
  logic [25:0]      blk_start_pos;
  logic             blk_bank;
  logic             ord_valid;
  logic             ord_ready;
  logic [1:0]       ord_type;
  logic [2:0]       ord_lane;
  logic [19:0]      ord_track;
  logic             ord_bank;
  logic             bank_take;
  logic             take_bank;
  logic [19:0]      take_track;
  logic             block_dispatched;
  logic             dispatched_bank;
  logic             track_ended;
  logic             ended_bank;
  logic [1:0]       bank_active = '0;
  logic             discarded_block;
  logic             dispatch_idle;

  msd_dispatch #(.LANES(LANES)) u_dispatch (
    .clk, .rst, .start,
    .st_valid, .st_word, .st_lost, .st_slot, .st_count, .st_end, .st_final,
    .blk_valid, .blk_ready, .lane_room, .lane_sample (~blk_ready),
    .blk_first_slot, .blk_has_warmup, .blk_new_words, .blk_last_count,
    .blk_has_tail, .blk_tail_count, .blk_start_pos, .blk_bank,
    .ord_valid, .ord_ready, .ord_type, .ord_lane, .ord_track, .ord_bank,
    .bank_take, .take_bank, .take_track, .block_dispatched, .dispatched_bank,
    .track_ended, .ended_bank, .bank_active,
    .hold_valid (dispatch_hold_valid), .hold_slot (dispatch_hold_slot),
    .discarded_block, .dispatch_idle
  );

  // ----------------------------------------------------------------------------
  // Expected data
  // ----------------------------------------------------------------------------
  logic [63:0]  stim [STIM_MAX];
  logic [255:0] words [WORD_MAX];
  logic [63:0]  bases [256];
  logic [127:0] order [ORDER_MAX];
  logic [31:0]  expect_summary [1];
  string        folder;
  int           lane_cycles = 4;
  int           exact = 1;
  int           stall = 0;
  int           bank_delay = 0;
  int           errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("FRONT FAIL: %s", text);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Order queue monitor
  // ----------------------------------------------------------------------------
  int          order_index = 0;
  logic [19:0] lane_track [LANES];
  logic        seen_final = 1'b0;
  int          blocks_seen = 0;
  int          discards_seen = 0;
  int          track_ends_seen = 0;
  logic [19:0] last_block_track = '0;

  always @(posedge clk) begin
    ord_ready <= (stall == 0) || ($urandom_range(0, 3) != 0);
  end

  always @(posedge clk) begin
    if (!rst && ord_valid && ord_ready) begin
      logic [127:0] expected;
      expected = order[order_index];
      if (ord_type == 2'd0) begin
        blocks_seen++;
        lane_track[ord_lane] = ord_track;
        if (!blk_valid[ord_lane] || !blk_ready[ord_lane]) begin
          fail($sformatf("BLOCK order entry without a descriptor to lane %0d", ord_lane));
        end
      end else if (ord_type == 2'd1) begin
        discards_seen++;
      end else if (ord_type == 2'd2) begin
        track_ends_seen++;
      end else begin
        seen_final = 1'b1;
      end
      if (exact != 0) begin
        if (expected[127:120] != 8'(ord_type) || expected[115:96] != ord_track) begin
          fail($sformatf("order %0d: type %0d track %0d, expected type %0d track %0d",
                         order_index, ord_type, ord_track, expected[127:120], expected[115:96]));
        end else if (ord_type == 2'd0) begin
          if (expected[95:64] != 32'(blk_start_pos[25:5]) || expected[61:56] != blk_new_words ||
              expected[48] != blk_has_warmup || expected[40] != blk_has_tail ||
              expected[37:32] != blk_last_count || (blk_has_tail && expected[29:24] != blk_tail_count)) begin
            fail($sformatf("order %0d: block start %0d words %0d warmup %0d tail %0d counts %0d/%0d, expected %h",
                           order_index, blk_start_pos[25:5], blk_new_words, blk_has_warmup,
                           blk_has_tail, blk_last_count, blk_tail_count, expected));
          end
        end
      end
      order_index++;
    end
  end

  // Banks stay active for a while after their track ends.
  always @(posedge clk) begin
    if (bank_delay != 0) begin
      if (bank_take) begin
        bank_active[take_bank] <= 1'b1;
      end
      if (track_ended) begin
        fork
          begin
            automatic logic bank = ended_bank;
            repeat (bank_delay) @(posedge clk);
            bank_active[bank] <= 1'b0;
          end
        join_none
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Lane models
  // ----------------------------------------------------------------------------
  int lane_words_read [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic        busy = 1'b0;
    logic [6:0]  first_slot;
    int          total;
    int          next_request;
    int          returned;
    int          first_index;
    logic        waiting = 1'b0;
    logic        requesting = 1'b0;
    int          work = 0;

    assign blk_ready[i]  = !busy;
    assign rd_req[i]     = requesting;
    assign rd_slot[i]    = first_slot + 7'(next_request);
    assign hold_valid[i] = busy;
    assign hold_slot[i]  = first_slot + 7'(returned);

    always @(posedge clk) begin
      if (rst) begin
        busy       <= 1'b0;
        requesting <= 1'b0;
        waiting    <= 1'b0;
      end else if (blk_valid[i] && blk_ready[i]) begin
        busy         <= 1'b1;
        first_slot   <= blk_first_slot;
        total        = 32'(blk_has_warmup) + 32'(blk_new_words) + 32'(blk_has_tail);
        first_index  = 32'(blk_start_pos[25:5]) - 32'(blk_has_warmup);
        next_request = 0;
        returned     = 0;
        requesting   <= 1'b1;
        waiting      <= 1'b0;
      end else if (busy) begin
        if (requesting && rd_grant[i]) begin
          requesting <= 1'b0;
          waiting    <= 1'b1;
        end
        if (rd_valid[i]) begin
          automatic int     base  = int'(bases[lane_track[i]][63:32]);
          automatic int     count = int'(bases[lane_track[i]][31:0]);
          automatic int     index = first_index + returned;
          lane_words_read[i]++;
          if (!waiting) begin
            fail($sformatf("lane %0d: data without a request", i));
          end
          if (index >= count) begin
            fail($sformatf("lane %0d: word %0d beyond track %0d", i, index, lane_track[i]));
          end else if (rd_data !== words[base + index]) begin
            fail($sformatf("lane %0d track %0d word %0d: read %h expected %h",
                           i, lane_track[i], index, rd_data, words[base + index]));
          end
          waiting <= 1'b0;
          work    = lane_cycles;
        end else if (!waiting && !requesting) begin
          if (work > 0) begin
            work--;
          end else begin
            returned = returned + 1;
            if (returned == total) begin
              busy <= 1'b0;
            end else begin
              next_request = returned;
              requesting   <= 1'b1;
            end
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------------
  int lost_words = 0;
  int busy_cycles = 0;
  int window_cycles = 0;
  logic stimulus_on = 1'b0;
  int accepted = 0;
  int short_wedges = 0;
  int discarded = 0;

  always @(posedge clk) begin
    if (!rst) begin
      lost_words   += int'(lost_word);
      accepted     += accepted_valid ? int'(accepted_count) : 0;
      short_wedges += int'(wedge_short);
      discarded    += int'(discarded_block);
    end
    if (stimulus_on && blocks_seen > LANES) begin
      window_cycles++;
      for (int i = 0; i < LANES; i++) begin
        busy_cycles += int'(!blk_ready[i]);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------
  initial begin
    int beats;
    int expected_samples;
    int expected_short;
    if (!$value$plusargs("dir=%s", folder)) begin
      folder = "build/frontend/front/clean";
    end
    void'($value$plusargs("lane_cycles=%d", lane_cycles));
    void'($value$plusargs("exact=%d", exact));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("bank_delay=%d", bank_delay));
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/bases.hex"}, bases);
    $readmemh({folder, "/order.hex"}, order);
    $readmemh({folder, "/expect.hex"}, expect_summary);
    expected_short = int'(expect_summary[0]);

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    start    <= 1'b1;
    scanning <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    repeat (2) @(posedge clk);

    beats = 0;
    expected_samples = 0;
    stimulus_on = 1'b1;
    while (stim[beats] !== 64'hFFFF_FFFF_FFFF_FFFF) begin
      repeat (int'(stim[beats][63:48])) @(posedge clk);
      smp_valid <= 1'b1;
      smp_sync  <= stim[beats][44];
      smp_wedge <= stim[beats][43:36];
      smp_data  <= stim[beats][6*LANES-1:0];
      @(posedge clk);
      smp_valid <= 1'b0;
      smp_sync  <= 1'b0;
      smp_wedge <= $urandom();
      smp_data  <= $urandom();
      beats++;
      expected_samples += LANES;
    end

    stimulus_on = 1'b0;

    // Beats after the end of scan are ignored.
    repeat (4) @(posedge clk);
    scanning <= 1'b0;
    end_scan <= 1'b1;
    @(posedge clk);
    end_scan  <= 1'b0;
    smp_valid <= 1'b1;
    smp_sync  <= 1'b1;
    repeat (3) @(posedge clk);
    smp_valid <= 1'b0;

    fork
      begin
        wait (seen_final && dispatch_idle && (blk_ready == '1));
      end
      begin
        repeat (200000) @(posedge clk);
        fail("time-out waiting for the final order entry");
      end
    join_any
    disable fork;
    repeat (10) @(posedge clk);

    $display("beats %0d, accepted samples %0d, lost words %0d, discarded blocks %0d, short wedges %0d",
             beats, accepted, lost_words, discarded, short_wedges);
    $display("order entries %0d: blocks %0d, discards %0d, track ends %0d",
             order_index, blocks_seen, discards_seen, track_ends_seen);
    if (window_cycles != 0) begin
      $display("lanes busy %0.4f of %0d cycles while beats flow",
               real'(busy_cycles) / real'(LANES * window_cycles), window_cycles);
    end
    if (exact != 0) begin
      if (order[order_index] !== '1) begin
        fail($sformatf("only %0d order entries", order_index));
      end
      if (accepted != expected_samples || lost_words != 0) begin
        fail($sformatf("accepted %0d samples, expected %0d", accepted, expected_samples));
      end
    end else begin
      if (lost_words == 0) begin
        fail("no word was lost");
      end
      if (discarded == 0 || discards_seen != discarded) begin
        fail($sformatf("discarded blocks %0d, discard entries %0d", discarded, discards_seen));
      end
      if (accepted + 0 > expected_samples) begin
        fail("more samples accepted than sent");
      end
    end
    if (short_wedges != expected_short) begin
      fail($sformatf("%0d short wedges, expected %0d", short_wedges, expected_short));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
