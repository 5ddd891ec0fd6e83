diff -ru a/rtl/regfile_64x64.v b/rtl/regfile_64x64.v
--- a/rtl/regfile_64x64.v
+++ b/rtl/regfile_64x64.v
@@ -6,17 +6,37 @@
     input         rclk,
     input         re,
     input  [5:0]  raddr,
-    output [63:0] rdata
+    output [63:0] rdata,
+    input         test_enable
 );
 
+    // Each clock pin is clocked only in the cycles where its port is enabled, and on every edge while
+    // the scan enable shifts. The macro's own enables stay as they were.
+    wire gwclk;
+    wire grclk;
+
+    ICGx4_ASAP7_75t_R u_wclk_gate (
+        .CLK  (wclk),
+        .ENA  (we),
+        .SE   (test_enable),
+        .GCLK (gwclk)
+    );
+
+    ICGx4_ASAP7_75t_R u_rclk_gate (
+        .CLK  (rclk),
+        .ENA  (re),
+        .SE   (test_enable),
+        .GCLK (grclk)
+    );
+
     // every write replaces the whole word
     fakeregfile_64x64 u_macro (
-        .wclk      (wclk),
+        .wclk      (gwclk),
         .wen_in    (we),
         .waddr_in  (waddr),
         .wdata_in  (wdata),
         .wmask_in  ({64{1'b1}}),
-        .rclk      (rclk),
+        .rclk      (grclk),
         .ren_in    (re),
         .raddr_in  (raddr),
         .rdata_out (rdata)
diff -ru a/rtl/riser_pre.v b/rtl/riser_pre.v
--- a/rtl/riser_pre.v
+++ b/rtl/riser_pre.v
@@ -85,6 +85,7 @@
     wire        clk_up;
 
     regfile_64x64 u_in_fifo (
+        .test_enable (scan_en),
         .wclk  (gw_clk),
         .we    (in_fifo_we),
         .waddr (in_fifo_waddr),
@@ -132,6 +133,7 @@
     wire [255:0] bm1_rdata;
 
     sram_256x64 u_class_key (
+        .test_enable (scan_en),
         .clk   (clk),
         .ce    (key_ce),
         .we    (key_we),
@@ -141,6 +143,7 @@
     );
 
     sram_64x256 u_ref_bitmap_0 (
+        .test_enable (scan_en),
         .clk   (clk),
         .ce    (bm0_ce),
         .we    (bm0_we),
@@ -150,6 +153,7 @@
     );
 
     sram_64x256 u_ref_bitmap_1 (
+        .test_enable (scan_en),
         .clk   (clk),
         .ce    (bm1_ce),
         .we    (bm1_we),
@@ -172,6 +176,7 @@
     wire [255:0] lv_rdata;
 
     sram_256x64 u_class_state (
+        .test_enable (scan_en),
         .clk   (clk),
         .ce    (st_ce),
         .we    (st_we),
@@ -182,6 +187,7 @@
 
 
     sram_256x64 u_level_bank_0 (
+        .test_enable (scan_en),
         .clk   (clk),
         .ce    (lv_ce[0]),
         .we    (lv_we[0]),
@@ -192,6 +198,7 @@
 
 
     sram_256x64 u_level_bank_1 (
+        .test_enable (scan_en),
         .clk   (clk),
         .ce    (lv_ce[1]),
         .we    (lv_we[1]),
@@ -202,6 +209,7 @@
 
 
     sram_256x64 u_level_bank_2 (
+        .test_enable (scan_en),
         .clk   (clk),
         .ce    (lv_ce[2]),
         .we    (lv_we[2]),
@@ -212,6 +220,7 @@
 
 
     sram_256x64 u_level_bank_3 (
+        .test_enable (scan_en),
         .clk   (clk),
         .ce    (lv_ce[3]),
         .we    (lv_we[3]),
@@ -230,6 +239,7 @@
 
 
     sram_256x64 u_order_bank_0 (
+        .test_enable (scan_en),
         .clk   (clk),
         .ce    (bank_ce[0]),
         .we    (bank_we[0]),
@@ -240,6 +250,7 @@
 
 
     sram_256x64 u_order_bank_1 (
+        .test_enable (scan_en),
         .clk   (clk),
         .ce    (bank_ce[1]),
         .we    (bank_we[1]),
@@ -250,6 +261,7 @@
 
 
     sram_256x64 u_order_bank_2 (
+        .test_enable (scan_en),
         .clk   (clk),
         .ce    (bank_ce[2]),
         .we    (bank_we[2]),
@@ -260,6 +272,7 @@
 
 
     sram_256x64 u_order_bank_3 (
+        .test_enable (scan_en),
         .clk   (clk),
         .ce    (bank_ce[3]),
         .we    (bank_we[3]),
@@ -270,6 +283,7 @@
 
 
     sram_256x64 u_order_bank_4 (
+        .test_enable (scan_en),
         .clk   (clk),
         .ce    (bank_ce[4]),
         .we    (bank_we[4]),
@@ -280,6 +294,7 @@
 
 
     sram_256x64 u_order_bank_5 (
+        .test_enable (scan_en),
         .clk   (clk),
         .ce    (bank_ce[5]),
         .we    (bank_we[5]),
@@ -290,6 +305,7 @@
 
 
     sram_256x64 u_order_bank_6 (
+        .test_enable (scan_en),
         .clk   (clk),
         .ce    (bank_ce[6]),
         .we    (bank_we[6]),
@@ -300,6 +316,7 @@
 
 
     sram_256x64 u_order_bank_7 (
+        .test_enable (scan_en),
         .clk   (clk),
         .ce    (bank_ce[7]),
         .we    (bank_we[7]),
@@ -319,6 +336,7 @@
 
 
     regfile_64x64 u_delta_fifo_0 (
+        .test_enable (scan_en),
         .wclk  (clk),
         .we    (df_we[0]),
         .waddr (df_waddr[5:0]),
@@ -331,6 +349,7 @@
 
 
     regfile_64x64 u_delta_fifo_1 (
+        .test_enable (scan_en),
         .wclk  (clk),
         .we    (df_we[1]),
         .waddr (df_waddr[11:6]),
@@ -343,6 +362,7 @@
 
 
     regfile_64x64 u_delta_fifo_2 (
+        .test_enable (scan_en),
         .wclk  (clk),
         .we    (df_we[2]),
         .waddr (df_waddr[17:12]),
@@ -355,6 +375,7 @@
 
 
     regfile_64x64 u_delta_fifo_3 (
+        .test_enable (scan_en),
         .wclk  (clk),
         .we    (df_we[3]),
         .waddr (df_waddr[23:18]),
diff -ru a/rtl/sram_256x64.v b/rtl/sram_256x64.v
--- a/rtl/sram_256x64.v
+++ b/rtl/sram_256x64.v
@@ -1,5 +1,6 @@
 module sram_256x64 (
     input         clk,
+    input         test_enable,
     input         ce,
     input         we,
     input  [7:0]  addr,
@@ -7,8 +8,20 @@
     output [63:0] rdata
 );
 
+    // The macro is clocked only in the cycles where it is enabled, and on every edge while the scan
+    // enable shifts. The macro's own ce_in stays as it was, so that its read and write rules are those
+    // of the frozen wrapper.
+    wire gclk;
+
+    ICGx4_ASAP7_75t_R u_clock_gate (
+        .CLK  (clk),
+        .ENA  (ce),
+        .SE   (test_enable),
+        .GCLK (gclk)
+    );
+
     fakeram_256x64 u_macro (
-        .clk     (clk),
+        .clk     (gclk),
         .ce_in   (ce),
         .we_in   (we),
         .addr_in (addr),
diff -ru a/rtl/sram_64x256.v b/rtl/sram_64x256.v
--- a/rtl/sram_64x256.v
+++ b/rtl/sram_64x256.v
@@ -1,5 +1,6 @@
 module sram_64x256 (
     input          clk,
+    input          test_enable,
     input          ce,
     input          we,
     input  [5:0]   addr,
@@ -7,8 +8,20 @@
     output [255:0] rdata
 );
 
+    // The macro is clocked only in the cycles where it is enabled, and on every edge while the scan
+    // enable shifts. The macro's own ce_in stays as it was, so that its read and write rules are those
+    // of the frozen wrapper.
+    wire gclk;
+
+    ICGx4_ASAP7_75t_R u_clock_gate (
+        .CLK  (clk),
+        .ENA  (ce),
+        .SE   (test_enable),
+        .GCLK (gclk)
+    );
+
     fakeram7_64x256 u_macro (
-        .clk     (clk),
+        .clk     (gclk),
         .ce_in   (ce),
         .we_in   (we),
         .addr_in (addr),
