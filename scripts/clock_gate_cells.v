// Clock gate cell models

// Integrated clock gate with test enable
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Integrated clock gate
module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) enable_latch = GATE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
