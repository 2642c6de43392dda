// Tracking allocator result sink

module result_sink (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [63:0] result_data,
  input  int          seed,
  input  int          ready_percent,
  input  logic        hold_ready,
  input  logic        armed,
  output int          taken_count
);

  int          random_state;
  int          taken_total = 0;
  logic        last_valid;
  logic        last_ready;
  logic [63:0] last_data;
  bit          fresh;
  bit          started = 0;

  function automatic int next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >>> 17;
    random_state ^= random_state << 5;
    return random_state & 32'h7fff_ffff;
  endfunction

  task automatic fail(string text);
    $display("ERROR %0t result port: %s", $realtime, text);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Check the result port in every cycle
  always @(posedge clock) begin
    if (!reset_n) begin
      if (started && result_valid !== 1'b0)
        fail("result_valid is high during the compute reset");
      if (started && result_data !== 64'd0)
        fail($sformatf("result_data is %h during the compute reset", result_data));
      fresh = 1'b1;
      started = armed;
      result_ready <= 1'b0;
      random_state = seed | 1;
    end else if (started) begin
      if ($isunknown(result_valid))
        fail("result_valid is unknown");
      if (last_valid && !last_ready && !result_valid)
        fail("result_valid fell before the word was taken");
      if (last_valid && !last_ready && result_data !== last_data)
        fail($sformatf("result_data changed from %h to %h while the word waited", last_data, result_data));
      if (!result_valid && !fresh && result_data !== last_data)
        fail($sformatf("result_data changed from %h to %h while result_valid was low", last_data, result_data));
      if (!result_valid && fresh && result_data !== 64'd0)
        fail($sformatf("result_data is %h after reset, before the first word", result_data));
      if (result_valid)
        fresh = 1'b0;
      if (result_valid && result_ready)
        taken_total++;
      result_ready <= !hold_ready && (ready_percent >= 100 || (next_random() % 100) < ready_percent);
    end
    last_valid = reset_n ? result_valid : 1'b0;
    last_ready = result_ready;
    last_data = result_data;
  end

  initial result_ready = 1'b0;

  assign taken_count = taken_total;

endmodule
