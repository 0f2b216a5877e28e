// AFE control value carried from core_clk to the adc_clk pad registers.
module afe_ctrl_out (
  input  logic       adc_clk,
  input  logic       adc_rst_n,
  input  logic       clk,
  input  logic       rst_n,
  input  logic [6:0] value,
  output logic [6:0] afe_q
);

  // Covers the toggle synchronizer and the load, three adc_clk cycles or 12
  // core cycles, with margin.
  localparam int HOLD_CYCLES = 24;

  logic [6:0] held;
  logic       toggle;
  logic [4:0] hold_count;
  logic       toggle_adc;
  logic       toggle_seen;

  // CORE SIDE

  // A new value waits until the adc side has taken the previous one, so the
  // held register never changes while it is being sampled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      toggle <= 1'b0;
      hold_count <= '0;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 5'd1;
    end else if (value != held) begin
      held <= value;
      toggle <= !toggle;
      hold_count <= 5'(HOLD_CYCLES);
    end
  end

  // ADC SIDE

  sync_bit u_sync_toggle (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (toggle),
    .q     (toggle_adc)
  );

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      toggle_seen <= 1'b0;
      afe_q <= '0;
    end else if (toggle_adc != toggle_seen) begin
      toggle_seen <= toggle_adc;
      afe_q <= held;
    end
  end

endmodule
