diff --git a/rtl/acq_engine.sv b/rtl/acq_engine.sv
--- a/rtl/acq_engine.sv
+++ b/rtl/acq_engine.sv
@@ -49,6 +49,8 @@
   output logic        decision_detect,
   output logic [4:0]  decision_slot,
   output logic [7:0]  decision_satellite,
+  output logic [1:0]  queue_valid,
+  output logic [15:0] queue_satellites,
   output logic [9:0]  decision_doppler_index,
   output logic [15:0] decision_epoch,
   output logic [10:0] peak1_phase,
@@ -472,7 +474,9 @@
     .peak3_sum              (peak3_sum),
     .peak4_sum              (peak4_sum),
     .store_busy             (store_busy),
-    .pending                (scan_pending)
+    .pending                (scan_pending),
+    .queue_valid            (queue_valid),
+    .queue_satellites       (queue_satellites)
   );
 
   // Sources of one store never overlap in time, so each macro input is an
diff --git a/rtl/acq_scheduler.sv b/rtl/acq_scheduler.sv
--- a/rtl/acq_scheduler.sv
+++ b/rtl/acq_scheduler.sv
@@ -42,6 +42,9 @@
   input  logic [4:0]  decision_slot,
   input  logic [7:0]  decision_satellite,
 
+  input  logic [1:0]  queue_valid,
+  input  logic [15:0] queue_satellites,
+
   output logic        any_ready,
   output logic        engaged,
   output logic        slot_left
@@ -105,6 +108,14 @@
     logic [15:0] epoch;
   } take_t;
 
