// ==============================================================================
// msd_regs.sv    Register file, scan control and counters
// ==============================================================================

module msd_regs
  import msd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Register port crossing
  input  logic                  port_req,
  input  logic                  port_we,
  input  logic [15:0]           port_addr,
  input  logic [31:0]           port_wdata,
  output logic                  core_ack,
  output logic [31:0]           core_rdata,

  // Control
  output logic                  start,
  output logic                  scanning,
  output logic                  end_scan,
  output logic                  flush,
  output logic [1:0]            release_bank,

  // Configuration
  output logic [14:0]           seed,
  output logic [6:0]            nf_threshold,
  output logic [3:0]            gap,
  output logic [25:0]           pad_along,
  output logic [25:0]           pad_cross,
  output logic [7:0]            sev_err1,
  output logic [7:0]            sev_err2,
  output logic [7:0]            sev_err3,
  output logic [7:0]            sev_size1,
  output logic [7:0]            sev_size2,
  output logic [7:0]            sev_size3,

  // Drain status
  input  logic                  dispatch_idle,
  input  logic                  lanes_idle,
  input  logic                  stitch_idle,
  input  logic                  hist_idle,
  input  logic                  final_done,
  input  logic                  bucket_idle,
  input  logic                  flush_done,

  // Tracks and banks
  input  logic [19:0]           track_number,
  input  logic [1:0]            bank_ready,
  input  logic [1:0]            bank_active,
  input  logic [1:0][19:0]      bank_track,

  // Counter and sticky events
  input  logic [LANES-1:0]      lane_sample,
  input  logic                  accepted_valid,
  input  logic [5:0]            accepted_count,
  input  logic                  lost_word,
  input  logic [1:0]            discarded_block,
  input  logic                  full_discard,
  input  logic [LANES-1:0]      dropped_span,
  input  logic                  dropped_region,
  input  logic                  truncated_region,
  input  logic                  bucket_drop,
  input  logic [LANES:0][4:0]   class_pulse,
  input  logic                  wedge_short,
  input  logic                  hist_saturated,
  input  logic                  bank_overrun,

  // Histogram readout
  output logic                  hrd_valid,
  input  logic                  hrd_ready,
  output logic                  hrd_bank,
  output logic [7:0]            hrd_wedge,
  input  logic                  hrd_rvalid,
  input  logic [63:0]           hrd_data
);

  localparam int WORDS = block_words(LANES);

  // Sticky bit beyond the package's set
  localparam int STATUS_BITS         = STICKY_BITS + 1;
  localparam int DISPATCH_QUEUE_FULL = 9;

  function automatic logic [31:0] saturating_add(input logic [31:0] value, input logic [3:0] increment);
    logic [32:0] sum;
    sum = {1'b0, value} + {29'd0, increment};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // ----------------------------------------------------------------------------
  // Access state machine
  // ----------------------------------------------------------------------------
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_EXEC,
    ACCESS_COMMAND,
    ACCESS_HIST_REQ,
    ACCESS_HIST_WAIT,
    ACCESS_ACK
  } access_state_t;

  access_state_t access_q;
  logic          req_sync;
  logic          access_we_q;
  logic [15:0]   access_addr_q;
  logic [31:0]   access_wdata_q;
  logic [4:0]    command_q;
  logic          ack_q;
  logic [31:0]   rdata_q;
  logic [31:0]   read_value;
  logic          hist_window;
  logic          write_exec;

  msd_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (port_req),
    .q   (req_sync)
  );

  // Access capture clock gate
  logic access_enable;
  logic access_clk;

  assign access_enable = (access_q == ACCESS_IDLE) && req_sync;

  msd_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // Address and data are held by the port while its request is high.
  always_ff @(posedge access_clk) begin
    access_we_q    <= port_we;
    access_addr_q  <= port_addr;
    access_wdata_q <= port_wdata;
  end

  assign hist_window = (access_addr_q[15:10] == 6'b000100);
  assign write_exec  = (access_q == ACCESS_EXEC) && access_we_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q <= ACCESS_IDLE;
      ack_q    <= 1'b0;
    end else begin
      case (access_q)
        ACCESS_IDLE: begin
          if (req_sync) begin
            access_q <= ACCESS_EXEC;
          end
        end
        ACCESS_EXEC: begin
          if (access_we_q && (access_addr_q == ADDR_CONTROL)) begin
            access_q <= ACCESS_COMMAND;
          end else if (!access_we_q && hist_window) begin
            access_q <= ACCESS_HIST_REQ;
          end else begin
            access_q <= ACCESS_ACK;
          end
        end
        ACCESS_COMMAND: begin
          if (command_q == 5'd0) begin
            access_q <= ACCESS_ACK;
          end
        end
        ACCESS_HIST_REQ: begin
          if (hrd_ready) begin
            access_q <= ACCESS_HIST_WAIT;
          end
        end
        ACCESS_HIST_WAIT: begin
          if (hrd_rvalid) begin
            access_q <= ACCESS_ACK;
          end
        end
        default: begin
          ack_q <= req_sync;
          if (!req_sync) begin
            access_q <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Read data clock gate
  logic read_data_enable;
  logic read_data_clk;

  assign read_data_enable = ((access_q == ACCESS_EXEC) && !access_we_q) ||
                            ((access_q == ACCESS_HIST_WAIT) && hrd_rvalid);

  msd_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_data_enable),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  // Read-data hold register, without reset
  always_ff @(posedge read_data_clk) begin
    if ((access_q == ACCESS_EXEC) && !access_we_q) begin
      rdata_q <= read_value;
    end else if ((access_q == ACCESS_HIST_WAIT) && hrd_rvalid) begin
      rdata_q <= access_addr_q[0] ? hrd_data[63:32] : hrd_data[31:0];
    end
  end

  assign core_ack   = ack_q;
  assign core_rdata = rdata_q;

  assign hrd_valid = (access_q == ACCESS_HIST_REQ);
  assign hrd_bank  = access_addr_q[9];
  assign hrd_wedge = access_addr_q[8:1];

  // ----------------------------------------------------------------------------
  // Commands and scan state
  // ----------------------------------------------------------------------------
  // Bits of one CONTROL write run one per cycle, lowest first.
  logic [2:0] state_q;
  logic [4:0] command_next;
  logic       start_refused;
  logic       flush_refused;
  logic       drained_q;
  logic       flushed_q;

  always_comb begin
    command_next = command_q;
    for (int b = 4; b >= 0; b--) begin
      if (command_q[b]) begin
        command_next = command_q & ~(5'd1 << b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_q <= 5'd0;
    end else if (write_exec && (access_addr_q == ADDR_CONTROL)) begin
      command_q <= {access_wdata_q[CONTROL_RELEASE_BANK1], access_wdata_q[CONTROL_RELEASE_BANK0],
                    access_wdata_q[CONTROL_FLUSH], access_wdata_q[CONTROL_END_SCAN],
                    access_wdata_q[CONTROL_START]};
    end else begin
      command_q <= command_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drained_q <= 1'b0;
    end else begin
      drained_q <= dispatch_idle && lanes_idle && stitch_idle && hist_idle && final_done && bucket_idle;
    end
  end

  // The end of the flush is a pulse, held here until FLUSHING is left, so
  // that a command carried out in the same cycle cannot take its place.
  always_ff @(posedge clk) begin
    if (rst || (state_q != STATE_FLUSHING)) begin
      flushed_q <= 1'b0;
    end else if (flush_done) begin
      flushed_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q       <= STATE_IDLE;
      start         <= 1'b0;
      end_scan      <= 1'b0;
      flush         <= 1'b0;
      release_bank  <= 2'd0;
      start_refused <= 1'b0;
      flush_refused <= 1'b0;
    end else begin
      start         <= 1'b0;
      end_scan      <= 1'b0;
      flush         <= 1'b0;
      release_bank  <= 2'd0;
      start_refused <= 1'b0;
      flush_refused <= 1'b0;
      if (command_q[0]) begin
        if ((state_q == STATE_IDLE) || (state_q == STATE_DONE)) begin
          state_q <= STATE_SCANNING;
          start   <= 1'b1;
        end else begin
          start_refused <= 1'b1;
        end
      end else if (command_q[1]) begin
        if (state_q == STATE_SCANNING) begin
          state_q  <= STATE_ENDING;
          end_scan <= 1'b1;
        end
      end else if (command_q[2]) begin
        if (state_q == STATE_DONE) begin
          state_q <= STATE_FLUSHING;
          flush   <= 1'b1;
        end else begin
          flush_refused <= 1'b1;
        end
      end else if (command_q[3]) begin
        release_bank[0] <= 1'b1;
      end else if (command_q[4]) begin
        release_bank[1] <= 1'b1;
      end else if ((state_q == STATE_ENDING) && drained_q && !end_scan) begin
        state_q <= STATE_DONE;
      end else if ((state_q == STATE_FLUSHING) && (flush_done || flushed_q)) begin
        state_q <= STATE_IDLE;
      end
    end
  end

  assign scanning = (state_q == STATE_SCANNING);

  // ----------------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------------
  // Configuration clock gate
  logic config_enable;
  logic config_clk;

  assign config_enable = rst || write_exec;

  msd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      seed         <= RESET_SEED;
      nf_threshold <= RESET_NF;
      gap          <= RESET_GAP;
      pad_along    <= RESET_PAD_ALONG;
      pad_cross    <= RESET_PAD_CROSS;
      sev_err1     <= RESET_SEV_ERR[7:0];
      sev_err2     <= RESET_SEV_ERR[15:8];
      sev_err3     <= RESET_SEV_ERR[23:16];
      sev_size1    <= RESET_SEV_SIZE[7:0];
      sev_size2    <= RESET_SEV_SIZE[15:8];
      sev_size3    <= RESET_SEV_SIZE[23:16];
    end else if (write_exec) begin
      case (access_addr_q)
        ADDR_SEED: begin
          seed <= access_wdata_q[14:0];
        end
        ADDR_DETECT: begin
          nf_threshold <= access_wdata_q[6:0];
          gap          <= access_wdata_q[11:8];
        end
        ADDR_PAD_ALONG: begin
          pad_along <= access_wdata_q[25:0];
        end
        ADDR_PAD_CROSS: begin
          pad_cross <= access_wdata_q[25:0];
        end
        ADDR_SEV_ERR: begin
          sev_err1 <= access_wdata_q[7:0];
          sev_err2 <= access_wdata_q[15:8];
          sev_err3 <= access_wdata_q[23:16];
        end
        ADDR_SEV_SIZE: begin
          sev_size1 <= access_wdata_q[7:0];
          sev_size2 <= access_wdata_q[15:8];
          sev_size3 <= access_wdata_q[23:16];
        end
        default: begin
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Event registers
  // ----------------------------------------------------------------------------
  // Every event is registered once, so the counter adders start from flops.
  logic [LANES-1:0] lane_sample_q;
  logic             accepted_valid_q;
  logic [5:0]       accepted_count_q;
  logic             lost_word_q;
  logic [1:0]       discarded_block_q;
  logic [2:0]       dropped_spans_q;
  logic             dropped_region_q;
  logic             truncated_region_q;
  logic             bucket_drop_q;
  logic [4:0][2:0]  class_sum_q;
  logic [STATUS_BITS-1:0] sticky_set_q;
  logic [2:0]       dropped_spans_sum;
  logic [4:0][2:0]  class_sum;

  always_comb begin
    dropped_spans_sum = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      dropped_spans_sum = dropped_spans_sum + 3'(dropped_span[i]);
    end
  end

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      class_sum[c] = 3'd0;
      for (int s = 0; s <= LANES; s++) begin
        class_sum[c] = class_sum[c] + 3'(class_pulse[s][c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_sample_q      <= '0;
      accepted_valid_q   <= 1'b0;
      accepted_count_q   <= 6'd0;
      lost_word_q        <= 1'b0;
      discarded_block_q  <= 2'd0;
      dropped_spans_q    <= 3'd0;
      dropped_region_q   <= 1'b0;
      truncated_region_q <= 1'b0;
      bucket_drop_q      <= 1'b0;
      class_sum_q        <= '0;
      sticky_set_q       <= '0;
    end else begin
      lane_sample_q      <= lane_sample;
      accepted_valid_q   <= accepted_valid;
      accepted_count_q   <= accepted_count;
      lost_word_q        <= lost_word;
      discarded_block_q  <= discarded_block;
      dropped_spans_q    <= dropped_spans_sum;
      dropped_region_q   <= dropped_region;
      truncated_region_q <= truncated_region;
      bucket_drop_q      <= bucket_drop;
      class_sum_q        <= class_sum;
      sticky_set_q[STICKY_STORE_OVERFLOW]    <= lost_word;
      sticky_set_q[STICKY_SPAN_QUEUE_FULL]   <= |dropped_span;
      sticky_set_q[STICKY_BANK_OVERRUN]      <= bank_overrun;
      sticky_set_q[STICKY_REGION_TABLE_FULL] <= dropped_region || truncated_region;
      sticky_set_q[STICKY_BUCKET_FULL]       <= bucket_drop;
      sticky_set_q[STICKY_FLUSH_REFUSED]     <= flush_refused;
      sticky_set_q[STICKY_START_REFUSED]     <= start_refused;
      sticky_set_q[STICKY_WEDGE_SHORT]       <= wedge_short;
      sticky_set_q[STICKY_HIST_SATURATED]    <= hist_saturated;
      sticky_set_q[DISPATCH_QUEUE_FULL]      <= full_discard;
    end
  end

  // ----------------------------------------------------------------------------
  // Sticky bits
  // ----------------------------------------------------------------------------
  // A bit set in the cycle of its write-one-to-clear stays set.
  logic [STATUS_BITS-1:0] sticky_q;
  logic [STATUS_BITS-1:0] sticky_clear;

  assign sticky_clear = (write_exec && (access_addr_q == ADDR_STICKY)) ? access_wdata_q[STATUS_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky_q <= '0;
    end else begin
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_set_q;
    end
  end

  // ----------------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------------
  logic [LANES-1:0][31:0] lane_samples_q;
  logic [31:0]            accepted_samples_q;
  logic [31:0]            lost_words_q;
  logic [31:0]            discarded_blocks_q;
  logic [31:0]            dropped_spans_count_q;
  logic [31:0]            dropped_regions_q;
  logic [31:0]            truncated_regions_q;
  logic [31:0]            bucket_drops_q;
  logic [4:0][31:0]       class_count_q;

  // Rate counters (lane and accepted samples) wrap and only see rst_n.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_samples_q <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        lane_samples_q[i] <= lane_samples_q[i] + 32'(lane_sample_q[i]);
      end
    end
  end

  // Accepted samples clock gate
  logic accepted_enable;
  logic accepted_clk;

  assign accepted_enable = rst || accepted_valid_q;

  msd_clock_gate u_accepted_gate (
    .clk         (clk),
    .enable      (accepted_enable),
    .test_enable (scan_en),
    .gated_clk   (accepted_clk)
  );

  always_ff @(posedge accepted_clk) begin
    if (rst) begin
      accepted_samples_q <= 32'd0;
    end else if (accepted_valid_q) begin
      accepted_samples_q <= accepted_samples_q + 32'(accepted_count_q);
    end
  end

  // Event counter clock gates
  // A scan start clears every event counter, so start is part of each enable.
  logic lost_words_enable;
  logic lost_words_clk;
  logic discarded_blocks_enable;
  logic discarded_blocks_clk;
  logic dropped_spans_enable;
  logic dropped_spans_clk;
  logic dropped_regions_enable;
  logic dropped_regions_clk;
  logic truncated_regions_enable;
  logic truncated_regions_clk;
  logic bucket_drops_enable;
  logic bucket_drops_clk;

  assign lost_words_enable        = rst || start || lost_word_q;
  assign discarded_blocks_enable  = rst || start || (discarded_block_q != 2'd0);
  assign dropped_spans_enable     = rst || start || (dropped_spans_q != 3'd0);
  assign dropped_regions_enable   = rst || start || dropped_region_q;
  assign truncated_regions_enable = rst || start || truncated_region_q;
  assign bucket_drops_enable      = rst || start || bucket_drop_q;

  msd_clock_gate u_lost_words_gate (
    .clk         (clk),
    .enable      (lost_words_enable),
    .test_enable (scan_en),
    .gated_clk   (lost_words_clk)
  );

  msd_clock_gate u_discarded_blocks_gate (
    .clk         (clk),
    .enable      (discarded_blocks_enable),
    .test_enable (scan_en),
    .gated_clk   (discarded_blocks_clk)
  );

  msd_clock_gate u_dropped_spans_gate (
    .clk         (clk),
    .enable      (dropped_spans_enable),
    .test_enable (scan_en),
    .gated_clk   (dropped_spans_clk)
  );

  msd_clock_gate u_dropped_regions_gate (
    .clk         (clk),
    .enable      (dropped_regions_enable),
    .test_enable (scan_en),
    .gated_clk   (dropped_regions_clk)
  );

  msd_clock_gate u_truncated_regions_gate (
    .clk         (clk),
    .enable      (truncated_regions_enable),
    .test_enable (scan_en),
    .gated_clk   (truncated_regions_clk)
  );

  msd_clock_gate u_bucket_drops_gate (
    .clk         (clk),
    .enable      (bucket_drops_enable),
    .test_enable (scan_en),
    .gated_clk   (bucket_drops_clk)
  );

  always_ff @(posedge lost_words_clk) begin
    if (rst || start) begin
      lost_words_q <= 32'd0;
    end else begin
      lost_words_q <= saturating_add(lost_words_q, 4'(lost_word_q));
    end
  end

  always_ff @(posedge discarded_blocks_clk) begin
    if (rst || start) begin
      discarded_blocks_q <= 32'd0;
    end else begin
      discarded_blocks_q <= saturating_add(discarded_blocks_q, 4'(discarded_block_q));
    end
  end

  always_ff @(posedge dropped_spans_clk) begin
    if (rst || start) begin
      dropped_spans_count_q <= 32'd0;
    end else begin
      dropped_spans_count_q <= saturating_add(dropped_spans_count_q, 4'(dropped_spans_q));
    end
  end

  always_ff @(posedge dropped_regions_clk) begin
    if (rst || start) begin
      dropped_regions_q <= 32'd0;
    end else begin
      dropped_regions_q <= saturating_add(dropped_regions_q, 4'(dropped_region_q));
    end
  end

  always_ff @(posedge truncated_regions_clk) begin
    if (rst || start) begin
      truncated_regions_q <= 32'd0;
    end else begin
      truncated_regions_q <= saturating_add(truncated_regions_q, 4'(truncated_region_q));
    end
  end

  always_ff @(posedge bucket_drops_clk) begin
    if (rst || start) begin
      bucket_drops_q <= 32'd0;
    end else begin
      bucket_drops_q <= saturating_add(bucket_drops_q, 4'(bucket_drop_q));
    end
  end

  // Class counter clock gates
  logic [4:0] class_enable;
  logic [4:0] class_clk;

  for (genvar c = 0; c < 5; c++) begin : g_class
    logic [31:0] class_counter;

    assign class_enable[c] = rst || start || (class_sum_q[c] != 3'd0);

    msd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (class_enable[c]),
      .test_enable (scan_en),
      .gated_clk   (class_clk[c])
    );

    always_ff @(posedge class_clk[c]) begin
      if (rst || start) begin
        class_counter <= 32'd0;
      end else begin
        class_counter <= saturating_add(class_counter, 4'(class_sum_q[c]));
      end
    end

    assign class_count_q[c] = class_counter;
  end

  // ----------------------------------------------------------------------------
  // Read multiplexer
  // ----------------------------------------------------------------------------
  always_comb begin
    read_value = 32'd0;
    case (access_addr_q)
      ADDR_CAPABILITY:        read_value = {CAPABILITY_ID, 8'(WORDS), 8'(LANES)};
      ADDR_STATUS:            read_value = {24'd0, bank_active, bank_ready, 1'b0, state_q};
      ADDR_STICKY:            read_value = {22'd0, sticky_q};
      ADDR_SEED:              read_value = {17'd0, seed};
      ADDR_DETECT:            read_value = {20'd0, gap, 1'b0, nf_threshold};
      ADDR_PAD_ALONG:         read_value = {6'd0, pad_along};
      ADDR_PAD_CROSS:         read_value = {6'd0, pad_cross};
      ADDR_SEV_ERR:           read_value = {8'd0, sev_err3, sev_err2, sev_err1};
      ADDR_SEV_SIZE:          read_value = {8'd0, sev_size3, sev_size2, sev_size1};
      ADDR_TRACK:             read_value = {12'd0, track_number};
      ADDR_BANK0_TRACK:       read_value = {12'd0, bank_track[0]};
      ADDR_BANK1_TRACK:       read_value = {12'd0, bank_track[1]};
      ADDR_ACCEPTED_SAMPLES:  read_value = accepted_samples_q;
      ADDR_LOST_WORDS:        read_value = lost_words_q;
      ADDR_DISCARDED_BLOCKS:  read_value = discarded_blocks_q;
      ADDR_DROPPED_SPANS:     read_value = dropped_spans_count_q;
      ADDR_DROPPED_REGIONS:   read_value = dropped_regions_q;
      ADDR_TRUNCATED_REGIONS: read_value = truncated_regions_q;
      ADDR_BUCKET_DROPS:      read_value = bucket_drops_q;
      ADDR_CLASS_1:           read_value = class_count_q[0];
      ADDR_CLASS_2:           read_value = class_count_q[1];
      ADDR_CLASS_3:           read_value = class_count_q[2];
      ADDR_CLASS_4:           read_value = class_count_q[3];
      ADDR_CLASS_8:           read_value = class_count_q[4];
      default: begin
        for (int i = 0; i < LANES; i++) begin
          if (access_addr_q == ADDR_LANE_SAMPLES + 16'(i)) begin
            read_value = lane_samples_q[i];
          end
        end
      end
    endcase
  end

endmodule
