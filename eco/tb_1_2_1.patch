diff -ruN a/tb/adwa_acq_tb.sv b/tb/adwa_acq_tb.sv
--- a/tb/adwa_acq_tb.sv
+++ b/tb/adwa_acq_tb.sv
@@ -401,13 +401,13 @@
   logic        last_replay_request_valid = 1'b0;
   logic        last_replay_request_accepted = 1'b0;
   logic [19:0] last_replay_fields = '0;
-  bit          replay_fields_fresh = 1'b1;
   longint      replay_rise = 0;
   longint      replay_complete = 0;
   logic        last_replica_request_valid = 1'b0;
   logic        last_replica_request_accepted = 1'b0;
   logic [7:0]  last_replica_fields = '0;
-  bit          replica_fields_fresh = 1'b1;
+  longint      replica_rise = 0;
+  longint      replica_complete = 0;
   logic        last_result_valid = 1'b0;
   logic        last_result_taken = 1'b0;
   bit          monitor_started = 1'b0;
@@ -977,11 +977,9 @@
       last_replay_request_valid = 1'b0;
       last_replay_request_accepted = 1'b0;
       last_replay_fields = '0;
-      replay_fields_fresh = 1'b1;
       last_replica_request_valid = 1'b0;
       last_replica_request_accepted = 1'b0;
       last_replica_fields = '0;
-      replica_fields_fresh = 1'b1;
       last_result_valid = 1'b0;
       last_result_taken = 1'b0;
       unassigned.delete();
@@ -1001,10 +999,6 @@
       if (last_replica_request_valid && !last_replica_request_accepted
           && (!replica_request_valid || replica_fields != last_replica_fields) && !withdraw_allowed)
         fail($sformatf("replica request for satellite %h was withdrawn or changed before it was taken", last_replica_fields));
-      if (!replica_request_valid && !replica_fields_fresh && replica_fields != last_replica_fields)
-        fail($sformatf("replica_request_satellite changed from %h to %h while valid was low", last_replica_fields, replica_fields));
-      if (!replica_request_valid && replica_fields_fresh && replica_fields != '0)
-        fail($sformatf("replica_request_satellite is %h after reset, before the first request", replica_fields));
       replica_new = replica_request_valid && (!last_replica_request_valid || last_replica_request_accepted
                                               || replica_fields != last_replica_fields);
       if (replica_new && take_recorded) begin
@@ -1015,8 +1009,8 @@
       end else if (replica_new) begin
         take_slot(replica_fields);
       end
-      if (replica_request_valid)
-        replica_fields_fresh = 1'b0;
+      if (replica_new)
+        replica_rise = cycle;
 
       // Replay requests
       if (replay_request_valid !== 1'b0 && replay_request_valid !== 1'b1)
@@ -1025,16 +1019,10 @@
           && (!replay_request_valid || replay_fields != last_replay_fields) && !withdraw_allowed)
         fail($sformatf("replay request for channel %0d epoch %0d was withdrawn or changed before it was taken",
                        last_replay_fields[19:16], last_replay_fields[15:0]));
