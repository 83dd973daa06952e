// Any value at every step, for SRAM read data outside a read
module formal_unknown (output [31:0] value);
  assign value = $anyseq;
endmodule
