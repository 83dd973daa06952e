--- a/tb/gubbio_mbf_tb.sv
+++ b/tb/gubbio_mbf_tb.sv
@@ -2,6 +2,10 @@
 module gubbio_mbf_tb;
   import mbf_model_pkg::*;
 
+  // Release 1.2 registers. The model package keeps release 1.1's ID for that release's bench.
+  localparam logic [31:0] ID_VALUE = {16'h4D42, 8'h02, 8'(BINS)};
+  localparam logic [15:0] REG_SATURATION = 16'h0014;
+
   localparam realtime HCLK_HALF = 12.525;
   localparam realtime HCLK_START = 7.3;
   localparam realtime REF_HALF = 25.0;
@@ -357,6 +361,7 @@
   // ADC groups, each on its own forwarded clock and start
   logic [31:0] adc_seed;
   logic [2:0] adc_pattern;
+  logic [9:0] adc_fixed;
   int adc_phase [PARTITIONS];
   int adc_starts [PARTITIONS];
 
@@ -365,6 +370,7 @@
     .sample_start (sample_start0),
     .seed         (adc_seed),
     .next_pattern (adc_pattern),
+    .fixed_sample (adc_fixed),
     .adc_data     (adc0_data),
     .row_phase    (adc_phase[0]),
     .starts       (adc_starts[0])
@@ -375,6 +381,7 @@
     .sample_start (sample_start1),
     .seed         (adc_seed),
     .next_pattern (adc_pattern),
+    .fixed_sample (adc_fixed),
     .adc_data     (adc1_data),
     .row_phase    (adc_phase[1]),
     .starts       (adc_starts[1])
@@ -385,6 +392,7 @@
     .sample_start (sample_start2),
     .seed         (adc_seed),
     .next_pattern (adc_pattern),
+    .fixed_sample (adc_fixed),
     .adc_data     (adc2_data),
     .row_phase    (adc_phase[2]),
     .starts       (adc_starts[2])
@@ -395,6 +403,7 @@
     .sample_start (sample_start3),
     .seed         (adc_seed),
     .next_pattern (adc_pattern),
+    .fixed_sample (adc_fixed),
     .adc_data     (adc3_data),
     .row_phase    (adc_phase[3]),
     .starts       (adc_starts[3])
@@ -428,6 +437,7 @@
     int row_edge;
     int other_zone;
     logic [OUTPUTS-1:0][15:0] other_out;
+    logic [OUTPUTS-1:0] clip;
   } expected_t;
 
   mbf_commit_model commit_model;
@@ -528,6 +538,7 @@
     int outs [OUTPUTS];
     expected_t entry;
     logic line_start_core;
+    longint rounded;
 
     cycle = cycle + 1;
     core_rise = $realtime;
@@ -582,8 +593,11 @@
           fail($sformatf("bench: line %0d frame %0d out of order", owner.number, frame));
         if (zone >= 0) begin
           owner.model.frame(zone, owner.sample, sums, outs);
-          for (int j = 0; j < OUTPUTS; j++)
+          for (int j = 0; j < OUTPUTS; j++) begin
             entry.out[j] = 16'(outs[j]);
+            rounded = (longint'(sums[j]) * longint'(owner.model.tables.gain[zone][j]) + 128) >>> 8;
+            entry.clip[j] = rounded > 32767 || rounded < -32768;
+          end
           entry.line = owner.number;
           entry.frame = frame;
           entry.zone = zone;
@@ -597,6 +611,144 @@
     end
   end
 
