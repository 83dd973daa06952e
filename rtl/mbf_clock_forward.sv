// Forwarded clock: the core clock through the kit's latch-based gate cell,
// which stops it low while the enable is off. Unlike mbf_clock_gate it has
// no test enable: a forwarded clock leaves the chip, so it stays off in test
// mode.
module mbf_clock_forward (
  input  logic clk,
  input  logic enable,
  output logic forwarded_clk
);

  sky130_fd_sc_hd__dlclkp_4 u_cell (
    .CLK (clk),
    .GATE(enable),
    .GCLK(forwarded_clk)
  );

endmodule
