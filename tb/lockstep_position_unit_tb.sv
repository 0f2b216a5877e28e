`timescale 1ns/1ps

// The released position unit and the latch-array one, driven alike and compared at every output each cycle.
module lockstep_position_unit_tb;

  localparam int RANDOM_FRAMES = 120;
  localparam int FRAME_TIMEOUT = 40000;  // unit cycles
  localparam int MAX_MISMATCHES = 10;

  // CLOCKS AND CONTROLS
  logic core_clk = 1'b0;
  logic pos_clk;
  logic clock_enable = 1'b1;
  logic stalls = 1'b0;  // random clock stops
  logic rst_n = 1'b0;
  logic init = 1'b0;
  logic checking = 1'b0;

  always #5 core_clk = ~core_clk;

  always @(posedge core_clk)
    clock_enable <= !stalls || ($urandom_range(0, 3) != 0);

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .gclk        (pos_clk)
  );

  // UNIT INPUTS
  logic        in_valid = 1'b0;
  logic [3:0]  in_pen = '0;
  logic [7:0]  in_elec = '0;
  logic [15:0] in_y = '0;
  logic        x_end = 1'b0;
  logic        y_end = 1'b0;
  logic [15:0] pen_valid = '0;
  logic        wr_copy = 1'b0;

  // UNITS
  typedef struct packed {
    logic        wr_start;
    logic        done;
    logic        t_req;
    logic        t_we;
    logic [5:0]  t_addr;
    logic [63:0] t_wdata;
    logic        div_start;
    logic [39:0] div_num;
    logic [23:0] div_den;
    logic        peak_we;
    logic [3:0]  peak_pen;
    logic [6:0]  peak_elec;
  } outputs_t;

  outputs_t released;
  outputs_t latched;

  logic        released_t_gnt, latched_t_gnt;
  logic [63:0] released_t_rdata, latched_t_rdata;
  logic        released_div_done, latched_div_done;
  logic [23:0] released_div_quo, latched_div_quo;
  logic        released_div_zero, latched_div_zero;

  position_unit_reference u_released (
    .clk       (pos_clk),
    .rst_n     (rst_n),
    .init      (init),
    .in_valid  (in_valid),
    .in_pen    (in_pen),
    .in_elec   (in_elec),
    .in_y      (in_y),
    .x_end     (x_end),
    .y_end     (y_end),
    .pen_valid (pen_valid),
    .wr_copy   (wr_copy),
    .wr_start  (released.wr_start),
    .done      (released.done),
    .t_req     (released.t_req),
    .t_we      (released.t_we),
    .t_addr    (released.t_addr),
    .t_wdata   (released.t_wdata),
    .t_gnt     (released_t_gnt),
    .t_rdata   (released_t_rdata),
    .div_start (released.div_start),
    .div_num   (released.div_num),
    .div_den   (released.div_den),
    .div_done  (released_div_done),
    .div_quo   (released_div_quo),
    .div_zero  (released_div_zero),
    .peak_we   (released.peak_we),
    .peak_pen  (released.peak_pen),
    .peak_elec (released.peak_elec)
  );

  position_unit u_latched (
    .clk          (pos_clk),
    .core_clk     (core_clk),
    .clock_enable (clock_enable),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .init         (init),
    .in_valid     (in_valid),
    .in_pen       (in_pen),
    .in_elec      (in_elec),
    .in_y         (in_y),
    .x_end        (x_end),
    .y_end        (y_end),
    .pen_valid    (pen_valid),
    .wr_copy      (wr_copy),
    .wr_start     (latched.wr_start),
    .done         (latched.done),
    .t_req        (latched.t_req),
    .t_we         (latched.t_we),
    .t_addr       (latched.t_addr),
    .t_wdata      (latched.t_wdata),
    .t_gnt        (latched_t_gnt),
    .t_rdata      (latched_t_rdata),
    .div_start    (latched.div_start),
    .div_num      (latched.div_num),
    .div_den      (latched.div_den),
    .div_done     (latched_div_done),
    .div_quo      (latched_div_quo),
    .div_zero     (latched_div_zero),
    .peak_we      (latched.peak_we),
    .peak_pen     (latched.peak_pen),
    .peak_elec    (latched.peak_elec)
  );

  // ENVIRONMENTS
  // Each unit has its own T memory and divider, so a wrong word reaches the
  // results of that unit alone. Grants come at random while a unit asks.
  logic        grant_roll = 1'b1;

  always @(posedge pos_clk)
    grant_roll <= ($urandom_range(0, 3) != 0);

  lockstep_position_environment u_released_environment (
    .clk        (pos_clk),
    .rst_n      (rst_n),
    .grant_roll (grant_roll),
    .t_req      (released.t_req),
    .t_we       (released.t_we),
    .t_addr     (released.t_addr),
    .t_wdata    (released.t_wdata),
    .t_gnt      (released_t_gnt),
    .t_rdata    (released_t_rdata),
    .div_start  (released.div_start),
    .div_num    (released.div_num),
    .div_den    (released.div_den),
    .div_done   (released_div_done),
    .div_quo    (released_div_quo),
    .div_zero   (released_div_zero)
  );

  lockstep_position_environment u_latched_environment (
    .clk        (pos_clk),
    .rst_n      (rst_n),
    .grant_roll (grant_roll),
    .t_req      (latched.t_req),
    .t_we       (latched.t_we),
    .t_addr     (latched.t_addr),
    .t_wdata    (latched.t_wdata),
    .t_gnt      (latched_t_gnt),
    .t_rdata    (latched_t_rdata),
    .div_start  (latched.div_start),
    .div_num    (latched.div_num),
    .div_den    (latched.div_den),
    .div_done   (latched_div_done),
    .div_quo    (latched_div_quo),
    .div_zero   (latched_div_zero)
  );

  // COMPARISON
  int compared;
  int mismatches;

  always @(negedge core_clk) begin
    if (checking && rst_n) begin
      compared++;
      if (latched !== released) begin
        mismatches++;
        if (mismatches <= MAX_MISMATCHES)
          $display("MISMATCH at %0t: released %h latched %h", $time, released, latched);
      end
    end
  end

  // WRITE MONITOR
  // A frame writes the 16 dump words, then the 16 X results and then the 16
  // Y reports, each in pen order.
  int          released_writes;
  int          latched_writes;
  logic [63:0] x_result_released [16];
  logic [63:0] x_result_latched [16];
  logic [63:0] y_report_released [16];
  logic [63:0] y_report_latched [16];

  always @(posedge pos_clk) begin
    if (x_end || released.wr_start)
      released_writes <= 0;
    else if (released_t_gnt && released.t_we) begin
      released_writes <= released_writes + 1;
      if (released_writes >= 16 && released_writes < 32)
        x_result_released[released_writes - 16] <= released.t_wdata;
      if (released_writes >= 32 && released_writes < 48)
        y_report_released[released_writes - 32] <= released.t_wdata;
    end
  end

  always @(posedge pos_clk) begin
    if (x_end || latched.wr_start)
      latched_writes <= 0;
    else if (latched_t_gnt && latched.t_we) begin
      latched_writes <= latched_writes + 1;
      if (latched_writes >= 16 && latched_writes < 32)
        x_result_latched[latched_writes - 16] <= latched.t_wdata;
      if (latched_writes >= 32 && latched_writes < 48)
        y_report_latched[latched_writes - 32] <= latched.t_wdata;
    end
  end

  // Samples that take the stage bypass, and those that read a word written
  // in the cycle before
  int bypassed;
  int behind_write;
  logic s1_valid_d;
  logic [3:0] s1_pen_d;

  always @(posedge pos_clk) begin
    s1_valid_d <= u_latched.s1_valid_q;
    s1_pen_d   <= u_latched.s1_pen_q;
    if (in_valid && u_latched.same_pen)
      bypassed++;
    if (in_valid && !u_latched.same_pen && s1_valid_d && (s1_pen_d == in_pen) && !init)
      behind_write++;
  end

  // DRIVER
  int samples;

  task automatic unit_cycle();
    @(posedge pos_clk);
    #1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) unit_cycle();
  endtask

  // Inputs change as the decorrelator's registers do, and carry stale values
  // while in_valid is low.
  task automatic emit(input logic [3:0] pen, input logic axis, input logic [6:0] electrode, input logic [15:0] y);
    in_valid = 1'b1;
    in_pen   = pen;
    in_elec  = {axis, electrode};
    in_y     = y;
    samples++;
    unit_cycle();
    in_valid = 1'b0;
    if ($urandom_range(0, 1)) begin
      in_pen  = 4'($urandom);
      in_elec = 8'($urandom);
      in_y    = 16'($urandom);
    end
  endtask

  function automatic logic [15:0] random_y();
    case ($urandom_range(0, 9))
      0:       return 16'h8000;
      1:       return 16'h7fff;
      2:       return 16'($urandom_range(0, 3)) - 16'd1;
      3, 4:    return 16'($urandom);
      default: return 16'($signed(12'($urandom)));
    endcase
  endfunction

  // Directed cases of design review D7 and D8: pen 3 on X and pen 4 on Y
  // peak at electrode 5 between 100 and 200, pen 7 on X and pen 8 on Y at
  // electrode 21 between 10 and 30. Every other sample stays below 6.
  function automatic logic [15:0] directed_y(input logic [3:0] pen, input logic axis, input logic [6:0] electrode);
    if ((pen == (axis ? 4'd4 : 4'd3)) && (electrode >= 7'd4) && (electrode <= 7'd6))
      return (electrode == 7'd4) ? 16'd100 : (electrode == 7'd5) ? 16'd1000 : 16'd200;
    if ((pen == (axis ? 4'd8 : 4'd7)) && (electrode >= 7'd20) && (electrode <= 7'd22))
      return (electrode == 7'd20) ? 16'd10 : (electrode == 7'd21) ? 16'd50 : 16'd30;
    return 16'((electrode + pen) % 6);
  endfunction

  // One axis in groups of electrodes, each group pen by pen as the
  // decorrelator emits it. A Y sweep holds back each pen until its X words
  // have been dumped.
  task automatic sweep(input logic axis, input int electrodes, input int group, input int gaps, input bit directed);
    for (int first = 0; first < electrodes; first += group) begin
      for (int pen = 0; pen < 16; pen++) begin
        while (axis && (released_writes <= pen))
          unit_cycle();
        for (int e = first; (e < first + group) && (e < electrodes); e++) begin
          emit(4'(pen), axis, 7'(e), directed ? directed_y(4'(pen), axis, 7'(e)) : random_y());
          case (gaps)
            1:       idle($urandom_range(0, 3));
            2:       idle(1);
            default: ;
          endcase
        end
        if (gaps == 0)
          idle($urandom_range(0, 12));
      end
    end
  endtask

  task automatic run_frame(input int electrodes, input int group, input int gaps, input bit directed);
    int waited;
    pen_valid = 16'($urandom);
    wr_copy   = 1'($urandom);
    sweep(1'b0, electrodes, group, gaps, directed);
    idle($urandom_range(0, 2));
    x_end = 1'b1;
    unit_cycle();
    x_end = 1'b0;
    idle($urandom_range(0, 20));
    sweep(1'b1, electrodes, group, gaps, directed);
    idle($urandom_range(0, 2));
    y_end = 1'b1;
    unit_cycle();
    y_end = 1'b0;
    waited = 0;
    while (!released.done && (waited < FRAME_TIMEOUT)) begin
      unit_cycle();
      waited++;
    end
    if (!released.done) begin
      $display("ERROR: frame did not finish within %0d cycles", FRAME_TIMEOUT);
      mismatches++;
    end
    unit_cycle();
  endtask

  task automatic quiet_inputs();
    in_valid = 1'b0;
    x_end    = 1'b0;
    y_end    = 1'b0;
  endtask

  task automatic apply_reset();
    #3 rst_n = 1'b0;
    repeat ($urandom_range(1, 3)) @(posedge core_clk);
    @(negedge core_clk) rst_n = 1'b1;
    unit_cycle();
  endtask

  task automatic apply_init();
    init = 1'b1;
    idle($urandom_range(1, 70));
    init = 1'b0;
  endtask

  // DIRECTED RESULTS
  int directed_failures;

  task automatic expect_position(input string what, input logic [15:0] released_value, input logic [15:0] latched_value,
                                 input logic [15:0] expected);
    $display("%s: released %0d, latched %0d, expected %0d", what, released_value, latched_value, expected);
    if ((released_value !== expected) || (latched_value !== expected))
      directed_failures++;
  endtask

  task automatic check_directed();
    expect_position("X pen 3 (D7)", x_result_released[3][15:0], x_result_latched[3][15:0], 16'd1287);
    expect_position("X pen 7 (D8)", x_result_released[7][15:0], x_result_latched[7][15:0], 16'(21 * 256 + 42));
    expect_position("Y pen 4 (D7)", y_report_released[4][31:16], y_report_latched[4][31:16], 16'd1287);
    expect_position("Y pen 8 (D8)", y_report_released[8][31:16], y_report_latched[8][31:16], 16'(21 * 256 + 42));
  endtask

  // SEQUENCE
  int aborted;

  initial begin
    quiet_inputs();
    repeat (3) @(posedge core_clk);
    checking = 1'b1;
    apply_reset();
    idle(5);

    // Directed frames: groups of four back to back (the stage bypass), every
    // sample a cycle apart (latch reads right after the write), and pens
    // interleaved one electrode at a time.
    run_frame(32, 4, 0, 1'b1);
    check_directed();
    run_frame(32, 4, 2, 1'b1);
    check_directed();
    run_frame(32, 1, 1, 1'b1);
    check_directed();
    stalls = 1'b1;
    run_frame(32, 4, 1, 1'b1);
    check_directed();
    stalls = 1'b0;

    // Random frames, with clock stops, resets and inits at random points
    for (int frame = 0; frame < RANDOM_FRAMES; frame++) begin
      int electrodes;
      int group;
      int gaps;
      electrodes = (frame % 20 == 7) ? 128 : $urandom_range(3, 24);
      group      = $urandom_range(1, 6);
      gaps       = $urandom_range(0, 2);
      stalls     = ($urandom_range(0, 3) == 0);
      if ($urandom_range(0, 4) == 0) begin
        fork
          run_frame(electrodes, group, gaps, 1'b0);
          idle($urandom_range(1, 3000));
        join_any
        disable fork;
        quiet_inputs();
        aborted++;
        if ($urandom_range(0, 1))
          apply_reset();
        else
          apply_init();
      end else begin
        run_frame(electrodes, group, gaps, 1'b0);
      end
      idle($urandom_range(0, 8));
    end

    $display("LOCKSTEP %0d frames (%0d cut short by a reset or init), %0d samples, %0d cycles compared",
             RANDOM_FRAMES + 4, aborted, samples, compared);
    $display("LOCKSTEP %0d samples took the stage bypass, %0d read a word written the cycle before",
             bypassed, behind_write);
    if ((mismatches == 0) && (directed_failures == 0))
      $display("LOCKSTEP PASS");
    else begin
      $display("LOCKSTEP FAIL: %0d mismatching cycles, %0d directed cases wrong", mismatches, directed_failures);
      $error("the units differ");
    end
    $finish;
  end

endmodule


// T memory and divider as the core gives them to the position unit.
module lockstep_position_environment (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        grant_roll,
  input  logic        t_req,
  input  logic        t_we,
  input  logic [5:0]  t_addr,
  input  logic [63:0] t_wdata,
  output logic        t_gnt,
  output logic [63:0] t_rdata,
  input  logic        div_start,
  input  logic [39:0] div_num,
  input  logic [23:0] div_den,
  output logic        div_done,
  output logic [23:0] div_quo,
  output logic        div_zero
);

  // Read data comes two cycles after the grant, as from the arbiter and the
  // macro's output register. Both memories start with the same words.
  logic [63:0] words [64];
  logic [63:0] read_q;

  initial
    for (int a = 0; a < 64; a++)
      words[a] = {32'(a) * 32'h9e3779b9, 32'(a) * 32'h85ebca6b};

  assign t_gnt = t_req && grant_roll;

  always @(posedge clk) begin
    if (t_gnt && t_we)
      words[t_addr] <= t_wdata;
    read_q  <= words[t_addr];
    t_rdata <= read_q;
  end

  divider u_divider (
    .clk   (clk),
    .rst_n (rst_n),
    .start (div_start),
    .num   (div_num),
    .den   (div_den),
    .busy  (),
    .done  (div_done),
    .quo   (div_quo),
    .zero  (div_zero)
  );

endmodule
