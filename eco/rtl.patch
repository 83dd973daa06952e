--- a/rtl/tgc.sv
+++ b/rtl/tgc.sv
@@ -3,7 +3,8 @@
 // Each zone's gains wait in a pending register from the zone switch until
 // the first frame of that zone arrives here, so every frame is scaled by its
 // own zone's gains. A gain is unsigned Q4.8, and each product is rounded,
-// shifted right by 8 and saturated to 16 bits.
+// shifted right by 8 and saturated to 16 bits. A lane whose frame is
+// saturated raises its bit of clipped in the cycle that the frame leaves.
 module tgc (
   input  logic             clk,
   input  logic             rst_n,
@@ -13,7 +14,8 @@
   input  logic [7:0][15:0] sums,
   input  logic             sums_valid,
   output logic [7:0][15:0] scaled,
-  output logic             scaled_valid
+  output logic             scaled_valid,
+  output logic [7:0]       clipped
 );
 
   logic [95:0]      pending_gains;
@@ -65,6 +67,8 @@
         scaled[index] = 16'h7FFF;
       end
     end
+
+    assign clipped[index] = scaled_valid && rounded[index][20:15] != 6'b000000 && rounded[index][20:15] != 6'b111111;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/rsp_sync.sv
+++ b/rtl/rsp_sync.sv
@@ -2,7 +2,7 @@
 //
 // Read data is held in the core and taken on the fabric side when its
 // toggle arrives. Events (commit used or dropped, underrun, late
-// commit) travel as toggles, and LINE_COUNT as a Gray code. Toggles and the
+// commit, and a clip of each output) travel as toggles, and LINE_COUNT as a Gray code. Toggles and the
 // Gray code take three flops, one more than the core-reset indication, so the
 // fabric side masks them before the values cleared by a core reset arrive.
 module rsp_sync (
@@ -16,6 +16,7 @@
   input  logic        late_commit_core,
   input  logic        tables_valid_core,
   input  logic [15:0] line_count_core,
+  input  logic [7:0]  clip_core,
   input  logic        host_clk,
   input  logic        host_rst_n,
   input  logic        core_down,
@@ -25,7 +26,8 @@
   output logic        underrun,
   output logic        late_commit,
   output logic        tables_valid,
-  output logic [15:0] line_count
+  output logic [15:0] line_count,
+  output logic [7:0]  clip
 );
 
   logic [3:0]  toggle_core;
@@ -36,6 +38,9 @@
   logic [3:0]  event_host;
   logic [15:0] line_gray_host;
   logic [15:0] line_binary;
+  logic [7:0]  clip_toggle_core;
+  logic [7:0]  clip_toggle_host;
+  logic [7:0]  clip_seen;
 
   // core side
   assign event_core = {late_commit_core, underrun_core, commit_done_core, read_done_core};
@@ -111,4 +116,38 @@
 
   assign line_count = core_down ? 16'd0 : line_binary;
 
+  // Each output has a toggle of its own. Clips come at most once a frame
+  // (50 ns), so every level of a toggle is seen on hclk, while one toggle
+  // shared by several outputs would cancel two clips in the same frame.
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      clip_toggle_core <= 8'd0;
+    end else if (host_down) begin
+      clip_toggle_core <= 8'd0;
+    end else begin
+      clip_toggle_core <= clip_toggle_core ^ clip_core;
+    end
+  end
+
+  for (genvar index = 0; index < 8; index++) begin : g_clip_sync
+    mbf_sync #(
+      .STAGES(3)
+    ) u_sync (
+      .clk  (host_clk),
+      .rst_n(host_rst_n),
+      .d    (clip_toggle_core[index]),
+      .q    (clip_toggle_host[index])
+    );
+  end
+
+  always_ff @(posedge host_clk or negedge host_rst_n) begin
+    if (!host_rst_n) begin
+      clip_seen <= 8'd0;
+    end else begin
+      clip_seen <= clip_toggle_host;
+    end
+  end
+
+  assign clip = (clip_toggle_host ^ clip_seen) & {8{!core_down}};
+
 endmodule
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -36,6 +36,7 @@
   input  logic        late_commit,
   input  logic        tables_valid,
   input  logic [15:0] line_count,
+  input  logic [7:0]  clip,
   input  logic        pll_down,
   input  logic        pll_busy,
   input  logic        pll_lock,
@@ -50,6 +51,7 @@
   localparam logic [2:0] REG_COMMIT = 3'd2;
   localparam logic [2:0] REG_LINE_COUNT = 3'd3;
   localparam logic [2:0] REG_PLL_CTRL = 3'd4;
+  localparam logic [2:0] REG_SATURATION = 3'd5;
 
   // command kinds
   localparam logic [1:0] KIND_WRITE = 2'd0;
@@ -66,7 +68,7 @@
   localparam logic [2:0] S_PLL = 3'd6;
   localparam logic [2:0] S_ERROR = 3'd7;
 
