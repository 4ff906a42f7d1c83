// ==============================================================================
// msd_region.sv    Region builder over adjacent tracks
// ==============================================================================

module msd_region (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [25:0] pad_cross,

  // Spans and track ends from the stitch
  input  logic        sp_valid,
  output logic        sp_ready,
  input  logic [1:0]  sp_type,
  input  logic [25:0] sp_first,
  input  logic [25:0] sp_last,
  input  logic [7:0]  sp_errors,
  input  logic [19:0] sp_track,

  // Closed regions to the bucket sort
  output logic        reg_valid,
  input  logic        reg_ready,
  output logic [63:0] reg_record,

  // Status and counter pulses
  output logic        final_done,
  output logic        dropped_region,
  output logic        truncated_region
);

  localparam logic [1:0] TYPE_SPAN  = 2'd0;
  localparam logic [1:0] TYPE_FINAL = 2'd2;

  localparam int PREFETCH_DEPTH = 4;

  // Region fields held in registers
  typedef struct packed {
    logic [18:0] start_unit;
    logic [19:0] end_unit;
    logic [27:0] limit;
    logic [19:0] first_track;
    logic [5:0]  tracks;
    logic [7:0]  errors;
  } region_t;

  // Closed region, past the last use of its limit
  typedef struct packed {
    logic [18:0] start_unit;
    logic [19:0] end_unit;
    logic [19:0] first_track;
    logic [5:0]  tracks;
    logic [7:0]  errors;
  } closed_t;

  // Sweep item: a span of the current track or a region of the previous one
  typedef struct packed {
    logic [25:0] first;
    logic [18:0] start_unit;
    logic [19:0] end_unit;
    logic [27:0] limit;
    logic [19:0] first_track;
    logic [5:0]  tracks;
    logic [7:0]  errors;
    logic        is_span;
  } item_t;

  // ============================================================================
  // Clock gate
  // ============================================================================
  logic gated_clk;
  logic gate_enable;

  msd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ============================================================================
  // Input hold register
  // ============================================================================
  logic        hold_valid;
  logic [1:0]  hold_type;
  logic [19:0] hold_track;
  logic [25:0] hold_first;
  logic [18:0] hold_end_unit;
  logic [26:0] hold_limit;
  logic [7:0]  hold_errors;
  item_t       hold_item;
  logic        hold_consume;

  assign sp_ready = !hold_valid;

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      hold_valid <= 1'b0;
    end else if (sp_valid && sp_ready) begin
      hold_valid <= 1'b1;
    end else if (hold_consume) begin
      hold_valid <= 1'b0;
    end
    if (sp_valid && sp_ready) begin
      hold_type     <= sp_type;
      hold_track    <= sp_track;
      hold_first    <= sp_first;
      hold_end_unit <= sp_last[25:7];
      hold_limit    <= {1'b0, sp_last[25:7], 7'h7F} + {1'b0, pad_cross};
      hold_errors   <= sp_errors;
    end
  end

  // Held span as a sweep item
  always_comb begin
    hold_item.first       = hold_first;
    hold_item.start_unit  = hold_first[25:7];
    hold_item.end_unit    = {1'b0, hold_end_unit};
    hold_item.limit       = {1'b0, hold_limit};
    hold_item.first_track = hold_track;
    hold_item.tracks      = 6'd1;
    hold_item.errors      = hold_errors;
    hold_item.is_span     = 1'b1;
  end

  // ============================================================================
  // Region tables
  // ============================================================================
  // current_table selects the macro written for the current track; the other
  // one holds the live regions of the previous track.
  logic        current_table;
  logic [7:0]  current_count;
  logic [7:0]  previous_count;
  logic [7:0]  read_pointer;
  logic        table_write;
  logic [63:0] table_write_record;
  logic        table_read;
  logic [1:0]  ram_ce;
  logic [1:0]  ram_we;
  logic [1:0][6:0]  ram_address;
  logic [1:0][63:0] ram_rdata;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      logic is_current;
      is_current         = current_table == 1'(index);
      ram_ce[index]      = is_current ? table_write : table_read;
      ram_we[index]      = is_current;
      ram_address[index] = is_current ? current_count[6:0] : read_pointer[6:0];
    end
  end

  msd_sram_128x64 u_region_ram0 (
    .clk   (gated_clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_address[0]),
    .wdata (table_write_record),
    .rdata (ram_rdata[0])
  );

  msd_sram_128x64 u_region_ram1 (
    .clk   (gated_clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_address[1]),
    .wdata (table_write_record),
    .rdata (ram_rdata[1])
  );

  // ============================================================================
  // Read-ahead of the previous track
  // ============================================================================
  // Reads take three cycles, so up to PREFETCH_DEPTH records are either in
  // flight or waiting in the prefetch queue.
  logic [2:0]  inflight;
  logic [2:0]  inflight_count;
  logic [2:0]  prefetch_count;
  region_t [PREFETCH_DEPTH-1:0] prefetch;
  region_t     read_item;
  item_t       prefetch_item;
  logic [63:0] read_record;
  logic        prefetch_pop;
  logic        previous_exhausted;

  assign inflight_count     = {2'b00, inflight[0]} + {2'b00, inflight[1]} + {2'b00, inflight[2]};
  assign table_read         = read_pointer != previous_count && 3'(prefetch_count + inflight_count) < 3'(PREFETCH_DEPTH);
  assign previous_exhausted = read_pointer == previous_count && inflight == 3'b000 && prefetch_count == 3'd0;

  // Decode the record read back from the table
  assign read_record = current_table ? ram_rdata[0] : ram_rdata[1];

  always_comb begin
    read_item.start_unit  = read_record[63:45];
    read_item.end_unit    = {1'b0, read_record[63:45]} + {10'd0, read_record[44:35]};
    read_item.limit       = {1'b0, read_item.end_unit, 7'h7F} + {2'b00, pad_cross};
    read_item.first_track = read_record[34:15];
    read_item.tracks      = read_record[14:9];
    read_item.errors      = read_record[8:1];
  end

  // Head of the queue as a sweep item
  always_comb begin
    prefetch_item.first       = {prefetch[0].start_unit, 7'h00};
    prefetch_item.start_unit  = prefetch[0].start_unit;
    prefetch_item.end_unit    = prefetch[0].end_unit;
    prefetch_item.limit       = prefetch[0].limit;
    prefetch_item.first_track = prefetch[0].first_track;
    prefetch_item.tracks      = prefetch[0].tracks;
    prefetch_item.errors      = prefetch[0].errors;
    prefetch_item.is_span     = 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      inflight       <= '0;
      prefetch_count <= '0;
    end else begin
      inflight       <= {inflight[1:0], table_read};
      prefetch_count <= prefetch_count + {2'b00, inflight[2]} - {2'b00, prefetch_pop};
    end
    for (int index = 0; index < PREFETCH_DEPTH; index++) begin
      if (prefetch_pop) begin
        if (inflight[2] && 3'(index) == prefetch_count - 3'd1) begin
          prefetch[index] <= read_item;
        end else if (index < PREFETCH_DEPTH - 1) begin
          prefetch[index] <= prefetch[index + 1];
        end
      end else if (inflight[2] && 3'(index) == prefetch_count) begin
        prefetch[index] <= read_item;
      end
    end
  end

  // ============================================================================
  // Sweep
  // ============================================================================
  logic        open_valid;
  region_t     open_item;
  logic        open_has_span;
  logic        open_has_region;

  logic        close_valid;
  logic        close_drain;
  logic        step_enable;
  logic        hold_span;
  logic        hold_end;
  logic        take_region;
  logic        take_span;
  logic        take_item;
  logic        close_last;
  logic        swap;
  item_t       item;
  region_t     item_region;
  logic        joins;
  logic        close_open;
  region_t     merged;

  assign step_enable = !close_valid || close_drain;
  assign hold_span   = hold_valid && hold_type == TYPE_SPAN;
  assign hold_end    = hold_valid && hold_type != TYPE_SPAN;

  // A table region goes first when its first position is not after the span's
  assign take_region = step_enable && prefetch_count != 3'd0 && (hold_end || (hold_span && prefetch[0].start_unit <= hold_item.start_unit));
  assign take_span   = step_enable && hold_span && !take_region && (previous_exhausted || prefetch_count != 3'd0);
  assign take_item   = take_region | take_span;
  assign close_last  = step_enable && hold_end && previous_exhausted && open_valid;
  assign swap        = hold_end && previous_exhausted && !open_valid && !close_valid;

  assign item         = take_region ? prefetch_item : hold_item;
  assign joins         = open_valid && {2'b00, item.first} <= open_item.limit;
  assign close_open   = open_valid && (take_item && !joins || close_last);
  assign prefetch_pop = take_region;
  assign hold_consume = take_span | swap;

  assign item_region = '{start_unit:  item.start_unit,
                         end_unit:    item.end_unit,
                         limit:       item.limit,
                         first_track: item.first_track,
                         tracks:      item.tracks,
                         errors:      item.errors};

  always_comb begin
    merged = open_item;
    if (item.end_unit > open_item.end_unit) begin
      merged.end_unit = item.end_unit;
      merged.limit    = item.limit;
    end
    if (item.first_track < open_item.first_track) begin
      merged.first_track = item.first_track;
    end
    if (item.tracks > open_item.tracks) begin
      merged.tracks = item.tracks;
    end
    merged.errors = (9'(open_item.errors) + 9'(item.errors) > 9'd255) ? 8'hFF : open_item.errors + item.errors;
  end

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      open_valid <= 1'b0;
    end else if (take_item) begin
      open_valid <= 1'b1;
    end else if (close_last) begin
      open_valid <= 1'b0;
    end
    if (take_item) begin
      if (joins) begin
        open_item       <= merged;
        open_has_span   <= open_has_span | item.is_span;
        open_has_region <= open_has_region | !item.is_span;
      end else begin
        open_item       <= item_region;
        open_has_span   <= item.is_span;
        open_has_region <= !item.is_span;
      end
    end
  end

  // Table swap at the end of a track
  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      current_table  <= 1'b0;
      previous_count <= '0;
      read_pointer   <= '0;
    end else if (swap) begin
      current_table  <= !current_table;
      previous_count <= current_count;
      read_pointer   <= '0;
    end else if (table_read) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  // ============================================================================
  // Close stage
  // ============================================================================
  closed_t     close_item;
  logic        close_has_span;
  logic        close_has_region;
  logic [19:0] close_track;
  logic [19:0] close_age;
  logic [5:0]  close_tracks;
  logic [9:0]  close_length;
  logic [19:0] close_extent;
  logic        table_full;
  logic        to_bucket;
  logic        out_valid;
  logic [63:0] out_record;
  logic [63:0] close_record;

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      close_valid <= 1'b0;
    end else if (close_open) begin
      close_valid <= 1'b1;
    end else if (close_drain) begin
      close_valid <= 1'b0;
    end
    if (close_open) begin
      close_item       <= '{start_unit:  open_item.start_unit,
                            end_unit:    open_item.end_unit,
                            first_track: open_item.first_track,
                            tracks:      open_item.tracks,
                            errors:      open_item.errors};
      close_has_span   <= open_has_span;
      close_has_region <= open_has_region;
      close_track      <= hold_track;
    end
  end

  // Live regions count their tracks from the first one, the others keep theirs
  assign close_age    = close_track - close_item.first_track;
  assign close_tracks = !close_has_span ? close_item.tracks : (close_age >= 20'd63 ? 6'd63 : 6'(close_age) + 6'd1);
  assign close_extent = close_item.end_unit - {1'b0, close_item.start_unit};
  assign close_length = close_extent > 20'd1023 ? 10'd1023 : close_extent[9:0];
  assign table_full   = current_count[7];
  assign to_bucket    = !close_has_span || (table_full && close_has_region);
  assign close_drain  = close_valid && (!to_bucket || !out_valid || reg_ready);
  assign table_write  = close_valid && close_has_span && !table_full;

  assign close_record       = {close_item.start_unit, close_length, close_item.first_track, close_tracks, close_item.errors, close_has_span};
  assign table_write_record = {close_item.start_unit, close_length, close_item.first_track, close_tracks, close_item.errors, 1'b0};

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      current_count <= '0;
    end else if (swap) begin
      current_count <= '0;
    end else if (table_write) begin
      current_count <= current_count + 8'd1;
    end
  end

  // ============================================================================
  // Output to the bucket sort
  // ============================================================================
  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      out_valid <= 1'b0;
    end else if (close_drain && to_bucket) begin
      out_valid <= 1'b1;
    end else if (reg_ready) begin
      out_valid <= 1'b0;
    end
    if (close_drain && to_bucket) begin
      out_record <= close_record;
    end
  end

  assign reg_valid  = out_valid;
  assign reg_record = out_record;

  // ============================================================================
  // Final sweep and pulses
  // ============================================================================
  logic final_pending;

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      final_pending <= 1'b0;
    end else if (swap && hold_type == TYPE_FINAL) begin
      final_pending <= 1'b1;
    end else if (!close_valid && !out_valid) begin
      final_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      final_done       <= 1'b0;
      dropped_region   <= 1'b0;
      truncated_region <= 1'b0;
    end else begin
      if (final_pending && !close_valid && !out_valid) begin
        final_done <= 1'b1;
      end
      dropped_region   <= close_drain && close_has_span && table_full && !close_has_region;
      truncated_region <= close_drain && close_has_span && table_full && close_has_region;
    end
  end

  assign gate_enable = rst | start | sp_valid | hold_valid | close_valid | out_valid | table_read | (|inflight) | final_pending;

endmodule
