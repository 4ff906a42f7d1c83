// ==============================================================================
// region_tb.sv    Unit testbench of the region builder against the model
// ==============================================================================

module region_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic [25:0] pad_cross = '0;
  logic        sp_valid = 1'b0;
  logic        sp_ready;
  logic [1:0]  sp_type = '0;
  logic [25:0] sp_first = '0;
  logic [25:0] sp_last = '0;
  logic [7:0]  sp_errors = '0;
  logic [19:0] sp_track = '0;
  logic        reg_valid;
  logic        reg_ready = 1'b0;
  logic [63:0] reg_record;
  logic        final_done;
  logic        dropped_region;
  logic        truncated_region;

  msd_region dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .start            (start),
    .pad_cross        (pad_cross),
    .sp_valid         (sp_valid),
    .sp_ready         (sp_ready),
    .sp_type          (sp_type),
    .sp_first         (sp_first),
    .sp_last          (sp_last),
    .sp_errors        (sp_errors),
    .sp_track         (sp_track),
    .reg_valid        (reg_valid),
    .reg_ready        (reg_ready),
    .reg_record       (reg_record),
    .final_done       (final_done),
    .dropped_region   (dropped_region),
    .truncated_region (truncated_region)
  );

  always #5 clk = ~clk;

  // ============================================================================
  // Expected records
  // ============================================================================
  logic [63:0] expected [$];
  int          expected_dropped;
  int          expected_truncated;
  int          received = 0;
  int          dropped = 0;
  int          truncated = 0;
  int          errors = 0;
  int          ready_percent = 70;

  always @(posedge clk) begin
    if (!rst) begin
      if (reg_valid && reg_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR: unexpected record %h", reg_record);
          errors++;
        end else begin
          logic [63:0] want;
          want = expected.pop_front();
          if (reg_record !== want) begin
            $display("ERROR: record %0d is %h, expected %h", received, reg_record, want);
            errors++;
          end
        end
        received++;
      end
      if (dropped_region) begin
        dropped++;
      end
      if (truncated_region) begin
        truncated++;
      end
    end
  end

  // Bucket back-pressure with occasional long stalls
  int stall = 0;

  always @(negedge clk) begin
    if (stall > 0) begin
      stall--;
      reg_ready <= 1'b0;
    end else if ($urandom_range(0, 999) < 3) begin
      stall = $urandom_range(20, 200);
      reg_ready <= 1'b0;
    end else begin
      reg_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  initial begin
    #200000000;
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

  // ============================================================================
  // Sequence
  // ============================================================================
  initial begin
    string  case_name;
    int     in_file;
    int     out_file;
    int     count;
    int     kind;
    int     first;
    int     last;
    int     span_errors;
    int     track;
    longint unsigned value;
    int     pad;
    int     items = 0;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "basic";
    end
    void'($value$plusargs("ready=%d", ready_percent));
    in_file  = $fopen({"vectors/region_", case_name, ".in"}, "r");
    out_file = $fopen({"vectors/region_", case_name, ".out"}, "r");
    if (in_file == 0 || out_file == 0) begin
      $display("ERROR: vectors of case %s missing", case_name);
      $display("FAIL");
      $finish;
    end
    void'($fscanf(out_file, "%d", pad));
    void'($fscanf(out_file, "%d", count));
    for (int index = 0; index < count; index++) begin
      void'($fscanf(out_file, "%h", value));
      expected.push_back(value);
    end
    void'($fscanf(out_file, "%d %d", expected_dropped, expected_truncated));
    pad_cross = 26'(pad);

    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;

    while ($fscanf(in_file, "%d %d %d %d %d", kind, first, last, span_errors, track) == 5) begin
      while ($urandom_range(0, 99) < 30) begin
        @(negedge clk);
      end
      sp_valid  <= 1'b1;
      sp_type   <= 2'(kind);
      sp_first  <= 26'(first);
      sp_last   <= 26'(last);
      sp_errors <= 8'(span_errors);
      sp_track  <= 20'(track);
      #1;
      while (!sp_ready) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
      sp_valid <= 1'b0;
      items++;
    end

    while (!final_done) begin
      @(negedge clk);
    end
    repeat (5) @(negedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d records missing", expected.size());
      errors++;
    end
    if (dropped != expected_dropped || truncated != expected_truncated) begin
      $display("ERROR: dropped %0d truncated %0d, expected %0d %0d", dropped, truncated, expected_dropped, expected_truncated);
      errors++;
    end
    $display("region_tb %s: %0d items, %0d records, %0d dropped, %0d truncated, %0d errors", case_name, items, received, dropped, truncated, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
