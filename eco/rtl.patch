diff --git a/rtl/acq_scheduler.sv b/rtl/acq_scheduler.sv
index a202656..0acf30d 100644
--- a/rtl/acq_scheduler.sv
+++ b/rtl/acq_scheduler.sv
@@ -255,7 +255,7 @@ module acq_scheduler #(
       if (write_hit[i] && control_write && slot_wdata[0] && (slot_state[i] != STATE_READY) && (slot_state[i] != STATE_ACTIVE)) begin
         state_next[i] = STATE_READY;
       end
-      if (write_hit[i] && control_write && !slot_wdata[0] && (slot_state[i] == STATE_READY)) begin
+      if (write_hit[i] && control_write && !slot_wdata[0] && ((slot_state[i] == STATE_READY) || (slot_state[i] == STATE_ACTIVE))) begin
         state_next[i] = STATE_IDLE;
       end
       if (take && (take_loaded_slot == i[4:0])) begin
@@ -368,7 +368,7 @@ module acq_scheduler #(
       engaged <= 1'b1;
       engaged_slot <= take_loaded_slot;
       engaged_satellite <= take_settings.satellite;
-    end else if (slot_end_valid || abort) begin
+    end else if (slot_end_valid || abort || stop_write) begin
       engaged <= 1'b0;
     end
   end
@@ -595,11 +595,15 @@ module acq_scheduler #(
     end
   end
 
-  // Hold takes after a normal slot end until the tree has settled without it
+  // Hold takes after a slot end or a stop until the tree has settled without
+  // the exclusion. A stop restarts the tree itself, so the slot end that can
+  // follow it while stop_pending is set does not restart it again. A stop
+  // in the cycle of a detection of its satellite keeps the exclusion, since
+  // every ready slot of that satellite retires.
   always_ff @(posedge gated_clock or negedge reset_n) begin
     if (!reset_n) begin
       settle <= 3'd0;
-    end else if (slot_end_valid) begin
+    end else if ((slot_end_valid && !stop_pending) || (stop_write && !abort)) begin
       settle <= 3'd4;
     end else if ((settle != 3'd0) && !((settle == 3'd1) && access_read)) begin
       settle <= settle - 3'd1;
diff --git a/rtl/acq_sequencer.sv b/rtl/acq_sequencer.sv
index 5f401d5..4ea682a 100644
--- a/rtl/acq_sequencer.sv
+++ b/rtl/acq_sequencer.sv
@@ -182,19 +182,20 @@ module acq_sequencer (
   assign take_ready = ~active;
   assign take_fire = take_valid & ~active;
 
-  // Register the detection's satellite match and abort in the next cycle.
-  // Every unit of the engine takes the abort, so it must start at a register.
-  // The transform end also arrives from a register, one cycle late, so a bin
-  // that ends together with its detection is still aborted. A match in the
-  // cycle of an abort or a slot end leaves the engine idle, so it is dropped
-  // here, and abort_q then equals the active abort.
+  // Register the detection's satellite match, or the stop of a cleared
+  // enable, and abort in the next cycle. Every unit of the engine takes the
+  // abort, so it must start at a register. The transform end also arrives
+  // from a register, one cycle late, so a bin that ends together with its
+  // detection or stop is still aborted. A match in the cycle of an abort or a
+  // slot end leaves the engine idle, so it is dropped here, and abort_q then
+  // equals the active abort.
   assign abort_match = active & decision_valid & decision_detect & (decision_satellite == active_satellite);
 
   always_ff @(posedge gated_clock or negedge reset_n) begin
     if (!reset_n)
       abort_q <= 1'b0;
     else
-      abort_q <= abort_match & ~abort & ~slot_end_now;
+      abort_q <= (abort_match | (active & stop_request)) & ~abort & ~slot_end_now;
   end
 
   assign abort = abort_q;
@@ -531,10 +532,11 @@ module acq_sequencer (
     end
   end
 
-  // Measure the hand-off from the aborting detection to the next slot's
-  // first replay request. The abort acts a cycle after the detection, which
-  // the count starts from. Without a take within 16 cycles there is no slot
-  // to hand to, and the measurement is dropped.
+  // Measure the hand-off from the aborting detection or stop to the next
+  // slot's first replay request. The abort acts a cycle after the detection,
+  // or after the stopped slot turns idle, which the count starts from.
+  // Without a take within 16 cycles there is no slot to hand to, and the
+  // measurement is dropped.
   always_ff @(posedge gated_clock or negedge reset_n) begin
     if (!reset_n) begin
       handoff_run <= 1'b0;
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 6a20fad..2c78003 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -49,7 +49,7 @@ module register_file #(
   input  logic [31:0] twiddle_rdata
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'hADA0_0100;
+  localparam logic [31:0] IDENTIFIER = 32'hADA0_0102;
 
   localparam logic [15:0] ADDRESS_ID = 16'h0000;
   localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