+  // ---------------------------------------------------------------------------------------------
+  // SATURATION as the host must see it
+  //
+  // Each clipped frame is kept with the number of hclk edges up to its core edge t. Its event reaches
+  // CLIPPED at the fourth or fifth hclk edge after t, and a read returns the value after the edge that
+  // ends its address phase. A clear takes effect at the edge that ends the write's data phase, and an
+  // event at that same edge survives it. A clip marked maybe may also be lost, after a core reset close
+  // behind it or for a frame that the bench does not follow. A fabric reset removes every clip before it.
+
+  typedef struct {
+    realtime time_ns;
+    int hclk_edge;
+    logic [OUTPUTS-1:0] mask;
+    bit maybe;
+    int gone;
+  } clip_event_t;
+
+  typedef struct {
+    int hclk_edge;
+    logic [OUTPUTS-1:0] mask;
+  } clip_clear_t;
+
+  clip_event_t clip_events [$];
+  clip_clear_t clip_clears [$];
+  int clip_last_set [OUTPUTS];
+  realtime fabric_quiet_until;
+  realtime fabric_maybe_until;
+
+  initial begin
+    for (int j = 0; j < OUTPUTS; j++)
+      clip_last_set[j] = -1;
+    fabric_quiet_until = -1.0;
+    fabric_maybe_until = -1.0;
+  end
+
+  // Rising hclk edges at or before t, as counted by hclk_edges
+  function automatic int hclk_edges_by(realtime t);
+    realtime first;
+    first = HCLK_START + HCLK_HALF;
+    if (t < first)
+      return 0;
+    return int'($floor((t - first) / (2.0 * HCLK_HALF) + 0.00001)) + 1;
+  endfunction
+
+  function automatic realtime hclk_edge_time(int edge_index);
+    return HCLK_START + HCLK_HALF + 2.0 * HCLK_HALF * (edge_index - 1);
+  endfunction
+
+  function automatic logic [OUTPUTS-1:0] saturated_outputs(logic [OUTPUTS-1:0][15:0] sums);
+    logic [OUTPUTS-1:0] mask;
+    for (int j = 0; j < OUTPUTS; j++)
+      mask[j] = sums[j] == 16'h7FFF || sums[j] == 16'h8000;
+    return mask;
+  endfunction
+
+  function automatic void clip_record(realtime t, logic [OUTPUTS-1:0] mask, bit maybe);
+    clip_event_t event_entry;
+    if (mask == '0 || hresetn !== 1'b1 || t < fabric_quiet_until + 0.001)
+      return;
+    event_entry.time_ns = t;
+    event_entry.hclk_edge = hclk_edges_by(t);
+    event_entry.mask = mask;
+    event_entry.maybe = maybe || t < fabric_maybe_until + 0.001;
+    event_entry.gone = 32'h7FFF_FFFF;
+    clip_events.push_back(event_entry);
+  endfunction
+
+  // A core reset (or loss of lock) may lose the clips of the last five hclk cycles before it
+  function automatic void clip_core_reset(realtime t);
+    foreach (clip_events[i])
+      if (clip_events[i].time_ns > t - 5.0 * 2.0 * HCLK_HALF - 0.001)
+        clip_events[i].maybe = 1'b1;
+  endfunction
+
+  always @(negedge core_rst_n)
+    clip_core_reset($realtime);
+
+  always @(negedge ref_rst_n)
+    clip_core_reset($realtime);
+
+  always @(negedge pll_lock)
+    clip_core_reset($realtime);
+
+  // hresetn clears the flags and loses every clip in flight. After it rises, the frames of the first two core
+  // edges set nothing and the third may.
+  always @(negedge hresetn) begin
+    clip_clear_t clear;
+    clear.hclk_edge = hclk_edges_by($realtime) + 1;
+    clear.mask = '1;
+    clip_clears.push_back(clear);
+    foreach (clip_events[i])
+      if (clip_events[i].gone > clear.hclk_edge)
+        clip_events[i].gone = clear.hclk_edge;
+  end
+
+  always @(posedge hresetn) begin
+    fabric_quiet_until = edge_time(edge_at($realtime) + 2);
+    fabric_maybe_until = edge_time(edge_at($realtime) + 3);
+  end
+
+  int clip_reads;
+
+  initial clip_reads = 0;
+
+  // One read of SATURATION whose address phase ended at hclk edge read_edge
+  function automatic void clip_check(int read_edge, logic [31:0] data, string where);
+    int last_clear;
+    int arrival;
+    bit must;
+    bit may;
+    clip_reads++;
+    check(data[31:8] == '0, $sformatf("%s: SATURATION reads 0x%08h, bits 31:8 not 0", where, data));
+    for (int j = 0; j < OUTPUTS; j++) begin
+      last_clear = 0;
+      foreach (clip_clears[i])
+        if (clip_clears[i].mask[j] && clip_clears[i].hclk_edge <= read_edge && clip_clears[i].hclk_edge > last_clear)
+          last_clear = clip_clears[i].hclk_edge;
+      must = clip_last_set[j] >= last_clear;
+      may = must;
+      foreach (clip_events[i])
+        if (clip_events[i].mask[j] && read_edge < clip_events[i].gone) begin
+          arrival = clip_events[i].hclk_edge + 4;
+          if ((arrival >= last_clear && arrival <= read_edge) || (arrival + 1 >= last_clear && arrival + 1 <= read_edge))
+            may = 1'b1;
+          if (!clip_events[i].maybe && arrival >= last_clear && arrival + 1 <= read_edge)
+            must = 1'b1;
+        end
+      if (data[j] && !may)
+        fail($sformatf("%s: SATURATION 0x%08h at hclk edge %0d, bit %0d set with no clip since its last clear (edge %0d)",
+                       where, data, read_edge, j, last_clear));
+      if (!data[j] && must)
+        fail($sformatf("%s: SATURATION 0x%08h at hclk edge %0d, bit %0d lost a clip (last clear at edge %0d)", where,
+                       data, read_edge, j, last_clear));
+      if (data[j])
+        clip_last_set[j] = read_edge;
+    end
+  endfunction
+
   // Sums seen by the cable serializer, checked in the middle of each cycle
   logic [OUTPUTS-1:0][15:0] sums_now;
   logic [OUTPUTS-1:0][15:0] sums_held;
@@ -662,6 +814,14 @@
         latency_probe_row = -1;
       end
     end
+
+    // Clipped frames: from the model while the bench follows the line, else any saturated output
+    if (sum_valid === 1'b1) begin
+      if (have && core_state == CORE_RUNNING && cycle > dont_care_until)
+        clip_record(core_rise, entry.clip, 1'b0);
+      else
+        clip_record(core_rise, saturated_outputs(sums_now), 1'b1);
+    end
   end
 
   // Our core clock must line up with the design's
@@ -1488,6 +1648,7 @@
     expect_reg(REG_ID, ID_VALUE);
     expect_reg(REG_COMMIT, 32'h0);
     expect_reg(REG_PLL_CTRL, PLL_CTRL_RESET);
+    expect_reg(REG_SATURATION, 32'h0);
     reg_read(REG_STATUS, data);
     check((data & 32'h0000_0303) == 0, $sformatf("STATUS after reset is 0x%08h", data));
     wait_ready("power-up");
@@ -2090,15 +2251,15 @@
   // Register and window decode, responses, sizes, wait states and the PLL_CTRL handshake
   task automatic test_ahb();
     logic [15:0] unmapped [12];
-    logic [15:0] registers [5];
+    logic [15:0] registers [6];
     logic [31:0] data;
     int lengths [$];
     table_plan plan;
     int start_cycle;
 
-    unmapped = '{16'h0014, 16'h0018, 16'h0040, 16'h0100, 16'h0FFC, 16'h1200, 16'h1800, 16'h1FFC,
+    unmapped = '{16'h0020, 16'h0018, 16'h0040, 16'h0100, 16'h0FFC, 16'h1200, 16'h1800, 16'h1FFC,
                  16'h3000, 16'h4000, 16'h8000, 16'hFFFC};
-    registers = '{REG_ID, REG_STATUS, REG_COMMIT, REG_LINE_COUNT, REG_PLL_CTRL};
+    registers = '{REG_ID, REG_STATUS, REG_COMMIT, REG_LINE_COUNT, REG_PLL_CTRL, REG_SATURATION};
 
     // Known contents at the start of both windows
     table_write(16'h1000, 32'h1111_2222);
@@ -3557,6 +3718,585 @@
     closing_line("after test mode");
   endtask
 
+  // ---------------------------------------------------------------------------------------------
+  // Output saturation flags (release 1.2)
+
+  localparam int ADC_FIXED = 5;
+  localparam int CLIP_SAMPLE = 248;
+
+  // Clears and reads of SATURATION in the last ahb_list, in bus order
+  function automatic void clip_transfers(string where);
+    clip_clear_t clear;
+    foreach (ahb_list[i])
+      if (ahb_list[i].select && ahb_list[i].trans[1] && ahb_list[i].address == REG_SATURATION &&
+          ahb_list[i].size == 3'd2 && ahb_list[i].done && !ahb_list[i].error && !ahb_list[i].aborted) begin
+        if (!ahb_list[i].write)
+          clip_check(ahb_list[i].done_edge - 1 - ahb_list[i].waits, ahb_list[i].rdata, $sformatf("%s, transfer %0d", where, i));
+        else if (ahb_list[i].wdata[OUTPUTS-1:0] != '0) begin
+          clear.hclk_edge = ahb_list[i].done_edge;
+          clear.mask = ahb_list[i].wdata[OUTPUTS-1:0];
+          clip_clears.push_back(clear);
+        end
+      end
+  endfunction
+
+  // Back-to-back word transfers to SATURATION, a write of the mask for each entry that is not negative and a
+  // read for each negative one. The first address phase goes out at once.
+  task automatic do_saturation_burst(int operations [$], string where);
+    ahb_list.delete();
+    foreach (operations[i])
+      if (operations[i] < 0)
+        ahb_add(1'b1, NONSEQ, 1'b0, REG_SATURATION);
+      else
+        ahb_add(1'b1, NONSEQ, 1'b1, REG_SATURATION, 3'd2, 32'(operations[i]));
+    ahb_no_align = 1'b1;
+    ahb_run();
+    foreach (ahb_list[i])
+      check(ahb_list[i].done && !ahb_list[i].error && ahb_list[i].waits == 0,
+            $sformatf("%s: SATURATION %s %0d: done %0d, error %0d, %0d wait states", where,
+                      ahb_list[i].write ? "write" : "read", i, ahb_list[i].done, ahb_list[i].error, ahb_list[i].waits));
+    clip_transfers(where);
+  endtask
+
+  // The bursts and lines below are carried out by one engine process, so that each is compiled once
+  typedef enum int {SATURATION_BURST, SATURATION_LINE} saturation_request_t;
+
+  saturation_request_t saturation_request;
+  int saturation_operations [$];
+  string saturation_where;
+  table_plan saturation_plan;
+  int saturation_value;
+  int saturation_start;
+  int saturation_requests;
+  int saturation_completions;
+
+  initial begin
+    saturation_requests = 0;
+    saturation_completions = 0;
+    #(1.0);
+    forever begin
+      wait (saturation_requests != saturation_completions);
+      case (saturation_request)
+        SATURATION_BURST: do_saturation_burst(saturation_operations, saturation_where);
+        default: do_clip_line(saturation_plan, saturation_value, saturation_where, saturation_start);
+      endcase
+      saturation_completions++;
+    end
+  end
+
+  task automatic saturation_burst(int operations [$], string where);
+    saturation_operations = operations;
+    saturation_where = where;
+    saturation_request = SATURATION_BURST;
+    saturation_requests++;
+    wait (saturation_completions == saturation_requests);
+  endtask
+
+  task automatic clip_line(table_plan plan, int value, string where, output int start_cycle);
+    saturation_plan = plan;
+    saturation_value = value;
+    saturation_where = where;
+    saturation_request = SATURATION_LINE;
+    saturation_requests++;
+    wait (saturation_completions == saturation_requests);
+    start_cycle = saturation_start;
+  endtask
+
+  task automatic saturation_expect(logic [31:0] value, string where);
+    saturation_burst('{-1}, where);
+    check(ahb_list[0].rdata === value, $sformatf("%s: SATURATION 0x%08h, expected 0x%08h", where, ahb_list[0].rdata, value));
+  endtask
+
+  // Waits until 1 ns after hclk edge edge_index
+  task automatic hclk_wait_edge(int edge_index, string where);
+    if (hclk_edge_time(edge_index) + 1.0 < $realtime)
+      fail($sformatf("bench: %s: hclk edge %0d already passed", where, edge_index));
+    else
+      #(hclk_edge_time(edge_index) + 1.0 - $realtime);
+  endtask
+
+  function automatic table_plan clip_plan(int lengths [$]);
+    table_plan plan;
+    plan = new();
+    plan.zones = lengths.size();
+    foreach (lengths[z])
+      plan.length[z] = 16'(lengths[z]);
+    return plan;
+  endfunction
+
+  // Output j sums the first count elements of its subaperture in one bin and scales them by gain
+  function automatic void clip_output(table_plan plan, int zone, int j, int count, int bin, int gain);
+    for (int e = 0; e < 16; e++)
+      plan.code[j / 2][zone][16 * (j % 2) + e] = e < count ? {3'b100, 5'(bin)} : 8'h00;
+    plan.gain[zone][j] = 12'(gain);
+  endfunction
+
+  // Every output in every zone the same way
+  function automatic table_plan clip_plan_all(int lengths [$], int count, int bin, int gain);
+    table_plan plan;
+    plan = clip_plan(lengths);
+    for (int z = 0; z < plan.zones; z++)
+      for (int j = 0; j < OUTPUTS; j++)
+        clip_output(plan, z, j, count, bin, gain);
+    return plan;
+  endfunction
+
+  // Loads and commits a plan and starts one line of it, every sample at value
+  task automatic do_clip_line(table_plan plan, int value, string where, output int start_cycle);
+    load_plan(plan, where);
+    commit_line(8'(commit_model.line_count + 1));
+    core_wait(60);
+    adc_fixed = 10'(value);
+    pulse_line_start(2, start_cycle, ADC_FIXED);
+    check(last_outcome == LINE_NEW, $sformatf("bench: %s did not swap", where));
+  endtask
+
+  // Core edge at which frame f of the line started at edge start_cycle leaves the time-gain
+  function automatic int frame_out_edge(int start_cycle, int frame);
+    return start_cycle + LINE_LEAD + 4 * frame + OUTPUT_DELAY;
+  endfunction
+
+  // Register access: word only, bits 31:8 read 0, write 1 to clear on bits 7:0 only
+  task automatic saturation_access(logic [7:0] flags);
+    logic [15:0] address;
+    saturation_expect({24'h0, flags}, "before the sub-word accesses");
+    ahb_list.delete();
+    for (int i = 0; i < 4; i++)
+      ahb_add(1'b1, NONSEQ, 1'b0, REG_SATURATION + 16'(i), 3'd0);
+    ahb_add(1'b1, NONSEQ, 1'b0, REG_SATURATION, 3'd1);
+    ahb_add(1'b1, NONSEQ, 1'b0, REG_SATURATION + 16'd2, 3'd1);
+    for (int i = 0; i < 4; i++)
+      ahb_add(1'b1, NONSEQ, 1'b1, REG_SATURATION + 16'(i), 3'd0, 32'hFFFF_FFFF);
+    ahb_add(1'b1, NONSEQ, 1'b1, REG_SATURATION, 3'd1, 32'hFFFF_FFFF);
+    ahb_add(1'b1, NONSEQ, 1'b1, REG_SATURATION + 16'd2, 3'd1, 32'hFFFF_FFFF);
+    ahb_add(1'b1, NONSEQ, 1'b0, REG_SATURATION, 3'd3);
+    ahb_add(1'b1, NONSEQ, 1'b1, REG_SATURATION, 3'd3, 32'hFFFF_FFFF);
+    ahb_run();
+    foreach (ahb_list[i])
+      check(ahb_list[i].done && ahb_list[i].error,
+            $sformatf("size %0d %s of SATURATION at 0x%04h did not get ERROR", ahb_list[i].size,
+                      ahb_list[i].write ? "write" : "read", ahb_list[i].address));
+    saturation_expect({24'h0, flags}, "after sub-word accesses");
+    saturation_burst('{32'hFFFF_FF00, -1}, "write of bits 31:8");
+    check(ahb_list[1].rdata === {24'h0, flags},
+          $sformatf("SATURATION 0x%08h after a write of 1s to bits 31:8, expected 0x%08h", ahb_list[1].rdata, flags));
+    for (int j = 0; j < OUTPUTS; j++) begin
+      saturation_burst('{1 << j, -1}, $sformatf("clear of bit %0d", j));
+      check(ahb_list[1].rdata === {24'h0, flags & (8'hFF << (j + 1))},
+            $sformatf("SATURATION 0x%08h after clearing bits %0d to 0, expected 0x%08h", ahb_list[1].rdata, j,
+                      flags & (8'hFF << (j + 1))));
+    end
+  endtask
+
+  // Each output alone clipped high, then low
+  task automatic saturation_each_output();
+    table_plan plan;
+    int start_cycle;
+    int value;
+    string where;
+    for (int sign = 0; sign < 2; sign++)
+      for (int j = 0; j < OUTPUTS; j++) begin
+        where = $sformatf("output %0d clipped %s", j, sign == 0 ? "high" : "low");
+        plan = clip_plan_all('{3}, 16, 0, 256);
+        clip_output(plan, 0, j, 16, 0, 4095);
+        value = sign == 0 ? CLIP_SAMPLE : -CLIP_SAMPLE;
+        clip_line(plan, value, where, start_cycle);
+        core_wait(4 * plan.frames() + 40);
+        saturation_burst('{-1, 1 << j, -1}, where);
+        check(ahb_list[0].rdata === 32'(1 << j), $sformatf("%s: SATURATION 0x%08h, expected 0x%08h", where,
+                                                        ahb_list[0].rdata, 1 << j));
+        check(ahb_list[2].rdata === 32'h0, $sformatf("%s: SATURATION 0x%08h after the clear", where, ahb_list[2].rdata));
+      end
+  endtask
+
+  // Products that round to exactly 32767 or -32768 set nothing, and one step beyond sets the bit. With every
+  // sample at 248: 16 x 248 x 2114 rounds to 32767 and 15 x 248 x 2255 to 32768; with -248, 15 elements at
+  // gain 2255 round to -32768 and 13 at gain 2602 to -32769.
+  task automatic saturation_bounds();
+    table_plan plan;
+    int start_cycle;
+    int value;
+    int counts [2];
+    int gains [2];
+    int limits [2];
+    int count;
+    int gain;
+    logic [7:0] beyond;
+    longint rounded;
+    string where;
+    int saturated_before;
+
+    for (int round = 0; round < 4; round++) begin
+      value = round < 2 ? CLIP_SAMPLE : -CLIP_SAMPLE;
+      if (round < 2) begin
+        counts = '{16, 15};
+        gains = '{2114, 2255};
+        limits = '{32767, 32768};
+      end else begin
+        counts = '{15, 13};
+        gains = '{2255, 2602};
+        limits = '{-32768, -32769};
+      end
+      beyond = round % 2 == 0 ? 8'hAA : 8'h55;
+      where = $sformatf("limits, sample %0d, beyond on 0x%02h", value, beyond);
+      plan = clip_plan('{3});
+      for (int j = 0; j < OUTPUTS; j++) begin
+        count = counts[beyond[j]];
+        gain = gains[beyond[j]];
+        rounded = (longint'(count * value) * longint'(gain) + 128) >>> 8;
+        check(rounded == longint'(limits[beyond[j]]), $sformatf("bench: %s: output %0d rounds to %0d", where, j, rounded));
+        clip_output(plan, 0, j, count, 0, gain);
+      end
+      clip_line(plan, value, where, start_cycle);
+      core_wait(4 * plan.frames() + 40);
+      if (round == 3)
+        saturation_access(beyond);
+      else begin
+        saturation_burst('{-1, 8'hFF, -1}, where);
+        check(ahb_list[0].rdata === {24'h0, beyond}, $sformatf("%s: SATURATION 0x%08h", where, ahb_list[0].rdata));
+        check(ahb_list[2].rdata === 32'h0, $sformatf("%s: SATURATION 0x%08h after the clear", where, ahb_list[2].rdata));
+      end
+    end
+
+    // Sums saturated inside the partitions at unit gain reach the outputs as 32767 and -32768 and set nothing
+    plan = full_scale_plan(6, 3, 1'b0);
+    for (int z = 0; z < plan.zones; z++)
+      for (int j = 0; j < OUTPUTS; j++)
+        plan.gain[z][j] = 12'd256;
+    load_plan(plan, "full scale at unit gain");
+    commit_line(8'(commit_model.line_count + 1));
+    core_wait(60);
+    saturated_before = saturated_compared;
+    for (int pattern = 1; pattern <= 3; pattern++) begin
+      pulse_line_start(2, start_cycle, pattern);
+      core_wait(4 * plan.frames() + 40);
+    end
+    check(saturated_compared - saturated_before >= 24,
+          $sformatf("full scale at unit gain: only %0d outputs at 32767 or -32768", saturated_compared - saturated_before));
+    saturation_expect(32'h0, "full scale at unit gain");
+    reg_write(REG_STATUS, 32'h0000_0300);
+    commit_model.underrun = 1'b0;
+    commit_model.late_commit = 1'b0;
+  endtask
+
+  // A single clip (frame 2 of a three-frame line, its elements in bin 2), read at every hclk edge around it:
+  // a read that ends its address phase on the third edge after t sees nothing, one on the fifth sees the bit
+  task automatic saturation_latency();
+    table_plan plan;
+    int start_cycle;
+    int clip_edge;
+    int operations [$];
+    int offset;
+    int third;
+    int fifth;
+    int fourth_set;
+    string where;
+    third = 0;
+    fifth = 0;
+    fourth_set = 0;
+    for (int round = 0; round < 16; round++) begin
+      where = $sformatf("latency round %0d", round);
+      plan = clip_plan_all('{3}, 16, 0, 256);
+      clip_output(plan, 0, round % 8, 16, 2, 4095);
+      saturation_burst('{8'hFF, -1}, where);
+      check(ahb_list[1].rdata === 32'h0, $sformatf("%s: SATURATION 0x%08h after the clear", where, ahb_list[1].rdata));
+      clip_line(plan, round % 2 == 0 ? CLIP_SAMPLE : -CLIP_SAMPLE, where, start_cycle);
+      clip_edge = hclk_edges_by(edge_time(frame_out_edge(start_cycle, 2)));
+      operations.delete();
+      for (int i = 0; i < 9; i++)
+        operations.push_back(-1);
+      hclk_wait_edge(clip_edge - 2, where);
+      saturation_burst(operations, where);
+      foreach (ahb_list[i]) begin
+        offset = ahb_list[i].done_edge - 1 - clip_edge;
+        if (offset <= 3)
+          check(ahb_list[i].rdata === 32'h0, $sformatf("%s: read %0d hclk edges after the clip gives 0x%08h", where,
+                                                       offset, ahb_list[i].rdata));
+        if (offset >= 5)
+          check(ahb_list[i].rdata === 32'(1 << (round % 8)),
+                $sformatf("%s: read %0d hclk edges after the clip gives 0x%08h", where, offset, ahb_list[i].rdata));
+        third += offset == 3;
+        fifth += offset == 5;
+        fourth_set += offset == 4 && ahb_list[i].rdata != 0;
+      end
+      core_wait(4 * plan.frames() + 20);
+    end
+    $display("SATURATION latency: %0d reads on the third hclk edge after a clip, %0d on the fifth, %0d of 16 set on the fourth",
+             third, fifth, fourth_set);
+    check(third == 16 && fifth == 16, $sformatf("latency: %0d reads on the third edge and %0d on the fifth, expected 16 each",
+                                                third, fifth));
+  endtask
+
+  // A clear whose data phase ends on the third, fourth or fifth hclk edge after the last of three clips. On the
+  // fourth or fifth the event can arrive in the clear's own cycle, and the bit must then stay set. A read in
+  // the cycle after the clear that shows the bit proves that case, since every earlier clip arrived before it.
+  task automatic saturation_clear_race();
+    table_plan plan;
+    int start_cycle;
+    int clip_edge;
+    int clear_edge;
+    int same_cycle;
+    int j;
+    string where;
+    same_cycle = 0;
+    saturation_burst('{8'hFF}, "before the clear race");
+    for (int round = 0; round < 24; round++) begin
+      j = (round * 3) % 8;
+      where = $sformatf("clear race round %0d", round);
+      plan = clip_plan_all('{3}, 16, 0, 256);
+      clip_output(plan, 0, j, 16, 0, 4095);
+      clip_line(plan, round % 2 == 0 ? -CLIP_SAMPLE : CLIP_SAMPLE, where, start_cycle);
+      clip_edge = hclk_edges_by(edge_time(frame_out_edge(start_cycle, 2)));
+      clear_edge = clip_edge + 3 + round % 3;
+      hclk_wait_edge(clear_edge - 2, where);
+      saturation_burst('{1 << j, -1, -1, -1, -1}, where);
+      check(ahb_list[0].done_edge == clear_edge, $sformatf("bench: %s: clear at edge %0d, planned %0d", where,
+                                                         ahb_list[0].done_edge, clear_edge));
+      if (round % 3 == 1)
+        check(ahb_list[2].rdata === 32'(1 << j),
+              $sformatf("%s: clear on the fourth edge after the clip, SATURATION 0x%08h on the fifth", where,
+                        ahb_list[2].rdata));
+      if (round % 3 != 0)
+        same_cycle += ahb_list[1].rdata === 32'(1 << j);
+      if (round % 3 == 0)
+        check(ahb_list[4].rdata === 32'(1 << j),
+              $sformatf("%s: clear on the third edge after the clip, SATURATION 0x%08h later", where, ahb_list[4].rdata));
+      core_wait(4 * plan.frames() + 20);
+      saturation_burst('{8'hFF, -1}, where);
+    end
+    $display("SATURATION clear race: the clip and the clear in the same hclk cycle in %0d of 16 rounds", same_cycle);
+    check(same_cycle > 0, "no clear met a clip in its own hclk cycle");
+  endtask
+
+  // Clips in every frame on one output, then on all eight, while the host clears and reads. After every
+  // clear the next clip sets the bit again within the latency.
+  task automatic saturation_every_frame();
+    table_plan plan;
+    int start_cycle;
+    int last_edge;
+    int rounds;
+    int mask;
+    int operations [$];
+    string where;
+    for (int pass = 0; pass < 2; pass++) begin
+      plan = clip_plan_all('{120, 120}, 16, 0, pass == 0 ? 256 : 4095);
+      if (pass == 0)
+        clip_output(plan, 0, 5, 16, 0, 4095);
+      if (pass == 0)
+        clip_output(plan, 1, 5, 16, 0, 4095);
+      where = pass == 0 ? "every frame on output 5" : "every frame on all outputs";
+      saturation_burst('{8'hFF}, where);
+      clip_line(plan, pass == 0 ? -CLIP_SAMPLE : CLIP_SAMPLE, where, start_cycle);
+      last_edge = frame_out_edge(start_cycle, plan.frames() - 1);
+      core_wait_until(frame_out_edge(start_cycle, 0) + random_range(0, 3));
+      rounds = 0;
+      while (cycle < last_edge - 24) begin
+        mask = pass == 0 ? 32'h20 : random_range(1, 255);
+        operations = '{mask, -1, -1, -1, -1, -1, -1};
+        saturation_burst(operations, where);
+        check(ahb_list[6].rdata === (pass == 0 ? 32'h20 : 32'hFF),
+              $sformatf("%s: SATURATION 0x%08h six cycles after clearing 0x%02h", where, ahb_list[6].rdata, mask));
+        rounds++;
+        if (random_range(0, 1) == 1)
+          core_wait(random_range(1, 6));
+      end
+      core_wait(4 * plan.frames() + 40);
+      saturation_expect(pass == 0 ? 32'h20 : 32'hFF, {where, ", end"});
+      $display("SATURATION %s: %0d clears, each set again", where, rounds);
+      check(rounds >= 30, $sformatf("%s: only %0d clears in the line", where, rounds));
+    end
+    saturation_burst('{8'hFF, -1}, "after every-frame clips");
+  endtask
+
+  // hresetn in mid-line with every flag set and clips in flight. The line has clips on every output in zone 0
+  // and one more on output j in frame 5, which leaves the time-gain on core edge k after the release.
+  task automatic saturation_fabric_reset();
+    table_plan plan;
+    int start_cycle;
+    int j;
+    int k;
+    int late_edge;
+    int seen [6];
+    realtime release_time;
+    realtime assert_time;
+    realtime low;
+    realtime high;
+    bit found;
+    string where;
+    seen = '{0, 0, 0, 0, 0, 0};
+    for (int round = 0; round < 40; round++) begin
+      if (seen[1] > 0 && seen[2] > 0 && seen[3] > 0 && seen[4] > 0 && seen[5] > 0 && round >= 10)
+        break;
+      j = round % 8;
+      where = $sformatf("fabric reset round %0d", round);
+      plan = clip_plan_all('{3, 3}, 16, 0, 4095);
+      for (int output_index = 0; output_index < OUTPUTS; output_index++)
+        clip_output(plan, 1, output_index, 16, 2, output_index == j ? 4095 : 0);
+      clip_line(plan, round % 2 == 0 ? CLIP_SAMPLE : -CLIP_SAMPLE, where, start_cycle);
+      core_wait(4 * plan.frames() + 40);
+      saturation_expect(32'hFF, {where, ", first line"});
+
+      // The same tables again, with hresetn released 1 to 12 ns after an hclk edge, where the AHB inputs may change
+      pulse_line_start(2, start_cycle, ADC_FIXED);
+      check(last_outcome == LINE_CURRENT, $sformatf("bench: %s: the second line did not run", where));
+      late_edge = frame_out_edge(start_cycle, 5);
+      found = 1'b0;
+      for (int n = 0; n < 5 && !found; n++) begin
+        k = 1 + (round + n) % 5;
+        low = edge_time(late_edge - k) + 1.0;
+        high = edge_time(late_edge - k + 1) - 1.0;
+        for (release_time = low; release_time <= high && !found; release_time += 0.25)
+          if (release_time - hclk_edge_time(hclk_edges_by(release_time)) >= 1.0 &&
+              release_time - hclk_edge_time(hclk_edges_by(release_time)) <= 12.0)
+            found = 1'b1;
+      end
+      if (!found) begin
+        core_wait(4 * plan.frames() + 40);
+        continue;
+      end
+      release_time -= 0.25;
+      assert_time = release_time - 150.3;
+      #(assert_time - $realtime);
+      hresetn = 1'b0;
+      commit_model.fabric_reset();
+      #(release_time - $realtime);
+      hresetn = 1'b1;
+      saturation_expect(32'h0, $sformatf("%s, first cycle after hresetn", where));
+      core_wait_until(late_edge + 20);
+      saturation_burst('{-1}, where);
+      if (k <= 2)
+        check(ahb_list[0].rdata === 32'h0, $sformatf("%s: clip on core edge %0d after the release flagged, SATURATION 0x%08h",
+                                                     where, k, ahb_list[0].rdata));
+      else if (k >= 4)
+        check(ahb_list[0].rdata === 32'(1 << j),
+              $sformatf("%s: clip on core edge %0d after the release, SATURATION 0x%08h", where, k, ahb_list[0].rdata));
+      else
+        check(ahb_list[0].rdata === 32'h0 || ahb_list[0].rdata === 32'(1 << j),
+              $sformatf("%s: clip on core edge 3 after the release, SATURATION 0x%08h", where, ahb_list[0].rdata));
+      if (k == 3)
+        $display("%s: the clip on core edge 3 after the release is %s", where, ahb_list[0].rdata != 0 ? "flagged" : "not flagged");
+      seen[k]++;
+      wait_ready(where);
+      saturation_burst('{8'hFF}, where);
+    end
+    $display("SATURATION after hresetn: clips on core edges 1 to 5 after the release met %0d, %0d, %0d, %0d and %0d times",
+             seen[1], seen[2], seen[3], seen[4], seen[5]);
+    check(seen[1] > 0 && seen[2] > 0 && seen[4] > 0 && seen[5] > 0,
+          "hresetn releases did not reach core edges 1, 2, 4 and 5 before a clip");
+  endtask
+
+  // Core reset (core_rst_n, or ref_rst_n through the PLL) in mid-line. Before it, outputs 0 to 3 are flagged,
+  // outputs 4 and 5 clipped once since the last core reset and were cleared, so their toggles are high, and
+  // outputs 6 and 7 clip in every frame. The flags are kept and can be cleared during the reset, the reset
+  // sets none, and clips after it are flagged again.
+  task automatic saturation_core_side_reset(bit reference, int round);
+    table_plan plan;
+    int start_cycle;
+    int first_edge;
+    string where;
+    where = $sformatf("%s round %0d", reference ? "ref_rst_n" : "core_rst_n", round);
+
+    // Toggles from 0
+    core_rst_n = 1'b0;
+    core_reset_begin();
+    #(120.0);
+    core_rst_n = 1'b1;
+    wait_ready(where);
+    core_state = CORE_RUNNING;
+    saturation_burst('{8'hFF, -1}, where);
+    check(ahb_list[1].rdata === 32'h0, $sformatf("%s: SATURATION 0x%08h at the start", where, ahb_list[1].rdata));
+
+    plan = clip_plan('{3});
+    for (int j = 0; j < OUTPUTS; j++)
+      clip_output(plan, 0, j, 16, j < 4 ? 0 : 2, j < 6 ? 4095 : 0);
+    clip_line(plan, CLIP_SAMPLE, {where, ", flags"}, start_cycle);
+    core_wait(4 * plan.frames() + 40);
+    saturation_burst('{-1, 8'h30, -1}, where);
+    check(ahb_list[0].rdata === 32'h3F && ahb_list[2].rdata === 32'h0F,
+          $sformatf("%s: SATURATION 0x%08h, then 0x%08h after clearing bits 5 and 4", where, ahb_list[0].rdata,
+                    ahb_list[2].rdata));
+
+    plan = clip_plan('{40, 40});
+    for (int z = 0; z < 2; z++)
+      for (int j = 0; j < OUTPUTS; j++)
+        clip_output(plan, z, j, 16, 0, j >= 6 ? 4095 : 0);
+    clip_line(plan, -CLIP_SAMPLE, {where, ", in flight"}, start_cycle);
+    first_edge = frame_out_edge(start_cycle, 0);
+    core_wait_until(first_edge + 20 + 4 * round + random_range(0, 3));
+    if (round % 2 == 1)
+      saturation_burst('{8'hC0, -1}, where);
+    #(random_range(0, 50) * 0.25);
+
+    if (reference) begin
+      ref_rst_n = 1'b0;
+      core_state = CORE_UNKNOWN;
+      drop_lines();
+      #(160.0);
+    end else begin
+      core_rst_n = 1'b0;
+      core_reset_begin();
+      #(60.0);
+    end
+    saturation_burst('{-1, 8'h01, -1}, {where, ", during the reset"});
+    check(ahb_list[0].rdata[5:0] === 6'h0F && ahb_list[2].rdata[5:0] === 6'h0E,
+          $sformatf("%s: during the reset SATURATION 0x%08h, then 0x%08h after clearing bit 0", where,
+                    ahb_list[0].rdata, ahb_list[2].rdata));
+    @(posedge hclk);
+    #1;
+    if (reference)
+      ref_rst_n = 1'b1;
+    else
+      core_rst_n = 1'b1;
+    saturation_burst('{-1}, {where, ", first cycle after the release"});
+    check(ahb_list[0].rdata[5:0] === 6'h0E,
+          $sformatf("%s: SATURATION 0x%08h in the first cycle after the release", where, ahb_list[0].rdata));
+    wait_ready(where);
+    if (reference)
+      commit_model.core_reset();
+    core_state = CORE_RUNNING;
+    core_wait(20);
+    saturation_burst('{-1}, {where, ", after the release"});
+    check(ahb_list[0].rdata[5:0] === 6'h0E,
+          $sformatf("%s: SATURATION 0x%08h after the reset", where, ahb_list[0].rdata));
+
+    // Clips after the reset are flagged on every output
+    saturation_burst('{8'hFF, -1}, where);
+    check(ahb_list[1].rdata === 32'h0, $sformatf("%s: SATURATION 0x%08h after the clear", where, ahb_list[1].rdata));
+    plan = clip_plan_all('{3}, 16, 2, 4095);
+    clip_line(plan, round % 2 == 0 ? CLIP_SAMPLE : -CLIP_SAMPLE, {where, ", after"}, start_cycle);
+    core_wait(4 * plan.frames() + 40);
+    saturation_burst('{-1, 8'hFF}, {where, ", after"});
+    check(ahb_list[0].rdata === 32'hFF, $sformatf("%s: SATURATION 0x%08h for clips after the reset", where,
+                                                 ahb_list[0].rdata));
+  endtask
+
+  task automatic test_saturation();
+    saturation_burst('{8'hFF, -1}, "after the long zone");
+    saturation_each_output();
+    saturation_bounds();
+    saturation_latency();
+    saturation_clear_race();
+    saturation_every_frame();
+    saturation_fabric_reset();
+    for (int round = 0; round < 6; round++)
+      saturation_core_side_reset(round >= 4, round % 4);
+    $display("SATURATION: %0d reads checked against %0d clipped frames and %0d clears", clip_reads, clip_events.size(),
+             clip_clears.size());
+    closing_line("after the saturation tests");
+  endtask
+
+  // The saturation test runs in a process of its own, which keeps the main process small to compile
+  bit saturation_go;
+  bit saturation_done;
+
+  initial begin
+    saturation_go = 1'b0;
+    saturation_done = 1'b0;
+    wait (saturation_go);
+    test_saturation();
+    saturation_done = 1'b1;
+  end
+
   // Counts that show that the forwarded-clock and line start checks met what each test is for
   function automatic void check_coverage();
     check(forward_running_edges > 0 && line_starts_checked > 0 && sample_starts_checked > 0,
@@ -3590,6 +4330,7 @@
     random = new(hash32(32'(seed) ^ 32'h5EED_0000));
     adc_seed = hash32(32'(seed) + 32'd17);
     adc_pattern = 3'd0;
+    adc_fixed = '0;
     background_stop = 1'b0;
     background_running = 1'b0;
     $display("test %s, seed %0d", test_name, seed);
@@ -3613,6 +4354,12 @@
         test_forwarded_clocks();
       end
       "long_zone": test_long_zone();
+      // Twelve runs at most, so the saturation run also carries the long zone
+      "saturation": begin
+        test_long_zone();
+        saturation_go = 1'b1;
+        wait (saturation_done);
+      end
       "forwarded_clocks": test_forwarded_clocks();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
--- a/tb/mbf_adc_model.sv
+++ b/tb/mbf_adc_model.sv
@@ -6,6 +6,7 @@
   input  logic        sample_start,
   input  logic [31:0] seed,
   input  logic [2:0]  next_pattern,
+  input  logic [9:0]  fixed_sample,
   output logic [79:0] adc_data,
   output int          row_phase,
   output int          starts
@@ -17,6 +18,7 @@
   localparam int PATTERN_HIGH = 2;
   localparam int PATTERN_SPLIT = 3;
   localparam int PATTERN_SMALL = 4;
+  localparam int PATTERN_FIXED = 5;
 
   // Row 0 of a line is captured this many edges after the edge that sampled the start
   localparam int ROW_LEAD = 3;
@@ -57,6 +59,7 @@
       PATTERN_HIGH: return 511;
       PATTERN_SPLIT: return element < 16 ? -512 : 511;
       PATTERN_SMALL: return int'(h[3:0]) - 8;
+      PATTERN_FIXED: return int'($signed(fixed_sample));
       default: return int'(h[9:0]) - 512;
     endcase
   endfunction
