// ==============================================================================
// msd_dispatch.sv    Block cutter and lane dispatcher
// ==============================================================================

module msd_dispatch
  import msd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start,

  // Word events from the store
  input  logic             st_valid,
  input  logic             st_word,
  input  logic             st_lost,
  input  logic [6:0]       st_slot,
  input  logic [5:0]       st_count,
  input  logic             st_end,
  input  logic             st_final,

  // Block descriptors
  output logic [LANES-1:0] blk_valid,
  input  logic [LANES-1:0] blk_ready,
  input  logic [LANES-1:0] lane_room,
  input  logic [LANES-1:0] lane_sample,
  output logic [6:0]       blk_first_slot,
  output logic             blk_has_warmup,
  output logic [5:0]       blk_new_words,
  output logic [5:0]       blk_last_count,
  output logic             blk_has_tail,
  output logic [5:0]       blk_tail_count,
  output logic [25:0]      blk_start_pos,
  output logic             blk_bank,

  // Order queue
  output logic             ord_valid,
  input  logic             ord_ready,
  output logic [1:0]       ord_type,
  output logic [2:0]       ord_lane,
  output logic [19:0]      ord_track,
  output logic             ord_bank,

  // Bank bookkeeping
  output logic             bank_take,
  output logic             take_bank,
  output logic [19:0]      take_track,
  output logic             block_dispatched,
  output logic             dispatched_bank,
  output logic             track_ended,
  output logic             ended_bank,
  input  logic [1:0]       bank_active,

  // Store hold
  output logic             hold_valid,
  output logic [6:0]       hold_slot,

  // Status
  output logic [1:0]       discarded_block,
  output logic             full_discard,
  output logic             dispatch_idle
);

  localparam int WORDS = block_words(LANES);
  localparam int DEPTH = 16;
  localparam int GUARD = 4;

  typedef struct packed {
    logic        final_entry;
    logic        discard;
    logic        first_block;
    logic        ends_track;
    logic [6:0]  first_slot;
    logic        has_warmup;
    logic [5:0]  new_words;
    logic [5:0]  last_count;
    logic        has_tail;
    logic [5:0]  tail_count;
    logic [19:0] more_tracks;
  } block_entry_t;

  // ----------------------------------------------------------------------------
  // Cutter state
  // ----------------------------------------------------------------------------
  logic         track_open_q;
  logic         last_written_q;
  logic [6:0]   last_slot_q;
  logic         wait_valid_q;
  block_entry_t open_q;
  block_entry_t wait_q;

  logic         event_word;
  logic         event_end;
  logic         event_final;
  logic         new_block;
  logic         open_full;
  block_entry_t open_next;
  block_entry_t wait_tailed;
  block_entry_t last_entry;
  block_entry_t final_entry;
  logic         push_first;
  logic         push_second;
  block_entry_t first_entry;
  block_entry_t second_entry;

  assign event_word  = st_valid && st_word;
  assign event_end   = st_valid && st_end;
  assign event_final = st_valid && st_final;
  assign new_block   = !track_open_q || wait_valid_q;

  // Open block after this word
  always_comb begin
    open_next = open_q;
    if (event_word) begin
      if (new_block) begin
        open_next.final_entry = 1'b0;
        open_next.discard     = st_lost;
        open_next.first_block = !track_open_q;
        open_next.ends_track  = 1'b0;
        open_next.has_warmup  = track_open_q && last_written_q;
        open_next.first_slot  = (track_open_q && last_written_q) ? last_slot_q : st_slot;
        open_next.new_words   = 6'd1;
        open_next.last_count  = st_count;
        open_next.has_tail    = 1'b0;
        open_next.tail_count  = 6'd0;
        open_next.more_tracks = 20'd0;
      end else begin
        open_next.discard    = open_q.discard || st_lost;
        open_next.new_words  = open_q.new_words + 6'd1;
        open_next.last_count = st_count;
      end
    end
  end

  assign open_full = event_word && (open_next.new_words == 6'(WORDS));

  // Waiting block closed by its tail word
  always_comb begin
    wait_tailed            = wait_q;
    wait_tailed.has_tail   = !st_lost;
    wait_tailed.tail_count = st_count;
  end

  // Last block of a track, closed without a tail
  always_comb begin
    if (event_word) begin
      last_entry = open_next;
    end else if (wait_valid_q) begin
      last_entry = wait_q;
    end else begin
      last_entry = open_q;
    end
    last_entry.ends_track = 1'b1;
    last_entry.has_tail   = 1'b0;
    last_entry.tail_count = 6'd0;
  end

  always_comb begin
    final_entry             = '0;
    final_entry.final_entry = 1'b1;
  end

  // Up to two entries per event: a tailed block, then a track's last block
  always_comb begin
    push_first   = 1'b0;
    push_second  = 1'b0;
    first_entry  = wait_tailed;
    second_entry = last_entry;
    if (event_word && track_open_q && wait_valid_q) begin
      push_first  = 1'b1;
      push_second = event_end;
    end else if (event_end) begin
      push_first  = 1'b1;
      first_entry = last_entry;
    end else if (event_final) begin
      push_first  = 1'b1;
      first_entry = final_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      track_open_q   <= 1'b0;
      wait_valid_q   <= 1'b0;
      last_written_q <= 1'b0;
    end else begin
      if (event_word) begin
        track_open_q   <= 1'b1;
        last_written_q <= !st_lost;
        wait_valid_q   <= open_full;
      end
      if (event_end) begin
        track_open_q <= 1'b0;
        wait_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_word) begin
      last_slot_q <= st_slot;
    end
  end

  // Open and waiting block clock gates
  logic open_enable;
  logic open_clk;
  logic wait_enable;
  logic wait_clk;

  assign open_enable = event_word && !open_full;
  assign wait_enable = event_word && open_full;

  msd_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (open_enable),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  msd_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (wait_enable),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge open_clk) begin
    open_q <= open_next;
  end

  always_ff @(posedge wait_clk) begin
    wait_q <= open_next;
  end

  // ----------------------------------------------------------------------------
  // Entry queue
  // ----------------------------------------------------------------------------
  // Sixteen entries cover the blocks that the store holds plus the discarded
  // blocks of a full-rate input while a first block waits for its bank. Every
  // entry holds from its first slot on.
  block_entry_t [DEPTH-1:0] queue_q;
  logic [3:0]               write_pointer_q;
  logic [3:0]               read_pointer_q;
  logic [4:0]               queue_count_q;
  logic                     pop;
  block_entry_t             head;
  logic                     head_valid;
  logic [3:0]               tail_pointer;
  logic                     tail_open_q;
  logic [19:0]              tail_more_q;
  logic [19:0]              merged_more;
  logic                     merged_ends;
  logic                     queue_guard;
  logic                     guard_first;
  logic                     merge_first;
  logic                     merge_second;
  logic                     write_first;
  logic                     write_second;
  logic                     track_discard_q;
  block_entry_t             guarded_first;
  block_entry_t             guarded_second;

  assign head         = queue_q[read_pointer_q];
  assign head_valid   = (queue_count_q != 5'd0);
  assign tail_pointer = write_pointer_q - 4'd1;

  // Queue guard
  // Short tracks can arrive faster than their banks turn over, and a first
  // block can wait for its bank for as long as the lanes take to finish the
  // older track. Above the guard every new block is discarded and folded into
  // a discarded tail entry, or into the one entry written in that cycle, so
  // that a guard period adds at most one entry besides the final one and the
  // queue never holds more than 16. A folded entry keeps the number of track
  // starts after its own block in more_tracks, which wraps with the track
  // number, and is issued one track at a time.
  assign queue_guard  = (queue_count_q > 5'(DEPTH - GUARD));
  assign guard_first  = queue_guard && push_first && !first_entry.final_entry;
  assign merge_first  = guard_first && tail_open_q;
  assign merge_second = queue_guard && push_second;
  assign write_first  = push_first && !merge_first;
  assign write_second = push_second && !merge_second;

  always_comb begin
    guarded_first  = first_entry;
    guarded_second = second_entry;
    if ((queue_guard || track_discard_q) && !first_entry.final_entry) begin
      guarded_first.discard = 1'b1;
    end
    if (queue_guard || track_discard_q) begin
      guarded_second.discard = 1'b1;
    end
    if (merge_second) begin
      guarded_first.ends_track = 1'b1;
    end
  end

  assign merged_more = tail_more_q + 20'(first_entry.first_block);
  assign merged_ends = first_entry.ends_track || merge_second;

  // Tail entry's fold state, kept beside the queue so that no entry is read
  // back for a fold
  always_ff @(posedge clk) begin
    if (rst || start) begin
      tail_open_q <= 1'b0;
      tail_more_q <= 20'd0;
    end else if (write_second) begin
      tail_open_q <= guarded_second.discard;
      tail_more_q <= 20'd0;
    end else if (write_first) begin
      tail_open_q <= guarded_first.discard && !first_entry.final_entry;
      tail_more_q <= 20'd0;
    end else if (merge_first) begin
      tail_more_q <= merged_more;
    end
  end

  // A folded block leaves the issue's word count behind, so the rest of a
  // track that stays open after a fold is discarded too.
  always_ff @(posedge clk) begin
    if (rst || start || event_end) begin
      track_discard_q <= 1'b0;
    end else if (merge_first) begin
      track_discard_q <= 1'b1;
    end
  end

  // Entry clock gates
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         load_first;
    logic         load_second;
    logic         load_merge;
    logic         entry_enable;
    logic         entry_clk;
    block_entry_t entry_q;

    assign load_first   = write_first && (write_pointer_q == 4'(e));
    assign load_second  = write_second && (4'(write_pointer_q + 4'd1) == 4'(e));
    assign load_merge   = merge_first && (tail_pointer == 4'(e));
    assign entry_enable = load_first || load_second || load_merge;

    msd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load_first) begin
        entry_q <= guarded_first;
      end
      if (load_second) begin
        entry_q <= guarded_second;
      end
      if (load_merge) begin
        entry_q.more_tracks <= merged_more;
        entry_q.ends_track  <= merged_ends;
      end
    end

    assign queue_q[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      write_pointer_q <= 4'd0;
      read_pointer_q  <= 4'd0;
      queue_count_q   <= 5'd0;
    end else begin
      write_pointer_q <= write_pointer_q + 4'(write_first) + 4'(write_second);
      read_pointer_q  <= read_pointer_q + 4'(pop);
      queue_count_q   <= queue_count_q + 5'(write_first) + 5'(write_second) - 5'(pop);
    end
  end

  // ----------------------------------------------------------------------------
  // Issue
  // ----------------------------------------------------------------------------
  logic             end_pending_q;
  logic [19:0]      end_track_q;
  logic [19:0]      issue_track_q;
  logic [20:0]      issue_word_q;
  logic [2:0]       lane_round_q;
  logic [LANES-1:0] lane_open;
  logic [LANES-1:0] lane_pick;
  logic             lane_any;
  logic [2:0]       lane_index;
  logic             head_block;
  logic             bank_wait;
  logic             issue_block;
  logic             issue_discard;
  logic             issue_final;
  logic             issue_end;
  logic             head_more;
  logic             head_first;
  logic             head_ends;
  logic [19:0]      head_track_q;

  // Lane loads: samples dispatched to a lane and not yet processed. A block
  // goes to the least loaded lane, which runs dry first; round robin only
  // serves when that lane cannot take it. Plain rotation leaves a lane idle
  // after a short last block or a discarded block while the others queue.
  logic [LANES-1:0][12:0] lane_load_q;
  logic [2:0]             lane_least_q;
  logic [2:0]             lane_least;
  logic [7:0][12:0]       tree_value;
  logic [7:0][2:0]        tree_index;
  logic [LANES-1:0]       load_add_q;
  logic [12:0]            load_amount_q;

  // The dispatch is counted a cycle late, which keeps the adders off the
  // issue path.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      load_add_q <= '0;
    end else begin
      load_add_q <= blk_valid & blk_ready;
    end
  end

  always_ff @(posedge clk) begin
    load_amount_q <= {2'd0, 6'(head.has_warmup) + head.new_words + 6'(head.has_tail), 5'd0};
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      lane_load_q <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (load_add_q[i]) begin
          lane_load_q[i] <= lane_load_q[i] + load_amount_q - 13'(lane_sample[i] && (lane_load_q[i] != 13'd0));
        end else if (lane_sample[i] && (lane_load_q[i] != 13'd0)) begin
          lane_load_q[i] <= lane_load_q[i] - 13'd1;
        end
      end
    end
  end

  // Minimum tree, ties to the lower lane
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tree_value[i] = (i < LANES) ? lane_load_q[i % LANES] : 13'h1FFF;
      tree_index[i] = 3'(i);
    end
    for (int step = 1; step < 8; step = 2 * step) begin
      for (int i = 0; i + step < 8; i = i + 2 * step) begin
        if (tree_value[i + step] < tree_value[i]) begin
          tree_value[i] = tree_value[i + step];
          tree_index[i] = tree_index[i + step];
        end
      end
    end
    lane_least = tree_index[0];
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      lane_least_q <= 3'd0;
    end else begin
      lane_least_q <= lane_least;
    end
  end

  assign lane_open = blk_ready & lane_room;

  always_comb begin
    lane_pick  = '0;
    lane_any   = 1'b0;
    lane_index = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      if (lane_open[i] && (lane_least_q == 3'(i))) begin
        lane_pick[i] = 1'b1;
        lane_index   = 3'(i);
        lane_any     = 1'b1;
      end
    end
    for (int n = 0; n < LANES; n++) begin
      for (int i = 0; i < LANES; i++) begin
        if (!lane_any && lane_open[i] && ((32'(lane_round_q) + n) % LANES == i)) begin
          lane_pick[i] = 1'b1;
          lane_index   = 3'(i);
          lane_any     = 1'b1;
        end
      end
    end
  end

  // Tracks of a folded entry after its first each start with a first block.
  assign head_more     = (head_track_q != head.more_tracks);
  assign head_first    = head.first_block || (head_track_q != 20'd0);
  assign head_ends     = head.ends_track || head_more;

  // The first block of a track waits while its bank still counts an older track.
  assign head_block    = head_valid && !head.final_entry && !end_pending_q;
  assign bank_wait     = head_first && bank_active[issue_track_q[0]];
  assign issue_end     = end_pending_q && ord_ready;
  assign issue_final   = head_valid && head.final_entry && !end_pending_q && ord_ready;
  assign issue_discard = head_block && !bank_wait && head.discard && ord_ready;
  assign issue_block   = head_block && !bank_wait && !head.discard && lane_any && ord_ready;
  assign pop           = issue_final || (issue_discard && !head_more) || issue_block;

  always_comb begin
    ord_valid = 1'b0;
    ord_type  = ORDER_BLOCK;
    ord_lane  = lane_index;
    ord_track = issue_track_q;
    ord_bank  = issue_track_q[0];
    if (end_pending_q) begin
      ord_valid = 1'b1;
      ord_type  = ORDER_TRACK_END;
      ord_track = end_track_q;
      ord_bank  = end_track_q[0];
    end else if (head_valid && head.final_entry) begin
      ord_valid = 1'b1;
      ord_type  = ORDER_FINAL;
    end else if (head_block && !bank_wait) begin
      ord_valid = head.discard || lane_any;
      ord_type  = head.discard ? ORDER_DISCARD : ORDER_BLOCK;
    end
  end

  assign blk_valid      = (head_block && !bank_wait && !head.discard && ord_ready) ? lane_pick : '0;
  assign blk_first_slot = head.first_slot;
  assign blk_has_warmup = head.has_warmup;
  assign blk_new_words  = head.new_words;
  assign blk_last_count = head.last_count;
  assign blk_has_tail   = head.has_tail;
  assign blk_tail_count = head.tail_count;
  assign blk_start_pos  = {issue_word_q, 5'd0};
  assign blk_bank       = issue_track_q[0];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      end_pending_q <= 1'b0;
      lane_round_q  <= 3'd0;
    end else begin
      if (issue_end) begin
        end_pending_q <= 1'b0;
      end else if ((issue_block || issue_discard) && head_ends) begin
        end_pending_q <= 1'b1;
      end
      if (issue_block) begin
        lane_round_q <= (lane_index == 3'(LANES - 1)) ? 3'd0 : lane_index + 3'd1;
      end
    end
  end

  // Tracks issued from a folded entry
  always_ff @(posedge clk) begin
    if (rst || start) begin
      head_track_q <= 20'd0;
    end else if (issue_discard) begin
      head_track_q <= head_more ? head_track_q + 20'd1 : 20'd0;
    end
  end

  // Issue clock gates
  logic word_enable;
  logic word_clk;
  logic track_enable;
  logic track_clk;

  // Reset and start clear the track number and start word, so both enables carry them.
  assign word_enable  = rst || start || issue_block || issue_discard;
  assign track_enable = rst || start || ((issue_block || issue_discard) && head_ends);

  msd_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  msd_clock_gate u_track_gate (
    .clk         (clk),
    .enable      (track_enable),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  // Track number and start word follow the issued entries.
  always_ff @(posedge word_clk) begin
    if (rst || start) begin
      issue_word_q <= 21'd0;
    end else if (head_ends) begin
      issue_word_q <= 21'd0;
    end else begin
      issue_word_q <= issue_word_q + 21'(head.new_words);
    end
  end

  always_ff @(posedge track_clk) begin
    if (rst || start) begin
      issue_track_q <= 20'd0;
    end else begin
      issue_track_q <= issue_track_q + 20'd1;
    end
  end

  // The end track shares the track gate but has no reset, so it keeps its
  // load condition and holds through a reset or start.
  always_ff @(posedge track_clk) begin
    if ((issue_block || issue_discard) && head_ends) begin
      end_track_q <= issue_track_q;
    end
  end

  // ----------------------------------------------------------------------------
  // Bookkeeping pulses
  // ----------------------------------------------------------------------------
  // A folded block is counted when it folds, and an entry's own block when
  // its first track issues.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      bank_take          <= 1'b0;
      block_dispatched   <= 1'b0;
      track_ended        <= 1'b0;
      discarded_block    <= 2'd0;
      full_discard       <= 1'b0;
    end else begin
      bank_take          <= (issue_block || issue_discard) && head_first;
      block_dispatched   <= issue_block;
      track_ended        <= issue_end;
      discarded_block    <= 2'(issue_discard && (head_track_q == 20'd0)) + 2'(merge_first) + 2'(merge_second);
      full_discard       <= queue_guard && ((push_first && !first_entry.final_entry) || push_second);
    end
  end

  always_ff @(posedge clk) begin
    take_bank       <= issue_track_q[0];
    take_track      <= issue_track_q;
    dispatched_bank <= issue_track_q[0];
    ended_bank      <= end_track_q[0];
  end

  // ----------------------------------------------------------------------------
  // Store hold
  // ----------------------------------------------------------------------------
  // Delayed by two cycles so that a lane that takes a block has raised its own
  // hold before the dispatcher lets go of the slots.
  logic             hold_now_valid;
  logic [6:0]       hold_now_slot;
  logic [1:0]       hold_valid_q;
  logic [1:0][6:0]  hold_slot_q;

  always_comb begin
    hold_now_valid = 1'b1;
    if (head_valid && !head.final_entry) begin
      hold_now_slot = head.first_slot;
    end else if (wait_valid_q) begin
      hold_now_slot = wait_q.first_slot;
    end else begin
      hold_now_slot  = open_q.first_slot;
      hold_now_valid = track_open_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid_q <= '0;
    end else begin
      hold_valid_q <= {hold_valid_q[0], hold_now_valid};
    end
  end

  always_ff @(posedge clk) begin
    hold_slot_q <= {hold_slot_q[0], hold_now_slot};
  end

  assign hold_valid = hold_valid_q[1];
  assign hold_slot  = hold_slot_q[1];

  assign dispatch_idle = !st_valid && !track_open_q && !head_valid && !end_pending_q;

endmodule
