diff --git a/rtl/acq_engine.sv b/rtl/acq_engine.sv
--- a/rtl/acq_engine.sv
+++ b/rtl/acq_engine.sv
@@ -49,6 +49,12 @@
   output logic        decision_detect,
   output logic [4:0]  decision_slot,
   output logic [7:0]  decision_satellite,
+  input  logic [7:0]  engaged_satellite,
+  input  logic [7:0]  written_satellite,
+  output logic        engaged_queued,
+  output logic        written_queued,
+  output logic        decided_queued,
+  output logic        replay_draining,
   output logic [9:0]  decision_doppler_index,
   output logic [15:0] decision_epoch,
   output logic [10:0] peak1_phase,
@@ -291,6 +297,7 @@
     .load_continue          (load_continue),
     .load_done              (load_done),
     .busy                   (sample_busy),
+    .draining               (replay_draining),
     .replay_request_valid   (replay_request_valid),
     .replay_request_ready   (replay_request_ready),
     .replay_request_channel (replay_request_channel),
@@ -472,7 +479,12 @@
     .peak3_sum              (peak3_sum),
     .peak4_sum              (peak4_sum),
     .store_busy             (store_busy),
-    .pending                (scan_pending)
+    .pending                (scan_pending),
+    .engaged_satellite      (engaged_satellite),
+    .written_satellite      (written_satellite),
+    .engaged_queued         (engaged_queued),
+    .written_queued         (written_queued),
+    .decided_queued         (decided_queued)
   );
 
   // Sources of one store never overlap in time, so each macro input is an
diff --git a/rtl/acq_scheduler.sv b/rtl/acq_scheduler.sv
--- a/rtl/acq_scheduler.sv
+++ b/rtl/acq_scheduler.sv
@@ -42,6 +42,12 @@
   input  logic [4:0]  decision_slot,
   input  logic [7:0]  decision_satellite,
 
+  input  logic        engaged_queued,
+  input  logic        written_queued,
+  input  logic        decided_queued,
+  input  logic        replay_draining,
+  output logic [7:0]  engaged_satellite,
+
   output logic        any_ready,
   output logic        engaged,
   output logic        slot_left
@@ -138,7 +144,6 @@
   logic [SLOTS-1:0]      take_onehot;
 
   logic [4:0]            engaged_slot;
-  logic [7:0]            engaged_satellite;
   logic [7:0]            running_satellite;
   logic                  stop_pending;
   logic                  take;
@@ -165,12 +170,39 @@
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
+  logic [SLOTS-1:0]      clear_applied;
+  logic [SLOTS-1:0]      rename_applied;
+  logic [SLOTS-1:0]      decided_match;
+  logic [2:0]            drain_pipe;
+
+  // Eligibility and the take's slot check before and after the release 1.3
+  // terms, kept as nets: the ECO finds the routed database's nets by the first
+  // of each pair, replaces them by the second, and keeps the logic behind them.
+  (* keep *) logic [SLOTS-1:0] pick_ready;
+  (* keep *) logic [SLOTS-1:0] pick_eligible;
+  (* keep *) logic             take_slot_live;
+  logic                  take_drain;
+  logic                  take_waiting;
+  logic [SLOTS-1:0]      load_select;
+  logic                  load_waiting;
+  logic                  load_decided;
+  logic                  load_engaged;
+  logic                  load_written;
+  logic                  load_next;
 
   take_t                 take_settings;
   logic [4:0]            take_loaded_slot;
   logic                  take_loaded_valid;
   logic                  take_fresh;
-  logic                  take_slot_ready;
+  (* keep *) logic       take_slot_ready;
   logic                  access_write;
   logic                  access_read;
   logic [4:0]            access_index;
@@ -182,7 +214,7 @@
   // Events that change the table, the tree or the take register
   assign take = take_valid && take_ready;
   assign detection = decision_valid && decision_detect;
