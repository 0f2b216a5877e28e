module mbist_miter (
  output logic        bad,
  input logic         clk,
  input logic         rst_n,
  input logic         start,
  input logic         halt_ack,
  input logic [639:0] dout_bank,
  input logic [31:0]  dout_m,
  input logic [63:0]  dout_t
);

  // ORIGINAL
  logic         enable_a, gclk_a;
  logic         halt_req_a, hold_a, release_a, bist_en_a, bist_wen_a, bist_ren_a, done_a;
  logic         running_a, start_ack_a;
  logic [7:0]   bist_addr_a;
  logic [11:0]  bist_men_a;
  logic [639:0] bist_din_bank_a;
  logic [31:0]  bist_din_m_a;
  logic [63:0]  bist_din_t_a;
  logic [125:0] status_a;

  clock_gate u_gate_a (.clk(clk), .enable(enable_a), .test_enable(1'b0), .gclk(gclk_a));

  mbist u_a (
    .clk(clk), .gclk(gclk_a), .rst_n(rst_n), .start(start), .clock_enable(enable_a),
    .halt_req(halt_req_a), .halt_ack(halt_ack), .hold(hold_a), .release_pulse(release_a),
    .bist_en(bist_en_a), .bist_wen(bist_wen_a), .bist_ren(bist_ren_a), .bist_addr(bist_addr_a),
    .bist_men(bist_men_a), .bist_din_bank(bist_din_bank_a), .bist_din_m(bist_din_m_a),
    .bist_din_t(bist_din_t_a), .dout_bank(dout_bank), .dout_m(dout_m), .dout_t(dout_t),
    .status(status_a), .done(done_a), .running(running_a), .start_ack(start_ack_a)
  );

  // MUTANT
  logic         enable_b, gclk_b;
  logic         halt_req_b, hold_b, release_b, bist_en_b, bist_wen_b, bist_ren_b, done_b;
  logic         running_b, start_ack_b;
  logic [7:0]   bist_addr_b;
  logic [11:0]  bist_men_b;
  logic [639:0] bist_din_bank_b;
  logic [31:0]  bist_din_m_b;
  logic [63:0]  bist_din_t_b;
  logic [125:0] status_b;

  clock_gate u_gate_b (.clk(clk), .enable(enable_b), .test_enable(1'b0), .gclk(gclk_b));

  mbist_mutant u_b (
    .clk(clk), .gclk(gclk_b), .rst_n(rst_n), .start(start), .clock_enable(enable_b),
    .halt_req(halt_req_b), .halt_ack(halt_ack), .hold(hold_b), .release_pulse(release_b),
    .bist_en(bist_en_b), .bist_wen(bist_wen_b), .bist_ren(bist_ren_b), .bist_addr(bist_addr_b),
    .bist_men(bist_men_b), .bist_din_bank(bist_din_bank_b), .bist_din_m(bist_din_m_b),
    .bist_din_t(bist_din_t_b), .dout_bank(dout_bank), .dout_m(dout_m), .dout_t(dout_t),
    .status(status_b), .done(done_b), .running(running_b), .start_ack(start_ack_b)
  );

  // OUTPUTS
  // The enable itself drives only the gate, so it is left out.
  assign bad = {halt_req_a, hold_a, release_a, bist_en_a, bist_wen_a, bist_ren_a, done_a, running_a, start_ack_a,
                bist_addr_a, bist_men_a, bist_din_bank_a, bist_din_m_a, bist_din_t_a, status_a}
            != {halt_req_b, hold_b, release_b, bist_en_b, bist_wen_b, bist_ren_b, done_b, running_b, start_ack_b,
                bist_addr_b, bist_men_b, bist_din_bank_b, bist_din_m_b, bist_din_t_b, status_b};

endmodule
