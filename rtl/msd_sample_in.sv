// ==============================================================================
// msd_sample_in.sv    Sample bus input, pattern generator and word packer
// ==============================================================================

module msd_sample_in
  import msd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Sample bus
  input  logic               smp_valid,
  input  logic [6*LANES-1:0] smp_data,
  input  logic [7:0]         smp_wedge,
  input  logic               smp_sync,

  // Control
  input  logic               start,
  input  logic               scanning,
  input  logic               end_scan,
  input  logic [14:0]        seed,

  // Word events to the store
  output logic               ev_word,
  output logic [255:0]       ev_data,
  output logic               ev_end,
  output logic               ev_final,

  // Status
  output logic               wedge_short,
  output logic [19:0]        track_number
);

  // ----------------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------------
  logic               beat_valid_q;
  logic [6*LANES-1:0] beat_data_q;
  logic [7:0]         beat_wedge_q;
  logic               beat_sync_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data_q  <= smp_data;
    beat_wedge_q <= smp_wedge;
    beat_sync_q  <= smp_sync;
  end

  // ----------------------------------------------------------------------------
  // Track state
  // ----------------------------------------------------------------------------
  logic        in_track_q;
  logic [19:0] track_q;
  logic [14:0] prbs_q;
  logic [7:0]  last_wedge_q;
  logic        seen_change_q;
  logic [6:0]  change_distance_q;
  logic [4:0]  fill_q;

  // Current word
  logic [31:0][5:0] word_samples_q;
  logic [14:0]      tag_prbs_q;
  logic [7:0]       tag_wedge_q;
  logic             tag_wchg_q;
  logic [4:0]       tag_woff_q;
  logic [7:0]       tag_wnew_q;
  logic [20:0]      tag_index_q;

  logic beat;
  logic new_track;
  logic same_track_beat;
  logic close_track;

  assign beat            = beat_valid_q && scanning && !start && !end_scan;
  assign new_track       = beat && beat_sync_q;
  assign same_track_beat = beat && !beat_sync_q && in_track_q;
  assign close_track     = in_track_q && (new_track || end_scan);

  // ----------------------------------------------------------------------------
  // Pattern generator
  // ----------------------------------------------------------------------------
  logic [14:0] seed_state;
  logic [14:0] beat_state;
  logic [LANES:0][14:0] prbs_step;

  assign seed_state = (seed == 15'd0) ? 15'h7FFF : seed;
  assign beat_state = new_track ? seed_state : prbs_q;

  assign prbs_step[0] = beat_state;

  for (genvar k = 1; k <= LANES; k++) begin : g_prbs
    assign prbs_step[k] = {prbs_step[k-1][13:0], prbs_step[k-1][14] ^ prbs_step[k-1][13]};
  end

  // ----------------------------------------------------------------------------
  // Sample placement
  // ----------------------------------------------------------------------------
  logic [4:0]       beat_fill;
  logic [5:0]       fill_sum;
  logic             word_complete;
  logic [31:0][5:0] merged_samples;
  logic [31:0][5:0] carry_samples;
  logic [14:0]      next_word_prbs;

  assign beat_fill     = new_track ? 5'd0 : fill_q;
  assign fill_sum      = {1'b0, beat_fill} + 6'(LANES);
  assign word_complete = (new_track || same_track_beat) && (fill_sum >= 6'd32);

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      merged_samples[j] = new_track ? 6'd0 : word_samples_q[j];
      carry_samples[j]  = 6'd0;
      for (int k = 0; k < LANES; k++) begin
        if (32'(beat_fill) + 32'(k) == 32'(j)) begin
          merged_samples[j] = beat_data_q[6*k +: 6];
        end
        if (32'(beat_fill) + 32'(k) == 32'(j) + 32) begin
          carry_samples[j] = beat_data_q[6*k +: 6];
        end
      end
    end
  end

  // Pattern state at the first sample of the following word
  always_comb begin
    next_word_prbs = prbs_step[LANES];
    for (int k = 1; k <= LANES; k++) begin
      if (6'd32 - {1'b0, beat_fill} == 6'(k)) begin
        next_word_prbs = prbs_step[k];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Wedge changes
  // ----------------------------------------------------------------------------
  logic wedge_change;
  logic record_change;

  assign wedge_change  = same_track_beat && (beat_wedge_q != last_wedge_q);
  assign record_change = wedge_change && (fill_q != 5'd0) && !tag_wchg_q;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      seen_change_q     <= 1'b0;
      change_distance_q <= 7'd0;
      wedge_short       <= 1'b0;
    end else begin
      wedge_short <= wedge_change && seen_change_q && (change_distance_q < 7'd64);
      if (new_track) begin
        seen_change_q     <= 1'b0;
        change_distance_q <= 7'(LANES);
      end else if (wedge_change) begin
        seen_change_q     <= 1'b1;
        change_distance_q <= 7'(LANES);
      end else if (same_track_beat && (change_distance_q < 7'd64)) begin
        change_distance_q <= change_distance_q + 7'(LANES);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Track and word registers
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || start) begin
      in_track_q <= 1'b0;
    end else if (new_track) begin
      in_track_q <= 1'b1;
    end else if (end_scan) begin
      in_track_q <= 1'b0;
    end
  end

  // Track number clock gate
  logic track_enable;
  logic track_clk;

  assign track_enable = rst || start || (new_track && in_track_q);

  msd_clock_gate u_track_gate (
    .clk         (clk),
    .enable      (track_enable),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (rst || start) begin
      track_q <= 20'd0;
    end else if (new_track && in_track_q) begin
      track_q <= track_q + 20'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fill_q <= 5'd0;
    end else if (new_track || same_track_beat) begin
      fill_q <= fill_sum[4:0];
    end else if (end_scan) begin
      fill_q <= 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (new_track || same_track_beat) begin
      prbs_q       <= prbs_step[LANES];
      last_wedge_q <= beat_wedge_q;
      if (word_complete) begin
        word_samples_q <= carry_samples;
      end else begin
        word_samples_q <= merged_samples;
      end
    end
  end

  // Tag clock gate
  logic tag_enable;
  logic tag_clk;

  // A beat in mid-word without a recorded wedge change assigns no tag
  // register, so it is left out of the enable.
  assign tag_enable = new_track || (same_track_beat && (word_complete || (fill_q == 5'd0))) || record_change;

  msd_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  // Tag of the word being filled
  always_ff @(posedge tag_clk) begin
    if (new_track) begin
      tag_prbs_q  <= seed_state;
      tag_wedge_q <= beat_wedge_q;
      tag_wchg_q  <= 1'b0;
      tag_index_q <= 21'd0;
    end else if (same_track_beat) begin
      if (word_complete) begin
        tag_prbs_q  <= next_word_prbs;
        tag_wedge_q <= beat_wedge_q;
        tag_wchg_q  <= 1'b0;
        tag_index_q <= tag_index_q + 21'd1;
      end else if (fill_q == 5'd0) begin
        tag_wedge_q <= beat_wedge_q;
      end else if (record_change) begin
        tag_wchg_q <= 1'b1;
        tag_woff_q <= fill_q;
        tag_wnew_q <= beat_wedge_q;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Word events
  // ----------------------------------------------------------------------------
  logic        out_wchg;
  logic [4:0]  out_woff;
  logic [7:0]  out_wnew;
  logic [5:0]  out_count;
  logic        final_pending_q;

  assign out_wchg  = word_complete ? (tag_wchg_q || record_change) : tag_wchg_q;
  // Offset and new wedge read zero in a word without a change
  always_comb begin
    out_woff = 5'd0;
    out_wnew = 8'd0;
    if (word_complete && record_change) begin
      out_woff = fill_q;
      out_wnew = beat_wedge_q;
    end else if (tag_wchg_q) begin
      out_woff = tag_woff_q;
      out_wnew = tag_wnew_q;
    end
  end
  assign out_count = word_complete ? 6'd32 : {1'b0, fill_q};

  always_ff @(posedge clk) begin
    if (rst || start) begin
      ev_word         <= 1'b0;
      ev_end          <= 1'b0;
      ev_final        <= 1'b0;
      final_pending_q <= 1'b0;
    end else begin
      ev_word         <= word_complete || (close_track && (fill_q != 5'd0));
      ev_end          <= close_track;
      ev_final        <= final_pending_q;
      final_pending_q <= end_scan;
    end
  end

  // Event data clock gate
  logic event_data_enable;
  logic event_data_clk;

  assign event_data_enable = word_complete || close_track;

  msd_clock_gate u_event_data_gate (
    .clk         (clk),
    .enable      (event_data_enable),
    .test_enable (scan_en),
    .gated_clk   (event_data_clk)
  );

  always_ff @(posedge event_data_clk) begin
    ev_data[WORD_SAMPLES_HI:WORD_SAMPLES_LO] <= word_complete ? merged_samples : word_samples_q;
    ev_data[WORD_PRBS_HI:WORD_PRBS_LO]       <= tag_prbs_q;
    ev_data[WORD_WEDGE_HI:WORD_WEDGE_LO]     <= tag_wedge_q;
    ev_data[WORD_WCHG]                       <= out_wchg;
    ev_data[WORD_WOFF_HI:WORD_WOFF_LO]       <= out_woff;
    ev_data[WORD_WNEW_HI:WORD_WNEW_LO]       <= out_wnew;
    ev_data[WORD_COUNT_HI:WORD_COUNT_LO]     <= out_count;
    ev_data[WORD_INDEX_HI:WORD_INDEX_LO]     <= tag_index_q;
  end

  assign track_number = track_q;

endmodule
