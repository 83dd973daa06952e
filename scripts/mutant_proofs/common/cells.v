// Kit cells for the proofs: the latch-based clock gates and the clock mux
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @*
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_4 (input CLK, input GATE, output GCLK);
  reg enable;
  always @*
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__mux2_4 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule
