module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enabled;

  always_latch
    if (!CLK)
      enabled = GATE | SCE;

  assign GCLK = CLK & enabled;

endmodule
