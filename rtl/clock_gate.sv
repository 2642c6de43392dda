// Clock gate wrapper

module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // Every unit with reset flops behind its gate ORs its reset into the enable. A
  // simulated asynchronous reset acts only on its falling edge, so a reset that is
  // low from time zero reaches those flops through the clock instead. The SRAM
  // wrappers keep their macro clocks off in reset, since their gated flops have none.
  sg13g2_slgcp_1 latch_gate (
    .CLK  (clock),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clock)
  );

endmodule
