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
  input  logic [63:0] bm,         // write bit mask, 1 writes the bit
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic [63:0] macro_dout;

  // TEST MODE GATING

  // Scan data reaches the port and MBIST registers, so every enable is held
  // low in test_mode to keep the macro idle in shift and capture.
  logic macro_men;
  logic macro_wen;
  logic macro_ren;
  logic macro_bist_en;
  logic macro_bist_men;
  logic macro_bist_wen;
  logic macro_bist_ren;

  assign macro_men      = men & ~test_mode;
  assign macro_wen      = wen & ~test_mode;
  assign macro_ren      = ren & ~test_mode;
  assign macro_bist_en  = bist_en & ~test_mode;
  assign macro_bist_men = bist_men & ~test_mode;
  assign macro_bist_wen = bist_wen & ~test_mode;
  assign macro_bist_ren = bist_ren & ~test_mode;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (macro_bist_ren),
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
  // The checks take the gated pins, which are what the macro sees.
  property bist_switch_idle;
    @(posedge clk) disable iff (!rst_n)
      $changed(macro_bist_en) |-> !$past(macro_men) && !$past(macro_bist_men)
                                  && !macro_men && !macro_bist_men;
  endproperty

  property bist_switch_settled;
    @(posedge clk) disable iff (!rst_n)
      $changed(macro_bist_en) |=> !macro_men && !macro_bist_men;
  endproperty

  assert property (bist_switch_idle);
  assert property (bist_switch_settled);

endmodule
