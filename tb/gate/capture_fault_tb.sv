`timescale 1ns/1ps

// Scan capture of the final netlist with stuck faults forced on the latch arrays' enable and select nets.
module capture_fault_tb;

  `include "capture_faults.svh"

  // TESTER TIMING
  // As in scan shift: one 25 MHz pulse on every clock pad, inputs at the start
  // of a cycle and scan outputs strobed before the rising edge.
  localparam realtime PERIOD_NS = 40.0;
  localparam realtime STROBE_NS = 5.0;
  localparam realtime RISE_NS   = 10.0;
  localparam realtime FALL_NS   = 30.0;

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

  // UNLOADS
  logic good   [PATTERNS][CHAIN_COUNT][LONGEST_CHAIN];
  logic faulty [PATTERNS][CHAIN_COUNT][LONGEST_CHAIN];

  task automatic pulse();
    #(RISE_NS);
    test_clock = 1'b1;
    #(FALL_NS - RISE_NS);
    test_clock = 1'b0;
    #(PERIOD_NS - FALL_NS);
  endtask

  // Shift the load of pattern next in, and the result of pattern last out.
  // Flop j from the scan input takes the bit applied LONGEST_CHAIN-1-j cycles
  // before the end, and the last flop leaves first.
  task automatic shift(input int next, input int last, input bit with_fault);
    int position;
    for (int k = 0; k < LONGEST_CHAIN; k++) begin
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        position = LONGEST_CHAIN - 1 - k;
        adc_b_data[c] = (next >= 0 && position < CHAIN_FLOPS[c]) ? load_bit[next][c][position] : 1'b0;
      end
      #(STROBE_NS);
      if (last >= 0) begin
        for (int c = 0; c < CHAIN_COUNT; c++) begin
          if (k < CHAIN_FLOPS[c]) begin
            if (with_fault)
              faulty[last][c][CHAIN_FLOPS[c] - 1 - k] = scan_out_pins[c];
            else
              good[last][c][CHAIN_FLOPS[c] - 1 - k] = scan_out_pins[c];
          end
        end
      end
      #(RISE_NS - STROBE_NS);
      test_clock = 1'b1;
      #(FALL_NS - RISE_NS);
      test_clock = 1'b0;
      #(PERIOD_NS - FALL_NS);
    end
  endtask

  // The fault is on for the capture cycles only, so that the chains shift as
  // in the good machine.
  task automatic run_patterns(input bit with_fault);
    shift(0, -1, with_fault);
    for (int p = 0; p < PATTERNS; p++) begin
      preload_latches();
      if (with_fault)
        fault_on(p);
      scan_en = 1'b0;
      for (int k = 0; k < CAPTURES[p]; k++)
        pulse();
      scan_en = 1'b1;
      if (with_fault)
        fault_off(p);
      shift(p + 1 < PATTERNS ? p + 1 : -1, p, with_fault);
    end
  endtask

  // JUDGEMENT
  // Only bits that the good machine knows count. A mismatch is a known bit
  // that the faulty machine unloads otherwise, X included.
  int undetected = 0;

  task automatic judge(input int p);
    int known;
    int differ;
    int first_chain;
    int first_flop;
    known = 0;
    differ = 0;
    first_chain = -1;
    first_flop = -1;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      for (int j = 0; j < CHAIN_FLOPS[c]; j++) begin
        if (good[p][c][j] === 1'b0 || good[p][c][j] === 1'b1) begin
          known++;
          if (faulty[p][c][j] !== good[p][c][j]) begin
            if (differ == 0) begin
              first_chain = c;
              first_flop = j;
            end
            differ++;
          end
        end
      end
    end
    if (differ > 0) begin
      $display("DETECTED %s: %0d captures, %0d of %0d known bits differ, first chain %0d flop %0d",
               FAULT_NAME[p], CAPTURES[p], differ, known, first_chain, first_flop);
    end else begin
      $display("UNDETECTED %s: %0d captures, %0d known bits unchanged", FAULT_NAME[p], CAPTURES[p], known);
      undetected++;
    end
  endtask

  // SEQUENCE
  // spi_cs_n starts high to open the SPI hold latch, as in scan shift.
  initial begin
    make_loads();
    #(PERIOD_NS);
    spi_cs_n = 1'b0;
    #(PERIOD_NS);

    run_patterns(1'b0);
    run_patterns(1'b1);

    for (int p = 0; p < PATTERNS; p++)
      judge(p);
    if (undetected == 0)
      $display("PASS capture_faults: %0d faults detected", PATTERNS);
    else
      $error("FAIL capture_faults: %0d of %0d faults undetected", undetected, PATTERNS);
    $finish;
  end

endmodule
