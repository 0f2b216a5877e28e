// Datasheet rule at a macro's pins: no access in the cycle before, of and after a BIST_EN change.
module sram_enable_guard (
  input logic clk,
  input logic men,
  input logic bist_men,
  input logic bist_en
);

  logic bist_en_q = 1'b0;
  logic idle_q = 1'b1;
  logic check_next = 1'b0;
  logic armed = 1'b0;
  logic low_q = 1'b0;
  logic idle;

  assign idle = !men && !bist_men;

  // The check starts once BIST_EN has been low for two cycles, which the chip
  // reset brings about, so a random start state is not judged. It does not wait
  // for the enables, which a fault may hold high.
  always @(posedge clk) begin
    if (armed && bist_en !== bist_en_q && !(idle && idle_q))
      $display("BENCH FAIL %0t: %m: an enable is high around a change of BIST_EN", $time);
    if (armed && check_next && !idle)
      $display("BENCH FAIL %0t: %m: an enable is high in the cycle after a change of BIST_EN", $time);
    check_next <= (bist_en !== bist_en_q);
    bist_en_q  <= bist_en;
    idle_q     <= idle;
    low_q      <= bist_en === 1'b0;
    armed      <= armed || (low_q && bist_en === 1'b0);
  end

endmodule