-  localparam logic [31:0] ID_VALUE = {16'h4D42, 8'h01, 8'(BINS)};
+  localparam logic [31:0] ID_VALUE = {16'h4D42, 8'h02, 8'(BINS)};
 
   logic [2:0]  state;
   logic [2:0]  state_next;
@@ -82,6 +84,7 @@
   logic        commit_access;
   logic        pll_access;
   logic        status_access;
+  logic        saturation_access;
   logic        blocked;
   logic        push_now;
   logic        room;
@@ -96,6 +99,9 @@
   logic        underrun_next;
   logic        late_flag;
   logic        late_next;
+  logic        saturation_clear;
+  logic [7:0]  clipped;
+  logic [7:0]  clipped_next;
   logic        pll_busy_next;
   logic [5:0]  pll_value_next;
   logic [31:0] status_value;
@@ -107,7 +113,7 @@
   // address phase decode
   assign take = ahb_hsel && ahb_hready && ahb_htrans[1];
   assign accept = take && ahb_hreadyout;
-  assign register_select = ahb_haddr[15:5] == 11'd0 && ahb_haddr[1:0] == 2'd0 && ahb_haddr[4:2] <= REG_PLL_CTRL;
+  assign register_select = ahb_haddr[15:5] == 11'd0 && ahb_haddr[1:0] == 2'd0 && ahb_haddr[4:2] <= REG_SATURATION;
   assign zone_select = ahb_haddr[15:9] == 7'b0001_000;
   assign slice_select = ahb_haddr[15:12] == 4'b0010;
   assign word_size = ahb_hsize == 3'd2;
@@ -115,6 +121,7 @@
   assign commit_access = register_select && word_size && ahb_hwrite && ahb_haddr[4:2] == REG_COMMIT;
   assign pll_access = register_select && word_size && ahb_hwrite && ahb_haddr[4:2] == REG_PLL_CTRL;
   assign status_access = register_select && word_size && ahb_hwrite && ahb_haddr[4:2] == REG_STATUS;
+  assign saturation_access = register_select && word_size && ahb_hwrite && ahb_haddr[4:2] == REG_SATURATION;
   assign blocked = commit_pending || core_down;
 
   always_comb begin
@@ -152,7 +159,7 @@
       end else begin
         address_state = S_WRITE;
       end
-    end else if (status_access) begin
+    end else if (status_access || saturation_access) begin
       address_state = S_WRITE;
     end else begin
       address_state = S_IDLE;
@@ -272,6 +279,8 @@
   assign status_clear = register_write && register_index == REG_STATUS;
   assign underrun_next = underrun || (underrun_flag && !(status_clear && ahb_hwdata[8]));
   assign late_next = late_commit || (late_flag && !(status_clear && ahb_hwdata[9]));
+  assign saturation_clear = register_write && register_index == REG_SATURATION;
+  assign clipped_next = clip | (clipped & ~({8{saturation_clear}} & ahb_hwdata[7:0]));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -279,11 +288,13 @@
       commit_tag <= 8'd0;
       underrun_flag <= 1'b0;
       late_flag <= 1'b0;
+      clipped <= 8'd0;
     end else begin
       commit_pending <= commit_pending_next;
       commit_tag <= commit_tag_next;
       underrun_flag <= underrun_next;
       late_flag <= late_next;
+      clipped <= clipped_next;
     end
   end
 
@@ -302,6 +313,7 @@
       REG_STATUS: register_value = status_value;
       REG_COMMIT: register_value = {24'd0, commit_tag_next};
       REG_LINE_COUNT: register_value = {16'd0, line_count};
+      REG_SATURATION: register_value = {24'd0, clipped_next};
       default: register_value = {22'd0, pll_value_next[5:4], 1'b0, pll_value_next[3:1], 3'd0, pll_value_next[0]};
     endcase
   end
--- a/rtl/gubbio_mbf.sv
+++ b/rtl/gubbio_mbf.sv
@@ -107,6 +107,7 @@
   logic        late_commit;
   logic        tables_valid;
   logic [15:0] line_count;
+  logic [7:0]  clip;
   logic        commit_strobe;
   logic [7:0]  commit_tag;
 
@@ -152,6 +153,7 @@
   logic             transport_zone_start;
   logic [7:0][15:0] scaled;
   logic             scaled_valid;
+  logic [7:0]       clip_core;
   logic [7:0][15:0] out_sums;
 
   // clocks, resets and PLL
@@ -281,6 +283,7 @@
     .late_commit    (late_commit),
     .tables_valid   (tables_valid),
     .line_count     (line_count),
+    .clip           (clip),
     .pll_down       (ref_down_host),
     .pll_busy       (pll_busy),
     .pll_lock       (pll_lock_status),
@@ -321,6 +324,7 @@
     .late_commit_core (late_commit_core),
     .tables_valid_core(tables_valid_core),
     .line_count_core  (line_count_core),
+    .clip_core        (clip_core),
     .host_clk         (host_clk),
     .host_rst_n       (host_reset_n),
     .core_down        (core_down_host),
@@ -330,7 +334,8 @@
     .underrun         (underrun),
     .late_commit      (late_commit),
     .tables_valid     (tables_valid),
-    .line_count       (line_count)
+    .line_count       (line_count),
+    .clip             (clip)
   );
 
   // core side of the tables
@@ -561,7 +566,8 @@
     .sums        (transport_sums),
     .sums_valid  (transport_valid),
     .scaled      (scaled),
-    .scaled_valid(scaled_valid)
+    .scaled_valid(scaled_valid),
+    .clipped     (clip_core)
   );
 
   assign sum0_data = out_sums[0];
