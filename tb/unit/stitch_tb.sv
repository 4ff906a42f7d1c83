// ============================================================================
// stitch_tb.sv    Unit testbench of the block stitch
// ============================================================================

module stitch_tb;

  localparam int LANES = 4;
  localparam int WORDS = (128 - 3) / (LANES + 1);
  localparam int OW    = $clog2(32 * WORDS);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // ==========================================================================
  // Script: one line per action
  // ==========================================================================

  logic [63:0] script [65536];
  logic [31:0] config_word [4];
  int          script_length;
  string       directory;
  int          out_file;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = "build/lane/stitch";
    end
    $readmemh({directory, "/script.hex"}, script);
    $readmemh({directory, "/config.hex"}, config_word);
    script_length = int'(config_word[0]);
    out_file      = $fopen({directory, "/rtl_out.txt"}, "w");
  end

  // ==========================================================================
  // Stitch
  // ==========================================================================

  logic [LANES-1:0]         rec_valid;
  logic [LANES-1:0][2:0]    rec_kind;
  logic [LANES-1:0][OW-1:0] rec_first;
  logic [LANES-1:0][OW-1:0] rec_last;
  logic [LANES-1:0][7:0]    rec_errors;
  logic [LANES-1:0][7:0]    rec_wedge;
  logic [LANES-1:0]         lane_taken;
  logic [LANES-1:0]         lane_room;
  logic                     ord_valid;
  logic                     ord_ready;
  logic [1:0]               ord_type;
  logic [2:0]               ord_lane;
  logic [19:0]              ord_track;
  logic                     ord_bank;
  logic                     cnt_valid;
  logic                     cnt_ready;
  logic                     cnt_bank;
  logic [7:0]               cnt_wedge;
  logic [10:0]              cnt_bits;
  logic [10:0]              cnt_events;
  logic [10:0]              cnt_bursts;
  logic [10:0]              cnt_nf;
  logic [4:0]               class_pulse;
  logic                     sp_valid;
  logic                     sp_ready;
  logic [1:0]               sp_type;
  logic [25:0]              sp_first;
  logic [25:0]              sp_last;
  logic [7:0]               sp_errors;
  logic [19:0]              sp_track;
  logic                     block_retired;
  logic                     retired_bank;
  logic [LANES-1:0]         dropped_span;
  logic                     stitch_idle;

  msd_stitch #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst           (rst),
    .start         (1'b0),
    .gap           (config_word[1][11:8]),
    .pad_along     (config_word[2][25:0]),
    .rec_valid     (rec_valid),
    .rec_kind      (rec_kind),
    .rec_first     (rec_first),
    .rec_last      (rec_last),
    .rec_errors    (rec_errors),
    .rec_wedge     (rec_wedge),
    .lane_taken    (lane_taken),
    .lane_room     (lane_room),
    .ord_valid     (ord_valid),
    .ord_ready     (ord_ready),
    .ord_type      (ord_type),
    .ord_lane      (ord_lane),
    .ord_track     (ord_track),
    .ord_bank      (ord_bank),
    .cnt_valid     (cnt_valid),
    .cnt_ready     (cnt_ready),
    .cnt_bank      (cnt_bank),
    .cnt_wedge     (cnt_wedge),
    .cnt_bits      (cnt_bits),
    .cnt_events    (cnt_events),
    .cnt_bursts    (cnt_bursts),
    .cnt_nf        (cnt_nf),
    .class_pulse   (class_pulse),
    .sp_valid      (sp_valid),
    .sp_ready      (sp_ready),
    .sp_type       (sp_type),
    .sp_first      (sp_first),
    .sp_last       (sp_last),
    .sp_errors     (sp_errors),
    .sp_track      (sp_track),
    .block_retired (block_retired),
    .retired_bank  (retired_bank),
    .dropped_span  (dropped_span),
    .stitch_idle   (stitch_idle)
  );

  // ==========================================================================
  // Script player
  // ==========================================================================

  // Line format: 63:60 action (1 order, 2 record), order 21:20 type, 19:17 lane,
  // 16 bank, 15:0 track; record 50:48 lane, 47:45 kind, 44:34 first, 33:23 last,
  // 22:15 errors, 14:7 wedge
  int          position = 0;
  int unsigned seed_value = 7;
  logic [63:0] line;
  logic        order_line;
  logic        record_line;
  logic [2:0]  line_lane;
  logic        line_go;

  function automatic int unsigned random_next();
    seed_value = seed_value * 1103515245 + 12345;
    return (seed_value >> 16) & 32'h7FFF;
  endfunction

  assign line        = script[position];
  assign order_line  = !rst && (position < script_length) && (line[63:60] == 4'd1);
  assign record_line = !rst && (position < script_length) && (line[63:60] == 4'd2);
  assign line_lane   = order_line ? line[19:17] : line[50:48];

  always_comb begin
    ord_valid = order_line && ((line[21:20] != 2'd0) || lane_room[line_lane[1:0]]);
    ord_type  = line[21:20];
    ord_lane  = line[19:17];
    ord_bank  = line[16];
    ord_track = {4'd0, line[15:0]};
    line_go   = (ord_valid && ord_ready) || record_line;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_taken[lane] = ord_valid && ord_ready && (ord_type == 2'd0) && (ord_lane == 3'(lane));
      rec_valid[lane]  = record_line && (line_lane == 3'(lane));
      rec_kind[lane]   = line[47:45];
      rec_first[lane]  = line[34 +: OW];
      rec_last[lane]   = line[23 +: OW];
      rec_errors[lane] = line[22:15];
      rec_wedge[lane]  = line[14:7];
    end
  end

  always @(posedge clk) begin
    if (line_go) begin
      position <= position + 1;
    end
    sp_ready  <= (random_next() % 3) != 0;
    cnt_ready <= (random_next() % 4) != 0;
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int cycle = 0;
  int marks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (sp_valid && sp_ready) begin
      $fwrite(out_file, "S %0d %0d %0d %0d %0d\n", sp_type, sp_first, sp_last, sp_errors, sp_track);
      if (sp_type == 2'd2) begin
        marks <= marks + 1;
      end
    end
    if (cnt_valid && cnt_ready) begin
      $fwrite(out_file, "C %0d %0d %0d %0d %0d %0d\n", cnt_bank, cnt_wedge, cnt_bits, cnt_events,
              cnt_bursts, cnt_nf);
    end
    if (class_pulse != 5'd0) begin
      $fwrite(out_file, "P %0d\n", $clog2(class_pulse));
    end
    if (block_retired) begin
      $fwrite(out_file, "X %0d\n", retired_bank);
    end
    if (dropped_span != '0) begin
      $fwrite(out_file, "D %0d\n", $countones(dropped_span));
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst = 1'b0;
    while (marks == 0 && cycle < 500000) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    $fwrite(out_file, "E %0d %0d\n", cycle, stitch_idle);
    $fclose(out_file);
    $display("stitch_tb: %0d cycles, idle %0d", cycle, stitch_idle);
    $finish;
  end

endmodule
