diff -ruN a/tb/adwa_acq_tb.sv b/tb/adwa_acq_tb.sv
--- a/tb/adwa_acq_tb.sv
+++ b/tb/adwa_acq_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [15:0] COUNTER_CLEAR = 16'h0017;
   localparam logic [15:0] TWIDDLE = 16'h0100;
   localparam logic [15:0] SLOT_BASE = 16'h1000;
-  localparam logic [31:0] ID_VALUE = 32'hADA0_0102;
+  localparam logic [31:0] ID_VALUE = 32'hADA0_0103;
 
   // Slot register offsets and states
   localparam int SLOT_CONTROL = 0;
@@ -356,6 +356,18 @@
 
   bit          master_busy = 1'b0;
 
+  // Detection hand-offs, the run's figure
+  int          detection_handoff_max = 0;
+  int          detection_handoffs = 0;
+  int          counter_reads_due = 0;
+  int          cleared_since_clear = 0;
+  bit          timed_reserved = 1'b0;
+  bit          abort_pending_late = 1'b0;
+  int          handoff_expect = -1;
+  int          handoff_pending_expect = -1;
+  logic [255:0] take_forbidden = '0;
+  longint      last_drain_cycle = -1000000;
+
   // Timed slot writes: the compute cycle in which the slot table takes the write
   bit          timed_next = 1'b0;
   longint      timed_edge = -1;
@@ -397,6 +409,10 @@
   // Backpressure case bookkeeping
   int          rewrite_record = -1;
 
+  // Twins of the registers run
+  int          twin_source = -1;
+  logic [31:0] twin_saved [0:MAX_SLOTS*8-1];
+
   // Port history
   logic        last_replay_request_valid = 1'b0;
   logic        last_replay_request_accepted = 1'b0;
@@ -515,12 +531,13 @@
     endcase
   endfunction
 
