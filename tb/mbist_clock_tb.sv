`timescale 1ns/1ps

module mbist_clock_tb;

  localparam logic [3:0] IR_MBIST_START  = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam int         MARCH_CYCLES    = 10240;
  localparam int         IDLE_CYCLES     = 2000;

  // CLOCKS AND PINS
  logic        core_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;
  wire         tms;
  wire         tdi;
  wire         tdo;
  wire  [6:0]  afe_ctrl;
  wire         spi_miso;
  wire         irq;

  always #3.75 core_clk = !core_clk;
  always #15.0 adc_clk = !adc_clk;
  always #50.0 tck = !tck;

  jtag_host jtag (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  pectolite_chip dut (
    .adc_clk     (adc_clk),
    .adc_a_data  (12'd0),
    .adc_a_frame (1'b0),
    .adc_b_data  (12'd0),
    .adc_b_frame (1'b0),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .afe_ctrl    (afe_ctrl),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0)
  );

  // MBIST CLOCK EDGES
  // The gated clock of the MBIST controller is stopped while MBIST is idle,
  // which no pin shows, so its edges are counted inside the design.
  int edges = 0;
  int errors = 0;

  always @(posedge dut.u_core.mbist_clk)
    edges++;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endtask

  task automatic idle_window(input string label);
    int counted;
    counted = edges;
    repeat (IDLE_CYCLES)
      @(posedge core_clk);
    if (edges != counted)
      fail($sformatf("%s: the MBIST clock ran %0d edges in %0d idle core cycles", label, edges - counted, IDLE_CYCLES));
  endtask

  // SEQUENCE
  initial begin
    logic [3:0]   captured;
    logic [127:0] status;
    int           counted;
    int           polls;

    #1.0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    trst_n = 1'b1;
    jtag.idle(2);
    idle_window("after reset");

    counted = edges;
    jtag.ir_scan(IR_MBIST_START, captured);
    jtag.dr_scan(1, 128'h1, status);
    jtag.ir_scan(IR_MBIST_STATUS, captured);
    polls = 0;
    do begin
      jtag.dr_scan(126, 128'h0, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 40);
    if (status[0] !== 1'b1)
      fail("MBIST did not finish");
    if (status[13:2] !== 12'd0)
      fail($sformatf("MBIST fails macros %b", status[13:2]));
    if (edges - counted < MARCH_CYCLES)
      fail($sformatf("the MBIST clock ran %0d edges in a run, fewer than %0d", edges - counted, MARCH_CYCLES));
    idle_window("after the run");

    $display("MBIST clock: %0d edges in all", edges);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
