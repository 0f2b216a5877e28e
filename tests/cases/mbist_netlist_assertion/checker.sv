// Deliberate test bug: claims that tck never rises with trst_n high.
`timescale 1ns/1ps

module mbist_netlist_assertion (
  input logic tck,
  input logic trst_n
);

  // Broken by the first TAP cycle after the TAP reset, while the bench still passes
  tap_held: assert property (@(posedge tck) !trst_n);

endmodule

bind pectolite_chip mbist_netlist_assertion u_mbist_netlist_assertion (
  .tck    (tck),
  .trst_n (trst_n)
);
