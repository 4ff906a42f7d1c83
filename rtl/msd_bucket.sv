// ==============================================================================
// msd_bucket.sv    Severity bucket sort and defect list
// ==============================================================================

module msd_bucket (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        flush,

  // Severity thresholds
  input  logic [7:0]  sev_err1,
  input  logic [7:0]  sev_err2,
  input  logic [7:0]  sev_err3,
  input  logic [7:0]  sev_size1,
  input  logic [7:0]  sev_size2,
  input  logic [7:0]  sev_size3,

  // Closed regions
  input  logic        reg_valid,
  output logic        reg_ready,
  input  logic [63:0] reg_record,

  // Defect list port
  output logic        dl_valid,
  output logic [63:0] dl_data,
  input  logic        dl_ready,

  // Status and counter pulses
  output logic        flush_done,
  output logic        bucket_idle,
  output logic        bucket_drop
);

  localparam int RECORDS    = 128;
  localparam int SEVERITIES = 16;
  localparam int QUEUE      = 4;

  localparam logic [1:0] WALK_IDLE = 2'd0;
  localparam logic [1:0] WALK_LIST = 2'd1;
  localparam logic [1:0] WALK_END  = 2'd2;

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
  // Input and severity
  // ============================================================================
  logic        in_valid;
  logic [63:0] in_record;
  logic [7:0]  in_errors;
  logic [10:0] in_size_sum;
  logic [7:0]  in_size;
  logic [1:0]  error_class;
  logic [1:0]  size_class;
  logic [1:0]  walk_state;
  logic        insert_valid;
  logic        insert_phase;
  logic        insert_load;

  assign reg_ready = !in_valid && walk_state == WALK_IDLE;

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      in_valid <= 1'b0;
    end else if (reg_valid && reg_ready) begin
      in_valid <= 1'b1;
    end else if (insert_load) begin
      in_valid <= 1'b0;
    end
    if (reg_valid && reg_ready) begin
      in_record <= reg_record;
    end
  end

  assign in_errors   = in_record[8:1];
  assign in_size_sum = {1'b0, in_record[44:35]} + {5'd0, in_record[14:9]};
  assign in_size     = in_size_sum > 11'd255 ? 8'hFF : in_size_sum[7:0];
  assign error_class = 2'({1'b0, in_errors >= sev_err1} + {1'b0, in_errors >= sev_err2} + {1'b0, in_errors >= sev_err3});
  assign size_class  = 2'({1'b0, in_size >= sev_size1} + {1'b0, in_size >= sev_size2} + {1'b0, in_size >= sev_size3});

  // ============================================================================
  // Linked lists
  // ============================================================================
  logic [SEVERITIES-1:0]      list_valid;
  logic [SEVERITIES-1:0][6:0] list_head;
  logic [SEVERITIES-1:0][6:0] list_tail;
  logic [RECORDS-1:0][6:0]    next_slot;
  logic [7:0]                 stored;

  logic [3:0]  insert_severity;
  logic [63:0] insert_record;
  logic [6:0]  insert_slot;
  logic        insert_write;
  logic        store_full;
  logic [3:0]  lowest;
  logic        replace;
  logic [6:0]  victim;
  logic [6:0]  new_slot;

  // Lowest non-empty list
  always_comb begin
    lowest = '0;
    for (int severity = SEVERITIES - 1; severity >= 0; severity--) begin
      if (list_valid[severity]) begin
        lowest = 4'(severity);
      end
    end
  end

  assign store_full = stored[7];
  assign replace    = store_full && insert_severity > lowest;
  assign victim     = list_head[lowest];
  assign new_slot   = store_full ? victim : stored[6:0];

  // Insert takes two cycles, one per store word; lists change in the first
  assign insert_load = in_valid && (!insert_valid || insert_phase);

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      insert_valid <= 1'b0;
      insert_phase <= 1'b0;
    end else if (insert_load) begin
      insert_valid <= 1'b1;
      insert_phase <= 1'b0;
    end else if (insert_valid && !insert_phase) begin
      insert_phase <= 1'b1;
    end else begin
      insert_valid <= 1'b0;
    end
    if (insert_load) begin
      insert_severity <= {error_class, size_class};
      insert_record   <= in_record;
    end
    if (insert_valid && !insert_phase) begin
      insert_slot  <= new_slot;
      insert_write <= !store_full || replace;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      list_valid <= '0;
      stored     <= '0;
    end else if (walk_state == WALK_END) begin
      list_valid <= '0;
      stored     <= '0;
    end else if (insert_valid && !insert_phase && (!store_full || replace)) begin
      if (!store_full) begin
        stored <= stored + 8'd1;
      end

      // Remove the oldest record of the lowest list
      if (replace) begin
        if (list_head[lowest] == list_tail[lowest]) begin
          list_valid[lowest] <= 1'b0;
        end else begin
          list_head[lowest] <= next_slot[victim];
        end
      end

      // Append at the tail
      if (list_valid[insert_severity]) begin
        next_slot[list_tail[insert_severity]] <= new_slot;
      end else begin
        list_head[insert_severity] <= new_slot;
      end
      list_tail[insert_severity]  <= new_slot;
      list_valid[insert_severity] <= 1'b1;
    end
  end

  // ============================================================================
  // Flush walk
  // ============================================================================
  logic [3:0]  walk_severity;
  logic [6:0]  walk_slot;
  logic        walk_phase;
  logic [2:0]  walk_records;
  logic [2:0]  read_valid;
  logic [2:0]  read_high;
  logic        walk_issue;
  logic        walk_read;
  logic [3:0]  highest;
  logic        any_list;
  logic [3:0]  below;
  logic        any_below;
  logic [31:0] low_word;
  logic [31:0] ram_rdata;
  logic        push_valid;
  logic        push_last;
  logic [2:0]  queue_count;
  logic        walk_room;

  // Highest non-empty list, and the highest one below the current list
  always_comb begin
    highest   = '0;
    any_list  = 1'b0;
    below     = '0;
    any_below = 1'b0;
    for (int severity = 0; severity < SEVERITIES; severity++) begin
      if (list_valid[severity]) begin
        highest  = 4'(severity);
        any_list = 1'b1;
      end
      if (list_valid[severity] && 4'(severity) < walk_severity) begin
        below     = 4'(severity);
        any_below = 1'b1;
      end
    end
  end

  // Start a record only when the queue can take it and every record in flight
  assign walk_room  = 3'(queue_count + walk_records) < 3'(QUEUE);
  assign walk_issue = walk_state == WALK_LIST && !walk_phase && walk_room;
  assign walk_read  = walk_issue || (walk_state == WALK_LIST && walk_phase);

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      walk_state <= WALK_IDLE;
      walk_phase <= 1'b0;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (flush) begin
            walk_state    <= any_list ? WALK_LIST : WALK_END;
            walk_severity <= highest;
            walk_slot     <= list_head[highest];
          end
        end
        WALK_LIST: begin
          if (walk_issue) begin
            walk_phase <= 1'b1;
          end else if (walk_phase) begin
            walk_phase <= 1'b0;
            if (walk_slot != list_tail[walk_severity]) begin
              walk_slot <= next_slot[walk_slot];
            end else if (any_below) begin
              walk_severity <= below;
              walk_slot     <= list_head[below];
            end else begin
              walk_state <= WALK_END;
            end
          end
        end
        default: begin
          // End-of-list word once every record has been queued
          if (walk_records == 3'd0 && queue_count != 3'(QUEUE)) begin
            walk_state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  // Read returns, three cycles after each address
  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      read_valid   <= '0;
      walk_records <= '0;
    end else begin
      read_valid   <= {read_valid[1:0], walk_read};
      walk_records <= walk_records + {2'b00, walk_issue} - {2'b00, read_valid[2] & read_high[2]};
    end
    read_high <= {read_high[1:0], walk_phase};
    if (read_valid[2] && !read_high[2]) begin
      low_word <= ram_rdata;
    end
  end

  assign push_valid = (read_valid[2] && read_high[2]) || (walk_state == WALK_END && walk_records == 3'd0 && queue_count != 3'(QUEUE));
  assign push_last  = walk_state == WALK_END && walk_records == 3'd0;

  msd_bucket_dl u_dl (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push_valid  (push_valid),
    .push_data   (push_last ? 64'd0 : {ram_rdata, low_word}),
    .push_last   (push_last),
    .queue_count (queue_count),
    .dl_valid    (dl_valid),
    .dl_data     (dl_data),
    .dl_ready    (dl_ready),
    .flush_done  (flush_done)
  );

  // ============================================================================
  // Bucket store
  // ============================================================================
  // Record slot k holds its low word at address 2k and its high word at 2k+1.
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_address;
  logic [31:0] ram_wdata;

  always_comb begin
    if (insert_valid && !insert_phase) begin
      ram_ce      = !store_full || replace;
      ram_we      = 1'b1;
      ram_address = {new_slot, 1'b0};
      ram_wdata   = insert_record[31:0];
    end else if (insert_valid) begin
      ram_ce      = insert_write;
      ram_we      = 1'b1;
      ram_address = {insert_slot, 1'b1};
      ram_wdata   = insert_record[63:32];
    end else begin
      ram_ce      = walk_read;
      ram_we      = 1'b0;
      ram_address = {walk_slot, walk_phase};
      ram_wdata   = '0;
    end
  end

  msd_sram_256x32 u_bucket_ram (
    .clk   (gated_clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_address),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // ============================================================================
  // Status and pulses
  // ============================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      bucket_drop <= 1'b0;
    end else begin
      bucket_drop <= insert_valid && !insert_phase && store_full;
    end
  end

  assign bucket_idle = !in_valid && !insert_valid && walk_state == WALK_IDLE && read_valid == 3'b000 && queue_count == 3'd0 && !dl_valid;

  assign gate_enable = rst | start | flush | reg_valid | in_valid | insert_valid | (walk_state != WALK_IDLE) | (|read_valid);

endmodule
