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

module sg13g2_dlhrq_1 (
  input  logic D,
  input  logic GATE,
  input  logic RESET_B,
  output logic Q
);

  always_latch
    if (!RESET_B)
      Q = 1'b0;
    else if (GATE)
      Q = D;

endmodule
