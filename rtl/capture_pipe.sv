// Capture write path

module capture_pipe (
  input  logic         clock,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_byte_enable,
  input  logic         in_valid,
  output logic [127:0] out_data,
  output logic [15:0]  out_byte_enable,
  output logic         out_valid
);

  logic [127:0] first_stage_data;
  logic [15:0]  first_stage_byte_enable;
  logic         first_stage_valid;
  logic [127:0] second_stage_data;
  logic [15:0]  second_stage_byte_enable;
  logic         second_stage_valid;

  // Forward every beat, in reset or not, because the path has no ready
  always_ff @(posedge clock) begin
    first_stage_data <= in_data;
    first_stage_byte_enable <= in_byte_enable;
    first_stage_valid <= in_valid;
    second_stage_data <= first_stage_data;
    second_stage_byte_enable <= first_stage_byte_enable;
    second_stage_valid <= first_stage_valid;
  end

  assign out_data = second_stage_data;
  assign out_byte_enable = second_stage_byte_enable;
  assign out_valid = second_stage_valid;

endmodule
