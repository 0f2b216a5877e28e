// Deliberate test bug: claims that scan_en is never high in test_mode.
`timescale 1ns/1ps

module scan_assertion (
  input logic core_clk,
  input logic test_mode,
  input logic scan_en
);

  // Broken at the first shift pulse of core_clk, while the bench still passes
  no_shift: assert property (@(posedge core_clk) !(test_mode && scan_en));

endmodule

bind pectolite_chip scan_assertion u_scan_assertion (
  .core_clk  (core_clk),
  .test_mode (test_mode),
  .scan_en   (scan_en)
);
