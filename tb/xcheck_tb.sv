// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  localparam real COMPUTE_PERIOD = 8.138;
  localparam real FABRIC_PERIOD = 10.0;

  // Register map
  localparam [15:0] ID = 16'h0000;
  localparam [15:0] CONTROL = 16'h0001;
  localparam [15:0] IRQ_STATUS = 16'h0003;
  localparam [15:0] IRQ_ENABLE = 16'h0004;
  localparam [15:0] CONFIG = 16'h0005;
  localparam [15:0] TWIDDLE = 16'h0100;
  localparam [15:0] SLOT_BASE = 16'h1000;

  // Case settings
  integer compute_reset = 1;
  integer fabric_reset = 1;
  real    reset_ns = 160.0;
  integer cycles = 800;
  integer seed = 1;

  reg compute_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg compute_rst_n = 1'b1;
  reg fabric_rst_n = 1'b1;
  reg judging = 1'b0;
  integer unknowns = 0;
  integer compute_checks = 0;
  integer fabric_checks = 0;

  // Design ports
  wire         replay_request_valid;
  reg          replay_request_ready = 1'b0;
  wire [3:0]   replay_request_channel;
  wire [15:0]  replay_request_epoch;
  reg          replay_valid = 1'b0;
  wire         replay_ready;
  reg  [63:0]  replay_data = 64'd0;
  wire         replica_request_valid;
  reg          replica_request_ready = 1'b0;
  wire [7:0]   replica_request_satellite;
  reg          replica_valid = 1'b0;
  wire         replica_ready;
  reg  [31:0]  replica_data = 32'd0;
  wire         result_valid;
  reg          result_ready = 1'b1;
  wire [63:0]  result_data;
  reg          reg_req = 1'b0;
  wire         reg_ack;
  reg          reg_we = 1'b0;
  reg  [15:0]  reg_addr = 16'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  wire [31:0]  reg_rdata;
  wire         irq;
  reg  [127:0] capture_in_data = 128'd0;
  reg  [15:0]  capture_in_byte_enable = 16'd0;
  reg          capture_in_valid = 1'b0;
  wire [127:0] capture_out_data;
  wire [15:0]  capture_out_byte_enable;
  wire         capture_out_valid;
  wire [7:0]   scan_out;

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

  // Clocks
  always #(COMPUTE_PERIOD / 2.0) compute_clk = ~compute_clk;

  initial begin
    #3.7;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // Report an unknown bit of one output
  task report(input [8*28-1:0] name, input integer width, input [127:0] value, input [8*8-1:0] domain);
    begin
      if (unknowns < 20)
        $display("%t unknown: %0s = %0h (%0s clock)", $realtime, name, value, domain);
      unknowns = unknowns + 1;
    end
  endtask

  // Judge the compute outputs between edges
  always @(negedge compute_clk) begin
    if (judging) begin
      compute_checks = compute_checks + 1;
      if (^replay_request_valid === 1'bx) report("replay_request_valid", 1, replay_request_valid, "compute");
      if (^replay_ready === 1'bx) report("replay_ready", 1, replay_ready, "compute");
      if (^replica_request_valid === 1'bx) report("replica_request_valid", 1, replica_request_valid, "compute");
      if (^replica_ready === 1'bx) report("replica_ready", 1, replica_ready, "compute");
      if (^result_valid === 1'bx) report("result_valid", 1, result_valid, "compute");
      if (^replay_request_channel === 1'bx) report("replay_request_channel", 4, replay_request_channel, "compute");
      if (^replay_request_epoch === 1'bx) report("replay_request_epoch", 16, replay_request_epoch, "compute");
      if (^replica_request_satellite === 1'bx) report("replica_request_satellite", 8, replica_request_satellite, "compute");
      if (^result_data === 1'bx) report("result_data", 64, result_data, "compute");
      if (^scan_out === 1'bx) report("scan_out", 8, scan_out, "compute");
    end
  end

  // Judge the fabric outputs between edges
  always @(negedge fabric_clk) begin
    if (judging) begin
      fabric_checks = fabric_checks + 1;
      if (^reg_ack === 1'bx) report("reg_ack", 1, reg_ack, "fabric");
      if (^irq === 1'bx) report("irq", 1, irq, "fabric");
      if (^capture_out_valid === 1'bx) report("capture_out_valid", 1, capture_out_valid, "fabric");
      if (^reg_rdata === 1'bx) report("reg_rdata", 32, reg_rdata, "fabric");
      if (^capture_out_byte_enable === 1'bx) report("capture_out_byte_enable", 16, capture_out_byte_enable, "fabric");
      if (^capture_out_data === 1'bx) report("capture_out_data", 128, capture_out_data, "fabric");
    end
  end

  // Capture beats on every fabric cycle
  always @(posedge fabric_clk) begin
    capture_in_valid <= $random(seed);
    capture_in_byte_enable <= $random(seed);
    capture_in_data <= {$random(seed), $random(seed), $random(seed), $random(seed)};
  end

  // Take every request at once and answer it with beats
  integer replica_beats = 0;
  integer replay_beats = 0;

  always @(posedge compute_clk) begin
    replica_request_ready <= compute_rst_n;
    replay_request_ready <= compute_rst_n;
    if (!compute_rst_n) begin
      replica_beats <= 0;
      replay_beats <= 0;
      replica_valid <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      if (replica_request_valid && replica_request_ready)
        replica_beats <= replica_beats + 64 - (replica_valid && replica_ready);
      else if (replica_valid && replica_ready)
        replica_beats <= replica_beats - 1;
      if (replay_request_valid && replay_request_ready)
        replay_beats <= replay_beats + 256 - (replay_valid && replay_ready);
      else if (replay_valid && replay_ready)
        replay_beats <= replay_beats - 1;
      replica_valid <= replica_beats > 1 || replica_beats == 1 && !(replica_valid && replica_ready)
                       || replica_request_valid && replica_request_ready;
      replay_valid <= replay_beats > 1 || replay_beats == 1 && !(replay_valid && replay_ready)
                      || replay_request_valid && replay_request_ready;
      replica_data <= $random(seed);
      replay_data <= {$random(seed), $random(seed)};
      if (replica_request_valid && replica_request_ready)
        $display("%t replica request for satellite %h taken", $realtime, replica_request_satellite);
      if (replay_request_valid && replay_request_ready)
        $display("%t replay request for channel %0d epoch %0d taken", $realtime, replay_request_channel, replay_request_epoch);
    end
  end

  // One register access, request held until the acknowledge
  task access(input write, input [15:0] address, input [31:0] data);
    integer waited;
    begin
      @(posedge fabric_clk);
      reg_req <= 1'b1;
      reg_we <= write;
      reg_addr <= address;
      reg_wdata <= data;
      waited = 0;
      @(posedge fabric_clk);
      while (reg_ack !== 1'b1 && waited < 200) begin
        @(posedge fabric_clk);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b1)
        $display("%t no acknowledge for %0s of %h within 200 fabric cycles", $realtime, write ? "write" : "read", address);
      else
        $display("%t %0s %h: %h", $realtime, write ? "write" : "read ", address, write ? data : reg_rdata);
      reg_req <= 1'b0;
      reg_we <= 1'b0;
      @(posedge fabric_clk);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    if ($value$plusargs("compute_reset=%d", compute_reset)) ;
    if ($value$plusargs("fabric_reset=%d", fabric_reset)) ;
    if ($value$plusargs("reset_ns=%f", reset_ns)) ;
    if ($value$plusargs("cycles=%d", cycles)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    $display("xcheck: compute reset %0d, fabric reset %0d, %.1f ns, %0d compute cycles", compute_reset, fabric_reset, reset_ns, cycles);

    // Assert the resets that the case asks for, with both clocks running
    #5.0;
    if (compute_reset) compute_rst_n = 1'b0;
    if (fabric_reset) fabric_rst_n = 1'b0;
    #(reset_ns);
    compute_rst_n = 1'b1;
    #2.9;
    fabric_rst_n = 1'b1;
    $display("%t resets released; judging every output on both clocks", $realtime);
    judging = 1'b1;

    // Let both synchronizers release
    repeat (4) @(posedge fabric_clk);

    // Read, then start a search on one slot and raise irq with a refused twiddle read
    access(1'b0, ID, 32'h0);
    access(1'b0, CONFIG, 32'h0);
    access(1'b1, IRQ_ENABLE, 32'h9);
    access(1'b1, SLOT_BASE + 16'h1, 32'h0000_0305);
    access(1'b1, SLOT_BASE + 16'h2, 32'h07FF_0000);
    access(1'b1, SLOT_BASE + 16'h6, 32'h0000_FFFF);
    access(1'b1, SLOT_BASE + 16'h0, 32'h0000_00F1);
    access(1'b1, CONTROL, 32'h1);
    access(1'b0, TWIDDLE, 32'h0);
    access(1'b0, IRQ_STATUS, 32'h0);

    // Run on for the rest of the cycles with the loads in progress
    repeat (cycles) @(posedge compute_clk);
    $display("%t checked %0d compute and %0d fabric cycles; replica beats left %0d, replay beats left %0d, irq %b",
             $realtime, compute_checks, fabric_checks, replica_beats, replay_beats, irq);
    if (unknowns == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown output samples", unknowns);
    $finish;
  end

endmodule
