// Capture write traffic and its check

module capture_traffic (
  input  logic         clock,
  input  int           seed,
  output logic [127:0] in_data,
  output logic [15:0]  in_byte_enable,
  output logic         in_valid,
  input  logic [127:0] out_data,
  input  logic [15:0]  out_byte_enable,
  input  logic         out_valid,
  output longint       beats_checked
);

  logic [144:0] sent [0:2];
  int           random_state = 0;
  int           cycles = 0;
  longint       checked = 0;

  function automatic int next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >>> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Drive a new beat every cycle and compare the one sent three edges ago
  always @(posedge clock) begin
    logic [144:0] beat;
    logic [144:0] seen;
    if (cycles == 0)
      random_state = seed ^ 32'h5bd1_e995;
    seen = {out_valid, out_byte_enable, out_data};
    if (cycles >= 3) begin
      if (seen !== sent[2]) begin
        $display("ERROR %0t capture path: sent valid %b byte enable %h data %h, seen valid %b byte enable %h data %h",
                 $realtime, sent[2][144], sent[2][143:128], sent[2][127:0], out_valid, out_byte_enable, out_data);
        $display("BENCH FAIL");
        $finish;
      end
      if (sent[2][144])
        checked++;
    end
    beat = {next_random() % 3 != 0, 16'(next_random()), next_random(), next_random(), next_random(), next_random()};
    sent[2] = sent[1];
    sent[1] = sent[0];
    sent[0] = beat;
    {in_valid, in_byte_enable, in_data} <= beat;
    cycles++;
  end

  assign beats_checked = checked;

endmodule
