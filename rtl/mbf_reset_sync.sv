// Reset synchronizer: asserts at once, releases on the STAGES-th clock edge
// after its input rises.
module mbf_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic              armed_n;
  logic [STAGES-1:0] stage;

  // The pin is gated off in test mode, and the output is held inactive so
  // that the chains can shift through these flops.
  assign armed_n = rst_n | test_mode;

  always_ff @(posedge clk or negedge armed_n) begin
    if (!armed_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign rst_sync_n = stage[STAGES-1] | test_mode;

endmodule
