// 64x64 single-port SRAM macro with its output register.
module sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic [63:0] macro_dout;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // OUTPUT REGISTER

  // Loaded every cycle, so a read's data is here in the second cycle after it
  always_ff @(posedge clk) begin
    dout <= test_mode ? '0 : macro_dout;
  end

  // ASSERTIONS

  // The macro switches its inputs and clock with bist_en, so both ports must
  // stay idle in the cycle before, the cycle of and the cycle after a change.
  property bist_switch_idle;
    @(posedge clk) disable iff (!rst_n)
      $changed(bist_en) |-> !$past(men) && !$past(bist_men) && !men && !bist_men;
  endproperty

  property bist_switch_settled;
    @(posedge clk) disable iff (!rst_n)
      $changed(bist_en) |=> !men && !bist_men;
  endproperty

  assert property (bist_switch_idle);
  assert property (bist_switch_settled);

endmodule
