// Reset synchronizer

module reset_synchronizer (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic synchronized_reset_n
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release on the second edge
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Hand the raw reset to scan in test mode
  assign synchronized_reset_n = test_mode ? reset_n : second_stage;

endmodule
