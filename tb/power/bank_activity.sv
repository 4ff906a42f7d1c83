// ==============================================================================
// bank_activity.sv    Register banks of msd and their load conditions
// ==============================================================================
// A bank's condition is the OR of every condition that assigns any of its
// flops, clears and resets included. A name that the RTL does not have stops
// the build, so no bank can count nothing unnoticed.

`define BANK_(a_mod, a_inst, a_clk, a_dom, a_kind, a_src, a_load, a_value) \
  `BANKW_(a_mod, a_inst, a_clk, a_dom, a_kind, a_src, $bits(a_value), a_load, a_value)
`define BANKW_(a_mod, a_inst, a_clk, a_dom, a_kind, a_src, a_width, a_load, a_value) \
  bind a_mod bank_ctr #(.STRIDE(a_width), .DOM(a_dom), .KIND(a_kind), .NAME(`"a_inst`"), .SRC(a_src), \
                      .COND(`"a_load`"), .SIGS(`"a_value`"), .CLKN(`"a_clk`")) a_inst (.clk(a_clk), .load(a_load), .value(a_value));

// A bank with a load condition, and one without (every edge of its clock)
`define BANK(a_mod, a_inst, a_clk, a_src, a_load, a_value)    `BANK_(a_mod, a_inst, a_clk, 0, "en", a_src, a_load, a_value)
`define NOEN(a_mod, a_inst, a_clk, a_src, a_value)          `BANK_(a_mod, a_inst, a_clk, 0, "noen", a_src, 1'b1, a_value)
`define BANKRP(a_mod, a_inst, a_clk, a_src, a_load, a_value)  `BANK_(a_mod, a_inst, a_clk, 1, "en", a_src, a_load, a_value)
`define NOENRP(a_mod, a_inst, a_clk, a_src, a_value)        `BANK_(a_mod, a_inst, a_clk, 1, "noen", a_src, 1'b1, a_value)
// Flops of a child instance: the width is given, as a parameter cannot take
// $bits of a hierarchical name (the counter checks it against the port)
`define NOENW(a_mod, a_inst, a_clk, a_src, a_width, a_value)   `BANKW_(a_mod, a_inst, a_clk, 0, "noen", a_src, a_width, 1'b1, a_value)
`define NOENRPW(a_mod, a_inst, a_clk, a_src, a_width, a_value) `BANKW_(a_mod, a_inst, a_clk, 1, "noen", a_src, a_width, 1'b1, a_value)

// N alike entries packed in one vector, entry e at [e*W +: W]; GROUPF counts only
// the field [FLO +: FW] of each entry
`define GROUP(a_mod, a_inst, a_clk, a_src, a_n, a_loads, a_value) \
  bind a_mod bank_ctr #(.N(a_n), .STRIDE($bits(a_value) / (a_n)), .NAME(`"a_inst`"), .SRC(a_src), .COND(`"a_loads`"), \
                      .SIGS(`"a_value`"), .CLKN(`"a_clk`")) a_inst (.clk(a_clk), .load(a_loads), .value(a_value));
`define GROUPW(a_mod, a_inst, a_clk, a_src, a_n, a_stride, a_loads, a_value) \
  bind a_mod bank_ctr #(.N(a_n), .STRIDE(a_stride), .NAME(`"a_inst`"), .SRC(a_src), .COND(`"a_loads`"), \
                      .SIGS(`"a_value`"), .CLKN(`"a_clk`")) a_inst (.clk(a_clk), .load(a_loads), .value(a_value));
`define GROUPF(a_mod, a_inst, a_clk, a_src, a_n, a_flo, a_fw, a_loads, a_value) \
  bind a_mod bank_ctr #(.N(a_n), .STRIDE($bits(a_value) / (a_n)), .FLO(a_flo), .FW(a_fw), .NAME(`"a_inst`"), .SRC(a_src), \
                      .COND(`"a_loads`"), .SIGS(`"a_value`"), .CLKN(`"a_clk`")) a_inst (.clk(a_clk), .load(a_loads), .value(a_value));

// Entries of an unpacked array
`define GROUPU(a_mod, a_inst, a_clk, a_src, a_loads, a_array) \
  bind a_mod bank_ctr_u #(.N($size(a_array)), .STRIDE($bits(a_array[0])), .NAME(`"a_inst`"), .SRC(a_src), .COND(`"a_loads`"), \
                        .SIGS(`"a_array`"), .CLKN(`"a_clk`")) a_inst (.clk(a_clk), .load(a_loads), .value(a_array));

