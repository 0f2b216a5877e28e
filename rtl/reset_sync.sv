// Reset synchronizer with asynchronous assertion and test bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synced_n;

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (synced_n)
  );

  // Scan drives the flops' resets straight from the pad. The bypass is a kit
  // mux cell so that synthesis cannot merge it into the gates behind it,
  // where rst_n would reach register resets around the synchronizer.
  sg13g2_mux2_1 u_bypass (
    .A0 (synced_n),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
