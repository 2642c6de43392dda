// Slot and bin sequencer

module acq_sequencer (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_enable,

  input  logic              take_valid,
  output logic              take_ready,
  input  logic [4:0]        take_slot,
  input  logic [7:0]        take_satellite,
  input  logic [3:0]        take_channel,
  input  logic [15:0]       take_epoch,
  input  logic [31:0]       take_doppler_start,
  input  logic [31:0]       take_doppler_step,
  input  logic [9:0]        take_doppler_count,
  input  logic              take_coherent_2ms,
  input  logic [3:0]        take_noncoherent_count,
  input  logic [5:0]        take_power_shift,
  input  logic [15:0]       take_threshold,
  input  logic [10:0]       take_window_start,
  input  logic [10:0]       take_window_length,

  output logic              active,
  output logic [4:0]        active_slot,
  output logic [7:0]        active_satellite,
  input  logic              stop_request,
  output logic              slot_end_valid,
  output logic [4:0]        slot_end_slot,
  output logic              slot_end_complete,

  input  logic              decision_valid,
  input  logic              decision_detect,
  input  logic [7:0]        decision_satellite,

  input  logic              counter_clear,
  output logic [31:0]       transform_last,
  output logic [31:0]       transform_max,
  output logic [31:0]       handoff_last,
  output logic [31:0]       handoff_max,
  output logic [31:0]       setup_last,
  output logic [31:0]       setup_max,
  output logic [31:0]       bin_count,

  output logic              replay_issue_valid,
  input  logic              replay_issue_ready,
  output logic [3:0]        replay_issue_channel,
  output logic [15:0]       replay_issue_epoch,
  input  logic              replay_request_valid,
  output logic              loader_abort,
  output logic              load_start,
  output logic [31:0]       load_frequency,
  output logic              load_continue,
  input  logic              load_done,

  output logic              replica_issue_valid,
  input  logic              replica_issue_ready,
  output logic [7:0]        replica_issue_satellite,
  input  logic              replica_request_valid,
  input  logic              replica_load_done,

  output logic              fft_start,
  output logic              fft_inverse,
  output logic              fft_replica,
  output logic              fft_product_cg,
  output logic              fft_abort,
  input  logic              fft_busy,
  input  logic              fft_first_read,
  input  logic              fft_done,
  input  logic [4:0]        fft_exponent,

  output logic              second_ms,
  output logic [4:0]        exponent_first,
  output logic              power_store,
  output logic              first_interval,
  output logic signed [7:0] power_shift,

  output logic              scan_push,
  output logic [4:0]        push_slot,
  output logic [7:0]        push_satellite,
  output logic [9:0]        push_doppler_index,
  output logic [15:0]       push_epoch,
  output logic [15:0]       push_threshold,
  output logic [10:0]       push_window_start,
  output logic [10:0]       push_window_length,
  output logic              push_store,
  input  logic [1:0]        store_busy
);

  typedef enum logic [1:0] {
    SETUP_DONE,
    SETUP_LOAD,
    SETUP_READY,
    SETUP_RUN
  } setup_state_t;

  typedef enum logic [2:0] {
    LOAD_WAIT,
    LOADING,
    FORWARD_WAIT,
    FORWARD,
    INVERSE_WAIT,
    INVERSE
  } process_state_t;

  logic           gated_clock;

  logic           take_fire;
  logic           abort_match;
  logic           abort_q;
  logic           abort;
  logic           load_begin;
  logic           replica_start;
  logic           forward_start;
  logic           inverse_start;
  logic           bin_end;
  logic           slot_end_now;
  logic           last_interval;
  logic           last_bin;

  // slot settings taken from the scheduler
  logic [3:0]     channel_q;
  logic [15:0]    epoch_q;
  logic [31:0]    doppler_step_q;
  logic [9:0]     doppler_count_q;
  logic           coherent_2ms_q;
  logic [3:0]     noncoherent_count_q;
  logic [5:0]     power_shift_q;
  logic [15:0]    threshold_q;
  logic [10:0]    window_start_q;
  logic [10:0]    window_length_q;
  logic [5:0]     loads_per_bin;

  setup_state_t   setup_state;
  process_state_t process_state;
  logic [9:0]     bin_index;
  logic [31:0]    frequency;
  logic [16:0]    frequency_low;
  logic [31:0]    frequency_next;
  logic [3:0]     interval;
  logic           millisecond;
  logic           nc_pointer;
  logic [4:0]     exponent_first_q;
  logic [4:0]     exponent_interval;
  logic [4:0]     exponent_coherent;
  logic [5:0]     exponent_total;
  logic signed [7:0] power_shift_next;

  logic           request_due;
  logic [5:0]     request_load;
  logic [15:0]    request_epoch;
  logic [9:0]     request_bin;
  logic [5:0]     take_per_bin;
  logic [5:0]     run_load_next;
  logic           run_bin_end;
  logic           issue_fire;
  logic           replica_due;

  logic           transform_run;
  logic [31:0]    transform_count;
  logic           setup_run;
  logic           setup_seen;
  logic [31:0]    setup_count;
  logic           handoff_run;
  logic           handoff_taken;
  logic [31:0]    handoff_count;
  logic [31:0]    transform_value;
  logic [31:0]    setup_value;

  function automatic logic [31:0] increment(input logic [31:0] count);
    increment = (count == 32'hffff_ffff) ? count : count + 32'd1;
  endfunction

  clock_gate gate (
    .clock       (clock),
    .enable      (active | take_valid | transform_run | setup_run | handoff_run | decision_valid | counter_clear | slot_end_valid | !reset_n),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // take and abort
  assign take_ready = ~active;
  assign take_fire = take_valid & ~active;

  // Register the detection's satellite match and abort in the next cycle.
  // Every unit of the engine takes the abort, so it must start at a register.
  // The transform end also arrives from a register, one cycle late, so a bin
  // that ends together with its detection is still aborted. A match in the
  // cycle of an abort or a slot end leaves the engine idle, so it is dropped
  // here, and abort_q then equals the active abort.
  assign abort_match = active & decision_valid & decision_detect & (decision_satellite == active_satellite);

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n)
      abort_q <= 1'b0;
    else
      abort_q <= abort_match & ~abort & ~slot_end_now;
  end

  assign abort = abort_q;
  assign bin_end = active & (process_state == INVERSE) & fft_done & ~abort;
  assign slot_end_now = bin_end & last_interval & (last_bin | stop_request);

  // Compare the interval and bin counts a cycle ahead. The counts and their
  // limits change only at a take or at the end of an inverse transform, and
  // the next bin end is at least a whole transform later.
  always_ff @(posedge gated_clock) begin
    last_interval <= interval == noncoherent_count_q;
    last_bin <= bin_index == doppler_count_q;
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      active_slot <= '0;
      active_satellite <= '0;
    end else begin
      if (take_fire) begin
        active <= 1'b1;
        active_slot <= take_slot;
        active_satellite <= take_satellite;
      end
      if (abort || slot_end_now)
        active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (take_fire) begin
      channel_q <= take_channel;
      epoch_q <= take_epoch;
      doppler_step_q <= take_doppler_step;
      doppler_count_q <= take_doppler_count;
      coherent_2ms_q <= take_coherent_2ms;
      noncoherent_count_q <= take_noncoherent_count;
      power_shift_q <= take_power_shift;
      threshold_q <= take_threshold;
      window_start_q <= take_window_start;
      window_length_q <= take_window_length;
    end
  end

  assign loads_per_bin = {1'b0, coherent_2ms_q ? {noncoherent_count_q, 1'b1} : {1'b0, noncoherent_count_q}} + 6'd1;

  // Issue replay requests one load ahead. The counters' next values for a
  // take and for a running slot are formed apart, so that the take only
  // selects between them. The request epoch is kept as its own register,
  // always the slot epoch plus request_load, to keep the add off the port.
  // The loader takes the issue only while it is valid, so the issue is
  // selected by active and the late take_valid stays off the field muxes.
  assign take_per_bin = {1'b0, take_coherent_2ms ? {take_noncoherent_count, 1'b1} : {1'b0, take_noncoherent_count}} + 6'd1;
  assign run_load_next = request_load + 6'd1;
  assign run_bin_end = run_load_next == loads_per_bin;
  assign replay_issue_valid = active ? request_due & ~((request_load == 6'd0) & stop_request) : take_valid;
  assign replay_issue_channel = active ? channel_q : take_channel;
  assign replay_issue_epoch = active ? request_epoch : take_epoch;
  assign issue_fire = replay_issue_valid & replay_issue_ready;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      request_due <= 1'b0;
      request_load <= '0;
      request_epoch <= '0;
      request_bin <= '0;
    end else if (abort || slot_end_now) begin
      request_due <= 1'b0;
    end else begin
      if (take_fire) begin
        request_due <= 1'b1;
        request_load <= '0;
        request_epoch <= take_epoch + {15'd0, replay_issue_ready & (take_per_bin != 6'd1)};
        request_bin <= '0;
      end
      if (issue_fire && take_fire) begin
        request_due <= 1'b0;
        request_load <= (take_per_bin == 6'd1) ? 6'd0 : 6'd1;
        request_bin <= (take_per_bin == 6'd1) ? 10'd1 : 10'd0;
      end
      if (issue_fire && !take_fire) begin
        request_due <= 1'b0;
        request_load <= run_bin_end ? 6'd0 : run_load_next;
        request_epoch <= run_bin_end ? epoch_q : request_epoch + 16'd1;
        request_bin <= run_bin_end ? request_bin + 10'd1 : request_bin;
      end
      if (active && load_done && request_bin <= doppler_count_q)
        request_due <= 1'b1;
    end
  end

  // issue the replica request
  assign replica_issue_valid = take_fire | (active & replica_due);
  assign replica_issue_satellite = take_fire ? take_satellite : active_satellite;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n)
      replica_due <= 1'b0;
    else if (abort)
      replica_due <= 1'b0;
    else if (replica_issue_valid)
      replica_due <= ~replica_issue_ready;
  end

  // compute the replica spectrum
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      setup_state <= SETUP_DONE;
    end else if (take_fire) begin
      setup_state <= SETUP_LOAD;
    end else if (active && !abort) begin
      case (setup_state)
        SETUP_LOAD: begin
          if (replica_load_done)
            setup_state <= SETUP_READY;
        end
        SETUP_READY: begin
          if (!fft_busy)
            setup_state <= SETUP_RUN;
        end
        SETUP_RUN: begin
          if (fft_done)
            setup_state <= SETUP_DONE;
        end
        default: begin
          setup_state <= SETUP_DONE;
        end
      endcase
    end
  end

  // step through loads, transforms and bins
  assign exponent_coherent = (fft_exponent > exponent_first_q) ? fft_exponent : exponent_first_q;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      process_state <= LOAD_WAIT;
      bin_index <= '0;
      frequency <= '0;
      interval <= '0;
      millisecond <= 1'b0;
      nc_pointer <= 1'b0;
      exponent_first_q <= '0;
      exponent_interval <= '0;
    end else if (take_fire) begin
      process_state <= LOAD_WAIT;
      bin_index <= '0;
      frequency <= take_doppler_start;
      interval <= '0;
      millisecond <= 1'b0;
    end else if (active && !abort) begin
      case (process_state)
        LOAD_WAIT: begin
          if (load_begin)
            process_state <= LOADING;
        end
        LOADING: begin
          if (load_done)
            process_state <= FORWARD_WAIT;
        end
        FORWARD_WAIT: begin
          if (forward_start)
            process_state <= FORWARD;
        end
        FORWARD: begin
          if (fft_done && coherent_2ms_q && !millisecond) begin
            exponent_first_q <= fft_exponent;
            millisecond <= 1'b1;
            process_state <= LOAD_WAIT;
          end else if (fft_done) begin
            exponent_interval <= coherent_2ms_q ? exponent_coherent + 5'd1 : fft_exponent;
            process_state <= INVERSE_WAIT;
          end
        end
        INVERSE_WAIT: begin
          if (inverse_start)
            process_state <= INVERSE;
        end
        default: begin
          if (fft_done) begin
            millisecond <= 1'b0;
            process_state <= LOAD_WAIT;
            if (interval != noncoherent_count_q) begin
              interval <= interval + 4'd1;
            end else begin
              interval <= '0;
              nc_pointer <= ~nc_pointer;
              bin_index <= bin_index + 10'd1;
              frequency <= frequency_next;
            end
          end
        end
      endcase
    end
  end

  // Add the Doppler step over two cycles ahead of its use. The frequency and
  // the step hold for a whole bin, so the sum is settled long before the bin
  // ends and frequency_next is taken.
  always_ff @(posedge gated_clock) begin
    frequency_low <= {1'b0, frequency[15:0]} + {1'b0, doppler_step_q[15:0]};
    frequency_next <= {frequency[31:16] + doppler_step_q[31:16] + {15'd0, frequency_low[16]}, frequency_low[15:0]};
  end

  // start loads and transforms
  assign load_begin = active & ~abort & (process_state == LOAD_WAIT) & ((interval != 4'd0) | millisecond | ~store_busy[nc_pointer]);

  // Start the sample loader from a register, a cycle after the state change,
  // because the loader sits apart from the sequencer
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n)
      load_start <= 1'b0;
    else
      load_start <= load_begin;
  end

  assign load_frequency = frequency;
  assign load_continue = millisecond;

  assign replica_start = active & ~abort & (setup_state == SETUP_READY) & ~fft_busy;
  assign forward_start = active & ~abort & (setup_state == SETUP_DONE) & (process_state == FORWARD_WAIT) & ~fft_busy;
  assign inverse_start = active & ~abort & (process_state == INVERSE_WAIT) & ~fft_busy;
  assign fft_start = replica_start | forward_start | inverse_start;
  assign fft_inverse = inverse_start;
  assign fft_replica = replica_start;
  assign fft_product_cg = forward_start & coherent_2ms_q & ~millisecond;

  assign fft_abort = abort;
  assign loader_abort = abort | slot_end_now;

  // scale the interval power
  assign second_ms = coherent_2ms_q & millisecond;
  assign exponent_first = exponent_first_q;
  assign power_store = nc_pointer;
  assign first_interval = interval == 4'd0;
  // Register the power shift, which is read after inverse pass 11 has started
  assign exponent_total = {1'b0, exponent_interval} + {1'b0, fft_exponent};
  assign power_shift_next = $signed({2'd0, power_shift_q}) - $signed({1'b0, exponent_total, 1'b0});

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n)
      power_shift <= '0;
    else
      power_shift <= power_shift_next;
  end

  // hand the finished bin to the peak scan
  assign scan_push = bin_end & last_interval;
  assign push_slot = active_slot;
  assign push_satellite = active_satellite;
  assign push_doppler_index = bin_index;
  assign push_epoch = epoch_q;
  assign push_threshold = threshold_q;
  assign push_window_start = window_start_q;
  assign push_window_length = window_length_q;
  assign push_store = nc_pointer;

  // report the slot end
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_end_valid <= 1'b0;
      slot_end_slot <= '0;
      slot_end_complete <= 1'b0;
    end else begin
      slot_end_valid <= slot_end_now;
      if (slot_end_now) begin
        slot_end_slot <= active_slot;
        slot_end_complete <= bin_index == doppler_count_q;
      end
    end
  end

  // measure transforms, both end cycles included
  assign transform_value = increment(transform_count);

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      transform_run <= 1'b0;
      transform_count <= '0;
      transform_last <= '0;
      transform_max <= '0;
    end else begin
      if (transform_run)
        transform_count <= increment(transform_count);
      if (fft_first_read) begin
        transform_run <= 1'b1;
        transform_count <= 32'd1;
      end
      if (fft_abort || fft_done)
        transform_run <= 1'b0;
      if (counter_clear) begin
        transform_last <= '0;
        transform_max <= '0;
      end else if (transform_run && fft_done && !fft_abort) begin
        transform_last <= transform_value;
        if (transform_count >= transform_max && transform_max != 32'hffff_ffff)
          transform_max <= transform_value;
      end
    end
  end

  // Measure slot setup, both end cycles included. The transform end arrives
  // a cycle after the last write, so the count already holds that cycle.
  assign setup_value = setup_count;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      setup_run <= 1'b0;
      setup_seen <= 1'b0;
      setup_count <= '0;
      setup_last <= '0;
      setup_max <= '0;
    end else begin
      if (take_fire)
        setup_seen <= 1'b0;
      if (setup_run)
        setup_count <= increment(setup_count);
      if (active && !setup_seen && replica_request_valid) begin
        setup_seen <= 1'b1;
        setup_run <= 1'b1;
        setup_count <= 32'd1;
      end
      if (abort || (setup_state == SETUP_RUN && fft_done))
        setup_run <= 1'b0;
      if (counter_clear) begin
        setup_last <= '0;
        setup_max <= '0;
      end else if (setup_run && setup_state == SETUP_RUN && fft_done && !abort) begin
        setup_last <= setup_value;
        if (setup_value > setup_max)
          setup_max <= setup_value;
      end
    end
  end

  // Measure the hand-off from the aborting detection to the next slot's
  // first replay request. The abort acts a cycle after the detection, which
  // the count starts from. Without a take within 16 cycles there is no slot
  // to hand to, and the measurement is dropped.
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      handoff_run <= 1'b0;
      handoff_taken <= 1'b0;
      handoff_count <= '0;
      handoff_last <= '0;
      handoff_max <= '0;
    end else begin
      if (handoff_run)
        handoff_count <= increment(handoff_count);
      if (handoff_run && take_fire)
        handoff_taken <= 1'b1;
      if (handoff_run && !handoff_taken && handoff_count == 32'd16)
        handoff_run <= 1'b0;
      if (handoff_run && handoff_taken && replay_request_valid)
        handoff_run <= 1'b0;
      if (abort) begin
        handoff_run <= 1'b1;
        handoff_taken <= 1'b0;
        handoff_count <= 32'd2;
      end
      if (counter_clear) begin
        handoff_last <= '0;
        handoff_max <= '0;
      end else if (handoff_run && handoff_taken && replay_request_valid) begin
        handoff_last <= handoff_count;
        if (handoff_count > handoff_max)
          handoff_max <= handoff_count;
      end
    end
  end

  // count the decisions
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n)
      bin_count <= '0;
    else if (counter_clear)
      bin_count <= '0;
    else if (decision_valid)
      bin_count <= increment(bin_count);
  end

endmodule
