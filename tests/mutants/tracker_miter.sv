module tracker_miter (
  output logic        bad,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init,
  input  logic [95:0] code,
  input  logic [2:0]  gain,
  input  logic        track,
  input  logic        offset_we,
  input  logic [3:0]  offset_pen,
  input  logic [13:0] offset_value,
  input  logic        smp_valid,
  input  logic [6:0]  smp_elec,
  input  logic [5:0]  smp_chip,
  input  logic [11:0] smp_data,
  input  logic        frame_start,
  input  logic        frame_end,
  input  logic        loop_start,
  input  logic        peak_we,
  input  logic [3:0]  peak_pen,
  input  logic [6:0]  peak_elec,
  input  logic        t_gnt,
  input  logic [63:0] t_rdata,
  input  logic        div_done,
  input  logic        other_done,
  input  logic [23:0] div_quo,
  input  logic        div_zero
);

  // Function mode: the chains and the shift clocks are checked elsewhere.
  logic scan_en;

  assign scan_en = 1'b0;

  // DIVISION OUTSTANDING
  // The tracker's own division runs from its start until a done. A done of
  // another unit reaches the mutant only outside that span, which is what
  // the shared divider allows while the units never divide at once.
  logic        div_start_a, div_start_b;
  logic        outstanding_q, outstanding;
  logic        done_b;

  assign outstanding = div_start_a || outstanding_q;
  assign done_b = div_done || (other_done && !outstanding);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      outstanding_q <= 1'b0;
    else if (init)
      outstanding_q <= 1'b0;
    else
      outstanding_q <= outstanding && !div_done;

  // ORIGINAL
  logic        loop_done_a, t_req_a, t_we_a;
  logic [5:0]  t_addr_a;
  logic [63:0] t_wdata_a;
  logic [39:0] div_num_a;
  logic [23:0] div_den_a;

  offset_tracker u_a (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .init(init), .code(code), .gain(gain), .track(track),
    .offset_we(offset_we), .offset_pen(offset_pen), .offset_value(offset_value),
    .smp_valid(smp_valid), .smp_elec(smp_elec), .smp_chip(smp_chip), .smp_data(smp_data),
    .frame_start(frame_start), .frame_end(frame_end), .loop_start(loop_start), .loop_done(loop_done_a),
    .peak_we(peak_we), .peak_pen(peak_pen), .peak_elec(peak_elec),
    .t_req(t_req_a), .t_we(t_we_a), .t_addr(t_addr_a), .t_wdata(t_wdata_a), .t_gnt(t_gnt && t_req_a),
    .t_rdata(t_rdata), .div_start(div_start_a), .div_num(div_num_a), .div_den(div_den_a),
    .div_done(div_done), .div_quo(div_quo), .div_zero(div_zero)
  );

  // MUTANT
  logic        loop_done_b, t_req_b, t_we_b;
  logic [5:0]  t_addr_b;
  logic [63:0] t_wdata_b;
  logic [39:0] div_num_b;
  logic [23:0] div_den_b;

  offset_tracker_mutant u_b (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .init(init), .code(code), .gain(gain), .track(track),
    .offset_we(offset_we), .offset_pen(offset_pen), .offset_value(offset_value),
    .smp_valid(smp_valid), .smp_elec(smp_elec), .smp_chip(smp_chip), .smp_data(smp_data),
    .frame_start(frame_start), .frame_end(frame_end), .loop_start(loop_start), .loop_done(loop_done_b),
    .peak_we(peak_we), .peak_pen(peak_pen), .peak_elec(peak_elec),
    .t_req(t_req_b), .t_we(t_we_b), .t_addr(t_addr_b), .t_wdata(t_wdata_b), .t_gnt(t_gnt && t_req_b),
    .t_rdata(t_rdata), .div_start(div_start_b), .div_num(div_num_b), .div_den(div_den_b),
    .div_done(done_b), .div_quo(div_quo), .div_zero(div_zero)
  );

  // OUTPUTS AS THE CORE READS THEM
  always_comb begin
    bad = {loop_done_a, t_req_a, div_start_a} != {loop_done_b, t_req_b, div_start_b};
    if (t_req_a && {t_we_a, t_addr_a} != {t_we_b, t_addr_b})
      bad = 1'b1;
    if (t_req_a && t_we_a && t_wdata_a != t_wdata_b)
      bad = 1'b1;
    if (div_start_a && {div_num_a, div_den_a} != {div_num_b, div_den_b})
      bad = 1'b1;
  end

endmodule
