// Formal time base: clk toggles at every solver step from 0, and first is 1 in the first step only
module formal_clock (output reg clk, output reg first);
  (* gclk *) wire step;
  initial clk = 1'b0;
  initial first = 1'b1;
  always @(posedge step) begin
    clk <= !clk;
    first <= 1'b0;
  end
endmodule
