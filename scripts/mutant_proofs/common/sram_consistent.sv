// The table macro for the proofs with free contents that stay consistent: port 1 reads a value that the harness
// chooses, the same for both copies, and that may change only when the registered address changes or a write
// through port 0 lands on that address. Port 0 reads a free value. Outside a read either port gives any value.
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
  assign dout0 = harness.unknown_zone0;
  assign dout1 = harness.unknown_zone1;
endmodule
