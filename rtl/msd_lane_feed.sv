// ============================================================================
// msd_lane_feed.sv    Lane feed: word fetch and sample shift
// ============================================================================

module msd_lane_feed #(
  parameter int OFFSET_WIDTH = 10
) (
  input  logic                    clk,
  input  logic                    clear,

  // Block descriptor
  input  logic                    blk_valid,
  output logic                    blk_ready,
  input  logic [6:0]              blk_first_slot,
  input  logic                    blk_has_warmup,
  input  logic [5:0]              blk_new_words,
  input  logic [5:0]              blk_last_count,
  input  logic                    blk_has_tail,
  input  logic [5:0]              blk_tail_count,
  input  logic                    blk_bank,

  // Sample store read port
  output logic                    rd_req,
  output logic [6:0]              rd_slot,
  input  logic                    rd_grant,
  input  logic                    rd_valid,
  input  logic [228:0]            rd_data,
  output logic                    hold_valid,
  output logic [6:0]              hold_slot,

  // Block information to the decoder
  output logic                    info_push,
  output logic                    info_has_warmup,
  output logic [OFFSET_WIDTH-1:0] info_new_samples,
  output logic [OFFSET_WIDTH-1:0] info_decided,
  output logic                    info_bank,
  input  logic                    info_full,

  // Word tags to the decoder
  output logic                    tag_push,
  output logic [36:0]             tag_data,
  input  logic                    tag_full,

  // Sample stream
  output logic                    sample_valid,
  output logic                    sample_first,
  output logic                    sample_last,
  output logic [5:0]              sample_value,
  input  logic                    end_done,

  output logic                    busy
);

  // ==========================================================================
  // Queued block
  // ==========================================================================

  logic                    queued_valid;
  logic                    queued_summed;
  logic [6:0]              queued_first_slot;
  logic                    queued_has_warmup;
  logic [5:0]              queued_new_words;
  logic [5:0]              queued_last_count;
  logic                    queued_has_tail;
  logic [5:0]              queued_tail_count;
  logic                    queued_bank;
  logic [OFFSET_WIDTH-1:5] queued_new_high;
  logic [OFFSET_WIDTH-1:0] queued_new_samples;
  logic [4:0]              queued_tail_used;
  logic [OFFSET_WIDTH:0]   queued_sum;

  logic                    fetch_valid;
  logic                    fetch_load;

  assign blk_ready  = !queued_valid;
  assign fetch_load = queued_valid && queued_summed && !fetch_valid && !info_full;

  always_ff @(posedge clk) begin
    if (clear) begin
      queued_valid  <= 1'b0;
      queued_summed <= 1'b0;
    end else if (blk_valid && blk_ready) begin
      queued_valid  <= 1'b1;
      queued_summed <= 1'b0;
    end else if (fetch_load) begin
      queued_valid  <= 1'b0;
    end else if (queued_valid) begin
      queued_summed <= 1'b1;
    end
  end

  // New samples are whole words plus the last count, so the low five bits
  // are not registered twice.
  assign queued_new_samples = {queued_new_high, queued_last_count[4:0]};

  // Decided bits need 31 later samples in the same block, so only tail samples up to 31 count
  always_ff @(posedge clk) begin
    if (blk_valid && blk_ready) begin
      queued_first_slot  <= blk_first_slot;
      queued_has_warmup  <= blk_has_warmup;
      queued_new_words   <= blk_new_words;
      queued_last_count  <= blk_last_count;
      queued_has_tail    <= blk_has_tail;
      queued_tail_count  <= blk_tail_count;
      queued_bank        <= blk_bank;
      queued_new_high    <= (OFFSET_WIDTH - 5)'(blk_new_words - 6'd1) + (OFFSET_WIDTH - 5)'(blk_last_count[5]);
      if (!blk_has_tail) begin
        queued_tail_used <= 5'd0;
      end else if (blk_tail_count >= 6'd31) begin
        queued_tail_used <= 5'd31;
      end else begin
        queued_tail_used <= blk_tail_count[4:0];
      end
    end else if (queued_valid && !queued_summed) begin
      queued_sum <= {1'b0, queued_new_samples} + (OFFSET_WIDTH + 1)'(queued_tail_used);
    end
  end

  // ==========================================================================
  // Fetch
  // ==========================================================================

  typedef enum logic [1:0] {
    PHASE_WARMUP,
    PHASE_NEW,
    PHASE_TAIL
  } phase_t;

  phase_t     fetch_phase;
  logic [6:0] fetch_slot;
  logic [5:0] fetch_new_left;
  logic [5:0] fetch_tag_left;
  logic [5:0] fetch_last_count;
  logic       fetch_has_tail;
  logic [5:0] fetch_tail_count;
  logic       fetch_first;

  logic       request;
  logic       outstanding;
  logic [6:0] pending_slot;
  logic [5:0] pending_count;
  logic       pending_first;
  logic       pending_last;
  logic       pending_tag;

  logic [5:0] word_count;
  logic       word_last;
  logic       word_tag;
  logic       grant;
  logic       buffer_free;

  // Packed arrays keep the buffers plain registers. Unpacked, they were
  // mapped as a memory, which copied shift_select into an unnamed register.
  logic [1:0]        buffer_valid;
  logic [1:0][191:0] buffer_data;
  logic [1:0][5:0]   buffer_count;
  logic [1:0]        buffer_first;
  logic [1:0]        buffer_last;

  // Word in hand
  always_comb begin
    word_count = 6'd32;
    word_last  = 1'b0;
    word_tag   = 1'b0;
    case (fetch_phase)
      PHASE_NEW: begin
        word_tag = (fetch_tag_left != 6'd0);
        if (fetch_new_left == 6'd1) begin
          word_count = fetch_last_count;
          word_last  = !fetch_has_tail;
        end
      end
      PHASE_TAIL: begin
        word_count = fetch_tail_count;
        word_last  = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign grant       = request && rd_grant;
  assign buffer_free = !(buffer_valid[0] && buffer_valid[1]);

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_valid <= 1'b0;
      request     <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      if (fetch_load) begin
        fetch_valid <= 1'b1;
      end else if (grant && word_last) begin
        fetch_valid <= 1'b0;
      end

      if (grant) begin
        request <= 1'b0;
      end else if (fetch_valid && !request && !outstanding && buffer_free && !(word_tag && tag_full)) begin
        request <= 1'b1;
      end

      if (grant) begin
        outstanding <= 1'b1;
      end else if (rd_valid) begin
        outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_phase      <= queued_has_warmup ? PHASE_WARMUP : PHASE_NEW;
      fetch_slot       <= queued_first_slot;
      fetch_new_left   <= queued_new_words;
      fetch_tag_left   <= queued_sum[OFFSET_WIDTH:5];
      fetch_last_count <= queued_last_count;
      fetch_has_tail   <= queued_has_tail;
      fetch_tail_count <= queued_tail_count;
      fetch_first      <= 1'b1;
    end else if (grant) begin
      fetch_slot  <= fetch_slot + 7'd1;
      fetch_first <= 1'b0;
      case (fetch_phase)
        PHASE_WARMUP: begin
          fetch_phase <= PHASE_NEW;
        end
        PHASE_NEW: begin
          fetch_new_left <= fetch_new_left - 6'd1;
          if (word_tag) begin
            fetch_tag_left <= fetch_tag_left - 6'd1;
          end
          if (fetch_new_left == 6'd1) begin
            fetch_phase <= PHASE_TAIL;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      pending_slot  <= fetch_slot;
      pending_count <= word_count;
      pending_first <= fetch_first;
      pending_last  <= word_last;
      pending_tag   <= word_tag;
    end
  end

  assign rd_req  = request;
  assign rd_slot = fetch_slot;

  // Oldest slot still needed
  always_comb begin
    hold_valid = 1'b1;
    if (outstanding) begin
      hold_slot = pending_slot;
    end else if (fetch_valid) begin
      hold_slot = fetch_slot;
    end else if (queued_valid) begin
      hold_slot = queued_first_slot;
    end else begin
      hold_valid = 1'b0;
      hold_slot  = '0;
    end
  end

  // Block information and tags
  always_ff @(posedge clk) begin
    if (clear) begin
      info_push <= 1'b0;
      tag_push  <= 1'b0;
    end else begin
      info_push <= fetch_load;
      tag_push  <= rd_valid && pending_tag;
    end
  end

  logic [OFFSET_WIDTH-1:5] info_new_high;

  assign info_new_samples = {info_new_high, fetch_last_count[4:0]};

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      info_has_warmup  <= queued_has_warmup;
      info_new_high    <= queued_new_high;
      info_bank        <= queued_bank;
      if (queued_sum > (OFFSET_WIDTH + 1)'(31)) begin
        info_decided <= OFFSET_WIDTH'(queued_sum - (OFFSET_WIDTH + 1)'(31));
      end else begin
        info_decided <= '0;
      end
    end
    if (rd_valid) begin
      tag_data <= rd_data[228:192];
    end
  end

  // ==========================================================================
  // Staging buffers and shift
  // ==========================================================================

  // A block end waits until the decoder has finished the previous one, which only
  // stalls blocks shorter than the detector pipeline

  logic       shift_select;
  logic [4:0] shift_index;
  logic       end_pending;
  logic       load_target;
  logic       word_end;
  logic       block_end;
  logic       shift;

  assign load_target = buffer_valid[shift_select] ? !shift_select : shift_select;
  assign word_end    = ({1'b0, shift_index} == buffer_count[shift_select] - 6'd1);
  assign block_end   = word_end && buffer_last[shift_select];
  assign shift       = buffer_valid[shift_select] && !(block_end && end_pending);

  always_ff @(posedge clk) begin
    if (clear) begin
      buffer_valid[0] <= 1'b0;
      buffer_valid[1] <= 1'b0;
      shift_select    <= 1'b0;
      shift_index     <= '0;
      end_pending     <= 1'b0;
      sample_valid    <= 1'b0;
    end else begin
      if (shift && word_end) begin
        buffer_valid[shift_select] <= 1'b0;
        shift_select               <= !shift_select;
        shift_index                <= '0;
      end else if (shift) begin
        shift_index <= shift_index + 5'd1;
      end
      if (rd_valid) begin
        buffer_valid[load_target] <= 1'b1;
      end

      if (shift && block_end) begin
        end_pending <= 1'b1;
      end else if (end_done) begin
        end_pending <= 1'b0;
      end

      sample_valid <= shift;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      buffer_data[load_target]  <= rd_data[191:0];
      buffer_count[load_target] <= pending_count;
      buffer_first[load_target] <= pending_first;
      buffer_last[load_target]  <= pending_last;
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      sample_value <= buffer_data[shift_select][6*shift_index +: 6];
      sample_first <= buffer_first[shift_select] && (shift_index == 5'd0);
      sample_last  <= block_end;
    end
  end

  assign busy = queued_valid || fetch_valid || request || outstanding || buffer_valid[0] ||
                buffer_valid[1] || sample_valid || info_push || tag_push || end_pending;

endmodule
