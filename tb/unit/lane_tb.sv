// ============================================================================
// lane_tb.sv    Unit testbench of one detector lane
// ============================================================================

module lane_tb;

  localparam int LANES = 4;
  localparam int WORDS = (128 - 3) / (LANES + 1);
  localparam int OW    = $clog2(32 * WORDS);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // ==========================================================================
  // Stimulus files
  // ==========================================================================

  logic [255:0] store [128];
  logic [31:0]  blocks [256];
  logic [31:0]  config_word [4];
  int           block_count;
  string        directory;
  int           out_file;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = "build/lane/case";
    end
    $readmemh({directory, "/words.hex"}, store);
    $readmemh({directory, "/blocks.hex"}, blocks);
    $readmemh({directory, "/config.hex"}, config_word);
    block_count = int'(config_word[0]);
    out_file    = $fopen({directory, "/rtl_out.txt"}, "w");
  end

  // ==========================================================================
  // Lane
  // ==========================================================================

  logic          blk_valid;
  logic          blk_ready;
  logic [31:0]   descriptor;
  logic          rd_req;
  logic [6:0]    rd_slot;
  logic          rd_grant;
  logic          rd_valid;
  logic [255:0]  rd_data;
  logic          hold_valid;
  logic [6:0]    hold_slot;
  logic          cnt_valid;
  logic          cnt_ready;
  logic          cnt_bank;
  logic [7:0]    cnt_wedge;
  logic [10:0]   cnt_bits;
  logic [10:0]   cnt_events;
  logic [10:0]   cnt_bursts;
  logic [10:0]   cnt_nf;
  logic [4:0]    class_pulse;
  logic          rec_valid;
  logic [2:0]    rec_kind;
  logic [OW-1:0] rec_first;
  logic [OW-1:0] rec_last;
  logic [7:0]    rec_errors;
  logic [7:0]    rec_wedge;
  logic          lane_sample;
  logic          lane_idle;

  msd_lane #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .start          (1'b0),
    .nf_threshold   (config_word[1][6:0]),
    .gap            (config_word[1][11:8]),
    .pad_along      (config_word[2][25:0]),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_first_slot (descriptor[6:0]),
    .blk_has_warmup (descriptor[7]),
    .blk_new_words  (descriptor[13:8]),
    .blk_last_count (descriptor[19:14]),
    .blk_has_tail   (descriptor[20]),
    .blk_tail_count (descriptor[26:21]),
    .blk_start_pos  (26'd0),
    .blk_bank       (descriptor[27]),
    .rd_req         (rd_req),
    .rd_slot        (rd_slot),
    .rd_grant       (rd_grant),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .hold_valid     (hold_valid),
    .hold_slot      (hold_slot),
    .cnt_valid      (cnt_valid),
    .cnt_ready      (cnt_ready),
    .cnt_bank       (cnt_bank),
    .cnt_wedge      (cnt_wedge),
    .cnt_bits       (cnt_bits),
    .cnt_events     (cnt_events),
    .cnt_bursts     (cnt_bursts),
    .cnt_nf         (cnt_nf),
    .class_pulse    (class_pulse),
    .rec_valid      (rec_valid),
    .rec_kind       (rec_kind),
    .rec_first      (rec_first),
    .rec_last       (rec_last),
    .rec_errors     (rec_errors),
    .rec_wedge      (rec_wedge),
    .lane_sample    (lane_sample),
    .lane_idle      (lane_idle)
  );

  // ==========================================================================
  // Block driver, store and merge models
  // ==========================================================================

  int          next_block = 0;
  int unsigned seed_value = 1;
  logic [2:0]  read_pipe_valid;
  logic [6:0]  read_pipe_slot [3];

  function automatic int unsigned random_next();
    seed_value = seed_value * 1103515245 + 12345;
    return (seed_value >> 16) & 32'h7FFF;
  endfunction

  assign blk_valid  = !rst && (next_block < block_count);
  assign descriptor = blocks[next_block];

  always @(posedge clk) begin
    if (blk_valid && blk_ready) begin
      next_block <= next_block + 1;
    end
  end

  // Grants come at random, data three cycles after the grant
  always @(posedge clk) begin
    rd_grant  <= 1'b0;
    cnt_ready <= (random_next() % 4) != 0;
    if (rd_req && !rd_grant && (random_next() % 3 == 0)) begin
      rd_grant <= 1'b1;
    end
  end

  always @(posedge clk) begin
    read_pipe_valid   <= {read_pipe_valid[1:0], rd_req && rd_grant};
    read_pipe_slot[0] <= rd_slot;
    read_pipe_slot[1] <= read_pipe_slot[0];
    read_pipe_slot[2] <= read_pipe_slot[1];
  end

  assign rd_valid = read_pipe_valid[2];
  assign rd_data  = store[read_pipe_slot[2]];

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int cycle = 0;
  int samples = 0;
  int idle_cycles = 0;
  int ends = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (lane_sample) begin
      samples <= samples + 1;
    end
    if (dut.u_decoder.bit_valid) begin
      $fwrite(out_file, "B %0d %0d %0d %0d\n", dut.u_decoder.bit_offset, dut.u_decoder.bit_error,
              dut.u_decoder.bit_near_fail, dut.u_decoder.bit_wedge);
    end
    if (cnt_valid && cnt_ready) begin
      $fwrite(out_file, "C %0d %0d %0d %0d %0d %0d\n", cnt_bank, cnt_wedge, cnt_bits, cnt_events,
              cnt_bursts, cnt_nf);
    end
    if (rec_valid) begin
      $fwrite(out_file, "R %0d %0d %0d %0d %0d\n", rec_kind, rec_first, rec_last, rec_errors, rec_wedge);
      if (rec_kind == 3'd0) begin
        ends <= ends + 1;
      end
    end
    if (class_pulse != 5'd0) begin
      $fwrite(out_file, "P %0d\n", $clog2(class_pulse));
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst = 1'b0;
    while ((ends < block_count || !lane_idle) && cycle < 200000) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    $fwrite(out_file, "S %0d %0d %0d\n", samples, cycle, lane_idle);
    $fclose(out_file);
    $display("lane_tb: %0d blocks, %0d samples, %0d cycles, idle %0d", ends, samples, cycle, lane_idle);
    $finish;
  end

endmodule
