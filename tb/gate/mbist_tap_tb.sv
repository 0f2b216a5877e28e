`timescale 1ns/1ps

// Runs memory BIST on the final netlist from the JTAG pins and reads its result.
module mbist_tap_tb;

  localparam logic [31:0] IDCODE          = 32'h1D160C01;
  localparam logic [3:0]  IR_MBIST_START  = 4'b0100;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0101;
  localparam int          STATUS_BITS     = 126;
  localparam int          MACROS          = 12;
  localparam int          MARCH_CYCLES    = 10240;
  localparam int          CYCLE_LIMIT     = 25000;
  localparam int          GIVE_UP_CYCLES  = 40000;

  localparam real PERIOD_NS    = 7.5;
  localparam real ADC_PHASE_NS = 1.9;
  localparam real TCK_HALF_NS  = 50.0;
  localparam real RST_MIN_NS   = 60.0;
  localparam real TRST_MIN_NS  = 100.0;

  // Status order: A0 to A4, B0 to B4, M, T
  localparam string MACRO_NAMES [MACROS] = '{
    "A0", "A1", "A2", "A3", "A4", "B0", "B1", "B2", "B3", "B4", "M", "T"
  };
  localparam int MACRO_WORDS [MACROS] = '{
    256, 256, 256, 256, 256, 256, 256, 256, 256, 256, 256, 64
  };

  // CLOCKS AND PINS
  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  wire  [6:0] afe_ctrl;
  wire  spi_miso;
  wire  irq;
  wire  tms;
  wire  tdi;
  wire  tdo;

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

  longint core_cycles = 0;
  int     errors = 0;

  always @(posedge core_clk)
    core_cycles++;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0.1f ns: %s", $realtime, message);
  endtask

  // POWER-UP
  // Both resets are low before the first clock edge and leave at their
  // minimum lengths, as in the chip bench.
  task automatic power_up();
    #0.5;
    rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #0.5;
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
        join_none
      end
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

  // INJECTED FAULT
  // A stuck cell set by plusargs in the SRAM models must fail its own macro at
  // its own address, and every other macro must pass.
  int stuck_macro = -1;
  int stuck_address = 0;

  task automatic read_stuck_cell();
    string name;
    if (!$value$plusargs("stuck_macro=%s", name))
      return;
    for (int m = 0; m < MACROS; m++)
      if (name == $sformatf("u_sram_%s", MACRO_NAMES[m].tolower()))
        stuck_macro = m;
    if (stuck_macro < 0)
      fail($sformatf("+stuck_macro=%s names no macro", name));
    else if (!$value$plusargs("stuck_addr=%d", stuck_address))
      fail("+stuck_macro needs +stuck_addr");
    else if (stuck_address < 0 || stuck_address >= MACRO_WORDS[stuck_macro])
      fail($sformatf("u_sram_%s has no address %0d", MACRO_NAMES[stuck_macro].tolower(), stuck_address));
  endtask

  // STATUS
  task automatic check_status(input logic [127:0] status);
    logic [7:0] first;
    logic       failed;
    string      macro;
    if (status[0] !== 1'b1 || status[1] !== 1'b0)
      fail($sformatf("MBIST_STATUS shows done %b busy %b at the end", status[0], status[1]));
    for (int m = 0; m < MACROS; m++) begin
      first = status[14 + 8*m +: 8];
      failed = status[2 + m];
      macro = $sformatf("macro %s (u_sram_%s)", MACRO_NAMES[m], MACRO_NAMES[m].tolower());
      if (m == stuck_macro) begin
        if (failed !== 1'b1)
          fail($sformatf("%s passes MBIST with a stuck bit at address %0d", macro, stuck_address));
        else if (first !== 8'(stuck_address))
          fail($sformatf("%s fails MBIST, first failing address %0d, the stuck bit is at address %0d",
                         macro, first, stuck_address));
        else
          $display("PASS %s fails MBIST, first failing address %0d, as injected", macro, first);
      end else if (failed !== 1'b0)
        fail($sformatf("%s fails MBIST, first failing address %0d", macro, first));
      else if (first !== 8'd0)
        fail($sformatf("%s passes with address %0d", macro, first));
      else
        $display("PASS %s", macro);
    end
  endtask

  // SEQUENCE
  initial begin
    logic [127:0] value;
    logic [127:0] status;
    logic [127:0] again;
    logic         done;
    longint       start_cycle;
    longint       done_cycle;
    int           polls;
    int           run_length;

    read_stuck_cell();
    power_up();
    wait (trst_n === 1'b1);
    repeat (200) @(posedge core_clk);

    jtag.idle(1);
    jtag.dr_scan(32, 128'h0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE reads %08h, expected %08h", value[31:0], IDCODE));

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
      jtag.dr_scan(STATUS_BITS, 128'h0, again);
      if (again[125:0] !== status[125:0])
        fail("MBIST_STATUS changed without a new start");
    end

    if (jtag.unknown_tdo != 0)
      fail($sformatf("tdo was unknown in %0d shift cycles", jtag.unknown_tdo));
    if (errors == 0 && stuck_macro >= 0)
      $display("PASS mbist_tap: the stuck bit in u_sram_%s is reported at address %0d, %0d macros pass",
               MACRO_NAMES[stuck_macro].tolower(), stuck_address, MACROS - 1);
    else if (errors == 0)
      $display("PASS mbist_tap: %0d macros pass", MACROS);
    else
      $error("FAIL mbist_tap: %0d errors", errors);
    $finish;
  end

endmodule
