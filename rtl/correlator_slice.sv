// One 64-bit slice of the accumulator adders, matching one bank macro.
module correlator_slice #(
  parameter int SLICE = 0
) (
  input  logic [63:0] dout_a,
  input  logic [63:0] dout_b,
  input  logic        sel_a,
  input  logic        sel_b,
  input  logic [11:0] sample,
  input  logic [15:0] sign,
  input  logic        carry_in,
  output logic        carry_out,
  output logic [63:0] sum
);

  localparam int BASE = 64 * SLICE;
  localparam int FIRST_PEN = BASE / 20;
  localparam int LAST_PEN = (BASE + 63) / 20;

  logic [63:0] operand;
  logic [19:0] extended;

  // OPERAND SELECT

  // Both selects are low at chip 0, which starts every accumulator from zero
  assign operand = (dout_a & {64{sel_a}}) | (dout_b & {64{sel_b}});
  assign extended = {{8{sample[11]}}, sample};

  // PEN FIELDS

  for (genvar pen = FIRST_PEN; pen <= LAST_PEN; pen++) begin : g_pen
    localparam int LOW = (20 * pen > BASE) ? 20 * pen - BASE : 0;
    localparam int HIGH = (20 * pen + 19 < BASE + 63) ? 20 * pen + 19 - BASE : 63;
    localparam int WIDTH = HIGH - LOW + 1;
    localparam int FIELD = BASE + LOW - 20 * pen;   // field bit at LOW

    logic [19:0]    addend;
    logic           carry;
    logic [WIDTH:0] total;

    // Subtraction adds the inverted sample with a carry into the field's bit 0
    assign addend = extended ^ {20{sign[pen]}};
    assign carry = (FIELD == 0) ? sign[pen] : carry_in;
    assign total = {1'b0, operand[HIGH:LOW]} + {1'b0, addend[FIELD +: WIDTH]} + {{WIDTH{1'b0}}, carry};
    assign sum[HIGH:LOW] = total[WIDTH-1:0];

    if (FIELD + WIDTH < 20) begin : g_split
      assign carry_out = total[WIDTH];
    end
  end

  if ((BASE + 64) % 20 == 0) begin : g_no_split
    assign carry_out = 1'b0;
  end

endmodule
