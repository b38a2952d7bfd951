diff -ru a/rtl/config_ring.sv b/rtl/config_ring.sv
--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -223,6 +223,11 @@
     end
   end
 
+  // Hold the leader bit low until the first commit
+  // The readout header takes cfg_pending[1] without cfg_pending_valid, which
+  // is right only while the bit keeps its reset value (0) until then.
+  assert property (@(posedge clk) disable iff (!rst_n) cfg_pending_valid || !cfg_pending[1]);
+
   // Ask for a transfer after a core reset until one commits
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/readout_sequencer.sv b/rtl/readout_sequencer.sv
--- a/rtl/readout_sequencer.sv
+++ b/rtl/readout_sequencer.sv
@@ -5,6 +5,9 @@
     input  logic        rst_n,
     input  logic        scan_en,
 
+    // core configuration
+    input  logic        count_leader,
+
     // readout queue head
     input  logic        event_valid,
     input  logic [15:0] event_local_count,
@@ -119,7 +122,7 @@
         case (phase)
             HEADER0: begin
                 next_valid = 1'b1;
-                next_data = {local_count, pair_count, flags, 4'd0, bits, missing, unmatched};
+                next_data = {local_count, pair_count, flags, 3'd0, count_leader, bits, missing, unmatched};
             end
             HEADER1: begin
                 next_valid = 1'b1;
diff -ru a/rtl/trigger_summary.sv b/rtl/trigger_summary.sv
--- a/rtl/trigger_summary.sv
+++ b/rtl/trigger_summary.sv
@@ -409,6 +409,7 @@
     .clk                (clk),
     .rst_n              (core_rst_n),
     .scan_en            (scan_en),
+    .count_leader       (cfg_pending[1]),
     .event_valid        (event_valid),
     .event_local_count  (event_local_count),
     .event_pair_count   (event_pair_count),
