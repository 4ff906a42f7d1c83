// ============================================================================
// msd_decoder.sv    Error-event decoder: flags, counts, records
// ============================================================================

module msd_decoder #(
  parameter int OFFSET_WIDTH = 10
) (
  input  logic                    clk,
  input  logic                    clear,
  input  logic [3:0]              gap,
  input  logic [25:0]             pad_along,

  // Detector steps
  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic                    in_bit,
  input  logic                    in_near_fail,

  // Block information
  input  logic                    info_empty,
  input  logic                    info_has_warmup,
  input  logic [OFFSET_WIDTH-1:0] info_new_samples,
  input  logic [OFFSET_WIDTH-1:0] info_decided,
  input  logic                    info_bank,
  output logic                    info_pop,

  // Word tags
  input  logic                    tag_empty,
  input  logic [36:0]             tag_data,
  output logic                    tag_pop,

  // Count records
  output logic                    cnt_valid,
  input  logic                    cnt_ready,
  output logic                    cnt_bank,
  output logic [7:0]              cnt_wedge,
  output logic [10:0]             cnt_bits,
  output logic [10:0]             cnt_events,
  output logic [10:0]             cnt_bursts,
  output logic [10:0]             cnt_nf,

  output logic [4:0]              class_pulse,

  // Records to the stitch
  output logic                    rec_valid,
  output logic [2:0]              rec_kind,
  output logic [OFFSET_WIDTH-1:0] rec_first,
  output logic [OFFSET_WIDTH-1:0] rec_last,
  output logic [7:0]              rec_errors,
  output logic [7:0]              rec_wedge,

  output logic                    end_done,
  output logic                    busy
);

  localparam int OW = OFFSET_WIDTH;

  localparam logic [2:0] KIND_END  = 3'd0;
  localparam logic [2:0] KIND_SPAN = 3'd1;

  // ==========================================================================
  // Decided bits, pattern and wedge
  // ==========================================================================

  logic [5:0]    skip;
  logic [OW-1:0] left;
  logic [OW-1:0] offset;
  logic [27:0]   near_fail_line;
  logic [14:0]   prbs;
  logic [7:0]    bit_wedge;
  logic          word_change;
  logic [4:0]    word_change_offset;
  logic [7:0]    word_new_wedge;
  logic          block_bank;

  logic          decided;
  logic          word_start;
  logic [14:0]   prbs_now;
  logic [7:0]    wedge_now;

  assign decided    = in_valid && !in_first && (skip == 6'd0) && (left != '0);
  assign word_start = decided && (offset[4:0] == 5'd0);
  assign tag_pop    = word_start && !tag_empty;
  assign info_pop   = in_valid && in_last && !info_empty;

  // Between tags the wedge is the one of the last decided bit (bit_wedge)
  always_comb begin
    if (word_start) begin
      prbs_now  = tag_data[14:0];
      wedge_now = tag_data[22:15];
    end else if (word_change && (offset[4:0] == word_change_offset)) begin
      prbs_now  = prbs;
      wedge_now = word_new_wedge;
    end else begin
      prbs_now  = prbs;
      wedge_now = bit_wedge;
    end
  end

  // Near-failure of a step belongs to the bit decided 28 steps later
  always_ff @(posedge clk) begin
    if (in_valid) begin
      near_fail_line <= {near_fail_line[26:0], in_near_fail};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      skip       <= info_has_warmup ? 6'd62 : 6'd30;
      left       <= info_decided;
      offset     <= '0;
      block_bank <= info_bank;
    end else if (in_valid) begin
      if (skip != 6'd0) begin
        skip <= skip - 6'd1;
      end
      if (decided) begin
        left   <= left - 1'b1;
        offset <= offset + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decided) begin
      prbs <= {prbs_now[13:0], prbs_now[14] ^ prbs_now[13]};
    end
    if (word_start) begin
      word_change        <= tag_data[23];
      word_change_offset <= tag_data[28:24];
      word_new_wedge     <= tag_data[36:29];
    end
  end

  // Bit stage
  logic          bit_valid;
  logic [OW-1:0] bit_offset;
  logic          bit_error;
  logic          bit_near_fail;
  logic          bit_bank;

  logic          end1_valid;
  logic          end2_valid;
  logic [OW-1:0] end_trail_limit;

  always_ff @(posedge clk) begin
    if (clear) begin
      bit_valid  <= 1'b0;
      end1_valid <= 1'b0;
      end2_valid <= 1'b0;
    end else begin
      bit_valid  <= decided;
      end1_valid <= in_valid && in_last;
      end2_valid <= end1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decided) begin
      bit_offset    <= offset;
      bit_error     <= in_bit ^ prbs_now[14];
      bit_near_fail <= near_fail_line[27];
      bit_wedge     <= wedge_now;
      bit_bank      <= block_bank;
    end
    if (in_valid && in_last) begin
      if (info_new_samples > OW'(gap)) begin
        end_trail_limit <= info_new_samples - OW'(gap);
      end else begin
        end_trail_limit <= '0;
      end
    end
  end

  // ==========================================================================
  // Cluster detectors
  // ==========================================================================

  logic          event_open;
  logic [7:0]    event_open_wedge;
  logic          event_close;
  logic [OW-1:0] event_first;
  logic [OW-1:0] event_last;
  logic [7:0]    event_errors;
  logic [7:0]    event_wedge;
  logic          event_lead;
  logic          event_trail;
  logic [3:0]    event_length;

  logic          defect_open;
  logic [7:0]    defect_open_wedge;
  logic          defect_close;
  logic [OW-1:0] defect_first;
  logic [OW-1:0] defect_last;
  logic [7:0]    defect_errors;
  logic [7:0]    defect_wedge;
  logic          defect_lead;
  logic          defect_trail;
  logic [3:0]    defect_length;

  msd_cluster #(.OFFSET_WIDTH(OW)) u_event_cluster (
    .clk            (clk),
    .clear          (clear),
    .gap            (gap),
    .in_valid       (bit_valid),
    .in_flag        (bit_error),
    .in_error       (bit_error),
    .in_offset      (bit_offset),
    .in_wedge       (bit_wedge),
    .in_end         (end2_valid),
    .in_trail_limit (end_trail_limit),
    .open           (event_open),
    .open_wedge     (event_open_wedge),
    .close_valid    (event_close),
    .close_first    (event_first),
    .close_last     (event_last),
    .close_errors   (event_errors),
    .close_wedge    (event_wedge),
    .close_lead     (event_lead),
    .close_trail    (event_trail),
    .close_length   (event_length)
  );

  msd_cluster #(.OFFSET_WIDTH(OW)) u_defect_cluster (
    .clk            (clk),
    .clear          (clear),
    .gap            (gap),
    .in_valid       (bit_valid),
    .in_flag        (bit_error || bit_near_fail),
    .in_error       (bit_error),
    .in_offset      (bit_offset),
    .in_wedge       (bit_wedge),
    .in_end         (end2_valid),
    .in_trail_limit (end_trail_limit),
    .open           (defect_open),
    .open_wedge     (defect_open_wedge),
    .close_valid    (defect_close),
    .close_first    (defect_first),
    .close_last     (defect_last),
    .close_errors   (defect_errors),
    .close_wedge    (defect_wedge),
    .close_lead     (defect_lead),
    .close_trail    (defect_trail),
    .close_length   (defect_length)
  );

  logic event_fragment;
  logic defect_fragment;
  logic event_counted;
  logic burst_counted;

  assign event_fragment  = event_close && (event_lead || event_trail);
  assign defect_fragment = defect_close && (defect_lead || defect_trail);
  assign event_counted   = event_close && !event_lead && !event_trail;
  assign burst_counted   = defect_close && !defect_lead && !defect_trail && (defect_length == 4'd8);

  // Event classes
  always_ff @(posedge clk) begin
    if (clear || !event_counted) begin
      class_pulse <= '0;
    end else begin
      case (event_length)
        4'd1:    class_pulse <= 5'b00001;
        4'd2:    class_pulse <= 5'b00010;
        4'd3:    class_pulse <= 5'b00100;
        4'd8:    class_pulse <= 5'b10000;
        default: class_pulse <= 5'b01000;
      endcase
    end
  end

  // ==========================================================================
  // Wedge counts
  // ==========================================================================

  typedef struct packed {
    logic        bank;
    logic [7:0]  wedge;
    logic [10:0] bits;
    logic [10:0] events;
    logic [10:0] bursts;
    logic [10:0] near_fails;
  } count_t;

  typedef enum logic [2:0] {
    END_IDLE,
    END_WAIT,
    END_SPAN,
    END_COUNTS,
    END_DRAIN,
    END_RECORD
  } end_state_t;

  end_state_t end_state;
  logic [2:0] end_timer;

  count_t current;
  count_t previous;
  logic   current_valid;
  logic   previous_valid;
  count_t previous_updated;
  count_t stray_event;
  count_t stray_burst;
  logic   stray_event_valid;
  logic   stray_burst_valid;

  logic        stray_event_bank;
  logic [7:0]  stray_event_wedge;
  logic [10:0] stray_event_events;
  logic        stray_burst_bank;
  logic [7:0]  stray_burst_wedge;
  logic [10:0] stray_burst_bursts;

  logic   event_to_current;
  logic   event_to_previous;
  logic   event_stray;
  logic   burst_to_current;
  logic   burst_to_previous;
  logic   burst_stray;
  logic   wedge_change;
  logic   previous_held;
  logic   previous_zero;
  logic   current_zero;

  logic   fifo_push;
  count_t fifo_data;
  logic   fifo_full;
  logic   fifo_empty;
  count_t fifo_head;
  logic [2:0] fifo_count;

  logic   write_evict;
  logic   write_stray_event;
  logic   write_stray_burst;
  logic   write_previous;
  logic   write_current;

  assign event_to_current  = event_counted && current_valid && (current.wedge == event_wedge);
  assign event_to_previous = event_counted && !event_to_current && previous_valid && (previous.wedge == event_wedge);
  assign event_stray       = event_counted && !event_to_current && !event_to_previous;
  assign burst_to_current  = burst_counted && current_valid && (current.wedge == defect_wedge);
  assign burst_to_previous = burst_counted && !burst_to_current && previous_valid && (previous.wedge == defect_wedge);
  assign burst_stray       = burst_counted && !burst_to_current && !burst_to_previous;

  always_comb begin
    previous_updated        = previous;
    previous_updated.events = previous.events + 11'(event_to_previous);
    previous_updated.bursts = previous.bursts + 11'(burst_to_previous);
  end

  assign wedge_change  = bit_valid && !(current_valid && (current.wedge == bit_wedge));
  assign previous_held = (event_open && (event_open_wedge == previous.wedge)) ||
                         (defect_open && (defect_open_wedge == previous.wedge)) ||
                         event_close || defect_close;
  assign previous_zero = (previous_updated.bits == '0) && (previous_updated.events == '0) &&
                         (previous_updated.bursts == '0) && (previous_updated.near_fails == '0);
  assign current_zero  = (current.bits == '0) && (current.events == '0) &&
                         (current.bursts == '0) && (current.near_fails == '0);

  // One record a cycle: eviction first, then strays, then releases and the block-end flush
  always_comb begin
    write_evict       = wedge_change && current_valid && previous_valid && !previous_zero && !fifo_full;
    write_stray_event = !write_evict && stray_event_valid && !fifo_full;
    write_stray_burst = !write_evict && !write_stray_event && stray_burst_valid && !fifo_full;
    write_previous    = !write_evict && !write_stray_event && !write_stray_burst && previous_valid &&
                        !wedge_change && !fifo_full &&
                        (!previous_held || (end_state == END_COUNTS));
    write_current     = !write_evict && !write_stray_event && !write_stray_burst && !previous_valid &&
                        current_valid && !fifo_full && (end_state == END_COUNTS);
    fifo_push = (write_evict || write_stray_event || write_stray_burst ||
                 (write_previous && !previous_zero) || (write_current && !current_zero));
    if (write_stray_event) begin
      fifo_data = stray_event;
    end else if (write_stray_burst) begin
      fifo_data = stray_burst;
    end else if (write_evict || write_previous) begin
      fifo_data = previous_updated;
    end else begin
      fifo_data = current;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      current_valid     <= 1'b0;
      previous_valid    <= 1'b0;
      stray_event_valid <= 1'b0;
      stray_burst_valid <= 1'b0;
    end else begin
      if (wedge_change) begin
        current_valid  <= 1'b1;
        previous_valid <= current_valid;
      end else if (write_previous) begin
        previous_valid <= 1'b0;
      end else if (write_current) begin
        current_valid <= 1'b0;
      end

      if (event_stray) begin
        stray_event_valid <= 1'b1;
      end else if (write_stray_event) begin
        stray_event_valid <= 1'b0;
      end
      if (burst_stray) begin
        stray_burst_valid <= 1'b1;
      end else if (write_stray_burst) begin
        stray_burst_valid <= 1'b0;
      end
    end
  end

  // Counts of a wedge
  always_ff @(posedge clk) begin
    if (wedge_change) begin
      previous        <= current;
      previous.events <= current.events + 11'(event_to_current);
      previous.bursts <= current.bursts + 11'(burst_to_current);
      current.bank       <= bit_bank;
      current.wedge      <= bit_wedge;
      current.bits       <= 11'(bit_error);
      current.events     <= '0;
      current.bursts     <= '0;
      current.near_fails <= 11'(bit_near_fail);
    end else begin
      if (bit_valid) begin
        current.bits       <= current.bits + 11'(bit_error);
        current.near_fails <= current.near_fails + 11'(bit_near_fail);
      end
      if (event_to_current) begin
        current.events <= current.events + 11'd1;
      end
      if (burst_to_current) begin
        current.bursts <= current.bursts + 11'd1;
      end
      if (event_to_previous) begin
        previous.events <= previous.events + 11'd1;
      end
      if (burst_to_previous) begin
        previous.bursts <= previous.bursts + 11'd1;
      end
    end
  end

  // A stray lands on a wedge that is no longer held, which takes two wedge changes within the gap.
  // Only the bank, wedge and single count of a stray are registered.
  always_ff @(posedge clk) begin
    if (event_stray) begin
      if (stray_event_valid && !write_stray_event && (stray_event_wedge == event_wedge)) begin
        stray_event_events <= stray_event_events + 11'd1;
      end else begin
        stray_event_bank   <= current.bank;
        stray_event_wedge  <= event_wedge;
        stray_event_events <= 11'd1;
      end
    end
    if (burst_stray) begin
      if (stray_burst_valid && !write_stray_burst && (stray_burst_wedge == defect_wedge)) begin
        stray_burst_bursts <= stray_burst_bursts + 11'd1;
      end else begin
        stray_burst_bank   <= current.bank;
        stray_burst_wedge  <= defect_wedge;
        stray_burst_bursts <= 11'd1;
      end
    end
  end

  assign stray_event = '{bank: stray_event_bank, wedge: stray_event_wedge, bits: '0,
                         events: stray_event_events, bursts: '0, near_fails: '0};
  assign stray_burst = '{bank: stray_burst_bank, wedge: stray_burst_wedge, bits: '0,
                         events: '0, bursts: stray_burst_bursts, near_fails: '0};

  msd_lane_fifo #(.WIDTH($bits(count_t)), .DEPTH(4)) u_count_fifo (
    .clk       (clk),
    .clear     (clear),
    .push      (fifo_push),
    .push_data (fifo_data),
    .pop       (cnt_valid && cnt_ready),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (fifo_count)
  );

  assign cnt_valid  = !fifo_empty;
  assign cnt_bank   = fifo_head.bank;
  assign cnt_wedge  = fifo_head.wedge;
  assign cnt_bits   = fifo_head.bits;
  assign cnt_events = fifo_head.events;
  assign cnt_bursts = fifo_head.bursts;
  assign cnt_nf     = fifo_head.near_fails;

  // ==========================================================================
  // Span merge
  // ==========================================================================

  logic          merge_valid;
  logic [OW-1:0] merge_first;
  logic [OW-1:0] merge_last;
  logic [7:0]    merge_errors;
  logic          merge_join;
  logic [7:0]    merge_sum;

  logic          pending_valid;
  logic [OW-1:0] pending_first;
  logic [OW-1:0] pending_last;
  logic [7:0]    pending_errors;
  logic [OW:0]   pending_limit;
  logic          pad_large;
  logic [8:0]    error_sum;

  logic          span_valid;
  logic [OW-1:0] span_first;
  logic [OW-1:0] span_last;
  logic [7:0]    span_errors;
  logic          span_emit;
  logic          span_taken;

  assign pad_large = (pad_along[25:OW] != '0);
  assign error_sum = {1'b0, pending_errors} + {1'b0, defect_errors};

  always_ff @(posedge clk) begin
    if (clear) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= burst_counted;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_counted) begin
      merge_first  <= defect_first;
      merge_last   <= defect_last;
      merge_errors <= defect_errors;
      merge_join   <= pending_valid && (pad_large || ({1'b0, defect_first} <= pending_limit));
      merge_sum    <= error_sum[8] ? 8'hFF : error_sum[7:0];
    end
    pending_limit <= {1'b0, pending_last} + {1'b0, pad_along[OW-1:0]};
  end

  assign span_emit = (merge_valid && !merge_join && pending_valid) ||
                     ((end_state == END_SPAN) && pending_valid && !span_valid);

  always_ff @(posedge clk) begin
    if (clear) begin
      pending_valid <= 1'b0;
    end else if (merge_valid) begin
      pending_valid <= 1'b1;
    end else if (span_emit) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid && merge_join) begin
      pending_last   <= merge_last;
      pending_errors <= merge_sum;
    end else if (merge_valid) begin
      pending_first  <= merge_first;
      pending_last   <= merge_last;
      pending_errors <= merge_errors;
    end
  end

  // ==========================================================================
  // Record port
  // ==========================================================================

  logic          fragment_event_valid;
  logic [2:1]    fragment_event_kind;
  logic [OW-1:0] fragment_event_first;
  logic [OW-1:0] fragment_event_last;
  logic [7:0]    fragment_event_errors;
  logic [7:0]    fragment_event_wedge;

  logic          fragment_defect_valid;
  logic [2:1]    fragment_defect_kind;
  logic [OW-1:0] fragment_defect_first;
  logic [OW-1:0] fragment_defect_last;
  logic [7:0]    fragment_defect_errors;
  logic [7:0]    fragment_defect_wedge;

  logic          take_event;
  logic          take_defect;
  logic          take_end;

  assign take_event  = fragment_event_valid;
  assign take_defect = !take_event && fragment_defect_valid;
  assign span_taken  = !take_event && !take_defect && span_valid;
  assign take_end    = (end_state == END_RECORD) && !fragment_event_valid &&
                       !fragment_defect_valid && !span_valid;

  // Fragment kind: bit 0 defect, bit 1 leading, bit 2 trailing
  // Bit 0 is known from the fragment register it waits in, so only bits 2:1 are held.
  always_ff @(posedge clk) begin
    if (clear) begin
      fragment_event_valid  <= 1'b0;
      fragment_defect_valid <= 1'b0;
      span_valid            <= 1'b0;
    end else begin
      if (event_fragment) begin
        fragment_event_valid <= 1'b1;
      end else if (take_event) begin
        fragment_event_valid <= 1'b0;
      end
      if (defect_fragment) begin
        fragment_defect_valid <= 1'b1;
      end else if (take_defect) begin
        fragment_defect_valid <= 1'b0;
      end
      if (span_emit) begin
        span_valid <= 1'b1;
      end else if (span_taken) begin
        span_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_fragment) begin
      fragment_event_kind   <= {event_trail, event_lead};
      fragment_event_first  <= event_first;
      fragment_event_last   <= event_last;
      fragment_event_errors <= event_errors;
      fragment_event_wedge  <= event_wedge;
    end
    if (defect_fragment) begin
      fragment_defect_kind   <= {defect_trail, defect_lead};
      fragment_defect_first  <= defect_first;
      fragment_defect_last   <= defect_last;
      fragment_defect_errors <= defect_errors;
      fragment_defect_wedge  <= defect_wedge;
    end
    if (span_emit) begin
      span_first  <= pending_first;
      span_last   <= pending_last;
      span_errors <= pending_errors;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= take_event || take_defect || span_taken || take_end;
    end
  end

  always_ff @(posedge clk) begin
    if (take_event) begin
      rec_kind   <= {fragment_event_kind, 1'b0};
      rec_first  <= fragment_event_first;
      rec_last   <= fragment_event_last;
      rec_errors <= fragment_event_errors;
      rec_wedge  <= fragment_event_wedge;
    end else if (take_defect) begin
      rec_kind   <= {fragment_defect_kind, 1'b1};
      rec_first  <= fragment_defect_first;
      rec_last   <= fragment_defect_last;
      rec_errors <= fragment_defect_errors;
      rec_wedge  <= fragment_defect_wedge;
    end else if (span_taken) begin
      rec_kind   <= KIND_SPAN;
      rec_first  <= span_first;
      rec_last   <= span_last;
      rec_errors <= span_errors;
      rec_wedge  <= '0;
    end else if (take_end) begin
      rec_kind   <= KIND_END;
      rec_first  <= '0;
      rec_last   <= '0;
      rec_errors <= '0;
      rec_wedge  <= '0;
    end
  end

  // ==========================================================================
  // Block end
  // ==========================================================================

  // Counts reach msd_hist before the END record, so a retired block has nothing queued here
  always_ff @(posedge clk) begin
    if (clear) begin
      end_state <= END_IDLE;
      end_timer <= '0;
      end_done  <= 1'b0;
    end else begin
      end_done <= 1'b0;
      case (end_state)
        END_IDLE: begin
          if (end2_valid) begin
            end_state <= END_WAIT;
            end_timer <= 3'd4;
          end
        end
        END_WAIT: begin
          end_timer <= end_timer - 3'd1;
          if (end_timer == 3'd1) begin
            end_state <= END_SPAN;
          end
        end
        END_SPAN: begin
          if (!pending_valid || span_emit) begin
            end_state <= END_COUNTS;
          end
        end
        END_COUNTS: begin
          if (!current_valid && !previous_valid && !stray_event_valid && !stray_burst_valid) begin
            end_state <= END_DRAIN;
          end
        end
        END_DRAIN: begin
          if (fifo_empty) begin
            end_state <= END_RECORD;
          end
        end
        END_RECORD: begin
          if (take_end) begin
            end_state <= END_IDLE;
            end_done  <= 1'b1;
          end
        end
        default: begin
          end_state <= END_IDLE;
        end
      endcase
    end
  end

  assign busy = bit_valid || end1_valid || end2_valid || event_open || defect_open || event_close ||
                defect_close || (end_state != END_IDLE) || end_done || current_valid || previous_valid ||
                stray_event_valid || stray_burst_valid || !fifo_empty || merge_valid || pending_valid ||
                fragment_event_valid || fragment_defect_valid || span_valid || rec_valid ||
                (class_pulse != '0);

endmodule
