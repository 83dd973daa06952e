// Previous-step values, for assumptions on free data between solver steps
module formal_hold1 (input value, output reg previous);
  (* gclk *) wire step;
  always @(posedge step)
    previous <= value;
endmodule

module formal_hold9 (input [8:0] value, output reg [8:0] previous);
  (* gclk *) wire step;
  always @(posedge step)
    previous <= value;
endmodule

module formal_hold32 (input [31:0] value, output reg [31:0] previous);
  (* gclk *) wire step;
  always @(posedge step)
    previous <= value;
endmodule
