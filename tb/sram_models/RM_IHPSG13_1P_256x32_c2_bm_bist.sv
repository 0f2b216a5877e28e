module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  // PORT SELECTION
  wire        clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  sram_enable_guard u_guard (
    .clk      (A_CLK),
    .men      (A_MEN),
    .bist_men (A_BIST_MEN),
    .bist_en  (A_BIST_EN)
  );

  sram_array_model #(
    .WIDTH        (32),
    .ADDRESS_BITS (8)
  ) u_array (
    .clk  (clk),
    .men  (men),
    .wen  (wen),
    .ren  (ren),
    .addr (addr),
    .din  (din),
    .bm   (bm),
    .dout (A_DOUT)
  );

endmodule
