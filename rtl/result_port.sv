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

  input  logic        decision_load,
  input  logic        next_detect,
  input  logic [4:0]  next_slot,
  input  logic [7:0]  next_satellite,
  input  logic [9:0]  next_doppler_index,
  input  logic [15:0] next_epoch,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data
);

  logic        gated_clock;
  logic        unit_enable;
  logic [63:0] storage [8];
  logic [7:0]  header_place;
  logic [7:0]  first_place;
  logic [7:0]  second_place;
  logic [7:0]  follow_place;
  logic [3:0]  count;
  logic [3:0]  count_hold;
  logic [3:0]  count_pop;
  logic [3:0]  count_next;
  logic        filled;
  logic        pop;
  logic [63:0] header_word;
  logic [63:0] first_peak_word;
  logic [63:0] second_peak_word;
  logic [63:0] next_header_word;
  logic [63:0] follow_word;
  logic [63:0] pop_word;
  logic        stay_load;
  logic        out_load;
  logic [63:0] out_next;
  logic [63:0] out_word;

  function automatic logic [63:0] header(input logic detect, input logic [4:0] slot, input logic [7:0] satellite,
                                         input logic [9:0] doppler_index, input logic [15:0] epoch);
    header = {2'b01, detect, slot, satellite, doppler_index, epoch, 22'd0};
  endfunction

  // Assemble the three words of a bin
  assign header_word = header(decision_detect, decision_slot, decision_satellite, decision_doppler_index, decision_epoch);
  assign first_peak_word = {2'b10, 3'd0, peak1_phase, peak1_sum, 5'd0, peak2_phase, peak2_sum};
  assign second_peak_word = {2'b11, 3'd0, peak3_phase, peak3_sum, 5'd0, peak4_phase, peak4_sum};
  assign next_header_word = header(next_detect, next_slot, next_satellite, next_doppler_index, next_epoch);

  // The port is driven by a register. It is loaded with the header a cycle
  // ahead when the queue will be empty, so that the header is presented in
  // the cycle in which the decision is registered.
  assign result_valid = filled || decision_valid;
  assign result_data = out_word;
  assign pop = result_valid && result_ready;

  // Form the count with and without a pop, so that result_ready only selects
  assign count_hold = count + (decision_valid ? 4'd3 : 4'd0);
  assign count_pop = count_hold - 4'd1;
  assign count_next = pop ? count_pop : count_hold;

  // Gate the queue while it is empty. The enable leaves out result_ready,
  // an input that arrives late, so a stalled queue keeps its clock.
  assign unit_enable = decision_valid || decision_load || filled;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (unit_enable || !reset_n),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // Write the bin's words at their registered places
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < 8; i++) begin
        storage[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (decision_valid && header_place[i]) begin
          storage[i] <= header_word;
        end
        if (decision_valid && first_place[i]) begin
          storage[i] <= first_peak_word;
        end
        if (decision_valid && second_place[i]) begin
          storage[i] <= second_peak_word;
        end
      end
    end
  end

  // Keep the write places and the entry after the head one-hot
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      header_place <= 8'b0000_0001;
      first_place <= 8'b0000_0010;
      second_place <= 8'b0000_0100;
      follow_place <= 8'b0000_0010;
    end else begin
      if (decision_valid) begin
        header_place <= {header_place[4:0], header_place[7:5]};
        first_place <= {first_place[4:0], first_place[7:5]};
        second_place <= {second_place[4:0], second_place[7:5]};
      end
      if (pop) begin
        follow_place <= {follow_place[6:0], follow_place[7]};
      end
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
      filled <= 1'b0;
      result_room <= 1'b1;
    end else begin
      count <= count_next;
      filled <= pop ? (count_pop != 4'd0) : (count_hold != 4'd0);
      result_room <= pop ? (count_pop <= 4'd5) : (count_hold <= 4'd5);
    end
  end

  // Read the entry after the head
  always_comb begin
    follow_word = '0;
    for (int i = 0; i < 8; i++) begin
      follow_word = follow_word | (storage[i] & {64{follow_place[i]}});
    end
  end

  // Choose the next presented word, with and without a pop
  always_comb begin
    if (count == 4'd0) begin
      pop_word = first_peak_word;
    end else if (count != 4'd1) begin
      pop_word = follow_word;
    end else if (decision_valid) begin
      pop_word = header_word;
    end else if (decision_load) begin
      pop_word = next_header_word;
    end else begin
      pop_word = out_word;
    end
  end

  // Load the header of a decision that meets an empty queue. No word can be
  // taken then, so the pop only enables the register and never selects its
  // data, which keeps result_ready off the data inputs.
  assign stay_load = (count == 4'd0) && !decision_valid && decision_load;
  assign out_load = pop || stay_load;
  assign out_next = stay_load ? next_header_word : pop_word;

  // Hold the last word while the queue is empty
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      out_word <= '0;
    end else if (out_load) begin
      out_word <= out_next;
    end
  end

endmodule
