--- a/rtl/ancd_sram_2p_256x32.sv
+++ b/rtl/ancd_sram_2p_256x32.sv
@@ -2,6 +2,7 @@
 
 module ancd_sram_2p_256x32 (
     input  logic        clk,
+    input  logic        scan_en,
     input  logic        rd_en,
     input  logic [7:0]  rd_addr,
     output logic [31:0] rd_data,
@@ -12,10 +13,11 @@
 
     logic [31:0] dout;
 
-    // Port A reads, port B writes
+    // Port A reads, port B writes, both disabled while scan_en shifts chain data into
+    // their enables
     RM_IHPSG13_2P_256x32_c2_bm_bist macro (
         .A_CLK(clk),
-        .A_MEN(rd_en),
+        .A_MEN(rd_en & ~scan_en),
         .A_WEN(1'b0),
         .A_REN(rd_en),
         .A_ADDR(rd_addr),
@@ -32,7 +34,7 @@
         .A_BIST_DIN(32'd0),
         .A_BIST_BM(32'd0),
         .B_CLK(clk),
-        .B_MEN(wr_en),
+        .B_MEN(wr_en & ~scan_en),
         .B_WEN(wr_en),
         .B_REN(1'b0),
         .B_ADDR(wr_addr),
--- a/rtl/ancd_sram_1p_256x64.sv
+++ b/rtl/ancd_sram_1p_256x64.sv
@@ -2,6 +2,7 @@
 
 module ancd_sram_1p_256x64 (
     input  logic        clk,
+    input  logic        scan_en,
     input  logic        en,
     input  logic        we,
     input  logic [7:0]  addr,
@@ -12,9 +13,10 @@
 
     logic [63:0] dout;
 
+    // Disable the macro while scan_en shifts chain data into its enables
     RM_IHPSG13_1P_256x64_c2_bm_bist macro (
         .A_CLK(clk),
-        .A_MEN(en),
+        .A_MEN(en & ~scan_en),
         .A_WEN(en & we),
         .A_REN(en & ~we),
         .A_ADDR(addr),
--- a/rtl/ancd_sram_1p_64x64.sv
+++ b/rtl/ancd_sram_1p_64x64.sv
@@ -2,6 +2,7 @@
 
 module ancd_sram_1p_64x64 (
     input  logic        clk,
+    input  logic        scan_en,
     input  logic        en,
     input  logic        we,
     input  logic [5:0]  addr,
@@ -12,9 +13,10 @@
 
     logic [63:0] dout;
 
+    // Disable the macro while scan_en shifts chain data into its enables
     RM_IHPSG13_1P_64x64_c2_bm_bist macro (
         .A_CLK(clk),
-        .A_MEN(en),
+        .A_MEN(en & ~scan_en),
         .A_WEN(en & we),
         .A_REN(en & ~we),
         .A_ADDR(addr),
--- a/rtl/ancd_lane.sv
+++ b/rtl/ancd_lane.sv
@@ -74,6 +74,7 @@
     // Port A reads taps, port B writes them back
     ancd_sram_2p_256x32 memory (
         .clk(clk),
+        .scan_en(scan_en),
         .rd_en(rd_en),
         .rd_addr(rd_addr),
         .rd_data(rd_data),
--- a/rtl/ancd_identifier.sv
+++ b/rtl/ancd_identifier.sv
@@ -548,6 +548,7 @@
 
     ancd_sram_1p_256x64 hist_spk (
         .clk(clk),
+        .scan_en(scan_en),
         .en(hist_en),
         .we(hist_we),
         .addr(hist_addr),
@@ -558,6 +559,7 @@
 
     ancd_sram_1p_256x64 hist_ff (
         .clk(clk),
+        .scan_en(scan_en),
         .en(hist_en),
         .we(hist_we),
         .addr(hist_addr),
--- a/rtl/ancd_band_stats.sv
+++ b/rtl/ancd_band_stats.sv
@@ -218,6 +218,7 @@
 
     ancd_sram_1p_256x64 spec_memory (
         .clk(clk),
+        .scan_en(scan_en),
         .en(mem_en),
         .we(mem_we),
         .addr(mem_addr),
--- a/rtl/ancd_scheduler.sv
+++ b/rtl/ancd_scheduler.sv
@@ -131,6 +131,7 @@
 
     ancd_sram_1p_64x64 coef_memory (
         .clk(clk),
+        .scan_en(scan_en),
         .en(mem_en),
         .we(mem_we),
         .addr(mem_addr),
