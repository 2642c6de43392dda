// Search slot scheduler

module acq_scheduler #(
  parameter int SLOTS = 16
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        engine_enable,

  input  logic        slot_write,
  input  logic        slot_read,
  input  logic [4:0]  slot_index,
  input  logic [3:0]  slot_offset,
  input  logic [31:0] slot_wdata,
  output logic        slot_read_valid,
  output logic [31:0] slot_rdata,

  output logic        take_valid,
  input  logic        take_ready,
  output logic [4:0]  take_slot,
  output logic [7:0]  take_satellite,
  output logic [3:0]  take_channel,
  output logic [15:0] take_epoch,
  output logic [31:0] take_doppler_start,
  output logic [31:0] take_doppler_step,
  output logic [9:0]  take_doppler_count,
  output logic        take_coherent_2ms,
  output logic [3:0]  take_noncoherent_count,
  output logic [5:0]  take_power_shift,
  output logic [15:0] take_threshold,
  output logic [10:0] take_window_start,
  output logic [10:0] take_window_length,
  output logic        stop_request,

  input  logic        slot_end_valid,
  input  logic [4:0]  slot_end_slot,
  input  logic        slot_end_complete,

  input  logic        decision_valid,
  input  logic        decision_detect,
  input  logic [4:0]  decision_slot,
  input  logic [7:0]  decision_satellite,

  output logic        any_ready,
  output logic        engaged,
  output logic        slot_left
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_READY = 3'd1;
  localparam logic [2:0] STATE_ACTIVE = 3'd2;
  localparam logic [2:0] STATE_DONE = 3'd3;
  localparam logic [2:0] STATE_DETECTED = 3'd4;
  localparam logic [2:0] STATE_RETIRED = 3'd5;

  localparam logic [3:0] OFFSET_CONTROL = 4'd0;
  localparam logic [3:0] OFFSET_SATELLITE = 4'd1;
  localparam logic [3:0] OFFSET_WINDOW = 4'd2;
  localparam logic [3:0] OFFSET_DOPPLER_START = 4'd3;
  localparam logic [3:0] OFFSET_DOPPLER_STEP = 4'd4;
  localparam logic [3:0] OFFSET_DOPPLER_COUNT = 4'd5;
  localparam logic [3:0] OFFSET_THRESHOLD = 4'd6;
  localparam logic [3:0] OFFSET_EPOCH = 4'd7;
  localparam logic [3:0] OFFSET_STATUS = 4'd8;

  // Tournament sizes: pairs in the first two stages, up to eight in the last
  localparam int PAIRS1 = (SLOTS + 1) / 2;
  localparam int PAIRS2 = (PAIRS1 + 1) / 2;

  // The pick carries {eligible, priority, inverted uncertainty, slot}
  localparam int KEY_BITS = 13;
  localparam int ENTRY_BITS = KEY_BITS + 5;
  localparam int SETTINGS_BITS = 163;

  typedef struct packed {
    logic [3:0]  priority_level;
    logic        coherent_2ms;
    logic [3:0]  noncoherent_count;
    logic [5:0]  power_shift;
    logic [3:0]  channel;
    logic [7:0]  satellite;
    logic [7:0]  uncertainty;
    logic [10:0] window_start;
    logic [10:0] window_length;
    logic [31:0] doppler_start;
    logic [31:0] doppler_step;
    logic [9:0]  doppler_count;
    logic [15:0] threshold;
    logic [15:0] epoch;
  } settings_t;

  typedef struct packed {
    logic        coherent_2ms;
    logic [3:0]  noncoherent_count;
    logic [5:0]  power_shift;
    logic [3:0]  channel;
    logic [7:0]  satellite;
    logic [10:0] window_start;
    logic [10:0] window_length;
    logic [31:0] doppler_start;
    logic [31:0] doppler_step;
    logic [9:0]  doppler_count;
    logic [15:0] threshold;
    logic [15:0] epoch;
  } take_t;

  function automatic logic [ENTRY_BITS-1:0] better(
    input logic [ENTRY_BITS-1:0] lower,
    input logic [ENTRY_BITS-1:0] upper
  );
    // Keep the lower slot index on a tie
    if (upper[ENTRY_BITS-1:5] > lower[ENTRY_BITS-1:5]) begin
      return upper;
    end
    return lower;
  endfunction

  logic                  gated_clock;
  logic                  unit_enable;
  logic [2:0]            activity;

  logic [18:0]           control_field [SLOTS];
  logic [15:0]           satellite_field [SLOTS];
  logic [21:0]           window_field [SLOTS];
  logic [31:0]           doppler_start_field [SLOTS];
  logic [31:0]           doppler_step_field [SLOTS];
  logic [9:0]            doppler_count_field [SLOTS];
  logic [15:0]           threshold_field [SLOTS];
  logic [15:0]           epoch_field [SLOTS];
  settings_t             slot_settings [SLOTS];
  logic [2:0]            slot_state [SLOTS];
  logic [2:0]            state_next [SLOTS];
  logic [SLOTS-1:0]      write_hit;
  logic [SLOTS-1:0]      ready_vector;
  logic [SLOTS-1:0]      live_now;
  logic [SLOTS-1:0]      live_previous;
  logic [SLOTS-1:0]      take_onehot;

  logic [4:0]            engaged_slot;
  logic [7:0]            engaged_satellite;
  logic [7:0]            running_satellite;
  logic                  stop_pending;
  logic                  take;
  logic                  detection;
  logic                  abort;
  logic                  control_write;
  logic                  stop_write;
  logic [2:0]            settle;

  logic [ENTRY_BITS-1:0] candidate [PAIRS1*2];
  logic [ENTRY_BITS-1:0] stage1 [PAIRS1];
  logic [ENTRY_BITS-1:0] stage1_padded [PAIRS2*2];
  logic [ENTRY_BITS-1:0] stage2 [PAIRS2];
  logic [ENTRY_BITS-1:0] stage2_padded [8];
  logic [ENTRY_BITS-1:0] pick_next;
  logic [ENTRY_BITS-1:0] pick;

  logic [SLOTS-1:0]      select_onehot;
  settings_t             selected;
  logic [2:0]            selected_state;
  settings_t             read_settings;
  logic [2:0]            read_state;
  logic                  read_format;
  logic [31:0]           read_word;
  logic                  wdata_satellite_match;
  logic [SLOTS-1:0]      satellite_match;

  take_t                 take_settings;
  logic [4:0]            take_loaded_slot;
  logic                  take_loaded_valid;
  logic                  take_fresh;
  logic                  take_slot_ready;
  logic                  access_write;
  logic                  access_read;
  logic [4:0]            access_index;
  logic [SLOTS-1:0]      access_onehot;
  logic [15:0]           access_field;
  logic                  pick_written;
  logic                  take_written;

  // Events that change the table, the tree or the take register
  assign take = take_valid && take_ready;
  assign detection = decision_valid && decision_detect;
  assign unit_enable = slot_write || slot_read || take || slot_end_valid || detection || (activity != 3'd0);

  // Gate the unit clock when nothing changes
  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (unit_enable || !reset_n),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // Keep the clock for the tree and the take register after each event
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      activity <= 3'd5;
    end else if (slot_write || slot_read || take || slot_end_valid || detection) begin
      activity <= 3'd5;
    end else begin
      activity <= activity - 3'd1;
    end
  end

  // Register firmware accesses with their slot decoded, and apply them a
  // cycle later. The offset and data stay stable until the next access.
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      access_write <= 1'b0;
      access_read <= 1'b0;
    end else begin
      access_write <= slot_write;
      access_read <= slot_read;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (slot_write || slot_read) begin
      access_index <= slot_index;
      for (int i = 0; i < SLOTS; i++) begin
        access_onehot[i] <= slot_index == i[4:0];
      end
      for (int f = 0; f < 16; f++) begin
        access_field[f] <= slot_offset == f[3:0];
      end
    end
  end

  // Decode firmware writes
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      write_hit[i] = access_write && access_onehot[i];
    end
  end

  assign control_write = access_write && access_field[OFFSET_CONTROL];
  assign stop_write = control_write && !slot_wdata[0] && engaged && (access_index == engaged_slot);

  // Satellite of the bin in flight, including a take in this cycle
  assign running_satellite = take ? take_settings.satellite : engaged_satellite;
  assign abort = detection && engaged && (engaged_satellite == decision_satellite);

  // Compare the written satellite once, ahead of the per-slot select
  assign wdata_satellite_match = (slot_wdata[7:0] == decision_satellite);

  // Apply a write, then a take, a slot end and a detection
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      state_next[i] = slot_state[i];
      satellite_match[i] = (slot_settings[i].satellite == decision_satellite);
      if (write_hit[i] && access_field[OFFSET_SATELLITE]) begin
        satellite_match[i] = wdata_satellite_match;
      end
      if (write_hit[i] && control_write && slot_wdata[0] && (slot_state[i] != STATE_READY) && (slot_state[i] != STATE_ACTIVE)) begin
        state_next[i] = STATE_READY;
      end
      if (write_hit[i] && control_write && !slot_wdata[0] && (slot_state[i] == STATE_READY)) begin
        state_next[i] = STATE_IDLE;
      end
      if (take && (take_loaded_slot == i[4:0])) begin
        state_next[i] = STATE_ACTIVE;
      end
      if (slot_end_valid && (slot_end_slot == i[4:0]) && (state_next[i] == STATE_ACTIVE)) begin
        state_next[i] = slot_end_complete ? STATE_DONE : STATE_IDLE;
      end
      if (detection && (decision_slot == i[4:0])) begin
        state_next[i] = STATE_DETECTED;
      end else if (detection && (state_next[i] == STATE_READY) && satellite_match[i]) begin
        state_next[i] = STATE_RETIRED;
      end else if (detection && (state_next[i] == STATE_ACTIVE) && (running_satellite == decision_satellite)) begin
        state_next[i] = STATE_RETIRED;
      end
    end
  end

  // Slot table
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        control_field[i] <= '0;
        satellite_field[i] <= '0;
        window_field[i] <= '0;
        doppler_start_field[i] <= '0;
        doppler_step_field[i] <= '0;
        doppler_count_field[i] <= '0;
        threshold_field[i] <= '0;
        epoch_field[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (write_hit[i] && access_field[OFFSET_CONTROL]) begin
          control_field[i] <= {slot_wdata[7:4], slot_wdata[8], slot_wdata[15:12], slot_wdata[21:16], slot_wdata[27:24]};
        end
        if (write_hit[i] && access_field[OFFSET_SATELLITE]) begin
          satellite_field[i] <= {slot_wdata[7:0], slot_wdata[15:8]};
        end
        if (write_hit[i] && access_field[OFFSET_WINDOW]) begin
          window_field[i] <= {slot_wdata[10:0], slot_wdata[26:16]};
        end
        if (write_hit[i] && access_field[OFFSET_DOPPLER_START]) begin
          doppler_start_field[i] <= slot_wdata;
        end
        if (write_hit[i] && access_field[OFFSET_DOPPLER_STEP]) begin
          doppler_step_field[i] <= slot_wdata;
        end
        if (write_hit[i] && access_field[OFFSET_DOPPLER_COUNT]) begin
          doppler_count_field[i] <= slot_wdata[9:0];
        end
        if (write_hit[i] && access_field[OFFSET_THRESHOLD]) begin
          threshold_field[i] <= slot_wdata[15:0];
        end
        if (write_hit[i] && access_field[OFFSET_EPOCH]) begin
          epoch_field[i] <= slot_wdata[15:0];
        end
      end
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_state[i] <= STATE_IDLE;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (state_next[i] != slot_state[i]) begin
          slot_state[i] <= state_next[i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_settings[i] = {control_field[i], satellite_field[i], window_field[i], doppler_start_field[i], doppler_step_field[i], doppler_count_field[i], threshold_field[i], epoch_field[i]};
    end
  end

  // State summaries
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      ready_vector[i] = (slot_state[i] == STATE_READY);
      live_now[i] = (slot_state[i] == STATE_READY) || (slot_state[i] == STATE_ACTIVE);
    end
  end

  assign any_ready = |ready_vector;

  // Flag a slot leaving the ready or active state from the registered states
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      live_previous <= '0;
      slot_left <= 1'b0;
    end else begin
      live_previous <= live_now;
      slot_left <= |(live_previous & ~live_now);
    end
  end

  // Active slot and stop request
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      engaged <= 1'b0;
      engaged_slot <= '0;
      engaged_satellite <= '0;
    end else if (take) begin
      engaged <= 1'b1;
      engaged_slot <= take_loaded_slot;
      engaged_satellite <= take_settings.satellite;
    end else if (slot_end_valid || abort) begin
      engaged <= 1'b0;
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      stop_pending <= 1'b0;
    end else if (take || slot_end_valid || abort) begin
      stop_pending <= 1'b0;
    end else if (stop_write) begin
      stop_pending <= 1'b1;
    end
  end

  assign stop_request = stop_pending;

  // Form the tree entries, leaving out the active satellite
  always_comb begin
    for (int i = 0; i < PAIRS1 * 2; i++) begin
      candidate[i] = '0;
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (ready_vector[i] && !(engaged && (slot_settings[i].satellite == engaged_satellite))) begin
        candidate[i] = {1'b1, slot_settings[i].priority_level, ~slot_settings[i].uncertainty, i[4:0]};
      end
    end
  end

  // Pick, stage 1
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int g = 0; g < PAIRS1; g++) begin
        stage1[g] <= '0;
      end
    end else begin
      for (int g = 0; g < PAIRS1; g++) begin
        stage1[g] <= better(candidate[2*g], candidate[2*g+1]);
      end
    end
  end

  // Pick, stage 2
  always_comb begin
    for (int g = 0; g < PAIRS2 * 2; g++) begin
      stage1_padded[g] = '0;
    end
    for (int g = 0; g < PAIRS1; g++) begin
      stage1_padded[g] = stage1[g];
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int g = 0; g < PAIRS2; g++) begin
        stage2[g] <= '0;
      end
    end else begin
      for (int g = 0; g < PAIRS2; g++) begin
        stage2[g] <= better(stage1_padded[2*g], stage1_padded[2*g+1]);
      end
    end
  end

  // Pick, stage 3
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      stage2_padded[g] = '0;
    end
    for (int g = 0; g < PAIRS2; g++) begin
      stage2_padded[g] = stage2[g];
    end
  end

  assign pick_next = better(better(better(stage2_padded[0], stage2_padded[1]), better(stage2_padded[2], stage2_padded[3])),
                             better(better(stage2_padded[4], stage2_padded[5]), better(stage2_padded[6], stage2_padded[7])));

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      pick <= '0;
    end else begin
      pick <= pick_next;
    end
  end

  // Share one slot multiplexer between register reads and the take register.
  // Decode its select a cycle ahead, so that it follows the access slot in
  // access_read and the pick otherwise, straight from a register.
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      select_onehot <= SLOTS'(1);
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        select_onehot[i] <= slot_read ? (slot_index == i[4:0]) : (pick_next[4:0] == i[4:0]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      take_onehot[i] = (take_loaded_slot == i[4:0]);
    end
  end

  always_comb begin
    selected = '0;
    selected_state = '0;
    for (int i = 0; i < SLOTS; i++) begin
      selected = selected | (slot_settings[i] & {SETTINGS_BITS{select_onehot[i]}});
      selected_state = selected_state | (slot_state[i] & {3{select_onehot[i]}});
    end
  end

  // Capture the read slot, and format its word a cycle later. The format
  // step relies on slot_offset, which holds until the next access.
  always_ff @(posedge gated_clock) begin
    if (access_read) begin
      read_settings <= selected;
      read_state <= selected_state;
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_format <= 1'b0;
    end else begin
      read_format <= access_read;
    end
  end

  // Format the slot register word
  always_comb begin
    read_word = '0;
    case (slot_offset)
      OFFSET_CONTROL: begin
        read_word[0] = (read_state == STATE_READY) || (read_state == STATE_ACTIVE);
        read_word[7:4] = read_settings.priority_level;
        read_word[8] = read_settings.coherent_2ms;
        read_word[15:12] = read_settings.noncoherent_count;
        read_word[21:16] = read_settings.power_shift;
        read_word[27:24] = read_settings.channel;
      end
      OFFSET_SATELLITE: begin
        read_word[7:0] = read_settings.satellite;
        read_word[15:8] = read_settings.uncertainty;
      end
      OFFSET_WINDOW: begin
        read_word[10:0] = read_settings.window_start;
        read_word[26:16] = read_settings.window_length;
      end
      OFFSET_DOPPLER_START: begin
        read_word = read_settings.doppler_start;
      end
      OFFSET_DOPPLER_STEP: begin
        read_word = read_settings.doppler_step;
      end
      OFFSET_DOPPLER_COUNT: begin
        read_word[9:0] = read_settings.doppler_count;
      end
      OFFSET_THRESHOLD: begin
        read_word[15:0] = read_settings.threshold;
      end
      OFFSET_EPOCH: begin
        read_word[15:0] = read_settings.epoch;
      end
      OFFSET_STATUS: begin
        read_word[2:0] = read_state;
      end
      default: begin
        read_word = '0;
      end
    endcase
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_rdata <= '0;
    end else if (read_format) begin
      slot_rdata <= read_word;
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_read_valid <= 1'b0;
    end else begin
      slot_read_valid <= read_format;
    end
  end

  // Load the picked slot's settings, except in a register read cycle
  assign pick_written = access_write && (access_index == pick[4:0]);
  assign take_written = access_write && (access_index == take_loaded_slot);

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      take_settings <= '0;
    end else if (!access_read) begin
      take_settings.coherent_2ms <= selected.coherent_2ms;
      take_settings.noncoherent_count <= selected.noncoherent_count;
      take_settings.power_shift <= selected.power_shift;
      take_settings.channel <= selected.channel;
      take_settings.satellite <= selected.satellite;
      take_settings.window_start <= selected.window_start;
      take_settings.window_length <= selected.window_length;
      take_settings.doppler_start <= selected.doppler_start;
      take_settings.doppler_step <= selected.doppler_step;
      take_settings.doppler_count <= selected.doppler_count;
      take_settings.threshold <= selected.threshold;
      take_settings.epoch <= selected.epoch;
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      take_loaded_slot <= '0;
      take_loaded_valid <= 1'b0;
      take_fresh <= 1'b0;
    end else if (!access_read) begin
      take_loaded_slot <= pick[4:0];
      take_loaded_valid <= pick[ENTRY_BITS-1];
      take_fresh <= !pick_written;
    end else if (take_written) begin
      take_fresh <= 1'b0;
    end
  end

  // Hold takes after a normal slot end until the tree has settled without it
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      settle <= 3'd0;
    end else if (slot_end_valid) begin
      settle <= 3'd4;
    end else if ((settle != 3'd0) && !((settle == 3'd1) && access_read)) begin
      settle <= settle - 3'd1;
    end
  end

  // Offer the loaded slot while its live state is still ready. No take is
  // offered in a detection cycle, which keeps the satellite compare off the
  // take; the retired slots are no longer ready in the next cycle.
  assign take_slot_ready = |(ready_vector & take_onehot);

  assign take_valid = engine_enable
                   && take_loaded_valid
                   && take_fresh
                   && take_slot_ready
                   && (settle == 3'd0)
                   && !engaged
                   && !slot_end_valid
                   && !take_written
                   && !detection;

  assign take_slot = take_loaded_slot;
  assign take_satellite = take_settings.satellite;
  assign take_channel = take_settings.channel;
  assign take_epoch = take_settings.epoch;
  assign take_doppler_start = take_settings.doppler_start;
  assign take_doppler_step = take_settings.doppler_step;
  assign take_doppler_count = take_settings.doppler_count;
  assign take_coherent_2ms = take_settings.coherent_2ms;
  assign take_noncoherent_count = take_settings.noncoherent_count;
  assign take_power_shift = take_settings.power_shift;
  assign take_threshold = take_settings.threshold;
  assign take_window_start = take_settings.window_start;
  assign take_window_length = take_settings.window_length;

endmodule
