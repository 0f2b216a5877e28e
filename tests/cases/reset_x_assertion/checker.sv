// Deliberate test bug: claims that rst_n stays low while core_clk runs.
`timescale 1ns/1ps

module reset_x_assertion (
  input logic core_clk,
  input logic rst_n
);

  // Broken by every bench once it releases the reset, which the bench itself
  // does not check, so the run still ends in its pass line.
  reset_held: assert property (@(posedge core_clk) !rst_n);

endmodule

bind pectolite_chip reset_x_assertion u_reset_x_assertion (
  .core_clk (core_clk),
  .rst_n    (rst_n)
);
