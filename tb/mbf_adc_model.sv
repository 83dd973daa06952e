// ADC group model: one partition's rows, started by sample_start on the group's own sample clock
module mbf_adc_model #(
  parameter int GROUP = 0
) (
  input  logic        sample_clk,
  input  logic        sample_start,
  input  logic [31:0] seed,
  input  logic [2:0]  next_pattern,
  input  logic [9:0]  fixed_sample,
  output logic [79:0] adc_data,
  output int          row_phase,
  output int          starts
);
  import mbf_model_pkg::*;

  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_LOW = 1;
  localparam int PATTERN_HIGH = 2;
  localparam int PATTERN_SPLIT = 3;
  localparam int PATTERN_SMALL = 4;
  localparam int PATTERN_FIXED = 5;

  // Row 0 of a line is captured this many edges after the edge that sampled the start
  localparam int ROW_LEAD = 3;

  int edge_count;
  logic start_setup;
  int start_edge [$];
  int start_pattern [$];

  initial begin
    edge_count = 0;
    start_setup = 1'b0;
    adc_data = '0;
    row_phase = 0;
    starts = 0;
  end

  // sample_start only changes at a rising edge of the core clock, so the value held in the low phase is the one
  // that the next rising edge samples. Reading it at the rising edge itself would race the port register.
  always @(negedge sample_clk)
    start_setup = sample_start;

  always @(posedge sample_clk) begin
    edge_count = edge_count + 1;
    if (start_setup === 1'b1) begin
      start_edge.push_back(edge_count);
      start_pattern.push_back(int'(next_pattern));
      starts = starts + 1;
    end
  end

  function automatic int sample_value(int pattern, int line, int frame, int element);
    logic [31:0] h;
    h = hash32(seed ^ hash32(32'(line) * 32'd7919 + 32'(frame) * 32'd131 + 32'(GROUP) * 32'd37 +
                             32'(element)));
    case (pattern)
      PATTERN_LOW: return -512;
      PATTERN_HIGH: return 511;
      PATTERN_SPLIT: return element < 16 ? -512 : 511;
      PATTERN_SMALL: return int'(h[3:0]) - 8;
      PATTERN_FIXED: return int'($signed(fixed_sample));
      default: return int'(h[9:0]) - 512;
    endcase
  endfunction

  // Row for the next capture edge, driven in the middle of the cycle
  always @(negedge sample_clk) begin
    int capture;
    int line;
    int origin;
    int pattern;
    int offset;
    int frame;
    logic [79:0] row;
    capture = edge_count + 1;
    line = -1;
    origin = 0;
    pattern = PATTERN_RANDOM;
    for (int i = start_edge.size() - 1; i >= 0; i--)
      if (start_edge[i] + ROW_LEAD <= capture) begin
        line = i;
        origin = start_edge[i] + ROW_LEAD;
        pattern = start_pattern[i];
        break;
      end
    offset = capture - origin;
    frame = offset / 4;
    row_phase = offset % 4;
    for (int lane = 0; lane < 8; lane++)
      row[10 * lane +: 10] = 10'(sample_value(pattern, line, frame, lane_element(row_phase, lane)));
    adc_data = row;
  end

endmodule
