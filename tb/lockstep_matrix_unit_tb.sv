`timescale 1ns/1ps

// Runs the released matrix unit and the one with latch arrays side by side and compares their outputs in both halves of every cycle.
module lockstep_matrix_unit_tb;

  localparam real CORE_PERIOD_NS = 7.5;
  localparam real DRIVE_NS       = 0.5;  // inputs change like register outputs
  localparam real EARLY_CHECK_NS = 3.0;  // first half, every latch closed
  localparam real LATE_CHECK_NS  = 7.0;  // second half, written words open
  localparam int  FRAMES         = 64;
  localparam int  RUN_LIMIT      = 20000;
  localparam int  MISMATCH_LIMIT = 10;

  // CLOCKS
  logic core_clk = 1'b0;
  logic mat_clk;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  // STIMULUS
  // One set of inputs feeds both sides, as the frame sequencer, register
  // file, T arbiter and decorrelator of the core would drive the unit.
  logic        rst_n = 1'b0;
  logic        clock_enable = 1'b1;
  logic        init = 1'b1;
  logic        start = 1'b0;
  logic [95:0] code = '0;
  logic [15:0] floor = '0;
  logic        grant = 1'b0;
  logic [63:0] t_rdata = '0;
  logic        coef_req = 1'b0;
  logic [3:0]  coef_pen = '0;
  logic [3:0]  coef_col = '0;

  clock_gate u_cg_mat (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .gclk        (mat_clk)
  );

  lockstep_matrix_side #(.RELEASED(1'b1)) released (.*);
  lockstep_matrix_side #(.RELEASED(1'b0)) latches (.*);

  // COMPARISON
  int mismatches = 0;
  int checks = 0;
  int port_mismatches [string];

  `define COMPARE(port) \
    if (latches.port !== released.port) begin \
      mismatches++; \
      port_mismatches[`"port`"]++; \
      if (mismatches <= MISMATCH_LIMIT) \
        $display("MISMATCH %0.1f ns: %s is %h, released unit gives %h", $realtime, `"port`", \
                 latches.port, released.port); \
    end

  task automatic compare_outputs();
    checks++;
    `COMPARE(done)
    `COMPARE(t_req)
    `COMPARE(t_we)
    `COMPARE(t_addr)
    `COMPARE(t_wdata)
    `COMPARE(div_start)
    `COMPARE(div_num)
    `COMPARE(div_den)
    `COMPARE(m_men)
    `COMPARE(m_wen)
    `COMPARE(m_ren)
    `COMPARE(m_addr)
    `COMPARE(m_din)
    `COMPARE(rowmap)
    `COMPARE(swept)
    `COMPARE(pen_valid)
    `COMPARE(coef)
    `COMPARE(coef_xsel)
  endtask

  always @(posedge core_clk) begin
    #(EARLY_CHECK_NS) compare_outputs();
    #(LATE_CHECK_NS - EARLY_CHECK_NS) compare_outputs();
  end

  // COVERAGE COUNTS
  int cycles = 0;
  int inversions = 0;
  int singular_runs = 0;
  int unswept_reads = 0;
  int resets = 0;
  int halts = 0;

  always @(posedge core_clk) begin
    cycles++;
    if (rst_n && released.done) begin
      inversions++;
      if (released.swept != 16'hffff)
        singular_runs++;
    end
    if (rst_n && coef_req && released.m_men && (released.swept != 0) && !released.swept[coef_pen])
      unswept_reads++;
  end

  // SEQUENCING
  int frame_cycles;
  int cut_at;

  function automatic bit chance(input int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  // Pens often share a Walsh code, so many matrices are singular and leave
  // columns unswept. The floor sometimes rejects good pivots too.
  task automatic new_configuration();
    int unsigned pool [64];
    int unsigned swap;
    int codes;
    int other;
    for (int i = 0; i < 64; i++)
      pool[i] = i;
    for (int i = 63; i > 0; i--) begin
      other      = $urandom_range(0, i);
      swap       = pool[i];
      pool[i]    = pool[other];
      pool[other] = swap;
    end
    codes = chance(40) ? 16 : $urandom_range(3, 15);
    for (int pen = 0; pen < 16; pen++)
      code[6*pen +: 6] = 6'((codes == 16) ? pool[pen] : pool[$urandom_range(0, codes - 1)]);
    case ($urandom_range(0, 4))
      0, 1: floor = 16'($urandom_range(0, 16));
      2: floor = 16'($urandom_range(0, 16'h0400));
      3: floor = 16'($urandom_range(0, 16'h4000));
      default: floor = 16'($urandom_range(0, 16'hffff));
    endcase
  endtask

  // Per-cycle traffic that does not depend on the phase: T data, grants,
  // stray coefficient requests and rare register writes by the host.
  task automatic next_cycle();
    @(posedge core_clk);
    #(DRIVE_NS);
    frame_cycles++;
    t_rdata = {$urandom, $urandom};
    grant   = chance(70);
    if (chance(2)) begin
      coef_req = 1'b1;
      coef_pen = 4'($urandom);
      coef_col = 4'($urandom);
    end else begin
      coef_req = 1'b0;
    end
    if ($urandom_range(0, 9999) == 0)
      new_configuration();
  endtask

  function automatic bit frame_cut();
    return (cut_at > 0) && (frame_cycles >= cut_at);
  endfunction

  // The sequencer's values during reset: phase P_INIT with every clock on.
  task automatic apply_reset();
    #($urandom_range(1, 6));
    rst_n        = 1'b0;
    init         = 1'b1;
    clock_enable = 1'b1;
    start        = 1'b0;
    repeat ($urandom_range(1, 4)) @(posedge core_clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    resets++;
  endtask

  // MBIST halt: the unit clock stops wherever the unit is, then T is cleared.
  task automatic apply_halt();
    clock_enable = 1'b0;
    init         = 1'b0;
    start        = 1'b0;
    repeat ($urandom_range(1, 30)) next_cycle();
    halts++;
  endtask

  // Decorrelation asks for coefficients pen by pen, column by column.
  task automatic decorrelate();
    logic [7:0] position;
    position = '0;
    repeat ($urandom_range(2, 6)) begin
      if (frame_cut()) return;
      next_cycle();
    end
    repeat ($urandom_range(200, 600)) begin
      if (frame_cut()) return;
      next_cycle();
      coef_req = chance(85);
      coef_pen = position[7:4];
      coef_col = position[3:0];
      if (coef_req)
        position++;
    end
  endtask

  task automatic run_frame();
    frame_cycles = 0;

    // P_INIT
    init         = 1'b1;
    clock_enable = 1'b1;
    repeat (64 + $urandom_range(0, 8)) begin
      if (frame_cut()) return;
      next_cycle();
    end

    // P_IDLE and P_LOOP with the unit clock stopped
    next_cycle();
    init         = 1'b0;
    clock_enable = 1'b0;
    if (chance(50))
      new_configuration();
    repeat ($urandom_range(1, 40)) begin
      if (frame_cut()) return;
      next_cycle();
    end

    // P_MATRIX
    next_cycle();
    clock_enable = 1'b1;
    start        = 1'b1;
    next_cycle();
    start = 1'b0;
    while (!released.done) begin
      if (frame_cut() || frame_cycles > RUN_LIMIT) return;
      next_cycle();
    end

    // P_WINDOW, then P_DECOR
    next_cycle();
    if (chance(50)) begin
      clock_enable = 1'b0;
      repeat ($urandom_range(1, 30)) begin
        if (frame_cut()) return;
        next_cycle();
      end
      clock_enable = 1'b1;
    end
    decorrelate();
    if (frame_cut()) return;
    next_cycle();
    coef_req     = 1'b0;
    clock_enable = 1'b0;
    repeat ($urandom_range(1, 20)) begin
      if (frame_cut()) return;
      next_cycle();
    end
  endtask

  initial begin
    new_configuration();
    repeat (3) @(posedge core_clk);
    #(DRIVE_NS);
    rst_n = 1'b1;

    for (int frame = 0; frame < FRAMES; frame++) begin
      cut_at = chance(30) ? $urandom_range(1, 7000) : 0;
      run_frame();
      if (cut_at > 0 && frame_cut()) begin
        if (chance(50))
          apply_reset();
        else
          apply_halt();
      end
    end
    repeat (4) next_cycle();

    $display("NOTE %0d cycles, %0d comparisons, %0d inversions (%0d singular), %0d reads of unswept pens, %0d resets, %0d halts",
             cycles, checks, inversions, singular_runs, unswept_reads, resets, halts);
    if (mismatches == 0 && inversions >= FRAMES / 2 && singular_runs > 0 && unswept_reads > 0) begin
      $display("LOCKSTEP PASS");
    end else begin
      foreach (port_mismatches[port])
        $display("NOTE %s differs in %0d comparisons", port, port_mismatches[port]);
      $display("LOCKSTEP FAIL: %0d mismatches", mismatches);
      $error("lockstep comparison failed");
    end
    $finish;
  end

endmodule

// One side: a matrix unit with its own divider and M.
module lockstep_matrix_side #(
  parameter bit RELEASED = 1'b0
) (
  input logic        core_clk,
  input logic        mat_clk,
  input logic        clock_enable,
  input logic        rst_n,
  input logic        init,
  input logic        start,
  input logic [95:0] code,
  input logic [15:0] floor,
  input logic        grant,
  input logic [63:0] t_rdata,
  input logic        coef_req,
  input logic [3:0]  coef_pen,
  input logic [3:0]  coef_col
);

  logic        done;
  logic        t_req;
  logic        t_we;
  logic [5:0]  t_addr;
  logic [63:0] t_wdata;
  logic        div_start;
  logic [39:0] div_num;
  logic [23:0] div_den;
  logic        div_done;
  logic [23:0] div_quo;
  logic        div_zero;
  logic        m_men;
  logic        m_wen;
  logic        m_ren;
  logic [7:0]  m_addr;
  logic [31:0] m_din;
  logic [31:0] m_dout;
  logic [63:0] rowmap;
  logic [15:0] swept;
  logic [15:0] pen_valid;
  logic [15:0] coef;
  logic [3:0]  coef_xsel;

  if (RELEASED) begin : g_unit
    matrix_unit_reference u_unit (
      .clk       (mat_clk),
      .rst_n     (rst_n),
      .init      (init),
      .start     (start),
      .done      (done),
      .code      (code),
      .floor     (floor),
      .t_req     (t_req),
      .t_we      (t_we),
      .t_addr    (t_addr),
      .t_wdata   (t_wdata),
      .t_gnt     (t_req && grant),
      .t_rdata   (t_rdata),
      .div_start (div_start),
      .div_num   (div_num),
      .div_den   (div_den),
      .div_done  (div_done),
      .div_quo   (div_quo),
      .div_zero  (div_zero),
      .m_men     (m_men),
      .m_wen     (m_wen),
      .m_ren     (m_ren),
      .m_addr    (m_addr),
      .m_din     (m_din),
      .m_dout    (m_dout),
      .rowmap    (rowmap),
      .swept     (swept),
      .pen_valid (pen_valid),
      .coef_req  (coef_req),
      .coef_pen  (coef_pen),
      .coef_col  (coef_col),
      .coef      (coef),
      .coef_xsel (coef_xsel)
    );
  end else begin : g_unit
    matrix_unit u_unit (
      .clk          (mat_clk),
      .core_clk     (core_clk),
      .clock_enable (clock_enable),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .init         (init),
      .start        (start),
      .done         (done),
      .code         (code),
      .floor        (floor),
      .t_req        (t_req),
      .t_we         (t_we),
      .t_addr       (t_addr),
      .t_wdata      (t_wdata),
      .t_gnt        (t_req && grant),
      .t_rdata      (t_rdata),
      .div_start    (div_start),
      .div_num      (div_num),
      .div_den      (div_den),
      .div_done     (div_done),
      .div_quo      (div_quo),
      .div_zero     (div_zero),
      .m_men        (m_men),
      .m_wen        (m_wen),
      .m_ren        (m_ren),
      .m_addr       (m_addr),
      .m_din        (m_din),
      .m_dout       (m_dout),
      .rowmap       (rowmap),
      .swept        (swept),
      .pen_valid    (pen_valid),
      .coef_req     (coef_req),
      .coef_pen     (coef_pen),
      .coef_col     (coef_col),
      .coef         (coef),
      .coef_xsel    (coef_xsel)
    );
  end

  divider u_div (
    .clk   (core_clk),
    .rst_n (rst_n),
    .start (div_start),
    .num   (div_num),
    .den   (div_den),
    .busy  (),
    .done  (div_done),
    .quo   (div_quo),
    .zero  (div_zero)
  );

  // M AND ITS OUTPUT REGISTER
  logic [31:0] memory [256];
  logic [31:0] macro_dout;

  always_ff @(posedge core_clk) begin
    if (m_men && m_wen)
      memory[m_addr] <= m_din;
    if (m_men && m_ren)
      macro_dout <= memory[m_addr];
    m_dout <= macro_dout;
  end

endmodule
