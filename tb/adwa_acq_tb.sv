// Adwa-ACQ top-level testbench

`timescale 1ns/1ps

module adwa_acq_tb;

  // Register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] IRQ_STATUS = 16'h0003;
  localparam logic [15:0] IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] CONFIG = 16'h0005;
  localparam logic [15:0] TRANSFORM_LAST = 16'h0010;
  localparam logic [15:0] TRANSFORM_MAX = 16'h0011;
  localparam logic [15:0] HANDOFF_LAST = 16'h0012;
  localparam logic [15:0] HANDOFF_MAX = 16'h0013;
  localparam logic [15:0] SETUP_LAST = 16'h0014;
  localparam logic [15:0] SETUP_MAX = 16'h0015;
  localparam logic [15:0] BIN_COUNT = 16'h0016;
  localparam logic [15:0] COUNTER_CLEAR = 16'h0017;
  localparam logic [15:0] TWIDDLE = 16'h0100;
  localparam logic [15:0] SLOT_BASE = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'hADA0_0100;

  // Slot register offsets and states
  localparam int SLOT_CONTROL = 0;
  localparam int SLOT_SATELLITE = 1;
  localparam int SLOT_WINDOW = 2;
  localparam int SLOT_DOPPLER_START = 3;
  localparam int SLOT_DOPPLER_STEP = 4;
  localparam int SLOT_DOPPLER_COUNT = 5;
  localparam int SLOT_THRESHOLD = 6;
  localparam int SLOT_EPOCH = 7;
  localparam int SLOT_STATUS = 8;
  localparam int IDLE = 0;
  localparam int READY = 1;
  localparam int ACTIVE = 2;
  localparam int DONE = 3;
  localparam int DETECTED = 4;
  localparam int RETIRED = 5;

  // Limits of the specification
  localparam int BIN_LIMIT = 26000;
  localparam int TRANSFORM_LIMIT = 11600;
  localparam int HANDOFF_LIMIT = 6;
  localparam int SETUP_LIMIT = 12400;
  localparam int TRANSFORM_FLOOR = 11 * 1024;
  localparam int SCAN_FLOOR = 2048;
  localparam real RESET_NS = 160.0;
  localparam int FABRIC_RELEASE_EDGES = 5;
  localparam int COMPUTE_RESET_EDGES = 3;
  localparam int REPLICA_STALL_BEAT = 24;

  // Peak scan timing at the result port. The monitor sees a bin's header SCAN_LATENCY
  // edges after its bin ends, when the scan is idle and the queue empty. A decision that
  // waits for room comes ROOM_LATENCY cycles after the cycle that releases result_ready.
  localparam int SCAN_LATENCY = 2056;
  localparam int ROOM_LATENCY = 2;
  localparam int SAMPLE_RELEASE = 16000;

  localparam int MAX_SLOTS = 32;
  localparam int MAX_RECORDS = 512;
  localparam int EXPECT_LINES = 32 * 1024 * 3;
  localparam logic [63:0] NO_WORD = 64'hdead_0bad_dead_0bad;

  // Run selection
  string test_name = "workload";
  bit    failed = 1'b0;
  bit    trace = 1'b0;
  int    seed = 1;
  real   compute_period = 8.138;
  real   fabric_period = 10.0;
  real   fabric_phase = 0.0;
  string scenario;
  int    random_state = 1;

  // Clocks and resets
  logic compute_clk = 1'b0;
  logic fabric_clk = 1'b0;
  // The reset_start run holds both resets low from time zero, so they start low and never fall
  logic compute_rst_n = !$test$plusargs("test=reset_start");
  logic fabric_rst_n = !$test$plusargs("test=reset_start");
  logic armed = 1'b0;
  int   armed_fabric_cycles = 0;
  int   fabric_release_edges = 0;
  int   compute_reset_edges = 0;

  // Design ports
  logic         replay_request_valid;
  logic         replay_request_ready;
  logic [3:0]   replay_request_channel;
  logic [15:0]  replay_request_epoch;
  logic         replay_valid;
  logic         replay_ready;
  logic [63:0]  replay_data;
  logic         replica_request_valid;
  logic         replica_request_ready;
  logic [7:0]   replica_request_satellite;
  logic         replica_valid;
  logic         replica_ready;
  logic [31:0]  replica_data;
  logic         result_valid;
  logic         result_ready;
  logic [63:0]  result_data;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         irq;
  logic [127:0] capture_in_data;
  logic [15:0]  capture_in_byte_enable;
  logic         capture_in_valid;
  logic [127:0] capture_out_data;
  logic [15:0]  capture_out_byte_enable;
  logic         capture_out_valid;
  logic [7:0]   scan_out;

  // Bench model controls
  int     replay_ready_percent = 100;
  int     replay_valid_percent = 100;
  logic   replay_hold_request = 1'b0;
  logic   replay_hold_beats = 1'b0;
  int     replay_stall_request = -1;
  int     replay_stall_beat = 100;
  int     replay_accepted;
  int     replay_outstanding;
  int     replay_beat;
  int     replica_ready_percent = 100;
  int     replica_valid_percent = 100;
  logic   replica_hold_request = 1'b0;
  logic   replica_hold_beats = 1'b0;
  int     replica_accepted;
  int     replica_outstanding;
  int     replica_beat;
  int     result_ready_percent = 100;
  logic   result_hold = 1'b0;
  int     results_taken;
  int     acknowledges;
  int     compute_reset_cycles;
  longint capture_beats;

  adwa_acq dut (
    .compute_clk               (compute_clk),
    .compute_rst_n             (compute_rst_n),
    .fabric_clk                (fabric_clk),
    .fabric_rst_n              (fabric_rst_n),
    .scan_enable               (1'b0),
    .test_mode                 (1'b0),
    .scan_in                   (8'h00),
    .scan_out                  (scan_out),
    .replay_request_valid      (replay_request_valid),
    .replay_request_ready      (replay_request_ready),
    .replay_request_channel    (replay_request_channel),
    .replay_request_epoch      (replay_request_epoch),
    .replay_valid              (replay_valid),
    .replay_ready              (replay_ready),
    .replay_data               (replay_data),
    .replica_request_valid     (replica_request_valid),
    .replica_request_ready     (replica_request_ready),
    .replica_request_satellite (replica_request_satellite),
    .replica_valid             (replica_valid),
    .replica_ready             (replica_ready),
    .replica_data              (replica_data),
    .result_valid              (result_valid),
    .result_ready              (result_ready),
    .result_data               (result_data),
    .reg_req                   (reg_req),
    .reg_ack                   (reg_ack),
    .reg_we                    (reg_we),
    .reg_addr                  (reg_addr),
    .reg_wdata                 (reg_wdata),
    .reg_rdata                 (reg_rdata),
    .irq                       (irq),
    .capture_in_data           (capture_in_data),
    .capture_in_byte_enable    (capture_in_byte_enable),
    .capture_in_valid          (capture_in_valid),
    .capture_out_data          (capture_out_data),
    .capture_out_byte_enable   (capture_out_byte_enable),
    .capture_out_valid         (capture_out_valid)
  );

  replay_source u_replay (
    .clock           (compute_clk),
    .reset_n         (compute_rst_n),
    .request_valid   (replay_request_valid),
    .request_ready   (replay_request_ready),
    .request_channel (replay_request_channel),
    .request_epoch   (replay_request_epoch),
    .beat_valid      (replay_valid),
    .beat_ready      (replay_ready),
    .beat_data       (replay_data),
    .seed            (seed * 7 + 1),
    .ready_percent   (replay_ready_percent),
    .valid_percent   (replay_valid_percent),
    .hold_request    (replay_hold_request),
    .hold_beats      (replay_hold_beats),
    .stall_request   (replay_stall_request),
    .stall_at_beat   (replay_stall_beat),
    .accepted_count  (replay_accepted),
    .outstanding     (replay_outstanding),
    .beat_number     (replay_beat)
  );

  replica_source u_replica (
    .clock             (compute_clk),
    .reset_n           (compute_rst_n),
    .request_valid     (replica_request_valid),
    .request_ready     (replica_request_ready),
    .request_satellite (replica_request_satellite),
    .beat_valid        (replica_valid),
    .beat_ready        (replica_ready),
    .beat_data         (replica_data),
    .seed              (seed * 11 + 3),
    .ready_percent     (replica_ready_percent),
    .valid_percent     (replica_valid_percent),
    .hold_request      (replica_hold_request),
    .hold_beats        (replica_hold_beats),
    .accepted_count    (replica_accepted),
    .outstanding       (replica_outstanding),
    .beat_number       (replica_beat)
  );

  result_sink u_sink (
    .clock         (compute_clk),
    .reset_n       (compute_rst_n),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .seed          (seed * 13 + 5),
    .ready_percent (result_ready_percent),
    .hold_ready    (result_hold),
    .armed         (armed),
    .taken_count   (results_taken)
  );

  register_master u_master (
    .clock                (fabric_clk),
    .reset_n              (fabric_rst_n),
    .compute_reset_n      (compute_rst_n),
    .armed                (armed),
    .request              (reg_req),
    .write_enable         (reg_we),
    .address              (reg_addr),
    .write_data           (reg_wdata),
    .acknowledge          (reg_ack),
    .read_data            (reg_rdata),
    .acknowledge_count    (acknowledges),
    .compute_reset_cycles (compute_reset_cycles)
  );

  capture_traffic u_capture (
    .clock          (fabric_clk),
    .seed           (seed * 17 + 9),
    .in_data        (capture_in_data),
    .in_byte_enable (capture_in_byte_enable),
    .in_valid       (capture_in_valid),
    .out_data       (capture_out_data),
    .out_byte_enable(capture_out_byte_enable),
    .out_valid      (capture_out_valid),
    .beats_checked  (capture_beats)
  );

  // ---------------------------------------------------------------------------
  // Vectors

  logic [31:0] twiddle_table [0:255];
  logic [31:0] slot_file [0:MAX_SLOTS*8-1];
  logic [63:0] expect_words [0:EXPECT_LINES-1];
  int          expect_base [0:MAX_SLOTS-1];

  // ---------------------------------------------------------------------------
  // Scheduler model

  logic [31:0] programmed [0:MAX_SLOTS-1][0:7];
  int          state [0:MAX_SLOTS-1];
  int          slot_count = 24;
  bit          engine_enabled = 1'b0;
  bit          slot_in_search [0:MAX_SLOTS-1];

  int          record_total = 0;
  int          record_head = 0;
  int          record_slot [0:MAX_RECORDS-1];
  logic [31:0] record_candidates [0:MAX_RECORDS-1];
  logic [7:0]  record_satellite [0:MAX_RECORDS-1];
  longint      record_take [0:MAX_RECORDS-1];
  int          record_requests [0:MAX_RECORDS-1];
  int          record_next_bin [0:MAX_RECORDS-1];
  bit          record_closed [0:MAX_RECORDS-1];
  bit          record_stopped [0:MAX_RECORDS-1];
  int          record_stop_bins [0:MAX_RECORDS-1];
  longint      record_last_word [0:MAX_RECORDS-1];

  // Result stream position
  int          word_phase = 0;
  int          word_record = -1;
  int          word_slot = 0;
  int          word_bin = 0;
  int          bins_reported = 0;
  int          detections_seen = 0;
  int          model_events = 0;

  // Interrupt status as the model sees it
  bit          irq_detection = 0;
  bit          irq_slot_ended = 0;
  bit          irq_access_error = 0;
  logic [3:0]  irq_enable_model = 4'h0;
  bit          irq_known = 1'b0;
  bit          irq_value = 1'b0;
  longint      irq_known_since = 0;

  // Figures
  longint      cycle = 0;
  longint      fabric_cycle = 0;
  int          bin_interval_max = 0;
  int          bin_interval_min = 0;
  int          bin_intervals = 0;
  bit          measure_bins = 1'b0;
  int          handoff_port_max = 0;
  int          handoff_port_last = -1;
  int          handoffs_measured = 0;
  int          handoffs_expected = 0;
  longint      setup_port_max = 0;
  int          setups_measured = 0;

  // Hand-off tracking
  bit          handoff_armed = 1'b0;
  longint      handoff_decision = 0;
  int          handoff_slot = -1;
  bit          handoff_request_held = 1'b0;
  longint      last_abort_decision = -100;

  // Source policies of the detect run
  bit          abort_policy = 1'b0;
  bit          abort_engaged = 1'b0;
  int          abort_kind = 0;
  int          abort_engaged_kind = 0;
  longint      abort_release = 0;
  int          abort_holds = 0;
  int          abort_stalls = 0;
  int          abort_replica_stalls = 0;
  int          abort_drain_stalls = 0;
  bit          drain_watch = 1'b0;
  int          drain_requests = 0;
  longint      header_cycle = 0;
  logic [31:0] abort_slots = '0;

  bit          master_busy = 1'b0;

  // Backpressure case bookkeeping
  int          rewrite_record = -1;

  // Port history
  logic        last_replay_request_valid = 1'b0;
  logic        last_replay_request_accepted = 1'b0;
  logic [19:0] last_replay_fields = '0;
  bit          replay_fields_fresh = 1'b1;
  longint      replay_rise = 0;
  longint      replay_complete = 0;
  logic        last_replica_request_valid = 1'b0;
  logic        last_replica_request_accepted = 1'b0;
  logic [7:0]  last_replica_fields = '0;
  bit          replica_fields_fresh = 1'b1;
  logic        last_result_valid = 1'b0;
  logic        last_result_taken = 1'b0;
  bit          monitor_started = 1'b0;

  typedef struct {
    longint rise;
    longint accepted;
    logic [3:0] channel;
    logic [15:0] epoch;
  } replay_request_t;
  replay_request_t unassigned [$];

  // ---------------------------------------------------------------------------
  // Functions

  task automatic fail(string text);
    if (failed)
      forever
        #1000.0;
    failed = 1'b1;
    $display("ERROR %0t %s: %s", $realtime, test_name, text);
    $display("BENCH FAIL");
    $finish;

    // Stop the calling process too, since the simulator ends only after this time step
    forever
      #1000.0;
  endtask

  function automatic int next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >>> 17;
    random_state ^= random_state << 5;
    return random_state & 32'h7fff_ffff;
  endfunction

  function automatic int random_range(int low, int high);
    return low + next_random() % (high - low + 1);
  endfunction

  function automatic logic [7:0] satellite_of(int s);
    return programmed[s][SLOT_SATELLITE][7:0];
  endfunction

  function automatic int priority_of(int s);
    return int'(programmed[s][SLOT_CONTROL][7:4]);
  endfunction

  function automatic int uncertainty_of(int s);
    return int'(programmed[s][SLOT_SATELLITE][15:8]);
  endfunction

  function automatic int bins_of(int s);
    return int'(slot_file[s*8+SLOT_DOPPLER_COUNT][9:0]) + 1;
  endfunction

  function automatic int milliseconds_of(int s);
    return (slot_file[s*8+SLOT_CONTROL][8] ? 2 : 1) * (int'(slot_file[s*8+SLOT_CONTROL][15:12]) + 1);
  endfunction

  function automatic logic [3:0] channel_of(int s);
    return slot_file[s*8+SLOT_CONTROL][27:24];
  endfunction

  function automatic logic [15:0] epoch_of(int s);
    return slot_file[s*8+SLOT_EPOCH][15:0];
  endfunction

  function automatic bit plain_bins(int s);
    return milliseconds_of(s) == 1;
  endfunction

  function automatic bit detects(int s, int k);
    return expect_words[expect_base[s] + 3 * k][61];
  endfunction

  function automatic logic [31:0] slot_mask(int offset);
    case (offset)
      SLOT_CONTROL: return 32'h0F3F_F1F1;
      SLOT_SATELLITE: return 32'h0000_FFFF;
      SLOT_WINDOW: return 32'h07FF_07FF;
      SLOT_DOPPLER_START: return 32'hFFFF_FFFF;
      SLOT_DOPPLER_STEP: return 32'hFFFF_FFFF;
      SLOT_DOPPLER_COUNT: return 32'h0000_03FF;
      SLOT_THRESHOLD: return 32'h0000_FFFF;
      SLOT_EPOCH: return 32'h0000_FFFF;
      SLOT_STATUS: return 32'h0000_0007;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [15:0] slot_address(int s, int offset);
    return SLOT_BASE + 16'(16 * s + offset);
  endfunction

  function automatic string state_name(int value);
    case (value)
      IDLE: return "idle";
      READY: return "ready";
      ACTIVE: return "active";
      DONE: return "done";
      DETECTED: return "detected";
      RETIRED: return "retired";
      default: return "unknown";
    endcase
  endfunction

  // Pick the highest priority, then the smallest uncertainty, then the lowest index
  function automatic int pick(int states [0:MAX_SLOTS-1]);
    int best;
    best = -1;
    for (int s = 0; s < slot_count; s++) begin
      if (states[s] != READY)
        continue;
      if (best < 0 || priority_of(s) > priority_of(best)
          || priority_of(s) == priority_of(best) && uncertainty_of(s) < uncertainty_of(best))
        best = s;
    end
    return best;
  endfunction

  // Retire the satellite of a detection in a set of states
  function automatic void retire(inout int states [0:MAX_SLOTS-1], input int s, input logic [7:0] satellite);
    states[s] = DETECTED;
    for (int t = 0; t < slot_count; t++)
      if (t != s && satellite_of(t) == satellite && (states[t] == READY || states[t] == ACTIVE))
        states[t] = RETIRED;
  endfunction

  function automatic int loaded_bins(int r);
    return record_requests[r] / milliseconds_of(record_slot[r]);
  endfunction

  function automatic bit record_finished(int r);
    return record_closed[r] || record_next_bin[r] >= bins_of(record_slot[r])
           || record_stopped[r] && record_next_bin[r] >= record_stop_bins[r];
  endfunction

  // Find the first detecting bin of a record that is loaded and not yet reported
  function automatic int pending_detection(int r);
    if (record_closed[r])
      return -1;
    for (int k = record_next_bin[r]; k < loaded_bins(r) && k < bins_of(record_slot[r]); k++)
      if (detects(record_slot[r], k))
        return k;
    return -1;
  endfunction

  // A detection of the satellite that the engine is working on is on its way
  function automatic bit abort_coming();
    int latest;
    latest = record_total - 1;
    if (latest < 0 || record_closed[latest])
      return 1'b0;
    for (int r = record_head; r < record_total; r++) begin
      int k;
      k = pending_detection(r);
      if (k < 0 || record_satellite[r] != record_satellite[latest])
        continue;
      if (r == latest && k == bins_of(record_slot[r]) - 1)
        continue;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic set_irq_expect(bit value);
    irq_known = 1'b1;
    irq_value = value;
    irq_known_since = fabric_cycle;
  endtask

  function automatic logic [3:0] irq_status_model(bit engine_idle);
    return {irq_access_error, engine_idle, irq_slot_ended, irq_detection};
  endfunction

  // ---------------------------------------------------------------------------
  // Model events

  task automatic model_reset();
    for (int s = 0; s < MAX_SLOTS; s++) begin
      state[s] = IDLE;
      for (int o = 0; o < 8; o++)
        programmed[s][o] = '0;
    end
    for (int r = record_head; r < record_total; r++)
      record_closed[r] = 1'b1;
    record_head = record_total;
    engine_enabled = 1'b0;
    word_phase = 0;
    word_record = -1;
    bins_reported = 0;
    irq_detection = 0;
    irq_slot_ended = 0;
    irq_access_error = 0;
    irq_enable_model = 4'h0;
    handoff_armed = 1'b0;
    drain_requests = 0;
    unassigned.delete();
    abort_engaged = 1'b0;
    replay_hold_request = 1'b0;
    replay_stall_request = -1;
    setups_measured = 0;
    handoffs_measured = 0;
    handoffs_expected = 0;
    handoff_port_max = 0;
    handoff_port_last = -1;
    bin_intervals = 0;
    model_events++;
  endtask

  // Engine took a slot: the replica request names its satellite
  task automatic take_slot(logic [7:0] satellite);
    int previous;
    int states [0:MAX_SLOTS-1];
    int list_record [$];
    logic [31:0] candidates;
    bit full;
    bit needs_cause;
    int first;

    previous = record_total - 1;
    full = 1'b0;
    needs_cause = 1'b0;
    if (previous >= record_head && !record_closed[previous]) begin
      // A slot ends no sooner than two transforms after its last sample beat, else it was aborted
      full = record_requests[previous] >= bins_of(record_slot[previous]) * milliseconds_of(record_slot[previous])
             && cycle - replay_complete >= 2 * TRANSFORM_FLOOR;
      if (full) begin
        if (state[record_slot[previous]] == ACTIVE) begin
          state[record_slot[previous]] = DONE;
          irq_slot_ended = 1'b1;
        end
      end else if (record_stopped[previous]) begin
        record_stop_bins[previous] = loaded_bins(previous);
      end else begin
        needs_cause = 1'b1;
        handoffs_expected++;
      end
    end

    if (trace && previous >= 0)
      $display("%0t trace: take after record %0d (slot %0d): %0d requests, last beat %0d cycles ago, closed %b, full %b, cause needed %b",
               $realtime, previous, record_slot[previous], record_requests[previous], cycle - replay_complete,
               record_closed[previous], full, needs_cause);

    // Detections that may have been decided before the take
    for (int r = record_head; r < record_total; r++) begin
      int k;
      k = pending_detection(r);
      if (k < 0)
        continue;
      if (r == previous && full && k == bins_of(record_slot[r]) - 1)
        continue;
      list_record.push_back(r);
    end

    candidates = '0;
    states = state;
    for (int i = 0; i <= list_record.size(); i++) begin
      bit caused;
      int chosen;
      if (i > 0)
        retire(states, record_slot[list_record[i-1]], record_satellite[list_record[i-1]]);
      caused = !needs_cause;
      for (int j = 0; j < i; j++)
        if (record_satellite[list_record[j]] == record_satellite[previous])
          caused = 1'b1;
      if (!caused)
        continue;
      chosen = pick(states);
      if (chosen >= 0 && satellite_of(chosen) == satellite)
        candidates[chosen] = 1'b1;
    end

    if (needs_cause && list_record.size() == 0)
      fail($sformatf("engine left slot %0d after %0d of its %0d replay requests with no detection of its satellite",
                     record_slot[previous], record_requests[previous],
                     bins_of(record_slot[previous]) * milliseconds_of(record_slot[previous])));
    if (!engine_enabled)
      fail("engine took a slot while CONTROL.enable is 0");
    if (candidates == 0)
      fail($sformatf("engine took a slot of satellite %h; the pick is slot %0d (satellite %h)",
                     satellite, pick(state), pick(state) >= 0 ? satellite_of(pick(state)) : 8'h0));
    if (record_total >= MAX_RECORDS)
      fail("too many slot takes for the bench");

    first = 0;
    while (!candidates[first])
      first++;
    record_slot[record_total] = first;
    record_candidates[record_total] = candidates;
    record_satellite[record_total] = satellite;
    record_take[record_total] = cycle;
    record_requests[record_total] = 0;
    record_next_bin[record_total] = 0;
    record_closed[record_total] = 1'b0;
    record_stopped[record_total] = 1'b0;
    record_stop_bins[record_total] = 0;
    record_last_word[record_total] = 0;
    state[first] = ACTIVE;
    record_total++;
    model_events++;
    $display("%0t take: slot %0d, satellite %h (%0d candidates)", $realtime, first, satellite, $countones(candidates));
  endtask

  // A detection seen at the result port acts on the model
  task automatic apply_detection(int r, int s, logic [7:0] satellite, bit decision_known);
    int latest;
    bit aborts;
    int next;

    latest = record_total - 1;
    aborts = latest >= record_head && !record_closed[latest] && record_satellite[latest] == satellite
             && !(record_next_bin[latest] >= bins_of(record_slot[latest]));
    retire(state, s, satellite);
    irq_detection = 1'b1;
    irq_slot_ended = 1'b1;
    detections_seen++;
    for (int q = record_head; q < record_total; q++)
      if (!record_closed[q] && record_satellite[q] == satellite)
        record_closed[q] = 1'b1;
    model_events++;

    // An abort hands the engine to the pick within the hand-off bound
    if (aborts) begin
      next = pick(state);
      for (int t = 0; t < slot_count; t++)
        if (slot_in_search[t] && satellite_of(t) == satellite)
          abort_slots[t] = 1'b1;
      if (next >= 0)
        abort_slots[next] = 1'b1;
      if (next >= 0 && engine_enabled) begin
        handoffs_expected++;
        if (decision_known) begin
          handoff_armed = 1'b1;
          handoff_decision = cycle;
          handoff_slot = next;
          handoff_request_held = replay_request_valid && !last_replay_request_accepted && last_replay_request_valid;
        end
      end
      last_abort_decision = cycle;
      drain_requests = replay_outstanding;
      if (abort_engaged && abort_engaged_kind == 0 && replay_request_valid && replay_hold_request)
        abort_holds++;
      if (abort_engaged && abort_engaged_kind == 1 && replay_beat == replay_stall_beat && replay_outstanding > 0)
        abort_stalls++;
      if (abort_engaged && replica_hold_beats && replica_outstanding > 0)
        abort_replica_stalls++;
      if (drain_watch && replay_outstanding == 2 && replay_stall_request >= 0 && replay_beat == replay_stall_beat)
        abort_drain_stalls++;
    end
  endtask

  // Assign an accepted replay request to a slot take and check its fields
  task automatic assign_request(replay_request_t request);
    int r;
    int tries [$];
    bit matched;

    r = -1;
    for (int q = record_total - 1; q >= record_head; q--)
      if (record_take[q] <= request.rise + 8) begin
        r = q;
        break;
      end
    if (r > record_head && last_abort_decision >= record_take[r] - 8 && request.rise <= last_abort_decision
        && record_take[r] > last_abort_decision)
      r = r - 1;
    if (r < 0)
      fail($sformatf("replay request for channel %0d epoch %0d before any slot was taken", request.channel, request.epoch));

    tries.push_back(r);
    if (r + 1 < record_total)
      tries.push_back(r + 1);
    if (r - 1 >= record_head)
      tries.push_back(r - 1);

    matched = 1'b0;
    foreach (tries[i]) begin
      int q;
      logic [31:0] still;
      q = tries[i];
      still = '0;
      for (int s = 0; s < MAX_SLOTS; s++) begin
        int total;
        if (!record_candidates[q][s])
          continue;
        total = bins_of(s) * milliseconds_of(s);
        if (record_requests[q] < total && request.channel == channel_of(s)
            && request.epoch == epoch_of(s) + 16'(record_requests[q] % milliseconds_of(s)))
          still[s] = 1'b1;
      end
      if (still != 0) begin
        record_candidates[q] = still;
        if (!still[record_slot[q]]) begin
          int first;
          first = 0;
          while (!still[first])
            first++;
          if (state[record_slot[q]] == ACTIVE)
            state[record_slot[q]] = READY;
          record_slot[q] = first;
          state[first] = ACTIVE;
        end
        record_requests[q]++;
        matched = 1'b1;
        break;
      end
    end
    if (!matched)
      fail($sformatf("replay request for channel %0d epoch %0d; slot %0d expects channel %0d epoch %0d (request %0d of its bin)",
                     request.channel, request.epoch, record_slot[r], channel_of(record_slot[r]),
                     epoch_of(record_slot[r]) + 16'(record_requests[r] % milliseconds_of(record_slot[r])),
                     record_requests[r] % milliseconds_of(record_slot[r])));
    model_events++;
  endtask

  // Check one presented result word against the vectors
  task automatic take_word(logic [63:0] word, bit queue_was_empty);
    if (word_phase == 0) begin
      int s;
      int k;
      int r;
      s = int'(word[60:56]);
      k = int'(word[47:38]);
      if (word[63:62] != 2'b01)
        fail($sformatf("result word %h arrived where a header was due", word));

      // Find the take that this bin belongs to
      r = record_head;
      while (1) begin
        if (r >= record_total)
          fail($sformatf("bin %0d of slot %0d was reported, but no open take expects it", k, s));
        if (!record_closed[r] && record_candidates[r][s] && !record_finished(r))
          break;
        if (record_finished(r) || record_closed[r] || record_stopped[r]) begin
          r++;
          record_head = r;
          continue;
        end
        fail($sformatf("bin %0d of slot %0d was reported while bin %0d of slot %0d is due",
                       k, s, record_next_bin[r], record_slot[r]));
      end
      if (record_slot[r] != s) begin
        if (state[record_slot[r]] == ACTIVE)
          state[record_slot[r]] = READY;
        record_slot[r] = s;
        state[s] = (r == record_total - 1 && state[s] == READY) ? ACTIVE : state[s];
      end
      record_candidates[r] = 32'(1) << s;
      if (k != record_next_bin[r])
        fail($sformatf("slot %0d reported bin %0d where bin %0d is due", s, k, record_next_bin[r]));
      if (word !== expect_words[expect_base[s] + 3 * k])
        fail($sformatf("slot %0d bin %0d word 0 is %h, the model gives %h", s, k, word, expect_words[expect_base[s] + 3 * k]));

      // Measure the bin interval and the first bin's port time
      if (k > 0 && measure_bins && plain_bins(s)) begin
        int interval;
        interval = int'(cycle - record_last_word[r]);
        bin_interval_max = bin_intervals == 0 || interval > bin_interval_max ? interval : bin_interval_max;
        bin_interval_min = bin_intervals == 0 || interval < bin_interval_min ? interval : bin_interval_min;
        bin_intervals++;
        if (interval > BIN_LIMIT)
          fail($sformatf("slot %0d bin %0d came %0d cycles after bin %0d, over the limit of %0d", s, k, interval, k - 1, BIN_LIMIT));
      end
      if (k == 0) begin
        longint port_time;
        port_time = cycle - record_take[r];
        setup_port_max = setups_measured == 0 || port_time > setup_port_max ? port_time : setup_port_max;
        setups_measured++;
      end
      record_last_word[r] = cycle;
      header_cycle = cycle;
      word_record = r;
      word_slot = s;
      word_bin = k;
      word_phase = 1;
      if (word[61])
        $display("%0t result: slot %0d bin %0d, detection", $realtime, s, k);
      else
        $display("%0t result: slot %0d bin %0d", $realtime, s, k);
      if (word[61])
        apply_detection(r, s, word[55:48], queue_was_empty);
    end else begin
      logic [63:0] wanted;
      wanted = expect_words[expect_base[word_slot] + 3 * word_bin + word_phase];
      if (word[63:62] != 2'(word_phase + 1))
        fail($sformatf("result word %h arrived where word %0d was due", word, word_phase));
      if (word !== wanted)
        fail($sformatf("slot %0d bin %0d word %0d is %h, the model gives %h", word_slot, word_bin, word_phase, word, wanted));
      word_phase = word_phase == 2 ? 0 : word_phase + 1;
      if (word_phase == 0) begin
        record_next_bin[word_record]++;
        bins_reported++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Compute port monitor

  always @(posedge compute_clk) begin : compute_monitor
    logic [19:0] replay_fields;
    logic [7:0]  replica_fields;
    bit          replay_new;
    bit          replica_new;
    bit          withdraw_allowed;

    replay_fields = {replay_request_channel, replay_request_epoch};
    replica_fields = replica_request_satellite;

    if (!compute_rst_n) begin
      // No port takes a transfer while the compute domain is in reset
      if (monitor_started) begin
        if (replay_request_valid !== 1'b0 || replica_request_valid !== 1'b0 || result_valid !== 1'b0
            || replay_ready !== 1'b0 || replica_ready !== 1'b0)
          fail($sformatf("compute reset: valid or ready high (replay request %b, replica request %b, result %b, replay ready %b, replica ready %b)",
                         replay_request_valid, replica_request_valid, result_valid, replay_ready, replica_ready));
        if (replay_fields !== '0 || replica_fields !== '0)
          fail($sformatf("compute reset: request fields %h %h are not 0", replay_fields, replica_fields));
        if (record_total > record_head || word_phase != 0)
          model_reset();
      end
      monitor_started = armed;
      last_replay_request_valid = 1'b0;
      last_replay_request_accepted = 1'b0;
      last_replay_fields = '0;
      replay_fields_fresh = 1'b1;
      last_replica_request_valid = 1'b0;
      last_replica_request_accepted = 1'b0;
      last_replica_fields = '0;
      replica_fields_fresh = 1'b1;
      last_result_valid = 1'b0;
      last_result_taken = 1'b0;
      unassigned.delete();
    end else if (monitor_started) begin
      withdraw_allowed = (cycle - last_abort_decision <= HANDOFF_LIMIT + 2)
                         || ((result_hold || result_ready_percent < 100) && abort_coming());

      // Results first, since a detection moves the scheduler
      if (result_valid !== 1'b0 && result_valid !== 1'b1)
        fail("result_valid is unknown");
      if (result_valid && (!last_result_valid || last_result_taken))
        take_word(result_data, !last_result_valid && word_phase == 0);

      // Replica requests: each new one is a take
      if (replica_request_valid !== 1'b0 && replica_request_valid !== 1'b1)
        fail("replica_request_valid is unknown");
      if (last_replica_request_valid && !last_replica_request_accepted
          && (!replica_request_valid || replica_fields != last_replica_fields) && !withdraw_allowed)
        fail($sformatf("replica request for satellite %h was withdrawn or changed before it was taken", last_replica_fields));
      if (!replica_request_valid && !replica_fields_fresh && replica_fields != last_replica_fields)
        fail($sformatf("replica_request_satellite changed from %h to %h while valid was low", last_replica_fields, replica_fields));
      if (!replica_request_valid && replica_fields_fresh && replica_fields != '0)
        fail($sformatf("replica_request_satellite is %h after reset, before the first request", replica_fields));
      replica_new = replica_request_valid && (!last_replica_request_valid || last_replica_request_accepted
                                              || replica_fields != last_replica_fields);
      if (replica_new)
        take_slot(replica_fields);
      if (replica_request_valid)
        replica_fields_fresh = 1'b0;

      // Replay requests
      if (replay_request_valid !== 1'b0 && replay_request_valid !== 1'b1)
        fail("replay_request_valid is unknown");
      if (last_replay_request_valid && !last_replay_request_accepted
          && (!replay_request_valid || replay_fields != last_replay_fields) && !withdraw_allowed)
        fail($sformatf("replay request for channel %0d epoch %0d was withdrawn or changed before it was taken",
                       last_replay_fields[19:16], last_replay_fields[15:0]));
      if (!replay_request_valid && !replay_fields_fresh && replay_fields != last_replay_fields)
        fail($sformatf("replay request fields changed from %h to %h while valid was low", last_replay_fields, replay_fields));
      if (!replay_request_valid && replay_fields_fresh && replay_fields != '0)
        fail($sformatf("replay request fields are %h after reset, before the first request", replay_fields));
      replay_new = replay_request_valid && (!last_replay_request_valid || last_replay_request_accepted
                                            || replay_fields != last_replay_fields);
      if (replay_new)
        replay_rise = cycle;
      if (replay_request_valid)
        replay_fields_fresh = 1'b0;
      if (trace && replay_new)
        $display("%0t trace: replay request channel %0d epoch %0d", $realtime, replay_request_channel, replay_request_epoch);
      if (trace && replica_new)
        $display("%0t trace: replica request satellite %h", $realtime, replica_fields);
      if (trace && replay_valid && replay_ready && (replay_beat == 0 || replay_beat == 255))
        $display("%0t trace: replay beat %0d taken", $realtime, replay_beat);
      if (trace && replica_valid && replica_ready && (replica_beat == 0 || replica_beat == 63))
        $display("%0t trace: replica beat %0d taken", $realtime, replica_beat);
      if (replay_valid && replay_ready && replay_beat == 255)
        replay_complete = cycle;
      if (replay_request_valid && replay_request_ready) begin
        replay_request_t request;
        if (trace)
          $display("%0t trace: replay request accepted", $realtime);
        request.rise = replay_rise;
        request.accepted = cycle;
        request.channel = replay_request_channel;
        request.epoch = replay_request_epoch;
        unassigned.push_back(request);
      end
      while (unassigned.size() > 0 && cycle >= unassigned[0].rise + 8)
        assign_request(unassigned.pop_front());

      // Hand-off: the next slot's first request within the bound
      if (handoff_armed && cycle > handoff_decision) begin
        bit fresh_request;
        fresh_request = replay_request_valid && (replay_new || !handoff_request_held);
        if (fresh_request) begin
          int measured;
          measured = int'(cycle - handoff_decision);
          handoff_armed = 1'b0;
          if (replay_request_channel != channel_of(handoff_slot) || replay_request_epoch != epoch_of(handoff_slot))
            fail($sformatf("hand-off request names channel %0d epoch %0d; slot %0d needs channel %0d epoch %0d",
                           replay_request_channel, replay_request_epoch, handoff_slot, channel_of(handoff_slot), epoch_of(handoff_slot)));
          handoff_port_last = measured;
          handoff_port_max = measured > handoff_port_max ? measured : handoff_port_max;
          handoffs_measured++;
          $display("%0t hand-off: %0d cycles to slot %0d", $realtime, measured, handoff_slot);
          if (measured > HANDOFF_LIMIT)
            fail($sformatf("hand-off took %0d cycles, over the limit of %0d", measured, HANDOFF_LIMIT));
        end else if (cycle - handoff_decision > HANDOFF_LIMIT) begin
          if (handoff_request_held && replay_request_valid) begin
            $display("%0t hand-off: the held request already names channel %0d epoch %0d, so only the counter measures it",
                     $realtime, replay_request_channel, replay_request_epoch);
            handoff_port_last = -1;
            handoff_armed = 1'b0;
          end else begin
            fail($sformatf("no replay request for slot %0d within %0d cycles of the detection", handoff_slot, HANDOFF_LIMIT));
          end
        end
      end

      // Outstanding requests: a third only while the requests of an aborted slot drain
      if (replay_outstanding > (drain_requests > 0 ? 3 : 2))
        fail($sformatf("%0d replay requests are outstanding, %0d of them drained", replay_outstanding, drain_requests));
      if (replay_valid && replay_ready && replay_beat == 255 && drain_requests > 0)
        drain_requests--;
      if (replica_outstanding > 1)
        fail($sformatf("%0d replica requests are outstanding", replica_outstanding));

      // Hold or stall the source while an abort is coming (R7, and the held request case)
      if (abort_policy) begin
        bit coming;
        coming = abort_coming();
        if (coming && !abort_engaged) begin
          abort_engaged = 1'b1;
          abort_release = 0;
          abort_engaged_kind = abort_kind;
          if (abort_kind == 0) begin
            replay_hold_request = 1'b1;
            $display("%0t source: holds replay requests until the detection", $realtime);
          end else begin
            replay_stall_request = replay_accepted + (replay_request_valid && replay_request_ready ? 1 : 0);
            $display("%0t source: stalls request %0d at beat %0d until the detection", $realtime, replay_stall_request, replay_stall_beat);
          end
          abort_kind = 1 - abort_kind;
        end
        // Stall a replica load in flight part way, so an abort in slot setup leaves beats to drain
        if (abort_engaged && abort_release == 0 && replica_outstanding > 0 && replica_beat >= REPLICA_STALL_BEAT
            && !replica_hold_beats) begin
          replica_hold_beats = 1'b1;
          $display("%0t source: stalls the replica load at beat %0d until the detection", $realtime, replica_beat);
        end
        if (abort_engaged && !coming && abort_release == 0)
          abort_release = cycle + 20;
        if (abort_engaged && abort_release != 0 && cycle >= abort_release) begin
          abort_engaged = 1'b0;
          replay_hold_request = 1'b0;
          replay_stall_request = -1;
          replica_hold_beats = 1'b0;
        end
      end

      last_replay_request_valid = replay_request_valid;
      last_replay_request_accepted = replay_request_valid && replay_request_ready;
      last_replay_fields = replay_fields;
      last_replica_request_valid = replica_request_valid;
      last_replica_request_accepted = replica_request_valid && replica_request_ready;
      last_replica_fields = replica_fields;
      last_result_valid = result_valid;
      last_result_taken = result_valid && result_ready;
    end
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Fabric port monitor

  always @(posedge fabric_clk) begin : fabric_monitor
    if (armed)
      armed_fabric_cycles++;
    if (!fabric_rst_n)
      fabric_release_edges = 0;
    else if (fabric_release_edges < 1000)
      fabric_release_edges++;
    if (compute_rst_n)
      compute_reset_edges = 0;
    else if (compute_reset_edges < 1000)
      compute_reset_edges++;
    if (armed_fabric_cycles > 2) begin
      if (irq !== 1'b0 && irq !== 1'b1)
        fail("irq is unknown");
      if (!fabric_rst_n && irq)
        fail("irq is high during the fabric reset");

      // A compute reset clears the interrupt level at once, and the irq synchronizer and its
      // output register pass the low level on the third edge, so this monitor sees it from the fourth
      if (fabric_rst_n && compute_reset_edges > COMPUTE_RESET_EDGES && irq)
        fail($sformatf("irq is high at the fabric edge %0d after the compute reset was asserted", compute_reset_edges));

      // Leaving a fabric reset, irq passes the two-stage reset synchronizer, the two-stage irq
      // synchronizer and its output register, so this monitor sees it low up to the fifth edge
      if (fabric_rst_n && fabric_release_edges <= FABRIC_RELEASE_EDGES && irq)
        fail($sformatf("irq is high at the fabric edge %0d after the fabric reset, before its synchronizers can pass it",
                       fabric_release_edges));
      if (fabric_rst_n && compute_rst_n && irq_known && fabric_cycle - irq_known_since >= 12 && irq != irq_value)
        fail($sformatf("irq is %b, IRQ_STATUS and IRQ_ENABLE give %b", irq, irq_value));
    end
    fabric_cycle <= fabric_cycle + 1;
  end

  // Detections raise irq when the detection bit is enabled
  always @(posedge compute_clk) begin
    if (compute_rst_n && irq_enable_model[0] && irq_detection && !(irq_known && irq_value))
      set_irq_expect(1'b1);
  end

  // ---------------------------------------------------------------------------
  // Register access

  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] value);
    bit completed;

    // Take the master; the check and the set need no wait between them
    while (master_busy)
      @(posedge fabric_clk);
    master_busy = 1'b1;

    // A refused twiddle access sets the access error before its acknowledge
    if (address >= TWIDDLE && address < TWIDDLE + 16'd256 && engine_enabled)
      irq_known = 1'b0;
    u_master.access(write, address, data, value, completed);
    master_busy = 1'b0;
    if (!completed)
      fail($sformatf("access to %h was cut short by a fabric reset", address));
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] value;

    // The engine may start before the acknowledge returns
    if (address == CONTROL && data[0])
      engine_enabled = 1'b1;
    if (address == IRQ_ENABLE || address == IRQ_STATUS)
      irq_known = 1'b0;
    reg_access(1'b1, address, data, value);
    if (address >= SLOT_BASE && address < SLOT_BASE + 16'(16 * slot_count) && address[3:0] < 4'd8)
      programmed[(address - SLOT_BASE) >> 4][address[3:0]] = data & slot_mask(int'(address[3:0]));
    if (address == CONTROL)
      engine_enabled = data[0];
    if (address == IRQ_ENABLE) begin
      irq_enable_model = data[3:0];
      irq_known = 1'b0;
    end
    if (address == IRQ_STATUS) begin
      if (data[0]) irq_detection = 1'b0;
      if (data[1]) irq_slot_ended = 1'b0;
      if (data[3]) irq_access_error = 1'b0;
      irq_known = 1'b0;
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] wanted, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (wanted & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, wanted, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Steps common to the runs

  task automatic load_vectors(string name);
    int used;
    for (int i = 0; i < 256; i++)
      twiddle_table[i] = 32'hdead_0bad;
    $readmemh("tests/cases/common/twiddle.hex", twiddle_table);
    if (twiddle_table[0] === 32'hdead_0bad || twiddle_table[255] === 32'hdead_0bad)
      fail("tests/cases/common/twiddle.hex is missing or short");
    scenario = name;
    for (int i = 0; i < MAX_SLOTS * 8; i++)
      slot_file[i] = 32'hdead_0bad;
    $readmemh($sformatf("tests/cases/%s/slots.hex", name), slot_file);
    if (slot_file[MAX_SLOTS * 8 - 1] === 32'hdead_0bad)
      fail($sformatf("tests/cases/%s/slots.hex is missing or short", name));
    for (int i = 0; i < EXPECT_LINES; i++)
      expect_words[i] = NO_WORD;
    used = 0;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      expect_base[s] = used;
      if (slot_file[s * 8][0])
        used += 3 * bins_of(s);
    end
    if (used > 0) begin
      $readmemh($sformatf("tests/cases/%s/expect.hex", name), expect_words);
      for (int i = 0; i < used; i++)
        if (expect_words[i][63:62] != 2'(i % 3 + 1))
          fail($sformatf("tests/cases/%s/expect.hex line %0d is %h, not a result word", name, i + 1, expect_words[i]));
      if (used < EXPECT_LINES && expect_words[used] !== NO_WORD)
        fail($sformatf("tests/cases/%s/expect.hex holds more words than its slots", name));
    end
    $display("vectors: scenario %s, %0d result words", name, used);
  endtask

  // Hold both resets for their minimum length and release them apart
  task automatic power_on();

    // Pulse the resets first, so that the synchronized resets also fall with an edge that every flop sees
    #1.0;
    compute_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(RESET_NS);
    compute_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #(8.0 * fabric_period);

    // Judge the ports from the second assertion on
    compute_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    armed = 1'b1;
    #(RESET_NS + 5.0 + real'(random_range(0, 400)) / 100.0);
    compute_rst_n = 1'b1;
    #(real'(random_range(0, 1000)) / 100.0);
    fabric_rst_n = 1'b1;
    repeat (4) @(posedge fabric_clk);
  endtask

  task automatic read_config();
    logic [31:0] value;
    reg_read(CONFIG, value);
    slot_count = int'(value[7:0]);
    if (slot_count < 16 || slot_count > 32 || value[31:8] != 0)
      fail($sformatf("CONFIG reads %h; the slot count must be 16 to 32", value));
    for (int s = slot_count; s < MAX_SLOTS; s++)
      if (slot_file[s * 8][0])
        fail($sformatf("scenario %s enables slot %0d, but the design has %0d slots", scenario, s, slot_count));
  endtask

  task automatic write_twiddles();
    $display("%0t boot: writing the twiddle table", $realtime);
    for (int j = 0; j < 256; j++)
      reg_write(TWIDDLE + 16'(j), twiddle_table[j]);
  endtask

  // A slot whose last bin has been presented at the result port has ended
  function automatic bit slot_ended(int s);
    for (int r = record_total - 1; r >= record_head; r--)
      if (record_slot[r] == s)
        return record_closed[r] || record_next_bin[r] >= bins_of(s)
               || word_phase != 0 && word_record == r && word_bin == bins_of(s) - 1;
    return 1'b1;
  endfunction

  // Write a slot's settings, control last, so that it becomes ready
  task automatic program_slot(int s);
    for (int o = 1; o < 8; o++)
      reg_write(slot_address(s, o), slot_file[s * 8 + o]);
    if (slot_file[s * 8][0]) begin
      if (state[s] == ACTIVE && slot_ended(s))
        state[s] = DONE;
      if (state[s] != READY && state[s] != ACTIVE)
        state[s] = READY;
      slot_in_search[s] = 1'b1;
    end
    reg_write(slot_address(s, SLOT_CONTROL), slot_file[s * 8 + SLOT_CONTROL]);
    model_events++;
  endtask

  task automatic program_slots();
    int count;
    count = 0;
    for (int s = 0; s < slot_count; s++)
      if (slot_file[s * 8][0]) begin
        program_slot(s);
        count++;
      end
    if (count == 0)
      fail($sformatf("scenario %s enables no slot", scenario));
    $display("%0t program: %0d slots ready", $realtime, count);
  endtask

  task automatic start_search();
    reg_write(IRQ_STATUS, 32'hF);
    reg_write(IRQ_ENABLE, 32'h1);

    // Under backpressure a detection is decided before the bench sees it, so irq is then only checked to rise
    if (!result_hold && result_ready_percent == 100)
      set_irq_expect(1'b0);
    reg_write(CONTROL, 32'h1);
    $display("%0t search: engine enabled", $realtime);
  endtask

  function automatic bit model_complete();
    for (int s = 0; s < slot_count; s++)
      if (state[s] == READY && engine_enabled)
        return 1'b0;
    for (int r = record_head; r < record_total; r++)
      if (!record_finished(r) && !record_stopped[r])
        return 1'b0;
    return word_phase == 0;
  endfunction

  // Poll STATUS, checking the active slot while the model is settled
  task automatic poll_status(output logic [31:0] value);
    int events_before;
    int latest;
    events_before = model_events;
    reg_read(STATUS, value);
    latest = record_total - 1;
    if (value[31:13] != 0 || value[7:3] != 0)
      fail($sformatf("STATUS reads %h; bits outside 12:8 and 2:0 must be 0", value));
    if (model_events == events_before && latest >= record_head && !record_closed[latest]
        && record_requests[latest] > 0
        && record_requests[latest] < bins_of(record_slot[latest]) * milliseconds_of(record_slot[latest])
        && !record_stopped[latest]) begin
      if (!value[0] || !value[2] || int'(value[12:8]) != record_slot[latest])
        fail($sformatf("STATUS reads %h while slot %0d owns the engine", value, record_slot[latest]));
    end
  endtask

  // Wait for the model and the engine to finish the search
  task automatic wait_search(longint limit_cycles, int poll_ns = 4000);
    logic [31:0] value;
    longint start;
    longint last_progress;
    int last_words;
    int idle_polls;
    start = cycle;
    last_progress = cycle;
    last_words = results_taken;
    idle_polls = 0;
    while (1) begin
      #(real'(poll_ns));
      poll_status(value);
      if (results_taken != last_words) begin
        last_words = results_taken;
        last_progress = cycle;
      end
      if (model_complete() && value[2:0] == 3'b000) begin
        idle_polls++;
        if (idle_polls >= 2)
          break;
      end else begin
        idle_polls = 0;
      end
      if (cycle - start > limit_cycles)
        fail($sformatf("watchdog: the search did not end within %0d cycles (STATUS %h, %0d bins reported)", limit_cycles, value, bins_reported));
      if (cycle - last_progress > 150000 && !result_hold)
        fail($sformatf("watchdog: no result word for %0d cycles (STATUS %h; replay requests %0d, beat %0d, outstanding %0d; replica requests %0d, beat %0d)",
                       cycle - last_progress, value, replay_accepted, replay_beat, replay_outstanding, replica_accepted, replica_beat));
    end

    // Settle the states of the takes that ended
    for (int r = record_head; r < record_total; r++) begin
      if (record_stopped[r]) begin
        if (state[record_slot[r]] == ACTIVE)
          state[record_slot[r]] = IDLE;
      end else if (!record_closed[r] && state[record_slot[r]] == ACTIVE) begin
        state[record_slot[r]] = DONE;
        irq_slot_ended = 1'b1;
      end
    end
    $display("%0t search: ended, %0d bins reported, %0d detections", $realtime, bins_reported, detections_seen);
  endtask

  // Compare every slot register with the model
  task automatic check_slots();
    for (int s = 0; s < slot_count; s++) begin
      logic [31:0] control;
      if (!slot_in_search[s] && programmed[s][SLOT_CONTROL] == 0)
        continue;
      control = programmed[s][SLOT_CONTROL] & ~32'h1;
      if (state[s] == READY || state[s] == ACTIVE)
        control |= 32'h1;
      reg_expect(slot_address(s, SLOT_CONTROL), control);
      for (int o = 1; o < 8; o++)
        reg_expect(slot_address(s, o), programmed[s][o]);
      reg_expect(slot_address(s, SLOT_STATUS), 32'(state[s]));
    end
  endtask

  // Read the counters, check them against the ports, and print the figures
  task automatic check_counters(bit print_bins, bit print_setup, bit print_handoff);
    logic [31:0] transform_last;
    logic [31:0] transform_max;
    logic [31:0] handoff_last;
    logic [31:0] handoff_max;
    logic [31:0] setup_last;
    logic [31:0] setup_max;
    logic [31:0] bin_count;
    int handoff;

    reg_read(TRANSFORM_LAST, transform_last);
    reg_read(TRANSFORM_MAX, transform_max);
    reg_read(HANDOFF_LAST, handoff_last);
    reg_read(HANDOFF_MAX, handoff_max);
    reg_read(SETUP_LAST, setup_last);
    reg_read(SETUP_MAX, setup_max);
    reg_read(BIN_COUNT, bin_count);
    $display("counters: transform last %0d max %0d, hand-off last %0d max %0d, setup last %0d max %0d, bins %0d",
             transform_last, transform_max, handoff_last, handoff_max, setup_last, setup_max, bin_count);

    // Bins reported since reset
    if (int'(bin_count) != bins_reported)
      fail($sformatf("BIN_COUNT reads %0d, %0d bins were reported", bin_count, bins_reported));

    // Transforms: one butterfly a cycle bounds them from below, two fit in a bin
    if (bins_reported > 0) begin
      if (transform_max < TRANSFORM_FLOOR || transform_last < TRANSFORM_FLOOR || transform_last > transform_max)
        fail($sformatf("TRANSFORM_LAST %0d and TRANSFORM_MAX %0d: a transform takes at least %0d cycles", transform_last, transform_max, TRANSFORM_FLOOR));
      if (transform_max > TRANSFORM_LIMIT)
        fail($sformatf("TRANSFORM_MAX %0d is over the limit of %0d", transform_max, TRANSFORM_LIMIT));
      if (bin_intervals > 0 && 2 * transform_max >= bin_interval_min)
        fail($sformatf("TRANSFORM_MAX %0d is not below half the shortest bin interval %0d seen at the ports", transform_max, bin_interval_min));
      $display("FIGURE transform_cycles %0d", transform_max);
    end

    // Slot setup fits between the replica request and the first bin's result
    if (setups_measured > 0) begin
      if (setup_max < TRANSFORM_FLOOR || setup_last < TRANSFORM_FLOOR || setup_last > setup_max)
        fail($sformatf("SETUP_LAST %0d and SETUP_MAX %0d: a setup holds a transform of at least %0d cycles", setup_last, setup_max, TRANSFORM_FLOOR));
      if (longint'(setup_max) > setup_port_max - 2 * TRANSFORM_FLOOR - SCAN_FLOOR)
        fail($sformatf("SETUP_MAX %0d does not fit in %0d cycles from a replica request to the first result", setup_max, setup_port_max));
      if (print_setup) begin
        if (setup_max > SETUP_LIMIT)
          fail($sformatf("SETUP_MAX %0d is over the bound of %0d", setup_max, SETUP_LIMIT));
        $display("FIGURE slot_setup_cycles %0d", setup_max);
      end
    end else if (print_setup) begin
      fail("no slot's first bin was reported, so slot setup was not measured");
    end

    // Bin interval at 1 ms and N = 1
    if (print_bins) begin
      if (bin_intervals == 0)
        fail("no interval between two bins of one slot at 1 ms and N = 1 was measured");
      $display("FIGURE bin_cycles %0d", bin_interval_max);
    end

    // Hand-off: the port measurement and the counter
    if (handoffs_measured > 0 && handoff_port_last >= 0 && int'(handoff_last) != handoff_port_last)
      fail($sformatf("HANDOFF_LAST reads %0d, the ports show %0d cycles", handoff_last, handoff_port_last));
    if (int'(handoff_max) < handoff_port_max || handoff_last > handoff_max)
      fail($sformatf("HANDOFF_MAX reads %0d, below a hand-off of %0d cycles", handoff_max, handoff_port_max));
    if (handoffs_expected > 0 && handoff_max == 0)
      fail("HANDOFF_MAX reads 0 after a hand-off");
    if (handoffs_expected == 0 && handoff_max != 0)
      fail($sformatf("HANDOFF_MAX reads %0d with no hand-off", handoff_max));
    handoff = int'(handoff_max) > handoff_port_max ? int'(handoff_max) : handoff_port_max;
    if (handoff > HANDOFF_LIMIT)
      fail($sformatf("hand-off of %0d cycles is over the limit of %0d", handoff, HANDOFF_LIMIT));
    if (print_handoff) begin
      if (handoffs_expected == 0)
        fail($sformatf("scenario %s gave no hand-off to measure", scenario));
      $display("FIGURE handoff_cycles %0d", handoff);
    end
  endtask

  // Interrupt status and pin at the end of a search
  task automatic check_interrupts(bit engine_idle);
    logic [31:0] value;
    logic [3:0] wanted;
    wanted = irq_status_model(engine_idle);
    reg_expect(IRQ_STATUS, {28'h0, wanted});
    reg_write(IRQ_ENABLE, 32'hF);
    set_irq_expect(wanted != 0);
    repeat (16) @(posedge fabric_clk);
    reg_write(IRQ_STATUS, {28'h0, wanted});
    reg_expect(IRQ_STATUS, 32'h0);
    set_irq_expect(1'b0);
    repeat (16) @(posedge fabric_clk);
  endtask

  task automatic finish_search(bit print_bins, bit print_setup, bit print_handoff);
    logic [31:0] value;
    reg_expect(STATUS, 32'h0, 32'hFFFF_E0FF);
    check_slots();
    check_counters(print_bins, print_setup, print_handoff);
    check_interrupts(1'b1);
  endtask

  task automatic pass();
    if (failed)
      return;
    $display("capture path: %0d beats checked", capture_beats);
    $display("BENCH PASS");
    $finish;
  endtask

  // Clear the enable of the slot just taken: its first bin finishes and the slot goes idle
  task automatic stop_first_bin();
    int r;
    int s;
    wait (record_total > record_head);
    r = record_total - 1;
    s = record_slot[r];
    record_stopped[r] = 1'b1;
    record_stop_bins[r] = 1;
    state[s] = IDLE;
    irq_slot_ended = 1'b1;
    reg_write(slot_address(s, SLOT_CONTROL), slot_file[s * 8 + SLOT_CONTROL] & ~32'h1);
    $display("%0t stop: slot %0d cleared while its first bin is in flight", $realtime, s);
    wait_search(3000000);
    if (record_next_bin[r] != 1)
      fail($sformatf("slot %0d reported %0d bins after its enable was cleared in its first bin", s, record_next_bin[r]));
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Sustained 1 ms bins from sources that answer at once
  task automatic run_workload();
    load_vectors("workload");
    power_on();
    read_config();
    write_twiddles();
    program_slots();
    measure_bins = 1'b1;
    $display("FIGURE power_start_ns %0d", longint'($realtime));
    start_search();
    wait_search(2000000);
    $display("FIGURE power_end_ns %0d", longint'($realtime));
    finish_search(1'b1, 1'b1, 1'b0);
  endtask

  // Register port polled, no search
  task automatic run_idle();
    logic [31:0] value;
    load_vectors("idle");
    power_on();
    read_config();
    $display("FIGURE power_start_ns %0d", longint'($realtime));
    for (int i = 0; i < 100; i++) begin
      reg_expect(STATUS, 32'h0);
      reg_expect(IRQ_STATUS, 32'h0);
      reg_expect(ID, ID_VALUE);
      repeat (10) @(posedge fabric_clk);
      if (i % 25 == 0)
        $display("%0t idle: %0d polls", $realtime, i * 3);
    end
    $display("FIGURE power_end_ns %0d", longint'($realtime));
    if (results_taken != 0 || replay_accepted != 0 || replica_accepted != 0)
      fail("the engine moved with no slot enabled");
  endtask

  // One search with the transform busy about a third of the time
  task automatic run_partial();
    longint started;
    longint ended;
    logic [31:0] transform_max;
    int transforms;
    int busy;
    load_vectors("partial");
    power_on();
    read_config();
    write_twiddles();
    program_slots();
    started = cycle;
    $display("FIGURE power_start_ns %0d", longint'($realtime));
    replay_hold_request = 1'b1;
    fork
      begin : gaps
        // Hold each replay request about three bin times, since the engine asks for the next bin two transforms early
        while (1) begin
          int taken;
          wait (replay_request_valid);
          repeat (70000) @(posedge compute_clk);
          taken = replay_accepted;
          replay_hold_request = 1'b0;
          wait (replay_accepted != taken);
          replay_hold_request = 1'b1;
        end
      end
    join_none
    start_search();
    wait_search(3000000, 20000);
    disable gaps;
    replay_hold_request = 1'b0;
    ended = cycle;
    $display("FIGURE power_end_ns %0d", longint'($realtime));
    reg_read(TRANSFORM_MAX, transform_max);
    transforms = record_total;
    for (int r = 0; r < record_total; r++)
      transforms += record_next_bin[r] * (int'(slot_file[record_slot[r] * 8][15:12]) + 1)
                    * (slot_file[record_slot[r] * 8][8] ? 3 : 2);
    busy = int'(longint'(transforms) * longint'(transform_max) * 100 / (ended - started));
    $display("partial: %0d transforms of at most %0d cycles in %0d cycles, FFT busy about %0d%%", transforms, transform_max, ended - started, busy);
    finish_search(1'b0, 1'b0, 1'b0);
  endtask

  // Detections, retirement and hand-off with result_ready high (R4 cases A and C, R6, R7, held request)
  task automatic run_detect();
    load_vectors("detect");
    power_on();
    read_config();
    write_twiddles();
    program_slots();
    replay_valid_percent = 90;
    abort_policy = 1'b1;
    start_search();
    wait_search(3000000);
    finish_search(1'b0, 1'b0, 1'b0);

    // Search the slots of the aborts again, so the other source policy meets an abort too
    if (abort_slots == 0)
      fail("the scenario gave no abort");
    $display("%0t detect: second pass over slots %h", $realtime, abort_slots);
    reg_write(CONTROL, 32'h0);
    for (int s = 0; s < slot_count; s++)
      if (abort_slots[s])
        program_slot(s);
    start_search();
    wait_search(3000000);
    $display("detect: %0d held requests and %0d stalled loads at a detection", abort_holds, abort_stalls);
    if (abort_holds == 0 || abort_stalls == 0)
      fail("the scenario gave no abort with a held request and one with a stalled load");
    finish_search(1'b0, 1'b0, 1'b0);
    detect_in_setup();
    abort_policy = 1'b0;
    finish_search(1'b0, 1'b0, 1'b0);
    detect_while_draining();
    finish_search(1'b0, 1'b0, 1'b1);
  endtask

  // A detection while two accepted replay requests wait behind a stalled source (R13)
  task automatic detect_while_draining();
    int states [0:MAX_SLOTS-1];
    int stopped;
    int follower;
    int later;
    int first_request;
    int r;
    longint decision_before;

    // Choose a slot whose first bin detects and has a bin after it, a slot of its satellite, and a one-bin slot of another
    stopped = -1;
    follower = -1;
    later = -1;
    for (int s = 0; s < slot_count && follower < 0; s++) begin
      if (!slot_in_search[s] || bins_of(s) < 2 || !plain_bins(s) || !detects(s, 0))
        continue;
      for (int w = 0; w < slot_count && follower < 0; w++) begin
        if (w == s || !slot_in_search[w] || satellite_of(w) != satellite_of(s))
          continue;
        for (int f = 0; f < slot_count; f++) begin
          if (!slot_in_search[f] || bins_of(f) != 1 || satellite_of(f) == satellite_of(s))
            continue;
          for (int t = 0; t < MAX_SLOTS; t++)
            states[t] = (t == w || t == f) ? READY : IDLE;
          if (pick(states) == w) begin
            stopped = s;
            follower = w;
            later = f;
            break;
          end
        end
      end
    end
    if (follower < 0)
      fail($sformatf("scenario %s has no slot that detects in its first of several bins, with a slot of its satellite and one of another", scenario));
    $display("%0t detect: slot %0d stops after its first bin, slot %0d takes over and is aborted with two requests outstanding, slot %0d follows",
             $realtime, stopped, follower, later);

    // Run the first slot until the request of its second bin has been accepted
    reg_write(CONTROL, 32'h0);
    first_request = replay_accepted;
    program_slot(stopped);
    start_search();
    wait (replay_accepted >= first_request + 2);

    // Stall that request part way once it is drained, and stop the slot after its first bin
    replay_stall_request = first_request + 1;
    replay_stall_beat = 100;
    r = record_total - 1;
    record_stopped[r] = 1'b1;
    record_stop_bins[r] = 1;
    state[stopped] = IDLE;
    irq_slot_ended = 1'b1;
    reg_write(slot_address(stopped, SLOT_CONTROL), slot_file[stopped * 8 + SLOT_CONTROL] & ~32'h1);
    program_slot(follower);
    program_slot(later);

    // The detection of the first bin aborts the follower; release the source soon after
    decision_before = last_abort_decision;
    abort_drain_stalls = 0;
    drain_watch = 1'b1;
    wait (last_abort_decision != decision_before);
    repeat (40) @(posedge compute_clk);
    replay_stall_request = -1;
    drain_watch = 1'b0;
    wait_search(3000000);
    if (abort_drain_stalls == 0)
      fail($sformatf("slot %0d was not aborted with two replay requests outstanding and the source stalled", follower));
  endtask

  // A detection aborts a slot in its setup, with its replica load stalled part way (R7 for the replica)
  task automatic detect_in_setup();
    int states [0:MAX_SLOTS-1];
    int detecting;
    int aborted;
    int later;

    // Choose a one-bin detecting slot, a slot of its satellite picked after it, and a one-bin slot of another satellite
    detecting = -1;
    aborted = -1;
    later = -1;
    for (int d = 0; d < slot_count && aborted < 0; d++) begin
      if (!slot_in_search[d] || bins_of(d) != 1 || !detects(d, 0))
        continue;
      for (int w = 0; w < slot_count; w++) begin
        if (w == d || !slot_in_search[w] || satellite_of(w) != satellite_of(d))
          continue;
        for (int t = 0; t < MAX_SLOTS; t++)
          states[t] = (t == d || t == w) ? READY : IDLE;
        if (pick(states) == d) begin
          detecting = d;
          aborted = w;
          break;
        end
      end
    end
    for (int f = 0; f < slot_count && aborted >= 0; f++)
      if (slot_in_search[f] && bins_of(f) == 1 && satellite_of(f) != satellite_of(detecting) && later < 0)
        later = f;
    if (later < 0)
      fail($sformatf("scenario %s has no one-bin detecting slot with a slot of its satellite after it", scenario));
    $display("%0t detect: slot %0d detects after slot %0d of its satellite is taken; slot %0d then loads its replica",
             $realtime, detecting, aborted, later);

    // The detecting slot ends, the pick takes the other slot, and the scan aborts it in setup
    reg_write(CONTROL, 32'h0);
    abort_replica_stalls = 0;
    program_slot(detecting);
    program_slot(aborted);
    start_search();
    wait_search(3000000);
    if (abort_replica_stalls == 0)
      fail($sformatf("slot %0d was not aborted with its replica load stalled", aborted));

    // The next replica load must start from its first chip
    program_slot(later);
    start_search();
    wait_search(3000000);
  endtask

  // Long stretches of result_ready low (R4 case B, R6 with the counter, rewritten settings)
  task automatic run_backpressure();
    load_vectors("detect");
    power_on();
    read_config();
    write_twiddles();
    program_slots();
    replay_ready_percent = 70;
    replay_valid_percent = 85;
    replica_valid_percent = 80;
    result_hold = 1'b1;
    start_search();
    fork
      begin : pattern
        // Release the results briefly between long holds
        while (1) begin
          repeat (random_range(50000, 90000)) @(posedge compute_clk);
          result_hold = 1'b0;
          result_ready_percent = 30;
          repeat (random_range(100, 600)) @(posedge compute_clk);
          result_hold = 1'b1;
        end
      end
      begin : rewrite
        // Rewrite threshold and window while a slot's last bin waits for its scan
        while (rewrite_record < 0) begin
          @(posedge compute_clk);
          for (int r = record_head; r < record_total; r++)
            if (!record_closed[r] && result_hold && r < record_total - 1 && !record_finished(r)
                && record_candidates[r] == (32'(1) << record_slot[r])
                && record_requests[r] == bins_of(record_slot[r]) * milliseconds_of(record_slot[r])
                && (pending_detection(r) < 0 || pending_detection(r) == bins_of(record_slot[r]) - 1)) begin
              rewrite_record = r;
              break;
            end
        end
        begin
          int s;
          s = record_slot[rewrite_record];
          $display("%0t backpressure: rewriting threshold and window of slot %0d while its last bin waits", $realtime, s);
          reg_write(slot_address(s, SLOT_THRESHOLD), ~slot_file[s * 8 + SLOT_THRESHOLD] & 32'hFFFF);
          reg_write(slot_address(s, SLOT_WINDOW), slot_file[s * 8 + SLOT_WINDOW] ^ 32'h0155_0203);
          reg_expect(slot_address(s, SLOT_THRESHOLD), ~slot_file[s * 8 + SLOT_THRESHOLD] & 32'hFFFF);
        end
      end
    join_none
    wait_search(4000000, 8000);
    disable pattern;
    disable rewrite;
    result_hold = 1'b0;
    result_ready_percent = 100;
    if (rewrite_record < 0)
      fail("no slot's last bin waited for its scan, so the rewrite case did not run");
    finish_search(1'b0, 1'b0, 1'b0);
    backpressure_drop();
    finish_search(1'b0, 1'b0, 1'b0);
    backpressure_other();
    finish_search(1'b0, 1'b0, 1'b0);
    backpressure_same_cycle();
    finish_search(1'b0, 1'b0, 1'b1);
  endtask

  // Wait until the given number of cycles has passed, just after a rising edge
  task automatic wait_until_cycle(longint target);
    while (cycle < target) begin
      @(posedge compute_clk);
      #1.0;
    end
  endtask

  // Wait for the take of a slot and return its record
  task automatic wait_take(int s, int after, output int record);
    while (!(record_total > after && record_slot[record_total - 1] == s))
      @(posedge compute_clk);
    record = record_total - 1;
  endtask

  // A bin of one satellite finishes in the cycle in which a detection of another is registered (R15)
  task automatic backpressure_same_cycle();
    int finishing;
    int detecting;
    int record;
    int takes;
    int words_before;
    longint release_first;
    longint release_second;
    longint header_first;
    longint pop_cycle;

    // Choose a one-bin slot without a detection, and a one-bin detecting slot of another satellite
    finishing = -1;
    detecting = -1;
    for (int s = 0; s < slot_count && finishing < 0; s++)
      if (slot_in_search[s] && bins_of(s) == 1 && plain_bins(s) && !detects(s, 0))
        finishing = s;
    for (int s = 0; s < slot_count && finishing >= 0; s++)
      if (slot_in_search[s] && bins_of(s) == 1 && detects(s, 0) && satellite_of(s) != satellite_of(finishing)) begin
        detecting = s;
        break;
      end
    if (detecting < 0)
      fail($sformatf("scenario %s has no one-bin slot without a detection and one that detects another satellite", scenario));
    $display("%0t backpressure: slot %0d times its bin end against a detection of slot %0d", $realtime, finishing, detecting);

    // Sources answer at once, so that a bin's timing repeats exactly
    replay_ready_percent = 100;
    replay_valid_percent = 100;
    replica_valid_percent = 100;
    reg_write(CONTROL, 32'h0);
    reg_write(IRQ_STATUS, 32'hF);
    result_hold = 1'b1;

    // Time the first run: samples held until the setup is over, then the scan with an empty queue
    replay_hold_beats = 1'b1;
    takes = record_total;
    program_slot(finishing);
    reg_write(CONTROL, 32'h1);
    wait_take(finishing, takes, record);
    wait_until_cycle(record_take[record] + SAMPLE_RELEASE);
    release_first = cycle;
    replay_hold_beats = 1'b0;
    wait (word_phase != 0 && word_record == record);
    header_first = header_cycle;
    $display("%0t backpressure: header %0d cycles after the samples were released", $realtime, header_first - release_first);

    // Fill the queue to six words with the same slot, then leave the detection waiting for room
    takes = record_total;
    program_slot(finishing);
    wait_take(finishing, takes, record);
    takes = record_total;
    program_slot(detecting);
    wait_take(detecting, takes, record);
    repeat (4000) @(posedge compute_clk);
    replay_hold_beats = 1'b1;
    takes = record_total;
    program_slot(finishing);
    wait_take(finishing, takes, record);

    // Free room for the detection so that it is registered in the cycle in which the bin ends
    wait_until_cycle(record_take[record] + SAMPLE_RELEASE);
    release_second = cycle;
    replay_hold_beats = 1'b0;
    pop_cycle = header_first - SCAN_LATENCY + (release_second - release_first) - ROOM_LATENCY;
    if (pop_cycle <= cycle + 10)
      fail($sformatf("the bin ends too soon to time the detection against it (%0d cycles)", pop_cycle - cycle));
    words_before = results_taken;
    wait_until_cycle(pop_cycle);
    result_hold = 1'b0;
    @(posedge compute_clk);
    #1.0;
    result_hold = 1'b1;
    repeat (100) @(posedge compute_clk);
    if (results_taken != words_before + 1)
      fail($sformatf("%0d result words were taken where one frees room for the detection", results_taken - words_before));

    // Release the results; the finished bin must still be reported
    result_ready_percent = 100;
    result_hold = 1'b0;
    wait_search(2000000, 8000);
    if (record_next_bin[record] != 1)
      fail($sformatf("slot %0d finished its bin in the cycle of a detection of another satellite and was not reported", finishing));
  endtask

  // A detection while a bin of another satellite waits: the waiting bin is scanned and reported
  task automatic backpressure_other();
    int detecting;
    int waiting;
    int filler;
    int record;
    int states [0:MAX_SLOTS-1];

    // Choose a one-bin detecting slot, a one-bin slot of another satellite picked after it, and a filler
    detecting = -1;
    waiting = -1;
    filler = -1;
    for (int d = 0; d < slot_count && waiting < 0; d++) begin
      if (!slot_in_search[d] || bins_of(d) != 1 || !detects(d, 0))
        continue;
      for (int w = 0; w < slot_count; w++) begin
        if (!slot_in_search[w] || bins_of(w) != 1 || detects(w, 0) || satellite_of(w) == satellite_of(d))
          continue;
        for (int t = 0; t < MAX_SLOTS; t++)
          states[t] = (t == d || t == w) ? READY : IDLE;
        if (pick(states) == d) begin
          detecting = d;
          waiting = w;
          break;
        end
      end
    end
    for (int f = 0; f < slot_count && waiting >= 0; f++)
      if (slot_in_search[f] && bins_of(f) == 1 && !detects(f, 0) && f != detecting && (f != waiting || filler < 0))
        filler = f;
    if (waiting < 0 || filler < 0)
      fail($sformatf("scenario %s has no one-bin detecting slot with a one-bin slot of another satellite after it", scenario));
    $display("%0t backpressure: slot %0d twice fills the queue, slot %0d detects while slot %0d waits", $realtime,
             filler, detecting, waiting);

    // Fill the queue with two bins
    reg_write(IRQ_STATUS, 32'hF);
    result_hold = 1'b1;
    program_slot(filler);
    wait (word_phase != 0 && word_slot == filler);
    record = record_total - 1;
    program_slot(filler);
    while (!(record_total - 1 > record && record_requests[record_total - 1] >= milliseconds_of(filler)))
      @(posedge compute_clk);
    repeat (30000) @(posedge compute_clk);

    // Run the detecting slot and the other one behind it
    reg_write(CONTROL, 32'h0);
    program_slot(detecting);
    program_slot(waiting);
    reg_write(CONTROL, 32'h1);
    while (!(record_total > 0 && record_slot[record_total - 1] == waiting && record_requests[record_total - 1] >= milliseconds_of(waiting)))
      @(posedge compute_clk);
    record = record_total - 1;

    // Wait out the other slot's setup and both transforms, so that its bin ends and waits behind the detection
    repeat (SETUP_LIMIT + 2 * TRANSFORM_LIMIT + 10000) @(posedge compute_clk);

    // Release the results; the waiting bin must still be reported
    result_ready_percent = 40;
    result_hold = 1'b0;
    wait_search(2000000, 8000);
    result_ready_percent = 100;
    if (record_next_bin[record] != 1)
      fail($sformatf("slot %0d waited behind a detection of another satellite and was not reported", waiting));
  endtask

  // R4 case B: the bin after a detecting bin waits for its scan and is dropped
  task automatic backpressure_drop();
    int detecting;
    int detect_bin;
    int filler;
    int record;
    int total;

    // Choose a slot that detects before its last bin, and a one-bin slot of another satellite
    detecting = -1;
    detect_bin = -1;
    filler = -1;
    for (int s = 0; s < slot_count && detecting < 0; s++)
      if (slot_in_search[s])
        for (int k = 0; k < bins_of(s) - 1; k++)
          if (detects(s, k)) begin
            detecting = s;
            detect_bin = k;
            break;
          end
    for (int s = 0; s < slot_count && detecting >= 0; s++)
      if (slot_in_search[s] && bins_of(s) == 1 && !detects(s, 0) && satellite_of(s) != satellite_of(detecting)) begin
        filler = s;
        break;
      end
    if (detecting < 0 || filler < 0)
      fail($sformatf("scenario %s has no slot that detects before its last bin, or no one-bin slot of another satellite", scenario));
    $display("%0t backpressure: slot %0d fills the queue, then slot %0d detects in bin %0d while bin %0d waits", $realtime,
             filler, detecting, detect_bin, detect_bin + 1);

    // Fill the queue with one bin, then run the detecting slot behind it
    reg_write(IRQ_STATUS, 32'hF);
    result_hold = 1'b1;
    program_slot(filler);
    wait (word_phase != 0 && word_slot == filler);
    program_slot(detecting);
    wait (record_total > 0 && record_slot[record_total - 1] == detecting);
    record = record_total - 1;
    total = (detect_bin + 2) * milliseconds_of(detecting);
    wait (record_requests[record] >= total || record_closed[record]);
    repeat (30000) @(posedge compute_clk);

    // Release the results; the detection must drop the waiting bin
    result_ready_percent = 40;
    result_hold = 1'b0;
    wait_search(2000000, 8000);
    result_ready_percent = 100;
    if (record_next_bin[record] != detect_bin + 1 || record_requests[record] < total)
      fail($sformatf("slot %0d reported %0d bins after %0d replay requests; bin %0d should have waited and been dropped",
                     detecting, record_next_bin[record], record_requests[record], detect_bin + 1));
  endtask

  // 2 ms coherent integration (R2, and the 500 Hz satellite)
  task automatic run_coherent2();
    int long_slots;
    load_vectors("coherent2");
    long_slots = 0;
    for (int s = 0; s < MAX_SLOTS; s++)
      if (slot_file[s * 8][0] && slot_file[s * 8][8])
        long_slots++;
    if (long_slots == 0)
      fail("scenario coherent2 has no slot at 2 ms");
    power_on();
    read_config();
    write_twiddles();
    program_slots();
    replay_ready_percent = 80;
    replay_valid_percent = 90;
    replica_ready_percent = 60;
    replica_valid_percent = 85;
    start_search();
    wait_search(3000000);
    if (detections_seen == 0)
      fail("no detection at 2 ms coherent integration");
    finish_search(1'b0, 1'b0, 1'b0);
  endtask

  // Butterflies at 0, 45, 90 and 135 degrees and a saturating 45 degree butterfly (R5, R10)
  task automatic run_extremes();
    load_vectors("extremes");
    power_on();
    read_config();
    write_twiddles();
    program_slots();
    replay_valid_percent = 95;
    start_search();
    wait_search(3000000);
    finish_search(1'b0, 1'b0, 1'b0);
  endtask

  // Every register: reset values, read and write, RW1C, unmapped, refused twiddles, active slot writes
  task automatic run_registers();
    logic [31:0] value;
    logic [15:0] unmapped [$];
    int first;

    load_vectors("registers");
    power_on();
    read_config();

    // Reset values
    $display("%0t registers: reset values", $realtime);
    reg_expect(ID, ID_VALUE);
    reg_expect(CONTROL, 32'h0);
    reg_expect(STATUS, 32'h0);
    reg_expect(IRQ_STATUS, 32'h0);
    reg_expect(IRQ_ENABLE, 32'h0);
    for (logic [15:0] a = TRANSFORM_LAST; a <= COUNTER_CLEAR; a++)
      reg_expect(a, 32'h0);
    for (int s = 0; s < slot_count; s++)
      for (int o = 0; o < 16; o++)
        reg_expect(slot_address(s, o), 32'h0);
    if (irq !== 1'b0)
      fail("irq is high after reset");

    // Read-only registers ignore writes
    $display("%0t registers: read-only and unmapped", $realtime);
    reg_write(ID, 32'h1234_5678);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(CONFIG, 32'hFFFF_FFFF);
    reg_write(TRANSFORM_MAX, 32'hFFFF_FFFF);
    reg_write(BIN_COUNT, 32'hFFFF_FFFF);
    reg_expect(ID, ID_VALUE);
    reg_expect(STATUS, 32'h0);
    reg_expect(CONFIG, 32'(slot_count));
    reg_expect(TRANSFORM_MAX, 32'h0);
    reg_expect(BIN_COUNT, 32'h0);

    // Unmapped addresses read 0 and take writes without effect
    unmapped = '{16'h0006, 16'h000F, 16'h0018, 16'h00FF, 16'h0200, 16'h0FFF, 16'h1009, 16'h100F,
                 SLOT_BASE + 16'(16 * slot_count), SLOT_BASE + 16'(16 * slot_count + 3), 16'h11FF, 16'h2000, 16'h8000, 16'hFFFF,
                 16'h0400, 16'h0800, 16'h4000};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0);
    end
    reg_expect(CONTROL, 32'h0);
    reg_expect(IRQ_ENABLE, 32'h0);
    reg_expect(slot_address(0, SLOT_CONTROL), 32'h0);

    // Read and write
    $display("%0t registers: read and write", $realtime);
    reg_write(CONTROL, 32'hFFFF_FFFE);
    reg_expect(CONTROL, 32'h0);
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(IRQ_ENABLE, 32'hF);
    reg_write(IRQ_ENABLE, 32'h5);
    reg_expect(IRQ_ENABLE, 32'h5);
    reg_write(IRQ_ENABLE, 32'h0);
    for (int i = 0; i < 4; i++) begin
      int s;
      s = i == 0 ? 0 : i == 1 ? slot_count - 1 : i == 2 ? 5 : 18 % slot_count;
      foreach (programmed[s][o]) begin
        logic [31:0] pattern;
        pattern = (o == SLOT_CONTROL) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
        reg_write(slot_address(s, o), pattern);
        reg_expect(slot_address(s, o), pattern & slot_mask(o));
        pattern = 32'hA5C3_5A3C ^ 32'(s * 16 + o);
        pattern[0] = o == SLOT_CONTROL ? 1'b0 : pattern[0];
        reg_write(slot_address(s, o), pattern);
        reg_expect(slot_address(s, o), pattern & slot_mask(o));
      end
      reg_write(slot_address(s, SLOT_STATUS), 32'hFFFF_FFFF);
      reg_expect(slot_address(s, SLOT_STATUS), 32'h0);
      for (int o = 0; o < 8; o++)
        reg_write(slot_address(s, o), 32'h0);
    end

    // Enable makes a slot ready, and clearing it makes it idle and ends it
    reg_write(slot_address(3, SLOT_CONTROL), 32'h0000_00F1);
    reg_expect(slot_address(3, SLOT_CONTROL), 32'h0000_00F1);
    reg_expect(slot_address(3, SLOT_STATUS), READY);
    reg_expect(IRQ_STATUS, 32'h0);
    reg_write(slot_address(3, SLOT_CONTROL), 32'h0000_00F0);
    reg_expect(slot_address(3, SLOT_CONTROL), 32'h0000_00F0);
    reg_expect(slot_address(3, SLOT_STATUS), IDLE);
    reg_expect(IRQ_STATUS, 32'h2);
    reg_write(slot_address(3, SLOT_CONTROL), 32'h0);
    programmed[3][SLOT_CONTROL] = 32'h0;

    // RW1C and the interrupt pin
    $display("%0t registers: RW1C and irq", $realtime);
    reg_write(IRQ_STATUS, 32'h0);
    reg_expect(IRQ_STATUS, 32'h2);
    reg_write(IRQ_ENABLE, 32'h1);
    set_irq_expect(1'b0);
    repeat (16) @(posedge fabric_clk);
    reg_write(IRQ_ENABLE, 32'h2);
    set_irq_expect(1'b1);
    repeat (16) @(posedge fabric_clk);
    reg_write(IRQ_STATUS, 32'hD);
    reg_expect(IRQ_STATUS, 32'h2);
    set_irq_expect(1'b1);
    reg_write(IRQ_STATUS, 32'h2);
    reg_expect(IRQ_STATUS, 32'h0);
    set_irq_expect(1'b0);
    repeat (16) @(posedge fabric_clk);

    // Twiddles: written, read back, refused while enabled
    write_twiddles();
    for (int j = 0; j < 256; j++)
      reg_expect(TWIDDLE + 16'(j), twiddle_table[j]);
    $display("%0t registers: twiddle access refused while enabled", $realtime);
    reg_write(IRQ_ENABLE, 32'h8);
    set_irq_expect(1'b0);
    reg_write(CONTROL, 32'h1);
    reg_expect(CONTROL, 32'h1);

    // Enabling with no ready slot may or may not count as the engine finding no work, so bit 2 is left out here
    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFB);
    reg_write(TWIDDLE + 16'd5, ~twiddle_table[5]);
    irq_access_error = 1'b1;
    reg_expect(IRQ_STATUS, 32'h8, 32'hFFFF_FFFB);
    set_irq_expect(1'b1);
    repeat (16) @(posedge fabric_clk);
    reg_write(IRQ_STATUS, 32'h8);
    set_irq_expect(1'b0);
    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFF_FFFB);
    reg_expect(TWIDDLE + 16'd7, 32'h0);
    irq_access_error = 1'b1;
    reg_expect(IRQ_STATUS, 32'h8, 32'hFFFF_FFFB);
    reg_write(IRQ_STATUS, 32'h8);
    reg_write(CONTROL, 32'h0);
    reg_expect(TWIDDLE + 16'd5, twiddle_table[5]);
    reg_expect(TWIDDLE + 16'd7, twiddle_table[7]);
    reg_write(IRQ_STATUS, 32'h4);
    reg_expect(IRQ_STATUS, 32'h0);
    reg_write(IRQ_ENABLE, 32'h0);

    // Search, with writes to the active slot and a stop
    $display("%0t registers: search with writes to the active slot", $realtime);
    program_slots();
    start_search();
    wait (record_total > 0 && record_requests[0] > 0);
    first = record_slot[0];
    reg_write(slot_address(first, SLOT_THRESHOLD), 32'h0000_FFFF);
    reg_write(slot_address(first, SLOT_DOPPLER_START), ~slot_file[first * 8 + SLOT_DOPPLER_START]);
    reg_write(slot_address(first, SLOT_EPOCH), slot_file[first * 8 + SLOT_EPOCH] ^ 32'h3);
    reg_write(slot_address(first, SLOT_WINDOW), slot_file[first * 8 + SLOT_WINDOW] ^ 32'h0300_0155);
    reg_expect(slot_address(first, SLOT_THRESHOLD), 32'h0000_FFFF);
    reg_expect(slot_address(first, SLOT_DOPPLER_START), ~slot_file[first * 8 + SLOT_DOPPLER_START]);
    reg_expect(slot_address(first, SLOT_STATUS), ACTIVE);
    reg_expect(TWIDDLE + 16'd9, 32'h0);
    irq_access_error = 1'b1;

    wait_search(3000000);
    finish_search(1'b0, 1'b0, 1'b0);

    // Counter clear
    reg_write(COUNTER_CLEAR, 32'h1);
    for (logic [15:0] a = TRANSFORM_LAST; a <= BIN_COUNT; a++)
      reg_expect(a, 32'h0);
    reg_write(CONTROL, 32'h0);
    reg_expect(TWIDDLE + 16'd9, twiddle_table[9]);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Sweep a reset over every cycle of one register transfer between the clocks (R8)
  task automatic reset_sweep(bit hit_compute, bit hit_fabric);
    int steps;
    steps = hit_fabric && !hit_compute ? 28 : 18;
    if (!hit_compute)
      raise_irq();
    for (int offset = 0; offset < steps; offset++) begin
      logic [15:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      logic [31:0] seen;
      bit completed;
      bit reread;
      bit write;
      bit twiddle;
      int acks_before;
      real fraction;
      realtime done_at;
      realtime reset_at;
      realtime reset_end;
      bit earlier;
      bit later;

      write = offset % 3 != 2;
      twiddle = hit_compute && hit_fabric && offset % 2 == 1;
      address = twiddle ? TWIDDLE + 16'(offset) : slot_address(offset % slot_count, SLOT_DOPPLER_START);

      // A compute reset must also clear a raised irq
      if (hit_compute)
        raise_irq();
      old_value = 32'(next_random()) ^ 32'h5A5A_0F0F;
      new_value = ~old_value;
      reg_write(address, old_value);
      acks_before = acknowledges;
      fraction = real'(random_range(5, 95)) / 100.0;
      if (hit_fabric && !hit_compute)
        fraction = real'(offset % 2) * 0.5 + real'(random_range(5, 45)) / 100.0;

      master_busy = 1'b1;
      fork
        begin
          u_master.access(write, address, new_value, seen, completed);
          done_at = $realtime;
        end
        begin
          // Start the reset the chosen number of cycles into the transfer
          @(posedge fabric_clk);
          if (hit_fabric && !hit_compute) begin
            repeat (offset / 2) @(posedge fabric_clk);
            #(fraction * fabric_period);
          end else begin
            repeat (offset) @(posedge compute_clk);
            #(fraction * compute_period);
          end
          reset_at = $realtime;
          if (hit_compute) compute_rst_n = 1'b0;
          if (hit_fabric) fabric_rst_n = 1'b0;
          set_irq_expect(1'b0);
          #(RESET_NS);
          if (hit_compute) compute_rst_n = 1'b1;
          if (hit_fabric) fabric_rst_n = 1'b1;
          if (!hit_compute)
            set_irq_expect(irq_expected());
          reset_end = $realtime;
        end
      join
      master_busy = 1'b0;

      // Was the access done before the reset, or after it
      earlier = completed && done_at <= reset_at;
      later = completed && done_at > reset_end;
      if (completed && !earlier && !later && !(hit_compute && !hit_fabric && done_at <= reset_at + 3.0 * fabric_period))
        fail($sformatf("offset %0d: access acknowledged during the reset", offset));

      // An access in the first cycle after the reset ends
      wait (compute_rst_n && fabric_rst_n);
      master_busy = 1'b1;
      u_master.access(1'b0, address, 32'h0, value, reread);
      master_busy = 1'b0;
      if (!reread)
        fail($sformatf("offset %0d: the first access after the reset was not acknowledged", offset));

      // Judge the outcome
      if (hit_fabric) begin
        if (acknowledges - acks_before != (completed ? 2 : 1))
          fail($sformatf("offset %0d: %0d acknowledges for %0d acknowledged accesses", offset, acknowledges - acks_before, completed ? 2 : 1));
        if (!write && completed && seen !== old_value)
          fail($sformatf("offset %0d: read of %h returned %h, it holds %h", offset, address, seen, old_value));
        if (twiddle) begin
          if (write && completed && value !== new_value || value !== old_value && value !== new_value || !write && value !== old_value)
            fail($sformatf("offset %0d: twiddle %h reads %h after the resets; old %h, new %h", offset, address, value, old_value, new_value));
          reg_write(address, twiddle_table[offset]);
        end else if (hit_compute) begin
          if (value !== 32'h0)
            fail($sformatf("offset %0d: slot register %h reads %h after both resets", offset, address, value));
        end else if (write && completed && value !== new_value || value !== old_value && value !== new_value || !write && value !== old_value) begin
          fail($sformatf("offset %0d: register %h reads %h after the fabric reset; old %h, new %h", offset, address, value, old_value, new_value));
        end
      end else begin
        if (!completed)
          fail($sformatf("offset %0d: access across the compute reset was lost", offset));
        if (acknowledges - acks_before != 2)
          fail($sformatf("offset %0d: %0d acknowledges for two accesses across the compute reset", offset, acknowledges - acks_before));
        if (write && later && value !== new_value)
          fail($sformatf("offset %0d: write completed after the compute reset, but %h reads %h, not %h", offset, address, value, new_value));
        if (write && earlier && value !== 32'h0)
          fail($sformatf("offset %0d: write completed before the compute reset, but %h reads %h, not 0", offset, address, value));
        if (write && !earlier && !later && value !== new_value && value !== 32'h0)
          fail($sformatf("offset %0d: register %h reads %h after the compute reset", offset, address, value));
        if (!write && later && seen !== 32'h0)
          fail($sformatf("offset %0d: read completed after the compute reset returned %h, not 0", offset, seen));
        if (!write && earlier && seen !== old_value)
          fail($sformatf("offset %0d: read completed before the compute reset returned %h, not %h", offset, seen, old_value));
        if (!write && !earlier && !later && seen !== old_value && seen !== 32'h0)
          fail($sformatf("offset %0d: read across the compute reset returned %h", offset, seen));
      end
      model_reset_after(hit_compute);
      begin
        string outcome;
        if (write)
          outcome = "write";
        else
          outcome = "read";
        if (!completed)
          outcome = {outcome, " dropped"};
        else if (earlier)
          outcome = {outcome, " done before the reset"};
        else if (later)
          outcome = {outcome, " done after the reset"};
        else
          outcome = {outcome, " done as the reset began"};
        $display("%0t reset sweep: offset %0d, %s, register reads %h", $realtime, offset, outcome, value);
      end
    end
  endtask

  // Registers that a compute reset clears return to the model
  task automatic model_reset_after(bit hit_compute);
    if (hit_compute) begin
      for (int s = 0; s < MAX_SLOTS; s++)
        for (int o = 0; o < 8; o++)
          programmed[s][o] = '0;
      engine_enabled = 1'b0;
      irq_enable_model = 4'h0;
      irq_access_error = 1'b0;
      irq_detection = 1'b0;
      irq_slot_ended = 1'b0;
      set_irq_expect(1'b0);
    end else begin
      set_irq_expect(irq_expected());
    end
  endtask

  // The irq level that the model can vouch for
  function automatic bit irq_expected();
    return irq_enable_model[0] && irq_detection || irq_enable_model[3] && irq_access_error;
  endfunction

  // Raise irq through a refused twiddle read
  task automatic raise_irq();
    logic [31:0] value;
    bit enabled;
    enabled = engine_enabled;
    if (!enabled)
      reg_write(CONTROL, 32'h1);
    reg_write(IRQ_ENABLE, 32'h9);
    reg_expect(TWIDDLE, 32'h0);
    irq_access_error = 1'b1;
    set_irq_expect(1'b1);
    if (!enabled)
      reg_write(CONTROL, 32'h0);
    repeat (14) @(posedge fabric_clk);
  endtask

  // Interrupt a search with a reset at a random time
  task automatic reset_in_search(bit hit_compute, bit hit_fabric, longint after_cycles, bit stall_load);
    longint start;
    start = cycle;
    raise_irq();
    if (stall_load) begin
      int target;
      // Reset with the replay source stalled at beat 100 and the replica stream in flight (R7)
      target = random_range(8, 48);
      wait (replay_accepted > replay_stall_request && replay_beat == replay_stall_beat);
      wait (replica_beat >= target || replica_outstanding == 0);
      repeat (random_range(0, 7)) @(posedge compute_clk);
      $display("%0t reset: replay source stalled at beat %0d, replica beat %0d", $realtime, replay_beat, replica_beat);
    end else begin
      wait (cycle >= start + after_cycles);
    end
    #(real'(random_range(5, 95)) / 100.0 * compute_period);
    if (hit_compute && hit_fabric)
      $display("%0t reset: both resets in mid-search", $realtime);
    else if (hit_compute)
      $display("%0t reset: compute reset in mid-search", $realtime);
    else
      $display("%0t reset: fabric reset in mid-search", $realtime);
    if (hit_compute) compute_rst_n = 1'b0;
    #(real'(random_range(0, 30)) / 10.0);
    if (hit_fabric) fabric_rst_n = 1'b0;
    set_irq_expect(1'b0);
    #(RESET_NS);
    if (hit_compute) compute_rst_n = 1'b1;
    #(real'(random_range(0, 30)) / 10.0);
    if (hit_fabric) fabric_rst_n = 1'b1;
    if (!hit_compute)
      set_irq_expect(irq_expected());
    replay_stall_request = -1;
    if (hit_compute) begin
      reg_expect(CONTROL, 32'h0);
      reg_expect(STATUS, 32'h0);
      reg_expect(IRQ_STATUS, 32'h0);
      for (int s = 0; s < slot_count; s++)
        if (slot_file[s * 8][0])
          reg_expect(slot_address(s, SLOT_STATUS), IDLE);
      model_reset();
    end else begin
      reg_expect(ID, ID_VALUE);
      set_irq_expect(irq_expected());
    end
  endtask

  task automatic run_reset(bit hit_compute, bit hit_fabric);
    logic [31:0] value;
    load_vectors("reset");
    power_on();
    read_config();
    write_twiddles();

    // Resets in each cycle of one transfer (R8)
    $display("%0t reset: sweep over one register transfer", $realtime);
    reset_sweep(hit_compute, hit_fabric);

    // A reset in mid-search, from a random point
    program_slots();
    replay_valid_percent = 90;
    replay_ready_percent = 90;
    if (hit_compute && !hit_fabric)
      replay_stall_request = replay_accepted;
    start_search();
    if (hit_compute) begin
      reset_in_search(hit_compute, hit_fabric, longint'(random_range(100, 20000)), !hit_fabric);
      if (hit_fabric) begin
        program_slots();
        start_search();
        reset_in_search(1'b1, 1'b1, longint'(random_range(2000, 30000)), 1'b0);
      end

      // The twiddle table survives a compute reset
      for (int j = 0; j < 256; j += 37)
        reg_expect(TWIDDLE + 16'(j), twiddle_table[j]);

      // Search again from the cleared state
      program_slots();
      start_search();
    end else begin
      // Fabric resets while the search runs on (R9: capture beats are checked throughout)
      reset_in_search(1'b0, 1'b1, longint'(random_range(2000, 20000)), 1'b0);
      reset_in_search(1'b0, 1'b1, longint'(random_range(10000, 30000)), 1'b0);
    end
    wait_search(3000000);

    // Search again, and clear the slot's enable in its first bin
    if (!hit_compute) begin
      finish_search(1'b0, 1'b0, 1'b0);
      program_slots();
      start_search();
      stop_first_bin();
    end
    finish_search(1'b0, 1'b0, 1'b0);
  endtask

  // Both resets low from time zero, from a random start state (R14)
  task automatic run_reset_start();
    real release_ns;
    load_vectors("reset");
    release_ns = RESET_NS + real'(random_range(0, 400)) / 100.0;

    // Judge the ports from the third fabric edge, once the reset synchronizers have acted
    repeat (3) @(posedge fabric_clk);
    armed = 1'b1;
    $display("%0t reset: both resets low from time zero, release at %.2f ns", $realtime, release_ns);
    #(release_ns - $realtime);
    compute_rst_n = 1'b1;
    #(real'(random_range(0, 1000)) / 100.0);
    fabric_rst_n = 1'b1;
    repeat (4) @(posedge fabric_clk);

    // Read the reset values, then search
    reg_expect(ID, ID_VALUE);
    reg_expect(CONTROL, 32'h0);
    reg_expect(STATUS, 32'h0);
    reg_expect(IRQ_STATUS, 32'h0);
    read_config();
    for (int s = 0; s < slot_count; s++)
      reg_expect(slot_address(s, SLOT_STATUS), IDLE);
    write_twiddles();
    program_slots();
    start_search();
    wait_search(3000000);
    finish_search(1'b0, 1'b0, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks, watchdog and run selection

  initial begin
    real limit_us;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = test_name.len() * 131 + int'(test_name[0]) * 7 + int'(test_name[test_name.len() - 1]);
    if (!$value$plusargs("period_ns=%f", compute_period))
      compute_period = 8.138;
    random_state = seed * 2654435 + 12345;
    fabric_phase = real'(random_range(1, 99)) / 10.0;
    $timeformat(-9, 1, " ns", 12);
    $display("testbench: run %s, seed %0d, compute period %.3f ns", test_name, seed, compute_period);
    for (int s = 0; s < MAX_SLOTS; s++) begin
      state[s] = IDLE;
      slot_in_search[s] = 1'b0;
      for (int o = 0; o < 8; o++)
        programmed[s][o] = '0;
    end

    fork
      forever begin
        #(compute_period / 2.0);
        compute_clk = ~compute_clk;
      end
      begin
        #(fabric_phase);
        forever begin
          #(fabric_period / 2.0);
          fabric_clk = ~fabric_clk;
        end
      end
      begin
        // Watchdog
        case (test_name)
          "idle": limit_us = 200.0;
          "registers": limit_us = 2000.0;
          "coherent2", "extremes", "reset_compute", "reset_fabric", "reset_both", "reset_start": limit_us = 3000.0;
          "backpressure": limit_us = 7000.0;
          default: limit_us = 5000.0;
        endcase
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s did not end within %.0f us", test_name, limit_us));
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "partial": run_partial();
      "detect": run_detect();
      "backpressure": run_backpressure();
      "coherent2": run_coherent2();
      "extremes": run_extremes();
      "registers": run_registers();
      "reset_compute": run_reset(1'b1, 1'b0);
      "reset_fabric": run_reset(1'b0, 1'b1);
      "reset_both": run_reset(1'b1, 1'b1);
      "reset_start": run_reset_start();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    pass();
  end

endmodule
