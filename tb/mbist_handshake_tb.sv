`timescale 1ns/1ps

// MBIST started through the TAP with tck resting after the start: repeated runs and rst_n.

module mbist_handshake_tb;

  // CONSTANTS
  localparam logic [6:0] REG_CTRL   = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ    = 7'h03;
  localparam logic [6:0] REG_REPORT = 7'h40;

  localparam logic [15:0] CTRL_RESET = 16'h0149;

  localparam logic [3:0] IR_MBIST_START  = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;

  localparam int FRAME_WORDS   = 8192;
  localparam int FRAME_CYCLES  = 32768;
  localparam int LATENCY_LIMIT = 28672;
  localparam int MARCH_CYCLES  = 10240;
  localparam int MBIST_LIMIT   = 25000;
  localparam int MACROS        = 12;

  // The host waits 10,548 to 12,548 core cycles after the start, past the
  // run's 10,248, and reads STATUS every 1,000 cycles meanwhile.
  localparam int WAIT_LOW      = 10548;
  localparam int WAIT_HIGH     = 12548;
  localparam int POLL_CYCLES   = 1000;
  localparam int RESET_POLLS   = 13;

  localparam real RST_MIN_NS  = 60.0;
  localparam real RST_MAX_NS  = 100.0;
  localparam real TRST_MIN_NS = 100.0;
  localparam real TCK_HALF_NS = 50.0;
  localparam int  SPI_AFTER_RESET_CYCLES = 4;

  // CLOCKS AND PINS
  real  period_ns = 7.5;
  real  adc_phase_ns = 1.9;
  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic tck = 1'b0;
  bit   tck_on = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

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
  wire        tms;
  wire        tdi;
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

  jtag_host jtag (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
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

  // tck runs only while the TAP is used, and stops low after a whole cycle.
  initial forever begin
    wait (tck_on);
    #(TCK_HALF_NS) tck = 1'b1;
    #(TCK_HALF_NS) tck = 1'b0;
  end

  // RUN STATE
  string       test_name = "second_run";
  string       case_dir = "tests/cases";
  int          seed = 1;
  int unsigned random_state = 32'h2545F491;
  int          errors = 0;
  real         watchdog_ns = 5.0e6;

  logic [63:0] expected_reports [0:15];
  logic [31:0] case_counts [0:2];
  logic [63:0] reports [0:15];
  logic [127:0] first_status = '0;
  realtime     start_time = 0.0;

  // REPORTING
  task automatic finish_run();
    if (jtag.unknown_tdo != 0)
      $display("BENCH FAIL tdo was unknown in %0d shift cycles", jtag.unknown_tdo);
    if (errors == 0 && jtag.unknown_tdo == 0)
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

  function automatic int cycles(input realtime span);
    return $rtoi(span / period_ns + 0.5);
  endfunction

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic wait_irq(input int timeout_cycles, output bit seen);
    seen = 1'b0;
    for (int i = 0; i < timeout_cycles; i += 4) begin
      if (irq === 1'b1) begin
        seen = 1'b1;
        return;
      end
      wait_cycles(4);
    end
  endtask

  // RESETS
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
    release_reset();
  endtask

  task automatic release_reset();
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

  // TAP
  task automatic load_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    jtag.ir_scan(instruction, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("Capture-IR shifted out %b, expected xx01", captured));
  endtask

  // trst_n, then one tck cycle into Run-Test/Idle
  task automatic tap_reset();
    trst_n = 1'b0;
    #(TRST_MIN_NS);
    trst_n = 1'b1;
    tck_on = 1'b1;
    jtag.idle(1);
    tck_on = 1'b0;
  endtask

  // The run starts at the edge that leaves Update-DR, which is also the edge
  // into Run-Test/Idle that ends the scan. tck then stops.
  task automatic start_run();
    logic [127:0] unused;
    tck_on = 1'b1;
    load_ir(IR_MBIST_START);
    jtag.dr_scan(1, 128'h1, unused);
    tck_on = 1'b0;
    start_time = $realtime;
  endtask

  // STATUS every POLL_CYCLES from the start, and once more just before tck
  // resumes. MBIST must show at the first read and be gone at the last.
  localparam int LAST_READ_CYCLES = 240;

  task automatic wait_run(input string label);
    int          total;
    int          last_busy;
    logic [15:0] value;
    total = random_range(WAIT_LOW, WAIT_HIGH);
    last_busy = -1;
    for (int moment = 0; moment + POLL_CYCLES / 2 < total - LAST_READ_CYCLES; moment += POLL_CYCLES) begin
      wait_until(start_time + moment * period_ns);
      reg_read(REG_STATUS, value);
      if (value[5] === 1'b1)
        last_busy = moment;
      else if (moment == 0)
        fail($sformatf("%s: STATUS %04h does not show MBIST right after the start", label, value));
    end
    wait_until(start_time + (total - LAST_READ_CYCLES) * period_ns);
    reg_read(REG_STATUS, value);
    if (value[5] !== 1'b0)
      fail($sformatf("%s: STATUS %04h still shows MBIST %0d cycles after the start", label, value,
                     total - LAST_READ_CYCLES));
    wait_until(start_time + total * period_ns);
    note($sformatf("%s: STATUS showed MBIST up to the read at %0d cycles, tck resumes at %0d", label, last_busy,
                   total));
  endtask

  // A whole result: done, not busy, every macro passing at address 0 and a
  // run length within the limit.
  function automatic bit passing(input logic [127:0] status);
    return status[1:0] === 2'b01 && status[109:2] === '0 && status[127:126] === 2'b00
           && int'(status[125:110]) >= MARCH_CYCLES && int'(status[125:110]) < MBIST_LIMIT;
  endfunction

  // The first capture after tck resumes must show the result, and so must
  // the polls after it.
  task automatic capture(input string label, input int polls, output logic [127:0] status);
    logic [127:0] again;
    tck_on = 1'b1;
    load_ir(IR_MBIST_STATUS);
    jtag.dr_scan(126, 128'h0, status);
    if (!passing(status))
      fail($sformatf("%s: MBIST_STATUS reads busy %b done %b (%032h) after the run ended", label, status[1], status[0],
                     status));
    else
      note($sformatf("%s: MBIST_STATUS %032h, run length %0d", label, status, int'(status[125:110])));
    for (int i = 1; i < polls; i++) begin
      jtag.dr_scan(126, 128'h0, again);
      if (again !== status)
        fail($sformatf("%s: poll %0d reads %032h after %032h", label, i + 1, again, status));
    end
    tck_on = 1'b0;
  endtask

  // TESTS
  task automatic test_second_run();
    logic [127:0] status;
    reg_write(REG_CTRL, CTRL_RESET & ~16'h0001);
    tap_reset();
    for (int run = 1; run <= 2; run++) begin
      start_run();
      wait_run($sformatf("run %0d", run));
      capture($sformatf("run %0d", run), 3, status);
      if (run == 1)
        first_status = status;
      else if (passing(status) && status !== first_status)
        fail($sformatf("run 2: MBIST_STATUS %032h differs from run 1's %032h", status, first_status));
    end
  endtask

  // A frame of the case repeats in the stream, so the first frame after a
  // reset is the model's first frame, whichever it is.
  task automatic load_case(input string name);
    string path;
    path = {case_dir, "/", name};
    case_counts = '{default: '0};
    $readmemh({path, "/count.hex"}, case_counts);
    if (case_counts[0] != FRAME_WORDS || case_counts[1] != 1)
      fail($sformatf("case %s: %0d words and %0d frames, expected one frame", name, case_counts[0], case_counts[1]));
    $readmemh({path, "/expect.hex"}, expected_reports);
    adc.load({path, "/adc.hex"}, FRAME_WORDS);
  endtask

  // rst_n with tck stopped and trst_n high. No run may follow, and the frame
  // that starts at the next marker is published.
  task automatic reset_with_tck_resting(input string label);
    logic [15:0] value;
    realtime     released;
    int          ended;
    int          frame;
    int          shown;
    int          wrong;
    bit          seen;
    rst_n = 1'b0;
    #(0.1 * random_range($rtoi(RST_MIN_NS * 10.0), $rtoi(RST_MAX_NS * 10.0)));
    release_reset();
    released = $realtime;
    ended = adc.frame_ends;
    note($sformatf("%s: rst_n released at word %0d of the frame", label, adc.sent % FRAME_WORDS));

    shown = 0;
    for (int i = 0; i < RESET_POLLS; i++) begin
      wait_until(released + (SPI_AFTER_RESET_CYCLES + i * POLL_CYCLES) * period_ns);
      reg_read(REG_STATUS, value);
      if (value[5] !== 1'b0 && shown++ == 0)
        fail($sformatf("%s: STATUS %04h %0d cycles after rst_n shows an MBIST run that no Update-DR started", label,
                       value, cycles($realtime - released)));
    end

    wait_irq(2 * FRAME_CYCLES + LATENCY_LIMIT, seen);
    if (!seen) begin
      fail($sformatf("%s: no frame published after rst_n", label));
      return;
    end
    frame = adc.frame_ends - 1 - ended;
    if (frame != 1)
      fail($sformatf("%s: the first frame after rst_n is frame %0d of the stream after it, not the one at the next marker",
                     label, frame));
    reg_read(REG_IRQ, value);
    if (value !== 16'h0101)
      fail($sformatf("%s: IRQ reads %04h at the first publication after rst_n", label, value));
    spi.transfer({1'b1, REG_REPORT}, 64, 0);
    wrong = 0;
    for (int p = 0; p < 16; p++)
      if ({spi.read_words[4*p+3], spi.read_words[4*p+2], spi.read_words[4*p+1], spi.read_words[4*p]}
          !== expected_reports[p])
        wrong++;
    if (wrong != 0)
      fail($sformatf("%s: the first frame after rst_n differs from the model in %0d pens", label, wrong));
    else
      note($sformatf("%s: frame %0d after rst_n published, matching the model", label, frame));
    reg_write(REG_CTRL, CTRL_RESET & ~16'h0001);
    reg_write(REG_IRQ, 16'h0100);
  endtask

  // The run starts between words 3,200 and 3,700 of a frame, so that rst_n,
  // 10,548 to 12,548 cycles (2,637 to 3,137 words) later, falls between words
  // 5,800 and 7,000, 1,192 to 2,392 words before the next marker. A run that
  // followed the reset would still hold the correlator at that marker.
  task automatic start_clear_of_markers();
    while (adc.sent % FRAME_WORDS < 3200 || adc.sent % FRAME_WORDS > 3700)
      @(posedge adc_clk);
    start_run();
  endtask

  task automatic test_rst_n();
    logic [127:0] status;
    load_case("host/mbist_reset");
    reg_write(REG_CTRL, CTRL_RESET & ~16'h0001);
    adc.looping = 1'b1;
    adc.start();
    tap_reset();
    for (int reset = 1; reset <= 2; reset++) begin
      start_clear_of_markers();
      wait_run($sformatf("run before rst_n %0d", reset));
      reset_with_tck_resting($sformatf("rst_n %0d", reset));
    end

    // a new Update-DR with 1 still starts a run
    start_run();
    wait_run("run after the resets");
    capture("run after the resets", 1, status);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 1;
    adc_phase_ns = 0.1 * random_range(1, 4 * $rtoi(period_ns * 10.0) - 1);
    adc.drive_delay_ns = 0.1 * random_range(25, 125);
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
    if (test_name == "second_run")
      test_second_run();
    else if (test_name == "rst_n")
      test_rst_n();
    else
      fail($sformatf("no test named %s", test_name));
    finish_run();
  end

endmodule
