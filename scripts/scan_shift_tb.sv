// Scan shift testbench

module scan_shift_tb;

  localparam int CHAINS = 8;

  logic         compute_clk = 1'b0;
  logic         compute_rst_n;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n;
  logic         scan_enable;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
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

  adwa_acq dut (.*);

  // Both clocks at 25 MHz, in phase
  always #20ns begin
    compute_clk = ~compute_clk;
    fabric_clk = ~fabric_clk;
  end

  int cycles;
  bit shifted_in[CHAINS][$];
  bit shifted_out[CHAINS][$];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: no +cycles given");
      $finish;
    end

    // Hold shift mode with both resets released, as the scan mode's constraints do
    scan_enable = 1'b1;
    test_mode = 1'b1;
    compute_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    scan_in = '0;
    replay_request_ready = 1'b0;
    replay_valid = 1'b0;
    replay_data = '0;
    replica_request_ready = 1'b0;
    replica_valid = 1'b0;
    replica_data = '0;
    result_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    capture_in_data = '0;
    capture_in_byte_enable = '0;
    capture_in_valid = 1'b0;
    $display("scan_shift_tb: shifting %0d cycles into %0d chains", cycles, CHAINS);

    // Sample every chain's output, then drive its next input bit, on each falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge compute_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain].push_back(scan_out[chain]);
        scan_in[chain] = 1'($urandom);
        shifted_in[chain].push_back(scan_in[chain]);
      end
      if (cycle % 1000 == 999) $display("scan_shift_tb: %0d cycles", cycle + 1);
    end

    // Report both streams of each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("SCAN_IN %0d ", chain);
      foreach (shifted_in[chain][bit_index]) $write("%0d", shifted_in[chain][bit_index]);
      $write("\nSCAN_OUT %0d ", chain);
      foreach (shifted_out[chain][bit_index]) $write("%0d", shifted_out[chain][bit_index]);
      $write("\n");
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
