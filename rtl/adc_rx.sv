// ADC lane receiver with marker check and crossing into core_clk.
module adc_rx (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [11:0] pad_data,
  input  logic        pad_frame,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [11:0] rd_data,
  output logic        rd_frame,
  output logic        rd_err,
  output logic        rd_lost
);

  logic [11:0] data_q;
  logic        frame_q;
  logic        primed;
  logic        locked;
  logic [12:0] word_count;
  logic        marker_err;
  logic        lost_pending;
  logic        fifo_full;
  logic        fifo_empty;
  logic [14:0] fifo_wdata;
  logic [14:0] fifo_rdata;

  // PAD REGISTERS

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      data_q <= '0;
      frame_q <= 1'b0;
      primed <= 1'b0;
    end else begin
      data_q <= pad_data;
      frame_q <= pad_frame;
      primed <= 1'b1;
    end
  end

  // MARKER CHECK

  // The 13-bit count wraps every 8192 words, one frame. Nothing is flagged
  // until the first marker, because there is no count to check before it.
  assign marker_err = locked && (frame_q ? word_count != '0 : word_count == '0);

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      locked <= 1'b0;
      word_count <= '0;
    end else if (primed) begin
      if (frame_q) begin
        locked <= 1'b1;
        word_count <= 13'd1;
      end else begin
        word_count <= word_count + 13'd1;
      end
    end
  end

  // OVERFLOW FLAG

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      lost_pending <= 1'b0;
    end else if (primed) begin
      lost_pending <= fifo_full;
    end
  end

  // FIFO

  assign fifo_wdata = {lost_pending, marker_err, frame_q, data_q};

  async_fifo #(
    .WIDTH (15),
    .DEPTH (8)
  ) u_fifo (
    .wclk   (adc_clk),
    .wrst_n (adc_rst_n),
    .we     (primed),
    .wdata  (fifo_wdata),
    .full   (fifo_full),
    .rclk   (clk),
    .rrst_n (rst_n),
    .re     (rd_en),
    .rdata  (fifo_rdata),
    .empty  (fifo_empty)
  );

  assign rd_valid = !fifo_empty;
  assign rd_lost = fifo_rdata[14];
  assign rd_err = fifo_rdata[13];
  assign rd_frame = fifo_rdata[12];
  assign rd_data = fifo_rdata[11:0];

endmodule
