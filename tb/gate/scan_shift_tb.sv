`timescale 1ns/1ps

// Shifts known data through all six scan chains of the final netlist from the pins.
module scan_shift_tb;

  `include "scan_chain_table.svh"

  // TESTER TIMING
  // Every clock pad gets the same 25 MHz pulse, as in scan test. Scan inputs
  // change at the start of a cycle and scan outputs are strobed before the
  // rising edge, so a chain of N flops gives a bit back N cycles later.
  localparam realtime PERIOD_NS    = 40.0;
  localparam realtime STROBE_NS    = 5.0;
  localparam realtime RISE_NS      = 10.0;
  localparam realtime FALL_NS      = 30.0;
  localparam int      SCAN_PORTS   = 6;
  localparam int      MARGIN       = 64;
  localparam int      PHASE_CYCLES = LONGEST_CHAIN + MARGIN;
  localparam int      CYCLES       = 3 * PHASE_CYCLES;
  localparam int      REPORTED     = 5;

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

  // PATTERNS
  // A 15-bit LFSR sequence in the first and last third, at its own phase in
  // each chain, and 0011 in the middle third.
  logic [CHAIN_COUNT-1:0] applied  [CYCLES];
  logic [CHAIN_COUNT-1:0] observed [CYCLES];

  function automatic void make_patterns();
    logic [14:0] state [CHAIN_COUNT];
    for (int c = 0; c < CHAIN_COUNT; c++)
      state[c] = 15'h1 + 15'(1021 * c);
    for (int k = 0; k < CYCLES; k++) begin
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        if (k >= PHASE_CYCLES && k < 2 * PHASE_CYCLES)
          applied[k][c] = (k - PHASE_CYCLES) % 4 >= 2;
        else
          applied[k][c] = state[c][0];
        state[c] = {state[c][0] ^ state[c][1], state[c][14:1]};
      end
    end
  endfunction

  // SHIFT
  task automatic shift_cycle(input int k);
    adc_b_data[CHAIN_COUNT-1:0] = applied[k];
    #(STROBE_NS);
    observed[k] = scan_out_pins;
    #(RISE_NS - STROBE_NS);
    test_clock = 1'b1;
    #(FALL_NS - RISE_NS);
    test_clock = 1'b0;
    #(PERIOD_NS - FALL_NS);
  endtask

  // ANALYSIS
  // The observed length is the one delay at which every strobed bit equals
  // the bit applied that many cycles before.
  function automatic int wrong_bits(input int c, input int delay, output int first_wrong);
    int count;
    count = 0;
    first_wrong = -1;
    for (int k = delay; k < CYCLES; k++) begin
      if (observed[k][c] !== applied[k - delay][c]) begin
        if (first_wrong < 0)
          first_wrong = k;
        count++;
      end
    end
    return count;
  endfunction

  int failed_chains = 0;
  int errors = 0;

  task automatic judge_chain(input int c);
    int flops;
    int length;
    int wrong;
    int first_wrong;
    int unused;
    int wrong_flops;
    logic expected;
    flops = CHAIN_FLOPS[c];

    length = -1;
    for (int delay = 1; delay <= PHASE_CYCLES; delay++) begin
      if (wrong_bits(c, delay, unused) == 0) begin
        length = delay;
        break;
      end
    end

    // Flop j from the scan input holds the bit applied j cycles before the last
    wrong_flops = 0;
    for (int j = 0; j < flops; j++) begin
      expected = applied[CYCLES - 1 - j][c];
      if (chain_flop_q[c][j] !== expected) begin
        if (wrong_flops < REPORTED)
          $display("chain %0d: element %0d %s holds %b, expected %b",
                   c, j, chain_flop_name[c][j], chain_flop_q[c][j], expected);
        wrong_flops++;
      end
    end

    wrong = wrong_bits(c, flops, first_wrong);
    if (length == flops && wrong_flops == 0) begin
      $display("PASS chain %0d: %0d flops and %0d lockups shift in %0d cycles, %0d bits unchanged",
               c, flops, CHAIN_LOCKUPS[c], length, CYCLES - length);
    end else begin
      failed_chains++;
      if (length < 0)
        $display("FAIL chain %0d: no shift length from 1 to %0d cycles carries the data; at %0d cycles, %0d of %0d bits are wrong, the first at scan_out cycle %0d",
                 c, PHASE_CYCLES, flops, wrong, CYCLES - flops, first_wrong);
      else if (length != flops)
        $display("FAIL chain %0d: shifts in %0d cycles, the chain file lists %0d flops", c, length, flops);
      if (wrong_flops > 0)
        $display("FAIL chain %0d: %0d of %0d flops do not hold the bit of their place in the chain file",
                 c, wrong_flops, flops);
    end
  endtask

  // SEQUENCE
  // The SPI shift registers are reset while spi_cs_n is high, so it falls
  // before the shift. It starts high to open the SPI hold latch, which would
  // otherwise keep them in reset from its unknown start.
  initial begin
    make_patterns();
    name_chain_flops();
    if (CHAIN_COUNT != SCAN_PORTS) begin
      $display("FAIL the chain file lists %0d chains, the chip has %0d scan inputs", CHAIN_COUNT, SCAN_PORTS);
      errors++;
    end
    #(PERIOD_NS);
    spi_cs_n = 1'b0;
    #(PERIOD_NS);

    for (int k = 0; k < CYCLES; k++)
      shift_cycle(k);
    read_chain_flops();

    if (tdo !== 1'bz) begin
      $display("FAIL tdo is driven in test_mode: %b", tdo);
      errors++;
    end
    for (int c = 0; c < CHAIN_COUNT; c++)
      judge_chain(c);

    if (failed_chains == 0 && errors == 0)
      $display("PASS scan_shift: %0d chains, %0d cycles", CHAIN_COUNT, CYCLES);
    else
      $error("FAIL scan_shift: %0d of %0d chains fail", failed_chains, CHAIN_COUNT);
    $finish;
  end

endmodule
