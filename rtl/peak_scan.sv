// Peak scan of finished bins

module peak_scan (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        push,
  input  logic [4:0]  push_slot,
  input  logic [7:0]  push_satellite,
  input  logic [9:0]  push_doppler_index,
  input  logic [15:0] push_epoch,
  input  logic [15:0] push_threshold,
  input  logic [10:0] push_window_start,
  input  logic [10:0] push_window_length,
  input  logic        push_store,

  output logic        nc_request,
  output logic        nc_store,
  output logic [8:0]  nc_address,
  input  logic [63:0] nc_rdata0,
  input  logic [63:0] nc_rdata1,

  input  logic        result_room,
  output logic        decision_load,
  output logic        next_detect,
  output logic [4:0]  next_slot,
  output logic [7:0]  next_satellite,
  output logic [9:0]  next_doppler_index,
  output logic [15:0] next_epoch,
  output logic        decision_valid,
  output logic        decision_detect,
  output logic [4:0]  decision_slot,
  output logic [7:0]  decision_satellite,
  output logic [9:0]  decision_doppler_index,
  output logic [15:0] decision_epoch,
  output logic [10:0] peak1_phase,
  output logic [10:0] peak2_phase,
  output logic [10:0] peak3_phase,
  output logic [10:0] peak4_phase,
  output logic [15:0] peak1_sum,
  output logic [15:0] peak2_sum,
  output logic [15:0] peak3_sum,
  output logic [15:0] peak4_sum,

  output logic [1:0]  store_busy,
  output logic        pending
);

  logic        gated_clock;

  // bins waiting for or in their scan, oldest first
  logic        entry_valid [2];
  logic [4:0]  entry_slot [2];
  logic [7:0]  entry_satellite [2];
  logic [9:0]  entry_doppler_index [2];
  logic [15:0] entry_epoch [2];
  logic [15:0] entry_threshold [2];
  logic [10:0] entry_window_start [2];
  logic [10:0] entry_window_length [2];
  logic        entry_store [2];

  logic        keep [2];
  logic        shift_down;
  logic        accept;
  logic        place_first;
  logic        pop;
  logic        dropping;

  logic        scanning;
  logic        deciding;
  logic [11:0] count;
  logic        scan_start;
  logic [10:0] index;
  logic        sample_live;
  logic [10:0] sample_phase;
  logic [15:0] sample_sum;
  logic [63:0] scan_word;
  logic        sample_inside;

  logic        stage_valid;
  logic [15:0] stage_sum;
  logic [10:0] stage_phase;

  logic        top_valid [4];
  logic [15:0] top_sum [4];
  logic [10:0] top_phase [4];
  logic        beats [4];

  clock_gate gate (
    .clock       (clock),
    .enable      (entry_valid[0] | entry_valid[1] | push | decision_valid | !reset_n),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // A detection drops any waiting bin of its satellite, and a bin of that
  // satellite that finishes in the same cycle is never queued.
  assign dropping = decision_valid & decision_detect;
  assign pop = deciding & result_room;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      keep[i] = entry_valid[i] & ~(dropping & (entry_satellite[i] == decision_satellite));
    end
  end

  assign shift_down = pop | ~keep[0];
  assign accept = push & ~(dropping & (push_satellite == decision_satellite));
  assign place_first = shift_down ? ~keep[1] : ~keep[0];

  // update the queue
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
    end else begin
      if (shift_down) begin
        entry_valid[0] <= keep[1] | accept;
        entry_valid[1] <= keep[1] & accept;
      end else begin
        entry_valid[0] <= keep[0];
        entry_valid[1] <= keep[1] | accept;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (shift_down && keep[1]) begin
      entry_slot[0] <= entry_slot[1];
      entry_satellite[0] <= entry_satellite[1];
      entry_doppler_index[0] <= entry_doppler_index[1];
      entry_epoch[0] <= entry_epoch[1];
      entry_threshold[0] <= entry_threshold[1];
      entry_window_start[0] <= entry_window_start[1];
      entry_window_length[0] <= entry_window_length[1];
      entry_store[0] <= entry_store[1];
    end
    if (accept && place_first) begin
      entry_slot[0] <= push_slot;
      entry_satellite[0] <= push_satellite;
      entry_doppler_index[0] <= push_doppler_index;
      entry_epoch[0] <= push_epoch;
      entry_threshold[0] <= push_threshold;
      entry_window_start[0] <= push_window_start;
      entry_window_length[0] <= push_window_length;
      entry_store[0] <= push_store;
    end
    if (accept && !place_first) begin
      entry_slot[1] <= push_slot;
      entry_satellite[1] <= push_satellite;
      entry_doppler_index[1] <= push_doppler_index;
      entry_epoch[1] <= push_epoch;
      entry_threshold[1] <= push_threshold;
      entry_window_start[1] <= push_window_start;
      entry_window_length[1] <= push_window_length;
      entry_store[1] <= push_store;
    end
  end

  // sequence the scan
  assign scan_start = entry_valid[0] & ~scanning & ~deciding & ~decision_valid;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      scanning <= 1'b0;
      deciding <= 1'b0;
      count <= '0;
    end else begin
      if (scan_start) begin
        scanning <= 1'b1;
        count <= '0;
      end
      if (scanning)
        count <= count + 12'd1;
      if (scanning && count == 12'd2051) begin
        scanning <= 1'b0;
        deciding <= 1'b1;
      end
      if (pop)
        deciding <= 1'b0;
    end
  end

  // read one word every four cycles
  assign nc_request = scanning & (count < 12'd2048) & (count[1:0] == 2'd0);
  assign nc_store = entry_store[0];
  assign nc_address = count[10:2];

  // Word a holds phases 2a, 2a + 1, 2a + 1024 and 2a + 1025, and is
  // usable from three cycles after its read for four cycles.
  assign index = 11'(count - 12'd3);
  assign sample_live = scanning & (count >= 12'd3) & (count <= 12'd2050);
  assign sample_phase = {index[1], index[10:2], index[0]};
  assign scan_word = entry_store[0] ? nc_rdata1 : nc_rdata0;
  assign sample_sum = scan_word[16 * index[1:0] +: 16];
  assign sample_inside = 11'(sample_phase - entry_window_start[0]) <= entry_window_length[0];

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= sample_live & sample_inside;
  end

  always_ff @(posedge gated_clock) begin
    if (sample_live) begin
      stage_sum <= sample_sum;
      stage_phase <= sample_phase;
    end
  end

  // compare once against every kept entry
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      beats[i] = ~top_valid[i] | (stage_sum > top_sum[i]) | ((stage_sum == top_sum[i]) & (stage_phase < top_phase[i]));
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < 4; i++) begin
        top_valid[i] <= 1'b0;
      end
    end else if (scan_start) begin
      for (int i = 0; i < 4; i++) begin
        top_valid[i] <= 1'b0;
      end
    end else if (stage_valid) begin
      top_valid[0] <= 1'b1;
      for (int i = 1; i < 4; i++) begin
        top_valid[i] <= top_valid[i] | top_valid[i-1];
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (stage_valid) begin
      if (beats[0]) begin
        top_sum[0] <= stage_sum;
        top_phase[0] <= stage_phase;
      end
      for (int i = 1; i < 4; i++) begin
        if (beats[i] && !beats[i-1]) begin
          top_sum[i] <= stage_sum;
          top_phase[i] <= stage_phase;
        end
        if (beats[i-1]) begin
          top_sum[i] <= top_sum[i-1];
          top_phase[i] <= top_phase[i-1];
        end
      end
    end
  end

  // Offer the decision a cycle ahead, so that the result port can load its
  // output register with the header
  assign decision_load = pop;
  assign next_detect = top_valid[0] & (top_sum[0] > entry_threshold[0]);
  assign next_slot = entry_slot[0];
  assign next_satellite = entry_satellite[0];
  assign next_doppler_index = entry_doppler_index[0];
  assign next_epoch = entry_epoch[0];

  // register the decision with room for its words
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      decision_valid <= 1'b0;
      decision_detect <= 1'b0;
      decision_slot <= '0;
      decision_satellite <= '0;
      decision_doppler_index <= '0;
      decision_epoch <= '0;
      peak1_phase <= '0;
      peak2_phase <= '0;
      peak3_phase <= '0;
      peak4_phase <= '0;
      peak1_sum <= '0;
      peak2_sum <= '0;
      peak3_sum <= '0;
      peak4_sum <= '0;
    end else begin
      decision_valid <= pop;
      if (pop) begin
        decision_detect <= next_detect;
        decision_slot <= entry_slot[0];
        decision_satellite <= entry_satellite[0];
        decision_doppler_index <= entry_doppler_index[0];
        decision_epoch <= entry_epoch[0];
        peak1_phase <= top_valid[0] ? top_phase[0] : 11'd0;
        peak2_phase <= top_valid[1] ? top_phase[1] : 11'd0;
        peak3_phase <= top_valid[2] ? top_phase[2] : 11'd0;
        peak4_phase <= top_valid[3] ? top_phase[3] : 11'd0;
        peak1_sum <= top_valid[0] ? top_sum[0] : 16'd0;
        peak2_sum <= top_valid[1] ? top_sum[1] : 16'd0;
        peak3_sum <= top_valid[2] ? top_sum[2] : 16'd0;
        peak4_sum <= top_valid[3] ? top_sum[3] : 16'd0;
      end
    end
  end

  // report the stores in use
  assign store_busy[0] = (entry_valid[0] & ~entry_store[0]) | (entry_valid[1] & ~entry_store[1]);
  assign store_busy[1] = (entry_valid[0] & entry_store[0]) | (entry_valid[1] & entry_store[1]);
  assign pending = entry_valid[0] | entry_valid[1];

endmodule
