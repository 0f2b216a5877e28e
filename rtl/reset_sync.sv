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

  // Scan drives the flops' resets straight from the pad
  assign rst_n_out = test_mode ? rst_n_in : synced_n;

endmodule
