// ==============================================================================
// msd_sample_store.sv    Circular store of 128 sample words
// ==============================================================================

module msd_sample_store
  import msd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Word events from the sample input
  input  logic                  ev_word,
  input  logic [255:0]          ev_data,
  input  logic                  ev_end,
  input  logic                  ev_final,

  // Word events to the dispatcher
  output logic                  st_valid,
  output logic                  st_word,
  output logic                  st_lost,
  output logic [6:0]            st_slot,
  output logic [5:0]            st_count,
  output logic                  st_end,
  output logic                  st_final,

  // Lane read ports
  input  logic [LANES-1:0]      rd_req,
  input  logic [LANES-1:0][6:0] rd_slot,
  output logic [LANES-1:0]      rd_grant,
  output logic [LANES-1:0]      rd_valid,
  output logic [255:0]          rd_data,

  // Slots still needed
  input  logic [LANES-1:0]      hold_valid,
  input  logic [LANES-1:0][6:0] hold_slot,
  input  logic                  dispatch_hold_valid,
  input  logic [6:0]            dispatch_hold_slot,

  // Counters
  output logic                  lost_word,
  output logic                  accepted_valid,
  output logic [5:0]            accepted_count
);

  localparam int HOLDERS = LANES + 1;

  // ----------------------------------------------------------------------------
  // Occupancy
  // ----------------------------------------------------------------------------
  // Holds, their ages and the oldest age are registered in turn, so the used
  // count trails the write pointer by two cycles. Both writes since then are
  // added back, and a write needs two free slots by that count. The store thus
  // never fills all 128 slots, and a hold equal to the write pointer always
  // means that nothing is held.
  logic [6:0]              head_q;
  logic [HOLDERS-1:0]      holder_valid_q;
  logic [HOLDERS-1:0][6:0] holder_slot_q;
  logic [7:0][6:0]         age_q;
  logic [7:0][6:0]         oldest_tree;
  logic [6:0]              used_q;
  logic [1:0]              wrote_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      holder_valid_q <= '0;
    end else begin
      holder_valid_q <= {dispatch_hold_valid, hold_valid};
    end
  end

  always_ff @(posedge clk) begin
    holder_slot_q <= {dispatch_hold_slot, hold_slot};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      age_q <= '0;
    end else begin
      for (int h = 0; h < 8; h++) begin
        age_q[h] <= 7'd0;
        if (h < HOLDERS) begin
          if (holder_valid_q[h]) begin
            age_q[h] <= head_q - holder_slot_q[h];
          end
        end
      end
    end
  end

  // Balanced maximum tree
  always_comb begin
    oldest_tree = age_q;
    for (int step = 1; step < 8; step = 2 * step) begin
      for (int h = 0; h + step < 8; h = h + 2 * step) begin
        if (oldest_tree[h + step] > oldest_tree[h]) begin
          oldest_tree[h] = oldest_tree[h + step];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used_q <= 7'd0;
    end else begin
      used_q <= oldest_tree[0];
    end
  end

  // ----------------------------------------------------------------------------
  // Writes
  // ----------------------------------------------------------------------------
  // Once a new word of a block is lost, the rest of that block is dropped as
  // well. The block is discarded anyway, and its words would only take slots
  // from the blocks after it, so losses at overflow come in whole blocks and
  // the lanes keep finding complete ones.
  localparam int WORDS = block_words(LANES);

  logic       write_now;
  logic [7:0] used_bound;
  logic [5:0] block_word_q;
  logic       block_lost_q;
  logic [5:0] word_position;
  logic       block_first;

  assign word_position = (ev_data[WORD_INDEX_HI:WORD_INDEX_LO] == 21'd0) ? 6'd0 : block_word_q;
  assign block_first   = (word_position == 6'd0);
  assign used_bound    = {1'b0, used_q} + {7'd0, wrote_q[0]} + {7'd0, wrote_q[1]};
  assign write_now     = ev_word && (block_first || !block_lost_q) && (used_bound <= 8'd126);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q       <= 7'd0;
      wrote_q      <= 2'd0;
      block_word_q <= 6'd0;
      block_lost_q <= 1'b0;
    end else begin
      wrote_q <= {wrote_q[0], write_now};
      if (write_now) begin
        head_q <= head_q + 7'd1;
      end
      if (ev_word) begin
        block_word_q <= (word_position == 6'(WORDS - 1)) ? 6'd0 : word_position + 6'd1;
        block_lost_q <= !write_now || (block_lost_q && !block_first);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Read arbitration
  // ----------------------------------------------------------------------------
  // A read waits while its macro takes a write. The write request rather
  // than the granted write blocks it, to keep the occupancy check out of the
  // grant path.
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] grant;
  logic [2:0]       round_q;
  logic [2:0]       grant_index;
  logic             grant_any;
  logic [6:0]       grant_slot;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      eligible[i] = rd_req[i] && !(ev_word && (rd_slot[i][0] == head_q[0]));
    end
  end

  always_comb begin
    grant       = '0;
    grant_any   = 1'b0;
    grant_index = 3'd0;
    for (int n = 0; n < LANES; n++) begin
      for (int i = 0; i < LANES; i++) begin
        if (!grant_any && eligible[i] && ((32'(round_q) + n) % LANES == i)) begin
          grant[i]    = 1'b1;
          grant_index = 3'(i);
          grant_any   = 1'b1;
        end
      end
    end
  end

  always_comb begin
    grant_slot = 7'd0;
    for (int i = 0; i < LANES; i++) begin
      grant_slot = grant_slot | (grant[i] ? rd_slot[i] : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_q <= 3'd0;
    end else if (grant_any) begin
      round_q <= (grant_index == 3'(LANES - 1)) ? 3'd0 : grant_index + 3'd1;
    end
  end

  assign rd_grant = grant;

  // ----------------------------------------------------------------------------
  // Macros: even slots in ram0, odd slots in ram1
  // ----------------------------------------------------------------------------
  logic [1:0]       ram_ce;
  logic [1:0]       ram_we;
  logic [1:0][5:0]  ram_addr;
  logic [1:0][255:0] ram_rdata;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      ram_ce[r]   = 1'b0;
      ram_we[r]   = 1'b0;
      ram_addr[r] = grant_slot[6:1];
      if (ev_word && (head_q[0] == 1'(r))) begin
        ram_ce[r]   = write_now;
        ram_we[r]   = write_now;
        ram_addr[r] = head_q[6:1];
      end else if (grant_any && (grant_slot[0] == 1'(r))) begin
        ram_ce[r] = 1'b1;
      end
    end
  end

  msd_sram_64x256 u_sample_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[0]),
    .we      (ram_we[0]),
    .addr    (ram_addr[0]),
    .wdata   (ev_data),
    .rdata   (ram_rdata[0])
  );

  msd_sram_64x256 u_sample_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[1]),
    .we      (ram_we[1]),
    .addr    (ram_addr[1]),
    .wdata   (ev_data),
    .rdata   (ram_rdata[1])
  );

  // ----------------------------------------------------------------------------
  // Read return, three cycles after the grant
  // ----------------------------------------------------------------------------
  logic [2:0][LANES-1:0] return_lane_q;
  logic [2:0]            return_ram_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_lane_q <= '0;
    end else begin
      return_lane_q <= {return_lane_q[1:0], grant};
    end
  end

  always_ff @(posedge clk) begin
    return_ram_q <= {return_ram_q[1:0], grant_slot[0]};
  end

  assign rd_valid = return_lane_q[2];
  assign rd_data  = return_ram_q[2] ? ram_rdata[1] : ram_rdata[0];

  // ----------------------------------------------------------------------------
  // Events to the dispatcher
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      st_valid       <= 1'b0;
      st_word        <= 1'b0;
      st_lost        <= 1'b0;
      st_end         <= 1'b0;
      st_final       <= 1'b0;
      lost_word      <= 1'b0;
      accepted_valid <= 1'b0;
    end else begin
      st_valid       <= ev_word || ev_end || ev_final;
      st_word        <= ev_word;
      st_lost        <= ev_word && !write_now;
      st_end         <= ev_end;
      st_final       <= ev_final;
      lost_word      <= ev_word && !write_now;
      accepted_valid <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    st_slot        <= head_q;
    st_count       <= ev_data[WORD_COUNT_HI:WORD_COUNT_LO];
    accepted_count <= ev_data[WORD_COUNT_HI:WORD_COUNT_LO];
  end

endmodule
