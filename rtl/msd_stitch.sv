// ============================================================================
// msd_stitch.sv    Block stitch: clusters and spans across blocks
// ============================================================================

module msd_stitch #(
  parameter int LANES         = 4,
  parameter int WORDS         = (128 - 3) / (LANES + 1),
  parameter int OFFSET_WIDTH  = $clog2(32 * WORDS)
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                start,

  // Configuration
  input  logic [3:0]                          gap,
  input  logic [25:0]                         pad_along,

  // Lane records
  input  logic [LANES-1:0]                    rec_valid,
  input  logic [LANES-1:0][2:0]               rec_kind,
  input  logic [LANES-1:0][OFFSET_WIDTH-1:0]  rec_first,
  input  logic [LANES-1:0][OFFSET_WIDTH-1:0]  rec_last,
  input  logic [LANES-1:0][7:0]               rec_errors,
  input  logic [LANES-1:0][7:0]               rec_wedge,

  // Lane queue room (lane_taken is blk_valid & blk_ready of each lane)
  input  logic [LANES-1:0]                    lane_taken,
  output logic [LANES-1:0]                    lane_room,

  // Order queue
  input  logic                                ord_valid,
  output logic                                ord_ready,
  input  logic [1:0]                          ord_type,
  input  logic [2:0]                          ord_lane,
  input  logic [19:0]                         ord_track,
  input  logic                                ord_bank,

  // Count records
  output logic                                cnt_valid,
  input  logic                                cnt_ready,
  output logic                                cnt_bank,
  output logic [7:0]                          cnt_wedge,
  output logic [10:0]                         cnt_bits,
  output logic [10:0]                         cnt_events,
  output logic [10:0]                         cnt_bursts,
  output logic [10:0]                         cnt_nf,

  // Event classes
  output logic [4:0]                          class_pulse,

  // Spans and track ends
  output logic                                sp_valid,
  input  logic                                sp_ready,
  output logic [1:0]                          sp_type,
  output logic [25:0]                         sp_first,
  output logic [25:0]                         sp_last,
  output logic [7:0]                          sp_errors,
  output logic [19:0]                         sp_track,

  // Bookkeeping and status
  output logic                                block_retired,
  output logic                                retired_bank,
  output logic [LANES-1:0]                    dropped_span,
  output logic                                stitch_idle
);

  localparam int OW           = OFFSET_WIDTH;
  localparam int RECORD_WIDTH = 3 + 2 * OW + 16;
  localparam int BLOCK_LENGTH = 32 * WORDS;
  localparam int QUEUE_DEPTH   = 32;
  localparam int FREE_WIDTH    = $clog2(QUEUE_DEPTH) + 1;
  localparam logic [FREE_WIDTH-1:0] QUEUE_RESERVE = FREE_WIDTH'(10);

  localparam logic [2:0] KIND_END  = 3'd0;
  localparam logic [2:0] KIND_SPAN = 3'd1;

  logic       clear;
  logic [3:0] gap_used;

  assign clear    = rst || start;
  assign gap_used = (gap == 4'd0) ? 4'd1 : gap;

  // ==========================================================================
  // Lane queues
  // ==========================================================================

  typedef struct packed {
    logic [2:0]    kind;
    logic [OW-1:0] first;
    logic [OW-1:0] last;
    logic [7:0]    errors;
    logic [7:0]    wedge;
  } record_t;

  record_t [LANES-1:0] queue_head;
  logic    [LANES-1:0] queue_empty;
  logic    [LANES-1:0] queue_pop;
  logic    [LANES-1:0] queue_push;
  logic    [LANES-1:0] span_drop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    logic [FREE_WIDTH-1:0] free;
    logic [1:0] outstanding;
    logic       is_span;
    logic       is_end;

    assign is_span          = (rec_kind[lane] == KIND_SPAN);
    assign is_end           = (rec_kind[lane] == KIND_END);
    assign span_drop[lane]  = rec_valid[lane] && is_span && (free < QUEUE_RESERVE);
    assign queue_push[lane] = rec_valid[lane] && !span_drop[lane];

    msd_stitch_queue #(.WIDTH(RECORD_WIDTH), .DEPTH(QUEUE_DEPTH)) u_queue (
      .clk       (clk),
      .scan_en   (scan_en),
      .clear     (clear),
      .push      (queue_push[lane]),
      .push_data ({rec_kind[lane], rec_first[lane], rec_last[lane], rec_errors[lane], rec_wedge[lane]}),
      .pop       (queue_pop[lane]),
      .head      (queue_head[lane]),
      .empty     (queue_empty[lane]),
      .free      (free)
    );

    // A span is taken only with 10 free entries, and a lane holds at most two
    // unfinished blocks, so their fragments and END records always fit.
    always_ff @(posedge clk) begin
      if (clear) begin
        outstanding <= '0;
      end else if (lane_taken[lane] && !(rec_valid[lane] && is_end)) begin
        outstanding <= outstanding + 2'd1;
      end else if (!lane_taken[lane] && rec_valid[lane] && is_end) begin
        outstanding <= outstanding - 2'd1;
      end
    end

    assign lane_room[lane] = (outstanding < 2'd2) && (free >= QUEUE_RESERVE);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      dropped_span <= '0;
    end else begin
      dropped_span <= span_drop;
    end
  end

  // ==========================================================================
  // Order queue
  // ==========================================================================

  logic        order_empty;
  logic        order_full;
  logic        order_pop;
  logic [1:0]  order_type;
  logic [2:0]  order_lane;
  logic [19:0] order_track;
  logic        order_bank;
  logic [2:0]  order_count;

  assign ord_ready = !order_full;

  // Every lane can hold an active and a queued block, and a track end can
  // follow them, so a shorter queue stalls dispatch at track boundaries.
  localparam int ORDER_DEPTH = 1 << $clog2(2 * LANES + 2);

  msd_lane_fifo #(.WIDTH(26), .DEPTH(ORDER_DEPTH)) u_order_fifo (
    .clk       (clk),
    .clear     (clear),
    .push      (ord_valid && ord_ready),
    .push_data ({ord_type, ord_lane, ord_track, ord_bank}),
    .pop       (order_pop),
    .head      ({order_type, order_lane, order_track, order_bank}),
    .empty     (order_empty),
    .full      (order_full),
    .count     (order_count)
  );

  // ==========================================================================
  // Item pipeline: cluster closes, spans and track ends in order
  // ==========================================================================

  typedef enum logic [2:0] {
    ITEM_CLOSE_EVENT,
    ITEM_CLOSE_DEFECT,
    ITEM_SPAN,
    ITEM_TRACK_END,
    ITEM_FINAL
  } item_type_t;

  typedef struct packed {
    item_type_t  kind;
    logic [25:0] first;
    logic [25:0] last;
    logic [7:0]  errors;
    logic [7:0]  wedge;
    logic        bank;
    logic [19:0] track;
  } item_t;

  logic        issue_valid;
  item_t       issue;
  logic        issue_push;
  item_t       issue_next;
  logic        classify_valid;
  item_t       classify;
  logic [25:0] classify_length;
  logic        classify_take;
  logic        classify_done;
  logic        merge_valid;
  item_t       merge;
  logic        merge_done;
  logic        count_busy;

  assign classify_take = issue_valid && (!classify_valid || classify_done);

  always_ff @(posedge clk) begin
    if (clear) begin
      issue_valid    <= 1'b0;
      classify_valid <= 1'b0;
    end else begin
      if (issue_push) begin
        issue_valid <= 1'b1;
      end else if (classify_take) begin
        issue_valid <= 1'b0;
      end
      if (classify_take) begin
        classify_valid <= 1'b1;
      end else if (classify_done) begin
        classify_valid <= 1'b0;
      end
    end
  end

  // Item clock gates
  logic issue_enable;
  logic issue_clk;
  logic classify_enable;
  logic classify_clk;

  assign issue_enable    = issue_push;
  assign classify_enable = classify_take;

  msd_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_enable),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  msd_clock_gate u_classify_gate (
    .clk         (clk),
    .enable      (classify_enable),
    .test_enable (scan_en),
    .gated_clk   (classify_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue <= issue_next;
  end

  always_ff @(posedge classify_clk) begin
    classify        <= issue;
    classify_length <= issue.last - issue.first;
  end

  // Classify and count
  logic burst;
  logic needs_count;
  logic needs_merge;

  assign burst       = (classify_length >= 26'd7);
  assign needs_count = (classify.kind == ITEM_CLOSE_EVENT) || ((classify.kind == ITEM_CLOSE_DEFECT) && burst);
  assign needs_merge = (classify.kind != ITEM_CLOSE_EVENT) && ((classify.kind != ITEM_CLOSE_DEFECT) || burst);

  assign classify_done = classify_valid && !(needs_count && count_busy) && !(needs_merge && merge_valid);

  assign count_busy = cnt_valid && !cnt_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      cnt_valid   <= 1'b0;
      class_pulse <= '0;
    end else begin
      class_pulse <= '0;
      if (classify_done && needs_count) begin
        cnt_valid <= 1'b1;
      end else if (cnt_ready) begin
        cnt_valid <= 1'b0;
      end
      if (classify_done && (classify.kind == ITEM_CLOSE_EVENT)) begin
        if (classify_length == 26'd0) begin
          class_pulse <= 5'b00001;
        end else if (classify_length == 26'd1) begin
          class_pulse <= 5'b00010;
        end else if (classify_length == 26'd2) begin
          class_pulse <= 5'b00100;
        end else if (burst) begin
          class_pulse <= 5'b10000;
        end else begin
          class_pulse <= 5'b01000;
        end
      end
    end
  end

  // Count record clock gate
  logic count_enable;
  logic count_clk;

  assign count_enable = classify_done && needs_count;

  msd_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    cnt_bank   <= classify.bank;
    cnt_wedge  <= classify.wedge;
    cnt_events <= 11'(classify.kind == ITEM_CLOSE_EVENT);
    cnt_bursts <= 11'(classify.kind == ITEM_CLOSE_DEFECT);
  end

  assign cnt_bits = '0;
  assign cnt_nf   = '0;

  // ==========================================================================
  // Span merge
  // ==========================================================================

  typedef enum logic [1:0] {
    MERGE_CALC,
    MERGE_APPLY,
    MERGE_MARK
  } merge_state_t;

  merge_state_t merge_state;
  logic         pending_valid;
  logic [25:0]  pending_first;
  logic [25:0]  pending_last;
  logic [7:0]   pending_errors;
  logic [25:0]  merge_distance;
  logic [8:0]   merge_sum;
  logic         output_free;
  logic         merge_join;

  assign output_free = !sp_valid || sp_ready;
  assign merge_join  = pending_valid && (merge_distance <= pad_along);

  always_ff @(posedge clk) begin
    if (clear) begin
      merge_valid   <= 1'b0;
      merge_state   <= MERGE_CALC;
      pending_valid <= 1'b0;
      sp_valid      <= 1'b0;
    end else begin
      if (sp_valid && sp_ready) begin
        sp_valid <= 1'b0;
      end

      if (classify_done && needs_merge) begin
        merge_valid <= 1'b1;
        merge_state <= MERGE_CALC;
      end else if (merge_valid) begin
        case (merge_state)
          MERGE_CALC: begin
            if ((merge.kind == ITEM_TRACK_END) || (merge.kind == ITEM_FINAL)) begin
              merge_state <= MERGE_MARK;
            end else begin
              merge_state <= MERGE_APPLY;
            end
          end

          // Span joins the pending one, or pushes it out
          MERGE_APPLY: begin
            if (merge_join) begin
              merge_valid <= 1'b0;
            end else if (!pending_valid || output_free) begin
              pending_valid <= 1'b1;
              merge_valid   <= 1'b0;
              if (pending_valid) begin
                sp_valid <= 1'b1;
              end
            end
          end

          // Track end or final: pending span first, then the mark
          default: begin
            if (output_free) begin
              sp_valid <= 1'b1;
              if (pending_valid) begin
                pending_valid <= 1'b0;
              end else begin
                merge_valid <= 1'b0;
              end
            end
          end
        endcase
      end
    end
  end

  // Merge clock gates
  logic merge_enable;
  logic merge_clk;
  logic calc_enable;
  logic calc_clk;
  logic pending_tail_enable;
  logic pending_tail_clk;
  logic pending_first_enable;
  logic pending_first_clk;
  logic span_enable;
  logic span_clk;

  assign merge_enable         = classify_done && needs_merge;
  assign calc_enable          = merge_valid && (merge_state == MERGE_CALC);
  assign pending_tail_enable  = merge_valid && (merge_state == MERGE_APPLY)
                             && (merge_join || !pending_valid || output_free);
  assign pending_first_enable = merge_valid && (merge_state == MERGE_APPLY)
                             && !merge_join && (!pending_valid || output_free);
  assign span_enable          = pending_first_enable
                             || (merge_valid && (merge_state == MERGE_MARK) && output_free);

  msd_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  msd_clock_gate u_calc_gate (
    .clk         (clk),
    .enable      (calc_enable),
    .test_enable (scan_en),
    .gated_clk   (calc_clk)
  );

  msd_clock_gate u_pending_tail_gate (
    .clk         (clk),
    .enable      (pending_tail_enable),
    .test_enable (scan_en),
    .gated_clk   (pending_tail_clk)
  );

  msd_clock_gate u_pending_first_gate (
    .clk         (clk),
    .enable      (pending_first_enable),
    .test_enable (scan_en),
    .gated_clk   (pending_first_clk)
  );

  msd_clock_gate u_span_gate (
    .clk         (clk),
    .enable      (span_enable),
    .test_enable (scan_en),
    .gated_clk   (span_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge <= classify;
  end

  always_ff @(posedge calc_clk) begin
    merge_distance <= merge.first - pending_last;
    merge_sum      <= {1'b0, pending_errors} + {1'b0, merge.errors};
  end

  // Pending span
  always_ff @(posedge pending_tail_clk) begin
    pending_last <= merge.last;
    if (merge_join) begin
      pending_errors <= merge_sum[8] ? 8'hFF : merge_sum[7:0];
    end else begin
      pending_errors <= merge.errors;
    end
  end

  always_ff @(posedge pending_first_clk) begin
    pending_first <= merge.first;
  end

  // Span output, the pushed-out or pending span ahead of a mark
  always_ff @(posedge span_clk) begin
    sp_track <= merge.track;
    if ((merge_state == MERGE_APPLY) || pending_valid) begin
      sp_type   <= 2'd0;
      sp_first  <= pending_first;
      sp_last   <= pending_last;
      sp_errors <= pending_errors;
    end else begin
      sp_type   <= (merge.kind == ITEM_FINAL) ? 2'd2 : 2'd1;
      sp_first  <= '0;
      sp_last   <= '0;
      sp_errors <= '0;
    end
  end

  // ==========================================================================
  // Order processing
  // ==========================================================================

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_FETCH,
    STATE_ABSOLUTE,
    STATE_DISTANCE,
    STATE_DISPATCH,
    STATE_CLOSE_EVENT,
    STATE_CLOSE_DEFECT,
    STATE_APPLY,
    STATE_LEAD_CLOSE,
    STATE_SPAN,
    STATE_RETIRE,
    STATE_MARK
  } state_t;

  typedef struct packed {
    logic        valid;
    logic [25:0] first;
    logic [25:0] last;
    logic [7:0]  errors;
    logic [7:0]  wedge;
  } cluster_t;

  state_t      state;
  state_t      after_close;
  logic [1:0]  current_type;
  logic [2:0]  current_lane;
  logic [19:0] current_track;
  logic        current_bank;
  logic [25:0] block_start;
  logic        lead_done_event;
  logic        lead_done_defect;
  cluster_t    open_event;
  cluster_t    open_defect;
  logic        open_event_valid;
  logic [25:0] open_event_first;
  logic [25:0] open_event_last;
  logic [7:0]  open_event_errors;
  logic [7:0]  open_event_wedge;
  logic        open_defect_valid;
  logic [25:0] open_defect_first;
  logic [25:0] open_defect_last;
  logic [7:0]  open_defect_errors;
  logic [7:0]  open_defect_wedge;
  logic        retire_pending;
  logic        retire_bank_pending;

  record_t     record;
  logic [25:0] record_first;
  logic [25:0] record_last;
  logic [25:0] record_distance;
  logic        record_defect;
  logic        record_lead;
  logic        record_trail;
  logic        record_join;
  cluster_t    open_selected;
  logic        pipeline_empty;
  logic [7:0]  lane_waiting;
  record_t     lane_record [8];

  assign lane_waiting = 8'(~queue_empty);

  // Open clusters, their fields on separate clock gates
  assign open_event  = {open_event_valid, open_event_first, open_event_last, open_event_errors,
                        open_event_wedge};
  assign open_defect = {open_defect_valid, open_defect_first, open_defect_last, open_defect_errors,
                        open_defect_wedge};

  for (genvar lane = 0; lane < 8; lane++) begin : g_head
    if (lane < LANES) begin : g_used
      assign lane_record[lane] = queue_head[lane];
    end else begin : g_unused
      assign lane_record[lane] = '0;
    end
  end

  assign record_defect  = record.kind[0];
  assign record_lead    = record.kind[1];
  assign record_trail   = record.kind[2];
  assign open_selected  = record_defect ? open_defect : open_event;
  assign record_join    = open_selected.valid && (record_distance <= 26'(gap_used));
  assign pipeline_empty = !issue_valid && !classify_valid && !cnt_valid;

  assign order_pop = (state == STATE_IDLE) && !order_empty;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pop
    assign queue_pop[lane] = (state == STATE_FETCH) && (current_lane == 3'(lane)) && !queue_empty[lane];
  end

  // Close items
  always_comb begin
    issue_push = 1'b0;
    issue_next = '0;
    issue_next.bank  = current_bank;
    issue_next.track = current_track;
    case (state)
      STATE_CLOSE_EVENT: begin
        issue_push        = open_event.valid && !issue_valid;
        issue_next.kind   = ITEM_CLOSE_EVENT;
        issue_next.first  = open_event.first;
        issue_next.last   = open_event.last;
        issue_next.errors = open_event.errors;
        issue_next.wedge  = open_event.wedge;
      end
      STATE_CLOSE_DEFECT: begin
        issue_push        = open_defect.valid && !issue_valid;
        issue_next.kind   = ITEM_CLOSE_DEFECT;
        issue_next.first  = open_defect.first;
        issue_next.last   = open_defect.last;
        issue_next.errors = open_defect.errors;
        issue_next.wedge  = open_defect.wedge;
      end
      STATE_LEAD_CLOSE: begin
        issue_push        = !issue_valid;
        issue_next.kind   = record_defect ? ITEM_CLOSE_DEFECT : ITEM_CLOSE_EVENT;
        issue_next.first  = open_selected.first;
        issue_next.last   = open_selected.last;
        issue_next.errors = open_selected.errors;
        issue_next.wedge  = open_selected.wedge;
      end
      STATE_SPAN: begin
        issue_push        = !issue_valid;
        issue_next.kind   = ITEM_SPAN;
        issue_next.first  = record_first;
        issue_next.last   = record_last;
        issue_next.errors = record.errors;
      end
      STATE_MARK: begin
        issue_push      = !issue_valid;
        issue_next.kind = (current_type == 2'd3) ? ITEM_FINAL : ITEM_TRACK_END;
      end
      default: begin
      end
    endcase
  end

  logic close_event_done;
  logic close_defect_done;

  assign close_event_done  = !open_event.valid || !issue_valid;
  assign close_defect_done = !open_defect.valid || !issue_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      state             <= STATE_IDLE;
      open_event_valid  <= 1'b0;
      open_defect_valid <= 1'b0;
      block_retired     <= 1'b0;
    end else begin
      block_retired <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (!order_empty) begin
            lead_done_event  <= 1'b0;
            lead_done_defect <= 1'b0;
            case (order_type)
              2'd0: begin
                state <= STATE_FETCH;
              end
              2'd3: begin
                state <= STATE_MARK;
              end
              default: begin
                state       <= STATE_CLOSE_EVENT;
                after_close <= STATE_RETIRE;
              end
            endcase
          end
        end

        STATE_FETCH: begin
          if (lane_waiting[current_lane]) begin
            state <= STATE_ABSOLUTE;
          end
        end

        STATE_ABSOLUTE: begin
          state <= STATE_DISTANCE;
        end

        STATE_DISTANCE: begin
          state <= STATE_DISPATCH;
        end

        // Leading fragments decide the open cluster of their kind; any other
        // record means the open cluster can no longer be joined.
        STATE_DISPATCH: begin
          if (record.kind == KIND_END) begin
            state       <= lead_done_event ? (lead_done_defect ? STATE_RETIRE : STATE_CLOSE_DEFECT)
                                           : STATE_CLOSE_EVENT;
            after_close <= STATE_RETIRE;
          end else if (record.kind == KIND_SPAN) begin
            state       <= lead_done_defect ? STATE_SPAN : STATE_CLOSE_DEFECT;
            after_close <= STATE_SPAN;
          end else begin
            after_close <= STATE_APPLY;
            if (record_lead && record_join) begin
              state <= STATE_APPLY;
            end else if (record_lead || !(record_defect ? lead_done_defect : lead_done_event)) begin
              state <= record_defect ? STATE_CLOSE_DEFECT : STATE_CLOSE_EVENT;
            end else begin
              state <= STATE_APPLY;
            end
          end
        end

        STATE_CLOSE_EVENT: begin
          if (close_event_done) begin
            open_event_valid <= 1'b0;
            lead_done_event  <= 1'b1;
            if ((after_close == STATE_RETIRE) && !lead_done_defect) begin
              state <= STATE_CLOSE_DEFECT;
            end else begin
              state <= after_close;
            end
          end
        end

        STATE_CLOSE_DEFECT: begin
          if (close_defect_done) begin
            open_defect_valid <= 1'b0;
            lead_done_defect  <= 1'b1;
            state             <= after_close;
          end
        end

        // Join, or open the fragment as a new cluster
        STATE_APPLY: begin
          if (record_defect) begin
            lead_done_defect <= 1'b1;
          end else begin
            lead_done_event <= 1'b1;
          end
          state <= (record_lead && !record_trail) ? STATE_LEAD_CLOSE : STATE_FETCH;
          if (record_defect) begin
            open_defect_valid <= 1'b1;
          end else begin
            open_event_valid <= 1'b1;
          end
        end

        STATE_LEAD_CLOSE: begin
          if (!issue_valid) begin
            if (record_defect) begin
              open_defect_valid <= 1'b0;
            end else begin
              open_event_valid <= 1'b0;
            end
            state <= STATE_FETCH;
          end
        end

        STATE_SPAN: begin
          if (!issue_valid) begin
            state <= STATE_FETCH;
          end
        end

        // Retire a block once the next entry has closed what it left open,
        // so its bank never turns ready ahead of those counts
        STATE_RETIRE: begin
          if (pipeline_empty) begin
            block_retired <= retire_pending;
            retired_bank  <= retire_bank_pending;
            if (current_type == 2'd0) begin
              retire_bank_pending <= current_bank;
            end
            if (current_type == 2'd2) begin
              state <= STATE_MARK;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end

        STATE_MARK: begin
          if (!issue_valid) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Order and record clock gates
  // The state machine loads these registers only outside clear, so every
  // enable except the retire one carries !clear.
  logic current_enable;
  logic current_clk;
  logic record_enable;
  logic record_clk;
  logic position_enable;
  logic position_clk;
  logic distance_enable;
  logic distance_clk;
  logic retire_enable;
  logic retire_clk;

  assign current_enable  = !clear && (state == STATE_IDLE) && !order_empty;
  assign record_enable   = !clear && (state == STATE_FETCH) && lane_waiting[current_lane];
  assign position_enable = !clear && (state == STATE_ABSOLUTE);
  assign distance_enable = !clear && (state == STATE_DISTANCE);

  // Clear resets the block start and the retire flag, so it opens the retire gate.
  assign retire_enable   = clear || ((state == STATE_RETIRE) && pipeline_empty);

  msd_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_enable),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  msd_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  msd_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_enable),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  msd_clock_gate u_distance_gate (
    .clk         (clk),
    .enable      (distance_enable),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  msd_clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (retire_enable),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge current_clk) begin
    current_type  <= order_type;
    current_lane  <= order_lane;
    current_track <= order_track;
    current_bank  <= order_bank;
  end

  always_ff @(posedge record_clk) begin
    record <= lane_record[current_lane];
  end

  always_ff @(posedge position_clk) begin
    record_first <= block_start + 26'(record.first);
    record_last  <= block_start + 26'(record.last);
  end

  always_ff @(posedge distance_clk) begin
    record_distance <= record_first - open_selected.last;
  end

  always_ff @(posedge retire_clk) begin
    if (clear) begin
      block_start    <= '0;
      retire_pending <= 1'b0;
    end else begin
      retire_pending <= (current_type == 2'd0);
      if (current_type == 2'd2) begin
        block_start <= '0;
      end else begin
        block_start <= block_start + 26'(BLOCK_LENGTH);
      end
    end
  end

  // Open cluster clock gates
  logic defect_tail_enable;
  logic defect_tail_clk;
  logic defect_first_enable;
  logic defect_first_clk;
  logic event_tail_enable;
  logic event_tail_clk;
  logic event_first_enable;
  logic event_first_clk;

  assign defect_tail_enable  = !clear && (state == STATE_APPLY) && record_defect;
  assign defect_first_enable = defect_tail_enable && !(record_lead && record_join);
  assign event_tail_enable   = !clear && (state == STATE_APPLY) && !record_defect;
  assign event_first_enable  = event_tail_enable && !(record_lead && record_join);

  msd_clock_gate u_defect_tail_gate (
    .clk         (clk),
    .enable      (defect_tail_enable),
    .test_enable (scan_en),
    .gated_clk   (defect_tail_clk)
  );

  msd_clock_gate u_defect_first_gate (
    .clk         (clk),
    .enable      (defect_first_enable),
    .test_enable (scan_en),
    .gated_clk   (defect_first_clk)
  );

  msd_clock_gate u_event_tail_gate (
    .clk         (clk),
    .enable      (event_tail_enable),
    .test_enable (scan_en),
    .gated_clk   (event_tail_clk)
  );

  msd_clock_gate u_event_first_gate (
    .clk         (clk),
    .enable      (event_first_enable),
    .test_enable (scan_en),
    .gated_clk   (event_first_clk)
  );

  // Joined or opened cluster fields
  always_ff @(posedge defect_tail_clk) begin
    open_defect_last  <= record_last;
    open_defect_wedge <= record.wedge;
    if (record_lead && record_join) begin
      open_defect_errors <= (9'(open_defect.errors) + 9'(record.errors) > 9'd255) ? 8'hFF
                            : open_defect.errors + record.errors;
    end else begin
      open_defect_errors <= record.errors;
    end
  end

  always_ff @(posedge defect_first_clk) begin
    open_defect_first <= record_first;
  end

  always_ff @(posedge event_tail_clk) begin
    open_event_last  <= record_last;
    open_event_wedge <= record.wedge;
    if (record_lead && record_join) begin
      open_event_errors <= (9'(open_event.errors) + 9'(record.errors) > 9'd255) ? 8'hFF
                           : open_event.errors + record.errors;
    end else begin
      open_event_errors <= record.errors;
    end
  end

  always_ff @(posedge event_first_clk) begin
    open_event_first <= record_first;
  end

  assign stitch_idle = (state == STATE_IDLE) && order_empty && pipeline_empty && !merge_valid &&
                       !sp_valid && !pending_valid && (&queue_empty);

endmodule
