// Register port clock-crossing bridge

module register_bridge (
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

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        irq_level
);

  // Fabric side
  logic        fabric_gated_clock;
  logic        fabric_enable;
  logic        accept;
  logic        capture;
  logic        request;
  logic        served;
  logic        issue;
  logic        deliver;
  logic        ack_issue;
  logic        ack_synchronized;
  logic        compute_running;
  logic        irq_synchronized;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic [31:0] rdata_out;

  // Compute side
  logic        compute_gated_clock;
  logic        compute_enable;
  logic        request_synchronized;
  logic        start;
  logic        busy;
  logic        ack;
  logic [31:0] rdata_held;

  // Synchronize the compute side into the fabric domain
  synchronizer u_ack_sync (
    .clock    (fabric_clock),
    .reset_n  (fabric_reset_n),
    .data_in  (ack),
    .data_out (ack_synchronized)
  );

  synchronizer u_compute_running_sync (
    .clock    (fabric_clock),
    .reset_n  (fabric_reset_n),
    .data_in  (compute_reset_n),
    .data_out (compute_running)
  );

  synchronizer u_irq_sync (
    .clock    (fabric_clock),
    .reset_n  (fabric_reset_n),
    .data_in  (irq_level),
    .data_out (irq_synchronized)
  );

  // Gate the fabric side between accesses
  assign fabric_enable = reg_req || capture || request || served || ack_issue;

  clock_gate u_fabric_clock_gate (
    .clock       (fabric_clock),
    .enable      (fabric_enable || !fabric_reset_n),
    .test_enable (scan_enable),
    .gated_clock (fabric_gated_clock)
  );

  // Accept a new request once the last handshake has returned to zero
  assign accept = reg_req && !capture && !request && !served && !ack_synchronized && !ack_issue;
  assign issue = request && ack_synchronized;

  // Deliver an acknowledge only while the compute domain is seen running.
  // One that a compute reset withholds leaves the request up, so the access
  // runs again once the reset ends.
  assign deliver = issue && compute_running;

  always_ff @(posedge fabric_gated_clock or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      capture <= 1'b0;
      ack_issue <= 1'b0;
    end else begin
      capture <= accept;
      ack_issue <= deliver;
    end
  end

  always_ff @(posedge fabric_gated_clock or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      request <= 1'b0;
    end else if (capture) begin
      request <= 1'b1;
    end else if (deliver) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge fabric_gated_clock or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      served <= 1'b0;
    end else if (deliver) begin
      served <= 1'b1;
    end else if (!reg_req) begin
      served <= 1'b0;
    end
  end

  // Hold the request one cycle after accept, so a reset can never load it
  always_ff @(posedge fabric_gated_clock) begin
    if (capture) begin
      held_write <= reg_we;
      held_address <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge fabric_gated_clock or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      rdata_out <= '0;
    end else if (deliver) begin
      rdata_out <= rdata_held;
    end else if (ack_issue) begin
      rdata_out <= '0;
    end
  end

  // drive the port straight from registers
  assign reg_ack = ack_issue;
  assign reg_rdata = rdata_out;

  always_ff @(posedge fabric_clock or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_synchronized;
    end
  end

  // Synchronize the request into the compute domain
  synchronizer u_request_sync (
    .clock    (compute_clock),
    .reset_n  (compute_reset_n),
    .data_in  (request),
    .data_out (request_synchronized)
  );

  // Gate the compute side between accesses
  assign compute_enable = request_synchronized || busy || ack || access_valid;

  clock_gate u_compute_clock_gate (
    .clock       (compute_clock),
    .enable      (compute_enable || !compute_reset_n),
    .test_enable (scan_enable),
    .gated_clock (compute_gated_clock)
  );

  assign start = request_synchronized && !busy && !ack;

  always_ff @(posedge compute_gated_clock or negedge compute_reset_n) begin
    if (!compute_reset_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;
    end
  end

  always_ff @(posedge compute_gated_clock or negedge compute_reset_n) begin
    if (!compute_reset_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (access_done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge compute_gated_clock or negedge compute_reset_n) begin
    if (!compute_reset_n) begin
      ack <= 1'b0;
    end else if (access_done) begin
      ack <= 1'b1;
    end else if (!request_synchronized) begin
      ack <= 1'b0;
    end
  end

  // Sample the held request once, qualified by the synchronized request
  always_ff @(posedge compute_gated_clock) begin
    if (start) begin
      access_write <= held_write;
      access_address <= held_address;
      access_wdata <= held_wdata;
    end
  end

  always_ff @(posedge compute_gated_clock) begin
    if (access_done) begin
      rdata_held <= access_rdata;
    end
  end

endmodule
