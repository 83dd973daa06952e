// Port outline of the PLL hard macro, read as a black box
(* blackbox *)
module gubbio_pll (
  input  wire       ref_clk,
  input  wire       pll_en,
  input  wire [2:0] cp_trim,
  input  wire [1:0] vco_band,
  output wire       clk_out,
  output wire       lock
);
endmodule