-  assign unit_enable = slot_write || slot_read || take || slot_end_valid || detection || (activity != 3'd0);
+  assign unit_enable = slot_write || slot_read || take || slot_end_valid || decision_valid || (activity != 3'd0);
 
   // Gate the unit clock when nothing changes
   clock_gate u_clock_gate (
@@ -196,7 +228,7 @@
   always_ff @(posedge gated_clock or negedge reset_n) begin
     if (!reset_n) begin
       activity <= 3'd5;
-    end else if (slot_write || slot_read || take || slot_end_valid || detection) begin
+    end else if (slot_write || slot_read || take || slot_end_valid || decision_valid) begin
       activity <= 3'd5;
     end else begin
       activity <= activity - 3'd1;
@@ -385,18 +417,104 @@
 
   assign stop_request = stop_pending;
 
-  // Form the tree entries, leaving out the active satellite
+  // Track satellites with a bin in the scan queue
+  // A bin enters the queue only from the engaged slot, whose satellite the
+  // pick leaves out anyway, so the peak scan matches the engaged satellite
+  // against its queue in every clocked cycle and the slot end always finds
+  // its last bin.
+  always_comb begin
+    for (int i = 0; i < SLOTS; i++) begin
+      engaged_match[i] = (slot_settings[i].satellite == engaged_satellite);
+    end
+  end
+
+  assign engaged_waiting = engaged_queued && !(detection && (engaged_satellite == decision_satellite));
+  assign decided_waiting = decided_queued;
+  assign written_waiting = written_queued && !(detection && wdata_satellite_match);
+
+  // The clear compares the slot's stored satellite: in a cycle in which the
+  // slot is renamed, the written value decides instead, as in satellite_match.
+  always_comb begin
+    for (int i = 0; i < SLOTS; i++) begin
+      decided_match[i] = (slot_settings[i].satellite == decision_satellite);
+      waiting_next[i] = bin_waiting[i];
+      if (decision_valid && decided_match[i] && (decision_detect || !decided_waiting)) begin
+        waiting_next[i] = 1'b0;
+      end
+      if (engaged_match[i] && engaged_waiting) begin
+        waiting_next[i] = 1'b1;
+      end
+      if (rename_applied[i]) begin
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
+  // write, so the write fields are decoded directly in the cycle in which it
+  // is presented, and kept a cycle in clear_applied and rename_applied.
+  // rename_applied equals write_hit && access_field[OFFSET_SATELLITE]. The
+  // register file presents one access at a time, many cycles apart, and its
+  // data holds until the next one, so clear_applied equals the decode of the
+  // applied write's registered fields.
+  assign leave_presented = slot_write && (((slot_offset == OFFSET_CONTROL) && !slot_wdata[0]) || (slot_offset == OFFSET_SATELLITE));
+
+  always_ff @(posedge gated_clock or negedge reset_n) begin
+    if (!reset_n) begin
+      clear_applied <= '0;
+      rename_applied <= '0;
+    end else begin
+      for (int i = 0; i < SLOTS; i++) begin
+        clear_applied[i] <= slot_write && (slot_offset == OFFSET_CONTROL) && !slot_wdata[0] && (slot_index == i[4:0]);
+        rename_applied[i] <= slot_write && (slot_offset == OFFSET_SATELLITE) && (slot_index == i[4:0]);
+      end
+    end
+  end
+
+  always_comb begin
+    for (int i = 0; i < SLOTS; i++) begin
+      write_leaving[i] = (leave_presented && (slot_index == i[4:0])) || clear_applied[i] || rename_applied[i];
+    end
+  end
+
+  // Form the tree entries, leaving out the active satellite, written slots,
+  // and while aborted replay requests drain, satellites with a waiting bin
+  always_comb begin
+    for (int i = 0; i < SLOTS; i++) begin
+      pick_ready[i] = ready_vector[i] && !(engaged && engaged_match[i]);
+      pick_eligible[i] = pick_ready[i] && !(bin_waiting[i] && replay_draining) && !write_leaving[i];
+    end
+  end
+
   always_comb begin
     for (int i = 0; i < PAIRS1 * 2; i++) begin
       candidate[i] = '0;
     end
     for (int i = 0; i < SLOTS; i++) begin
-      if (ready_vector[i] && !(engaged && (slot_settings[i].satellite == engaged_satellite))) begin
+      if (pick_eligible[i]) begin
         candidate[i] = {1'b1, slot_settings[i].priority_level, ~slot_settings[i].uncertainty, i[4:0]};
       end
     end
   end
 
+  // Carry the drain state of each candidate set along the tree
+  always_ff @(posedge gated_clock or negedge reset_n) begin
+    if (!reset_n) begin
+      drain_pipe <= '0;
+    end else begin
+      drain_pipe <= {drain_pipe[1:0], replay_draining};
+    end
+  end
+
   // Pick, stage 1
   always_ff @(posedge gated_clock or negedge reset_n) begin
     if (!reset_n) begin
@@ -586,34 +704,72 @@
       take_loaded_slot <= '0;
       take_loaded_valid <= 1'b0;
       take_fresh <= 1'b0;
+      take_drain <= 1'b0;
     end else if (!access_read) begin
       take_loaded_slot <= pick[4:0];
       take_loaded_valid <= pick[ENTRY_BITS-1];
       take_fresh <= !pick_written;
+      take_drain <= drain_pipe[2];
     end else if (take_written) begin
       take_fresh <= 1'b0;
     end
   end
 
+  // Keep the take-side check in a register: whether a bin of the loaded slot's
+  // satellite waits while its pick was formed during a drain. It is loaded from
+  // the next values of the marks, the loaded slot and its drain state, so it
+  // equals the check on the current ones in every cycle. When access_read is
+  // low, the take register loads the pick, whose decode select_onehot holds.
+  // The slot's own terms are selected first and the late scan matches join
+  // after the selection; the select is one-hot or zero, so this equals the
+  // selected bit of waiting_next.
+  always_comb begin
+    load_select = access_read ? take_onehot : select_onehot;
+    load_waiting = |(bin_waiting & load_select);
+    load_decided = |(decided_match & load_select);
+    load_engaged = |(engaged_match & load_select);
+    load_written = |(rename_applied & load_select);
+    load_next = load_waiting;
+    if (decision_valid && load_decided && (decision_detect || !decided_waiting)) begin
+      load_next = 1'b0;
+    end
+    if (load_engaged && engaged_waiting) begin
+      load_next = 1'b1;
+    end
+    if (load_written) begin
+      load_next = written_waiting;
+    end
+  end
+
+  always_ff @(posedge gated_clock or negedge reset_n) begin
+    if (!reset_n) begin
+      take_waiting <= 1'b0;
+    end else begin
+      take_waiting <= load_next && (access_read ? take_drain : drain_pipe[2]);
+    end
+  end
+
   // Hold takes after a slot end or a stop until the tree has settled without
-  // the exclusion. A stop restarts the tree itself, so the slot end that can
-  // follow it while stop_pending is set does not restart it again. A stop
-  // in the cycle of a detection of its satellite keeps the exclusion, since
-  // every ready slot of that satellite retires.
+  // the exclusion. A stop, a detection of the slot's satellite or a cleared
+  // enable has already ended the engaged state, and a slot end that follows
+  // one of them keeps the tree as it is: after a stop the tree restarts
+  // itself, and after a detection every ready slot of that satellite retires.
   always_ff @(posedge gated_clock or negedge reset_n) begin
     if (!reset_n) begin
       settle <= 3'd0;
-    end else if ((slot_end_valid && !stop_pending) || (stop_write && !abort)) begin
+    end else if ((slot_end_valid && engaged) || (stop_write && !abort)) begin
       settle <= 3'd4;
     end else if ((settle != 3'd0) && !((settle == 3'd1) && access_read)) begin
       settle <= settle - 3'd1;
     end
   end
 
-  // Offer the loaded slot while its live state is still ready. No take is
+  // Offer the loaded slot while its live state is still ready, and unless a bin
+  // of its satellite waits and its pick was formed during a drain. No take is
   // offered in a detection cycle, which keeps the satellite compare off the
   // take; the retired slots are no longer ready in the next cycle.
-  assign take_slot_ready = |(ready_vector & take_onehot);
+  assign take_slot_live = |(ready_vector & take_onehot);
+  assign take_slot_ready = take_slot_live && !take_waiting;
 
   assign take_valid = engine_enable
                    && take_loaded_valid
diff --git a/rtl/acq_sequencer.sv b/rtl/acq_sequencer.sv
--- a/rtl/acq_sequencer.sv
+++ b/rtl/acq_sequencer.sv
@@ -534,7 +534,9 @@
 
   // Measure the hand-off from the aborting detection or stop to the next
   // slot's first replay request. The abort acts a cycle after the detection,
-  // or after the stopped slot turns idle, which the count starts from.
+  // or after the stopped slot turns idle, which the count starts from. A
+  // detection in the cycle in which the slot ends frees the engine without an
+  // abort, and is counted from its own cycle.
   // Without a take within 16 cycles there is no slot to hand to, and the
   // measurement is dropped.
   always_ff @(posedge gated_clock or negedge reset_n) begin
@@ -557,6 +559,10 @@
         handoff_run <= 1'b1;
         handoff_taken <= 1'b0;
         handoff_count <= 32'd2;
+      end else if (abort_match && slot_end_now) begin
+        handoff_run <= 1'b1;
+        handoff_taken <= 1'b0;
+        handoff_count <= 32'd1;
       end
       if (counter_clear) begin
         handoff_last <= '0;
diff --git a/rtl/adwa_acq.sv b/rtl/adwa_acq.sv
--- a/rtl/adwa_acq.sv
+++ b/rtl/adwa_acq.sv
@@ -86,6 +86,11 @@
   logic        decision_detect;
   logic [4:0]  decision_slot;
   logic [7:0]  decision_satellite;
+  logic [7:0]  engaged_satellite;
+  logic        engaged_queued;
+  logic        written_queued;
+  logic        decided_queued;
+  logic        replay_draining;
   logic [9:0]  decision_doppler_index;
   logic [15:0] decision_epoch;
   logic [10:0] peak1_phase;
@@ -206,6 +211,12 @@
     .decision_detect           (decision_detect),
     .decision_slot             (decision_slot),
     .decision_satellite        (decision_satellite),
+    .engaged_satellite         (engaged_satellite),
+    .written_satellite         (slot_wdata[7:0]),
+    .engaged_queued            (engaged_queued),
+    .written_queued            (written_queued),
+    .decided_queued            (decided_queued),
+    .replay_draining           (replay_draining),
     .decision_doppler_index    (decision_doppler_index),
     .decision_epoch            (decision_epoch),
     .peak1_phase               (peak1_phase),
@@ -279,6 +290,11 @@
     .decision_detect        (decision_detect),
     .decision_slot          (decision_slot),
     .decision_satellite     (decision_satellite),
+    .engaged_queued         (engaged_queued),
+    .written_queued         (written_queued),
+    .decided_queued         (decided_queued),
+    .replay_draining        (replay_draining),
+    .engaged_satellite      (engaged_satellite),
     .any_ready              (any_ready),
     .engaged                (engaged),
     .slot_left              (slot_left)
diff --git a/rtl/peak_scan.sv b/rtl/peak_scan.sv
--- a/rtl/peak_scan.sv
+++ b/rtl/peak_scan.sv
@@ -44,7 +44,13 @@
   output logic [15:0] peak4_sum,
 
   output logic [1:0]  store_busy,
-  output logic        pending
+  output logic        pending,
+
+  input  logic [7:0]  engaged_satellite,
+  input  logic [7:0]  written_satellite,
+  output logic        engaged_queued,
+  output logic        written_queued,
+  output logic        decided_queued
 );
 
   logic        gated_clock;
@@ -304,4 +310,9 @@
   assign store_busy[1] = (entry_valid[0] & entry_store[0]) | (entry_valid[1] & entry_store[1]);
   assign pending = entry_valid[0] | entry_valid[1];
 
+  // match satellites against the waiting bins
+  assign engaged_queued = (entry_valid[0] & (entry_satellite[0] == engaged_satellite)) | (entry_valid[1] & (entry_satellite[1] == engaged_satellite));
+  assign written_queued = (entry_valid[0] & (entry_satellite[0] == written_satellite)) | (entry_valid[1] & (entry_satellite[1] == written_satellite));
+  assign decided_queued = (entry_valid[0] & (entry_satellite[0] == decision_satellite)) | (entry_valid[1] & (entry_satellite[1] == decision_satellite));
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
diff --git a/rtl/sample_loader.sv b/rtl/sample_loader.sv
--- a/rtl/sample_loader.sv
+++ b/rtl/sample_loader.sv
@@ -16,6 +16,7 @@
   input  logic        load_continue,
   output logic        load_done,
   output logic        busy,
+  output logic        draining,
 
   output logic        replay_request_valid,
   input  logic        replay_request_ready,
@@ -43,7 +44,6 @@
   logic [1:0]         outstanding_next;
   logic [1:0]         discard;
   logic [7:0]         beat_count;
-  logic               draining;
 
   logic               loading;
   logic [8:0]         load_beats;
