// Compute-side register file

module register_file #(
  parameter int SLOTS = 16
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        irq_level,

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

  localparam logic [31:0] IDENTIFIER = 32'hADA0_0100;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h0003;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h0005;
  localparam logic [15:0] ADDRESS_TRANSFORM_LAST = 16'h0010;
  localparam logic [15:0] ADDRESS_TRANSFORM_MAX = 16'h0011;
  localparam logic [15:0] ADDRESS_HANDOFF_LAST = 16'h0012;
  localparam logic [15:0] ADDRESS_HANDOFF_MAX = 16'h0013;
  localparam logic [15:0] ADDRESS_SETUP_LAST = 16'h0014;
  localparam logic [15:0] ADDRESS_SETUP_MAX = 16'h0015;
  localparam logic [15:0] ADDRESS_BIN_COUNT = 16'h0016;
  localparam logic [15:0] ADDRESS_COUNTER_CLEAR = 16'h0017;

  localparam logic [1:0] WAIT_NONE = 2'd0;
  localparam logic [1:0] WAIT_SLOT = 2'd1;
  localparam logic [1:0] WAIT_TWIDDLE = 2'd2;
  localparam logic [1:0] WAIT_GLOBAL = 2'd3;

  localparam logic [7:0] SLOT_COUNT = 8'(SLOTS);
  localparam logic [5:0] SLOT_LIMIT = 6'(SLOTS);

  logic        gated_clock;
  logic        unit_enable;
  logic [1:0]  wait_state;
  logic        slot_region;
  logic        slot_mapped;
  logic        twiddle_region;
  logic        twiddle_allowed;
  logic        twiddle_refused;
  logic        twiddle_go;
  logic        slot_write_now;
  logic        slot_read_now;
  logic        global_write;
  logic        global_read_now;
  logic [31:0] global_rdata;
  logic [31:0] global_rdata_q;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic [3:0]  irq_status_next;
  logic [3:0]  irq_enable_next;
  logic        idle_now;
  logic        idle_previous;

  // Decode the address
  assign slot_region = (access_address[15:9] == 7'b0001000);
  assign slot_mapped = slot_region && ({1'b0, access_address[8:4]} < SLOT_LIMIT) && (access_address[3:0] <= 4'd8);
  assign twiddle_region = (access_address[15:8] == 8'h01);
  assign twiddle_allowed = !engine_enable && !engine_busy;
  assign twiddle_refused = access_valid && twiddle_region && !twiddle_allowed;
  assign global_write = access_valid && access_write;

  assign slot_write_now = access_valid && access_write && slot_mapped;
  assign slot_read_now = access_valid && !access_write && slot_mapped;
  assign twiddle_go = access_valid && twiddle_region && twiddle_allowed;
  assign global_read_now = access_valid && !access_write && !slot_region && !twiddle_region;

  // Issue slot and twiddle accesses from registers, a cycle after the
  // decode. The access fields stay stable until the next request.
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_write <= 1'b0;
      slot_read <= 1'b0;
      twiddle_request <= 1'b0;
    end else begin
      slot_write <= slot_write_now;
      slot_read <= slot_read_now;
      twiddle_request <= twiddle_go;
    end
  end

  assign slot_index = access_address[8:4];
  assign slot_offset = access_address[3:0];
  assign slot_wdata = access_wdata;
  assign twiddle_write = access_write;
  assign twiddle_address = access_address[7:0];
  assign twiddle_wdata = access_wdata;

  assign counter_clear = global_write && (access_address == ADDRESS_COUNTER_CLEAR) && access_wdata[0];

  // Engine idle: no work left and no slot that could be taken
  assign idle_now = !engine_busy && !engaged && !(engine_enable && any_ready);

  // Interrupt status, set over clear
  assign irq_set[0] = decision_valid && decision_detect;
  assign irq_set[1] = slot_left;
  assign irq_set[2] = idle_now && !idle_previous;
  assign irq_set[3] = twiddle_refused;
  assign irq_clear = (global_write && (access_address == ADDRESS_IRQ_STATUS)) ? access_wdata[3:0] : 4'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = (global_write && (access_address == ADDRESS_IRQ_ENABLE)) ? access_wdata[3:0] : irq_enable;

  // Gate the unit clock between accesses and interrupt events
  assign unit_enable = access_valid || slot_write || slot_read || twiddle_request || (wait_state != WAIT_NONE) || (|irq_set) || (idle_now != idle_previous);

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (unit_enable || !reset_n),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      engine_enable <= 1'b0;
    end else if (global_write && (access_address == ADDRESS_CONTROL)) begin
      engine_enable <= access_wdata[0];
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_level <= |(irq_status_next & irq_enable_next);
    end
  end

  // No engine-idle event straight out of reset
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      idle_previous <= 1'b1;
    end else begin
      idle_previous <= idle_now;
    end
  end

  // Read the global registers
  always_comb begin
    global_rdata = '0;
    case (access_address)
      ADDRESS_ID: begin
        global_rdata = IDENTIFIER;
      end
      ADDRESS_CONTROL: begin
        global_rdata[0] = engine_enable;
      end
      ADDRESS_STATUS: begin
        global_rdata[0] = engine_busy;
        global_rdata[1] = scan_pending;
        global_rdata[2] = active;
        global_rdata[12:8] = active_slot;
      end
      ADDRESS_IRQ_STATUS: begin
        global_rdata[3:0] = irq_status;
      end
      ADDRESS_IRQ_ENABLE: begin
        global_rdata[3:0] = irq_enable;
      end
      ADDRESS_CONFIG: begin
        global_rdata[7:0] = SLOT_COUNT;
      end
      ADDRESS_TRANSFORM_LAST: begin
        global_rdata = transform_last;
      end
      ADDRESS_TRANSFORM_MAX: begin
        global_rdata = transform_max;
      end
      ADDRESS_HANDOFF_LAST: begin
        global_rdata = handoff_last;
      end
      ADDRESS_HANDOFF_MAX: begin
        global_rdata = handoff_max;
      end
      ADDRESS_SETUP_LAST: begin
        global_rdata = setup_last;
      end
      ADDRESS_SETUP_MAX: begin
        global_rdata = setup_max;
      end
      ADDRESS_BIN_COUNT: begin
        global_rdata = bin_count;
      end
      default: begin
        global_rdata = '0;
      end
    endcase
  end

  // Return global register reads from a register, a cycle after the decode
  always_ff @(posedge gated_clock) begin
    if (global_read_now)
      global_rdata_q <= global_rdata;
  end

  // Wait for global, slot and twiddle read data
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      wait_state <= WAIT_NONE;
    end else if (global_read_now) begin
      wait_state <= WAIT_GLOBAL;
    end else if (slot_read_now) begin
      wait_state <= WAIT_SLOT;
    end else if (twiddle_go && !access_write) begin
      wait_state <= WAIT_TWIDDLE;
    end else if (wait_state == WAIT_GLOBAL) begin
      wait_state <= WAIT_NONE;
    end else if ((wait_state == WAIT_SLOT) && slot_read_valid) begin
      wait_state <= WAIT_NONE;
    end else if ((wait_state == WAIT_TWIDDLE) && twiddle_read_valid) begin
      wait_state <= WAIT_NONE;
    end
  end

  // Complete the access
  always_comb begin
    access_done = 1'b0;
    if (wait_state == WAIT_GLOBAL) begin
      access_done = 1'b1;
    end else if ((wait_state == WAIT_SLOT) && slot_read_valid) begin
      access_done = 1'b1;
    end else if ((wait_state == WAIT_TWIDDLE) && twiddle_read_valid) begin
      access_done = 1'b1;
    end else if (access_valid && !global_read_now && !slot_read_now && !(twiddle_go && !access_write)) begin
      access_done = 1'b1;
    end
  end

  // Select the read data by the wait state alone, which keeps the valid
  // strobes off the data path. The bridge loads it only with access_done,
  // and a write completes with the wait state at none, so it returns 0.
  always_comb begin
    case (wait_state)
      WAIT_GLOBAL: access_rdata = global_rdata_q;
      WAIT_SLOT: access_rdata = slot_rdata;
      WAIT_TWIDDLE: access_rdata = twiddle_rdata;
      default: access_rdata = '0;
    endcase
  end

endmodule
