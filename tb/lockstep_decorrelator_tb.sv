`timescale 1ns/1ps

// The decorrelator against its released form, cycle by cycle, on random traffic from a model of the frame sequencer.
module lockstep_decorrelator_tb;

  localparam int      MAC_LANES  = 4;
  localparam realtime HALF_NS    = 3.75;
  localparam int      RUN_LIMIT  = 20000;  // cycles of one decorrelation, with margin
  localparam int      GROUP      = 260;    // cycles of a lane group, loads and coefficients

  int cycles = 200000;
  int seed   = 1;

  // CLOCKS
  // The unit clock comes from the core clock through a kit gate, as in the
  // core, and its enable is a register like the sequencer's cg_dec_en.
  logic core_clk = 1'b0;
  logic clock_enable;
  logic dec_clk;

  always #(HALF_NS) core_clk = ~core_clk;

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .gclk        (dec_clk)
  );

  // INPUTS
  logic         rst_n;
  logic         init;
  logic         start;
  logic [2:0]   xshift;
  logic [319:0] proc_rd_data;
  logic [15:0]  coef;
  logic [3:0]   coef_xsel;

  // OUTPUTS
  typedef struct packed {
    logic         x_done;
    logic         done;
    logic         proc_rd_en;
    logic [7:0]   proc_rd_addr;
    logic         coef_req;
    logic [3:0]   coef_pen;
    logic [3:0]   coef_col;
    logic         out_valid;
    logic [3:0]   out_pen;
    logic [7:0]   out_elec;
    logic [15:0]  out_y;
  } ports_t;

  ports_t reference, candidate;

  decorrelator_reference #(
    .MAC_LANES (MAC_LANES)
  ) u_reference (
    .clk          (dec_clk),
    .rst_n        (rst_n),
    .init         (init),
    .start        (start),
    .xshift       (xshift),
    .x_done       (reference.x_done),
    .done         (reference.done),
    .proc_rd_en   (reference.proc_rd_en),
    .proc_rd_addr (reference.proc_rd_addr),
    .proc_rd_data (proc_rd_data),
    .coef_req     (reference.coef_req),
    .coef_pen     (reference.coef_pen),
    .coef_col     (reference.coef_col),
    .coef         (coef),
    .coef_xsel    (coef_xsel),
    .out_valid    (reference.out_valid),
    .out_pen      (reference.out_pen),
    .out_elec     (reference.out_elec),
    .out_y        (reference.out_y)
  );

  decorrelator #(
    .MAC_LANES (MAC_LANES)
  ) dut (
    .clk          (dec_clk),
    .core_clk     (core_clk),
    .clock_enable (clock_enable),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .init         (init),
    .start        (start),
    .xshift       (xshift),
    .x_done       (candidate.x_done),
    .done         (candidate.done),
    .proc_rd_en   (candidate.proc_rd_en),
    .proc_rd_addr (candidate.proc_rd_addr),
    .proc_rd_data (proc_rd_data),
    .coef_req     (candidate.coef_req),
    .coef_pen     (candidate.coef_pen),
    .coef_col     (candidate.coef_col),
    .coef         (coef),
    .coef_xsel    (coef_xsel),
    .out_valid    (candidate.out_valid),
    .out_pen      (candidate.out_pen),
    .out_elec     (candidate.out_elec),
    .out_y        (candidate.out_y)
  );

  // COMPARE
  // Every port is compared in four states at each falling edge, and the
  // counts below are taken there too, clear of the rising edges.
  int compared;
  int mismatches;

  always @(negedge core_clk) begin
    compared <= compared + 1;
    if (candidate !== reference) begin
      mismatches <= mismatches + 1;
      if (mismatches < 10)
        $display("LOCKSTEP MISMATCH at %0t ns: released %h, new %h", $time, reference, candidate);
    end
  end

  // A lane never reads its vector in the cycle that writes it.
  int same_cycle_reads;

  always @(negedge core_clk)
    if (clock_enable && (|dut.lane_load_q) && dut.coef_pipe_q[1])
      same_cycle_reads <= same_cycle_reads + 1;

  // No vector changes in a cycle with the unit clock stopped. The released
  // unit cannot show this at its ports, because every run loads the lanes
  // again before it reads them.
  int stopped_writes [MAC_LANES];

  for (genvar k = 0; k < MAC_LANES; k++) begin : g_watch
    logic [255:0] last_x;
    logic         last_enable;

    initial stopped_writes[k] = 0;

    always @(negedge core_clk) begin
      if (last_enable === 1'b0 && dut.g_lane[k].u_lane.x_q !== last_x)
        stopped_writes[k] <= stopped_writes[k] + 1;
      last_x      <= dut.g_lane[k].u_lane.x_q;
      last_enable <= clock_enable;
    end
  end

  // COVERAGE OF THE TRAFFIC
  int loads, results, x_dones, dones, halts, resets, gaps;

  always @(negedge core_clk) begin
    if (clock_enable) begin
      if (|dut.lane_load_q) loads <= loads + 1;
      if (reference.out_valid === 1'b1) results <= results + 1;
      if (reference.x_done === 1'b1) x_dones <= x_dones + 1;
      if (reference.done === 1'b1) dones <= dones + 1;
    end
  end

  // RANDOM DATA
  // Read data, coefficients and selects change every cycle, and the shift
  // now and then, as a register write can change it.
  always @(posedge core_clk) begin
    for (int word = 0; word < 10; word++)
      proc_rd_data[32*word +: 32] <= $urandom;
    coef      <= 16'($urandom);
    coef_xsel <= 4'($urandom);
    if ($urandom_range(999) == 0)
      xshift <= 3'($urandom);
  end

  // SEQUENCER
  // A reset, the clearing of T with init high and the clock running, an idle
  // stretch with the clock stopped, then a decorrelation from its start pulse
  // to the cycle after done. A halt stops the clock at a random point of a
  // run and leads to init, and a reset can fall anywhere. Short gaps in the
  // clock during a run go beyond what the sequencer does.

  // Inputs change a picosecond after the edge, like register outputs.
  task automatic cycle();
    @(posedge core_clk);
    #1ps;
  endtask

  task automatic reset_unit();
    // asserted off the edge, released after one as the synchronizer does
    #($urandom_range(7000) * 1ps);
    rst_n = 1'b0;
    repeat ($urandom_range(4, 1)) cycle();
    rst_n        <= 1'b1;
    clock_enable <= 1'b1;
    init         <= 1'b0;
    start        <= 1'b0;
    resets++;
  endtask

  task automatic clear_t();
    clock_enable <= 1'b1;
    init         <= 1'b1;
    repeat ($urandom_range(70, 2)) cycle();
    init <= 1'b0;
  endtask

  task automatic idle();
    clock_enable <= 1'b0;
    repeat ($urandom_range(300)) cycle();
  endtask

  // Returns 1 when the run ended in a halt.
  task automatic decorrelate(output bit halted);
    int  stop_at;
    bit  with_gaps;
    int  count;

    // Half of the halts fall on the loads at the start of a group.
    case ($urandom_range(3))
      0:       stop_at = $urandom_range(RUN_LIMIT);
      1:       stop_at = $urandom_range(63) * GROUP + $urandom_range(9);
      default: stop_at = RUN_LIMIT + 1;
    endcase
    with_gaps = ($urandom_range(3) == 0);
    halted    = 1'b0;

    clock_enable <= 1'b1;
    start        <= 1'b1;
    cycle();
    start <= 1'b0;

    count = 0;
    while (1) begin
      if (count == stop_at) begin
        halted = 1'b1;
        halts++;
        return;
      end
      if (with_gaps && $urandom_range(49) == 0) begin
        clock_enable <= 1'b0;
        gaps++;
        repeat ($urandom_range(5, 1)) cycle();
        clock_enable <= 1'b1;
      end
      cycle();
      count++;
      if (reference.done === 1'b1) begin
        cycle();
        return;
      end
      if (count > RUN_LIMIT) begin
        $error("decorrelation did not finish within %0d cycles", RUN_LIMIT);
        return;
      end
    end
  endtask

  task automatic halt();
    clock_enable <= 1'b0;
    repeat ($urandom_range(40)) cycle();
  endtask

  initial begin
    bit halted;

    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    compared         = 0;
    mismatches       = 0;
    same_cycle_reads = 0;
    {loads, results, x_dones, dones, halts, resets, gaps} = '0;

    rst_n        = 1'b0;
    clock_enable = 1'b1;
    init         = 1'b0;
    start        = 1'b0;
    xshift       = 3'd2;
    repeat (3) cycle();
    rst_n <= 1'b1;

    while (compared < cycles) begin
      if ($urandom_range(3) == 0)
        reset_unit();
      clear_t();
      idle();
      decorrelate(halted);
      if (halted)
        halt();
      else
        idle();
    end

    // RESULT
    $display("lockstep: %0d cycles, %0d vector loads, %0d results, %0d x_done, %0d done, %0d halts, %0d resets, %0d gaps",
             compared, loads, results, x_dones, dones, halts, resets, gaps);
    if (mismatches == 0 && same_cycle_reads == 0 && stopped_writes.sum() == 0
        && loads > 0 && results > 0 && dones > 0 && halts > 0)
      $display("LOCKSTEP PASS");
    else begin
      $display("LOCKSTEP FAIL: %0d mismatches, %0d same-cycle reads, %0d writes with the clock stopped",
               mismatches, same_cycle_reads, stopped_writes.sum());
      $error("lockstep failed");
    end
    $finish;
  end

endmodule