+  function automatic logic queued(
+    input logic [7:0]  satellite,
+    input logic [1:0]  valid,
+    input logic [15:0] satellites
+  );
+    return (valid[0] && (satellites[7:0] == satellite)) || (valid[1] && (satellites[15:8] == satellite));
+  endfunction
+
   function automatic logic [ENTRY_BITS-1:0] better(
     input logic [ENTRY_BITS-1:0] lower,
     input logic [ENTRY_BITS-1:0] upper
@@ -165,6 +176,15 @@
   logic [31:0]           read_word;
   logic                  wdata_satellite_match;
   logic [SLOTS-1:0]      satellite_match;
+  logic [SLOTS-1:0]      engaged_match;
+  logic [SLOTS-1:0]      bin_waiting;
+  logic [SLOTS-1:0]      waiting_next;
+  logic [SLOTS-1:0]      write_leaving;
+  logic                  engaged_waiting;
+  logic                  decided_waiting;
+  logic                  written_waiting;
+  logic                  leave_presented;
+  logic                  leave_applied;
 
   take_t                 take_settings;
   logic [4:0]            take_loaded_slot;
@@ -182,7 +202,7 @@
   // Events that change the table, the tree or the take register
   assign take = take_valid && take_ready;
   assign detection = decision_valid && decision_detect;
-  assign unit_enable = slot_write || slot_read || take || slot_end_valid || detection || (activity != 3'd0);
+  assign unit_enable = slot_write || slot_read || take || slot_end_valid || decision_valid || (activity != 3'd0);
 
   // Gate the unit clock when nothing changes
   clock_gate u_clock_gate (
@@ -196,7 +216,7 @@
   always_ff @(posedge gated_clock or negedge reset_n) begin
     if (!reset_n) begin
       activity <= 3'd5;
-    end else if (slot_write || slot_read || take || slot_end_valid || detection) begin
+    end else if (slot_write || slot_read || take || slot_end_valid || decision_valid) begin
       activity <= 3'd5;
     end else begin
       activity <= activity - 3'd1;
@@ -385,13 +405,62 @@
 
   assign stop_request = stop_pending;
 
-  // Form the tree entries, leaving out the active satellite
+  // Track satellites with a bin in the scan queue
+  // A bin enters the queue only from the engaged slot, whose satellite the
+  // pick leaves out anyway, so the engaged satellite is matched against the
+  // queue in every clocked cycle and the slot end always finds its last bin.
+  always_comb begin
+    for (int i = 0; i < SLOTS; i++) begin
+      engaged_match[i] = (slot_settings[i].satellite == engaged_satellite);
+    end
+  end
+
+  assign engaged_waiting = queued(engaged_satellite, queue_valid, queue_satellites) && !(detection && (engaged_satellite == decision_satellite));
+  assign decided_waiting = queued(decision_satellite, queue_valid, queue_satellites);
+  assign written_waiting = queued(slot_wdata[7:0], queue_valid, queue_satellites) && !(detection && wdata_satellite_match);
+
+  always_comb begin
+    for (int i = 0; i < SLOTS; i++) begin
+      waiting_next[i] = bin_waiting[i];
+      if (decision_valid && satellite_match[i] && (decision_detect || !decided_waiting)) begin
+        waiting_next[i] = 1'b0;
+      end
+      if (engaged_match[i] && engaged_waiting) begin
+        waiting_next[i] = 1'b1;
+      end
+      if (write_hit[i] && access_field[OFFSET_SATELLITE]) begin
+        waiting_next[i] = written_waiting;
+      end
+    end
+  end
+
+  always_ff @(posedge gated_clock or negedge reset_n) begin
+    if (!reset_n) begin
+      bin_waiting <= '0;
+    end else begin
+      bin_waiting <= waiting_next;
+    end
+  end
+
+  // Hold out slots that a write is clearing or renaming
+  // The slot table changes two cycles after the register file presents the
+  // write, so the write fields are decoded directly for those two cycles.
+  assign leave_presented = slot_write && (((slot_offset == OFFSET_CONTROL) && !slot_wdata[0]) || (slot_offset == OFFSET_SATELLITE));
+  assign leave_applied = (control_write && !slot_wdata[0]) || (access_write && access_field[OFFSET_SATELLITE]);
+
+  always_comb begin
+    for (int i = 0; i < SLOTS; i++) begin
+      write_leaving[i] = (leave_presented && (slot_index == i[4:0])) || (leave_applied && access_onehot[i]);
+    end
+  end
+
+  // Form the tree entries, leaving out the active satellite and waiting bins
   always_comb begin
     for (int i = 0; i < PAIRS1 * 2; i++) begin
       candidate[i] = '0;
     end
     for (int i = 0; i < SLOTS; i++) begin
-      if (ready_vector[i] && !(engaged && (slot_settings[i].satellite == engaged_satellite))) begin
+      if (ready_vector[i] && !(engaged && engaged_match[i]) && !bin_waiting[i] && !write_leaving[i]) begin
         candidate[i] = {1'b1, slot_settings[i].priority_level, ~slot_settings[i].uncertainty, i[4:0]};
       end
     end
@@ -610,10 +679,11 @@
     end
   end
 
-  // Offer the loaded slot while its live state is still ready. No take is
-  // offered in a detection cycle, which keeps the satellite compare off the
-  // take; the retired slots are no longer ready in the next cycle.
-  assign take_slot_ready = |(ready_vector & take_onehot);
+  // Offer the loaded slot while its live state is still ready and no bin of
+  // its satellite waits. No take is offered in a detection cycle, which keeps
+  // the satellite compare off the take; the retired slots are no longer ready
+  // in the next cycle.
+  assign take_slot_ready = |(ready_vector & ~bin_waiting & take_onehot);
 
   assign take_valid = engine_enable
                    && take_loaded_valid
diff --git a/rtl/adwa_acq.sv b/rtl/adwa_acq.sv
--- a/rtl/adwa_acq.sv
+++ b/rtl/adwa_acq.sv
@@ -86,6 +86,8 @@
   logic        decision_detect;
   logic [4:0]  decision_slot;
   logic [7:0]  decision_satellite;
+  logic [1:0]  queue_valid;
+  logic [15:0] queue_satellites;
   logic [9:0]  decision_doppler_index;
   logic [15:0] decision_epoch;
   logic [10:0] peak1_phase;
@@ -206,6 +208,8 @@
     .decision_detect           (decision_detect),
     .decision_slot             (decision_slot),
     .decision_satellite        (decision_satellite),
+    .queue_valid               (queue_valid),
+    .queue_satellites          (queue_satellites),
     .decision_doppler_index    (decision_doppler_index),
     .decision_epoch            (decision_epoch),
     .peak1_phase               (peak1_phase),
@@ -279,6 +283,8 @@
     .decision_detect        (decision_detect),
     .decision_slot          (decision_slot),
     .decision_satellite     (decision_satellite),
+    .queue_valid            (queue_valid),
+    .queue_satellites       (queue_satellites),
     .any_ready              (any_ready),
     .engaged                (engaged),
     .slot_left              (slot_left)
diff --git a/rtl/peak_scan.sv b/rtl/peak_scan.sv
--- a/rtl/peak_scan.sv
+++ b/rtl/peak_scan.sv
@@ -44,7 +44,9 @@
   output logic [15:0] peak4_sum,
 
   output logic [1:0]  store_busy,
-  output logic        pending
+  output logic        pending,
+  output logic [1:0]  queue_valid,
+  output logic [15:0] queue_satellites
 );
 
   logic        gated_clock;
@@ -304,4 +306,8 @@
   assign store_busy[1] = (entry_valid[0] & entry_store[0]) | (entry_valid[1] & entry_store[1]);
   assign pending = entry_valid[0] | entry_valid[1];
 
+  // report the waiting satellites
+  assign queue_valid = {entry_valid[1], entry_valid[0]};
+  assign queue_satellites = {entry_satellite[1], entry_satellite[0]};
+
 endmodule
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -49,7 +49,7 @@
   input  logic [31:0] twiddle_rdata
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'hADA0_0102;
+  localparam logic [31:0] IDENTIFIER = 32'hADA0_0103;
 
   localparam logic [15:0] ADDRESS_ID = 16'h0000;
   localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
