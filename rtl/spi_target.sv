// SPI mode 0 target that turns transfers into register requests.
module spi_target (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,

  output logic        req_toggle,
  output logic        req_we,
  output logic [6:0]  req_addr,
  output logic [15:0] req_wdata,
  input  logic        rsp_toggle,
  input  logic [15:0] rsp_data
);

  // PROTOCOL RESET

  logic hold_n;
  logic protocol_rst_n;

  spi_hold_latch u_hold (
    .cs_n   (spi_cs_n),
    .rst_n  (rst_n),
    .hold_n (hold_n)
  );

  // A transfer that overlapped rst_n stays in reset until spi_cs_n rises.
  assign protocol_rst_n = rst_n & hold_n & ~spi_cs_n;

  // RESPONSE SYNCHRONIZER

  logic rsp_sync;

  sync_bit u_sync_rsp (
    .clk   (spi_sclk),
    .rst_n (rst_n),
    .d     (rsp_toggle),
    .q     (rsp_sync)
  );

  // BIT COUNTING

  logic        command_done;
  logic        read_mode;
  logic [3:0]  bit_count;
  logic [6:0]  next_addr;
  logic [14:0] in_shift;
  logic [14:0] out_shift;
  logic        miso_q;

  logic command_edge;
  logic word_edge;
  logic load_edge;

  assign command_edge = !command_done && bit_count == 4'd7;
  assign word_edge    = command_done && bit_count == 4'd15;
  assign load_edge    = command_done && read_mode && bit_count == 4'd7;

  always_ff @(posedge spi_sclk or negedge protocol_rst_n) begin
    if (!protocol_rst_n) begin
      command_done <= 1'b0;
      read_mode    <= 1'b0;
      bit_count    <= 4'd0;
      next_addr    <= 7'd0;
      in_shift     <= 15'd0;
    end else begin
      in_shift <= {in_shift[13:0], spi_mosi};

      if (command_edge) begin
        command_done <= 1'b1;
        read_mode    <= in_shift[6];
        bit_count    <= 4'd0;
        if (in_shift[6])
          next_addr <= {in_shift[5:0], spi_mosi} + 7'd1;
        else
          next_addr <= {in_shift[5:0], spi_mosi};
      end else begin
        bit_count <= bit_count + 4'd1;
        if (word_edge)
          next_addr <= next_addr + 7'd1;
      end
    end
  end

  // REQUESTS

  // Held by rst_n alone, so the rise of spi_cs_n never withdraws a request
  // that the core has not yet taken.
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_we     <= 1'b0;
      req_addr   <= 7'd0;
      req_wdata  <= 16'd0;
    end else if (command_edge && in_shift[6]) begin
      req_toggle <= ~req_toggle;
      req_we     <= 1'b0;
      req_addr   <= {in_shift[5:0], spi_mosi};
    end else if (word_edge) begin
      req_toggle <= ~req_toggle;
      req_we     <= ~read_mode;
      req_addr   <= next_addr;
      if (!read_mode)
        req_wdata <= {in_shift, spi_mosi};
    end
  end

  // READ DATA

  // A response that has not arrived by its first data edge is sent as 0.
  always_ff @(posedge spi_sclk or negedge protocol_rst_n) begin
    if (!protocol_rst_n) begin
      miso_q    <= 1'b0;
      out_shift <= 15'd0;
    end else if (load_edge) begin
      if (rsp_sync == req_toggle) begin
        miso_q    <= rsp_data[15];
        out_shift <= rsp_data[14:0];
      end else begin
        miso_q    <= 1'b0;
        out_shift <= 15'd0;
      end
    end else begin
      miso_q    <= out_shift[14];
      out_shift <= {out_shift[13:0], 1'b0};
    end
  end

  assign spi_miso = miso_q;

endmodule
