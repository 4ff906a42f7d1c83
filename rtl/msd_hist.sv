// ==============================================================================
// msd_hist.sv    Histogram merge and bank states
// ==============================================================================

module msd_hist #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  start,

  // Count records, source LANES is the stitch
  input  logic [LANES:0]        cnt_valid,
  output logic [LANES:0]        cnt_ready,
  input  logic [LANES:0]        cnt_bank,
  input  logic [LANES:0][7:0]   cnt_wedge,
  input  logic [LANES:0][10:0]  cnt_bits,
  input  logic [LANES:0][10:0]  cnt_events,
  input  logic [LANES:0][10:0]  cnt_bursts,
  input  logic [LANES:0][10:0]  cnt_nf,

  // Block bookkeeping
  input  logic                  bank_take,
  input  logic                  take_bank,
  input  logic [19:0]           take_track,
  input  logic                  block_dispatched,
  input  logic                  dispatched_bank,
  input  logic                  track_ended,
  input  logic                  ended_bank,
  input  logic                  block_retired,
  input  logic                  retired_bank,
  input  logic [1:0]            release_bank,

  // Bank states
  output logic [1:0]            bank_active,
  output logic [1:0]            bank_ready,
  output logic [1:0][19:0]      bank_track,

  // Histogram readout
  input  logic                  hrd_valid,
  output logic                  hrd_ready,
  input  logic                  hrd_bank,
  input  logic [7:0]            hrd_wedge,
  output logic                  hrd_rvalid,
  output logic [63:0]           hrd_data,

  // Status
  output logic                  hist_idle,
  output logic                  hist_saturated,
  output logic                  bank_overrun
);

  localparam int SOURCES = LANES + 1;

  localparam logic [1:0] BANK_FREE   = 2'd0;
  localparam logic [1:0] BANK_ACTIVE = 2'd1;
  localparam logic [1:0] BANK_READY  = 2'd2;

  // ============================================================================
  // Clock gate
  // ============================================================================
  logic gated_clk;
  logic gate_enable;
  logic pipe_busy;
  logic readout_busy;

  assign gate_enable = rst | start | bank_take | (|cnt_valid) | pipe_busy | hrd_valid | readout_busy;

  msd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ============================================================================
  // Round-robin intake
  // ============================================================================
  logic [LANES:0] grant;
  logic [LANES:0] last_grant;
  logic           any_grant;
  logic [43:0]    grant_counts;
  logic           grant_bank;
  logic [7:0]     grant_wedge;

  // Grant the first requester after the last granted source
  always_comb begin
    grant = '0;
    for (int distance = 1; distance <= SOURCES; distance++) begin
      for (int source = 0; source < SOURCES; source++) begin
        if (last_grant[(source + SOURCES - distance) % SOURCES] && cnt_valid[source] && grant == '0) begin
          grant[source] = 1'b1;
        end
      end
    end
  end

  assign any_grant = |grant;
  assign cnt_ready = grant;

  always_comb begin
    grant_counts = '0;
    grant_bank   = 1'b0;
    grant_wedge  = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant[source]) begin
        grant_counts = grant_counts | {cnt_nf[source], cnt_bursts[source], cnt_events[source], cnt_bits[source]};
        grant_bank   = grant_bank | cnt_bank[source];
        grant_wedge  = grant_wedge | cnt_wedge[source];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      last_grant <= {{LANES{1'b0}}, 1'b1};
    end else if (any_grant) begin
      last_grant <= grant;
    end
  end

  // ============================================================================
  // Merge pipeline
  // ============================================================================
  // Stage 0 holds the granted record and addresses the macro. The macro reads
  // at the end of stage 1, the sum is formed in stage 2 and written at the end
  // of stage 3. Stage 4 keeps the sum one more cycle, because a record two
  // behind reads the macro on the same edge as the write.
  logic        stage0_valid;
  logic        stage0_bank;
  logic [7:0]  stage0_wedge;
  logic [43:0] stage0_counts;

  logic        stage1_valid;
  logic        stage1_bank;
  logic [7:0]  stage1_wedge;
  logic [43:0] stage1_counts;

  logic        stage2_valid;
  logic        stage2_bank;
  logic [7:0]  stage2_wedge;
  logic [43:0] stage2_counts;
  logic [3:0]  stage2_select_macro;
  logic        stage2_forward_near;
  logic        stage2_forward_far;

  logic        stage3_valid;
  logic        stage3_bank;
  logic [7:0]  stage3_wedge;
  logic [63:0] stage3_sum;
  logic        stage3_overflow;
  logic [3:0]  stage3_write;

  logic [63:0] stage4_sum;

  logic [1:0][255:0] entry_valid;
  logic              stage1_entry_valid;
  logic              stage1_forward_near;
  logic              stage1_forward_far;

  // Stage 0
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= any_grant;
    end
    stage0_bank   <= grant_bank;
    stage0_wedge  <= grant_wedge;
    stage0_counts <= grant_counts;
  end

  // Stage 1: valid bit and forwarding compares, one cycle ahead of the data
  assign stage1_entry_valid  = entry_valid[stage1_bank][stage1_wedge];
  assign stage1_forward_near = stage2_valid && stage2_bank == stage1_bank && stage2_wedge == stage1_wedge;
  assign stage1_forward_far  = stage3_valid && stage3_bank == stage1_bank && stage3_wedge == stage1_wedge;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
    end
    stage1_bank         <= stage0_bank;
    stage1_wedge        <= stage0_wedge;
    stage1_counts       <= stage0_counts;
    stage2_bank         <= stage1_bank;
    stage2_wedge        <= stage1_wedge;
    stage2_counts       <= stage1_counts;
    stage2_forward_near <= stage1_forward_near;
    stage2_forward_far  <= stage1_forward_far & ~stage1_forward_near;
    for (int macro = 0; macro < 4; macro++) begin
      stage2_select_macro[macro] <= stage1_valid && {stage1_bank, stage1_wedge[0]} == 2'(macro) && stage1_entry_valid && !stage1_forward_near && !stage1_forward_far;
    end
  end

  // Stage 2: histogram loop
  // The loop runs from the macro read data through the one-hot base select
  // and the 16-bit saturating adders into stage3_sum. Its selects are all
  // registered, so the path holds just the SRAM clock-to-output, an AND-OR
  // select and the adder.
  logic [3:0][63:0] macro_rdata;
  logic [63:0]      stage2_base;
  logic [63:0]      stage2_sum;
  logic [3:0]       stage2_carry;

  always_comb begin
    stage2_base = ({64{stage2_forward_near}} & stage3_sum) | ({64{stage2_forward_far}} & stage4_sum);
    for (int macro = 0; macro < 4; macro++) begin
      stage2_base = stage2_base | ({64{stage2_select_macro[macro]}} & macro_rdata[macro]);
    end
  end

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      logic [16:0] total;
      total = {1'b0, stage2_base[16*field +: 16]} + {6'b0, stage2_counts[11*field +: 11]};
      stage2_carry[field] = total[16];
      stage2_sum[16*field +: 16] = total[16] ? 16'hFFFF : total[15:0];
    end
  end

  // Stage 3 and 4, sums kept for forwarding
  // Stage 3 also drives the macro write ports, which ends the loop at
  // stage3_sum instead of at a write register beside each macro.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
    stage3_bank     <= stage2_bank;
    stage3_wedge    <= stage2_wedge;
    stage3_sum      <= stage2_sum;
    stage3_overflow <= |stage2_carry;
    for (int macro = 0; macro < 4; macro++) begin
      stage3_write[macro] <= stage2_valid && {stage2_bank, stage2_wedge[0]} == 2'(macro);
    end
    stage4_sum      <= stage3_sum;
  end

  assign pipe_busy = stage0_valid | stage1_valid | stage2_valid | stage3_valid;

  // ============================================================================
  // Valid bits
  // ============================================================================
  // A bit is set at the end of stage 3, on the same edge as the macro write,
  // so a readout never pairs a set bit with data from an earlier track.
  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      entry_valid <= '0;
    end else begin
      if (stage3_valid) begin
        entry_valid[stage3_bank][stage3_wedge] <= 1'b1;
      end
      if (bank_take) begin
        entry_valid[take_bank] <= '0;
      end
    end
  end

  // ============================================================================
  // Readout
  // ============================================================================
  logic       readout_stage1_valid;
  logic       readout_stage1_bank;
  logic [7:0] readout_stage1_wedge;
  logic       readout_stage2_valid;
  logic [3:0] readout_stage2_select;

  // Wait while the merge addresses the same macro
  assign hrd_ready = hrd_valid && !(stage0_valid && stage0_bank == hrd_bank && stage0_wedge[0] == hrd_wedge[0]);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      readout_stage1_valid <= 1'b0;
      readout_stage2_valid <= 1'b0;
    end else begin
      readout_stage1_valid <= hrd_ready;
      readout_stage2_valid <= readout_stage1_valid;
    end
    if (hrd_ready) begin
      readout_stage1_bank  <= hrd_bank;
      readout_stage1_wedge <= hrd_wedge;
    end
    for (int macro = 0; macro < 4; macro++) begin
      readout_stage2_select[macro] <= {readout_stage1_bank, readout_stage1_wedge[0]} == 2'(macro) && entry_valid[readout_stage1_bank][readout_stage1_wedge];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (readout_stage2_valid) begin
      hrd_data <= ({64{readout_stage2_select[0]}} & macro_rdata[0]) | ({64{readout_stage2_select[1]}} & macro_rdata[1]) | ({64{readout_stage2_select[2]}} & macro_rdata[2]) | ({64{readout_stage2_select[3]}} & macro_rdata[3]);
    end
  end

  assign readout_busy = readout_stage1_valid | readout_stage2_valid | hrd_rvalid;

  // ============================================================================
  // Histogram macros
  // ============================================================================
  // Macro index is {bank, wedge[0]}; the entry address is wedge[7:1].
  logic [3:0]       macro_read;
  logic [3:0][6:0]  macro_read_address;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      logic merge_hit;
      logic readout_hit;
      merge_hit   = stage0_valid && {stage0_bank, stage0_wedge[0]} == 2'(macro);
      readout_hit = hrd_ready && {hrd_bank, hrd_wedge[0]} == 2'(macro);
      macro_read[macro]         = merge_hit | readout_hit;
      macro_read_address[macro] = merge_hit ? stage0_wedge[7:1] : hrd_wedge[7:1];
    end
  end

  msd_sram_128x64_2p u_hist_ram0a (
    .clk       (gated_clk),
    .rd_en     (macro_read[0]),
    .rd_addr   (macro_read_address[0]),
    .rd_data   (macro_rdata[0]),
    .wr_en_q   (stage3_write[0]),
    .wr_addr_q (stage3_wedge[7:1]),
    .wr_data_q (stage3_sum)
  );

  msd_sram_128x64_2p u_hist_ram0b (
    .clk       (gated_clk),
    .rd_en     (macro_read[1]),
    .rd_addr   (macro_read_address[1]),
    .rd_data   (macro_rdata[1]),
    .wr_en_q   (stage3_write[1]),
    .wr_addr_q (stage3_wedge[7:1]),
    .wr_data_q (stage3_sum)
  );

  msd_sram_128x64_2p u_hist_ram1a (
    .clk       (gated_clk),
    .rd_en     (macro_read[2]),
    .rd_addr   (macro_read_address[2]),
    .rd_data   (macro_rdata[2]),
    .wr_en_q   (stage3_write[2]),
    .wr_addr_q (stage3_wedge[7:1]),
    .wr_data_q (stage3_sum)
  );

  msd_sram_128x64_2p u_hist_ram1b (
    .clk       (gated_clk),
    .rd_en     (macro_read[3]),
    .rd_addr   (macro_read_address[3]),
    .rd_data   (macro_rdata[3]),
    .wr_en_q   (stage3_write[3]),
    .wr_addr_q (stage3_wedge[7:1]),
    .wr_data_q (stage3_sum)
  );

  // ============================================================================
  // Bank states
  // ============================================================================
  logic [1:0][1:0] bank_state;
  logic [1:0][7:0] outstanding;
  logic [1:0]      track_done;
  logic [1:0]      bank_busy;

  // A record of the bank is still waiting at a source or in the pipeline
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_busy[bank] = 1'b0;
      for (int source = 0; source < SOURCES; source++) begin
        if (cnt_valid[source] && cnt_bank[source] == 1'(bank)) begin
          bank_busy[bank] = 1'b1;
        end
      end
      if (stage0_valid && stage0_bank == 1'(bank)) begin
        bank_busy[bank] = 1'b1;
      end
      if (stage1_valid && stage1_bank == 1'(bank)) begin
        bank_busy[bank] = 1'b1;
      end
      if (stage2_valid && stage2_bank == 1'(bank)) begin
        bank_busy[bank] = 1'b1;
      end
      if (stage3_valid && stage3_bank == 1'(bank)) begin
        bank_busy[bank] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      bank_state  <= {BANK_FREE, BANK_FREE};
      outstanding <= '0;
      track_done  <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        logic dispatched;
        logic retired;
        dispatched = block_dispatched && dispatched_bank == 1'(bank);
        retired    = block_retired && retired_bank == 1'(bank);
        if (bank_take && take_bank == 1'(bank)) begin
          bank_state[bank]  <= BANK_ACTIVE;
          outstanding[bank] <= {7'd0, dispatched};
          track_done[bank]  <= track_ended && ended_bank == 1'(bank);
        end else begin
          outstanding[bank] <= outstanding[bank] + {7'd0, dispatched} - {7'd0, retired};
          if (track_ended && ended_bank == 1'(bank)) begin
            track_done[bank] <= 1'b1;
          end
          if (bank_state[bank] == BANK_ACTIVE && track_done[bank] && outstanding[bank] == 8'd0 && !bank_busy[bank] && !dispatched) begin
            bank_state[bank] <= BANK_READY;
          end
          if (bank_state[bank] == BANK_READY && release_bank[bank]) begin
            bank_state[bank] <= BANK_FREE;
          end
        end
      end
    end
  end

  // Track number clock gates
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_track
    logic        track_clk;
    logic        track_enable;
    logic [19:0] track;

    assign track_enable = rst || start || (bank_take && take_bank == 1'(bank));

    msd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (track_enable),
      .test_enable (scan_en),
      .gated_clk   (track_clk)
    );

    always_ff @(posedge track_clk) begin
      if (rst || start) begin
        track <= '0;
      end else begin
        track <= take_track;
      end
    end

    assign bank_track[bank] = track;
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_active[bank] = bank_state[bank] == BANK_ACTIVE;
      bank_ready[bank]  = bank_state[bank] == BANK_READY;
    end
  end

  // ============================================================================
  // Status and pulses
  // ============================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      hist_saturated <= 1'b0;
      bank_overrun   <= 1'b0;
      hrd_rvalid     <= 1'b0;
    end else begin
      hist_saturated <= stage3_valid & stage3_overflow;
      bank_overrun   <= bank_take && bank_state[take_bank] == BANK_READY;
      hrd_rvalid     <= readout_stage2_valid;
    end
  end

  assign hist_idle = !pipe_busy && !(|cnt_valid);

endmodule
