// ============================================================================
// msd_lane.sv    Detector lane: feed, Viterbi detector, event decoder
// ============================================================================

module msd_lane #(
  parameter int LANES         = 4,
  parameter int WORDS         = (128 - 3) / (LANES + 1),
  parameter int OFFSET_WIDTH  = $clog2(32 * WORDS)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    start,

  // Configuration
  input  logic [6:0]              nf_threshold,
  input  logic [3:0]              gap,
  input  logic [25:0]             pad_along,

  // Block descriptor
  input  logic                    blk_valid,
  output logic                    blk_ready,
  input  logic [6:0]              blk_first_slot,
  input  logic                    blk_has_warmup,
  input  logic [5:0]              blk_new_words,
  input  logic [5:0]              blk_last_count,
  input  logic                    blk_has_tail,
  input  logic [5:0]              blk_tail_count,
  input  logic [25:0]             blk_start_pos,
  input  logic                    blk_bank,

  // Sample store read port
  output logic                    rd_req,
  output logic [6:0]              rd_slot,
  input  logic                    rd_grant,
  input  logic                    rd_valid,
  input  logic [255:0]            rd_data,
  output logic                    hold_valid,
  output logic [6:0]              hold_slot,

  // Count records
  output logic                    cnt_valid,
  input  logic                    cnt_ready,
  output logic                    cnt_bank,
  output logic [7:0]              cnt_wedge,
  output logic [10:0]             cnt_bits,
  output logic [10:0]             cnt_events,
  output logic [10:0]             cnt_bursts,
  output logic [10:0]             cnt_nf,

  // Event classes
  output logic [4:0]              class_pulse,

  // Records to the stitch (kind: 0 END, 1 SPAN, 2..7 fragment)
  output logic                    rec_valid,
  output logic [2:0]              rec_kind,
  output logic [OFFSET_WIDTH-1:0] rec_first,
  output logic [OFFSET_WIDTH-1:0] rec_last,
  output logic [7:0]              rec_errors,
  output logic [7:0]              rec_wedge,

  // Status
  output logic                    lane_sample,
  output logic                    lane_idle
);

  localparam int OW = OFFSET_WIDTH;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clk;
  logic clear;
  logic feed_busy;
  logic detector_busy;
  logic decoder_busy;
  logic info_busy;
  logic tag_busy;

  assign clear = rst || start;

  msd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clear || blk_valid || feed_busy || detector_busy || decoder_busy || info_busy || tag_busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign lane_idle = !(feed_busy || detector_busy || decoder_busy || info_busy || tag_busy);

  // ==========================================================================
  // Feed
  // ==========================================================================

  logic          info_push;
  logic          info_pop;
  logic          info_empty;
  logic          info_full;
  logic          info_has_warmup_in;
  logic [OW-1:0] info_new_samples_in;
  logic [OW-1:0] info_decided_in;
  logic          info_bank_in;
  logic          info_has_warmup;
  logic [OW-1:0] info_new_samples;
  logic [OW-1:0] info_decided;
  logic          info_bank;
  logic [2:0]    info_count;

  logic          tag_push;
  logic          tag_pop;
  logic          tag_empty;
  logic          tag_full;
  logic [36:0]   tag_in;
  logic [36:0]   tag_head;
  logic [2:0]    tag_count;

  logic          sample_valid;
  logic          sample_first;
  logic          sample_last;
  logic [5:0]    sample_value;
  logic          end_done;

  msd_lane_feed #(.OFFSET_WIDTH(OW)) u_feed (
    .clk              (gated_clk),
    .clear            (clear),
    .blk_valid        (blk_valid),
    .blk_ready        (blk_ready),
    .blk_first_slot   (blk_first_slot),
    .blk_has_warmup   (blk_has_warmup),
    .blk_new_words    (blk_new_words),
    .blk_last_count   (blk_last_count),
    .blk_has_tail     (blk_has_tail),
    .blk_tail_count   (blk_tail_count),
    .blk_bank         (blk_bank),
    .rd_req           (rd_req),
    .rd_slot          (rd_slot),
    .rd_grant         (rd_grant),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data[228:0]),
    .hold_valid       (hold_valid),
    .hold_slot        (hold_slot),
    .info_push        (info_push),
    .info_has_warmup  (info_has_warmup_in),
    .info_new_samples (info_new_samples_in),
    .info_decided     (info_decided_in),
    .info_bank        (info_bank_in),
    .info_full        (info_full),
    .tag_push         (tag_push),
    .tag_data         (tag_in),
    .tag_full         (tag_full),
    .sample_valid     (sample_valid),
    .sample_first     (sample_first),
    .sample_last      (sample_last),
    .sample_value     (sample_value),
    .end_done         (end_done),
    .busy             (feed_busy)
  );

  assign lane_sample = sample_valid;

  msd_lane_fifo #(.WIDTH(2 * OW + 2), .DEPTH(4)) u_info_fifo (
    .clk       (gated_clk),
    .clear     (clear),
    .push      (info_push),
    .push_data ({info_has_warmup_in, info_new_samples_in, info_decided_in, info_bank_in}),
    .pop       (info_pop),
    .head      ({info_has_warmup, info_new_samples, info_decided, info_bank}),
    .empty     (info_empty),
    .full      (info_full),
    .count     (info_count)
  );

  msd_lane_fifo #(.WIDTH(37), .DEPTH(4)) u_tag_fifo (
    .clk       (gated_clk),
    .clear     (clear),
    .push      (tag_push),
    .push_data (tag_in),
    .pop       (tag_pop),
    .head      (tag_head),
    .empty     (tag_empty),
    .full      (tag_full),
    .count     (tag_count)
  );

  assign info_busy = !info_empty;
  assign tag_busy  = !tag_empty;

  // ==========================================================================
  // Detector
  // ==========================================================================

  logic            metric_valid;
  logic            metric_first;
  logic            metric_last;
  logic [4:0][6:0] branch_metric;

  logic            step_valid;
  logic            step_first;
  logic            step_last;
  logic [7:0]      step_decision;
  logic [7:0][9:0] step_metric;
  logic [7:0][9:0] step_difference;
  logic [7:0]      survivor_column;

  logic            decided_valid;
  logic            decided_first;
  logic            decided_last;
  logic            decided_bit;
  logic            decided_near_fail;

  msd_bmu u_bmu (
    .clk        (gated_clk),
    .clear      (clear),
    .in_valid   (sample_valid),
    .in_first   (sample_first),
    .in_last    (sample_last),
    .in_sample  (sample_value),
    .out_valid  (metric_valid),
    .out_first  (metric_first),
    .out_last   (metric_last),
    .out_metric (branch_metric)
  );

  msd_acs u_acs (
    .clk            (gated_clk),
    .clear          (clear),
    .in_valid       (metric_valid),
    .in_first       (metric_first),
    .in_last        (metric_last),
    .in_metric      (branch_metric),
    .out_valid      (step_valid),
    .out_first      (step_first),
    .out_last       (step_last),
    .out_decision   (step_decision),
    .out_metric     (step_metric),
    .out_difference (step_difference)
  );

  msd_survivor u_survivor (
    .clk         (gated_clk),
    .in_valid    (step_valid),
    .in_first    (step_first),
    .in_decision (step_decision),
    .out_column  (survivor_column)
  );

  msd_best_state u_best_state (
    .clk           (gated_clk),
    .clear         (clear),
    .nf_threshold  (nf_threshold),
    .in_valid      (step_valid),
    .in_first      (step_first),
    .in_last       (step_last),
    .in_metric     (step_metric),
    .in_difference (step_difference),
    .in_column     (survivor_column),
    .out_valid     (decided_valid),
    .out_first     (decided_first),
    .out_last      (decided_last),
    .out_bit       (decided_bit),
    .out_near_fail (decided_near_fail)
  );

  // Detector pipeline occupancy, a fixed 10 stages behind the feed
  logic [9:0] pipe_valid;

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[8:0], sample_valid};
    end
  end

  assign detector_busy = (pipe_valid != '0);

  // ==========================================================================
  // Decoder
  // ==========================================================================

  logic [3:0] gap_used;

  assign gap_used = (gap == 4'd0) ? 4'd1 : gap;

  msd_decoder #(.OFFSET_WIDTH(OW)) u_decoder (
    .clk              (gated_clk),
    .clear            (clear),
    .gap              (gap_used),
    .pad_along        (pad_along),
    .in_valid         (decided_valid),
    .in_first         (decided_first),
    .in_last          (decided_last),
    .in_bit           (decided_bit),
    .in_near_fail     (decided_near_fail),
    .info_empty       (info_empty),
    .info_has_warmup  (info_has_warmup),
    .info_new_samples (info_new_samples),
    .info_decided     (info_decided),
    .info_bank        (info_bank),
    .info_pop         (info_pop),
    .tag_empty        (tag_empty),
    .tag_data         (tag_head),
    .tag_pop          (tag_pop),
    .cnt_valid        (cnt_valid),
    .cnt_ready        (cnt_ready),
    .cnt_bank         (cnt_bank),
    .cnt_wedge        (cnt_wedge),
    .cnt_bits         (cnt_bits),
    .cnt_events       (cnt_events),
    .cnt_bursts       (cnt_bursts),
    .cnt_nf           (cnt_nf),
    .class_pulse      (class_pulse),
    .rec_valid        (rec_valid),
    .rec_kind         (rec_kind),
    .rec_first        (rec_first),
    .rec_last         (rec_last),
    .rec_errors       (rec_errors),
    .rec_wedge        (rec_wedge),
    .end_done         (end_done),
    .busy             (decoder_busy)
  );

endmodule
