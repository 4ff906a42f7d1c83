// ==============================================================================
// msd.sv    Media surface defect scanner, top level
// ==============================================================================

module msd
  import msd_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               rst_n,

  // Sample bus
  input  logic               smp_valid,
  input  logic [6*LANES-1:0] smp_data,
  input  logic [7:0]         smp_wedge,
  input  logic               smp_sync,

  // Defect list
  output logic               dl_valid,
  output logic [63:0]        dl_data,
  input  logic               dl_ready,

  // Pass-through
  input  logic [135:0]       pt_in,
  output logic [135:0]       pt_out,

  // Register port
  input  logic               rp_clk,
  input  logic               rp_rst_n,
  input  logic               rp_req,
  input  logic               rp_we,
  input  logic [15:0]        rp_addr,
  input  logic [31:0]        rp_wdata,
  output logic [31:0]        rp_rdata,
  output logic               rp_ack,

  // Test
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [15:0]        scan_in,
  output logic [15:0]        scan_out
);

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------
  logic rst;
  logic rp_rst;

  msd_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  msd_reset_sync u_rst_port (
    .clk       (rp_clk),
    .rst_n     (rp_rst_n),
    .test_mode (test_mode),
    .rst       (rp_rst)
  );

  // Chains are stitched by the flow.
  assign scan_out = 16'd0;

  // ----------------------------------------------------------------------------
  // Pass-through
  // ----------------------------------------------------------------------------
  msd_passthru u_passthru (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // ----------------------------------------------------------------------------
  // Control and configuration
  // ----------------------------------------------------------------------------
  logic        start;
  logic        scanning;
  logic        end_scan;
  logic        flush;
  logic [1:0]  release_bank;
  logic [14:0] seed;
  logic [6:0]  nf_threshold;
  logic [3:0]  gap;
  logic [25:0] pad_along;
  logic [25:0] pad_cross;
  logic [7:0]  sev_err1;
  logic [7:0]  sev_err2;
  logic [7:0]  sev_err3;
  logic [7:0]  sev_size1;
  logic [7:0]  sev_size2;
  logic [7:0]  sev_size3;

  // ----------------------------------------------------------------------------
  // Sample input and store
  // ----------------------------------------------------------------------------
  logic         ev_word;
  logic [255:0] ev_data;
  logic         ev_end;
  logic         ev_final;
  logic         wedge_short;
  logic [19:0]  track_number;

  msd_sample_in #(
    .LANES (LANES)
  ) u_sample_in (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_wedge    (smp_wedge),
    .smp_sync     (smp_sync),
    .start        (start),
    .scanning     (scanning),
    .end_scan     (end_scan),
    .seed         (seed),
    .ev_word      (ev_word),
    .ev_data      (ev_data),
    .ev_end       (ev_end),
    .ev_final     (ev_final),
    .wedge_short  (wedge_short),
    .track_number (track_number)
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

  msd_sample_store #(
    .LANES (LANES)
  ) u_sample_store (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .ev_word             (ev_word),
    .ev_data             (ev_data),
    .ev_end              (ev_end),
    .ev_final            (ev_final),
    .st_valid            (st_valid),
    .st_word             (st_word),
    .st_lost             (st_lost),
    .st_slot             (st_slot),
    .st_count            (st_count),
    .st_end              (st_end),
    .st_final            (st_final),
    .rd_req              (rd_req),
    .rd_slot             (rd_slot),
    .rd_grant            (rd_grant),
    .rd_valid            (rd_valid),
    .rd_data             (rd_data),
    .hold_valid          (hold_valid),
    .hold_slot           (hold_slot),
    .dispatch_hold_valid (dispatch_hold_valid),
    .dispatch_hold_slot  (dispatch_hold_slot),
    .lost_word           (lost_word),
    .accepted_valid      (accepted_valid),
    .accepted_count      (accepted_count)
  );

  // ----------------------------------------------------------------------------
  // Dispatcher
  // ----------------------------------------------------------------------------
  logic [LANES-1:0] blk_valid;
  logic [LANES-1:0] blk_ready;
  logic [LANES-1:0] lane_room;
  logic [LANES-1:0] lane_sample;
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
  logic [1:0]       bank_active;
  logic [1:0]       bank_ready;
  logic [1:0][19:0] bank_track;
  logic [1:0]       discarded_block;
  logic             full_discard;
  logic             dispatch_idle;

  msd_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .start            (start),
    .st_valid         (st_valid),
    .st_word          (st_word),
    .st_lost          (st_lost),
    .st_slot          (st_slot),
    .st_count         (st_count),
    .st_end           (st_end),
    .st_final         (st_final),
    .blk_valid        (blk_valid),
    .blk_ready        (blk_ready),
    .lane_room        (lane_room),
    .lane_sample      (lane_sample),
    .blk_first_slot   (blk_first_slot),
    .blk_has_warmup   (blk_has_warmup),
    .blk_new_words    (blk_new_words),
    .blk_last_count   (blk_last_count),
    .blk_has_tail     (blk_has_tail),
    .blk_tail_count   (blk_tail_count),
    .blk_start_pos    (blk_start_pos),
    .blk_bank         (blk_bank),
    .ord_valid        (ord_valid),
    .ord_ready        (ord_ready),
    .ord_type         (ord_type),
    .ord_lane         (ord_lane),
    .ord_track        (ord_track),
    .ord_bank         (ord_bank),
    .bank_take        (bank_take),
    .take_bank        (take_bank),
    .take_track       (take_track),
    .block_dispatched (block_dispatched),
    .dispatched_bank  (dispatched_bank),
    .track_ended      (track_ended),
    .ended_bank       (ended_bank),
    .bank_active      (bank_active),
    .hold_valid       (dispatch_hold_valid),
    .hold_slot        (dispatch_hold_slot),
    .discarded_block  (discarded_block),
    .full_discard     (full_discard),
    .dispatch_idle    (dispatch_idle)
  );

  // ----------------------------------------------------------------------------
  // Detector lanes
  // ----------------------------------------------------------------------------
  localparam int WORDS        = block_words(LANES);
  localparam int OFFSET_WIDTH = $clog2(32 * WORDS);

  logic [LANES:0]                   cnt_valid;
  logic [LANES:0]                   cnt_ready;
  logic [LANES:0]                   cnt_bank;
  logic [LANES:0][7:0]              cnt_wedge;
  logic [LANES:0][10:0]             cnt_bits;
  logic [LANES:0][10:0]             cnt_events;
  logic [LANES:0][10:0]             cnt_bursts;
  logic [LANES:0][10:0]             cnt_nf;
  logic [LANES:0][4:0]              class_pulse;
  logic [LANES-1:0]                 rec_valid;
  logic [LANES-1:0][2:0]            rec_kind;
  logic [LANES-1:0][OFFSET_WIDTH-1:0] rec_first;
  logic [LANES-1:0][OFFSET_WIDTH-1:0] rec_last;
  logic [LANES-1:0][7:0]            rec_errors;
  logic [LANES-1:0][7:0]            rec_wedge;
  logic [LANES-1:0]                 lane_idle;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    msd_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .start          (start),
      .nf_threshold   (nf_threshold),
      .gap            (gap),
      .pad_along      (pad_along),
      .blk_valid      (blk_valid[i]),
      .blk_ready      (blk_ready[i]),
      .blk_first_slot (blk_first_slot),
      .blk_has_warmup (blk_has_warmup),
      .blk_new_words  (blk_new_words),
      .blk_last_count (blk_last_count),
      .blk_has_tail   (blk_has_tail),
      .blk_tail_count (blk_tail_count),
      .blk_start_pos  (blk_start_pos),
      .blk_bank       (blk_bank),
      .rd_req         (rd_req[i]),
      .rd_slot        (rd_slot[i]),
      .rd_grant       (rd_grant[i]),
      .rd_valid       (rd_valid[i]),
      .rd_data        (rd_data),
      .hold_valid     (hold_valid[i]),
      .hold_slot      (hold_slot[i]),
      .cnt_valid      (cnt_valid[i]),
      .cnt_ready      (cnt_ready[i]),
      .cnt_bank       (cnt_bank[i]),
      .cnt_wedge      (cnt_wedge[i]),
      .cnt_bits       (cnt_bits[i]),
      .cnt_events     (cnt_events[i]),
      .cnt_bursts     (cnt_bursts[i]),
      .cnt_nf         (cnt_nf[i]),
      .class_pulse    (class_pulse[i]),
      .rec_valid      (rec_valid[i]),
      .rec_kind       (rec_kind[i]),
      .rec_first      (rec_first[i]),
      .rec_last       (rec_last[i]),
      .rec_errors     (rec_errors[i]),
      .rec_wedge      (rec_wedge[i]),
      .lane_sample    (lane_sample[i]),
      .lane_idle      (lane_idle[i])
    );
  end

  // ----------------------------------------------------------------------------
  // Block stitch
  // ----------------------------------------------------------------------------
  logic        sp_valid;
  logic        sp_ready;
  logic [1:0]  sp_type;
  logic [25:0] sp_first;
  logic [25:0] sp_last;
  logic [7:0]  sp_errors;
  logic [19:0] sp_track;
  logic        block_retired;
  logic        retired_bank;
  logic [LANES-1:0] dropped_span;
  logic        stitch_idle;

  msd_stitch #(
    .LANES (LANES)
  ) u_stitch (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (start),
    .gap           (gap),
    .pad_along     (pad_along),
    .rec_valid     (rec_valid),
    .rec_kind      (rec_kind),
    .rec_first     (rec_first),
    .rec_last      (rec_last),
    .rec_errors    (rec_errors),
    .rec_wedge     (rec_wedge),
    .lane_taken    (blk_valid & blk_ready),
    .lane_room     (lane_room),
    .ord_valid     (ord_valid),
    .ord_ready     (ord_ready),
    .ord_type      (ord_type),
    .ord_lane      (ord_lane),
    .ord_track     (ord_track),
    .ord_bank      (ord_bank),
    .cnt_valid     (cnt_valid[LANES]),
    .cnt_ready     (cnt_ready[LANES]),
    .cnt_bank      (cnt_bank[LANES]),
    .cnt_wedge     (cnt_wedge[LANES]),
    .cnt_bits      (cnt_bits[LANES]),
    .cnt_events    (cnt_events[LANES]),
    .cnt_bursts    (cnt_bursts[LANES]),
    .cnt_nf        (cnt_nf[LANES]),
    .class_pulse   (class_pulse[LANES]),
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

  // ----------------------------------------------------------------------------
  // Histogram merge
  // ----------------------------------------------------------------------------
  logic        hrd_valid;
  logic        hrd_ready;
  logic        hrd_bank;
  logic [7:0]  hrd_wedge;
  logic        hrd_rvalid;
  logic [63:0] hrd_data;
  logic        hist_idle;
  logic        hist_saturated;
  logic        bank_overrun;

  msd_hist #(
    .LANES (LANES)
  ) u_hist (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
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

  // ----------------------------------------------------------------------------
  // Region builder and bucket sort
  // ----------------------------------------------------------------------------
  logic        reg_valid;
  logic        reg_ready;
  logic [63:0] reg_record;
  logic        final_done;
  logic        dropped_region;
  logic        truncated_region;
  logic        flush_done;
  logic        bucket_idle;
  logic        bucket_drop;

  msd_region u_region (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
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

  msd_bucket u_bucket (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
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

  // ----------------------------------------------------------------------------
  // Register file
  // ----------------------------------------------------------------------------
  logic        port_req;
  logic        port_we;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  msd_regs_port u_regs_port (
    .rp_clk     (rp_clk),
    .rp_rst     (rp_rst),
    .rp_req     (rp_req),
    .rp_we      (rp_we),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .rp_rdata   (rp_rdata),
    .rp_ack     (rp_ack),
    .port_req   (port_req),
    .port_we    (port_we),
    .port_addr  (port_addr),
    .port_wdata (port_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  msd_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .port_req         (port_req),
    .port_we          (port_we),
    .port_addr        (port_addr),
    .port_wdata       (port_wdata),
    .core_ack         (core_ack),
    .core_rdata       (core_rdata),
    .start            (start),
    .scanning         (scanning),
    .end_scan         (end_scan),
    .flush            (flush),
    .release_bank     (release_bank),
    .seed             (seed),
    .nf_threshold     (nf_threshold),
    .gap              (gap),
    .pad_along        (pad_along),
    .pad_cross        (pad_cross),
    .sev_err1         (sev_err1),
    .sev_err2         (sev_err2),
    .sev_err3         (sev_err3),
    .sev_size1        (sev_size1),
    .sev_size2        (sev_size2),
    .sev_size3        (sev_size3),
    .dispatch_idle    (dispatch_idle),
    .lanes_idle       (&lane_idle),
    .stitch_idle      (stitch_idle),
    .hist_idle        (hist_idle),
    .final_done       (final_done),
    .bucket_idle      (bucket_idle),
    .flush_done       (flush_done),
    .track_number     (track_number),
    .bank_ready       (bank_ready),
    .bank_active      (bank_active),
    .bank_track       (bank_track),
    .lane_sample      (lane_sample),
    .accepted_valid   (accepted_valid),
    .accepted_count   (accepted_count),
    .lost_word        (lost_word),
    .discarded_block  (discarded_block),
    .full_discard     (full_discard),
    .dropped_span     (dropped_span),
    .dropped_region   (dropped_region),
    .truncated_region (truncated_region),
    .bucket_drop      (bucket_drop),
    .class_pulse      (class_pulse),
    .wedge_short      (wedge_short),
    .hist_saturated   (hist_saturated),
    .bank_overrun     (bank_overrun),
    .hrd_valid        (hrd_valid),
    .hrd_ready        (hrd_ready),
    .hrd_bank         (hrd_bank),
    .hrd_wedge        (hrd_wedge),
    .hrd_rvalid       (hrd_rvalid),
    .hrd_data         (hrd_data)
  );

endmodule
