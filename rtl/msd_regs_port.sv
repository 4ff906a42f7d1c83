// ==============================================================================
// msd_regs_port.sv    Register port handshake on rp_clk
// ==============================================================================

module msd_regs_port (
  input  logic        rp_clk,
  input  logic        rp_rst,

  // Host side
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [15:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic [31:0] rp_rdata,
  output logic        rp_ack,

  // Core side, crossing to clk
  output logic        port_req,
  output logic        port_we,
  output logic [15:0] port_addr,
  output logic [31:0] port_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  // ----------------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------------
  logic        host_req_q;
  logic        host_we_q;
  logic [15:0] host_addr_q;
  logic [31:0] host_wdata_q;

  always_ff @(posedge rp_clk) begin
    if (rp_rst) begin
      host_req_q <= 1'b0;
    end else begin
      host_req_q <= rp_req;
    end
  end

  always_ff @(posedge rp_clk) begin
    host_we_q    <= rp_we;
    host_addr_q  <= rp_addr;
    host_wdata_q <= rp_wdata;
  end

  // ----------------------------------------------------------------------------
  // Handshake with the core
  // ----------------------------------------------------------------------------
  // The request to the core falls as soon as the acknowledge arrives, so a core
  // reset after that point never sees the same request twice.
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACKED
  } port_state_t;

  port_state_t state_q;
  logic        ack_sync;
  logic        req_out_q;
  logic        held_we_q;
  logic [15:0] held_addr_q;
  logic [31:0] held_wdata_q;
  logic        ack_out_q;
  logic [31:0] rdata_q;

  msd_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (rp_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  always_ff @(posedge rp_clk) begin
    if (rp_rst) begin
      state_q   <= PORT_IDLE;
      req_out_q <= 1'b0;
      ack_out_q <= 1'b0;
    end else begin
      case (state_q)
        PORT_IDLE: begin
          if (host_req_q && !ack_sync) begin
            req_out_q <= 1'b1;
            state_q   <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (ack_sync) begin
            req_out_q <= 1'b0;
            ack_out_q <= 1'b1;
            state_q   <= PORT_ACKED;
          end
        end
        default: begin
          if (!host_req_q) begin
            ack_out_q <= 1'b0;
            state_q   <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Held stable from the request until the acknowledge
  always_ff @(posedge rp_clk) begin
    if ((state_q == PORT_IDLE) && host_req_q && !ack_sync) begin
      held_we_q    <= host_we_q;
      held_addr_q  <= host_addr_q;
      held_wdata_q <= host_wdata_q;
    end
  end

  // Read-data hold register, without reset
  always_ff @(posedge rp_clk) begin
    if ((state_q == PORT_WAIT) && ack_sync) begin
      rdata_q <= core_rdata;
    end
  end

  assign port_req   = req_out_q;
  assign port_we    = held_we_q;
  assign port_addr  = held_addr_q;
  assign port_wdata = held_wdata_q;
  assign rp_ack     = ack_out_q;
  assign rp_rdata   = rdata_q;

endmodule
