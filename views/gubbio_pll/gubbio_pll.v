`timescale 1ns / 1ps
// Test hook of the model: while lock_drop is set, lock reads 0, and while
// clock_stop is set, clk_out stays low. A bench sets them to model a short
// loss of lock with the output running or stopped.
package gubbio_pll_test;
  bit lock_drop = 1'b0;
  bit clock_stop = 1'b0;
endpackage

// Behavioural model of the PLL: locks LOCK_CYCLES reference edges after
// pll_en and then gives four output periods per reference period, each
// burst starting on a reference rising edge. Disabled, it ends its output's
// high phase and stays low. The reference period is
// measured from the last two rising edges. The trims do not change the model.
module gubbio_pll #(
  parameter integer LOCK_CYCLES = 64
) (
  input  wire       ref_clk,
  input  wire       pll_en,
  input  wire [2:0] cp_trim,
  input  wire [1:0] vco_band,
  output reg        clk_out,
  output wire       lock
);

  reg      locked;
  wire     running;

  integer  edges;
  realtime last_edge;
  realtime period;
  realtime eighth;
  event    burst;

  initial begin
    clk_out = 1'b0;
    locked = 1'b0;
    edges = 0;
    last_edge = 0.0;
    period = 0.0;
  end

  // lock counter
  // Disabled, the PLL drops lock at once and its output ends the high phase
  // that it is in and stays low, so it never gives a short pulse.
  always @(posedge ref_clk or negedge pll_en) begin
    if (pll_en !== 1'b1) begin
      edges = 0;
      locked = 1'b0;
    end else begin
      if (edges > 0) begin
        period = $realtime - last_edge;
      end
      last_edge = $realtime;
      if (edges < LOCK_CYCLES) begin
        edges = edges + 1;
      end
      if (edges == LOCK_CYCLES) begin
        locked = 1'b1;
      end
      if (locked && period > 0.0) begin
        -> burst;
      end
    end
  end

  assign lock = locked & !gubbio_pll_test::lock_drop;
  assign running = locked & !gubbio_pll_test::clock_stop;

  // Seven steps of an eighth period, so the burst ends before the next
  // reference edge and none is missed.
  always @(burst) begin
    eighth = period / 8.0;
    clk_out = running;
    #(eighth) clk_out = 1'b0;
    #(eighth) clk_out = running;
    #(eighth) clk_out = 1'b0;
    #(eighth) clk_out = running;
    #(eighth) clk_out = 1'b0;
    #(eighth) clk_out = running;
    #(eighth) clk_out = 1'b0;
  end

endmodule
