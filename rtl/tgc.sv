// Time-gain multiply of the eight sums, in two pipeline stages.
//
// Each zone's gains wait in a pending register from the zone switch until
// the first frame of that zone arrives here, so every frame is scaled by its
// own zone's gains. A gain is unsigned Q4.8, and each product is rounded,
// shifted right by 8 and saturated to 16 bits. A lane whose frame is
// saturated raises its bit of clipped in the cycle that the frame leaves.
module tgc (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             zone_switch,
  input  logic [95:0]      next_gains,
  input  logic             zone_start,
  input  logic [7:0][15:0] sums,
  input  logic             sums_valid,
  output logic [7:0][15:0] scaled,
  output logic             scaled_valid,
  output logic [7:0]       clipped
);

  logic [95:0]      pending_gains;
  logic [95:0]      gains;
  logic [7:0][19:0] product_low;
  logic [7:0][19:0] product_middle;
  logic [7:0][19:0] product_high;
  logic [7:0][28:0] total;
  logic [7:0][20:0] rounded;
  logic             product_valid;

  // gain registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_gains <= 96'd0;
      gains <= 96'd0;
    end else begin
      if (zone_switch) begin
        pending_gains <= next_gains;
      end
      if (zone_start) begin
        gains <= pending_gains;
      end
    end
  end

  // The multiply is cut into three 16 x 4 products, which are added and
  // rounded in the next stage, and saturation is left to the output
  // register's cycle. This keeps every carry chain in a cycle short.
  for (genvar index = 0; index < 8; index++) begin : g_lane
    always_ff @(posedge clk) begin
      product_low[index] <= 20'($signed(sums[index]) * $signed({1'b0, gains[12 * index +: 4]}));
      product_middle[index] <= 20'($signed(sums[index]) * $signed({1'b0, gains[12 * index + 4 +: 4]}));
      product_high[index] <= 20'($signed(sums[index]) * $signed({1'b0, gains[12 * index + 8 +: 4]}));
    end

    assign total[index] = {{9{product_low[index][19]}}, product_low[index]} + {{5{product_middle[index][19]}}, product_middle[index], 4'd0} + {{1{product_high[index][19]}}, product_high[index], 8'd0} + 29'd128;

    always_ff @(posedge clk) begin
      rounded[index] <= total[index][28:8];
    end

    always_comb begin
      if (rounded[index][20:15] == 6'b000000 || rounded[index][20:15] == 6'b111111) begin
        scaled[index] = rounded[index][15:0];
      end else if (rounded[index][20]) begin
        scaled[index] = 16'h8000;
      end else begin
        scaled[index] = 16'h7FFF;
      end
    end

    assign clipped[index] = scaled_valid && rounded[index][20:15] != 6'b000000 && rounded[index][20:15] != 6'b111111;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      product_valid <= sums_valid;
      scaled_valid <= product_valid;
    end
  end

endmodule