-  // Pick the highest priority, then the smallest uncertainty, then the lowest index
-  function automatic int pick(int states [0:MAX_SLOTS-1]);
+  // Pick the highest priority, then the smallest uncertainty, then the lowest index, leaving out the
+  // satellites given
+  function automatic int pick(int states [0:MAX_SLOTS-1], logic [255:0] excluded = '0);
     int best;
     best = -1;
     for (int s = 0; s < slot_count; s++) begin
-      if (states[s] != READY)
+      if (states[s] != READY || excluded[satellite_of(s)])
         continue;
       if (best < 0 || priority_of(s) > priority_of(best)
           || priority_of(s) == priority_of(best) && uncertainty_of(s) < uncertainty_of(best))
@@ -541,6 +558,26 @@
     return record_requests[r] / milliseconds_of(record_slot[r]);
   endfunction
 
+  // Satellites with a bin that may still wait for its scan: every loaded bin that the result port has not
+  // presented, of a take that was not closed by a detection
+  function automatic logic [255:0] waiting_satellites();
+    logic [255:0] maybe;
+    maybe = '0;
+    for (int r = record_head; r < record_total; r++) begin
+      int first;
+      int loaded;
+      if (record_closed[r])
+        continue;
+      first = record_next_bin[r] + (word_phase != 0 && word_record == r ? 1 : 0);
+      loaded = loaded_bins(r) < bins_of(record_slot[r]) ? loaded_bins(r) : bins_of(record_slot[r]);
+      if (record_stopped[r])
+        loaded = record_stop_bins[r];
+      if (first < loaded)
+        maybe[record_satellite[r]] = 1'b1;
+    end
+    return maybe;
+  endfunction
+
   function automatic bit record_finished(int r);
     return record_closed[r] || record_next_bin[r] >= bins_of(record_slot[r])
            || record_stopped[r] && record_next_bin[r] >= record_stop_bins[r];
@@ -619,6 +656,8 @@
     handoff_port_max = 0;
     handoff_port_last = -1;
     handoff_wait_max = 0;
+    cleared_since_clear = 0;
+    counter_reads_due = 0;
     bin_intervals = 0;
     model_events++;
   endtask
@@ -632,6 +671,8 @@
     bit full;
     bit needs_cause;
     int first;
+    logic [255:0] waiting_maybe;
+    int waiting_open [$];
 
     previous = record_total - 1;
     full = 1'b0;
@@ -651,6 +692,9 @@
       end else begin
         needs_cause = 1'b1;
         handoffs_expected++;
+
+        // A detection that the port has not shown yet aborted the slot, so the counter gives its hand-off
+        counter_reads_due++;
       end
     end
 
@@ -670,6 +714,22 @@
       list_record.push_back(r);
     end
 
+    // While aborted replay requests drain, the pick leaves out the marked satellites, which cover every waiting
+    // bin and may cover more, so any ready satellite may be left out. Without a drain since the last take the
+    // pick is release 1.2's.
+    if (previous >= record_head && last_drain_cycle >= record_take[previous] - 8) begin
+      waiting_maybe = '0;
+      for (int t = 0; t < slot_count; t++)
+        if (state[t] == READY)
+          waiting_maybe[satellite_of(t)] = 1'b1;
+      for (int x = 0; x < 256 && waiting_open.size() < 10; x++)
+        if (waiting_maybe[x])
+          waiting_open.push_back(x);
+    end
+    if (take_forbidden[satellite])
+      fail($sformatf("engine took a slot of satellite %h while aborted requests drain and a bin of that satellite waits for its scan; expected another slot or none",
+                     satellite));
+
     candidates = '0;
     states = state;
     for (int i = 0; i <= list_record.size(); i++) begin
@@ -683,9 +743,16 @@
           caused = 1'b1;
       if (!caused)
         continue;
-      chosen = pick(states);
-      if (chosen >= 0 && satellite_of(chosen) == satellite)
-        candidates[chosen] = 1'b1;
+      for (int m = 0; m < (1 << waiting_open.size()); m++) begin
+        logic [255:0] excluded;
+        excluded = take_forbidden;
+        foreach (waiting_open[b])
+          if (m[b])
+            excluded[waiting_open[b]] = 1'b1;
+        chosen = pick(states, excluded);
+        if (chosen >= 0 && satellite_of(chosen) == satellite)
+          candidates[chosen] = 1'b1;
+      end
     end
 
     if (needs_cause && list_record.size() == 0)
@@ -746,12 +813,18 @@
           abort_slots[t] = 1'b1;
       if (next >= 0)
         abort_slots[next] = 1'b1;
+
+      // At most one request older than the active slot's take drains beside the slot's own
+      if (decision_known && replay_outstanding > 2)
+        fail($sformatf("%0d replay requests are outstanding at a detection that aborts a bin, expected at most 2", replay_outstanding));
       if (next >= 0 && engine_enabled) begin
         handoffs_expected++;
         if (decision_known) begin
           handoff_armed = 1'b1;
           handoff_decision = cycle;
           handoff_slot = next;
+          handoff_expect = handoff_pending_expect;
+          handoff_pending_expect = -1;
           handoff_request_held = replay_request_valid && !last_replay_request_accepted && last_replay_request_valid;
         end
       end
@@ -782,9 +855,13 @@
     record_stopped[r] = 1'b1;
     record_aborted[r] = 1'b1;
     record_stop_bins[r] = abort_pending_bins;
+
+    // A replica request that the abort withdraws before it shows no longer names the take
+    take_recorded = 1'b0;
     state[s] = IDLE;
     irq_slot_ended = 1'b1;
     last_abort_decision = start;
+    cleared_since_clear++;
     model_events++;
 
     // Follow the hand-off from T0
@@ -1079,14 +1156,16 @@
           handoff_port_max = measured > handoff_port_max ? measured : handoff_port_max;
           handoffs_measured++;
           $display("%0t hand-off: %0d cycles to slot %0d", $realtime, measured, handoff_slot);
-          if (measured > HANDOFF_LIMIT)
-            fail($sformatf("hand-off took %0d cycles, over the limit of %0d", measured, HANDOFF_LIMIT));
+          note_detection_handoff(measured, "at the ports");
+          if (handoff_expect >= 0 && measured != handoff_expect)
+            fail($sformatf("hand-off to slot %0d took %0d cycles, expected %0d", handoff_slot, measured, handoff_expect));
         end else if (cycle - handoff_decision > HANDOFF_LIMIT) begin
           if (handoff_request_held && replay_request_valid) begin
             $display("%0t hand-off: the held request already names channel %0d epoch %0d, so only the counter measures it",
                      $realtime, replay_request_channel, replay_request_epoch);
             handoff_port_last = -1;
             handoff_armed = 1'b0;
+            counter_reads_due++;
           end else begin
             fail($sformatf("no replay request for slot %0d within %0d cycles of the detection", handoff_slot, HANDOFF_LIMIT));
           end
@@ -1096,7 +1175,8 @@
       // Abort hand-off: the next slot's first request from T0, or after the oldest drain with three aborted requests
       if (abort_tracking) begin
         if (cycle == abort_start)
-          abort_next = abort_next != -2 ? abort_next : engine_enabled ? pick(state) : -1;
+          abort_next = abort_next != -2 ? abort_next : !engine_enabled ? -1
+                       : last_drain_cycle >= abort_start - 2 ? pick(state, waiting_satellites() | take_forbidden) : pick(state, take_forbidden);
         if (cycle == abort_start + 2 && replay_outstanding > drain_requests)
           drain_requests = replay_outstanding;
 
@@ -1156,6 +1236,8 @@
       // Outstanding requests: a third only while the requests of an aborted slot drain
       if (replay_outstanding > (drain_requests > 0 ? 3 : 2))
         fail($sformatf("%0d replay requests are outstanding, %0d of them drained", replay_outstanding, drain_requests));
+      if (drain_requests > 0)
+        last_drain_cycle = cycle;
       if (replay_valid && replay_ready && replay_beat == 255 && drain_requests > 0)
         drain_requests--;
       if (replica_outstanding > 1)
@@ -1209,9 +1291,15 @@
     if (timed_stage == 2 && $realtime > timed_crossing_at) begin
       timed_cycle = cycle + 6;
       timed_stage = 0;
-      if (abort_pending_slot >= 0 && compute_rst_n)
+      if (abort_pending_slot >= 0 && compute_rst_n && !abort_pending_late)
         apply_abort(timed_cycle);
     end
+
+    // A clear that reaches a slot taken just before it is applied to the model in T0 - 1
+    if (abort_pending_late && abort_pending_slot >= 0 && timed_cycle >= 0 && cycle == timed_cycle - 1 && compute_rst_n) begin
+      abort_pending_late = 1'b0;
+      apply_abort(timed_cycle);
+    end
     cycle <= cycle + 1;
   end
 
@@ -1310,6 +1398,14 @@
       programmed[(address - SLOT_BASE) >> 4][address[3:0]] = data & slot_mask(int'(address[3:0]));
     if (address == CONTROL)
       engine_enabled = data[0];
+    if (address == COUNTER_CLEAR && data[0]) begin
+      cleared_since_clear = 0;
+      handoff_port_max = 0;
+      handoff_port_last = -1;
+      handoffs_expected = 0;
+      handoffs_measured = 0;
+      handoff_wait_max = 0;
+    end
     if (address == IRQ_ENABLE) begin
       irq_enable_model = data[3:0];
       irq_known = 1'b0;
@@ -1327,6 +1423,7 @@
   task automatic timed_write(logic [15:0] address, logic [31:0] data, longint fabric_edge = -1);
 
     // Start from a quiet bridge, so that the write is taken at the first edge that sees it
+    timed_reserved = 1'b1;
     while (master_busy)
       @(posedge fabric_clk);
     if (fabric_edge >= 0 && fabric_cycle >= fabric_edge)
@@ -1338,6 +1435,7 @@
     if (fabric_edge >= 0 && timed_cycle != predicted_t0(fabric_edge))
       fail($sformatf("write from fabric edge %0d reached the slot table in cycle %0d, predicted %0d", fabric_edge, timed_cycle, predicted_t0(fabric_edge)));
     timed_edge = -1;
+    timed_reserved = 1'b0;
   endtask
 
   // T0 of a write whose request rises at a fabric edge: the bridge raises its crossing request two
@@ -1626,7 +1724,6 @@
     logic [31:0] setup_last;
     logic [31:0] setup_max;
     logic [31:0] bin_count;
-    int handoff;
 
     reg_read(TRANSFORM_LAST, transform_last);
     reg_read(TRANSFORM_MAX, transform_max);
@@ -1684,16 +1781,32 @@
       fail("HANDOFF_MAX reads 0 after a hand-off");
     if (handoffs_expected == 0 && handoff_max != 0)
       fail($sformatf("HANDOFF_MAX reads %0d with no hand-off", handoff_max));
-    handoff = int'(handoff_max) > handoff_port_max ? int'(handoff_max) : handoff_port_max;
 
-    // Only a hand-off that waits for the oldest of three aborted requests may take longer
-    if (handoff > HANDOFF_LIMIT && handoff > handoff_wait_max)
-      fail($sformatf("hand-off of %0d cycles is over the limit of %0d", handoff, HANDOFF_LIMIT));
-    if (print_handoff) begin
-      if (handoffs_expected == 0)
-        fail($sformatf("scenario %s gave no hand-off to measure", scenario));
-      $display("FIGURE handoff_cycles %0d", handoff);
-    end
+    // With no cleared-enable abort since the counters were cleared, HANDOFF_MAX holds detection hand-offs alone
+    if (cleared_since_clear == 0 && handoffs_expected > 0)
+      note_detection_handoff(int'(handoff_max), "HANDOFF_MAX, detections only");
+
+    // Only a cleared-enable hand-off that waits for the oldest of three aborted requests may take longer
+    if (int'(handoff_max) > HANDOFF_LIMIT && int'(handoff_max) > handoff_wait_max)
+      fail($sformatf("HANDOFF_MAX reads %0d, over the limit of %0d", handoff_max, HANDOFF_LIMIT));
+    if (print_handoff && handoffs_expected == 0)
+      fail($sformatf("scenario %s gave no hand-off to measure", scenario));
+  endtask
+
+  // Take a detection hand-off into the run's figure
+  task automatic note_detection_handoff(int cycles, string source);
+    detection_handoffs++;
+    detection_handoff_max = cycles > detection_handoff_max ? cycles : detection_handoff_max;
+    $display("%0t detection hand-off: %0d cycles (%s)", $realtime, cycles, source);
+    if (cycles > HANDOFF_LIMIT)
+      fail($sformatf("detection hand-off of %0d cycles (%s), over the limit of %0d", cycles, source, HANDOFF_LIMIT));
+  endtask
+
+  // Print the longest detection hand-off of the run
+  task automatic handoff_figure();
+    if (detection_handoffs == 0)
+      fail("no detection hand-off was measured");
+    $display("FIGURE handoff_cycles %0d", detection_handoff_max);
   endtask
 
   // Interrupt status and pin at the end of a search
@@ -1867,8 +1980,225 @@
     abort_pick();
     finish_search(1'b0, 1'b0, 1'b0);
     abort_drains();
+    finish_search(1'b0, 1'b0, 1'b0);
+    detect_after_two_clears();
+    finish_search(1'b0, 1'b0, 1'b0);
     abort_figure();
+    detect_settled_writes();
+    finish_search(1'b0, 1'b0, 1'b0);
+    detect_at_slot_end();
     finish_search(1'b0, 1'b0, 1'b0);
+    handoff_figure();
+  endtask
+
+  // Two cleared enables of satellite S within one stall of the capture memory, then a detection of S (R39). Slot 0
+  // of S, the only ready slot, is taken in T0 + 4 beside two draining requests, loads its own bins once they have
+  // drained, and detects in bin 1 with its next request stalled.
+  task automatic detect_after_two_clears();
+    int twin;
+    int takes;
+    int record;
+    longint decision_before;
+    twin = 6;
+    make_twin(twin, 1);
+    $display("%0t detect: slots 1 and %0d of satellite %h cleared behind a stalled capture memory, then slot 0 detects", $realtime,
+             twin, satellite_of(0));
+    reg_write(CONTROL, 32'h0);
+    replay_valid_percent = 100;
+    replay_stall_request = replay_accepted;
+    replay_stall_beat = 100;
+    takes = record_total;
+    program_slot(1, 15);
+    start_search();
+    wait_take(1, takes, record);
+    wait (replay_accepted > replay_stall_request && replay_beat == replay_stall_beat);
+    program_slot(twin, 14);
+    program_slot(0);
+    clear_active(1, 0);
+    finish_abort();
+    record = record_total - 1;
+    if (record_slot[record] != twin)
+      fail($sformatf("twin slot %0d did not follow the abort of slot 1", twin));
+    wait (record_requests[record] >= 1);
+    clear_active(twin, 0);
+    finish_abort();
+    record = record_total - 1;
+    if (record_slot[record] != 0)
+      fail($sformatf("slot 0 did not follow the abort of twin slot %0d", twin));
+    program_slot(4);
+    wait (replay_outstanding == 3);
+    repeat (200) @(posedge compute_clk);
+
+    // Release the capture memory, then stall the request of bin 2, which is outstanding at the detection in bin 1
+    replay_stall_request = -1;
+    wait (record_requests[record] >= 2);
+    replay_stall_request = replay_accepted;
+    decision_before = last_abort_decision;
+    wait (last_abort_decision != decision_before);
+    repeat (40) @(posedge compute_clk);
+    replay_stall_request = -1;
+    wait_search(3000000);
+    if (record_next_bin[record] != 2)
+      fail($sformatf("slot 0 reported %0d bins, expected 2 up to its detection", record_next_bin[record]));
+    reg_expect(slot_address(0, SLOT_STATUS), DETECTED);
+  endtask
+
+  // Writes to the slot on which the pick has settled, presented by the register file (slot_write) just after a
+  // detection in D: a clear in D + 1 and D + 2, and a write of SLOT_SATELLITE with its own value in D and D + 1.
+  // The detection is placed from the release of slot 0's samples to the header of its bin 1.
+  task automatic detect_settled_writes();
+    int takes;
+    int record;
+    longint offset;
+    longint release_cycle;
+    longint fabric_edge;
+    longint t0;
+    longint decision;
+
+    reg_write(CONTROL, 32'h0);
+    replay_valid_percent = 100;
+    replay_hold_beats = 1'b1;
+    takes = record_total;
+    program_slot(0);
+    start_search();
+    wait_take(0, takes, record);
+    release_cycle = record_take[record] + SAMPLE_RELEASE;
+    wait_until_cycle(release_cycle);
+    replay_hold_beats = 1'b0;
+    wait (word_phase != 0 && word_record == record && word_bin == 1);
+    offset = header_cycle - release_cycle;
+    $display("%0t settled: detection in bin 1 of slot 0 %0d cycles after its samples", $realtime, offset);
+    wait_search(3000000);
+
+    for (int step = 0; step < 4; step++) begin
+      bit clear;
+      int presented;
+      int next;
+      string write_name;
+      clear = step == 0 || step == 2;
+      presented = step == 0 ? 1 : step == 1 ? 1 : step == 2 ? 2 : 0;
+      write_name = clear ? "clear" : "SLOT_SATELLITE write";
+      $display("%0t settled: %s of slot 2 presented in D + %0d, slot 4 ready behind it", $realtime, write_name, presented);
+      reg_write(CONTROL, 32'h0);
+      replay_hold_beats = 1'b1;
+      takes = record_total;
+      program_slot(0);
+      start_search();
+      wait_take(0, takes, record);
+      program_slot(2);
+      program_slot(4);
+      fabric_edge = plan_edge(record_take[record] + SAMPLE_RELEASE + offset + 100);
+      t0 = predicted_t0(fabric_edge);
+      decision = t0 - presented - 2;
+      release_cycle = decision - offset;
+      wait_until_cycle(release_cycle);
+      replay_hold_beats = 1'b0;
+
+      if (clear && presented == 1) begin
+        // Slot 2 leaves the candidates in D + 1 and the take waits for the pick without it: D + 6, to slot 4
+        state[2] = IDLE;
+        irq_slot_ended = 1'b1;
+        model_events++;
+        handoff_pending_expect = 6;
+        timed_write(slot_address(2, SLOT_CONTROL), programmed[2][SLOT_CONTROL] & ~32'h1, fabric_edge);
+        next = 4;
+      end else if (clear) begin
+        // The take of slot 2 in D + 2 comes first, and the clear aborts it from T0 = D + 4
+        handoff_pending_expect = 3;
+        abort_pending_slot = 2;
+        abort_pending_bins = 0;
+        abort_pending_late = 1'b1;
+        abort_pending_next = 4;
+        timed_write(slot_address(2, SLOT_CONTROL), programmed[2][SLOT_CONTROL] & ~32'h1, fabric_edge);
+        wait (abort_pending_slot < 0);
+        $display("%0t abort: slot 2 enable cleared, idle from cycle %0d", $realtime, timed_cycle);
+        finish_abort();
+        next = 4;
+      end else begin
+        // Slot 2 stays the best candidate once the write is applied: D + 4 for D, D + 5 for D + 1
+        handoff_pending_expect = presented + 4;
+        timed_write(slot_address(2, SLOT_SATELLITE), programmed[2][SLOT_SATELLITE], fabric_edge);
+        next = 2;
+      end
+
+      // Clear the slot taken after the detection in its setup, and the one after it
+      wait (record_total > takes + 1 && record_slot[record_total - 1] == next);
+      repeat (20) @(posedge compute_clk);
+      if (handoff_armed || handoff_pending_expect >= 0)
+        fail("the detection in bin 1 of slot 0 was not followed by a hand-off");
+      clear_active(next, 0);
+      finish_abort();
+      if (next == 2) begin
+        wait (record_slot[record_total - 1] == 4);
+        clear_active(4, 0);
+        finish_abort();
+      end
+      wait_search(3000000);
+      reg_expect(slot_address(0, SLOT_STATUS), DETECTED);
+      reg_expect(slot_address(2, SLOT_STATUS), IDLE);
+    end
+  endtask
+
+  // A detection registered in the cycle in which the active slot's last bin completes (R60). The detecting bin
+  // of slot 3 waits for room behind held results while slot 2 of the same satellite runs its one bin, and one
+  // result word is taken so that the decision lands in the cycle of that bin's end. The engine is free from
+  // the slot end, with no abort, and slot 4 of another satellite follows 3 cycles after the detection.
+  task automatic detect_at_slot_end();
+    int takes;
+    int record;
+    longint offset;
+    longint release_cycle;
+    longint decision;
+    logic [31:0] value;
+
+    replay_valid_percent = 100;
+    reg_read(HANDOFF_LAST, value);
+    if (value == 32'd3)
+      fail("HANDOFF_LAST reads 3 before the slot-end detection case, which needs another value to show a new count");
+    time_header(2, offset);
+    $display("%0t slot end: detection of slot 3 registered in the cycle in which slot 2 of its satellite ends, slot 4 ready behind it",
+             $realtime);
+    fill_queue(2);
+    takes = record_total;
+    program_slot(3);
+    wait_take(3, takes, record);
+
+    // Hold the samples of the next slot once slot 3 has loaded its own
+    while (record_requests[record] < bins_of(3) * milliseconds_of(3) || replay_outstanding != 0)
+      @(posedge compute_clk);
+    replay_hold_beats = 1'b1;
+    takes = record_total;
+    program_slot(2, 15);
+    program_slot(4, 3);
+    wait_take(2, takes, record);
+    release_cycle = record_take[record] + SAMPLE_RELEASE;
+    decision = release_cycle + offset - HEADER_LATENCY;
+    wait_until_cycle(release_cycle);
+    replay_hold_beats = 1'b0;
+
+    // Free one place so that the decision is registered in the bin end, then follow the hand-off from it
+    $display("%0t slot end: decision due in cycle %0d, samples released in cycle %0d", $realtime, decision, release_cycle);
+    take_one_word(decision - ROOM_LATENCY);
+    wait_until_cycle(decision);
+    handoffs_expected++;
+    handoff_decision = decision;
+    handoff_slot = 4;
+    handoff_expect = 3;
+    handoff_request_held = 1'b0;
+    handoff_armed = 1'b1;
+    wait (!handoff_armed);
+    if (record_slot[record_total - 1] != 4)
+      fail($sformatf("slot %0d was taken after the detection at the slot end, expected slot 4", record_slot[record_total - 1]));
+    reg_expect(HANDOFF_LAST, 32'(handoff_port_last));
+
+    // The detection retires slot 2, which was still active in its cycle, and drops its bin
+    state[2] = RETIRED;
+    reg_expect(slot_address(2, SLOT_STATUS), RETIRED);
+    result_hold = 1'b0;
+    wait_search(2000000, 8000);
+    if (record_next_bin[record] != 0)
+      fail($sformatf("slot 2 reported %0d bins; its bin ended in the cycle of the detection and is dropped", record_next_bin[record]));
+    reg_expect(slot_address(3, SLOT_STATUS), DETECTED);
   endtask
 
   // The abort cases of the detect run use its slots by their roles
@@ -2288,8 +2618,165 @@
     abort_with_own_detection();
     finish_search(1'b0, 1'b0, 1'b0);
     abort_with_other_detection();
+    finish_search(1'b0, 1'b0, 1'b0);
+
+    // Detections against a cleared enable in T0 to T0 + 4, of the aborted slot's satellite and of another
+    for (int late = 0; late <= 4; late++) begin
+      window_detection(1'b1, late);
+      finish_search(1'b0, 1'b0, 1'b0);
+      window_detection(1'b0, late);
+      finish_search(1'b0, 1'b0, 1'b0);
+    end
+    backpressure_waiting_pick();
     abort_figure();
     finish_search(1'b0, 1'b0, 1'b0);
+    handoff_figure();
+  endtask
+
+  // A detection registered in T0 + late of a cleared enable, with no request draining. Of the aborted slot's own
+  // satellite: bin 1 of slot 0 waits for room behind held results while bin 2 runs, and T0's pick names slot 2 of
+  // another satellite. In T0 the detection shares the abort and is a detection hand-off; later it aborts nothing.
+  // Of another satellite: the bin of slot 3 waits, T0's pick names slot 2 of that satellite, and the detection
+  // retires it, so the first request comes at most 6 cycles after the detection. The drain of slot 0's request
+  // from T0 + 2 can leave slot 2 out of an earlier pick, which brings the request forward.
+  task automatic window_detection(bit same, int late);
+    int takes;
+    int record;
+    int next;
+    int expected;
+    if (same)
+      expected = late == 4 ? ABORT_HANDOFF + 1 : ABORT_HANDOFF;
+    else
+      expected = late + 6;
+    if (same) begin
+      $display("%0t window: slot 0 cleared with the detection of its own bin 1 registered in T0 + %0d", $realtime, late);
+      fill_queue(1);
+      takes = record_total;
+      program_slot(0);
+      program_slot(2);
+      wait_take(0, takes, record);
+      program_slot(1, 4);
+      repeat (SETUP_LIMIT + 4 * TRANSFORM_LIMIT + 3000) @(posedge compute_clk);
+      next = 2;
+    end else begin
+      $display("%0t window: slot 0 cleared with the detection of slot 3's satellite registered in T0 + %0d", $realtime, late);
+      fill_queue(2);
+      takes = record_total;
+      program_slot(3);
+      wait_take(3, takes, record);
+      takes = record_total;
+      program_slot(0);
+      wait_take(0, takes, record);
+      program_slot(2, 15);
+      program_slot(4, 3);
+      repeat (3000) @(posedge compute_clk);
+      next = 4;
+    end
+
+    // Free one place in the result queue so that the decision is registered in T0 + late. The counter counts
+    // from T0, which is also the detection's cycle when it shares the abort.
+    abort_pending_next = next;
+    abort_pending_expect = same ? expected : -1;
+    abort_pending_counted = 1'b0;
+    abort_pending_counter = same ? expected : -2;
+    fork
+      clear_active(0, same ? 2 : 0);
+      begin
+        wait (timed_armed);
+        wait (timed_cycle >= 0);
+        take_one_word(timed_cycle + late - ROOM_LATENCY);
+      end
+    join
+    finish_abort();
+    if (!same && (abort_measured < ABORT_HANDOFF || abort_measured > expected))
+      fail($sformatf("first request %0d cycles after T0 with a detection of another satellite in T0 + %0d, expected %0d to %0d",
+                     abort_measured, late, ABORT_HANDOFF, expected));
+    if (same && late == 0)
+      note_detection_handoff(abort_measured, "detection of the aborted slot's satellite in T0, from the stimulus");
+    else
+      $display("%0t window: first request %0d cycles after the detection, which hands nothing off", $realtime, abort_measured - late);
+    result_hold = 1'b0;
+    wait_search(2000000, 8000);
+    if (same) begin
+      if (record_next_bin[record] != 2)
+        fail($sformatf("slot 0 reported %0d of its two complete bins", record_next_bin[record]));
+      reg_expect(slot_address(0, SLOT_STATUS), DETECTED);
+      reg_expect(slot_address(1, SLOT_STATUS), RETIRED);
+    end else begin
+      reg_expect(slot_address(2, SLOT_STATUS), RETIRED);
+      reg_expect(slot_address(3, SLOT_STATUS), DETECTED);
+    end
+  endtask
+
+  // The last bins of slot 2 (satellite S) and slot 4 (satellite T) wait for their scan behind held results, two
+  // cleared enables leave replay requests draining behind a stalled capture memory, and slot 5 of S and twin slot 6
+  // of T wait: neither is taken while the requests drain. Once the drains have ended, the next scheduler event
+  // lets slot 5 in, and its detection in bin 0 hands off to the twin.
+  task automatic backpressure_waiting_pick();
+    int twin;
+    int takes;
+    int record;
+    int waiting;
+    twin = 6;
+    make_twin(twin, 4);
+    $display("%0t backpressure: bins of slots 2 and 4 wait behind held results, slots 0 and 1 abort with requests draining, slots 5 and %0d wait",
+             $realtime, twin);
+    fill_queue(2);
+    takes = record_total;
+    program_slot(2);
+    wait_take(2, takes, waiting);
+    takes = record_total;
+    program_slot(4);
+    wait_take(4, takes, waiting);
+    wait (record_requests[waiting] >= 1);
+    replay_stall_request = replay_accepted;
+    replay_stall_beat = 100;
+    program_slot(0);
+    program_slot(1);
+
+    // Slot 0 follows slot 4 with its first load waiting for a scanned store. Clear it, so that its request drains
+    // into the stall, then clear slot 1 with its first request queued behind.
+    takes = record_total;
+    wait_take(0, takes, record);
+    wait (record_requests[record] >= 1);
+    clear_active(0, 0);
+    finish_abort();
+    record = record_total - 1;
+    if (record_slot[record] != 1)
+      fail($sformatf("slot 1 did not follow the abort of slot 0 (slot %0d was taken)", record_slot[record]));
+    wait (record_requests[record] >= 1);
+    clear_active(1, 0);
+    finish_abort();
+    if (replay_outstanding != 2)
+      fail($sformatf("%0d replay requests outstanding after two aborts behind the stalled capture memory, expected 2", replay_outstanding));
+
+    // Enable the slots of the waiting satellites while the requests drain; nothing is taken
+    take_forbidden[satellite_of(2)] = 1'b1;
+    take_forbidden[satellite_of(4)] = 1'b1;
+    takes = record_total;
+    program_slot(5, 15);
+    program_slot(twin, 14);
+    repeat (3000) @(posedge compute_clk);
+    if (record_total != takes)
+      fail("a slot was taken while only slots of satellites with waiting bins were ready");
+    reg_expect(slot_address(5, SLOT_STATUS), READY);
+    reg_expect(slot_address(twin, SLOT_STATUS), READY);
+
+    // Release the capture memory, then the results
+    replay_stall_request = -1;
+    wait (replay_outstanding == 0);
+    take_forbidden = '0;
+    result_ready_percent = 100;
+    result_hold = 1'b0;
+    takes = record_total;
+    wait_take(5, takes, record);
+    wait_take(twin, takes, record);
+
+    // Clear the twin in its setup
+    clear_active(twin, 0);
+    finish_abort();
+    wait_search(2000000, 8000);
+    reg_expect(slot_address(5, SLOT_STATUS), DETECTED);
   endtask
 
   // Let the sink take exactly one result word, in the given cycle
@@ -2387,6 +2874,7 @@
       end
     join
     finish_abort();
+    note_detection_handoff(abort_measured + 1, "detection of the slot's own satellite in A + 2, from the stimulus");
     result_hold = 1'b0;
     wait_search(2000000, 8000);
     if (record_next_bin[record] != 2)
@@ -2765,6 +3253,29 @@
     wait_search(3000000);
     if (record_next_bin[record] != 1)
       fail("slot 1 was not reported after it was searched again");
+
+    // Abort in the product of the first interval's second millisecond, whose sum goes to WS. Each load starts when
+    // the transform before it has ended, so its forward pass 11 is 10,880 to 11,924 cycles after its first beat.
+    $display("%0t abort: slot 1 in the product of its first interval's second millisecond, slot 0 of its satellite follows", $realtime);
+    reg_write(CONTROL, 32'h0);
+    loads = first_beats;
+    takes = record_total;
+    program_slot(1);
+    start_search();
+    wait_take(1, takes, record);
+    program_slot(0);
+    wait (first_beats >= loads + 2);
+    clear_active(1, 0, plan_edge(last_first_beat + 11450));
+    finish_abort();
+    wait_search(3000000);
+
+    // The sum left in WS reaches neither slot 0's bin nor the next search of slot 1
+    takes = record_total;
+    program_slot(1);
+    wait_take(1, takes, record);
+    wait_search(3000000);
+    if (record_next_bin[record] != 1)
+      fail("slot 1 was not reported after its abort in a second millisecond");
   endtask
 
   // Butterflies at 0, 45, 90 and 135 degrees and a saturating 45 degree butterfly (R5, R10)
@@ -2779,10 +3290,135 @@
     wait_search(3000000);
     finish_search(1'b0, 1'b0, 1'b0);
     extremes_abort();
+    finish_search(1'b0, 1'b0, 1'b0);
+    extremes_slot_end();
     abort_figure();
     finish_search(1'b0, 1'b0, 1'b0);
   endtask
 
+  // Program a slot with the settings of another under a satellite and a capture channel of its own. No result is
+  // expected from it, so the cases abort it in its setup.
+  task automatic make_stand_in(int p, int from, logic [7:0] satellite);
+    for (int o = 0; o < 8; o++)
+      slot_file[p * 8 + o] = slot_file[from * 8 + o];
+    slot_file[p * 8 + SLOT_SATELLITE][7:0] = satellite;
+    slot_file[p * 8 + SLOT_CONTROL][25] = ~slot_file[p * 8 + SLOT_CONTROL][25];
+    expect_base[p] = EXPECT_LINES - 3 * 1024;
+  endtask
+
+  // Program a slot with the settings of another and the same satellite, on another capture channel. No result
+  // is expected from it either.
+  task automatic make_twin(int p, int from);
+    make_stand_in(p, from, satellite_of(from));
+    slot_file[p * 8 + SLOT_SATELLITE][7:0] = slot_file[from * 8 + SLOT_SATELLITE][7:0];
+  endtask
+
+  // Time a slot's first header from the release of its samples, with the sources answering at once
+  task automatic time_header(int s, output longint offset);
+    int takes;
+    int record;
+    longint release_cycle;
+    reg_write(CONTROL, 32'h0);
+    replay_hold_beats = 1'b1;
+    takes = record_total;
+    program_slot(s);
+    start_search();
+    wait_take(s, takes, record);
+    release_cycle = record_take[record] + SAMPLE_RELEASE;
+    wait_until_cycle(release_cycle);
+    replay_hold_beats = 1'b0;
+    wait (word_phase != 0 && word_record == record);
+    offset = header_cycle - release_cycle;
+    $display("%0t slot end: header of slot %0d %0d cycles after its samples", $realtime, s, offset);
+    wait_search(3000000);
+  endtask
+
+  // A cleared enable against a bin that waits for its scan, with no request draining: the slot end of one-bin
+  // slot 1 reaching the scheduler in T0 + 1, T0 and A + 2, and a bin of slot 0 entering the queue in A + 2. The
+  // pick of T0 names the waiting satellite's other slot over stand-in slot 2 of another satellite at priority 1,
+  // and the slot end no longer holds the take.
+  task automatic extremes_slot_end();
+    int stand_in;
+    int takes;
+    int record;
+    longint offset;
+    longint release_cycle;
+    longint fabric_edge;
+    longint t0;
+
+    stand_in = 2;
+    make_stand_in(stand_in, 0, satellite_of(0) ^ 8'h40);
+    replay_valid_percent = 100;
+
+    time_header(1, offset);
+    for (int late = 1; late >= -1; late--) begin
+      string when;
+      when = late == 1 ? "T0 + 1" : late == 0 ? "T0" : "A + 2";
+      $display("%0t slot end: slot 1 cleared with its slot end reaching the scheduler in %s, slot 0 and stand-in slot %0d ready",
+               $realtime, when, stand_in);
+      reg_write(CONTROL, 32'h0);
+      replay_hold_beats = 1'b1;
+      takes = record_total;
+      program_slot(1);
+      start_search();
+      wait_take(1, takes, record);
+      program_slot(0);
+      program_slot(stand_in, 1);
+      fabric_edge = plan_edge(record_take[record] + SAMPLE_RELEASE + offset - HEADER_LATENCY + 100);
+      t0 = predicted_t0(fabric_edge);
+
+      // The slot end reaches the scheduler two cycles after the last inverse write
+      release_cycle = t0 + late - 2 + 1 + HEADER_LATENCY - offset;
+      wait_until_cycle(release_cycle);
+      replay_hold_beats = 1'b0;
+      abort_pending_next = 0;
+      abort_pending_counted = 1'b0;
+      abort_pending_counter = -1;
+      clear_active(1, 1, fabric_edge);
+      finish_abort();
+      slot_end_finish(0, stand_in);
+      if (record_next_bin[record] != 1)
+        fail($sformatf("slot 1 reported %0d bins with its slot end in %s, expected 1", record_next_bin[record], when));
+      reg_expect(slot_address(1, SLOT_STATUS), IDLE);
+    end
+
+    // Bin 0 of slot 0 enters the queue in A + 2 and bin 1 is aborted; slot 1 follows in T0 + 5
+    time_header(0, offset);
+    $display("%0t slot end: slot 0 cleared with bin 0 entering the queue in A + 2, slot 1 of its satellite and stand-in slot %0d ready",
+             $realtime, stand_in);
+    reg_write(CONTROL, 32'h0);
+    replay_hold_beats = 1'b1;
+    takes = record_total;
+    program_slot(0);
+    start_search();
+    wait_take(0, takes, record);
+    program_slot(1);
+    program_slot(stand_in, 1);
+    fabric_edge = plan_edge(record_take[record] + SAMPLE_RELEASE + offset - HEADER_LATENCY + 100);
+    t0 = predicted_t0(fabric_edge);
+    release_cycle = t0 - 2 + 1 + HEADER_LATENCY - offset;
+    wait_until_cycle(release_cycle);
+    replay_hold_beats = 1'b0;
+    abort_pending_next = 1;
+    clear_active(0, 1, fabric_edge);
+    finish_abort();
+    slot_end_finish(1, stand_in);
+    if (record_next_bin[record] != 1)
+      fail($sformatf("slot 0 reported %0d bins with bin 0 entering the queue in A + 2, expected 1", record_next_bin[record]));
+  endtask
+
+  // Clear the slot taken after the case in its setup, then the stand-in, which follows it
+  task automatic slot_end_finish(int taken, int stand_in);
+    clear_active(taken, 0);
+    finish_abort();
+    if (record_slot[record_total - 1] != stand_in)
+      fail($sformatf("stand-in slot %0d did not follow the abort of slot %0d", stand_in, taken));
+    clear_active(stand_in, 0);
+    finish_abort();
+    wait_search(3000000);
+    reg_expect(slot_address(stand_in, SLOT_STATUS), IDLE);
+  endtask
+
   // Abort in the inverse transform of a second interval over saturated sums, then with the last inverse write
   // of a bin in T0, T0 - 1 and T0 - 2
   task automatic extremes_abort();
@@ -2835,7 +3471,11 @@
 
     // The last inverse write of bin 0 in T0 aborts the bin. In T0 - 1 the bin is reported and the slot ends
     // without an abort. In T0 - 2 the bin is reported and bin 1, just started, is aborted.
-    for (int early = 0; early <= 2; early++) begin
+    for (int pass = 0; pass <= 3; pass++) begin
+      int early;
+      bit drain;
+      early = pass == 3 ? 1 : pass;
+      drain = pass == 3;
       reg_write(CONTROL, 32'h0);
       replay_hold_beats = 1'b1;
       takes = record_total;
@@ -2847,15 +3487,39 @@
       t0 = predicted_t0(fabric_edge);
       last_write = t0 - early;
       release_cycle = last_write + 1 + HEADER_LATENCY - offset;
-      $display("%0t abort: slot 0 cleared with the last inverse write of bin 0 in cycle T0 - %0d", $realtime, early);
+      if (drain)
+        $display("%0t abort: slot 0 cleared with the last inverse write of bin 0 in cycle T0 - 1 and the request of bin 1 stalled",
+                 $realtime);
+      else
+        $display("%0t abort: slot 0 cleared with the last inverse write of bin 0 in cycle T0 - %0d", $realtime, early);
+
+      // Stall the request of bin 1, so that the slot end drains it from T0 + 1
+      if (drain) begin
+        wait (record_requests[record] >= 1);
+        replay_stall_request = replay_accepted;
+        replay_stall_beat = 100;
+      end
       wait_until_cycle(release_cycle);
       replay_hold_beats = 1'b0;
       if (early == 1) begin
         abort_pending_counted = 1'b0;
         abort_pending_counter = -1;
       end
+
+      // The pick of T0 names slot 1 of the same satellite and was formed before the drain, so the take-side check
+      // lets it go at T0 + 4 although a bin of that satellite then waits: first request in T0 + 5
+      if (drain) begin
+        abort_pending_next = 1;
+        abort_pending_expect = ABORT_HANDOFF;
+      end
       clear_active(0, early == 0 ? 0 : 1, fabric_edge);
       finish_abort();
+      if (drain) begin
+        if (replay_outstanding != 2)
+          fail($sformatf("%0d replay requests outstanding after the slot end, expected bin 1's drained request and slot 1's first",
+                         replay_outstanding));
+        replay_stall_request = -1;
+      end
 
       // Clear slot 1 in its setup, with no slot to follow
       clear_active(1, 0);
@@ -2867,6 +3531,38 @@
     end
   endtask
 
+  // Make every other slot a ready twin of the one enabled slot at a lower priority. The detection in that slot's
+  // only bin must retire each of them, whatever its index.
+  task automatic program_twins();
+    int from;
+    from = -1;
+    for (int s = 0; s < slot_count; s++)
+      if (slot_file[s * 8][0])
+        from = s;
+    twin_source = from;
+    twin_saved = slot_file;
+    for (int p = 0; p < slot_count; p++)
+      if (p != from) begin
+        make_twin(p, from);
+        program_slot(p, p % priority_of(from));
+      end
+    $display("%0t registers: %0d ready twins of slot %0d, satellite %h", $realtime, slot_count - 1, from, satellite_of(from));
+  endtask
+
+  // Check that the detection retired every twin, then give the slots their own settings back
+  task automatic check_twins();
+    for (int p = 0; p < slot_count; p++) begin
+      logic [31:0] value;
+      if (p == twin_source)
+        continue;
+      reg_read(slot_address(p, SLOT_STATUS), value);
+      if (value != RETIRED)
+        fail($sformatf("slot %0d of satellite %h is %s after the detection of %h in slot %0d; expected retired",
+                       p, satellite_of(p), state_name(int'(value)), satellite_of(twin_source), twin_source));
+    end
+    slot_file = twin_saved;
+  endtask
+
   // Clear the enable of every slot while the engine holds it in its setup, so that each slot's state takes the abort
   task automatic abort_every_slot();
     int takes;
@@ -3031,6 +3727,7 @@
     // Search, with writes to the active slot and a stop
     $display("%0t registers: search with writes to the active slot", $realtime);
     program_slots();
+    program_twins();
     start_search();
     wait (record_total > 0 && record_requests[0] > 0);
     first = record_slot[0];
@@ -3046,6 +3743,7 @@
 
     wait_search(3000000);
     finish_search(1'b0, 1'b0, 1'b0);
+    check_twins();
     abort_every_slot();
     finish_search(1'b0, 1'b0, 1'b0);
 
@@ -3468,10 +4166,10 @@
           "idle": limit_us = 200.0;
           "registers": limit_us = 2000.0;
           "reset_compute", "reset_fabric", "reset_both", "reset_start": limit_us = 3000.0;
-          "coherent2": limit_us = 5000.0;
-          "extremes": limit_us = 7000.0;
-          "backpressure": limit_us = 14000.0;
-          "detect": limit_us = 10000.0;
+          "coherent2": limit_us = 7000.0;
+          "extremes": limit_us = 9000.0;
+          "backpressure": limit_us = 40000.0;
+          "detect": limit_us = 16000.0;
           default: limit_us = 5000.0;
         endcase
         #(limit_us * 1000.0);
@@ -3485,6 +4183,22 @@
     run_chosen = 1'b1;
   end
 
+  // Read HANDOFF_LAST after each hand-off whose detection the result port has not shown. A timed write
+  // keeps the master, since a read in its way would move the write's cycle.
+  initial begin : counter_reader
+    logic [31:0] value;
+    forever begin
+      wait (counter_reads_due > 0);
+      repeat (12) @(posedge compute_clk);
+      wait (!timed_reserved && !master_busy);
+      if (counter_reads_due == 0)
+        continue;
+      counter_reads_due = 0;
+      reg_read(HANDOFF_LAST, value);
+      note_detection_handoff(int'(value), "HANDOFF_LAST");
+    end
+  end
+
   // Start each run from a process of its own, which keeps each compiled simulator function small
   initial begin
     wait (run_chosen);
