// Adwa-ACQ acquisition engine block

module adwa_acq #(
  parameter int SLOTS = 16
) (
  input  logic         compute_clk,
  input  logic         compute_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         scan_enable,
  input  logic         test_mode,
  // Scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  output logic         replay_request_valid,
  input  logic         replay_request_ready,
  output logic [3:0]   replay_request_channel,
  output logic [15:0]  replay_request_epoch,
  input  logic         replay_valid,
  output logic         replay_ready,
  input  logic [63:0]  replay_data,

  output logic         replica_request_valid,
  input  logic         replica_request_ready,
  output logic [7:0]   replica_request_satellite,
  input  logic         replica_valid,
  output logic         replica_ready,
  input  logic [31:0]  replica_data,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         irq,

  input  logic [127:0] capture_in_data,
  input  logic [15:0]  capture_in_byte_enable,
  input  logic         capture_in_valid,
  output logic [127:0] capture_out_data,
  output logic [15:0]  capture_out_byte_enable,
  output logic         capture_out_valid
);

  // The register bridge also samples the compute reset, as data in the fabric domain
  /* verilator lint_off SYNCASYNCNET */
  logic        compute_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        fabric_reset_n;

  logic        take_valid;
  logic        take_ready;
  logic [4:0]  take_slot;
  logic [7:0]  take_satellite;
  logic [3:0]  take_channel;
  logic [15:0] take_epoch;
  logic [31:0] take_doppler_start;
  logic [31:0] take_doppler_step;
  logic [9:0]  take_doppler_count;
  logic        take_coherent_2ms;
  logic [3:0]  take_noncoherent_count;
  logic [5:0]  take_power_shift;
  logic [15:0] take_threshold;
  logic [10:0] take_window_start;
  logic [10:0] take_window_length;
  logic        stop_request;

  logic        active;
  logic [4:0]  active_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  active_satellite;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        slot_end_valid;
  logic [4:0]  slot_end_slot;
  logic        slot_end_complete;

  logic        decision_valid;
  logic        decision_detect;
  logic [4:0]  decision_slot;
  logic [7:0]  decision_satellite;
  logic [9:0]  decision_doppler_index;
  logic [15:0] decision_epoch;
  logic [10:0] peak1_phase;
  logic [10:0] peak2_phase;
  logic [10:0] peak3_phase;
  logic [10:0] peak4_phase;
  logic [15:0] peak1_sum;
  logic [15:0] peak2_sum;
  logic [15:0] peak3_sum;
  logic [15:0] peak4_sum;
  logic        result_room;
  logic        decision_load;
  logic        next_detect;
  logic [4:0]  next_slot;
  logic [7:0]  next_satellite;
  logic [9:0]  next_doppler_index;
  logic [15:0] next_epoch;

  logic        engine_busy;
  logic        scan_pending;
  logic [31:0] transform_last;
  logic [31:0] transform_max;
  logic [31:0] handoff_last;
  logic [31:0] handoff_max;
  logic [31:0] setup_last;
  logic [31:0] setup_max;
  logic [31:0] bin_count;
  logic        counter_clear;
  logic        twiddle_request;
  logic        twiddle_write;
  logic [7:0]  twiddle_address;
  logic [31:0] twiddle_wdata;
  logic        twiddle_read_valid;
  logic [31:0] twiddle_rdata;

  logic        engine_enable;
  logic        slot_write;
  logic        slot_read;
  logic [4:0]  slot_index;
  logic [3:0]  slot_offset;
  logic [31:0] slot_wdata;
  logic        slot_read_valid;
  logic [31:0] slot_rdata;
  logic        any_ready;
  logic        engaged;
  logic        slot_left;

  assign scan_out = 8'd0;

  // Resets
  reset_synchronizer u_compute_reset (
    .clock                (compute_clk),
    .reset_n              (compute_rst_n),
    .test_mode            (test_mode),
    .synchronized_reset_n (compute_reset_n)
  );

  reset_synchronizer u_fabric_reset (
    .clock                (fabric_clk),
    .reset_n              (fabric_rst_n),
    .test_mode            (test_mode),
    .synchronized_reset_n (fabric_reset_n)
  );

  // Capture path
  capture_pipe u_capture_pipe (
    .clock           (fabric_clk),
    .in_data         (capture_in_data),
    .in_byte_enable  (capture_in_byte_enable),
    .in_valid        (capture_in_valid),
    .out_data        (capture_out_data),
    .out_byte_enable (capture_out_byte_enable),
    .out_valid       (capture_out_valid)
  );

  // Engine
  acq_engine u_engine (
    .clock                     (compute_clk),
    .reset_n                   (compute_reset_n),
    .test_mode                 (test_mode),
    .scan_enable               (scan_enable),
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
    .take_valid                (take_valid),
    .take_ready                (take_ready),
    .take_slot                 (take_slot),
    .take_satellite            (take_satellite),
    .take_channel              (take_channel),
    .take_epoch                (take_epoch),
    .take_doppler_start        (take_doppler_start),
    .take_doppler_step         (take_doppler_step),
    .take_doppler_count        (take_doppler_count),
    .take_coherent_2ms         (take_coherent_2ms),
    .take_noncoherent_count    (take_noncoherent_count),
    .take_power_shift          (take_power_shift),
    .take_threshold            (take_threshold),
    .take_window_start         (take_window_start),
    .take_window_length        (take_window_length),
    .active                    (active),
    .active_slot               (active_slot),
    .active_satellite          (active_satellite),
    .stop_request              (stop_request),
    .slot_end_valid            (slot_end_valid),
    .slot_end_slot             (slot_end_slot),
    .slot_end_complete         (slot_end_complete),
    .decision_valid            (decision_valid),
    .decision_detect           (decision_detect),
    .decision_slot             (decision_slot),
    .decision_satellite        (decision_satellite),
    .decision_doppler_index    (decision_doppler_index),
    .decision_epoch            (decision_epoch),
    .peak1_phase               (peak1_phase),
    .peak2_phase               (peak2_phase),
    .peak3_phase               (peak3_phase),
    .peak4_phase               (peak4_phase),
    .peak1_sum                 (peak1_sum),
    .peak2_sum                 (peak2_sum),
    .peak3_sum                 (peak3_sum),
    .peak4_sum                 (peak4_sum),
    .result_room               (result_room),
    .decision_load             (decision_load),
    .next_detect               (next_detect),
    .next_slot                 (next_slot),
    .next_satellite            (next_satellite),
    .next_doppler_index        (next_doppler_index),
    .next_epoch                (next_epoch),
    .engine_busy               (engine_busy),
    .scan_pending              (scan_pending),
    .transform_last            (transform_last),
    .transform_max             (transform_max),
    .handoff_last              (handoff_last),
    .handoff_max               (handoff_max),
    .setup_last                (setup_last),
    .setup_max                 (setup_max),
    .bin_count                 (bin_count),
    .counter_clear             (counter_clear),
    .twiddle_request           (twiddle_request),
    .twiddle_write             (twiddle_write),
    .twiddle_address           (twiddle_address),
    .twiddle_wdata             (twiddle_wdata),
    .twiddle_read_valid        (twiddle_read_valid),
    .twiddle_rdata             (twiddle_rdata)
  );

  // Scheduler
  acq_scheduler #(
    .SLOTS (SLOTS)
  ) u_scheduler (
    .clock                  (compute_clk),
    .reset_n                (compute_reset_n),
    .scan_enable            (scan_enable),
    .engine_enable          (engine_enable),
    .slot_write             (slot_write),
    .slot_read              (slot_read),
    .slot_index             (slot_index),
    .slot_offset            (slot_offset),
    .slot_wdata             (slot_wdata),
    .slot_read_valid        (slot_read_valid),
    .slot_rdata             (slot_rdata),
    .take_valid             (take_valid),
    .take_ready             (take_ready),
    .take_slot              (take_slot),
    .take_satellite         (take_satellite),
    .take_channel           (take_channel),
    .take_epoch             (take_epoch),
    .take_doppler_start     (take_doppler_start),
    .take_doppler_step      (take_doppler_step),
    .take_doppler_count     (take_doppler_count),
    .take_coherent_2ms      (take_coherent_2ms),
    .take_noncoherent_count (take_noncoherent_count),
    .take_power_shift       (take_power_shift),
    .take_threshold         (take_threshold),
    .take_window_start      (take_window_start),
    .take_window_length     (take_window_length),
    .stop_request           (stop_request),
    .slot_end_valid         (slot_end_valid),
    .slot_end_slot          (slot_end_slot),
    .slot_end_complete      (slot_end_complete),
    .decision_valid         (decision_valid),
    .decision_detect        (decision_detect),
    .decision_slot          (decision_slot),
    .decision_satellite     (decision_satellite),
    .any_ready              (any_ready),
    .engaged                (engaged),
    .slot_left              (slot_left)
  );

  // Register port
  register_port #(
    .SLOTS (SLOTS)
  ) u_register_port (
    .fabric_clock       (fabric_clk),
    .fabric_reset_n     (fabric_reset_n),
    .compute_clock      (compute_clk),
    .compute_reset_n    (compute_reset_n),
    .scan_enable        (scan_enable),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .irq                (irq),
    .engine_enable      (engine_enable),
    .slot_write         (slot_write),
    .slot_read          (slot_read),
    .slot_index         (slot_index),
    .slot_offset        (slot_offset),
    .slot_wdata         (slot_wdata),
    .slot_read_valid    (slot_read_valid),
    .slot_rdata         (slot_rdata),
    .any_ready          (any_ready),
    .engaged            (engaged),
    .slot_left          (slot_left),
    .engine_busy        (engine_busy),
    .scan_pending       (scan_pending),
    .active             (active),
    .active_slot        (active_slot),
    .decision_valid     (decision_valid),
    .decision_detect    (decision_detect),
    .transform_last     (transform_last),
    .transform_max      (transform_max),
    .handoff_last       (handoff_last),
    .handoff_max        (handoff_max),
    .setup_last         (setup_last),
    .setup_max          (setup_max),
    .bin_count          (bin_count),
    .counter_clear      (counter_clear),
    .twiddle_request    (twiddle_request),
    .twiddle_write      (twiddle_write),
    .twiddle_address    (twiddle_address),
    .twiddle_wdata      (twiddle_wdata),
    .twiddle_read_valid (twiddle_read_valid),
    .twiddle_rdata      (twiddle_rdata)
  );

  // Result port
  result_port u_result_port (
    .clock                  (compute_clk),
    .reset_n                (compute_reset_n),
    .scan_enable            (scan_enable),
    .decision_valid         (decision_valid),
    .decision_detect        (decision_detect),
    .decision_slot          (decision_slot),
    .decision_satellite     (decision_satellite),
    .decision_doppler_index (decision_doppler_index),
    .decision_epoch         (decision_epoch),
    .peak1_phase            (peak1_phase),
    .peak2_phase            (peak2_phase),
    .peak3_phase            (peak3_phase),
    .peak4_phase            (peak4_phase),
    .peak1_sum              (peak1_sum),
    .peak2_sum              (peak2_sum),
    .peak3_sum              (peak3_sum),
    .peak4_sum              (peak4_sum),
    .result_room            (result_room),
    .decision_load          (decision_load),
    .next_detect            (next_detect),
    .next_slot              (next_slot),
    .next_satellite         (next_satellite),
    .next_doppler_index     (next_doppler_index),
    .next_epoch             (next_epoch),
    .result_valid           (result_valid),
    .result_ready           (result_ready),
    .result_data            (result_data)
  );

endmodule
