// Fabric register master

module register_master (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        compute_reset_n,
  input  logic        armed,
  output logic        request,
  output logic        write_enable,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  output int          acknowledge_count,
  output int          compute_reset_cycles
);

  // Cycles after a compute reset asserts in which an acknowledge that had already crossed may still arrive
  localparam int COMPUTE_RESET_GRACE = 3;
  localparam int ACCESS_TIMEOUT = 400;

  logic        last_acknowledge = 1'b0;
  int          acknowledges = 0;
  int          compute_low = 0;
  bit          started = 1'b0;
  bit          trace = 1'b0;
  int          random_state = 32'h1234_5679;

  // Command from the access task
  bit          command_valid = 1'b0;
  bit          command_write = 1'b0;
  logic [15:0] command_address = '0;
  logic [31:0] command_data = '0;
  bit          command_done = 1'b0;
  bit          command_completed = 1'b0;
  logic [31:0] command_value = '0;
  bit          busy = 1'b0;
  int          waited = 0;

  initial trace = $test$plusargs("trace");

  task automatic fail(string text);
    $display("ERROR %0t register port: %s", $realtime, text);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >>> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Drive the request; the fabric reset drops it at once
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
      write_enable <= 1'b0;
      if (busy) begin
        busy = 1'b0;
        command_completed = 1'b0;
        command_value = '0;
        command_done = 1'b1;
      end
    end else begin
      if (busy && acknowledge) begin
        busy = 1'b0;
        command_value = read_data;
        command_completed = 1'b1;
        command_done = 1'b1;
        request <= 1'b0;
        write_enable <= 1'b0;
        address <= 16'(next_random());
        write_data <= next_random();
      end else if (!busy && command_valid) begin
        command_valid = 1'b0;
        busy = 1'b1;
        waited = 0;
        request <= 1'b1;
        write_enable <= command_write;
        address <= command_address;
        write_data <= command_data;
      end else if (busy) begin
        if (compute_reset_n)
          waited++;
        if (waited > ACCESS_TIMEOUT)
          fail($sformatf("no acknowledge for the %s of %h after %0d cycles", write_enable ? "write" : "read", address, waited));
      end
    end
  end

  // Check the port in every cycle
  always @(posedge clock) begin
    compute_low = compute_reset_n ? 0 : compute_low + 1;
    if (trace && (request || acknowledge))
      $display("%0t register trace: req %b we %b addr %h wdata %h ack %b rdata %h", $realtime, request, write_enable, address, write_data, acknowledge, read_data);
    if (started) begin
      if ($isunknown(acknowledge) || $isunknown(read_data))
        fail("reg_ack or reg_rdata is unknown");
      if (!acknowledge && read_data !== 32'd0)
        fail($sformatf("reg_rdata is %h while reg_ack is low", read_data));
      if (acknowledge && !reset_n)
        fail("reg_ack is high during the fabric reset");
      if (acknowledge && compute_low > COMPUTE_RESET_GRACE)
        fail($sformatf("reg_ack is high %0d cycles into the compute reset", compute_low));
      if (acknowledge && !request)
        fail("reg_ack without a request");
      if (acknowledge && last_acknowledge)
        fail("reg_ack is high for two cycles");
      if (acknowledge && write_enable && read_data !== 32'd0)
        fail($sformatf("reg_rdata is %h with the acknowledge of a write", read_data));
      if (acknowledge)
        acknowledges++;
    end
    if (!reset_n && armed)
      started = 1'b1;
    last_acknowledge = acknowledge;
  end

  initial begin
    request = 1'b0;
    write_enable = 1'b0;
    address = '0;
    write_data = '0;
  end

  assign acknowledge_count = acknowledges;
  assign compute_reset_cycles = compute_low;

  // Run one access; completed is 0 when a fabric reset interrupted it
  task automatic access(input bit write, input logic [15:0] where, input logic [31:0] data,
                        output logic [31:0] value, output bit completed);
    wait (!busy && !command_valid);
    command_write = write;
    command_address = where;
    command_data = data;
    command_done = 1'b0;
    command_valid = 1'b1;
    wait (command_done);
    value = command_value;
    completed = command_completed;
  endtask

endmodule
