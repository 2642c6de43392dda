// Code generator replica source

module replica_source (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [7:0]  request_satellite,
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [31:0] beat_data,
  input  int          seed,
  input  int          ready_percent,
  input  int          valid_percent,
  input  logic        hold_request,
  input  logic        hold_beats,
  output int          accepted_count,
  output int          outstanding,
  output int          beat_number
);

  localparam int BEATS = 64;

  logic [31:0] code_table [0:256*BEATS-1];
  int          queue_line [$];
  int          random_state;
  int          accepted_total = 0;

  // Load the code table
  initial begin
    for (int i = 0; i < 256*BEATS; i++)
      code_table[i] = 32'hdead_0bad;
    $readmemh("tests/cases/common/replica.hex", code_table);
    if (code_table[0] === 32'hdead_0bad && code_table[1] === 32'hdead_0bad || code_table[256*BEATS-1] === 32'hdead_0bad) begin
      $display("ERROR replica source: tests/cases/common/replica.hex is missing or short");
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

  // Accept requests and answer each with exactly 64 beats, in order
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_ready <= 1'b0;
      beat_valid <= 1'b0;
      beat_data <= '0;
      queue_line.delete();
      beat_number <= 0;
      outstanding <= 0;
      random_state <= seed | 1;
    end else begin
      bit presented;
      presented = beat_valid;

      // Take a request; the satellite is sampled only here
      if (request_valid && request_ready) begin
        queue_line.push_back(int'(request_satellite) * BEATS);
        accepted_total++;
      end

      // Retire a beat
      if (beat_valid && beat_ready) begin
        presented = 1'b0;
        if (beat_number == BEATS - 1) begin
          void'(queue_line.pop_front());
          beat_number <= 0;
        end else begin
          beat_number <= beat_number + 1;
        end
      end

      // Present the next beat, holding it until it is taken
      if (!presented) begin
        int next_beat;
        next_beat = (beat_valid && beat_ready) ? ((beat_number == BEATS - 1) ? 0 : beat_number + 1) : beat_number;
        if (queue_line.size() > 0 && !hold_beats && chance(valid_percent)) begin
          beat_valid <= 1'b1;
          beat_data <= code_table[queue_line[0] + next_beat];
        end else begin
          beat_valid <= 1'b0;
          beat_data <= next_random();
        end
      end

      outstanding <= queue_line.size();
      request_ready <= !hold_request && chance(ready_percent);
    end
  end

  assign accepted_count = accepted_total;

endmodule
