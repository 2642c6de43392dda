diff -ruN a/rtl/replica_loader.sv b/rtl/replica_loader.sv
--- a/rtl/replica_loader.sv
+++ b/rtl/replica_loader.sv
@@ -79,7 +79,9 @@
         replica_request_valid <= 1'b0;
         outstanding <= 1'b1;
       end
-      if (issue_valid && issue_ready) begin
+      // Hold back an issue in the cycle of an abort, so that the satellite
+      // keeps its last value behind the withdrawn valid.
+      if (issue_valid && issue_ready && !abort) begin
         replica_request_valid <= 1'b1;
         replica_request_satellite <= issue_satellite;
       end
diff -ruN a/rtl/sample_loader.sv b/rtl/sample_loader.sv
--- a/rtl/sample_loader.sv
+++ b/rtl/sample_loader.sv
@@ -135,7 +135,9 @@
   // that a stalled source does not hold up the hand-off. The capture memory
   // answers in order, so the drained beats still come first.
   assign issue_ready = ~replay_request_valid & ((outstanding < 2'd2) | ((outstanding == 2'd2) & draining));
-  assign issue_fire = issue_valid & issue_ready;
+  // Hold back an issue in the cycle of an abort, so that the request's
+  // fields keep their last value behind the withdrawn valid.
+  assign issue_fire = issue_valid & issue_ready & ~abort;
 
   always_ff @(posedge gated_clock or negedge reset_n) begin
     if (!reset_n) begin
