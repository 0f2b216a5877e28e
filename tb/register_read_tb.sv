`timescale 1ns/1ps

// Register reads and writes while the settings are open, checked against the register map.

module register_read_tb;

  // CONSTANTS
  localparam logic [6:0] REG_CTRL   = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_FLOOR  = 7'h04;
  localparam logic [6:0] REG_AFE    = 7'h05;
  localparam logic [6:0] REG_CODE   = 7'h10;

  localparam real RST_MIN_NS  = 60.0;
  localparam real TRST_MIN_NS = 100.0;
  localparam int  SPI_AFTER_RESET_CYCLES = 4;
  localparam int  CLEAR_CYCLES = 200;        // T is cleared after reset

  // Pen 0 first
  localparam logic [5:0] DEFAULT_CODES [16] = '{
    6'd10, 6'd11, 6'd14, 6'd15, 6'd18, 6'd19, 6'd26, 6'd27,
    6'd34, 6'd35, 6'd42, 6'd43, 6'd50, 6'd51, 6'd58, 6'd59
  };

  // CLOCKS AND PINS
  real  period_ns = 7.5;
  real  adc_phase_ns = 1.9;
  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  wire [11:0] adc_a_data;
  wire        adc_a_frame;
  wire [11:0] adc_b_data;
  wire        adc_b_frame;
  wire [6:0]  afe_ctrl;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        irq;
  wire        tdo;

  adc_source adc (
    .adc_clk (adc_clk),
    .a_data  (adc_a_data),
    .a_frame (adc_a_frame),
    .b_data  (adc_b_data),
    .b_frame (adc_b_frame)
  );

  spi_host spi (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  pectolite_chip dut (
    .adc_clk     (adc_clk),
    .adc_a_data  (adc_a_data),
    .adc_a_frame (adc_a_frame),
    .adc_b_data  (adc_b_data),
    .adc_b_frame (adc_b_frame),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .afe_ctrl    (afe_ctrl),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  // RUN STATE
  string       test_name = "reads";
  int          seed = 1;
  int unsigned random_state = 32'h2545F491;
  int          errors = 0;
  real         watchdog_ns = 1.0e6;

  // register map as the host expects it
  logic [15:0] ctrl;
  logic [15:0] floor;
  logic [15:0] afe;
  logic [15:0] codes [16];

  // REPORTING
  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    if (errors >= 25)
      finish_run();
  endtask

  task automatic note(input string message);
    $display("NOTE %0.1f ns: %s", $realtime, message);
  endtask

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // RESET
  task automatic power_up();
    #0.5;
    rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #0.5;
        fork
          forever #(period_ns / 2.0) core_clk = ~core_clk;
          begin
            #(period_ns / 2.0 + adc_phase_ns);
            forever begin
              adc_clk = ~adc_clk;
              #(2.0 * period_ns);
            end
          end
        join_none
      end
      begin
        #(TRST_MIN_NS);
        trst_n = 1'b1;
      end
    join_none
    #(RST_MIN_NS);
    rst_n = 1'b1;
    spi.ready_time = $realtime + SPI_AFTER_RESET_CYCLES * period_ns;
  endtask

  // REGISTER ACCESS
  task automatic reg_write(input logic [6:0] address, input logic [15:0] value);
    spi.write_words[0] = value;
    spi.transfer({1'b0, address}, 1, 0);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
    spi.transfer({1'b1, address}, 1, 0);
    value = spi.read_words[0];
  endtask

  // Settings may be written only with enable and busy both 0.
  task automatic wait_not_busy();
    logic [15:0] value;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      polls++;
    end while (value[4] !== 1'b0 && polls < 100);
    if (value[4] !== 1'b0)
      fail($sformatf("STATUS %04h: busy still 1 after %0d reads", value, polls));
  endtask

  // CHECKS
  // CTRL is read twice on its own, so that a change made by the first read
  // shows in the second. The other settings are then read in two transfers.
  task automatic check_settings(input string step);
    logic [15:0] value;
    for (int read = 1; read <= 2; read++) begin
      reg_read(REG_CTRL, value);
      if (value !== ctrl)
        fail($sformatf("%s: CTRL read %0d gives %04h, expected %04h", step, read, value, ctrl));
    end

    spi.transfer({1'b1, REG_FLOOR}, 2, 0);
    if (spi.read_words[0] !== floor)
      fail($sformatf("%s: PIVOT_FLOOR reads %04h, expected %04h", step, spi.read_words[0], floor));
    if (spi.read_words[1] !== afe)
      fail($sformatf("%s: AFE reads %04h, expected %04h", step, spi.read_words[1], afe));
    if (afe_ctrl !== afe[6:0])
      fail($sformatf("%s: afe_ctrl is %02h, expected %02h", step, afe_ctrl, afe[6:0]));

    spi.transfer({1'b1, REG_CODE}, 16, 0);
    for (int pen = 0; pen < 16; pen++)
      if (spi.read_words[pen] !== codes[pen])
        fail($sformatf("%s: CODE%0d reads %04h, expected %04h", step, pen, spi.read_words[pen], codes[pen]));
  endtask

  // THE RUN
  // Each write leaves data whose bits 4:2 differ from CTRL.xshift, and every
  // read after it must leave the settings as they were.
  task automatic run_reads();
    ctrl = 16'h0149;
    floor = 16'h4000;
    afe = 16'h0000;
    foreach (codes[pen])
      codes[pen] = {10'd0, DEFAULT_CODES[pen]};
    check_settings("after reset");

    reg_write(REG_CTRL, 16'h0148);
    ctrl = 16'h0148;
    wait_not_busy();
    check_settings("enable cleared");

    reg_write(REG_CODE, 16'h003C);
    codes[0] = 16'h003C;
    check_settings("CODE0 written");

    reg_write(REG_FLOOR, 16'h2A54);
    floor = 16'h2A54;
    check_settings("PIVOT_FLOOR written");

    reg_write(REG_AFE, 16'h0067);
    afe = 16'h0067;
    check_settings("AFE written");

    reg_write(REG_CODE + 7'd15, 16'h0031);
    codes[15] = 16'h0031;
    check_settings("CODE15 written");

    // xshift 5, gain 3, track 0 are taken while enable is 0
    reg_write(REG_CTRL, 16'h0074);
    ctrl = 16'h0074;
    check_settings("CTRL written with enable 0");

    reg_write(REG_CTRL, 16'h0075);
    ctrl = 16'h0075;
    check_settings("enable set");

    // The fields are ignored, because enable was 1 before the write.
    reg_write(REG_CTRL, 16'h0148);
    ctrl = 16'h0074;
    wait_not_busy();
    check_settings("enable cleared with other fields");

    reg_write(REG_CODE + 7'd3, 16'h0009);
    codes[3] = 16'h0009;
    check_settings("CODE3 written");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 1;
    adc_phase_ns = 0.1 * random_range(1, 4 * $rtoi(period_ns * 10.0) - 1);
    spi.mosi_delay_ns = 0.1 * random_range(10, 200);
    note($sformatf("test %s seed %0d core period %0.3f ns adc phase %0.1f ns", test_name, seed, period_ns,
                   adc_phase_ns));

    fork
      begin
        #(watchdog_ns);
        fail("watchdog");
        finish_run();
      end
    join_none

    power_up();
    wait_cycles(CLEAR_CYCLES);
    if (test_name == "reads")
      run_reads();
    else
      fail($sformatf("no test named %s", test_name));
    finish_run();
  end

endmodule
