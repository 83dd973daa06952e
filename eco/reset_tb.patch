--- a/scripts/reset_sim/reset_tb.sv
+++ b/scripts/reset_sim/reset_tb.sv
@@ -619,7 +619,7 @@
     // registers, and a line start without tables
     if (bench_errors == 0) begin
       #1000;
-      expect_read(16'h0000, 32'h4D42_010E);
+      expect_read(16'h0000, 32'h4D42_020E);
       expect_read(16'h0010, 32'h0000_0141);
       pulse_line_start();
       core_cycles(60);
