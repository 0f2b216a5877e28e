`timescale 1ns/1ps

// Report reads that start right after a transfer which held a copy across two publications.

module report_copy_tb;

  // CONSTANTS
  localparam logic [6:0] REG_IRQ    = 7'h03;
  localparam logic [6:0] REG_REPORT = 7'h40;

  localparam int FRAME_CYCLES  = 32768;
  localparam int LATENCY_LIMIT = 28672;
  localparam int MAX_FRAMES    = 8;
  localparam int PENS_SHOWN    = 10;        // pens on the panel

  localparam real RST_MIN_NS  = 60.0;
  localparam real TRST_MIN_NS = 100.0;
  localparam int  SPI_AFTER_RESET_CYCLES = 4;
  localparam int  CLEAR_CYCLES = 200;

  // The long read locks its copy 20 us before the next publication and ends
  // 300 core cycles before the one after. The SPI host shifts at most 128
  // words a transfer, so the read takes 128 words at a slower spi_sclk
  // and spans the same window.
  localparam int  LONG_WORDS   = 128;
  localparam real LEAD_NS      = 20000.0;
  localparam int  END_CYCLES   = 300;
  localparam int  SPREAD_CYCLES = 128;      // publications one frame apart, within SPI waits on T

  // The reports are written in the last 700 cycles before a publication. The
  // long read's end is judged against a publication time that SPI waits on T
  // move, so it must fall 50 to 650 cycles before.
  localparam int  END_EARLIEST = 650;
  localparam int  END_LATEST   = 50;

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
  string       test_name = "spanning";
  string       case_dir = "tests/cases";
  int          seed = 1;
  int unsigned random_state = 32'h2545F491;
  int          errors = 0;
  real         watchdog_ns = 4.0e6;

  logic [63:0] expected_reports [0:16*MAX_FRAMES-1];
  logic [31:0] case_counts [0:2];
  int          case_words = 0;
  int          case_frames = 0;

  logic [63:0] reports [0:15];
  int          seq = 0;
  int          irq_rises = 0;
  realtime     irq_rise_time [0:15];
  realtime     cs_rise_time = 0.0;

  always @(posedge irq)
    if (rst_n === 1'b1 && irq_rises < 16) begin
      irq_rise_time[irq_rises] = $realtime;
      irq_rises++;
    end

  always @(posedge spi_cs_n)
    cs_rise_time = $realtime;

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

  function automatic int cycles(input realtime span);
    return $rtoi(span / period_ns + (span < 0 ? -0.5 : 0.5));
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

  task automatic wait_publication(input int count, input string label);
    for (int i = 0; i < 2 * FRAME_CYCLES && irq_rises < count; i += 4)
      wait_cycles(4);
    if (irq_rises < count)
      fail($sformatf("%s: no frame published", label));
  endtask

  task automatic wait_irq_low(input int timeout_cycles, input string label);
    for (int i = 0; i < timeout_cycles; i++) begin
      if (irq === 1'b0)
        return;
      wait_cycles(1);
    end
    fail($sformatf("%s: irq still high %0d cycles later", label, timeout_cycles));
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

  task automatic load_case(input string name);
    string path;
    path = {case_dir, "/", name};
    for (int i = 0; i < 16 * MAX_FRAMES; i++)
      expected_reports[i] = 'x;
    case_counts = '{default: '0};
    $readmemh({path, "/count.hex"}, case_counts);
    case_words = int'(case_counts[0]);
    case_frames = int'(case_counts[1]);
    if (case_frames < 6 || case_frames > MAX_FRAMES || case_words > (1 << 18))
      fail($sformatf("case %s: %0d words and %0d frames", name, case_words, case_frames));
    $readmemh({path, "/expect.hex"}, expected_reports);
    adc.load({path, "/adc.hex"}, case_words);
    note($sformatf("case %s: %0d words, %0d frames", name, case_words, case_frames));
  endtask

  // REPORTS
  // The frame of the case that every pen of the read holds, or -1.
  function automatic int whole_frame();
    bit same;
    for (int f = 0; f < case_frames; f++) begin
      same = 1'b1;
      for (int p = 0; p < 16; p++)
        if (reports[p] !== expected_reports[16*f + p])
          same = 1'b0;
      if (same)
        return f;
    end
    return -1;
  endfunction

  function automatic string pen_frames();
    string text;
    int    found;
    text = "";
    for (int p = 0; p < PENS_SHOWN; p++) begin
      found = -1;
      for (int f = 0; f < case_frames && found < 0; f++)
        if (reports[p] === expected_reports[16*f + p])
          found = f;
      text = {text, found < 0 ? " -" : $sformatf(" %0d", found)};
    end
    return text;
  endfunction

  task automatic take_reports(input int first_word);
    for (int p = 0; p < 16; p++)
      reports[p] = {spi.read_words[first_word + 4*p + 3], spi.read_words[first_word + 4*p + 2],
                    spi.read_words[first_word + 4*p + 1], spi.read_words[first_word + 4*p]};
  endtask

  // A read must return one frame whole, the newest published when it locked.
  task automatic check_read(input int newest, input string label);
    int frame;
    frame = whole_frame();
    if (frame < 0)
      fail($sformatf("%s: the read holds no whole frame (frames of pens 0 to %0d:%s)", label, PENS_SHOWN - 1,
                     pen_frames()));
    else if (frame != newest)
      fail($sformatf("%s: the read returns frame %0d, while frame %0d (frame_seq %0d) is the newest published",
                     label, frame, newest, newest + 1));
    else
      note($sformatf("%s: frame %0d whole", label, frame));
  endtask

  task automatic serve(input int frame, input string label);
    logic [15:0] value;
    seq++;
    reg_read(REG_IRQ, value);
    if (value !== {8'(seq), 8'h01})
      fail($sformatf("%s: IRQ reads %04h, expected %02h01", label, value, 8'(seq)));
    spi.transfer({1'b1, REG_REPORT}, 64, 0);
    take_reports(0);
    check_read(frame, label);
    reg_write(REG_IRQ, {8'(seq), 8'h00});
    wait_irq_low(48, label);
  endtask

  // TEST
  // Frames 2, 3 and 4 are A, B and C of the fault report: the long read locks
  // frame 2's copy before frame 3 is published and ends while frame 4's
  // reports are written, and the next read starts 50 ns later. Frames 0 and 1
  // run no loop update, so the timing is taken from frame 2 on.
  localparam int A = 2;

  logic [63:0] long_reports [0:15];
  logic [63:0] next_reports [0:15];

  task automatic test_spanning();
    realtime     predicted_b;
    realtime     predicted_c;
    realtime     long_start;
    realtime     long_lock;
    realtime     long_end;
    realtime     next_lock;
    realtime     published_b;
    realtime     published_c;
    realtime     published_d;
    real         half_period;
    int          edges;
    int          newest;
    int          rises;
    bit          measured;
    logic [15:0] value;

    load_case("host/report_copy");
    wait_cycles(CLEAR_CYCLES);
    adc.looping = 1'b0;
    adc.start();
    for (int f = 0; f <= A; f++) begin
      wait_publication(f + 1, $sformatf("frame %0d", f));
      serve(f, $sformatf("frame %0d", f));
    end

    // long read, timed from A's publication
    predicted_b = irq_rise_time[A] + FRAME_CYCLES * period_ns;
    predicted_c = irq_rise_time[A] + 2 * FRAME_CYCLES * period_ns;
    edges = 16 + 16 * LONG_WORDS;
    half_period = (predicted_c - END_CYCLES * period_ns - predicted_b + LEAD_NS) / (2 * edges - 33);
    long_start = predicted_b - LEAD_NS - 33 * half_period;
    note($sformatf("long read of %0d words at %0.2f MHz", LONG_WORDS, 1.0e3 / (2.0 * half_period)));
    wait_until(long_start);
    spi.half_period_ns = half_period;
    spi.cs_rise_ns = half_period;           // spi_cs_n rises with the last falling edge
    spi.transfer({1'b1, REG_REPORT}, LONG_WORDS, 0);
    long_end = cs_rise_time;
    long_lock = spi.edge_time(17);
    take_reports(0);
    for (int p = 0; p < 16; p++)
      long_reports[p] = reports[p];

    // next read at 20 MHz
    spi.half_period_ns = 25.0;
    spi.cs_rise_ns = 25.0;
    spi.transfer({1'b1, REG_REPORT}, 64, 0);
    next_lock = spi.edge_time(17);
    take_reports(0);
    for (int p = 0; p < 16; p++)
      next_reports[p] = reports[p];
    if (cycles(spi.start_time - long_end) != cycles(50.0))
      fail($sformatf("spi_cs_n high for %0.1f ns between the reads", spi.start_time - long_end));

    // C is published during the next read or soon after it. Its time is
    // taken from the publications on either side when irq stays high.
    published_b = irq_rise_time[A + 1];
    reg_read(REG_IRQ, value);
    note($sformatf("IRQ reads %04h after the next read", value));
    measured = 1'b0;
    if (value === {8'(A + 2), 8'h01}) begin
      reg_write(REG_IRQ, {8'(A + 2), 8'h00});
      wait_irq_low(48, $sformatf("frame %0d", A + 1));
      wait_publication(A + 3, $sformatf("frame %0d", A + 2));
      if (irq_rises < A + 3)
        return;
      published_c = irq_rise_time[A + 2];
      measured = 1'b1;
      reg_read(REG_IRQ, value);
    end
    if (value !== {8'(A + 3), 8'h01}) begin
      fail($sformatf("IRQ reads %04h, expected frame %0d published (%02h01)", value, A + 2, 8'(A + 3)));
      return;
    end
    spi.transfer({1'b1, REG_REPORT}, 64, 0);
    take_reports(0);
    check_read(A + 2, $sformatf("frame %0d", A + 2));
    reg_write(REG_IRQ, {8'(A + 3), 8'h00});
    wait_irq_low(48, $sformatf("frame %0d", A + 2));
    rises = irq_rises;
    wait_publication(rises + 1, $sformatf("frame %0d", A + 3));
    if (irq_rises <= rises)
      return;
    published_d = irq_rise_time[rises];
    if (!measured)
      published_c = published_b + (published_d - published_b) / 2.0;
    if (cycles(published_d - published_b) < 2 * FRAME_CYCLES - SPREAD_CYCLES
        || cycles(published_d - published_b) > 2 * FRAME_CYCLES + SPREAD_CYCLES)
      fail($sformatf("frames %0d and %0d published %0d cycles apart", A + 1, A + 3,
                     cycles(published_d - published_b)));
    note($sformatf("long read locked %0.1f us before frame %0d's publication and ended about %0d cycles before frame %0d's",
                   (published_b - long_lock) / 1.0e3, A + 1, cycles(published_c - long_end), A + 2));
    if (published_b < long_lock || published_b > long_end)
      fail($sformatf("frame %0d was not published while the long read held its copy", A + 1));
    if (cycles(published_c - long_end) < END_LATEST || cycles(published_c - long_end) > END_EARLIEST)
      fail($sformatf("the long read did not end while frame %0d's reports were written", A + 2));

    // the next read must not serve A again
    for (int p = 0; p < 16; p++)
      reports[p] = next_reports[p];
    newest = next_lock < published_c ? A + 1 : A + 2;
    if (whole_frame() == A)
      fail($sformatf("the read 50 ns after the long read returns frame %0d again, which the long read had read, while frame_seq was %0d",
                     A, newest + 1));
    else
      check_read(newest, "read after the long read");
    for (int p = 0; p < 16; p++)
      reports[p] = long_reports[p];
    check_read(A, "long read");

    seq = A + 3;
    serve(A + 3, $sformatf("frame %0d", A + 3));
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
    if (test_name == "spanning")
      test_spanning();
    else
      fail($sformatf("no test named %s", test_name));
    finish_run();
  end

endmodule
