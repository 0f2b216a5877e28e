// Keeps an SPI transfer that overlapped the chip reset in reset until it ends.
module spi_hold_latch (
  input  logic cs_n,
  input  logic rst_n,
  output logic hold_n
);

  logic clear_n;

  // The latch is cleared only while rst_n and cs_n are both low, so a
  // transfer whose cs_n falls in the same instant as rst_n rises is not held.
  // A reset with cs_n high changes nothing here, because the SPI side is then
  // in reset through rst_n and cs_n anyway.
  assign clear_n = rst_n || cs_n;

  // Opened to 1 only while cs_n is high
  sg13g2_dlhrq_1 u_cell (
    .D       (1'b1),
    .GATE    (cs_n),
    .RESET_B (clear_n),
    .Q       (hold_n)
  );

endmodule
