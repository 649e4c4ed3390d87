--- a/rtl/melitaea_msc.sv
+++ b/rtl/melitaea_msc.sv
@@ -60,6 +60,7 @@
   logic                  momentum_write;
   logic [7:0]            momentum_addr;
   logic [15:0]           momentum_data;
+  logic [3:0]            close_threshold;
   logic [7:0][11:0]      hit_sum;
   logic [7:0][12:0]      layer_sum;
   logic [15:0][8:0]      slope_difference;
@@ -127,6 +128,7 @@
     .momentum_write         (momentum_write),
     .momentum_addr          (momentum_addr),
     .momentum_data          (momentum_data),
+    .close_threshold        (close_threshold),
     .stat_rpc_ready         (stat_rpc_ready),
     .stat_overrun           (stat_overrun),
     .stat_map_miss          (stat_map_miss)
@@ -228,6 +230,7 @@
     .momentum_write    (momentum_write),
     .momentum_addr     (momentum_addr),
     .momentum_data     (momentum_data),
+    .close_threshold   (close_threshold),
     .cand_valid        (cand_valid),
     .cand_found        (cand_found),
     .cand_rank         (cand_rank),
--- a/rtl/msc_config.sv
+++ b/rtl/msc_config.sv
@@ -21,6 +21,7 @@
   output logic        momentum_write,
   output logic [7:0]  momentum_addr,
   output logic [15:0] momentum_data,
+  output logic [3:0]  close_threshold,
   output logic        stat_rpc_ready,
   output logic        stat_overrun,
   output logic        stat_map_miss
@@ -34,6 +35,7 @@
 
   localparam logic [7:0] REGISTER_RUN_ENABLE   = 8'd0;
   localparam logic [7:0] REGISTER_STRIP_WINDOW = 8'd1;
+  localparam logic [7:0] REGISTER_CLOSE_THRESHOLD = 8'd2;
   localparam logic [7:0] REGISTER_FLAG_CLEAR   = 8'd3;
 
   logic [10:0] packet_at;
@@ -107,6 +109,15 @@
     end
   end
 
+  // Write the close-pair threshold at E11
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      close_threshold <= 4'd15;
+    end else if (packet_e10 && (target_e9 == TARGET_REGISTER) && (momentum_addr == REGISTER_CLOSE_THRESHOLD)) begin
+      close_threshold <= momentum_data[3:0];
+    end
+  end
+
   // Write the registers at E4, E5 and E6
   assign register_e3 = target_e3 == TARGET_REGISTER;
   assign flag_clear  = packet_at[4] && register_e3 && (addr_e3 == REGISTER_FLAG_CLEAR);
--- a/rtl/msc_selector.sv
+++ b/rtl/msc_selector.sv
@@ -15,6 +15,7 @@
   input  logic              momentum_write,
   input  logic [7:0]        momentum_addr,
   input  logic [15:0]       momentum_data,
+  input  logic [3:0]        close_threshold,
   output logic              cand_valid,
   output logic              cand_found,
   output logic [1:0]        cand_rank,
@@ -181,6 +182,7 @@
   logic [PAIRS-1:0] win;
   logic [PAIRS-1:0] inner_clear;
   logic [PAIRS-1:0] outer_clear;
+  logic [PAIRS-1:0] close_keep;
   logic [PAIRS-1:0] clear;
 
   // find the valid candidate that beats every other valid one
@@ -189,10 +191,13 @@
   end
 
   // clear every candidate that shares a segment with the pick, the pick included
+  // A candidate that shares only its outer segment survives at or above close_threshold. The
+  // comparison reads the copy, which holds still during the picks, so it stays off the loop path.
   for (genvar j = 0; j < PAIRS; j++) begin : g_clear
     assign inner_clear[j] = |(win & share_inner[j]);
     assign outer_clear[j] = |(win & share_outer_only[j]);
-    assign clear[j]       = inner_clear[j] || outer_clear[j];
+    assign close_keep[j]  = copy_quality[j] >= close_threshold;
+    assign clear[j]       = inner_clear[j] || (outer_clear[j] && !close_keep[j]);
   end
 
   // Load wins over the third pick of the previous crossing. Outside picks 0 and 1 the bits
