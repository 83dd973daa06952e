// The two OpenRAM macros for the proofs without their contents. A read returns a value that the harness chooses
// freely in each cycle, the same for every copy of the macro, and outside a read any value. The harness proves
// that whenever the gold copy reads, the mutated copy reads the same address in the same cycle, so both are given
// the same data where the gold copy's data is used.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);
  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [8:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [8:0]  addr1_reg;

  always_ff @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always_ff @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  assign dout0 = !csb0_reg && web0_reg ? harness.data_slice0 : harness.unknown_slice0;
  assign dout1 = !csb1_reg ? harness.data_slice1 : harness.unknown_slice1;
endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);
  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [7:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [7:0]  addr1_reg;

  always_ff @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always_ff @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  assign dout0 = !csb0_reg && web0_reg ? harness.data_zone0 : harness.unknown_zone0;
  assign dout1 = !csb1_reg ? harness.data_zone1 : harness.unknown_zone1;
endmodule
