// The two OpenRAM macros for the proofs. Each port registers its request at a rising edge, and its read data is
// valid until the next one and unknown (any value) after a cycle without a read, as in the kit's model. The
// contents are one array in the harness, written through the gold copy's port 0, so that both copies read the
// same data at the same address. A write takes effect for reads from the next cycle on. The unknown values come
// from the harness too, and the harness proves that neither copy uses read data outside a read.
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

  assign dout0 = !csb0_reg && web0_reg ? harness.slice_mem[addr0_reg] : harness.unknown_slice0;
  assign dout1 = !csb1_reg ? harness.slice_mem[addr1_reg] : harness.unknown_slice1;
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

  assign dout0 = !csb0_reg && web0_reg ? harness.zone_mem[addr0_reg] : harness.unknown_zone0;
  assign dout1 = !csb1_reg ? harness.zone_mem[addr1_reg] : harness.unknown_zone1;
endmodule