-      if (!replay_request_valid && !replay_fields_fresh && replay_fields != last_replay_fields)
-        fail($sformatf("replay request fields changed from %h to %h while valid was low", last_replay_fields, replay_fields));
-      if (!replay_request_valid && replay_fields_fresh && replay_fields != '0)
-        fail($sformatf("replay request fields are %h after reset, before the first request", replay_fields));
       replay_new = replay_request_valid && (!last_replay_request_valid || last_replay_request_accepted
                                             || replay_fields != last_replay_fields);
       if (replay_new)
         replay_rise = cycle;
-      if (replay_request_valid)
-        replay_fields_fresh = 1'b0;
       if (trace && replay_new)
         $display("%0t trace: replay request channel %0d epoch %0d", $realtime, replay_request_channel, replay_request_epoch);
       if (trace && replica_new)
@@ -1045,6 +1033,8 @@
         $display("%0t trace: replica beat %0d taken", $realtime, replica_beat);
       if (replay_valid && replay_ready && replay_beat == 255)
         replay_complete = cycle;
+      if (replica_valid && replica_ready && replica_beat == 63)
+        replica_complete = cycle;
       if (replay_valid && replay_ready && replay_beat == 0) begin
         first_beats++;
         last_first_beat = cycle;
@@ -1216,6 +1206,59 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Qualified field monitor
+
+  localparam int FIELDS = 4;
+
+  logic [63:0] field_last [FIELDS];
+  bit          field_fresh [FIELDS];
+  bit          fields_started = 1'b0;
+
+  function automatic string field_name(int f);
+    case (f)
+      0: return "replay_request_channel";
+      1: return "replay_request_epoch";
+      2: return "replica_request_satellite";
+      default: return "result_data";
+    endcase
+  endfunction
+
+  // Each field is 0 from a compute reset until its valid first rises, and holds its value while its valid is low
+  always @(posedge compute_clk) begin : field_monitor
+    logic [63:0] value [FIELDS];
+    logic        valid [FIELDS];
+
+    value[0] = 64'(replay_request_channel);
+    value[1] = 64'(replay_request_epoch);
+    value[2] = 64'(replica_request_satellite);
+    value[3] = result_data;
+    valid[0] = replay_request_valid;
+    valid[1] = replay_request_valid;
+    valid[2] = replica_request_valid;
+    valid[3] = result_valid;
+
+    if (!compute_rst_n) begin
+      fields_started = armed;
+      for (int f = 0; f < FIELDS; f++) begin
+        field_last[f] = '0;
+        field_fresh[f] = 1'b1;
+      end
+    end else if (fields_started) begin
+      for (int f = 0; f < FIELDS; f++) begin
+        if (valid[f] !== 1'b1 && field_fresh[f] && value[f] !== '0)
+          fail($sformatf("%s is %0h in cycle %0d with its valid low, before its first transfer after reset",
+                         field_name(f), value[f], cycle));
+        if (valid[f] !== 1'b1 && !field_fresh[f] && value[f] !== field_last[f])
+          fail($sformatf("%s changed from %0h to %0h in cycle %0d while its valid was low",
+                         field_name(f), field_last[f], value[f], cycle));
+        if (valid[f] === 1'b1)
+          field_fresh[f] = 1'b0;
+        field_last[f] = value[f];
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Fabric port monitor
 
   always @(posedge fabric_clk) begin : fabric_monitor
@@ -1517,14 +1560,18 @@
     $display("%0t program: %0d slots ready", $realtime, count);
   endtask
 
-  task automatic start_search();
+  // Enable the engine, at a planned fabric edge when one is given
+  task automatic start_search(longint fabric_edge = -1);
     reg_write(IRQ_STATUS, 32'hF);
     reg_write(IRQ_ENABLE, 32'h1);
 
     // Under backpressure a detection is decided before the bench sees it, so irq is then only checked to rise
     if (!result_hold && result_ready_percent == 100)
       set_irq_expect(1'b0);
-    reg_write(CONTROL, 32'h1);
+    if (fabric_edge >= 0)
+      timed_write(CONTROL, 32'h1, fabric_edge);
+    else
+      reg_write(CONTROL, 32'h1);
     $display("%0t search: engine enabled", $realtime);
   endtask
 
@@ -1867,6 +1914,8 @@
     abort_pick();
     finish_search(1'b0, 1'b0, 1'b0);
     abort_drains();
+    finish_search(1'b0, 1'b0, 1'b0);
+    abort_replica_issue();
     abort_figure();
     finish_search(1'b0, 1'b0, 1'b0);
   endtask
@@ -2099,6 +2148,106 @@
     wait_search(3000000);
   endtask
 
+  // Fill an unused slot of the scenario from another one, under a satellite of its own
+  task automatic copy_slot(int from, int to, logic [7:0] satellite);
+    if (slot_file[to * 8 + SLOT_CONTROL][0])
+      fail($sformatf("slot %0d is in use in scenario %s", to, scenario));
+    for (int o = 0; o < 8; o++)
+      slot_file[to * 8 + o] = slot_file[from * 8 + o];
+    slot_file[to * 8 + SLOT_SATELLITE][7:0] = satellite;
+  endtask
+
+  // A cleared enable acts in the cycle in which the replica loader frees up for the slot's waiting request. The
+  // issue meets the abort, and replica_request_satellite must keep the drained request's satellite.
+  task automatic abort_replica_issue();
+    int drained;
+    int waiting;
+    int follower;
+    int takes;
+    int record;
+    int accepted;
+    longint fabric_edge;
+    longint t0;
+    bit held_valid [1:4];
+    logic [7:0] held_satellite [1:4];
+
+    // Slots 6 (satellite 1) and 7 (satellite 2) never reach a result, so they need no vectors
+    drained = 6;
+    waiting = 7;
+    follower = 1;
+    $display("%0t abort: slot %0d cleared in the cycle in which its waiting replica request can issue, slot %0d follows",
+             $realtime, waiting, follower);
+    reg_write(CONTROL, 32'h0);
+    replay_ready_percent = 100;
+    replay_valid_percent = 100;
+    replica_ready_percent = 100;
+    replica_valid_percent = 100;
+    copy_slot(2, drained, 8'h01);
+    copy_slot(4, waiting, 8'h02);
+
+    // Take the first slot; the code generator takes its replica request and holds back all 64 beats
+    replica_hold_beats = 1'b1;
+    accepted = replica_accepted;
+    takes = record_total;
+    program_slot(drained, 12);
+    start_search();
+    wait_take(drained, takes, record);
+    wait (replica_accepted == accepted + 1);
+
+    // Clear it with the other two ready; the next take's replica request waits for the drain
+    program_slot(waiting, 9);
+    program_slot(follower, 5);
+    abort_pending_next = waiting;
+    clear_active(drained, 0);
+    finish_abort();
+    repeat (20) @(posedge compute_clk);
+    if (replica_request_valid || replica_accepted != accepted + 1 || replica_outstanding != 1 || replica_beat != 0)
+      fail($sformatf("the replica request of slot %0d did not wait for the drain (valid %b, %0d accepted, %0d outstanding, beat %0d)",
+                     waiting, replica_request_valid, replica_accepted - accepted, replica_outstanding, replica_beat));
+
+    // Release the drained beats one a cycle so that the last is taken at the edge that ends T0.
+    // The loader is then free in T0 + 1, the abort cycle, and the waiting request is issued into the abort.
+    fabric_edge = plan_edge(cycle + 200);
+    t0 = predicted_t0(fabric_edge);
+    wait_until_cycle(t0 - 64);
+    replica_hold_beats = 1'b0;
+    abort_pending_next = follower;
+
+    // Sample T0 + 1 to T0 + 4 beside the write, whose acknowledge comes after T0, and judge them once the
+    // field monitor has seen their edges
+    fork
+      clear_active(waiting, 0, fabric_edge);
+      begin
+        for (int k = 1; k <= 4; k++) begin
+          wait_until_cycle(t0 + k);
+          held_valid[k] = replica_request_valid;
+          held_satellite[k] = replica_request_satellite;
+        end
+      end
+    join
+    wait_until_cycle(t0 + 5);
+    for (int k = 1; k <= 4; k++)
+      if (held_valid[k] || held_satellite[k] != satellite_of(drained))
+        fail($sformatf("in T0 + %0d the replica request reads valid %b, satellite %h; it must stay low at satellite %h",
+                       k, held_valid[k], held_satellite[k], satellite_of(drained)));
+    finish_abort();
+
+    // Check the alignment, and that no request of the cleared slot reached the port
+    if (timed_cycle != t0 || replica_complete != t0)
+      fail($sformatf("the last drained replica beat was taken in cycle %0d, T0 is cycle %0d (planned %0d)",
+                     replica_complete, timed_cycle, t0));
+    if (replica_accepted != accepted + 2 || replica_rise != t0 + 5 || replica_request_satellite != satellite_of(follower))
+      fail($sformatf("%0d replica requests followed the drain, the last in cycle %0d for satellite %h; only that of slot %0d is due, in cycle %0d",
+                     replica_accepted - accepted - 1, replica_rise, replica_request_satellite, follower, t0 + 5));
+    $display("%0t abort: last drained replica beat in T0 = cycle %0d, replica request of slot %0d in T0 + 5", $realtime, t0, follower);
+
+    // The follower runs to its end
+    record = record_total - 1;
+    wait_search(3000000);
+    if (record_slot[record] != follower || record_next_bin[record] != bins_of(follower))
+      fail($sformatf("slot %0d reported %0d of its %0d bins after the abort", follower, record_next_bin[record], bins_of(follower)));
+  endtask
+
   // A detection while two accepted replay requests wait behind a stalled source (R13). A slot of another
   // satellite, aborted by its cleared enable, leaves the first of them to drain.
   task automatic detect_while_draining();
@@ -2779,6 +2928,7 @@
     wait_search(3000000);
     finish_search(1'b0, 1'b0, 1'b0);
     extremes_abort();
+    abort_replay_issue();
     abort_figure();
     finish_search(1'b0, 1'b0, 1'b0);
   endtask
@@ -2867,6 +3017,145 @@
     end
   endtask
 
+  // A cleared enable acts in the cycle in which slot 1 issues the second replay request of bin 1. The issue meets
+  // the abort, and the request fields must keep the first request's epoch. The slot is scenario slot 1 with three
+  // bins, because the capture memory holds channels 0 to 3 only and bin 0, reported after the abort, needs the
+  // model's vectors.
+  task automatic abort_replay_issue();
+    int cleared;
+    int follower;
+    int takes;
+    int record;
+    int requests;
+    logic [31:0] doppler_count;
+    logic [15:0] epoch;
+    logic [3:0] channel;
+    longint enable_cycle;
+    longint take_offset;
+    longint first_offset;
+    longint issue_offset;
+    longint issue_cycle;
+    longint enable_edge;
+    longint clear_edge;
+    longint target;
+    bit held_valid;
+    logic [15:0] held_epoch;
+    logic [3:0] held_channel;
+    int held_requests;
+    longint held_rise;
+
+    cleared = 1;
+    follower = 0;
+    if (!(!slot_file[cleared * 8 + SLOT_CONTROL][8] && milliseconds_of(cleared) == 2 && bins_of(cleared) == 1
+          && !detects(cleared, 0) && channel_of(cleared) <= 4'd3 && epoch_of(cleared) <= 16'd6))
+      fail($sformatf("scenario %s does not hold the slot that the replay issue case expects", scenario));
+    doppler_count = slot_file[cleared * 8 + SLOT_DOPPLER_COUNT];
+    slot_file[cleared * 8 + SLOT_DOPPLER_COUNT] = 32'd2;
+    epoch = epoch_of(cleared);
+    channel = channel_of(cleared);
+    replay_ready_percent = 100;
+    replay_valid_percent = 100;
+    replica_ready_percent = 100;
+    replica_valid_percent = 100;
+
+    // Measure the reference: the take and bin 1's two requests, from the cycle that the enable reaches
+    $display("%0t abort: reference search of slot %0d (channel %0d, epoch %0d, N = 2, K = 3) with slot %0d ready",
+             $realtime, cleared, channel, epoch, follower);
+    reg_write(CONTROL, 32'h0);
+    program_slot(cleared, 12);
+    program_slot(follower, 4);
+    takes = record_total;
+    requests = replay_accepted;
+    start_search(plan_edge(cycle + 200));
+    enable_cycle = timed_cycle;
+    wait_take(cleared, takes, record);
+    take_offset = record_take[record] - enable_cycle;
+    wait (replay_accepted == requests + 3);
+    first_offset = replay_rise - enable_cycle;
+    if (replay_request_epoch != epoch)
+      fail($sformatf("the third replay request names epoch %0d, bin 1 starts at epoch %0d", replay_request_epoch, epoch));
+    wait (replay_accepted == requests + 4);
+    issue_offset = replay_rise - enable_cycle;
+    if (replay_request_epoch != epoch + 16'd1)
+      fail($sformatf("the fourth replay request names epoch %0d, bin 1's second is epoch %0d", replay_request_epoch, epoch + 16'd1));
+    $display("%0t abort: reference from the enable's cycle: take %0d, bin 1's requests %0d and %0d (R)", $realtime,
+             take_offset, first_offset, issue_offset);
+
+    // End the reference, and clear the follower in its setup
+    clear_active(cleared, 1);
+    finish_abort();
+    clear_active(follower, 0);
+    finish_abort();
+    wait_search(3000000);
+    if (record_next_bin[record] != 1)
+      fail($sformatf("slot %0d reported %0d bins in the reference, 1 is due", cleared, record_next_bin[record]));
+
+    // Find an enable edge and a clear edge whose T0s lie exactly R - 2 apart, where R is the cycle of bin 1's
+    // second request. The write edges are fabric edges, so not every distance is open to a given enable edge.
+    reg_write(CONTROL, 32'h0);
+    program_slot(cleared, 12);
+    program_slot(follower, 4);
+    enable_edge = plan_edge(cycle + 200);
+    clear_edge = enable_edge;
+    while (1) begin
+      target = predicted_t0(enable_edge) + issue_offset - 2;
+      while (predicted_t0(clear_edge) < target)
+        clear_edge++;
+      if (predicted_t0(clear_edge) == target)
+        break;
+      enable_edge++;
+    end
+
+    // Repeat the search and clear the slot with T0 = R - 2, so that abort_q is high in R - 1, the issue cycle
+    $display("%0t abort: slot %0d cleared with T0 two cycles before bin 1's second replay request, slot %0d follows",
+             $realtime, cleared, follower);
+    takes = record_total;
+    requests = replay_accepted;
+    start_search(enable_edge);
+    enable_cycle = timed_cycle;
+    issue_cycle = enable_cycle + issue_offset;
+    wait_take(cleared, takes, record);
+    if (record_take[record] - enable_cycle != take_offset)
+      fail($sformatf("slot %0d was taken %0d cycles after the enable, %0d in the reference", cleared,
+                     record_take[record] - enable_cycle, take_offset));
+    abort_pending_next = follower;
+
+    // Sample R beside the write, whose acknowledge comes after T0, and judge it once the field monitor has
+    // seen its edge
+    fork
+      clear_active(cleared, 1, clear_edge);
+      begin
+        wait_until_cycle(issue_cycle);
+        held_valid = replay_request_valid;
+        held_epoch = replay_request_epoch;
+        held_channel = replay_request_channel;
+        held_requests = replay_accepted - requests;
+        held_rise = replay_rise;
+      end
+    join
+    wait_until_cycle(issue_cycle + 1);
+    if (timed_cycle != issue_cycle - 2)
+      fail($sformatf("T0 is cycle %0d, R - 2 is cycle %0d", timed_cycle, issue_cycle - 2));
+    if (held_requests != 3 || held_rise != enable_cycle + first_offset)
+      fail($sformatf("bin 1's first replay request rose in cycle %0d after %0d requests, cycle %0d after 3 in the reference",
+                     held_rise, held_requests, enable_cycle + first_offset));
+    if (held_valid || held_epoch != epoch || held_channel != channel)
+      fail($sformatf("in R = cycle %0d the replay request reads valid %b, channel %0d, epoch %0d; it must be withdrawn at channel %0d, epoch %0d",
+                     issue_cycle, held_valid, held_channel, held_epoch, channel, epoch));
+    finish_abort();
+    if (replay_accepted != requests + 4)
+      fail($sformatf("%0d replay requests followed the take, 3 and the follower's first are due", replay_accepted - requests));
+    $display("%0t abort: T0 = R - 2 = cycle %0d, replay request of slot %0d in T0 + 5", $realtime, issue_cycle - 2, follower);
+
+    // Bin 0, which ended before the abort, is still reported
+    clear_active(follower, 0);
+    finish_abort();
+    wait_search(3000000);
+    if (record_next_bin[record] != 1)
+      fail($sformatf("slot %0d reported %0d bins after the abort, 1 is due", cleared, record_next_bin[record]));
+    slot_file[cleared * 8 + SLOT_DOPPLER_COUNT] = doppler_count;
+  endtask
+
   // Clear the enable of every slot while the engine holds it in its setup, so that each slot's state takes the abort
   task automatic abort_every_slot();
     int takes;
diff -ruN a/tb/result_sink.sv b/tb/result_sink.sv
--- a/tb/result_sink.sv
+++ b/tb/result_sink.sv
@@ -18,7 +18,6 @@
   logic        last_valid;
   logic        last_ready;
   logic [63:0] last_data;
-  bit          fresh;
   bit          started = 0;
 
   function automatic int next_random();
@@ -41,7 +40,6 @@
         fail("result_valid is high during the compute reset");
       if (started && result_data !== 64'd0)
         fail($sformatf("result_data is %h during the compute reset", result_data));
-      fresh = 1'b1;
       started = armed;
       result_ready <= 1'b0;
       random_state = seed | 1;
@@ -52,12 +50,6 @@
         fail("result_valid fell before the word was taken");
       if (last_valid && !last_ready && result_data !== last_data)
         fail($sformatf("result_data changed from %h to %h while the word waited", last_data, result_data));
-      if (!result_valid && !fresh && result_data !== last_data)
-        fail($sformatf("result_data changed from %h to %h while result_valid was low", last_data, result_data));
-      if (!result_valid && fresh && result_data !== 64'd0)
-        fail($sformatf("result_data is %h after reset, before the first word", result_data));
-      if (result_valid)
-        fresh = 1'b0;
       if (result_valid && result_ready)
         taken_total++;
       result_ready <= !hold_ready && (ready_percent >= 100 || (next_random() % 100) < ready_percent);
