diff --git a/rtl/copy_engine.sv b/rtl/copy_engine.sv
index 4d556bf..498384d 100644
--- a/rtl/copy_engine.sv
+++ b/rtl/copy_engine.sv
@@ -277,6 +277,7 @@ module copy_engine #(
 
   // CONFIGURATION AND EVENTS
   logic [7:0] cfg_mark_weight;
+  logic [3:0] cfg_link_enable;
   logic       retire_valid;
   logic [5:0] retire_id;
   logic       retire_gen;
@@ -322,6 +323,7 @@ module copy_engine #(
     .lnk_mark_gray(lnk_mark_gray),
     .lnk_retrain(lnk_retrain),
     .cfg_mark_weight(cfg_mark_weight),
+    .cfg_link_enable(cfg_link_enable),
     .stat_chunk_sent(stat_chunk_sent),
     .stat_chunk_resent(stat_chunk_resent)
   );
@@ -407,6 +409,7 @@ module copy_engine #(
     .ring_rdata(ring_rdata),
     .ring_error(ring_error),
     .cfg_mark_weight(cfg_mark_weight),
+    .cfg_link_enable(cfg_link_enable),
     .retire_valid(retire_valid),
     .retire_id(retire_id),
     .retire_gen(retire_gen),
diff --git a/rtl/csr_bank.sv b/rtl/csr_bank.sv
index cb47385..3aac4d6 100644
--- a/rtl/csr_bank.sv
+++ b/rtl/csr_bank.sv
@@ -13,6 +13,7 @@ module csr_bank #(
   output logic [31:0] ring_rdata,
   output logic        ring_error,
   output logic [7:0]  cfg_mark_weight,
+  output logic [3:0]  cfg_link_enable,
   output logic        retire_valid,
   output logic [5:0]  retire_id,
   output logic        retire_gen,
@@ -32,9 +33,11 @@ module csr_bank #(
   localparam int ADDR_RETIRE = 3;
   localparam int FIRST_COUNTER = 4;
   localparam int COUNTERS = 11;
-  localparam int REGISTERS = 15;
+  localparam int ADDR_LINK_ENABLE = 15;
+  localparam int REGISTERS = 16;
   localparam logic [31:0] ID_VALUE = 32'hCE00_0000 + 32'(GATHER_DEPTH);
   localparam logic [7:0] MARK_WEIGHT_RESET = 8'd8;
+  localparam logic [3:0] LINK_ENABLE_RESET = 4'hF;
 
   typedef enum logic [1:0] {
     ACCESS_IDLE,
@@ -89,6 +92,8 @@ module csr_bank #(
     assign register_value[FIRST_COUNTER + i] = stat_count[i];
   end
 
+  assign register_value[ADDR_LINK_ENABLE] = {28'd0, cfg_link_enable};
+
   always_comb begin
     read_value = '0;
     for (int k = 0; k < REGISTERS; k++) begin
@@ -157,6 +162,7 @@ module csr_bank #(
       status_sticky <= '0;
       status_set <= '0;
       cfg_mark_weight <= MARK_WEIGHT_RESET;
+      cfg_link_enable <= LINK_ENABLE_RESET;
       retire_valid <= 1'b0;
       retire_id <= '0;
       retire_gen <= 1'b0;
@@ -172,6 +178,10 @@ module csr_bank #(
         cfg_mark_weight <= access_wdata[7:0];
       end
 
+      if (write_enable[ADDR_LINK_ENABLE]) begin
+        cfg_link_enable <= access_wdata[3:0];
+      end
+
       if (write_enable[ADDR_RETIRE] && !retire_valid) begin
         retire_valid <= 1'b1;
         retire_id <= access_wdata[5:0];
diff --git a/rtl/link_select.sv b/rtl/link_select.sv
index 7528110..94fbc28 100644
--- a/rtl/link_select.sv
+++ b/rtl/link_select.sv
@@ -14,6 +14,7 @@ module link_select (
   input  logic [3:0][15:0] acked,
   input  logic [3:0][7:0]  mark_gray,
   input  logic [7:0]       cfg_mark_weight,
+  input  logic [3:0]       cfg_link_enable,
   input  logic [3:0]       rebase_valid,
   input  logic [3:0][15:0] rebase_debited
 );
@@ -76,7 +77,8 @@ module link_select (
         end else begin
           outstanding[i] <= difference[9:0];
         end
-        eligible[i] <= link_run[i] && !list_full[i] && tx_room[i] && !rebase_valid[i] && !rebase_seen[i];
+        eligible[i] <= cfg_link_enable[i] && link_run[i] && !list_full[i] && tx_room[i] && !rebase_valid[i] &&
+                       !rebase_seen[i];
 
         mark_count[i] <= ce_pkg::gray_to_binary8(mark_gray[i]);
         // One mark is taken per cycle, and a decay step that meets a mark is skipped
diff --git a/rtl/tx_path.sv b/rtl/tx_path.sv
index 838f495..241b224 100644
--- a/rtl/tx_path.sv
+++ b/rtl/tx_path.sv
@@ -31,6 +31,7 @@ module tx_path (
   input  logic [3:0][7:0]  lnk_mark_gray,
   input  logic [3:0]       lnk_retrain,
   input  logic [7:0]       cfg_mark_weight,
+  input  logic [3:0]       cfg_link_enable,
   output logic [3:0]       stat_chunk_sent,     // one-cycle pulse per chunk first sent on link i
   output logic [3:0]       stat_chunk_resent    // one-cycle pulse per chunk resent on link i
 );
@@ -145,6 +146,7 @@ module tx_path (
     .acked(acked),
     .mark_gray(lnk_mark_gray),
     .cfg_mark_weight(cfg_mark_weight),
+    .cfg_link_enable(cfg_link_enable),
     .rebase_valid(rebase_done),
     .rebase_debited(rebase_debited)
   );
