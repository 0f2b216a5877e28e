// One decorrelator lane: an electrode's correlations times the broadcast inverse.
module mac_lane (
  input  logic         clk,
  input  logic         core_clk,
  input  logic         clock_enable,  // enable of the gate that drives clk
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         load,          // register output
  input  logic [255:0] load_x,       // x[j] at bits 16j+15:16j
  input  logic         coef_valid,
  input  logic         coef_first,
  input  logic         coef_last,
  input  logic [15:0]  coef,
  input  logic [3:0]   coef_xsel,
  output logic         y_valid,
  output logic [15:0]  y
);

  logic [15:0][15:0] x_q;

  logic        in_valid_q, in_first_q, in_last_q;
  logic signed [15:0] in_coef_q;
  logic signed [15:0] in_x_q;

  logic        pp_valid_q, pp_first_q, pp_last_q;
  logic signed [24:0] pp_low_q;   // coefficient times x[7:0]
  logic signed [23:0] pp_high_q;  // coefficient times x[15:8]

  logic signed [35:0] acc_q;
  logic        acc_last_q;

  logic signed [35:0] acc_base;
  logic signed [35:0] acc_next;
  logic signed [25:0] acc_scaled;

  // CORRELATION VECTOR
  // The vector is written whole and sits behind a single gate on the core
  // clock. Its enable is ANDed with the lane clock's enable, because a load
  // left high while that clock is stopped would otherwise write every cycle.
  latch_array #(
    .WORDS (1),
    .BITS  (256)
  ) u_x (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (load & clock_enable),
    .write_data   (load_x),
    .words        (x_q)
  );

  // INPUT REGISTER
  // In a load cycle the read sees the new vector, where flip-flops gave the
  // old one. The decorrelator never sends a coefficient in a load cycle, so
  // that value is never accumulated.
  always_ff @(posedge clk) begin
    in_coef_q <= coef;
    in_x_q    <= x_q[coef_xsel];
  end

  // MULTIPLY, FIRST STAGE
  always_ff @(posedge clk) begin
    pp_low_q  <= in_coef_q * $signed({1'b0, in_x_q[7:0]});
    pp_high_q <= in_coef_q * $signed(in_x_q[15:8]);
  end

  // MULTIPLY, SECOND STAGE, AND ACCUMULATE
  assign acc_base = pp_first_q ? 36'sd0 : acc_q;
  assign acc_next = acc_base + 36'(pp_low_q) + (36'(pp_high_q) <<< 8);

  always_ff @(posedge clk) begin
    if (pp_valid_q)
      acc_q <= acc_next;
  end

  // RESULT
  assign acc_scaled = acc_q[35:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_first_q <= 1'b0;
      in_last_q  <= 1'b0;
      pp_valid_q <= 1'b0;
      pp_first_q <= 1'b0;
      pp_last_q  <= 1'b0;
      acc_last_q <= 1'b0;
      y_valid    <= 1'b0;
      y          <= '0;
    end else if (clear) begin
      in_valid_q <= 1'b0;
      pp_valid_q <= 1'b0;
      acc_last_q <= 1'b0;
      y_valid    <= 1'b0;
    end else begin
      in_valid_q <= coef_valid;
      in_first_q <= coef_first;
      in_last_q  <= coef_last;
      pp_valid_q <= in_valid_q;
      pp_first_q <= in_first_q;
      pp_last_q  <= in_last_q;
      acc_last_q <= pp_valid_q && pp_last_q;
      y_valid    <= acc_last_q;
      if (acc_last_q) begin
        if (acc_scaled > 26'sd32767)
          y <= 16'h7fff;
        else if (acc_scaled < -26'sd32768)
          y <= 16'h8000;
        else
          y <= acc_scaled[15:0];
      end
    end
  end

endmodule
