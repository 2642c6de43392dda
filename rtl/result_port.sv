// Result word queue

module result_port (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        decision_valid,
  input  logic        decision_detect,
  input  logic [4:0]  decision_slot,
  input  logic [7:0]  decision_satellite,
  input  logic [9:0]  decision_doppler_index,
  input  logic [15:0] decision_epoch,
  input  logic [10:0] peak1_phase,
  input  logic [10:0] peak2_phase,
  input  logic [10:0] peak3_phase,
  input  logic [10:0] peak4_phase,
  input  logic [15:0] peak1_sum,
  input  logic [15:0] peak2_sum,
  input  logic [15:0] peak3_sum,
  input  logic [15:0] peak4_sum,
  output logic        result_room,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data
);

  logic        gated_clock;
  logic        unit_enable;
  logic [63:0] storage [8];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        pop;
  logic [63:0] header_word;
  logic [63:0] first_peak_word;
  logic [63:0] second_peak_word;

  // Assemble the three words of a bin
  assign header_word = {2'b01, decision_detect, decision_slot, decision_satellite, decision_doppler_index, decision_epoch, 22'd0};
  assign first_peak_word = {2'b10, 3'd0, peak1_phase, peak1_sum, 5'd0, peak2_phase, peak2_sum};
  assign second_peak_word = {2'b11, 3'd0, peak3_phase, peak3_sum, 5'd0, peak4_phase, peak4_sum};

  // Present the header in the decision cycle when the queue is empty
  assign result_valid = (count != 4'd0) || decision_valid;
  assign pop = result_valid && result_ready;

  always_comb begin
    if (count != 4'd0) begin
      result_data = storage[head];
    end else if (decision_valid) begin
      result_data = header_word;
    end else begin
      result_data = storage[head - 3'd1];
    end
  end

  assign count_next = count + (decision_valid ? 4'd3 : 4'd0) - (pop ? 4'd1 : 4'd0);

  // Gate the queue between words
  assign unit_enable = decision_valid || pop;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (unit_enable),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // Keep every word until it is overwritten, so an empty queue holds the last word
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < 8; i++) begin
        storage[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (decision_valid && (tail == 3'(i))) begin
          storage[i] <= header_word;
        end
        if (decision_valid && ((tail + 3'd1) == 3'(i))) begin
          storage[i] <= first_peak_word;
        end
        if (decision_valid && ((tail + 3'd2) == 3'(i))) begin
          storage[i] <= second_peak_word;
        end
      end
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      result_room <= 1'b1;
    end else begin
      if (pop) begin
        head <= head + 3'd1;
      end
      if (decision_valid) begin
        tail <= tail + 3'd3;
      end
      count <= count_next;
      result_room <= (count_next <= 4'd5);
    end
  end

endmodule
