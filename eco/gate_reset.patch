--- a/rtl/albatross.sv
+++ b/rtl/albatross.sv
@@ -125,30 +125,36 @@
   logic resamp_clk;
   logic corr_clk;
 
+  // The gates stay open while the core logic is in reset, so that every
+  // gated register sees clock edges for as long as its reset lasts.
+  logic core_logic_rst;
+
+  assign core_logic_rst = ~core_logic_rst_n;
+
   albatross_clock_gate u_cg_fft (
     .clk     (core_clk),
-    .enable  (fft_clock_en),
+    .enable  (fft_clock_en | core_logic_rst),
     .scan_en (scan_en),
     .gclk    (fft_clk)
   );
 
   albatross_clock_gate u_cg_cordic (
     .clk     (core_clk),
-    .enable  (cordic_clock_en),
+    .enable  (cordic_clock_en | core_logic_rst),
     .scan_en (scan_en),
     .gclk    (cordic_clk)
   );
 
   albatross_clock_gate u_cg_resamp (
     .clk     (core_clk),
-    .enable  (resamp_clock_en),
+    .enable  (resamp_clock_en | core_logic_rst),
     .scan_en (scan_en),
     .gclk    (resamp_clk)
   );
 
   albatross_clock_gate u_cg_corr (
     .clk     (core_clk),
-    .enable  (corr_clock_en),
+    .enable  (corr_clock_en | core_logic_rst),
     .scan_en (scan_en),
     .gclk    (corr_clk)
   );
