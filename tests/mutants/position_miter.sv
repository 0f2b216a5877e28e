module position_miter (
  output logic       bad,
  input logic        core_clk,
  input logic        clock_enable,
  input logic        rst_n,
  input logic        scan_en,
  input logic        init,
  input logic        in_valid,
  input logic [3:0]  in_pen,
  input logic [7:0]  in_elec,
  input logic [15:0] in_y,
  input logic        x_end,
  input logic        y_end,
  input logic [15:0] pen_valid,
  input logic        wr_copy,
  input logic        t_gnt,
  input logic [63:0] t_rdata,
  input logic        div_done,
  input logic [23:0] div_quo,
  input logic        div_zero
);

  logic clk;

  clock_gate u_gate (.clk(core_clk), .enable(clock_enable), .test_enable(scan_en), .gclk(clk));

  // ORIGINAL
  logic        wr_start_a, done_a, t_req_a, t_we_a, div_start_a, peak_we_a;
  logic [5:0]  t_addr_a;
  logic [63:0] t_wdata_a;
  logic [39:0] div_num_a;
  logic [23:0] div_den_a;
  logic [3:0]  peak_pen_a;
  logic [6:0]  peak_elec_a;

  position_unit u_a (
    .clk(clk), .core_clk(core_clk), .clock_enable(clock_enable), .rst_n(rst_n), .scan_en(scan_en),
    .init(init), .in_valid(in_valid), .in_pen(in_pen), .in_elec(in_elec), .in_y(in_y),
    .x_end(x_end), .y_end(y_end), .pen_valid(pen_valid), .wr_copy(wr_copy),
    .wr_start(wr_start_a), .done(done_a), .t_req(t_req_a), .t_we(t_we_a), .t_addr(t_addr_a),
    .t_wdata(t_wdata_a), .t_gnt(t_gnt && t_req_a), .t_rdata(t_rdata), .div_start(div_start_a),
    .div_num(div_num_a), .div_den(div_den_a), .div_done(div_done), .div_quo(div_quo),
    .div_zero(div_zero), .peak_we(peak_we_a), .peak_pen(peak_pen_a), .peak_elec(peak_elec_a)
  );

  // MUTANT
  logic        wr_start_b, done_b, t_req_b, t_we_b, div_start_b, peak_we_b;
  logic [5:0]  t_addr_b;
  logic [63:0] t_wdata_b;
  logic [39:0] div_num_b;
  logic [23:0] div_den_b;
  logic [3:0]  peak_pen_b;
  logic [6:0]  peak_elec_b;

  position_unit_mutant u_b (
    .clk(clk), .core_clk(core_clk), .clock_enable(clock_enable), .rst_n(rst_n), .scan_en(scan_en),
    .init(init), .in_valid(in_valid), .in_pen(in_pen), .in_elec(in_elec), .in_y(in_y),
    .x_end(x_end), .y_end(y_end), .pen_valid(pen_valid), .wr_copy(wr_copy),
    .wr_start(wr_start_b), .done(done_b), .t_req(t_req_b), .t_we(t_we_b), .t_addr(t_addr_b),
    .t_wdata(t_wdata_b), .t_gnt(t_gnt && t_req_b), .t_rdata(t_rdata), .div_start(div_start_b),
    .div_num(div_num_b), .div_den(div_den_b), .div_done(div_done), .div_quo(div_quo),
    .div_zero(div_zero), .peak_we(peak_we_b), .peak_pen(peak_pen_b), .peak_elec(peak_elec_b)
  );

  // OUTPUTS AS THE CORE READS THEM
  // The arbiter takes address and data only with a grant, the divider its
  // operands only with a start, and the tracker the peak only with peak_we.
  always_comb begin
    bad = {wr_start_a, done_a, t_req_a, div_start_a, peak_we_a}
       != {wr_start_b, done_b, t_req_b, div_start_b, peak_we_b};
    if (t_req_a && {t_we_a, t_addr_a} != {t_we_b, t_addr_b})
      bad = 1'b1;
    if (t_req_a && t_we_a && t_wdata_a != t_wdata_b)
      bad = 1'b1;
    if (div_start_a && {div_num_a, div_den_a} != {div_num_b, div_den_b})
      bad = 1'b1;
    if (peak_we_a && {peak_pen_a, peak_elec_a} != {peak_pen_b, peak_elec_b})
      bad = 1'b1;
  end

endmodule