// An existing clock gate
`define GATE(a_mod, a_inst, a_src, a_enable) \
  bind a_mod gate_ctr #(.NAME(`"a_inst`"), .SRC(a_src), .COND(`"a_enable`")) a_inst (.gated_clk(gated_clk));

// ==============================================================================
// Top: reset synchronisers (each in its own domain)
// ==============================================================================
`NOENW(msd, rst_core_sync, clk, "msd_reset_sync.sv:16", 2, {u_rst_core.stage1_q, u_rst_core.stage2_q})
`NOENRPW(msd, rst_port_sync, rp_clk, "msd_reset_sync.sv:16", 2, {u_rst_port.stage1_q, u_rst_port.stage2_q})

// ==============================================================================
// Pass-through
// ==============================================================================
`NOEN(msd_passthru, stages, clk, "msd_passthru.sv:15", {stage1_q, stage2_q})

// ==============================================================================
// Sample input
// ==============================================================================
`NOEN(msd_sample_in, beat_valid,  clk, "msd_sample_in.sv:44", beat_valid_q)
`NOEN(msd_sample_in, beat_port,   clk, "msd_sample_in.sv:52", {beat_data_q, beat_wedge_q, beat_sync_q})
`BANK(msd_sample_in, seen_change, clk, "msd_sample_in.sv:152", rst || start || new_track || wedge_change, seen_change_q)
`BANK(msd_sample_in, change_distance, clk, "msd_sample_in.sv:152",
      rst || start || new_track || wedge_change || (same_track_beat && (change_distance_q < 7'd64)), change_distance_q)
`NOEN(msd_sample_in, wedge_short_q, clk, "msd_sample_in.sv:158", wedge_short)
`BANK(msd_sample_in, in_track, clk, "msd_sample_in.sv:174", rst || start || new_track || end_scan, in_track_q)
`BANK(msd_sample_in, track,    clk, "msd_sample_in.sv:174", rst || start || (new_track && in_track_q), track_q)
`BANK(msd_sample_in, fill,     clk, "msd_sample_in.sv:188", rst || start || new_track || same_track_beat || end_scan, fill_q)
`BANK(msd_sample_in, word,     clk, "msd_sample_in.sv:198", new_track || same_track_beat,
      {prbs_q, last_wedge_q, word_samples_q})
`BANK(msd_sample_in, tag_word, clk, "msd_sample_in.sv:211", new_track || (same_track_beat && word_complete),
      {tag_prbs_q, tag_index_q})
`BANK(msd_sample_in, tag_wedge, clk, "msd_sample_in.sv:211",
      new_track || (same_track_beat && (word_complete || (fill_q == 5'd0))), tag_wedge_q)
`BANK(msd_sample_in, tag_wchg, clk, "msd_sample_in.sv:211",
      new_track || (same_track_beat && (word_complete || ((fill_q != 5'd0) && record_change))), tag_wchg_q)
`BANK(msd_sample_in, tag_change, clk, "msd_sample_in.sv:225",
      same_track_beat && !word_complete && (fill_q != 5'd0) && record_change, {tag_woff_q, tag_wnew_q})
`NOEN(msd_sample_in, events, clk, "msd_sample_in.sv:257", {ev_word, ev_end, ev_final, final_pending_q})
`BANK(msd_sample_in, ev_word_data, clk, "msd_sample_in.sv:271", word_complete || close_track, ev_data)

// ==============================================================================
// Sample store
// ==============================================================================
`NOEN(msd_sample_store, holders, clk, "msd_sample_store.sv:65", {holder_valid_q, holder_slot_q})
`NOEN(msd_sample_store, ages,    clk, "msd_sample_store.sv:77", {age_q, used_q})
`BANK(msd_sample_store, head,    clk, "msd_sample_store.sv:133", rst || write_now, head_q)
`NOEN(msd_sample_store, wrote,   clk, "msd_sample_store.sv:140", wrote_q)
`BANK(msd_sample_store, block_track, clk, "msd_sample_store.sv:144", rst || ev_word, {block_word_q, block_lost_q})
`BANK(msd_sample_store, round,   clk, "msd_sample_store.sv:192", rst || grant_any, round_q)
`NOEN(msd_sample_store, returns, clk, "msd_sample_store.sv:249", {return_lane_q, return_ram_q})
`NOEN(msd_sample_store, st_events, clk, "msd_sample_store.sv:267",
      {st_valid, st_word, st_lost, st_end, st_final, lost_word, accepted_valid})
`NOEN(msd_sample_store, st_fields, clk, "msd_sample_store.sv:287", {st_slot, st_count, accepted_count})

// Sample macro wrappers (two in the store)
`NOEN(msd_sram_64x256, pins,  clk, "msd_sram_64x256.sv:23", {ce_q, we_q, addr_q})
`BANK(msd_sram_64x256, wdata_reg, clk, "msd_sram_64x256.sv:29", ce && we, wdata_q)
`NOEN(msd_sram_64x256, read_reg,  clk, "msd_sram_64x256.sv:45", read_q)
`BANK(msd_sram_64x256, rdata_reg, clk, "msd_sram_64x256.sv:49", read_q, rdata_q)

// ==============================================================================
// Dispatcher
// ==============================================================================
`BANK(msd_dispatch, track_state, clk, "msd_dispatch.sv:182", rst || start || event_word || event_end,
      {track_open_q, wait_valid_q})
`BANK(msd_dispatch, last_written, clk, "msd_dispatch.sv:182", rst || start || event_word, last_written_q)
`BANK(msd_dispatch, last_slot, clk, "msd_dispatch.sv:200", event_word, last_slot_q)
`BANK(msd_dispatch, wait_entry, clk, "msd_dispatch.sv:203", event_word && open_full, wait_q)
`BANK(msd_dispatch, open_entry, clk, "msd_dispatch.sv:205", event_word && !open_full, open_q)
// Entry queue: 16 entries of 35 bits; more_tracks (bits 3:0) also on a merge
`GROUPF(msd_dispatch, queue_entry, clk, "msd_dispatch.sv:262", 16, 4, 31,
        ({16{write_first}} & (16'b1 << write_pointer_q)) | ({16{push_second}} & (16'b1 << 4'(write_pointer_q + 4'd1))),
        queue_q)
`GROUPF(msd_dispatch, queue_more_tracks, clk, "msd_dispatch.sv:262", 16, 0, 4,
        ({16{write_first}} & (16'b1 << write_pointer_q)) | ({16{push_second}} & (16'b1 << 4'(write_pointer_q + 4'd1)))
        | ({16{merge_tail}} & (16'b1 << tail_pointer)),
        queue_q)
`NOEN(msd_dispatch, queue_pointers, clk, "msd_dispatch.sv:274", {write_pointer_q, read_pointer_q, queue_count_q})
`NOEN(msd_dispatch, load_add,    clk, "msd_dispatch.sv:321", load_add_q)
`NOEN(msd_dispatch, load_amount, clk, "msd_dispatch.sv:329", load_amount_q)
`GROUP(msd_dispatch, lane_load, clk, "msd_dispatch.sv:333", 3,
       {3{rst || start}} | load_add_q
       | (lane_sample & {lane_load_q[2] != 13'd0, lane_load_q[1] != 13'd0, lane_load_q[0] != 13'd0}),
       lane_load_q)
`NOEN(msd_dispatch, lane_least_reg,  clk, "msd_dispatch.sv:364", lane_least_q)
`BANK(msd_dispatch, end_pending, clk, "msd_dispatch.sv:436",
      rst || start || issue_end || ((issue_block || issue_discard) && head.ends_track), end_pending_q)
`BANK(msd_dispatch, lane_round,  clk, "msd_dispatch.sv:436", rst || start || issue_block, lane_round_q)
`BANK(msd_dispatch, head_track,  clk, "msd_dispatch.sv:453", rst || start || issue_discard, head_track_q)
`BANK(msd_dispatch, issue_track, clk, "msd_dispatch.sv:462",
      rst || start || ((issue_block || issue_discard) && head.ends_track), issue_track_q)
`BANK(msd_dispatch, issue_word,  clk, "msd_dispatch.sv:462", rst || start || issue_block || issue_discard, issue_word_q)
`BANK(msd_dispatch, end_track,   clk, "msd_dispatch.sv:476", (issue_block || issue_discard) && head.ends_track, end_track_q)
`NOEN(msd_dispatch, pulses,      clk, "msd_dispatch.sv:485",
      {bank_take, block_dispatched, track_ended, discarded_block, full_discard})
`NOEN(msd_dispatch, pulse_fields, clk, "msd_dispatch.sv:501", {take_bank, take_track, dispatched_bank, ended_bank})
`NOEN(msd_dispatch, holds,       clk, "msd_dispatch.sv:530", {hold_valid_q, hold_slot_q})

// ==============================================================================
// Detector lanes (every flop on the lane's gated clock)
// ==============================================================================
`GATE(msd_lane, lane_gate, "msd_lane.sv:83",
      clear || blk_valid || feed_busy || detector_busy || decoder_busy || info_busy || tag_busy)
`NOEN(msd_lane, pipe_valid_q, gated_clk, "msd_lane.sv:268", pipe_valid)

// Feed
`BANK(msd_lane_feed, queued_valid_q, clk, "msd_lane_feed.sv:78", clear || (blk_valid && blk_ready) || fetch_load,
      queued_valid)
`BANK(msd_lane_feed, queued_summed_q, clk, "msd_lane_feed.sv:78",
      clear || (blk_valid && blk_ready) || (!fetch_load && queued_valid), queued_summed)
`BANK(msd_lane_feed, queued_block, clk, "msd_lane_feed.sv:98", blk_valid && blk_ready,
      {queued_first_slot, queued_has_warmup, queued_new_words, queued_last_count, queued_has_tail, queued_tail_count,
       queued_bank, queued_new_high, queued_tail_used})
`BANK(msd_lane_feed, queued_sum_q, clk, "msd_lane_feed.sv:114", !(blk_valid && blk_ready) && queued_valid && !queued_summed,
      queued_sum)
`BANK(msd_lane_feed, fetch_valid_q, clk, "msd_lane_feed.sv:185", clear || fetch_load || (grant && word_last), fetch_valid)
`BANK(msd_lane_feed, request_q, clk, "msd_lane_feed.sv:185",
      clear || grant || (fetch_valid && !request && !outstanding && buffer_free && !(word_tag && tag_full)), request)
`BANK(msd_lane_feed, outstanding_q, clk, "msd_lane_feed.sv:185", clear || grant || rd_valid, outstanding)
`BANK(msd_lane_feed, fetch_phase_q, clk, "msd_lane_feed.sv:211",
      fetch_load || (grant && ((fetch_phase == PHASE_WARMUP) || ((fetch_phase == PHASE_NEW) && (fetch_new_left == 6'd1)))),
      fetch_phase)
`BANK(msd_lane_feed, fetch_step, clk, "msd_lane_feed.sv:211", fetch_load || grant, {fetch_slot, fetch_first})
`BANK(msd_lane_feed, fetch_new_left_q, clk, "msd_lane_feed.sv:211", fetch_load || (grant && (fetch_phase == PHASE_NEW)),
      fetch_new_left)
`BANK(msd_lane_feed, fetch_tag_left_q, clk, "msd_lane_feed.sv:211",
      fetch_load || (grant && (fetch_phase == PHASE_NEW) && word_tag), fetch_tag_left)
`BANK(msd_lane_feed, fetch_block, clk, "msd_lane_feed.sv:211", fetch_load,
      {fetch_last_count, fetch_has_tail, fetch_tail_count})
`BANK(msd_lane_feed, pending, clk, "msd_lane_feed.sv:243", grant,
      {pending_slot, pending_count, pending_first, pending_last, pending_tag})
`NOEN(msd_lane_feed, pushes, clk, "msd_lane_feed.sv:272", {info_push, tag_push})
`BANK(msd_lane_feed, info, clk, "msd_lane_feed.sv:286", fetch_load, {info_has_warmup, info_new_high, info_bank, info_decided})
`BANK(msd_lane_feed, tag, clk, "msd_lane_feed.sv:297", rd_valid, tag_data)
`GROUP(msd_lane_feed, buffer_valid_q, clk, "msd_lane_feed.sv:322", 2,
       {2{clear}} | ({2{shift && word_end}} & (2'b1 << shift_select)) | ({2{rd_valid}} & (2'b1 << load_target)),
       buffer_valid)
`BANK(msd_lane_feed, shift_select_q, clk, "msd_lane_feed.sv:322", clear || (shift && word_end), shift_select)
`BANK(msd_lane_feed, shift_index_q, clk, "msd_lane_feed.sv:322", clear || shift, shift_index)
`BANK(msd_lane_feed, end_pending_q, clk, "msd_lane_feed.sv:322", clear || (shift && block_end) || end_done, end_pending)
`NOEN(msd_lane_feed, sample_valid_q, clk, "msd_lane_feed.sv:348", sample_valid)
`GROUP(msd_lane_feed, buffer, clk, "msd_lane_feed.sv:352", 2, {2{rd_valid}} & (2'b1 << load_target),
       {buffer_data[1], buffer_count[1], buffer_first[1], buffer_last[1],
        buffer_data[0], buffer_count[0], buffer_first[0], buffer_last[0]})
`BANK(msd_lane_feed, sample, clk, "msd_lane_feed.sv:361", shift, {sample_value, sample_first, sample_last})

// Lane FIFOs (info, tag, decoder counts; also the stitch order queue)
`BANK(msd_lane_fifo, write_pointer_q, clk, "msd_lane_fifo.sv:31", clear || push, write_pointer)
`BANK(msd_lane_fifo, read_pointer_q,  clk, "msd_lane_fifo.sv:31", clear || pop, read_pointer)
`BANK(msd_lane_fifo, count_q,         clk, "msd_lane_fifo.sv:31", clear || (push && !pop) || (pop && !push), count)
`GROUPU(msd_lane_fifo, entries, clk, "msd_lane_fifo.sv:52", {DEPTH{push}} & (DEPTH'(1) << write_pointer), entry)

// Branch metrics: no enable anywhere
`NOEN(msd_bmu, error_stage, clk, "msd_bmu.sv:26",
      {error_valid, error_first, error_last, error_magnitude, error_large})
`NOEN(msd_bmu, metric_stage, clk, "msd_bmu.sv:53", {out_valid, out_first, out_last, out_metric})

// Add-compare-select
`BANK(msd_acs, candidates, clk, "msd_acs.sv:74", in_valid, {candidate0, candidate1, candidate_first, candidate_last})
`NOEN(msd_acs, valids, clk, "msd_acs.sv:83", {candidate_valid, out_valid})
`BANK(msd_acs, step_out, clk, "msd_acs.sv:94", candidate_valid,
      {out_first, out_last, out_decision, out_metric, out_difference})

// Survivor
`BANK(msd_survivor, leads, clk, "msd_survivor.sv:21", in_valid, {lead_one, lead_two})
`BANK(msd_survivor, rows,  clk, "msd_survivor.sv:41", in_valid, row)

// Best state: no enable anywhere
`NOEN(msd_best_state, level1, clk, "msd_best_state.sv:52", {level1_metric, level1_index, margin1, first1, last1})
`NOEN(msd_best_state, level2, clk, "msd_best_state.sv:81",
      {level2_metric, level2_index, margin2, column2, first2, last2})
`NOEN(msd_best_state, level3, clk, "msd_best_state.sv:108", {best, margin3, column3, first3, last3})
`NOEN(msd_best_state, valids, clk, "msd_best_state.sv:124", {valid1, valid2, valid3, out_valid})
`NOEN(msd_best_state, decided, clk, "msd_best_state.sv:138", {out_first, out_last, out_bit, out_near_fail})

// Decoder
`BANK(msd_decoder, near_fail_delay, clk, "msd_decoder.sv:102", in_valid, near_fail_line)
`BANK(msd_decoder, skip_q, clk, "msd_decoder.sv:108", in_valid && (in_first || (skip != 6'd0)), skip)
`BANK(msd_decoder, position, clk, "msd_decoder.sv:108", in_valid && (in_first || decided), {left, offset})
`BANK(msd_decoder, block_bank_q, clk, "msd_decoder.sv:108", in_valid && in_first, block_bank)
`BANK(msd_decoder, prbs_q, clk, "msd_decoder.sv:126", decided, prbs)
`BANK(msd_decoder, word_tag, clk, "msd_decoder.sv:129", word_start, {word_change, word_change_offset, word_new_wedge})
`NOEN(msd_decoder, stage_valids, clk, "msd_decoder.sv:147", {bit_valid, end1_valid, end2_valid})
`BANK(msd_decoder, bit_stage, clk, "msd_decoder.sv:160", decided, {bit_offset, bit_error, bit_near_fail, bit_wedge, bit_bank})
`BANK(msd_decoder, trail_limit, clk, "msd_decoder.sv:167", in_valid && in_last, end_trail_limit)
`NOEN(msd_decoder, class_pulses, clk, "msd_decoder.sv:259", class_pulse)
`BANK(msd_decoder, current_valid_q, clk, "msd_decoder.sv:384",
      clear || wedge_change || (!write_previous && write_current), current_valid)
`BANK(msd_decoder, previous_valid_q, clk, "msd_decoder.sv:384", clear || wedge_change || write_previous, previous_valid)
`BANK(msd_decoder, stray_event_valid_q, clk, "msd_decoder.sv:384", clear || event_stray || write_stray_event,
      stray_event_valid)
`BANK(msd_decoder, stray_burst_valid_q, clk, "msd_decoder.sv:384", clear || burst_stray || write_stray_burst,
      stray_burst_valid)
`BANK(msd_decoder, current_key, clk, "msd_decoder.sv:414", wedge_change, {current.bank, current.wedge})
`BANK(msd_decoder, current_counts, clk, "msd_decoder.sv:414", wedge_change || bit_valid,
      {current.bits, current.near_fails})
`BANK(msd_decoder, current_events, clk, "msd_decoder.sv:414", wedge_change || event_to_current, current.events)
`BANK(msd_decoder, current_bursts, clk, "msd_decoder.sv:414", wedge_change || burst_to_current, current.bursts)
`BANK(msd_decoder, previous_fields, clk, "msd_decoder.sv:414", wedge_change,
      {previous.bank, previous.wedge, previous.bits, previous.near_fails})
`BANK(msd_decoder, previous_events, clk, "msd_decoder.sv:414", wedge_change || event_to_previous, previous.events)
`BANK(msd_decoder, previous_bursts, clk, "msd_decoder.sv:414", wedge_change || burst_to_previous, previous.bursts)
`BANK(msd_decoder, stray_event_count, clk, "msd_decoder.sv:448", event_stray, stray_event_events)
`BANK(msd_decoder, stray_event_key, clk, "msd_decoder.sv:448",
      event_stray && !(stray_event_valid && !write_stray_event && (stray_event_wedge == event_wedge)),
      {stray_event_bank, stray_event_wedge})
`BANK(msd_decoder, stray_burst_count, clk, "msd_decoder.sv:457", burst_stray, stray_burst_bursts)
`BANK(msd_decoder, stray_burst_key, clk, "msd_decoder.sv:457",
      burst_stray && !(stray_burst_valid && !write_stray_burst && (stray_burst_wedge == defect_wedge)),
      {stray_burst_bank, stray_burst_wedge})
`NOEN(msd_decoder, merge_valid_q, clk, "msd_decoder.sv:522", merge_valid)
`BANK(msd_decoder, merge, clk, "msd_decoder.sv:530", burst_counted,
      {merge_first, merge_last, merge_errors, merge_join, merge_sum})
`NOEN(msd_decoder, pending_limit_q, clk, "msd_decoder.sv:538", pending_limit)
`BANK(msd_decoder, pending_valid_q, clk, "msd_decoder.sv:544", clear || merge_valid || span_emit, pending_valid)
`BANK(msd_decoder, pending_tail, clk, "msd_decoder.sv:554", merge_valid, {pending_last, pending_errors})
`BANK(msd_decoder, pending_first_q, clk, "msd_decoder.sv:558", merge_valid && !merge_join, pending_first)
`BANK(msd_decoder, fragment_event_valid_q, clk, "msd_decoder.sv:595", clear || event_fragment || take_event,
      fragment_event_valid)
`BANK(msd_decoder, fragment_defect_valid_q, clk, "msd_decoder.sv:595", clear || defect_fragment || take_defect,
      fragment_defect_valid)
`BANK(msd_decoder, span_valid_q, clk, "msd_decoder.sv:595", clear || span_emit || span_taken, span_valid)
`BANK(msd_decoder, fragment_event, clk, "msd_decoder.sv:620", event_fragment,
      {fragment_event_kind, fragment_event_first, fragment_event_last, fragment_event_errors, fragment_event_wedge})
`BANK(msd_decoder, fragment_defect, clk, "msd_decoder.sv:627", defect_fragment,
      {fragment_defect_kind, fragment_defect_first, fragment_defect_last, fragment_defect_errors, fragment_defect_wedge})
`BANK(msd_decoder, span, clk, "msd_decoder.sv:634", span_emit, {span_first, span_last, span_errors})
`NOEN(msd_decoder, rec_valid_q, clk, "msd_decoder.sv:641", rec_valid)
`BANK(msd_decoder, record, clk, "msd_decoder.sv:649", take_event || take_defect || span_taken || take_end,
      {rec_kind, rec_first, rec_last, rec_errors, rec_wedge})
`BANK(msd_decoder, end_state_q, clk, "msd_decoder.sv:682",
      clear || ((end_state == END_IDLE) && end2_valid) || ((end_state == END_WAIT) && (end_timer == 3'd1))
      || ((end_state == END_SPAN) && (!pending_valid || span_emit))
      || ((end_state == END_COUNTS) && !current_valid && !previous_valid && !stray_event_valid && !stray_burst_valid)
      || ((end_state == END_DRAIN) && fifo_empty) || ((end_state == END_RECORD) && take_end)
      || (end_state > END_RECORD),
      end_state)
`BANK(msd_decoder, end_timer_q, clk, "msd_decoder.sv:682",
      clear || ((end_state == END_IDLE) && end2_valid) || (end_state == END_WAIT), end_timer)
`NOEN(msd_decoder, end_done_q, clk, "msd_decoder.sv:688", end_done)

// Cluster detectors (event and defect in each decoder)
`BANK(msd_cluster, open_q, clk, "msd_cluster.sv:60", clear || close_now || (in_valid && in_flag), open)
`BANK(msd_cluster, flagged, clk, "msd_cluster.sv:71", in_valid && in_flag, {last, close_wedge, errors, length})
`BANK(msd_cluster, distance, clk, "msd_cluster.sv:70", in_valid && (in_flag || open), {since, extent})
`BANK(msd_cluster, opened, clk, "msd_cluster.sv:79", in_valid && in_flag && !open, {first, lead})
`NOEN(msd_cluster, close_valid_q, clk, "msd_cluster.sv:93", close_valid)
`BANK(msd_cluster, closed, clk, "msd_cluster.sv:101", close_now,
      {close_first, close_last, close_errors, close_lead, close_trail, close_length})

// ==============================================================================
// Block stitch
// ==============================================================================
`GROUPW(msd_stitch, lane_outstanding, clk, "msd_stitch.sv:125", 3, 2,
       {3{clear}}
       | (lane_taken & ~(rec_valid & {g_queue[2].is_end, g_queue[1].is_end, g_queue[0].is_end}))
       | (~lane_taken & rec_valid & {g_queue[2].is_end, g_queue[1].is_end, g_queue[0].is_end}),
       {g_queue[2].outstanding, g_queue[1].outstanding, g_queue[0].outstanding})
`NOEN(msd_stitch, dropped_spans, clk, "msd_stitch.sv:138", dropped_span)
`BANK(msd_stitch, issue_valid_q, clk, "msd_stitch.sv:215", clear || issue_push || classify_take, issue_valid)
`BANK(msd_stitch, classify_valid_q, clk, "msd_stitch.sv:215", clear || classify_take || classify_done, classify_valid)
`BANK(msd_stitch, issue_item, clk, "msd_stitch.sv:234", issue_push, issue)
`BANK(msd_stitch, classify_item, clk, "msd_stitch.sv:237", classify_take, {classify, classify_length})
`BANK(msd_stitch, cnt_valid_q, clk, "msd_stitch.sv:256", clear || (classify_done && needs_count) || cnt_ready, cnt_valid)
`NOEN(msd_stitch, class_pulses, clk, "msd_stitch.sv:261", class_pulse)
`BANK(msd_stitch, count_record, clk, "msd_stitch.sv:283", classify_done && needs_count,
      {cnt_bank, cnt_wedge, cnt_events, cnt_bursts})
`BANK(msd_stitch, merge_valid_q, clk, "msd_stitch.sv:318",
      clear || (classify_done && needs_merge)
      || (merge_valid && !(classify_done && needs_merge) && (merge_state == MERGE_APPLY)
          && (merge_join || !pending_valid || output_free))
      || (merge_valid && !(classify_done && needs_merge) && (merge_state != MERGE_CALC) && (merge_state != MERGE_APPLY)
          && output_free && !pending_valid),
      merge_valid)
`BANK(msd_stitch, merge_state_q, clk, "msd_stitch.sv:318",
      clear || (classify_done && needs_merge)
      || (merge_valid && !(classify_done && needs_merge) && (merge_state == MERGE_CALC)),
      merge_state)
`BANK(msd_stitch, pending_valid_q, clk, "msd_stitch.sv:318",
      clear
      || (merge_valid && !(classify_done && needs_merge) && (merge_state == MERGE_APPLY) && !merge_join
          && (!pending_valid || output_free))
      || (merge_valid && !(classify_done && needs_merge) && (merge_state != MERGE_CALC) && (merge_state != MERGE_APPLY)
          && output_free && pending_valid),
      pending_valid)
`BANK(msd_stitch, sp_valid_q, clk, "msd_stitch.sv:318",
      clear || (sp_valid && sp_ready)
      || (merge_valid && !(classify_done && needs_merge) && (merge_state == MERGE_APPLY) && !merge_join
          && (!pending_valid || output_free) && pending_valid)
      || (merge_valid && !(classify_done && needs_merge) && (merge_state != MERGE_CALC) && (merge_state != MERGE_APPLY)
          && output_free),
      sp_valid)
`BANK(msd_stitch, merge_item, clk, "msd_stitch.sv:372", classify_done && needs_merge, merge)
`BANK(msd_stitch, merge_calc, clk, "msd_stitch.sv:375", merge_valid && (merge_state == MERGE_CALC),
      {merge_distance, merge_sum})
`BANK(msd_stitch, pending_tail, clk, "msd_stitch.sv:379",
      merge_valid && (merge_state == MERGE_APPLY) && (merge_join || !pending_valid || output_free),
      {pending_last, pending_errors})
`BANK(msd_stitch, pending_first_q, clk, "msd_stitch.sv:383",
      merge_valid && (merge_state == MERGE_APPLY) && !merge_join && (!pending_valid || output_free), pending_first)
`BANK(msd_stitch, span_out, clk, "msd_stitch.sv:383",
      (merge_valid && (merge_state == MERGE_APPLY) && !merge_join && (!pending_valid || output_free))
      || (merge_valid && (merge_state == MERGE_MARK) && output_free),
      {sp_type, sp_first, sp_last, sp_errors, sp_track})
`BANK(msd_stitch, state_q, clk, "msd_stitch.sv:540",
      clear || ((state == STATE_IDLE) && !order_empty) || ((state == STATE_FETCH) && lane_waiting[current_lane])
      || (state == STATE_ABSOLUTE) || (state == STATE_DISTANCE) || (state == STATE_DISPATCH)
      || ((state == STATE_CLOSE_EVENT) && close_event_done) || ((state == STATE_CLOSE_DEFECT) && close_defect_done)
      || (state == STATE_APPLY) || ((state == STATE_LEAD_CLOSE) && !issue_valid) || ((state == STATE_SPAN) && !issue_valid)
      || ((state == STATE_RETIRE) && pipeline_empty) || ((state == STATE_MARK) && !issue_valid) || (state > STATE_MARK),
      state)
`NOEN(msd_stitch, block_retired_q, clk, "msd_stitch.sv:549", block_retired)
`BANK(msd_stitch, current_order, clk, "msd_stitch.sv:552", !clear && (state == STATE_IDLE) && !order_empty,
      {current_type, current_lane, current_track, current_bank})
`BANK(msd_stitch, lead_done_event_q, clk, "msd_stitch.sv:557",
      !clear && (((state == STATE_IDLE) && !order_empty) || ((state == STATE_CLOSE_EVENT) && close_event_done)
                 || ((state == STATE_APPLY) && !record_defect)),
      lead_done_event)
`BANK(msd_stitch, lead_done_defect_q, clk, "msd_stitch.sv:558",
      !clear && (((state == STATE_IDLE) && !order_empty) || ((state == STATE_CLOSE_DEFECT) && close_defect_done)
                 || ((state == STATE_APPLY) && record_defect)),
      lead_done_defect)
`BANK(msd_stitch, after_close_q, clk, "msd_stitch.sv:568",
      !clear && (((state == STATE_IDLE) && !order_empty && (order_type != 2'd0) && (order_type != 2'd3))
                 || (state == STATE_DISPATCH)),
      after_close)
`BANK(msd_stitch, record_q, clk, "msd_stitch.sv:576", !clear && (state == STATE_FETCH) && lane_waiting[current_lane], record)
`BANK(msd_stitch, record_position, clk, "msd_stitch.sv:582", !clear && (state == STATE_ABSOLUTE), {record_first, record_last})
`BANK(msd_stitch, record_distance_q, clk, "msd_stitch.sv:588", !clear && (state == STATE_DISTANCE), record_distance)
`BANK(msd_stitch, open_event_valid, clk, "msd_stitch.sv:540",
      clear || ((state == STATE_CLOSE_EVENT) && close_event_done) || ((state == STATE_APPLY) && !record_defect)
      || ((state == STATE_LEAD_CLOSE) && !issue_valid && !record_defect),
      open_event.valid)
`BANK(msd_stitch, open_defect_valid, clk, "msd_stitch.sv:540",
      clear || ((state == STATE_CLOSE_DEFECT) && close_defect_done) || ((state == STATE_APPLY) && record_defect)
      || ((state == STATE_LEAD_CLOSE) && !issue_valid && record_defect),
      open_defect.valid)
`BANK(msd_stitch, open_event_tail, clk, "msd_stitch.sv:654", !clear && (state == STATE_APPLY) && !record_defect,
      {open_event.last, open_event.wedge, open_event.errors})
`BANK(msd_stitch, open_event_first, clk, "msd_stitch.sv:661",
      !clear && (state == STATE_APPLY) && !record_defect && !(record_lead && record_join), open_event.first)
`BANK(msd_stitch, open_defect_tail, clk, "msd_stitch.sv:643", !clear && (state == STATE_APPLY) && record_defect,
      {open_defect.last, open_defect.wedge, open_defect.errors})
`BANK(msd_stitch, open_defect_first, clk, "msd_stitch.sv:650",
      !clear && (state == STATE_APPLY) && record_defect && !(record_lead && record_join), open_defect.first)
`BANK(msd_stitch, retire, clk, "msd_stitch.sv:688", clear || ((state == STATE_RETIRE) && pipeline_empty),
      {retire_pending, block_start})
`BANK(msd_stitch, retired_bank_q, clk, "msd_stitch.sv:689", !clear && (state == STATE_RETIRE) && pipeline_empty,
      retired_bank)
`BANK(msd_stitch, retire_bank_pending_q, clk, "msd_stitch.sv:692",
      !clear && (state == STATE_RETIRE) && pipeline_empty && (current_type == 2'd0), retire_bank_pending)

// Lane record queues (three, 32 entries each)
`BANK(msd_stitch_queue, write_pointer_q, clk, "msd_stitch_queue.sv:30", clear || push, write_pointer)
`BANK(msd_stitch_queue, read_pointer_q,  clk, "msd_stitch_queue.sv:30", clear || pop, read_pointer)
`BANK(msd_stitch_queue, count_q,         clk, "msd_stitch_queue.sv:30", clear || (push && !pop) || (pop && !push), count)
`GROUPU(msd_stitch_queue, entries, clk, "msd_stitch_queue.sv:50", {DEPTH{push}} & (DEPTH'(1) << write_pointer), entry)

// ==============================================================================
// Histogram merge (gated clock, bank states on clk)
// ==============================================================================
`GATE(msd_hist, hist_gate, "msd_hist.sv:70", gate_enable)
`BANK(msd_hist, last_grant_q, gated_clk, "msd_hist.sv:115", rst || any_grant, last_grant)
`NOEN(msd_hist, stage0, gated_clk, "msd_hist.sv:163", {stage0_valid, stage0_bank, stage0_wedge, stage0_counts})
`NOEN(msd_hist, stage1_2, gated_clk, "msd_hist.sv:179",
      {stage1_valid, stage2_valid, stage1_bank, stage1_wedge, stage1_counts, stage2_bank, stage2_wedge, stage2_counts,
       stage2_forward_near, stage2_forward_far, stage2_select_macro})
`NOEN(msd_hist, stage3_4, gated_clk, "msd_hist.sv:229",
      {stage3_valid, stage3_bank, stage3_wedge, stage3_sum, stage3_overflow, stage3_write, stage4_sum})
`GROUP(msd_hist, entry_valid_bits, gated_clk, "msd_hist.sv:252", 512,
       {512{rst || start}} | ({512{stage3_valid}} & (512'b1 << {stage3_bank, stage3_wedge}))
       | ({512{bank_take}} & (take_bank ? {{256{1'b1}}, 256'b0} : {256'b0, {256{1'b1}}})),
       entry_valid)
`NOEN(msd_hist, readout_valids, gated_clk, "msd_hist.sv:277", {readout_stage1_valid, readout_stage2_valid})
`BANK(msd_hist, readout_address, gated_clk, "msd_hist.sv:285", hrd_ready, {readout_stage1_bank, readout_stage1_wedge})
`NOEN(msd_hist, readout_select, gated_clk, "msd_hist.sv:289", readout_stage2_select)
`BANK(msd_hist, readout_data, gated_clk, "msd_hist.sv:294", readout_stage2_valid, hrd_data)
`GROUP(msd_hist, bank_state_q, clk, "msd_hist.sv:392", 2,
       {2{rst || start}} | ({2{bank_take}} & (2'b1 << take_bank))
       | {(bank_state[1] == BANK_ACTIVE) && track_done[1] && (outstanding[1] == 8'd0) && !bank_busy[1]
            && !(block_dispatched && (dispatched_bank == 1'b1)),
          (bank_state[0] == BANK_ACTIVE) && track_done[0] && (outstanding[0] == 8'd0) && !bank_busy[0]
            && !(block_dispatched && (dispatched_bank == 1'b0))}
       | ({(bank_state[1] == BANK_READY), (bank_state[0] == BANK_READY)} & release_bank),
       bank_state)
`GROUP(msd_hist, bank_track_q, clk, "msd_hist.sv:392", 2,
       {2{rst || start}} | ({2{bank_take}} & (2'b1 << take_bank)), bank_track)
`NOEN(msd_hist, outstanding_q, clk, "msd_hist.sv:410", outstanding)
`GROUP(msd_hist, track_done_q, clk, "msd_hist.sv:392", 2,
       {2{rst || start}} | ({2{bank_take}} & (2'b1 << take_bank)) | ({2{track_ended}} & (2'b1 << ended_bank)),
       track_done)
`NOEN(msd_hist, status, clk, "msd_hist.sv:435", {hist_saturated, bank_overrun, hrd_rvalid})

// Histogram macro wrappers (four, gated clock)
`NOEN(msd_sram_128x64_2p, read_pins, clk, "msd_sram_128x64_2p.sv:19", {rd_en_q, rd_addr_q})

// ==============================================================================
// Region builder (gated clock, pulses on clk)
// ==============================================================================
`GATE(msd_region, region_gate, "msd_region.sv:74", gate_enable)
`BANK(msd_region, hold_valid_q, gated_clk, "msd_region.sv:96", rst || start || (sp_valid && sp_ready) || hold_consume,
      hold_valid)
`BANK(msd_region, hold, gated_clk, "msd_region.sv:104", sp_valid && sp_ready,
      {hold_type, hold_track, hold_first, hold_end_unit, hold_limit, hold_errors})
`NOEN(msd_region, reads, gated_clk, "msd_region.sv:214", {inflight, prefetch_count})
`GROUP(msd_region, prefetch_entry, gated_clk, "msd_region.sv:222", 4,
       ({4{prefetch_pop}} & (4'b0111 | ({4{inflight[2]}} & (4'b1 << (prefetch_count - 3'd1)))))
       | ({4{!prefetch_pop && inflight[2]}} & (4'b1 << prefetch_count)),
       prefetch)
`BANK(msd_region, open_valid_q, gated_clk, "msd_region.sv:298", rst || start || take_item || close_last, open_valid)
`BANK(msd_region, open_reg, gated_clk, "msd_region.sv:306", take_item, {open_item, open_has_span, open_has_region})
`BANK(msd_region, table_swap, gated_clk, "msd_region.sv:320", rst || start || swap, {current_table, previous_count})
`BANK(msd_region, read_pointer_q, gated_clk, "msd_region.sv:320", rst || start || swap || table_read, read_pointer)
`BANK(msd_region, close_valid_q, gated_clk, "msd_region.sv:351", rst || start || close_open || close_drain, close_valid)
`BANK(msd_region, close_reg, gated_clk, "msd_region.sv:359", close_open,
      {close_item, close_has_span, close_has_region, close_track})
`BANK(msd_region, current_count_q, gated_clk, "msd_region.sv:384", rst || start || swap || table_write, current_count)
`BANK(msd_region, out_valid_q, gated_clk, "msd_region.sv:397", rst || start || (close_drain && to_bucket) || reg_ready,
      out_valid)
`BANK(msd_region, out_reg, gated_clk, "msd_region.sv:405", close_drain && to_bucket, out_record)
`BANK(msd_region, final_pending_q, gated_clk, "msd_region.sv:418",
      rst || start || (swap && (hold_type == TYPE_FINAL)) || (!close_valid && !out_valid), final_pending)
`BANK(msd_region, final_done_q, clk, "msd_region.sv:428",
      rst || start || (final_pending && !close_valid && !out_valid), final_done)
`NOEN(msd_region, pulses, clk, "msd_region.sv:437", {dropped_region, truncated_region})

// Region table wrappers (two, gated clock) and bucket store wrapper (gated)
`NOEN(msd_sram_128x64, pins,  clk, "msd_sram_128x64.sv:23", {ce_q, we_q, addr_q, wdata_q})
`NOEN(msd_sram_128x64, read_reg,  clk, "msd_sram_128x64.sv:41", read_q)
`BANK(msd_sram_128x64, rdata_reg, clk, "msd_sram_128x64.sv:42", read_q, rdata_q)
`NOEN(msd_sram_256x32, pins,  clk, "msd_sram_256x32.sv:23", {ce_q, we_q, addr_q, wdata_q})
`NOEN(msd_sram_256x32, read_reg,  clk, "msd_sram_256x32.sv:41", read_q)
`BANK(msd_sram_256x32, rdata_reg, clk, "msd_sram_256x32.sv:42", read_q, rdata_q)

// ==============================================================================
// Bucket sort (gated clock, defect list port on clk)
// ==============================================================================
`GATE(msd_bucket, bucket_gate, "msd_bucket.sv:50", gate_enable)
`BANK(msd_bucket, in_valid_q, gated_clk, "msd_bucket.sv:74", rst || start || (reg_valid && reg_ready) || insert_load,
      in_valid)
`BANK(msd_bucket, in_record_q, gated_clk, "msd_bucket.sv:82", reg_valid && reg_ready, in_record)
`BANK(msd_bucket, insert_valid_q, gated_clk, "msd_bucket.sv:130",
      rst || start || insert_load || !(insert_valid && !insert_phase), insert_valid)
`BANK(msd_bucket, insert_phase_q, gated_clk, "msd_bucket.sv:130",
      rst || start || insert_load || (insert_valid && !insert_phase), insert_phase)
`BANK(msd_bucket, insert_data, gated_clk, "msd_bucket.sv:142", insert_load, {insert_severity, insert_record})
`BANK(msd_bucket, insert_target, gated_clk, "msd_bucket.sv:146", insert_valid && !insert_phase, {insert_slot, insert_write})
`GROUP(msd_bucket, list_valid_bits, gated_clk, "msd_bucket.sv:152", 16,
       {16{rst || start || (walk_state == WALK_END)}}
       | ({16{insert_valid && !insert_phase && (!store_full || replace) && replace
              && (list_head[lowest] == list_tail[lowest])}} & (16'b1 << lowest))
       | ({16{insert_valid && !insert_phase && (!store_full || replace)}} & (16'b1 << insert_severity)),
       list_valid)
`BANK(msd_bucket, stored_q, gated_clk, "msd_bucket.sv:152",
      rst || start || (walk_state == WALK_END) || (insert_valid && !insert_phase && (!store_full || replace) && !store_full),
      stored)
`GROUP(msd_bucket, list_heads, gated_clk, "msd_bucket.sv:169", 16,
       {16{!(rst || start) && (walk_state != WALK_END) && insert_valid && !insert_phase && (!store_full || replace)}}
       & (({16{replace && (list_head[lowest] != list_tail[lowest])}} & (16'b1 << lowest))
          | ({16{!list_valid[insert_severity]}} & (16'b1 << insert_severity))),
       list_head)
`GROUP(msd_bucket, list_tails, gated_clk, "msd_bucket.sv:179", 16,
       {16{!(rst || start) && (walk_state != WALK_END) && insert_valid && !insert_phase && (!store_full || replace)}}
       & (16'b1 << insert_severity),
       list_tail)
`GROUP(msd_bucket, next_slots, gated_clk, "msd_bucket.sv:175", 128,
       {128{!(rst || start) && (walk_state != WALK_END) && insert_valid && !insert_phase && (!store_full || replace)
            && list_valid[insert_severity]}} & (128'b1 << list_tail[insert_severity]),
       next_slot)
`BANK(msd_bucket, walk_state_q, gated_clk, "msd_bucket.sv:229",
      rst || start || ((walk_state == WALK_IDLE) && flush)
      || ((walk_state == WALK_LIST) && !walk_issue && walk_phase && (walk_slot == list_tail[walk_severity]) && !any_below)
      || ((walk_state != WALK_IDLE) && (walk_state != WALK_LIST) && (walk_records == 3'd0) && (queue_count != 3'(QUEUE))),
      walk_state)
`BANK(msd_bucket, walk_phase_q, gated_clk, "msd_bucket.sv:229",
      rst || start || ((walk_state == WALK_LIST) && (walk_issue || walk_phase)), walk_phase)
`BANK(msd_bucket, walk_severity_q, gated_clk, "msd_bucket.sv:238",
      !(rst || start) && (((walk_state == WALK_IDLE) && flush)
                          || ((walk_state == WALK_LIST) && !walk_issue && walk_phase
                              && (walk_slot == list_tail[walk_severity]) && any_below)),
      walk_severity)
`BANK(msd_bucket, walk_slot_q, gated_clk, "msd_bucket.sv:239",
      !(rst || start) && (((walk_state == WALK_IDLE) && flush)
                          || ((walk_state == WALK_LIST) && !walk_issue && walk_phase
                              && ((walk_slot != list_tail[walk_severity]) || any_below))),
      walk_slot)
`NOEN(msd_bucket, read_track, gated_clk, "msd_bucket.sv:268", {read_valid, walk_records, read_high})
`BANK(msd_bucket, low_word_q, gated_clk, "msd_bucket.sv:277", read_valid[2] && !read_high[2], low_word)
`NOEN(msd_bucket, drop_pulse, clk, "msd_bucket.sv:338", bucket_drop)

// Defect list queue and port flops (clk)
`BANK(msd_bucket_dl, write_pointer_q, clk, "msd_bucket_dl.sv:39", rst || push_valid, write_pointer)
`GROUP(msd_bucket_dl, queue_entries, clk, "msd_bucket_dl.sv:45", 4, {4{push_valid}} & (4'b1 << write_pointer),
       {queue_data[3], queue_last[3], queue_data[2], queue_last[2], queue_data[1], queue_last[1],
        queue_data[0], queue_last[0]})
`NOEN(msd_bucket_dl, port_state, clk, "msd_bucket_dl.sv:63", {dl_valid, read_pointer, queue_count, flush_done})
`BANK(msd_bucket_dl, port_data, clk, "msd_bucket_dl.sv:75", pop, {dl_data, out_last})

// ==============================================================================
// Register file, core side
// ==============================================================================
`NOENW(msd_regs, req_sync_ff, clk, "msd_sync.sv:18", 2, {u_req_sync.stage1_q, u_req_sync.stage2_q})
`BANK(msd_regs, access, clk, "msd_regs.sv:126", (access_q == ACCESS_IDLE) && req_sync,
      {access_we_q, access_addr_q, access_wdata_q})
`BANK(msd_regs, access_state, clk, "msd_regs.sv:137",
      rst || ((access_q == ACCESS_IDLE) && req_sync) || (access_q == ACCESS_EXEC)
      || ((access_q == ACCESS_COMMAND) && (command_q == 5'd0)) || ((access_q == ACCESS_HIST_REQ) && hrd_ready)
      || ((access_q == ACCESS_HIST_WAIT) && hrd_rvalid) || ((access_q > ACCESS_HIST_WAIT) && !req_sync),
      access_q)
`BANK(msd_regs, ack, clk, "msd_regs.sv:173", rst || (access_q > ACCESS_HIST_WAIT), ack_q)
`BANK(msd_regs, read_data, clk, "msd_regs.sv:183",
      ((access_q == ACCESS_EXEC) && !access_we_q) || ((access_q == ACCESS_HIST_WAIT) && hrd_rvalid), rdata_q)
`NOEN(msd_regs, command, clk, "msd_regs.sv:217", command_q)
`NOEN(msd_regs, drained, clk, "msd_regs.sv:229", drained_q)
`BANK(msd_regs, scan_state, clk, "msd_regs.sv:237",
      rst || (command_q[0] && ((state_q == STATE_IDLE) || (state_q == STATE_DONE)))
      || (!command_q[0] && command_q[1] && (state_q == STATE_SCANNING))
      || (!command_q[0] && !command_q[1] && command_q[2] && (state_q == STATE_DONE))
      || ((command_q == 5'd0) && (((state_q == STATE_ENDING) && drained_q && !end_scan)
                                  || ((state_q == STATE_FLUSHING) && flush_done))),
      state_q)
`NOEN(msd_regs, commands, clk, "msd_regs.sv:247", {start, end_scan, flush, release_bank, start_refused, flush_refused})
// Configuration, one bank a register
`BANK(msd_regs, reg_seed,      clk, "msd_regs.sv:304", rst || (write_exec && (access_addr_q == ADDR_SEED)), seed)
`BANK(msd_regs, reg_detect,    clk, "msd_regs.sv:307", rst || (write_exec && (access_addr_q == ADDR_DETECT)),
      {nf_threshold, gap})
`BANK(msd_regs, reg_pad_along, clk, "msd_regs.sv:311", rst || (write_exec && (access_addr_q == ADDR_PAD_ALONG)), pad_along)
`BANK(msd_regs, reg_pad_cross, clk, "msd_regs.sv:314", rst || (write_exec && (access_addr_q == ADDR_PAD_CROSS)), pad_cross)
`BANK(msd_regs, reg_sev_err,   clk, "msd_regs.sv:317", rst || (write_exec && (access_addr_q == ADDR_SEV_ERR)),
      {sev_err1, sev_err2, sev_err3})
`BANK(msd_regs, reg_sev_size,  clk, "msd_regs.sv:322", rst || (write_exec && (access_addr_q == ADDR_SEV_SIZE)),
      {sev_size1, sev_size2, sev_size3})
`NOEN(msd_regs, event_regs, clk, "msd_regs.sv:367",
      {lane_sample_q, accepted_valid_q, accepted_count_q, lost_word_q, discarded_block_q, dropped_spans_q,
       dropped_region_q, truncated_region_q, bucket_drop_q, class_sum_q, sticky_set_q})
`NOEN(msd_regs, reg_sticky, clk, "msd_regs.sv:413", sticky_q)
`NOEN(msd_regs, lane_sample_counters, clk, "msd_regs.sv:441", lane_samples_q)
`BANK(msd_regs, accepted_counter, clk, "msd_regs.sv:443", rst || accepted_valid_q, accepted_samples_q)
// Saturating event counters: assigned every cycle (adding zero when no event)
`NOEN(msd_regs, lost_words_counter,       clk, "msd_regs.sv:459", lost_words_q)
`NOEN(msd_regs, discarded_blocks_counter, clk, "msd_regs.sv:460", discarded_blocks_q)
`NOEN(msd_regs, dropped_spans_counter,    clk, "msd_regs.sv:461", dropped_spans_count_q)
`NOEN(msd_regs, dropped_regions_counter,  clk, "msd_regs.sv:462", dropped_regions_q)
`NOEN(msd_regs, truncated_regions_counter, clk, "msd_regs.sv:463", truncated_regions_q)
`NOEN(msd_regs, bucket_drops_counter,     clk, "msd_regs.sv:464", bucket_drops_q)
`NOEN(msd_regs, class_counters,           clk, "msd_regs.sv:466", class_count_q)

// ==============================================================================
// Register port (rp_clk)
// ==============================================================================
`NOENRP(msd_regs_port, host_regs, rp_clk, "msd_regs_port.sv:34", {host_req_q, host_we_q, host_addr_q, host_wdata_q})
`NOENRPW(msd_regs_port, ack_sync_ff, rp_clk, "msd_sync.sv:18", 2, {u_ack_sync.stage1_q, u_ack_sync.stage2_q})
`BANKRP(msd_regs_port, port_state, rp_clk, "msd_regs_port.sv:76",
        rp_rst || ((state_q == PORT_IDLE) && host_req_q && !ack_sync) || ((state_q == PORT_WAIT) && ack_sync)
        || ((state_q != PORT_IDLE) && (state_q != PORT_WAIT) && !host_req_q),
        state_q)
`BANKRP(msd_regs_port, req_out, rp_clk, "msd_regs_port.sv:76",
        rp_rst || ((state_q == PORT_IDLE) && host_req_q && !ack_sync) || ((state_q == PORT_WAIT) && ack_sync), req_out_q)
`BANKRP(msd_regs_port, ack_out, rp_clk, "msd_regs_port.sv:76",
        rp_rst || ((state_q == PORT_WAIT) && ack_sync) || ((state_q != PORT_IDLE) && (state_q != PORT_WAIT) && !host_req_q),
        ack_out_q)
`BANKRP(msd_regs_port, held, rp_clk, "msd_regs_port.sv:107", (state_q == PORT_IDLE) && host_req_q && !ack_sync,
        {held_we_q, held_addr_q, held_wdata_q})
`BANKRP(msd_regs_port, read_hold, rp_clk, "msd_regs_port.sv:117", (state_q == PORT_WAIT) && ack_sync, rdata_q)
