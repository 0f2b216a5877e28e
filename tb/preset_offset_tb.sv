`timescale 1ns/1ps

// Preset offsets through the first frames after each datapath init and OFFSET write, against the model's vectors.

module preset_offset_tb;

  // CONSTANTS
  localparam logic [6:0] REG_CTRL   = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ    = 7'h03;
  localparam logic [6:0] REG_OFFSET = 7'h20;
  localparam logic [6:0] REG_REPORT = 7'h40;

  localparam logic [15:0] CTRL_RESET = 16'h0149;
  localparam logic [15:0] CTRL_MASK  = 16'h01FD;
  localparam logic [15:0] SOFT_RESET = 16'h0002;

  localparam logic [3:0] IR_MBIST_START  = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;

  localparam int FRAME_WORDS   = 8192;
  localparam int FRAME_CYCLES  = 32768;
  localparam int LATENCY_LIMIT = 28672;
  localparam int CHECKED       = 3;         // frames checked after the presets
  localparam int MAX_FRAMES    = 8;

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
  string       test_name = "rst_n";
  string       case_dir = "tests/cases";
  int          seed = 1;
  int unsigned random_state = 32'h2545F491;
  int          errors = 0;
  real         watchdog_ns = 4.0e6;

  // case data
  logic [31:0] register_writes [0:255];
  logic [63:0] expected_reports [0:16*MAX_FRAMES-1];
  logic [31:0] case_counts [0:1];
  int          case_words = 0;
  int          case_frames = 0;
  logic [13:0] presets [0:15];
  logic [15:0] ctrl_shadow = CTRL_RESET;

  // frames
  logic [63:0] reports [0:15];
  int          seq = 0;                     // publications since the last rst_n or soft reset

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

  task automatic wait_word(input int word);
    while (adc.sent < word)
      @(posedge adc_clk);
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
    seq = 0;
  endtask

  task automatic pulse_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    release_reset();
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
  // The presets are the OFFSET writes of the case, 0 for a pen that it leaves.
  task automatic load_case(input string name);
    string       path;
    logic [31:0] entry;
    path = {case_dir, "/", name};
    for (int i = 0; i < 256; i++)
      register_writes[i] = 32'hFFFFFFFF;
    for (int i = 0; i < 16 * MAX_FRAMES; i++)
      expected_reports[i] = 'x;
    case_counts[0] = '0;
    case_counts[1] = '0;
    $readmemh({path, "/count.hex"}, case_counts);
    case_words = int'(case_counts[0]);
    case_frames = int'(case_counts[1]);
    if (case_words < (CHECKED + 1) * FRAME_WORDS || case_words > (1 << 18) || case_frames < CHECKED
        || case_frames > MAX_FRAMES)
      fail($sformatf("case %s: %0d words and %0d frames do not cover %0d frames", name, case_words,
                     case_frames, CHECKED));
    $readmemh({path, "/regs.hex"}, register_writes);
    $readmemh({path, "/expect.hex"}, expected_reports);
    adc.load({path, "/adc.hex"}, case_words);
    for (int p = 0; p < 16; p++)
      presets[p] = '0;
    for (int i = 0; i < 256; i++) begin
      entry = register_writes[i];
      if (entry === 32'hFFFFFFFF || $isunknown(entry))
        break;
      if (entry[31:16] >= 16'(REG_OFFSET) && entry[31:16] < 16'(REG_OFFSET + 16))
        presets[entry[19:16]] = entry[13:0];
    end
    if (register_writes[0] !== {16'(REG_CTRL), CTRL_RESET & ~16'h0001})
      fail($sformatf("case %s: the first write %08h does not disable the correlator", name, register_writes[0]));
    note($sformatf("case %s: %0d words, %0d frames", name, case_words, case_frames));
  endtask

  // Processing must be idle, or the chip drops the OFFSET writes
  task automatic apply_regs();
    logic [31:0] entry;
    logic [15:0] value;
    reg_read(REG_STATUS, value);
    if (value[5:4] !== 2'b00)
      fail($sformatf("STATUS %04h before the presets", value));
    for (int i = 0; i < 256; i++) begin
      entry = register_writes[i];
      if (entry === 32'hFFFFFFFF || $isunknown(entry))
        break;
      reg_write(entry[22:16], entry[15:0]);
      if (entry[22:16] == REG_CTRL)
        ctrl_shadow = ctrl_shadow[0] ? {ctrl_shadow[15:1], entry[0]} : entry[15:0] & CTRL_MASK;
    end
    expect_reg(REG_CTRL, ctrl_shadow, "CTRL after the presets");
  endtask

  // REPORTS
  task automatic read_reports();
    spi.transfer({1'b1, REG_REPORT}, 64, 0);
    for (int p = 0; p < 16; p++)
      reports[p] = {spi.read_words[4*p+3], spi.read_words[4*p+2], spi.read_words[4*p+1], spi.read_words[4*p]};
  endtask

  task automatic acknowledge();
    reg_write(REG_IRQ, {8'(seq), 8'h00});
    wait_irq_low(48, "acknowledge");
  endtask

  task automatic next_publication(input string label, output bit seen);
    logic [15:0] value;
    wait_irq(2 * FRAME_CYCLES + LATENCY_LIMIT, seen);
    if (!seen) begin
      fail($sformatf("%s: no frame published", label));
      return;
    end
    seq++;
    reg_read(REG_IRQ, value);
    if (value !== {8'(seq), 8'h01})
      fail($sformatf("%s: IRQ reads %04h, expected %02h01", label, value, 8'(seq)));
  endtask

  // A frame published before the presets sets up the state that the reset or
  // the late disable must clear. It starts with the case's own settings.
  task automatic frame_before(input string label);
    bit seen;
    next_publication(label, seen);
    if (seen)
      acknowledge();
  endtask

  // A replay joins the running stream at its next marker, so the receivers
  // keep their count and no lane reports a marker error.
  task automatic replay_stream();
    adc.restart_at_marker();
    while (adc.marker_restart || adc.start_request)
      @(posedge adc_clk);
  endtask

  // FRAMES AFTER THE PRESETS
  // Frames 0 and 1 must leave every preset as written, in T and in the
  // reports, and frame 2 must move at least one. Every frame must also match
  // the model, which starts the case with the same presets.
  task automatic check_frame(input string label, input int frame);
    logic [13:0] offset;
    int          moved;
    int          first;
    int          wrong;
    moved = 0;
    first = -1;
    for (int p = 0; p < 16; p++) begin
      offset = reports[p][45:32];
      if (offset !== presets[p]) begin
        moved++;
        if (first < 0)
          first = p;
      end
    end
    if (frame < 2 && moved != 0)
      fail($sformatf("%s: the loop update of frame %0d moved %0d preset offsets (pen %0d from %04h to %04h)",
                     label, frame, moved, first, presets[first], reports[first][45:32]));
    if (frame == 2 && moved == 0)
      fail($sformatf("%s: frame 2 leaves every preset offset, so the loop does not track", label));

    wrong = 0;
    for (int p = 0; p < 16; p++) begin
      if (reports[p] !== expected_reports[16*frame + p]) begin
        wrong++;
        if (wrong <= 4)
          $display("  pen %2d read %016h expected %016h", p, reports[p], expected_reports[16*frame + p]);
      end
    end
    if (wrong != 0)
      fail($sformatf("%s: frame %0d differs from the model in %0d pens", label, frame, wrong));
    else
      note($sformatf("%s: frame %0d matches the model, %0d offsets away from their presets", label, frame,
                     moved));
  endtask

  // OFFSET reads after frame 1, before frame 2 ends, show what the host sees
  // between the publications.
  task automatic check_offset_registers(input string label);
    int wrong;
    spi.transfer({1'b1, REG_OFFSET}, 16, 0);
    wrong = 0;
    for (int p = 0; p < 16; p++)
      if (spi.read_words[p] !== {2'b00, presets[p]})
        wrong++;
    if (wrong != 0)
      fail($sformatf("%s: %0d OFFSET registers differ from their presets after frame 1 (OFFSET0 %04h, preset %04h)",
                     label, wrong, spi.read_words[0], presets[0]));
  endtask

  task automatic tracked_frames(input string label);
    bit seen;
    for (int frame = 0; frame < CHECKED; frame++) begin
      next_publication($sformatf("%s: frame %0d", label, frame), seen);
      if (!seen)
        return;
      if (frame == 1)
        check_offset_registers(label);
      read_reports();
      check_frame(label, frame);
      acknowledge();
    end
  endtask

  // MBIST
  task automatic load_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    jtag.ir_scan(instruction, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("Capture-IR shifted out %b, expected xx01", captured));
  endtask

  task automatic mbist_run();
    logic [127:0] unused;
    logic [127:0] status;
    int           polls;
    load_ir(IR_MBIST_START);
    jtag.dr_scan(1, 128'h1, unused);
    load_ir(IR_MBIST_STATUS);
    polls = 0;
    do begin
      jtag.dr_scan(126, 128'h0, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 40);
    if (status[0] !== 1'b1)
      fail("MBIST did not finish");
    else if (status[13:1] !== 13'd0)
      fail($sformatf("MBIST_STATUS bits 13:1 read %04h", status[13:1]));
    note("MBIST done");
  endtask

  // TESTS
  task automatic start_case();
    load_case("workload");
    apply_regs();
    adc.looping = 1'b1;
    adc.start();
    while (adc.start_request)
      @(posedge adc_clk);
  endtask

  // A reset while frame 1 accumulates, after frame 0 was published. The soft
  // reset write and MBIST also clear enable, and rst_n comes well clear of a
  // marker, so that no frame starts before the presets.
  task automatic test_reset(input string kind);
    start_case();
    frame_before($sformatf("frame before the %s", kind));
    while (adc.sent % FRAME_WORDS < 500 || adc.sent % FRAME_WORDS > FRAME_WORDS - 1500)
      @(posedge adc_clk);
    if (kind == "rst_n") begin
      #(0.1 * random_range(1, 299));
      pulse_reset(RST_MIN_NS);
    end else if (kind == "soft_reset") begin
      reg_write(REG_CTRL, (ctrl_shadow & ~16'h0001) | SOFT_RESET);
      ctrl_shadow = ctrl_shadow & ~16'h0001;
      seq = 0;
    end else begin
      reg_write(REG_CTRL, ctrl_shadow & ~16'h0001);
      ctrl_shadow = ctrl_shadow & ~16'h0001;
      mbist_run();
    end
    note($sformatf("%s at word %0d", kind, adc.sent));
    expect_reg(REG_IRQ, {8'(seq), 8'h00}, $sformatf("IRQ after the %s", kind));
    apply_regs();
    replay_stream();
    tracked_frames($sformatf("after the %s", kind));
  endtask

  // Out of reset enable and track are 1, so frame 0 starts at the stream's
  // first marker with every offset at 0. The host disables while frame 1 is
  // accumulated, which abandons frame 1, waits for frame 0's publication and
  // presets.
  task automatic test_late_disable();
    load_case("workload");
    adc.looping = 1'b1;
    adc.start();
    wait_word(8192 + 2000);
    reg_write(REG_CTRL, CTRL_RESET & ~16'h0001);
    ctrl_shadow = CTRL_RESET & ~16'h0001;
    note($sformatf("enable cleared at word %0d", adc.sent));
    frame_before("frame 0 out of reset");
    apply_regs();
    replay_stream();
    tracked_frames("after the late disable");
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
    wait (trst_n === 1'b1);
    jtag.idle(1);
    if (test_name == "rst_n" || test_name == "soft_reset" || test_name == "mbist")
      test_reset(test_name);
    else if (test_name == "late_disable")
      test_late_disable();
    else
      fail($sformatf("no test named %s", test_name));
    finish_run();
  end

endmodule
