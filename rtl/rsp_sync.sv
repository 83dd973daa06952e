// Core-to-fabric crossings: table read data, core events and status.
//
// Read data is held in the core and taken on the fabric side when its
// toggle arrives. Events (commit used or dropped, underrun, late
// commit, and a clip of each output) travel as toggles, and LINE_COUNT as a Gray code. Toggles and the
// Gray code take three flops, one more than the core-reset indication, so the
// fabric side masks them before the values cleared by a core reset arrive,
// and every core reset lasts long enough to be masked until they have
// arrived (clk_rst).
module rsp_sync (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        host_down,
  input  logic        read_done_core,
  input  logic [31:0] read_data_core,
  input  logic        commit_done_core,
  input  logic        underrun_core,
  input  logic        late_commit_core,
  input  logic        tables_valid_core,
  input  logic [15:0] line_count_core,
  input  logic [7:0]  clip_core,
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        core_down,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic        commit_done,
  output logic        underrun,
  output logic        late_commit,
  output logic        tables_valid,
  output logic [15:0] line_count,
  output logic [7:0]  clip
);

  logic [3:0]  toggle_core;
  logic [3:0]  event_core;
  logic [15:0] line_gray_core;
  logic [3:0]  toggle_host;
  logic [3:0]  toggle_seen;
  logic [3:0]  event_host;
  logic [15:0] line_gray_host;
  logic [15:0] line_binary;
  logic [7:0]  clip_toggle_core;
  logic [7:0]  clip_toggle_host;
  logic [7:0]  clip_seen;

  // core side
  assign event_core = {late_commit_core, underrun_core, commit_done_core, read_done_core};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_core <= 4'd0;
      line_gray_core <= 16'd0;
    end else begin
      if (host_down) begin
        toggle_core <= 4'd0;
      end else begin
        toggle_core <= toggle_core ^ event_core;
      end
      line_gray_core <= line_count_core ^ (line_count_core >> 1);
    end
  end

  // toggles to events
  for (genvar index = 0; index < 4; index++) begin : g_toggle_sync
    mbf_sync #(
      .STAGES(3)
    ) u_sync (
      .clk  (host_clk),
      .rst_n(host_rst_n),
      .d    (toggle_core[index]),
      .q    (toggle_host[index])
    );
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      toggle_seen <= 4'd0;
    end else begin
      toggle_seen <= toggle_host;
    end
  end

  assign event_host = (toggle_host ^ toggle_seen) & {4{!core_down}};
  assign read_valid = event_host[0];
  assign commit_done = event_host[1];
  assign underrun = event_host[2];
  assign late_commit = event_host[3];

  // The loader holds the data until the next read, which the bus cannot
  // issue before this one has completed.
  assign read_data = read_data_core;

  // status
  mbf_sync #(
    .STAGES(2)
  ) u_tables_valid_sync (
    .clk  (host_clk),
    .rst_n(host_rst_n),
    .d    (tables_valid_core),
    .q    (tables_valid)
  );

  for (genvar index = 0; index < 16; index++) begin : g_line_sync
    mbf_sync #(
      .STAGES(3)
    ) u_sync (
      .clk  (host_clk),
      .rst_n(host_rst_n),
      .d    (line_gray_core[index]),
      .q    (line_gray_host[index])
    );
  end

  for (genvar index = 0; index < 16; index++) begin : g_line_binary
    assign line_binary[index] = ^line_gray_host[15:index];
  end

  assign line_count = core_down ? 16'd0 : line_binary;

  // Each output has a toggle of its own. Clips come at most once a frame
  // (50 ns), so every level of a toggle is seen on hclk, while one toggle
  // shared by several outputs would cancel two clips in the same frame.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clip_toggle_core <= 8'd0;
    end else if (host_down) begin
      clip_toggle_core <= 8'd0;
    end else begin
      clip_toggle_core <= clip_toggle_core ^ clip_core;
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_clip_sync
    mbf_sync #(
      .STAGES(3)
    ) u_sync (
      .clk  (host_clk),
      .rst_n(host_rst_n),
      .d    (clip_toggle_core[index]),
      .q    (clip_toggle_host[index])
    );
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      clip_seen <= 8'd0;
    end else begin
      clip_seen <= clip_toggle_host;
    end
  end

  assign clip = (clip_toggle_host ^ clip_seen) & {8{!core_down}};

endmodule
