// ==============================================================================
// bank_counter.sv    Load and change counters of register banks
// ==============================================================================
// A change of an entry without its load at the previous edge of its clock is
// a violation, because the bank's condition then misses a case. A counter that
// never sees its clock still prints, with zero ticks, and the table rejects it.

package bank_pkg;
  // Cycles of each domain out of reset, counted at its posedge
  longint core_cycles = 0;
  longint rp_cycles   = 0;
  // Run flags, set on the falling edge from the synchronised resets, so that
  // every counter reads at a rising edge the reset value that its flops see
  bit     core_run    = 1'b0;
  bit     rp_run      = 1'b0;
  int     registered  = 0;
endpackage

// ------------------------------------------------------------------------------
// One bank, or a group of N alike entries packed in value (entry e at
// value[e*STRIDE +: STRIDE], its flops at [e*STRIDE+FLO +: FW])
// ------------------------------------------------------------------------------
module bank_ctr #(
  parameter int    N      = 1,
  parameter int    STRIDE = 1,
  parameter int    FLO    = 0,
  parameter int    FW     = STRIDE - FLO,
  parameter int    DOM    = 0,        // 0 core clock, 1 register-port clock
  parameter string KIND   = "en",     // en: has a load condition; noen: loads every edge
  parameter string NAME   = "",
  parameter string SRC    = "",
  parameter string COND   = "",
  parameter string SIGS   = "",
  parameter string CLKN   = ""
) (
  input logic                  clk,
  input logic [N-1:0]          load,
  input logic [N*STRIDE-1:0]   value
);

  longint loads   [N];
  longint changes [N];
  longint viol    [N];
  longint any     = 0;
  longint ticks   = 0;
  logic [FW-1:0] last [N];
  logic [N-1:0]  last_load = '0;
  bit            last_run  = 1'b0;
  string         path;

  // in a block of its own, which declares nothing, so that %m names this instance
  initial path = $sformatf("%m");

  initial begin
    if ($bits(value) != N * STRIDE || FLO + FW > STRIDE || FW < 1) begin
      $error("bank_ctr %m: %0d value bits for %0d entries of %0d (field %0d+%0d)", $bits(value), N, STRIDE, FLO, FW);
      $finish;
    end
    for (int e = 0; e < N; e++) begin
      loads[e]   = 0;
      changes[e] = 0;
      viol[e]    = 0;
    end
    bank_pkg::registered++;
  end

  always @(posedge clk) begin
    automatic bit run = (DOM == 0) ? bank_pkg::core_run : bank_pkg::rp_run;
    if (run) begin
      ticks++;
      if (load != '0)
        any++;
    end
    for (int e = 0; e < N; e++) begin
      logic [FW-1:0] now;
      now = value[e * STRIDE + FLO +: FW];
      if (run && load[e])
        loads[e]++;
      // a change since the previous edge of this clock is that edge's load
      if (last_run && (now != last[e])) begin
        changes[e]++;
        if (!last_load[e])
          viol[e]++;
      end
      last[e] = now;
    end
    last_load = load;
    last_run  = run;
  end

  final begin
    longint lsum, lmin, lmax, csum, cmin, cmax, vsum;
    lsum = 0; csum = 0; vsum = 0;
    lmin = loads[0]; lmax = loads[0]; cmin = changes[0]; cmax = changes[0];
    for (int e = 0; e < N; e++) begin
      lsum += loads[e];
      csum += changes[e];
      vsum += viol[e];
      if (loads[e] < lmin) lmin = loads[e];
      if (loads[e] > lmax) lmax = loads[e];
      if (changes[e] < cmin) cmin = changes[e];
      if (changes[e] > cmax) cmax = changes[e];
    end
    $display("BANK\tpath=%s\tname=%s\tkind=%s\tdom=%s\tclk=%s\tentries=%0d\twidth=%0d\tticks=%0d\tloads=%0d\tlmin=%0d\tlmax=%0d\tany=%0d\tchanges=%0d\tcmin=%0d\tcmax=%0d\tviol=%0d\tsrc=%s\tsigs=%s\tcond=%s",
             path, NAME, KIND, DOM == 0 ? "core" : "rp", CLKN, N, FW, ticks, lsum, lmin, lmax, any, csum, cmin, cmax, vsum,
             SRC, SIGS, COND);
    for (int e = 0; e < N; e++)
      if (viol[e] != 0)
        $display("BANKVIOL\tpath=%s\tentry=%0d\tviol=%0d", path, e, viol[e]);
  end

endmodule

// ------------------------------------------------------------------------------
// A group of N alike entries held in an unpacked array
// ------------------------------------------------------------------------------
module bank_ctr_u #(
  parameter int    N      = 1,
  parameter int    STRIDE = 1,
  parameter int    DOM    = 0,
  parameter string NAME   = "",
  parameter string SRC    = "",
  parameter string COND   = "",
  parameter string SIGS   = "",
  parameter string CLKN   = ""
) (
  input logic              clk,
  input logic [N-1:0]      load,
  input logic [STRIDE-1:0] value [N]
);

  logic [N*STRIDE-1:0] flat;

  always_comb
    for (int e = 0; e < N; e++)
      flat[e * STRIDE +: STRIDE] = value[e];

  bank_ctr #(.N(N), .STRIDE(STRIDE), .DOM(DOM), .NAME(NAME), .SRC(SRC), .COND(COND), .SIGS(SIGS), .CLKN(CLKN))
    u_ctr (.clk(clk), .load(load), .value(flat));

endmodule

// ------------------------------------------------------------------------------
// An existing clock gate: core cycles in which its gated clock has an edge
// ------------------------------------------------------------------------------
module gate_ctr #(
  parameter string NAME = "",
  parameter string SRC  = "",
  parameter string COND = ""
) (
  input logic gated_clk
);

  longint ticks = 0;

  initial bank_pkg::registered++;

  always @(posedge gated_clk)
    if (bank_pkg::core_run)
      ticks++;

  final
    $display("GATE\tpath=%m\tname=%s\tticks=%0d\tsrc=%s\tcond=%s", NAME, ticks, SRC, COND);

endmodule

// ------------------------------------------------------------------------------
// Cycle counts, bound into msd
// ------------------------------------------------------------------------------
module bank_top (
  input logic clk,
  input logic rst,
  input logic rp_clk,
  input logic rp_rst
);

  always @(posedge clk)
    if (bank_pkg::core_run)
      bank_pkg::core_cycles++;

  always @(posedge rp_clk)
    if (bank_pkg::rp_run)
      bank_pkg::rp_cycles++;

  always @(negedge clk)
    bank_pkg::core_run = !rst;

  always @(negedge rp_clk)
    bank_pkg::rp_run = !rp_rst;

  final
    $display("CYCLES\tpath=%m\tcore=%0d\trp=%0d\tregistered=%0d", bank_pkg::core_cycles, bank_pkg::rp_cycles,
             bank_pkg::registered);

endmodule

bind msd bank_top u_bank_top (.clk(clk), .rst(rst), .rp_clk(rp_clk), .rp_rst(rp_rst));
