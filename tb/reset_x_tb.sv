`timescale 1ns/1ps

module reset_x_tb;

  localparam logic [15:0] ID_VALUE = 16'h5D16;
  localparam logic [31:0] IDCODE   = 32'h1D160C01;
  localparam realtime     RESET_NS = 200.0;
  localparam realtime     SETTLE_NS = 1000.0;   // synchronizers and the clearing of T
  localparam int          REPORTED = 10;

  // CLOCKS AND PINS
  logic        core_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        tck = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] adc_a_data = '0;
  logic        adc_a_frame = 1'b0;
  logic [11:0] adc_b_data = '0;
  logic        adc_b_frame = 1'b0;
  wire  [6:0]  afe_ctrl;
  wire         spi_miso;
  wire         irq;
  wire         tdo;

  always #3.75 core_clk = !core_clk;
  always #15.0 adc_clk = !adc_clk;
  always #50.0 tck = !tck;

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

  // The pad cell is named alike in the RTL and in the netlist.
  wire tdo_enable = dut.u_pad_tdo.c2p_en;

  // OUTPUT WATCH
  bit watching = 1'b0;
  int samples = 0;
  int unknown = 0;
  int enabled_samples = 0;

  always @(negedge core_clk) begin
    if (watching) begin
      samples++;
      if (tdo_enable === 1'b1)
        enabled_samples++;
      if ($isunknown({afe_ctrl, spi_miso, irq, tdo_enable}) || (tdo_enable === 1'b1 && $isunknown(tdo))) begin
        unknown++;
        if (unknown <= REPORTED)
          $display("X at %0t ps: afe_ctrl %b spi_miso %b irq %b tdo %b tdo enable %b",
                   $time, afe_ctrl, spi_miso, irq, tdo, tdo_enable);
      end
    end
  end

  // JTAG
  // From Test-Logic-Reset to Shift-DR, 32 bits of IDCODE out, then back.
  logic [31:0] idcode_read = '0;

  task automatic tap_step(input logic value);
    @(negedge tck);
    tms = value;
  endtask

  task automatic read_idcode();
    repeat (2) tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31);
      @(posedge tck);
      idcode_read[bit_index] = tdo;
    end
    repeat (6) tap_step(1'b1);
  endtask

  // SPI
  // A read of ID: command on edges 1 to 8, turnaround to 16, data on 17 to 32.
  logic [15:0] id_read = '0;

  task automatic read_id();
    logic [7:0] command;
    command = 8'h80;
    spi_cs_n = 1'b0;
    for (int edge_number = 1; edge_number <= 32; edge_number++) begin
      spi_mosi = edge_number <= 8 ? command[8 - edge_number] : 1'b0;
      #25.0;
      if (edge_number >= 17)
        id_read[32 - edge_number] = spi_miso;
      spi_sclk = 1'b1;
      #25.0;
      spi_sclk = 1'b0;
    end
    #25.0;
    spi_cs_n = 1'b1;
  endtask

  // SEQUENCE
  // The resets fall at 1 ns, so that flops whose clock is idle during reset
  // still see the edge of their asynchronous clear in the RTL.
  initial begin
    #1.0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(RESET_NS / 2);
    watching = 1'b1;
    #(RESET_NS / 2);

    @(negedge tck);
    rst_n = 1'b1;
    trst_n = 1'b1;
    #(SETTLE_NS);

    fork
      read_idcode();
      read_id();
    join
    #(SETTLE_NS);
    watching = 1'b0;

    $display("outputs sampled %0d times, %0d with tdo enabled, %0d with X", samples, enabled_samples, unknown);
    $display("IDCODE %h, ID %h", idcode_read, id_read);
    if (enabled_samples == 0)
      $error("tdo was never enabled");
    if (idcode_read !== IDCODE)
      $error("IDCODE read %h, expected %h", idcode_read, IDCODE);
    if (id_read !== ID_VALUE)
      $error("ID read %h, expected %h", id_read, ID_VALUE);
    if (unknown > 0)
      $error("FAIL reset_x: %0d samples with X on a control output", unknown);
    else
      $display("PASS reset_x");
    $finish;
  end

endmodule
