// Capture memory replay source

module replay_source (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [3:0]  request_channel,
  input  logic [15:0] request_epoch,
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  input  int          seed,
  input  int          ready_percent,
  input  int          valid_percent,
  input  logic        hold_request,
  input  logic        hold_beats,
  input  int          stall_request,
  input  int          stall_at_beat,
  output int          accepted_count,
  output int          outstanding,
  output int          beat_number
);

  localparam int BEATS = 256;

  logic [63:0] capture_memory [0:4*8*BEATS-1];
  int          queue_line [$];
  int          queue_number [$];
  int          random_state;
  bit          loaded;
  int          accepted_total = 0;

  // Load the capture memory
  initial begin
    for (int i = 0; i < 4*8*BEATS; i++)
      capture_memory[i] = 64'hdead_0bad_dead_0bad;
    $readmemh("tests/cases/common/capture.hex", capture_memory);
    loaded = capture_memory[0] !== 64'hdead_0bad_dead_0bad || capture_memory[4*8*BEATS-1] !== 64'hdead_0bad_dead_0bad;
    if (!loaded || capture_memory[4*8*BEATS-1] === 64'hdead_0bad_dead_0bad) begin
      $display("ERROR replay source: tests/cases/common/capture.hex is missing or short");
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic int next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >>> 17;
    random_state ^= random_state << 5;
    return random_state & 32'h7fff_ffff;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Accept requests and answer each with exactly 256 beats, in order
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_ready <= 1'b0;
      beat_valid <= 1'b0;
      beat_data <= '0;
      queue_line.delete();
      queue_number.delete();
      beat_number <= 0;
      outstanding <= 0;
      random_state <= seed | 1;
    end else begin
      int line;
      int count;
      bit presented;
      count = queue_line.size();
      presented = beat_valid;

      // Take a request; fields are sampled only here
      if (request_valid && request_ready) begin
        if (request_channel > 4'd3 || request_epoch > 16'd7) begin
          $display("ERROR %0t replay request for channel %0d epoch %0d is outside the capture memory", $realtime, request_channel, request_epoch);
          $display("BENCH FAIL");
          $finish;
        end
        queue_line.push_back((int'(request_channel) * 8 + int'(request_epoch)) * BEATS);
        queue_number.push_back(accepted_total);
        accepted_total++;
      end

      // Retire a beat
      if (beat_valid && beat_ready) begin
        presented = 1'b0;
        if (beat_number == BEATS - 1) begin
          void'(queue_line.pop_front());
          void'(queue_number.pop_front());
          beat_number <= 0;
        end else begin
          beat_number <= beat_number + 1;
        end
      end

      // Present the next beat, holding it until it is taken
      if (!presented) begin
        int next_beat;
        next_beat = (beat_valid && beat_ready) ? ((beat_number == BEATS - 1) ? 0 : beat_number + 1) : beat_number;
        if (queue_line.size() > 0 && !hold_beats && !(queue_number[0] == stall_request && next_beat == stall_at_beat) && chance(valid_percent)) begin
          line = queue_line[0] + next_beat;
          beat_valid <= 1'b1;
          beat_data <= capture_memory[line];
        end else begin
          beat_valid <= 1'b0;
          beat_data <= {next_random(), next_random()};
        end
      end

      outstanding <= queue_line.size();
      request_ready <= !hold_request && chance(ready_percent);
    end
  end

  assign accepted_count = accepted_total;

endmodule
