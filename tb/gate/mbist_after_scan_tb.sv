`timescale 1ns/1ps

// Leaves scan test with random chain data in reset, then runs memory BIST on the final netlist from the JTAG pins.
module mbist_after_scan_tb;

  `include "scan_chain_table.svh"

  localparam logic [31:0] IDCODE          = 32'h1D160C01;
  localparam logic [3:0]  IR_MBIST_START  = 4'b0100;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0101;
  localparam int          STATUS_BITS     = 126;
  localparam int          MACROS          = 12;
  localparam int          MARCH_CYCLES    = 10240;
  localparam int          CYCLE_LIMIT     = 25000;
  localparam int          GIVE_UP_CYCLES  = 40000;

  // scan tester cycle
  localparam realtime TEST_PERIOD_NS = 40.0;
  localparam realtime TEST_RISE_NS   = 10.0;
  localparam realtime TEST_FALL_NS   = 30.0;
  localparam int      LOAD_CYCLES    = LONGEST_CHAIN + 64;
  localparam int      LOADS          = 2;

  // functional clocks and resets
  localparam real PERIOD_NS    = 7.5;
  localparam real ADC_PHASE_NS = 1.9;
  localparam real TCK_HALF_NS  = 50.0;
  localparam real RST_MIN_NS   = 60.0;
  localparam real TRST_MIN_NS  = 100.0;

  // Status order: A0 to A4, B0 to B4, M, T
  localparam string MACRO_NAMES [MACROS] = '{
    "A0", "A1", "A2", "A3", "A4", "B0", "B1", "B2", "B3", "B4", "M", "T"
  };

  // CLOCKS AND PINS
  // In scan test every clock pad gets the tester clock.
  logic        scan_clocks = 1'b1;
  logic        test_clock = 1'b0;
  logic        core_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        spi_cs_n = 1'b1;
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
    .spi_cs_n    (spi_cs_n),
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
  int     errors = 0;

  always @(posedge core_clk)
    core_cycles++;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0.1f ns: %s", $realtime, message);
  endtask

  // RANDOM
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // SCAN
  task automatic tester_cycle();
    adc_b_data[CHAIN_COUNT-1:0] = CHAIN_COUNT'(random_next());
    #(TEST_RISE_NS);
    test_clock = 1'b1;
    #(TEST_FALL_NS - TEST_RISE_NS);
    test_clock = 1'b0;
    #(TEST_PERIOD_NS - TEST_FALL_NS);
  endtask

  // spi_cs_n starts high to open the SPI hold latch and is low while the
  // chains shift, as in the scan shift bench.
  task automatic scan_phase();
    #(TEST_PERIOD_NS);
    spi_cs_n = 1'b0;
    #(TEST_PERIOD_NS);
    for (int n = 0; n < LOADS; n++) begin
      scan_en = 1'b1;
      repeat (LOAD_CYCLES)
        tester_cycle();
      scan_en = 1'b0;
      tester_cycle();
    end
    scan_en = 1'b1;
    repeat (LOAD_CYCLES)
      tester_cycle();
    adc_b_data = '0;
  endtask

  // SCAN EXIT
  // With spi_cs_n high both resets fall while test_mode is high, then
  // test_mode and scan_en fall, and the resets rise after their minimum
  // lengths with the functional clocks running.
  task automatic scan_exit();
    spi_cs_n = 1'b1;
    #(TEST_PERIOD_NS);
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(TEST_PERIOD_NS);
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(TEST_PERIOD_NS);
    scan_clocks = 1'b0;
    fork
      forever #(PERIOD_NS / 2.0) core_clk = ~core_clk;
      begin
        #(PERIOD_NS / 2.0 + ADC_PHASE_NS);
        forever begin
          adc_clk = ~adc_clk;
          #(2.0 * PERIOD_NS);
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

  // TAP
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

  // STATUS
  task automatic check_status(input logic [127:0] status);
    logic [7:0] first;
    string      macro;
    if (status[0] !== 1'b1 || status[1] !== 1'b0)
      fail($sformatf("MBIST_STATUS shows done %b busy %b at the end", status[0], status[1]));
    for (int m = 0; m < MACROS; m++) begin
      first = status[14 + 8*m +: 8];
      macro = $sformatf("macro %s (u_sram_%s)", MACRO_NAMES[m], MACRO_NAMES[m].tolower());
      if (status[2 + m] !== 1'b0)
        fail($sformatf("%s fails MBIST after scan, first failing address %0d", macro, first));
      else if (first !== 8'd0)
        fail($sformatf("%s passes with address %0d", macro, first));
      else
        $display("PASS %s", macro);
    end
  endtask

  // SEQUENCE
  initial begin
    int           seed;
    logic [127:0] value;
    logic [127:0] status;
    logic         done;
    longint       start_cycle;
    longint       done_cycle;
    int           polls;
    int           run_length;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 1;

    scan_phase();
    scan_exit();
    wait (trst_n === 1'b1);
    repeat (200) @(posedge core_clk);

    jtag.idle(1);
    jtag.dr_scan(32, 128'h0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE reads %08h after scan, expected %08h", value[31:0], IDCODE));

    // The run starts at the tck edge out of Update-DR, where the scan returns
    load_ir(IR_MBIST_START);
    jtag.dr_scan(1, 128'h1, value);
    start_cycle = core_cycles;

    load_ir(IR_MBIST_STATUS);
    polls = 0;
    do begin
      poll_done(done, done_cycle);
      polls++;
      if (polls == 1 && done !== 1'b0)
        fail($sformatf("MBIST_STATUS shows done %b right after the start", done));
    end while (done !== 1'b1 && done_cycle - start_cycle < GIVE_UP_CYCLES);

    if (done !== 1'b1) begin
      fail($sformatf("MBIST not done %0d core cycles after the start", done_cycle - start_cycle));
    end else begin
      jtag.dr_scan(STATUS_BITS, 128'h0, status);
      $display("MBIST_STATUS %032h after %0d polls", status[125:0], polls);
      check_status(status);
      run_length = int'(status[125:110]);
      $display("FIGURE mbist_start_to_done_cycles %0d", done_cycle - start_cycle);
      $display("FIGURE mbist_cycles %0d", run_length);
      if (done_cycle - start_cycle > CYCLE_LIMIT)
        fail($sformatf("MBIST takes %0d core cycles from start to done, more than %0d",
                       done_cycle - start_cycle, CYCLE_LIMIT));
      if (run_length < MARCH_CYCLES || run_length > done_cycle - start_cycle)
        fail($sformatf("MBIST reports a run of %0d core cycles, %0d seen from the pins",
                       run_length, done_cycle - start_cycle));
    end

    if (jtag.unknown_tdo != 0)
      fail($sformatf("tdo was unknown in %0d shift cycles", jtag.unknown_tdo));
    if (errors == 0)
      $display("PASS mbist_after_scan: %0d loads of random chain data, %0d macros pass", LOADS + 1, MACROS);
    else
      $error("FAIL mbist_after_scan: %0d errors", errors);
    $finish;
  end

endmodule
