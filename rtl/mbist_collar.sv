// Test data, read compare and first failing address for one macro.
module mbist_collar #(
  parameter int WIDTH = 64,
  parameter int WORDS = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [1:0]       background,

  // operation in progress
  input  logic             men,
  input  logic [7:0]       addr,
  input  logic             value,

  // read result due now
  input  logic             compare,
  input  logic [7:0]       compare_addr,
  input  logic             compare_value,
  input  logic [1:0]       compare_background,
  input  logic [WIDTH-1:0] dout,

  output logic             bist_men,
  output logic [WIDTH-1:0] bist_din,
  output logic             fail,
  output logic [7:0]       fail_addr
);

  localparam logic [1:0] SOLID        = 2'd0;
  localparam logic [1:0] CHECKERBOARD = 2'd1;
  localparam logic [1:0] ROW_STRIPES  = 2'd2;

  // Bit b of word a, complemented for a data value of 1
  function automatic logic [WIDTH-1:0] pattern(input logic [1:0] kind, input logic row, input logic data);
    logic [WIDTH-1:0] word;
    for (int b = 0; b < WIDTH; b++) begin
      case (kind)
        SOLID:        word[b] = data;
        CHECKERBOARD: word[b] = data ^ row ^ b[0];
        ROW_STRIPES:  word[b] = data ^ row;
        default:      word[b] = data ^ b[0];
      endcase
    end
    return word;
  endfunction

  // ADDRESS RANGE

  logic in_range;
  logic compare_in_range;

  // Every collar follows one 256-address sequence. A smaller macro takes
  // part only below its size, which keeps the March order on it.
  assign in_range         = {1'b0, addr} < 9'(WORDS);
  assign compare_in_range = {1'b0, compare_addr} < 9'(WORDS);

  assign bist_men = men && in_range;
  assign bist_din = pattern(background, addr[0], value);

  // COMPARE

  logic mismatch;

  assign mismatch = compare && compare_in_range
                 && dout != pattern(compare_background, compare_addr[0], compare_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail      <= 1'b0;
      fail_addr <= 8'd0;
    end else if (clear) begin
      fail      <= 1'b0;
      fail_addr <= 8'd0;
    end else if (mismatch && !fail) begin
      fail      <= 1'b1;
      fail_addr <= compare_addr;
    end
  end

endmodule
