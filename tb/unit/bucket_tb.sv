// ==============================================================================
// bucket_tb.sv    Unit testbench of the bucket sort and defect list port
// ==============================================================================

module bucket_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic        flush = 1'b0;
  logic [7:0]  sev_err1 = '0;
  logic [7:0]  sev_err2 = '0;
  logic [7:0]  sev_err3 = '0;
  logic [7:0]  sev_size1 = '0;
  logic [7:0]  sev_size2 = '0;
  logic [7:0]  sev_size3 = '0;
  logic        reg_valid = 1'b0;
  logic        reg_ready;
  logic [63:0] reg_record = '0;
  logic        dl_valid;
  logic [63:0] dl_data;
  logic        dl_ready = 1'b0;
  logic        flush_done;
  logic        bucket_idle;
  logic        bucket_drop;

  msd_bucket dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .start       (start),
    .flush       (flush),
    .sev_err1    (sev_err1),
    .sev_err2    (sev_err2),
    .sev_err3    (sev_err3),
    .sev_size1   (sev_size1),
    .sev_size2   (sev_size2),
    .sev_size3   (sev_size3),
    .reg_valid   (reg_valid),
    .reg_ready   (reg_ready),
    .reg_record  (reg_record),
    .dl_valid    (dl_valid),
    .dl_data     (dl_data),
    .dl_ready    (dl_ready),
    .flush_done  (flush_done),
    .bucket_idle (bucket_idle),
    .bucket_drop (bucket_drop)
  );

  always #5 clk = ~clk;

  initial begin
    #500000000;
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

  // ============================================================================
  // Defect list monitor
  // ============================================================================
  logic [63:0] expected [$];
  int          errors = 0;
  int          received = 0;
  int          drops = 0;
  int          done_pulses = 0;
  logic        held_valid = 1'b0;
  logic        held_ready = 1'b0;
  logic [63:0] held_data = '0;

  always @(posedge clk) begin
    if (!rst) begin
      // A word offered and not taken must stay exactly as it was
      if (held_valid && !held_ready && (!dl_valid || dl_data !== held_data)) begin
        $display("ERROR: offered word %h withdrawn or changed at %0t", held_data, $time);
        errors++;
      end
      if (dl_valid && dl_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR: extra word %h", dl_data);
          errors++;
        end else begin
          logic [63:0] want;
          want = expected.pop_front();
          if (dl_data !== want) begin
            $display("ERROR: word %0d is %h, expected %h", received, dl_data, want);
            errors++;
          end
        end
        received++;
      end
      if (bucket_drop) begin
        drops++;
      end
      if (flush_done) begin
        done_pulses++;
        if (expected.size() != 0) begin
          $display("ERROR: flush_done with %0d words left", expected.size());
          errors++;
        end
      end
      held_valid <= dl_valid;
      held_ready <= dl_ready;
      held_data  <= dl_data;
    end
  end

  // dl_ready patterns: 0 random, 1 long stalls, 2 always, 3 alternate
  int ready_mode = 0;
  int stall = 0;

  always @(negedge clk) begin
    case (ready_mode)
      0: dl_ready <= 1'($urandom_range(0, 1));
      1: begin
        if (stall > 0) begin
          stall--;
          dl_ready <= 1'b0;
        end else if ($urandom_range(0, 99) < 10) begin
          stall = $urandom_range(50, 700);
          dl_ready <= 1'b0;
        end else begin
          dl_ready <= 1'b1;
        end
      end
      2: dl_ready <= 1'b1;
      default: dl_ready <= !dl_ready;
    endcase
  end

  // ============================================================================
  // Sequence
  // ============================================================================
  initial begin
    string           case_name;
    int              in_file;
    int              out_file;
    int              thresholds [6];
    int              rounds;
    int              count;
    int              words;
    int              expected_drops;
    longint unsigned value;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "basic";
    end
    in_file  = $fopen({"vectors/bucket_", case_name, ".in"}, "r");
    out_file = $fopen({"vectors/bucket_", case_name, ".out"}, "r");
    if (in_file == 0 || out_file == 0) begin
      $display("ERROR: vectors of case %s missing", case_name);
      $display("FAIL");
      $finish;
    end
    void'($fscanf(in_file, "%d %d %d %d %d %d", thresholds[0], thresholds[1], thresholds[2], thresholds[3], thresholds[4], thresholds[5]));
    void'($fscanf(in_file, "%d", rounds));
    sev_err1  = 8'(thresholds[0]);
    sev_err2  = 8'(thresholds[1]);
    sev_err3  = 8'(thresholds[2]);
    sev_size1 = 8'(thresholds[3]);
    sev_size2 = 8'(thresholds[4]);
    sev_size3 = 8'(thresholds[5]);

    repeat (4) @(negedge clk);
    rst <= 1'b0;

    for (int round = 0; round < rounds; round++) begin
      ready_mode = round % 4;
      drops = 0;
      done_pulses = 0;
      @(negedge clk);
      start <= 1'b1;
      @(negedge clk);
      start <= 1'b0;

      // Insert
      void'($fscanf(in_file, "%d", count));
      for (int index = 0; index < count; index++) begin
        void'($fscanf(in_file, "%h", value));
        while ($urandom_range(0, 99) < 20) begin
          @(negedge clk);
        end
        reg_valid  <= 1'b1;
        reg_record <= value;
        #1;
        while (!reg_ready) begin
          @(negedge clk);
          #1;
        end
        @(negedge clk);
        reg_valid <= 1'b0;
      end
      #1;
      while (!bucket_idle) begin
        @(negedge clk);
        #1;
      end

      // Flush and collect
      void'($fscanf(out_file, "%d", words));
      for (int index = 0; index < words; index++) begin
        void'($fscanf(out_file, "%h", value));
        expected.push_back(value);
      end
      void'($fscanf(out_file, "%d", expected_drops));
      received = 0;
      @(negedge clk);
      flush <= 1'b1;
      @(negedge clk);
      flush <= 1'b0;
      while (done_pulses == 0) begin
        @(negedge clk);
      end
      repeat (20) @(negedge clk);
      if (received != words || done_pulses != 1 || drops != expected_drops || !bucket_idle) begin
        $display("ERROR: round %0d: %0d words of %0d, %0d done pulses, %0d drops of %0d, idle %b", round, received, words, done_pulses, drops, expected_drops, bucket_idle);
        errors++;
      end
      $display("bucket_tb %s round %0d: ready mode %0d, %0d records, %0d words, %0d drops", case_name, round, ready_mode, count, received, drops);
    end

    $display("bucket_tb %s: %0d errors", case_name, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
