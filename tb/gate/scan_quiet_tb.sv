`timescale 1ns/1ps

// Shifts random data through all six scan chains of the final netlist and counts edges on the SRAM macros' enable pins.
module scan_quiet_tb;

  `include "scan_chain_table.svh"

  // TESTER TIMING
  // The same 25 MHz tester cycle as the scan shift bench, with a capture
  // cycle (scan_en low) after every load.
  localparam realtime PERIOD_NS    = 40.0;
  localparam realtime STROBE_NS    = 5.0;
  localparam realtime RISE_NS      = 10.0;
  localparam realtime FALL_NS      = 30.0;
  localparam int      SCAN_PORTS   = 6;
  localparam int      MARGIN       = 64;
  localparam int      LOAD_CYCLES  = LONGEST_CHAIN + MARGIN;
  localparam int      LOADS        = 3;
  localparam int      MACROS       = 12;
  localparam int      PINS         = 7;
  localparam int      REPORTED     = 5;

  localparam string MACRO_NAMES [MACROS] = '{
    "A0", "A1", "A2", "A3", "A4", "B0", "B1", "B2", "B3", "B4", "M", "T"
  };
  localparam string PIN_NAMES [PINS] = '{
    "MEN", "WEN", "REN", "BIST_EN", "BIST_MEN", "BIST_WEN", "BIST_REN"
  };

  // CLOCKS AND PINS
  logic        test_clock = 1'b0;
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        spi_cs_n = 1'b1;
  logic [11:0] adc_a_data = '0;
  logic [11:0] adc_b_data = '0;
  wire  [6:0]  afe_ctrl;
  wire         spi_miso;
  wire         irq;
  wire         tdo;

  wire [CHAIN_COUNT-1:0] scan_out_pins = afe_ctrl[CHAIN_COUNT-1:0];

  pectolite_chip dut (
    .adc_clk     (test_clock),
    .adc_a_data  (adc_a_data),
    .adc_a_frame (1'b0),
    .adc_b_data  (adc_b_data),
    .adc_b_frame (1'b0),
    .core_clk    (test_clock),
    .rst_n       (rst_n),
    .afe_ctrl    (afe_ctrl),
    .spi_sclk    (test_clock),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .tck         (test_clock),
    .tms         (1'b0),
    .tdi         (1'b0),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  // MACRO PINS
  // Bit order follows PIN_NAMES.
  `define MACRO_PINS(path) {path.A_BIST_REN, path.A_BIST_WEN, path.A_BIST_MEN, path.A_BIST_EN, \
                            path.A_REN, path.A_WEN, path.A_MEN}

  wire [PINS-1:0] macro_pins [MACROS];

  assign macro_pins[0]  = `MACRO_PINS(dut.\u_core.u_sram_a0.u_macro );
  assign macro_pins[1]  = `MACRO_PINS(dut.\u_core.u_sram_a1.u_macro );
  assign macro_pins[2]  = `MACRO_PINS(dut.\u_core.u_sram_a2.u_macro );
  assign macro_pins[3]  = `MACRO_PINS(dut.\u_core.u_sram_a3.u_macro );
  assign macro_pins[4]  = `MACRO_PINS(dut.\u_core.u_sram_a4.u_macro );
  assign macro_pins[5]  = `MACRO_PINS(dut.\u_core.u_sram_b0.u_macro );
  assign macro_pins[6]  = `MACRO_PINS(dut.\u_core.u_sram_b1.u_macro );
  assign macro_pins[7]  = `MACRO_PINS(dut.\u_core.u_sram_b2.u_macro );
  assign macro_pins[8]  = `MACRO_PINS(dut.\u_core.u_sram_b3.u_macro );
  assign macro_pins[9]  = `MACRO_PINS(dut.\u_core.u_sram_b4.u_macro );
  assign macro_pins[10] = `MACRO_PINS(dut.\u_core.u_sram_m.u_macro );
  assign macro_pins[11] = `MACRO_PINS(dut.\u_core.u_sram_t.u_macro );

  // EDGE COUNT
  // Every change counts, to or from an unknown value as well.
  bit watching = 1'b0;
  int edges [MACROS][PINS];
  int total_edges = 0;

  for (genvar m = 0; m < MACROS; m++) begin : g_watch
    logic [PINS-1:0] last;

    initial begin
      last = macro_pins[m];
      for (int p = 0; p < PINS; p++)
        edges[m][p] = 0;
    end

    always @(macro_pins[m]) begin
      if (watching)
        for (int p = 0; p < PINS; p++)
          if (macro_pins[m][p] !== last[p]) begin
            edges[m][p]++;
            total_edges++;
          end
      last = macro_pins[m];
    end
  end

  int errors = 0;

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

  // SHIFT AND CAPTURE
  // A chain of N flops gives a bit back N cycles later within one load,
  // which shows that the data really went through the chains.
  logic [CHAIN_COUNT-1:0] applied  [LOAD_CYCLES];
  logic [CHAIN_COUNT-1:0] observed [LOAD_CYCLES];
  int                     wrong_bits [CHAIN_COUNT];

  task automatic tester_cycle(input logic [CHAIN_COUNT-1:0] scan_in, output logic [CHAIN_COUNT-1:0] scan_out);
    adc_b_data[CHAIN_COUNT-1:0] = scan_in;
    #(STROBE_NS);
    scan_out = scan_out_pins;
    #(RISE_NS - STROBE_NS);
    test_clock = 1'b1;
    #(FALL_NS - RISE_NS);
    test_clock = 1'b0;
    #(PERIOD_NS - FALL_NS);
  endtask

  task automatic load(input int number);
    logic [CHAIN_COUNT-1:0] unused;
    scan_en = 1'b1;
    for (int k = 0; k < LOAD_CYCLES; k++) begin
      applied[k] = CHAIN_COUNT'(random_next());
      tester_cycle(applied[k], observed[k]);
    end
    for (int c = 0; c < CHAIN_COUNT; c++)
      for (int k = CHAIN_FLOPS[c]; k < LOAD_CYCLES; k++)
        if (observed[k][c] !== applied[k - CHAIN_FLOPS[c]][c]) begin
          if (wrong_bits[c] < REPORTED)
            $display("load %0d chain %0d: scan_out %b at cycle %0d, %0d cycles after %b went in",
                     number, c, observed[k][c], k, CHAIN_FLOPS[c], applied[k - CHAIN_FLOPS[c]][c]);
          wrong_bits[c]++;
        end

    // capture
    scan_en = 1'b0;
    tester_cycle('0, unused);
    scan_en = 1'b1;
  endtask

  // REPORT
  task automatic report();
    int    total;
    string counts;
    $display("macro enable pin edges with test_mode high, %0d loads of %0d cycles and %0d captures:",
             LOADS, LOAD_CYCLES, LOADS);
    for (int m = 0; m < MACROS; m++) begin
      total = 0;
      counts = "";
      for (int p = 0; p < PINS; p++) begin
        counts = {counts, $sformatf(" %s %0d", PIN_NAMES[p], edges[m][p])};
        total += edges[m][p];
      end
      $display("  macro %s (u_sram_%s):%s, %0d edges", MACRO_NAMES[m], MACRO_NAMES[m].tolower(), counts, total);
    end
  endtask

  // SEQUENCE
  // spi_cs_n starts high to open the SPI hold latch and falls before the
  // shift, as in the scan shift bench.
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 1;
    for (int c = 0; c < CHAIN_COUNT; c++)
      wrong_bits[c] = 0;
    if (CHAIN_COUNT != SCAN_PORTS) begin
      fail($sformatf("the chain file lists %0d chains, the chip has %0d scan inputs", CHAIN_COUNT, SCAN_PORTS));
    end

    #(PERIOD_NS);
    spi_cs_n = 1'b0;
    #(PERIOD_NS);
    for (int m = 0; m < MACROS; m++)
      if (macro_pins[m] !== '0)
        fail($sformatf("macro %s pins %b before the first shift, expected all low", MACRO_NAMES[m], macro_pins[m]));
    watching = 1'b1;

    for (int n = 0; n < LOADS; n++)
      load(n);
    watching = 1'b0;

    for (int c = 0; c < CHAIN_COUNT; c++)
      if (wrong_bits[c] != 0)
        fail($sformatf("chain %0d: %0d bits did not come back %0d cycles after they went in",
                       c, wrong_bits[c], CHAIN_FLOPS[c]));
    report();
    if (total_edges != 0)
      fail($sformatf("the macro enable pins moved %0d times while test_mode was high", total_edges));

    if (errors == 0)
      $display("PASS scan_quiet: %0d chains, %0d shift and %0d capture cycles, no macro pin moved",
               CHAIN_COUNT, LOADS * LOAD_CYCLES, LOADS);
    else
      $error("FAIL scan_quiet: %0d macro pin edges, %0d errors", total_edges, errors);
    $finish;
  end

endmodule
