// Clock-gate share case: one gate tied open

module adwa_acq (
  input  compute_clk,
  input  fabric_clk,
  input  enable,
  input  [9:0] data_in,
  input  [1:0] capture_in,
  output [9:0] data_out,
  output [1:0] capture_out
);

  wire enable_high;
  wire buffered_clock;
  wire inverted_clock;
  wire restored_clock;
  wire gated_clock;
  wire open_clock;

  // Gate through a buffer and two inverters
  sg13g2_buf_1 root_buffer (.A(compute_clk), .X(buffered_clock));
  sg13g2_inv_1 first_inverter (.A(buffered_clock), .Y(inverted_clock));
  sg13g2_inv_1 second_inverter (.A(inverted_clock), .Y(restored_clock));
  sg13g2_slgcp_1 working_gate (.CLK(restored_clock), .GATE(enable), .SCE(1'b0), .GCLK(gated_clock));

  // Gate whose enable is tied high
  sg13g2_tiehi open_tie (.L_HI(enable_high));
  sg13g2_slgcp_1 open_gate (.CLK(compute_clk), .GATE(enable_high), .SCE(1'b0), .GCLK(open_clock));

  // Seven gated, two behind the open gate, one free
  genvar index;
  generate
    for (index = 0; index < 7; index = index + 1) begin : gated
      sg13g2_dfrbpq_1 flop (.CLK(gated_clock), .D(data_in[index]), .RESET_B(1'b1), .Q(data_out[index]));
    end
    for (index = 7; index < 9; index = index + 1) begin : opened
      sg13g2_dfrbpq_1 flop (.CLK(open_clock), .D(data_in[index]), .RESET_B(1'b1), .Q(data_out[index]));
    end
  endgenerate
  sg13g2_dfrbpq_1 free_flop (.CLK(compute_clk), .D(data_in[9]), .RESET_B(1'b1), .Q(data_out[9]));

  // Capture path, left out of the share
  sg13g2_dfrbpq_1 \u_capture_pipe/first_stage  (.CLK(fabric_clk), .D(capture_in[0]), .RESET_B(1'b1), .Q(capture_out[0]));
  sg13g2_dfrbpq_1 \u_capture_pipe/second_stage  (.CLK(fabric_clk), .D(capture_in[1]), .RESET_B(1'b1), .Q(capture_out[1]));

endmodule
