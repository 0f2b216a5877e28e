`timescale 1ns/1ps

// Tracker cases around resets and at the axis ends, against the model's vectors.

module tracker_tb;

  // CONSTANTS
  localparam logic [6:0] REG_CTRL   = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ    = 7'h03;
  localparam logic [6:0] REG_OFFSET = 7'h20;
  localparam logic [6:0] REG_REPORT = 7'h40;

  localparam logic [15:0] CTRL_RESET = 16'h0149;
  localparam logic [15:0] CTRL_MASK  = 16'h01FD;
  localparam logic [15:0] SOFT_RESET = 16'h0002;

  localparam int FRAME_CYCLES  = 32768;
  localparam int LATENCY_LIMIT = 28672;
  localparam int MAX_FRAMES    = 16;

  localparam real RST_MIN_NS  = 60.0;
  localparam real TRST_MIN_NS = 100.0;
  localparam real TCK_HALF_NS = 50.0;
  localparam int  SPI_AFTER_RESET_CYCLES = 4;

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

  // RUN STATE
  string       test_name = "peaks";
  string       case_dir = "tests/cases/tracker";
  int          seed = 1;
  int unsigned random_state = 32'h2545F491;
  int          errors = 0;
  real         watchdog_ns = 8.0e6;

  // case data
  logic [31:0] register_writes [0:63];
  logic [63:0] expected_reports [0:16*MAX_FRAMES-1];
  logic [31:0] case_counts [0:1];
  logic [31:0] reset_point [0:1];
  int          case_words = 0;
  int          case_frames = 0;
  int          reset_word = 0;
  int          frames_before = 0;
  logic [15:0] ctrl_shadow = CTRL_RESET;

  // frames
  logic [63:0] reports [0:15];
  int          seq = 0;                     // publications since the last reset
  int          published = 0;               // frames read in this run
  realtime     last_rise = 0.0;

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

  always @(posedge irq)
    if (rst_n === 1'b1)
      last_rise = $realtime;

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic wait_irq_low(input int timeout_cycles, input string label);
    for (int i = 0; i < timeout_cycles; i++) begin
      if (irq === 1'b0)
        return;
      wait_cycles(1);
    end
    fail($sformatf("%s: irq still high %0d cycles later", label, timeout_cycles));
  endtask

  // RESETS
  task automatic release_reset();
    rst_n = 1'b1;
    spi.ready_time = $realtime + SPI_AFTER_RESET_CYCLES * period_ns;
    ctrl_shadow = CTRL_RESET;
  endtask

  task automatic pulse_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    release_reset();
  endtask

  task automatic chip_reset();
    @(posedge adc_clk);
    #(0.1 * random_range(1, 299));
    pulse_reset(RST_MIN_NS);
  endtask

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
          forever #(TCK_HALF_NS) tck = ~tck;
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

  // REGISTER ACCESS
  task automatic reg_write(input logic [6:0] address, input logic [15:0] value);
    spi.write_words[0] = value;
    spi.transfer({1'b0, address}, 1, 0);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
    spi.transfer({1'b1, address}, 1, 0);
    value = spi.read_words[0];
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [15:0] expected, input string label);
    logic [15:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", label, address, value, expected));
  endtask

  // CASE DATA
  task automatic load_case(input string name);
    string path;
    path = {case_dir, "/", name};
    for (int i = 0; i < 64; i++)
      register_writes[i] = 32'hFFFFFFFF;
    for (int i = 0; i < 16 * MAX_FRAMES; i++)
      expected_reports[i] = 'x;
    case_counts[0] = '0;
    case_counts[1] = '0;
    reset_point[0] = '0;
    reset_point[1] = '0;
    $readmemh({path, "/count.hex"}, case_counts);
    $readmemh({path, "/reset.hex"}, reset_point);
    $readmemh({path, "/regs.hex"}, register_writes);
    case_words = int'(case_counts[0]);
    case_frames = int'(case_counts[1]);
    reset_word = int'(reset_point[0]);
    frames_before = int'(reset_point[1]);
    if (case_words <= 0 || case_words > (1 << 18) || case_frames <= frames_before || case_frames > MAX_FRAMES
        || reset_word < 0 || reset_word >= case_words)
      fail($sformatf("case %s: %0d words, %0d frames, reset at word %0d after %0d frames", name, case_words,
                     case_frames, reset_word, frames_before));
    $readmemh({path, "/expect.hex"}, expected_reports);
    adc.load({path, "/adc.hex"}, case_words);
    if (reset_word > 0)
      note($sformatf("case %s: %0d words, %0d frames, reset at word %0d after %0d frames", name, case_words,
                     case_frames, reset_word, frames_before));
    else
      note($sformatf("case %s: %0d words, %0d frames", name, case_words, case_frames));
  endtask

  task automatic apply_regs();
    logic [31:0] entry;
    for (int i = 0; i < 64; i++) begin
      entry = register_writes[i];
      if (entry === 32'hFFFFFFFF || $isunknown(entry))
        break;
      reg_write(entry[22:16], entry[15:0]);
      if (entry[22:16] == REG_CTRL)
        ctrl_shadow = ctrl_shadow[0] ? {ctrl_shadow[15:1], entry[0]} : entry[15:0] & CTRL_MASK;
    end
    expect_reg(REG_CTRL, ctrl_shadow, "CTRL after the case writes");
  endtask

  // REPORTS
  task automatic read_reports();
    spi.transfer({1'b1, REG_REPORT}, 64, 0);
    for (int p = 0; p < 16; p++)
      reports[p] = {spi.read_words[4*p+3], spi.read_words[4*p+2], spi.read_words[4*p+1], spi.read_words[4*p]};
  endtask

  function automatic string frame_label(input int frame);
    if (reset_word == 0)
      return $sformatf("frame %0d", frame);
    if (frame < frames_before)
      return $sformatf("frame %0d before the reset", frame);
    return $sformatf("frame %0d after the reset", frame - frames_before);
  endfunction

  task automatic service_frame();
    logic [15:0] value;
    int          wrong;
    seq++;
    reg_read(REG_IRQ, value);
    if (value !== {8'(seq), 8'h01})
      fail($sformatf("%s: IRQ reads %04h, expected %02h01", frame_label(published), value, 8'(seq)));
    read_reports();
    if (published >= case_frames) begin
      fail($sformatf("more than the %0d frames of the case published", case_frames));
    end else begin
      wrong = 0;
      for (int p = 0; p < 16; p++) begin
        if (reports[p] !== expected_reports[16*published + p]) begin
          wrong++;
          if (wrong <= 4)
            $display("  pen %2d read %016h expected %016h", p, reports[p], expected_reports[16*published + p]);
        end
      end
      if (wrong != 0)
        fail($sformatf("%s differs from the model in %0d pens", frame_label(published), wrong));
      else
        note($sformatf("%s matches the model", frame_label(published)));
    end
    published++;
    reg_write(REG_IRQ, {8'(seq), 8'h00});
    wait_irq_low(48, "acknowledge");
  endtask

  // The datapath leaves either reset with no frame and no interrupt, and with
  // T cleared, so every offset and report reads 0.
  task automatic check_cleared(input string label);
    logic [15:0] value;
    int          wrong;
    if (irq !== 1'b0)
      fail($sformatf("irq high after the %s", label));
    expect_reg(REG_IRQ, 16'h0000, $sformatf("IRQ after the %s", label));
    expect_reg(REG_CTRL, ctrl_shadow, $sformatf("CTRL after the %s", label));
    reg_read(REG_STATUS, value);
    if (value[15:4] !== 12'd0)
      fail($sformatf("STATUS %04h after the %s", value, label));
    spi.transfer({1'b1, REG_OFFSET}, 16, 0);
    wrong = 0;
    for (int p = 0; p < 16; p++)
      if (spi.read_words[p] !== 16'h0)
        wrong++;
    if (wrong != 0)
      fail($sformatf("%0d OFFSET registers are not 0 after the %s (OFFSET0 %04h)", wrong, label, spi.read_words[0]));
    read_reports();
    wrong = 0;
    for (int p = 0; p < 16; p++)
      if (reports[p] !== 64'd0)
        wrong++;
    if (wrong != 0)
      fail($sformatf("%0d reports are not 0 after the %s", wrong, label));
  endtask

  task automatic take_reset(input bit soft_reset);
    if (published != frames_before)
      fail($sformatf("%0d frames published before the reset at word %0d, expected %0d", published, reset_word,
                     frames_before));
    published = frames_before;
    if (soft_reset) begin
      reg_write(REG_CTRL, ctrl_shadow | SOFT_RESET);
      note($sformatf("soft reset at word %0d", adc.sent));
    end else begin
      #(0.1 * random_range(1, 299));
      pulse_reset(RST_MIN_NS);
      note($sformatf("rst_n at word %0d", adc.sent));
    end
    seq = 0;
    check_cleared(soft_reset ? "soft reset" : "rst_n");
  endtask

  // CASE RUN
  task automatic run_case(input string name, input bit soft_reset);
    bit reset_done;
    load_case(name);
    reset_done = reset_word == 0;
    chip_reset();
    apply_regs();
    adc.looping = 1'b0;
    adc.start();
    while (adc.start_request)
      @(posedge adc_clk);

    forever begin
      if (irq === 1'b1) begin
        service_frame();
      end else if (!reset_done && adc.sent >= reset_word) begin
        take_reset(soft_reset);
        reset_done = 1'b1;
      end else if (adc.finished && published >= case_frames && last_rise > adc.stream_end_time) begin
        break;
      end else if (adc.finished && $realtime > adc.stream_end_time + (LATENCY_LIMIT + 2048) * period_ns) begin
        break;
      end else begin
        wait_cycles(4);
      end
    end

    if (!reset_done)
      fail("the stream ended before the reset");
    if (published != case_frames)
      fail($sformatf("case %s: %0d frames published, expected %0d", name, published, case_frames));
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
    if (test_name == "rst_n" || test_name == "peaks")
      run_case(test_name, 1'b0);
    else if (test_name == "soft_reset")
      run_case(test_name, 1'b1);
    else
      fail($sformatf("no test named %s", test_name));
    finish_run();
  end

endmodule
