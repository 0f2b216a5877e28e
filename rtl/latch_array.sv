// Words held in latches, each written through a clock gate on the inverted clock.
module latch_array #(
  parameter int WORDS = 16,
  parameter int BITS  = 16,
  parameter bit RESET = 1'b0
) (
  input  logic                       clk,           // free-running core clock
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [WORDS-1:0]           write_enable,  // from registers, valid by the falling edge
  input  logic [WORDS-1:0][BITS-1:0] write_data,    // stable until the next rising edge
  output logic [WORDS-1:0][BITS-1:0] words
);

  logic clk_n;

  assign clk_n = ~clk;

  // WORDS
  // A word is open in the second half of the cycle in which its enable is
  // high and closes on the rising edge. Shift never opens a word, so the
  // gate's test enable is tied low.
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic            gclk;
    logic [BITS-1:0] word_q;

    clock_gate u_gate (
      .clk         (clk_n),
      .enable      (write_enable[w] & ~scan_en),
      .test_enable (1'b0),
      .gclk        (gclk)
    );

    // A word with a reset is built from the kit's resettable latch, since
    // synthesis folds the reset of an always_latch into its enable and data.
    // The others are plain latches, which synthesis also maps to that cell
    // with the reset held off, and which simulate far faster.
    if (RESET) begin : g_reset
      for (genvar b = 0; b < BITS; b++) begin : g_bit
        sg13g2_dlhrq_1 u_cell (
          .D       (write_data[w][b]),
          .GATE    (gclk),
          .RESET_B (rst_n),
          .Q       (word_q[b])
        );
      end
    end else begin : g_plain
      always_latch begin
        if (gclk)
          word_q = write_data[w];
      end
    end

    assign words[w] = word_q;

    // ASSERTIONS

    // A word that opened before scan_en rose may finish its half cycle, so
    // the check starts a cycle after the rise.
    property closed_in_shift;
      @(posedge clk) scan_en && $past(scan_en) |-> !gclk;
    endproperty

    assert property (closed_in_shift)
      else $error("latch array word open while scan_en is high");
  end

endmodule
