// Register port

module register_port #(
  parameter int SLOTS = 16
) (
  input  logic        fabric_clock,
  input  logic        fabric_reset_n,
  input  logic        compute_clock,
  input  logic        compute_reset_n,
  input  logic        scan_enable,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        irq,

  output logic        engine_enable,
  output logic        slot_write,
  output logic        slot_read,
  output logic [4:0]  slot_index,
  output logic [3:0]  slot_offset,
  output logic [31:0] slot_wdata,
  input  logic        slot_read_valid,
  input  logic [31:0] slot_rdata,
  input  logic        any_ready,
  input  logic        engaged,
  input  logic        slot_left,

  input  logic        engine_busy,
  input  logic        scan_pending,
  input  logic        active,
  input  logic [4:0]  active_slot,
  input  logic        decision_valid,
  input  logic        decision_detect,
  input  logic [31:0] transform_last,
  input  logic [31:0] transform_max,
  input  logic [31:0] handoff_last,
  input  logic [31:0] handoff_max,
  input  logic [31:0] setup_last,
  input  logic [31:0] setup_max,
  input  logic [31:0] bin_count,
  output logic        counter_clear,
  output logic        twiddle_request,
  output logic        twiddle_write,
  output logic [7:0]  twiddle_address,
  output logic [31:0] twiddle_wdata,
  input  logic        twiddle_read_valid,
  input  logic [31:0] twiddle_rdata
);

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        irq_level;

  register_bridge u_bridge (
    .fabric_clock    (fabric_clock),
    .fabric_reset_n  (fabric_reset_n),
    .compute_clock   (compute_clock),
    .compute_reset_n (compute_reset_n),
    .scan_enable     (scan_enable),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .irq             (irq),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .irq_level       (irq_level)
  );

  register_file #(
    .SLOTS (SLOTS)
  ) u_file (
    .clock              (compute_clock),
    .reset_n            (compute_reset_n),
    .scan_enable        (scan_enable),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .irq_level          (irq_level),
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

endmodule
