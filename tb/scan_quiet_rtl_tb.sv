`timescale 1ns/1ps

// Random register contents in test_mode must never reach the SRAM macros' enable pins, and MBIST must pass after scan.
module scan_quiet_rtl_tb;

  localparam int      MACROS        = 12;
  localparam int      PINS          = 7;
  localparam int      PHASE_CYCLES  = 2000;
  localparam int      SHIFT_CYCLES  = 48;
  localparam realtime TEST_PERIOD_NS = 40.0;
  localparam realtime TEST_RISE_NS   = 10.0;
  localparam realtime TEST_FALL_NS   = 30.0;

  // functional clocks, resets and MBIST
  localparam logic [31:0] IDCODE          = 32'h1D160C01;
  localparam logic [3:0]  IR_MBIST_START  = 4'b0100;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0101;
  localparam int          MARCH_CYCLES    = 10240;
  localparam int          CYCLE_LIMIT     = 25000;
  localparam real         CORE_PERIOD_NS  = 7.5;
  localparam real         ADC_PHASE_NS    = 1.9;
  localparam real         TCK_HALF_NS     = 50.0;
  localparam real         RST_MIN_NS      = 60.0;
  localparam real         TRST_MIN_NS     = 100.0;

  // Status order: A0 to A4, B0 to B4, M, T
  localparam string MACRO_NAMES [MACROS] = '{
    "A0", "A1", "A2", "A3", "A4", "B0", "B1", "B2", "B3", "B4", "M", "T"
  };
  localparam string PIN_NAMES [PINS] = '{
    "MEN", "WEN", "REN", "BIST_EN", "BIST_MEN", "BIST_WEN", "BIST_REN"
  };

  // CLOCKS AND PINS
  // In scan test every clock pad gets the same tester clock.
  logic        scan_clocks = 1'b1;
  logic        test_clock = 1'b0;
  logic        core_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] adc_b_data = '0;
  wire  [6:0]  afe_ctrl;
  wire         spi_miso;
  wire         irq;
  wire         tms;
  wire         tdi;
  wire         tdo;

  wire core_clk_pin = scan_clocks ? test_clock : core_clk;
  wire adc_clk_pin  = scan_clocks ? test_clock : adc_clk;
  wire spi_sclk_pin = scan_clocks ? test_clock : 1'b0;
  wire tck_pin      = scan_clocks ? test_clock : tck;

  jtag_host jtag (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  pectolite_chip dut (
    .adc_clk     (adc_clk_pin),
    .adc_a_data  (12'd0),
    .adc_a_frame (1'b0),
    .adc_b_data  (adc_b_data),
    .adc_b_frame (1'b0),
    .core_clk    (core_clk_pin),
    .rst_n       (rst_n),
    .afe_ctrl    (afe_ctrl),
    .spi_sclk    (spi_sclk_pin),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .tck         (tck_pin),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  longint core_cycles = 0;

  always @(posedge core_clk)
    core_cycles++;

  // RANDOM
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // MACRO PINS
  // Bit order follows PIN_NAMES.
  `define MACRO_PINS(path) {path.A_BIST_REN, path.A_BIST_WEN, path.A_BIST_MEN, path.A_BIST_EN, \
                            path.A_REN, path.A_WEN, path.A_MEN}

  wire [PINS-1:0] macro_pins [MACROS];

  assign macro_pins[0]  = `MACRO_PINS(dut.u_core.u_sram_a0.u_macro);
  assign macro_pins[1]  = `MACRO_PINS(dut.u_core.u_sram_a1.u_macro);
  assign macro_pins[2]  = `MACRO_PINS(dut.u_core.u_sram_a2.u_macro);
  assign macro_pins[3]  = `MACRO_PINS(dut.u_core.u_sram_a3.u_macro);
  assign macro_pins[4]  = `MACRO_PINS(dut.u_core.u_sram_a4.u_macro);
  assign macro_pins[5]  = `MACRO_PINS(dut.u_core.u_sram_b0.u_macro);
  assign macro_pins[6]  = `MACRO_PINS(dut.u_core.u_sram_b1.u_macro);
  assign macro_pins[7]  = `MACRO_PINS(dut.u_core.u_sram_b2.u_macro);
  assign macro_pins[8]  = `MACRO_PINS(dut.u_core.u_sram_b3.u_macro);
  assign macro_pins[9]  = `MACRO_PINS(dut.u_core.u_sram_b4.u_macro);
  assign macro_pins[10] = `MACRO_PINS(dut.u_core.u_sram_m.u_macro);
  assign macro_pins[11] = `MACRO_PINS(dut.u_core.u_sram_t.u_macro);

  // Wrapper inputs, in the same order, to show that the random contents arrive
  `define WRAPPER_INPUTS(path) {path.bist_ren, path.bist_wen, path.bist_men, path.bist_en, \
                                path.ren, path.wen, path.men}

  wire [PINS-1:0] wrapper_inputs [MACROS];

  assign wrapper_inputs[0]  = `WRAPPER_INPUTS(dut.u_core.u_sram_a0);
  assign wrapper_inputs[1]  = `WRAPPER_INPUTS(dut.u_core.u_sram_a1);
  assign wrapper_inputs[2]  = `WRAPPER_INPUTS(dut.u_core.u_sram_a2);
  assign wrapper_inputs[3]  = `WRAPPER_INPUTS(dut.u_core.u_sram_a3);
  assign wrapper_inputs[4]  = `WRAPPER_INPUTS(dut.u_core.u_sram_a4);
  assign wrapper_inputs[5]  = `WRAPPER_INPUTS(dut.u_core.u_sram_b0);
  assign wrapper_inputs[6]  = `WRAPPER_INPUTS(dut.u_core.u_sram_b1);
  assign wrapper_inputs[7]  = `WRAPPER_INPUTS(dut.u_core.u_sram_b2);
  assign wrapper_inputs[8]  = `WRAPPER_INPUTS(dut.u_core.u_sram_b3);
  assign wrapper_inputs[9]  = `WRAPPER_INPUTS(dut.u_core.u_sram_b4);
  assign wrapper_inputs[10] = `WRAPPER_INPUTS(dut.u_core.u_sram_m);
  assign wrapper_inputs[11] = `WRAPPER_INPUTS(dut.u_core.u_sram_t);

  // EDGE COUNT
  bit watching = 1'b0;
  int edges [MACROS][PINS];
  int phase_edges = 0;
  int input_edges [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_watch
    logic [PINS-1:0] last;

    initial begin
      last = macro_pins[m];
      input_edges[m] = 0;
      for (int p = 0; p < PINS; p++)
        edges[m][p] = 0;
    end

    always @(wrapper_inputs[m])
      if (watching)
        input_edges[m]++;

    always @(macro_pins[m]) begin
      if (watching)
        for (int p = 0; p < PINS; p++)
          if (macro_pins[m][p] !== last[p]) begin
            edges[m][p]++;
            phase_edges++;
          end
      last = macro_pins[m];
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endtask

  task automatic check_pins_low(input string label);
    for (int m = 0; m < MACROS; m++)
      if (macro_pins[m] !== '0)
        fail($sformatf("%s: macro %s pins %b, expected all low", label, MACRO_NAMES[m], macro_pins[m]));
  endtask

  // MBIST REGISTERS
  // Random contents as a shift leaves them, put in at the start of a cycle
  // and held by the flops until their next clock edge.
  `define DEPOSIT(target, value) \
    begin force target = value; #0.05; release target; end

  `define DEPOSIT_COLLAR(path) \
    begin \
      `DEPOSIT(path.fail, 1'(random_next())) \
      `DEPOSIT(path.fail_addr, 8'(random_next())) \
    end

  task automatic deposit_mbist();
    `DEPOSIT(dut.u_core.u_mbist.state, type(dut.u_core.u_mbist.state)'(random_next() % 5))
    `DEPOSIT(dut.u_core.u_mbist.step, 2'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.background, 2'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.element, 3'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.second, 1'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.bist_addr, 8'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.bist_en, 1'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.hold, 1'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.halt_req, 1'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.busy, 1'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.done, 1'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.release_pulse, 1'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.start_last, 1'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.start_pending, 1'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.compare_1, 1'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.compare_2, 1'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.compare_addr_1, 8'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.compare_addr_2, 8'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.compare_value_1, 1'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.compare_value_2, 1'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.run_length, 16'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.u_sync_start.stage1_q, 1'(random_next()))
    `DEPOSIT(dut.u_core.u_mbist.u_sync_start.stage2_q, 1'(random_next()))
    `DEPOSIT_COLLAR(dut.u_core.u_mbist.g_bank[0].u_collar)
    `DEPOSIT_COLLAR(dut.u_core.u_mbist.g_bank[1].u_collar)
    `DEPOSIT_COLLAR(dut.u_core.u_mbist.g_bank[2].u_collar)
    `DEPOSIT_COLLAR(dut.u_core.u_mbist.g_bank[3].u_collar)
    `DEPOSIT_COLLAR(dut.u_core.u_mbist.g_bank[4].u_collar)
    `DEPOSIT_COLLAR(dut.u_core.u_mbist.g_bank[5].u_collar)
    `DEPOSIT_COLLAR(dut.u_core.u_mbist.g_bank[6].u_collar)
    `DEPOSIT_COLLAR(dut.u_core.u_mbist.g_bank[7].u_collar)
    `DEPOSIT_COLLAR(dut.u_core.u_mbist.g_bank[8].u_collar)
    `DEPOSIT_COLLAR(dut.u_core.u_mbist.g_bank[9].u_collar)
    `DEPOSIT_COLLAR(dut.u_core.u_mbist.u_collar_m)
    `DEPOSIT_COLLAR(dut.u_core.u_mbist.u_collar_t)
    `DEPOSIT(dut.u_core.u_tap.mbist_start, 1'(random_next()))
    `DEPOSIT(dut.u_core.u_tap.start_count, 2'(random_next()))
  endtask

  // FUNCTIONAL PORTS
  // The port controls of the correlator, the matrix unit and the T arbiter
  // take any value that their source registers can hold.
  task automatic drive_functional_ports();
    force dut.u_core.sa_men = 1'(random_next());
    force dut.u_core.sa_wen = 1'(random_next());
    force dut.u_core.sa_ren = 1'(random_next());
    force dut.u_core.sb_men = 1'(random_next());
    force dut.u_core.sb_wen = 1'(random_next());
    force dut.u_core.sb_ren = 1'(random_next());
    force dut.u_core.m_men = 1'(random_next());
    force dut.u_core.m_wen = 1'(random_next());
    force dut.u_core.m_ren = 1'(random_next());
    force dut.u_core.t_men = 1'(random_next());
    force dut.u_core.t_wen = 1'(random_next());
    force dut.u_core.t_ren = 1'(random_next());
  endtask

  task automatic release_functional_ports();
    release dut.u_core.sa_men;
    release dut.u_core.sa_wen;
    release dut.u_core.sa_ren;
    release dut.u_core.sb_men;
    release dut.u_core.sb_wen;
    release dut.u_core.sb_ren;
    release dut.u_core.m_men;
    release dut.u_core.m_wen;
    release dut.u_core.m_ren;
    release dut.u_core.t_men;
    release dut.u_core.t_wen;
    release dut.u_core.t_ren;
  endtask

  // WRAPPER INPUTS
  // Every enable input of every wrapper, whatever drives it
  `define DRIVE_WRAPPER(path) \
    begin \
      force path.men = 1'(random_next()); \
      force path.wen = 1'(random_next()); \
      force path.ren = 1'(random_next()); \
      force path.bist_en = 1'(random_next()); \
      force path.bist_men = 1'(random_next()); \
      force path.bist_wen = 1'(random_next()); \
      force path.bist_ren = 1'(random_next()); \
    end

  `define RELEASE_WRAPPER(path) \
    begin \
      release path.men; \
      release path.wen; \
      release path.ren; \
      release path.bist_en; \
      release path.bist_men; \
      release path.bist_wen; \
      release path.bist_ren; \
    end

  task automatic drive_wrappers();
    `DRIVE_WRAPPER(dut.u_core.u_sram_a0)
    `DRIVE_WRAPPER(dut.u_core.u_sram_a1)
    `DRIVE_WRAPPER(dut.u_core.u_sram_a2)
    `DRIVE_WRAPPER(dut.u_core.u_sram_a3)
    `DRIVE_WRAPPER(dut.u_core.u_sram_a4)
    `DRIVE_WRAPPER(dut.u_core.u_sram_b0)
    `DRIVE_WRAPPER(dut.u_core.u_sram_b1)
    `DRIVE_WRAPPER(dut.u_core.u_sram_b2)
    `DRIVE_WRAPPER(dut.u_core.u_sram_b3)
    `DRIVE_WRAPPER(dut.u_core.u_sram_b4)
    `DRIVE_WRAPPER(dut.u_core.u_sram_m)
    `DRIVE_WRAPPER(dut.u_core.u_sram_t)
  endtask

  task automatic release_wrappers();
    `RELEASE_WRAPPER(dut.u_core.u_sram_a0)
    `RELEASE_WRAPPER(dut.u_core.u_sram_a1)
    `RELEASE_WRAPPER(dut.u_core.u_sram_a2)
    `RELEASE_WRAPPER(dut.u_core.u_sram_a3)
    `RELEASE_WRAPPER(dut.u_core.u_sram_a4)
    `RELEASE_WRAPPER(dut.u_core.u_sram_b0)
    `RELEASE_WRAPPER(dut.u_core.u_sram_b1)
    `RELEASE_WRAPPER(dut.u_core.u_sram_b2)
    `RELEASE_WRAPPER(dut.u_core.u_sram_b3)
    `RELEASE_WRAPPER(dut.u_core.u_sram_b4)
    `RELEASE_WRAPPER(dut.u_core.u_sram_m)
    `RELEASE_WRAPPER(dut.u_core.u_sram_t)
  endtask

  // TESTER CYCLE
  // scan_en is high for SHIFT_CYCLES and low for one capture cycle. Scan
  // inputs and the random contents change at the start of a cycle.
  typedef enum int {REGISTERS, WRAPPERS} source_t;

  task automatic tester_cycle(input int k, input source_t source);
    realtime start;
    start = $realtime;
    scan_en = (k % (SHIFT_CYCLES + 1)) != SHIFT_CYCLES;
    adc_b_data[5:0] = 6'(random_next());
    if (source == REGISTERS) begin
      deposit_mbist();
      drive_functional_ports();
    end else begin
      drive_wrappers();
    end
    #(TEST_RISE_NS - ($realtime - start));
    test_clock = 1'b1;
    #(TEST_FALL_NS - TEST_RISE_NS);
    test_clock = 1'b0;
    #(TEST_PERIOD_NS - TEST_FALL_NS);
  endtask

  task automatic report_phase(input string label);
    int total;
    $display("%s: %0d macro pin edges in test_mode", label, phase_edges);
    for (int m = 0; m < MACROS; m++) begin
      string counts;
      total = 0;
      counts = "";
      for (int p = 0; p < PINS; p++) begin
        counts = {counts, $sformatf(" %s %0d", PIN_NAMES[p], edges[m][p])};
        total += edges[m][p];
      end
      $display("  macro %s (u_sram_%s):%s, %0d edges, %0d at the wrapper inputs", MACRO_NAMES[m],
               MACRO_NAMES[m].tolower(), counts, total, input_edges[m]);
      if (input_edges[m] == 0)
        fail($sformatf("%s: the enable inputs of u_sram_%s never moved", label, MACRO_NAMES[m].tolower()));
    end
    if (phase_edges != 0)
      fail($sformatf("%s: the macro enable pins moved %0d times while test_mode was high", label, phase_edges));
  endtask

  task automatic clear_counts();
    phase_edges = 0;
    for (int m = 0; m < MACROS; m++) begin
      input_edges[m] = 0;
      for (int p = 0; p < PINS; p++)
        edges[m][p] = 0;
    end
  endtask

  // MBIST AFTER SCAN
  // Scan is left in reset: both resets fall while test_mode is high, then
  // test_mode and scan_en fall, and the resets rise after their minimum
  // lengths with the functional clocks running.
  task automatic scan_exit();
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(TEST_PERIOD_NS);
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(TEST_PERIOD_NS);
    scan_clocks = 1'b0;
    fork
      forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
      begin
        #(CORE_PERIOD_NS / 2.0 + ADC_PHASE_NS);
        forever begin
          adc_clk = ~adc_clk;
          #(2.0 * CORE_PERIOD_NS);
        end
      end
      forever #(TCK_HALF_NS) tck = ~tck;
      begin
        #(TRST_MIN_NS);
        trst_n = 1'b1;
      end
    join_none
    #(RST_MIN_NS);
    rst_n = 1'b1;
  endtask

  task automatic load_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    jtag.ir_scan(instruction, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("Capture-IR shifted out %b, expected xx01", captured));
  endtask

  // Captures MBIST_STATUS and shifts out its done bit alone, which keeps a
  // poll to six tck cycles.
  task automatic poll_done(output logic done, output longint capture_cycle);
    logic unused;
    jtag.step(1'b1, 1'b0, 1'b0, unused);
    jtag.step(1'b0, 1'b0, 1'b0, unused);
    jtag.step(1'b0, 1'b0, 1'b0, unused);
    capture_cycle = core_cycles;
    jtag.step(1'b1, 1'b0, 1'b1, done);
    jtag.step(1'b1, 1'b0, 1'b0, unused);
    jtag.step(1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic mbist_after_scan();
    logic [127:0] value;
    logic [127:0] status;
    logic         done;
    longint       start_cycle;
    longint       done_cycle;
    int           polls;
    scan_exit();
    wait (trst_n === 1'b1);
    repeat (200) @(posedge core_clk);
    jtag.idle(1);
    jtag.dr_scan(32, 128'h0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE reads %08h after scan, expected %08h", value[31:0], IDCODE));

    load_ir(IR_MBIST_START);
    jtag.dr_scan(1, 128'h1, value);
    start_cycle = core_cycles;
    load_ir(IR_MBIST_STATUS);
    polls = 0;
    do begin
      poll_done(done, done_cycle);
      polls++;
    end while (done !== 1'b1 && done_cycle - start_cycle < 2 * CYCLE_LIMIT);
    jtag.dr_scan(126, 128'h0, status);
    $display("MBIST_STATUS %032h after %0d polls", status[125:0], polls);
    $display("FIGURE mbist_after_scan_cycles %0d", done_cycle - start_cycle);
    if (status[0] !== 1'b1 || status[1] !== 1'b0)
      fail($sformatf("MBIST_STATUS shows done %b busy %b after %0d polls", status[0], status[1], polls));
    for (int m = 0; m < MACROS; m++)
      if (status[2 + m] !== 1'b0)
        fail($sformatf("macro %s fails MBIST after scan, first failing address %0d", MACRO_NAMES[m],
                       status[14 + 8*m +: 8]));
    if (done_cycle - start_cycle > CYCLE_LIMIT)
      fail($sformatf("MBIST after scan takes %0d core cycles to its done poll, more than %0d",
                     done_cycle - start_cycle, CYCLE_LIMIT));
    if (int'(status[125:110]) < MARCH_CYCLES)
      fail($sformatf("MBIST reports a run of %0d core cycles", int'(status[125:110])));
  endtask

  // SEQUENCE
  // test_mode rises with both resets low, as the static pin rule allows.
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 1;

    #1.0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    for (int k = 0; k < 4; k++) begin
      #(TEST_RISE_NS);
      test_clock = 1'b1;
      #(TEST_FALL_NS - TEST_RISE_NS);
      test_clock = 1'b0;
      #(TEST_PERIOD_NS - TEST_FALL_NS);
    end
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(TEST_PERIOD_NS - 1.0);
    check_pins_low("test_mode high in reset");
    watching = 1'b1;
    rst_n = 1'b1;
    trst_n = 1'b1;

    // wrapper inputs
    for (int k = 0; k < PHASE_CYCLES; k++)
      tester_cycle(k, WRAPPERS);
    release_wrappers();
    report_phase("wrapper inputs");
    clear_counts();

    // MBIST registers and functional port controls, which scan leaves
    // holding random data
    for (int k = 0; k < PHASE_CYCLES; k++)
      tester_cycle(k, REGISTERS);
    release_functional_ports();
    report_phase("registers");
    watching = 1'b0;
    if (errors == 0)
      $display("PASS scan_quiet_rtl: %0d cycles of random MBIST, port and wrapper contents, no macro pin moved",
               2 * PHASE_CYCLES);

    mbist_after_scan();

    if (errors == 0) begin
      $display("PASS mbist_after_scan_rtl: %0d macros pass", MACROS);
      $display("BENCH PASS");
    end else begin
      $display("FAIL scan_quiet_rtl: %0d errors", errors);
      $error("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
