// Fixed-priority arbiter for the T memory port.
module t_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block,
  input  logic        init_req,
  input  logic        init_we,
  input  logic [5:0]  init_addr,
  input  logic [63:0] init_wdata,
  output logic        init_gnt,
  input  logic        spi_req,
  input  logic        spi_we,
  input  logic [5:0]  spi_addr,
  input  logic [63:0] spi_wdata,
  output logic        spi_gnt,
  input  logic        pos_req,
  input  logic        pos_we,
  input  logic [5:0]  pos_addr,
  input  logic [63:0] pos_wdata,
  output logic        pos_gnt,
  input  logic        mat_req,
  input  logic        mat_we,
  input  logic [5:0]  mat_addr,
  input  logic [63:0] mat_wdata,
  output logic        mat_gnt,
  input  logic        trk_req,
  input  logic        trk_we,
  input  logic [5:0]  trk_addr,
  input  logic [63:0] trk_wdata,
  output logic        trk_gnt,
  output logic        men,
  output logic        wen,
  output logic        ren,
  output logic [5:0]  addr,
  output logic [63:0] din
);

  // GRANTS

  assign init_gnt = !block && init_req;
  assign spi_gnt = !block && !init_req && spi_req;
  assign pos_gnt = !block && !init_req && !spi_req && pos_req;
  assign mat_gnt = !block && !init_req && !spi_req && !pos_req && mat_req;
  assign trk_gnt = !block && !init_req && !spi_req && !pos_req && !mat_req && trk_req;

  // PORT SELECT

  always_comb begin
    men = 1'b1;
    wen = 1'b0;
    addr = trk_addr;
    din = trk_wdata;
    if (init_gnt) begin
      wen = init_we;
      addr = init_addr;
      din = init_wdata;
    end else if (spi_gnt) begin
      wen = spi_we;
      addr = spi_addr;
      din = spi_wdata;
    end else if (pos_gnt) begin
      wen = pos_we;
      addr = pos_addr;
      din = pos_wdata;
    end else if (mat_gnt) begin
      wen = mat_we;
      addr = mat_addr;
      din = mat_wdata;
    end else if (trk_gnt) begin
      wen = trk_we;
    end else begin
      men = 1'b0;
    end
  end

  assign ren = men && !wen;

endmodule
