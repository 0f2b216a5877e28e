`timescale 1ns/1ps

// Settings changed while a frame accumulates, by the bring-up procedure, against the model's vectors.

module settings_frame_tb;

  // CONSTANTS
  localparam logic [6:0] REG_CTRL   = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ    = 7'h03;
  localparam logic [6:0] REG_REPORT = 7'h40;

  localparam int FRAME_WORDS   = 8192;
  localparam int FRAME_CYCLES  = 32768;
  localparam int LATENCY_LIMIT = 28672;
  localparam int MAX_FRAMES    = 8;
  localparam int MAX_WRITES    = 40;

  localparam real RST_MIN_NS  = 60.0;
  localparam real TRST_MIN_NS = 100.0;
  localparam int  SPI_AFTER_RESET_CYCLES = 4;
  localparam int  CLEAR_CYCLES = 200;        // T is cleared after reset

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
  string       test_name = "code";
  string       case_dir = "tests/cases";
  int          seed = 1;
  int unsigned random_state = 32'h2545F491;
  int          errors = 0;
  real         watchdog_ns = 4.0e6;

  // case data
  logic [31:0] register_writes [0:MAX_WRITES-1];
  logic [63:0] expected_reports [0:16*MAX_FRAMES-1];
  logic [63:0] other_reports [0:16*MAX_FRAMES-1];
  logic [31:0] case_counts [0:2];
  int          case_words = 0;
  int          case_frames = 0;
  int          changed = 0;                 // frame at whose publication the host writes
  int          write_count = 0;

  // frames
  logic [63:0] reports [0:15];
  int          seq = 0;
  bit          published [0:MAX_FRAMES-1];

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
    return $rtoi(span / period_ns + 0.5);
  endfunction

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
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

  // CASE DATA
  // regs.hex holds a CTRL write that clears enable, one block of consecutive
  // registers and a CTRL write that sets enable.
  task automatic load_case(input string name);
    string path;
    path = {case_dir, "/", name};
    for (int i = 0; i < MAX_WRITES; i++)
      register_writes[i] = 32'hFFFFFFFF;
    for (int i = 0; i < 16 * MAX_FRAMES; i++) begin
      expected_reports[i] = 'x;
      other_reports[i] = 'x;
    end
    case_counts = '{default: '0};
    $readmemh({path, "/count.hex"}, case_counts);
    case_words = int'(case_counts[0]);
    case_frames = int'(case_counts[1]);
    changed = int'(case_counts[2]);
    $readmemh({path, "/regs.hex"}, register_writes);
    $readmemh({path, "/expect.hex"}, expected_reports);
    $readmemh({path, "/other.hex"}, other_reports);
    adc.load({path, "/adc.hex"}, case_words);

    write_count = 0;
    while (write_count < MAX_WRITES && register_writes[write_count] !== 32'hFFFFFFFF
           && !$isunknown(register_writes[write_count]))
      write_count++;
    if (case_words != case_frames * FRAME_WORDS || case_frames > MAX_FRAMES || changed + 3 > case_frames)
      fail($sformatf("case %s: %0d words, %0d frames and a change at frame %0d", name, case_words,
                     case_frames, changed));
    if (write_count < 3 || register_writes[0][31:16] != 16'(REG_CTRL) || register_writes[0][0]
        || register_writes[write_count-1][31:16] != 16'(REG_CTRL) || !register_writes[write_count-1][0])
      fail($sformatf("case %s: regs.hex does not clear and set CTRL.enable around its writes", name));
    for (int i = 2; i < write_count - 1; i++)
      if (register_writes[i][31:16] != register_writes[i-1][31:16] + 1)
        fail($sformatf("case %s: write %0d is not at the next address", name, i));
    note($sformatf("case %s: %0d frames, settings change at the publication of frame %0d", name,
                   case_frames, changed));
  endtask

  // THE CHANGE
  // The bring-up procedure, run at once when frame `changed` is published:
  // enable off, wait for STATUS.busy 0, the block in one transfer, enable on.
  task automatic change_settings();
    logic [15:0] value;
    int          polls;
    int          block;
    int          left;
    left = FRAME_WORDS - adc.sent % FRAME_WORDS;
    note($sformatf("frame %0d published with %0d words (%0d%%) of frame %0d still to come", changed, left,
                   100 * left / FRAME_WORDS, changed + 1));
    reg_write(register_writes[0][22:16], register_writes[0][15:0]);
    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      polls++;
    end while (value[4] !== 1'b0 && polls < 1000);
    if (value[4] !== 1'b0)
      fail($sformatf("STATUS %04h: busy did not fall after enable was cleared", value));
    else
      note($sformatf("STATUS %04h, busy 0 at read %0d", value, polls));

    block = write_count - 2;
    for (int i = 0; i < block; i++)
      spi.write_words[i] = register_writes[1 + i][15:0];
    spi.transfer({1'b0, register_writes[1][22:16]}, block, 0);
    reg_write(register_writes[write_count-1][22:16], register_writes[write_count-1][15:0]);
    if (adc.frame_ends > changed + 1)
      fail($sformatf("the writes ended after frame %0d was complete, so no frame was accumulating",
                     changed + 1));
    else
      note($sformatf("enable set again with %0d words of frame %0d to come", FRAME_WORDS - adc.sent % FRAME_WORDS,
                     changed + 1));
  endtask

  // Every write must have been taken, since the procedure was followed.
  task automatic check_written();
    int wrong;
    spi.transfer({1'b1, register_writes[1][22:16]}, write_count - 2, 0);
    wrong = 0;
    for (int i = 0; i < write_count - 2; i++)
      if (spi.read_words[i] !== register_writes[1 + i][15:0])
        wrong++;
    if (wrong != 0)
      fail($sformatf("%0d of the %0d block writes were not taken (register %02h reads %04h, written %04h)", wrong,
                     write_count - 2, register_writes[1][22:16], spi.read_words[0], register_writes[1][15:0]));
  endtask

  // REPORTS
  task automatic read_reports();
    spi.transfer({1'b1, REG_REPORT}, 64, 0);
    for (int p = 0; p < 16; p++)
      reports[p] = {spi.read_words[4*p+3], spi.read_words[4*p+2], spi.read_words[4*p+1], spi.read_words[4*p]};
  endtask

  function automatic int differing(input int frame, input bit other);
    int count;
    count = 0;
    for (int p = 0; p < 16; p++)
      if (reports[p] !== (other ? other_reports[16*frame + p] : expected_reports[16*frame + p]))
        count++;
    return count;
  endfunction

  task automatic show_pens(input int frame);
    int shown;
    shown = 0;
    for (int p = 0; p < 16 && shown < 4; p++) begin
      if (reports[p] !== expected_reports[16*frame + p]) begin
        $display("  pen %2d read %016h expected %016h other settings %016h", p, reports[p],
                 expected_reports[16*frame + p], other_reports[16*frame + p]);
        shown++;
      end
    end
  endtask

  // A frame after the change must match the model on the new settings, and
  // the frame that accumulated at the change must not be published at all.
  // expect.hex holds that frame on the new settings, other.hex on the old.
  task automatic check_frame(input int frame);
    int    wrong;
    int    other_wrong;
    string settings;
    wrong = differing(frame, 1'b0);
    other_wrong = differing(frame, 1'b1);
    settings = frame <= changed ? "old" : "new";
    if (frame == changed + 1) begin
      fail($sformatf("frame %0d, in progress when enable was cleared, was published (frame_seq %0d)", frame, seq));
      if (wrong != 0 && other_wrong != 0) begin
        show_pens(frame);
        fail($sformatf("frame %0d mixes two sets of settings: %0d pens differ from the model on the new settings, %0d on the old",
                       frame, wrong, other_wrong));
      end else begin
        note($sformatf("frame %0d matches the model on the %s settings", frame, wrong == 0 ? "new" : "old"));
      end
    end else if (wrong != 0) begin
      show_pens(frame);
      if (other_wrong == 0)
        fail($sformatf("frame %0d was processed on the %s settings", frame, frame <= changed ? "new" : "old"));
      else
        fail($sformatf("frame %0d matches the model on neither set of settings (%0d pens differ from the %s)", frame,
                       wrong, settings));
    end else begin
      note($sformatf("frame %0d matches the model on the %s settings", frame, settings));
    end
  endtask

  // PUBLICATIONS
  // The frame published is the last one complete at the rise of irq, since
  // the latency is under one frame.
  task automatic serve(input int frame, input bit change);
    logic [15:0] value;
    int          latency;
    latency = cycles($realtime - adc.frame_end_time[frame]);
    if (latency > LATENCY_LIMIT)
      fail($sformatf("frame %0d published %0d cycles after its last sample", frame, latency));
    seq++;
    if (change)
      change_settings();
    reg_read(REG_IRQ, value);
    if (value !== {8'(seq), 8'h01})
      fail($sformatf("frame %0d: IRQ reads %04h, expected %02h01", frame, value, 8'(seq)));
    read_reports();
    check_frame(frame);
    reg_write(REG_IRQ, {8'(seq), 8'h00});
    wait_irq_low(48, $sformatf("frame %0d", frame));
    if (change)
      check_written();
  endtask

  task automatic run_case();
    bit seen;
    int frame;
    load_case({"host/settings_", test_name});
    wait_cycles(CLEAR_CYCLES);
    adc.looping = 1'b0;
    adc.start();
    forever begin
      wait_irq(2 * FRAME_CYCLES, seen);
      if (!seen)
        break;
      frame = adc.frame_ends - 1;
      if (frame < 0 || frame >= case_frames) begin
        fail($sformatf("a publication with %0d frames of the stream complete", adc.frame_ends));
        return;
      end
      if (published[frame])
        fail($sformatf("frame %0d published twice", frame));
      published[frame] = 1'b1;
      serve(frame, frame == changed);
    end
    for (int f = 0; f < case_frames; f++)
      if (!published[f] && f != changed + 1)
        fail($sformatf("frame %0d was not published", f));
    if (!adc.finished)
      fail("the stream stopped publishing before its end");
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
    if (test_name == "code" || test_name == "offset")
      run_case();
    else
      fail($sformatf("no test named %s", test_name));
    finish_run();
  end

endmodule
