// Shared signed divider, one quotient bit a cycle.
module divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [39:0] num,
  input  logic [23:0] den,
  output logic        busy,
  output logic        done,
  output logic [23:0] quo,
  output logic        zero
);

  localparam logic [23:0] QUO_MAX = 24'h7f_ffff;
  localparam logic [23:0] QUO_MIN = 24'h80_0000;

  logic [39:0] dividend_q;  // magnitude in, quotient out
  logic [23:0] remainder_q;
  logic [23:0] divisor_q;
  logic        negative_q;
  logic        num_negative_q;
  logic        den_zero_q;
  logic [5:0]  count_q;
  logic        finish_q;

  logic [24:0] trial;
  logic [24:0] difference;
  logic        fits;

  // RESTORING STEP
  assign trial      = {remainder_q, dividend_q[39]};
  assign difference = trial - {1'b0, divisor_q};
  assign fits       = !difference[24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q        <= '0;
      finish_q       <= 1'b0;
      negative_q     <= 1'b0;
      num_negative_q <= 1'b0;
      den_zero_q     <= 1'b0;
    end else if (start) begin
      count_q        <= 6'd40;
      finish_q       <= 1'b0;
      negative_q     <= num[39] ^ den[23];
      num_negative_q <= num[39];
      den_zero_q     <= (den == '0);
    end else if (count_q != '0) begin
      count_q  <= count_q - 6'd1;
      finish_q <= (count_q == 6'd1);
    end else begin
      finish_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      dividend_q  <= num[39] ? -num : num;
      divisor_q   <= den[23] ? -den : den;
      remainder_q <= '0;
    end else if (count_q != '0) begin
      dividend_q  <= {dividend_q[38:0], fits};
      remainder_q <= fits ? difference[23:0] : trial[23:0];
    end
  end

  // SIGN AND SATURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      quo  <= '0;
      zero <= 1'b0;
    end else begin
      done <= finish_q && !start;
      if (finish_q && !start) begin
        zero <= den_zero_q;
        if (den_zero_q)
          quo <= num_negative_q ? QUO_MIN : QUO_MAX;
        else if (negative_q)
          quo <= (dividend_q > 40'h80_0000) ? QUO_MIN : -dividend_q[23:0];
        else
          quo <= (dividend_q > 40'h7f_ffff) ? QUO_MAX : dividend_q[23:0];
      end
    end
  end

  assign busy = (count_q != '0) || finish_q;

endmodule
