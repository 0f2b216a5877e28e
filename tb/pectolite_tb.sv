`timescale 1ns/1ps

module pectolite_tb;

  // CONSTANTS
  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_CTRL        = 7'h01;
  localparam logic [6:0] REG_STATUS      = 7'h02;
  localparam logic [6:0] REG_IRQ         = 7'h03;
  localparam logic [6:0] REG_PIVOT_FLOOR = 7'h04;
  localparam logic [6:0] REG_AFE         = 7'h05;
  localparam logic [6:0] REG_CODE        = 7'h10;
  localparam logic [6:0] REG_OFFSET      = 7'h20;
  localparam logic [6:0] REG_REPORT      = 7'h40;

  localparam logic [15:0] ID_VALUE    = 16'h5D16;
  localparam logic [15:0] CTRL_RESET  = 16'h0149;
  localparam logic [15:0] CTRL_MASK   = 16'h01FD;
  localparam logic [15:0] SOFT_RESET  = 16'h0002;
  localparam logic [15:0] FLOOR_RESET = 16'h4000;
  localparam logic [31:0] IDCODE      = 32'h1D160C01;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_START  = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  localparam int FRAME_WORDS   = 8192;
  localparam int FRAME_CYCLES  = 32768;
  localparam int LATENCY_LIMIT = 28672;
  localparam int MARCH_CYCLES  = 10240;
  localparam int MACROS        = 12;
  localparam int MBIST_LIMIT   = 25000;
  localparam int MAX_FRAMES    = 256;

  // Decorrelation starts 8,192 to 10,424 cycles after a frame's last sample and
  // lasts at least 2 G x 256 cycles, where G is 19 at the largest lane count (7).
  localparam int DECORRELATION_LATEST_START = 10424;
  localparam int DECORRELATION_EARLIEST_END = 8192 + 2 * 19 * 256;

  localparam real RST_MIN_NS  = 60.0;
  localparam real TRST_MIN_NS = 100.0;
  localparam real TCK_HALF_NS = 50.0;
  localparam int  SPI_AFTER_RESET_CYCLES = 4;

  localparam logic [5:0] DEFAULT_CODES [0:15] = '{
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
  string       test_name = "workload";
  string       case_dir = "tests/cases";
  int          seed = 1;
  int unsigned random_state = 32'h2545F491;
  int          errors = 0;
  bit          checks_on = 1'b0;
  bit          unknown_reported = 1'b0;
  real         watchdog_ns = 25.0e6;

  // case data
  logic [31:0] register_writes [0:255];
  logic [63:0] expected_reports [0:16*MAX_FRAMES-1];
  logic [31:0] case_counts [0:1];
  string       case_name = "";
  int          case_words = 0;
  int          case_frames = 0;

  // register shadow for the writes of a case
  logic [15:0] ctrl_shadow = CTRL_RESET;
  logic [15:0] shadow [0:127];
  bit          written [0:127];

  // frames
  logic [63:0] reports [0:15];
  logic [63:0] held_reports [0:15];
  int          seq = 0;                     // publications since the last datapath reset
  int          stream_frame = 0;            // publications since the stream was started
  int          max_latency = 0;

  // irq pin
  int          irq_rises = 0;
  int          irq_falls = 0;
  realtime     irq_rise_time [0:255];
  realtime     irq_fall_time = 0.0;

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

  task automatic figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // RANDOM
  // A bench generator keeps the runs repeatable whatever the simulator does with $urandom.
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

  longint core_cycles = 0;

  always @(posedge core_clk)
    core_cycles++;

  // PIN CHECKS
  always @(posedge irq) begin
    if (checks_on && rst_n === 1'b1) begin
      irq_rise_time[irq_rises % 256] = $realtime;
      irq_rises++;
    end
  end

  always @(negedge irq) begin
    if (checks_on && rst_n === 1'b1) begin
      irq_fall_time = $realtime;
      irq_falls++;
    end
  end

  // irq hold, sampled between the rising edges that move it
  int   irq_level_cycles = 8;
  logic irq_level = 1'b0;

  always @(negedge core_clk) begin
    if (rst_n !== 1'b1 || !checks_on || test_mode) begin
      irq_level = irq;
      irq_level_cycles = 8;
    end else if (irq !== irq_level) begin
      assert (irq_level_cycles >= 8)
        else fail($sformatf("irq held %b for %0d core cycles", irq_level, irq_level_cycles));
      irq_level = irq;
      irq_level_cycles = 1;
    end else if (irq_level_cycles < 8) begin
      irq_level_cycles++;
    end
  end

  always @(negedge core_clk) begin
    if (checks_on && rst_n === 1'b1 && !unknown_reported
        && $isunknown({irq, spi_miso, afe_ctrl})) begin
      unknown_reported = 1'b1;
      fail($sformatf("unknown output: irq %b spi_miso %b afe_ctrl %b", irq, spi_miso, afe_ctrl));
    end
  end

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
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

  task automatic wait_afe(input logic [6:0] value, input string label);
    for (int i = 0; i < 64; i++) begin
      if (afe_ctrl === value)
        return;
      @(posedge adc_clk);
    end
    fail($sformatf("%s: afe_ctrl shows %02h, expected %02h", label, afe_ctrl, value));
  endtask

  // RESETS
  task automatic datapath_cleared();
    seq = 0;
    stream_frame = 0;
  endtask

  task automatic chip_cleared();
    datapath_cleared();
    ctrl_shadow = CTRL_RESET;
    for (int a = 0; a < 128; a++) begin
      shadow[a] = '0;
      written[a] = 1'b0;
    end
  endtask

  // The host waits a few core cycles after rst_n rises before it starts a
  // transfer. The spi test starts one in the same instant as well.
  task automatic release_reset();
    rst_n = 1'b1;
    spi.ready_time = $realtime + SPI_AFTER_RESET_CYCLES * period_ns;
    chip_cleared();
  endtask

  task automatic pulse_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    release_reset();
  endtask

  task automatic pulse_trst(input real length_ns);
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
  endtask

  // rst_n at its minimum length from a random phase against adc_clk
  task automatic chip_reset();
    @(posedge adc_clk);
    #(0.1 * random_range(1, 299));
    pulse_reset(RST_MIN_NS);
  endtask

  // Both resets leave at their minimum lengths, and the clocks start only after
  // both have been asserted, so no clock edge sees the random start state.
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
    checks_on = 1'b1;
  endtask

  // REGISTER ACCESS
  task automatic check_idle(input string label);
    if (spi.idle_errors != 0)
      fail($sformatf("%s: spi_miso was not 0 on %0d command or turnaround edges", label, spi.idle_errors));
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [15:0] value);
    spi.write_words[0] = value;
    spi.transfer({1'b0, address}, 1, 0);
    check_idle("write");
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
    spi.transfer({1'b1, address}, 1, 0);
    check_idle("read");
    value = spi.read_words[0];
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [15:0] expected, input string label);
    logic [15:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", label, address, value, expected));
  endtask

  task automatic write_block(input logic [6:0] address, input int count);
    spi.transfer({1'b0, address}, count, 0);
    check_idle("block write");
  endtask

  task automatic read_block(input logic [6:0] address, input int count);
    spi.transfer({1'b1, address}, count, 0);
    check_idle("block read");
  endtask

  function automatic logic [15:0] reset_value(input logic [6:0] address);
    if (address == REG_ID)
      return ID_VALUE;
    if (address == REG_CTRL)
      return CTRL_RESET;
    if (address == REG_PIVOT_FLOOR)
      return FLOOR_RESET;
    if (address >= REG_CODE && address < REG_CODE + 16)
      return {10'd0, DEFAULT_CODES[address - REG_CODE]};
    return '0;
  endfunction

  // Idle lane words may already have set the marker error bits, so STATUS is
  // compared above bit 3 only.
  task automatic check_reset_values(input string label);
    int wrong;
    logic [15:0] value;
    logic [15:0] expected;
    wrong = 0;
    read_block(7'h00, 128);
    for (int a = 0; a < 128; a++) begin
      value = spi.read_words[a];
      expected = reset_value(7'(a));
      if (a == REG_STATUS) begin
        value = value & 16'hFFF0;
      end
      if (value !== expected) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: register %02h reads %04h, reset value %04h", label, a, value, expected));
      end
    end
  endtask

  // CASE DATA
  task automatic load_case(input string name);
    string path;
    path = {case_dir, "/", name};
    case_name = name;
    case_counts[0] = '0;
    case_counts[1] = '0;
    for (int i = 0; i < 256; i++)
      register_writes[i] = 32'hFFFFFFFF;
    for (int i = 0; i < 16 * MAX_FRAMES; i++)
      expected_reports[i] = 'x;
    $readmemh({path, "/count.hex"}, case_counts);
    case_words = int'(case_counts[0]);
    case_frames = int'(case_counts[1]);
    if (case_words <= 0 || case_words > (1 << 18) || case_frames < 0 || case_frames > MAX_FRAMES)
      fail($sformatf("case %s: counts %0d words and %0d frames are out of range", name, case_words, case_frames));
    $readmemh({path, "/regs.hex"}, register_writes);
    if (case_frames > 0)
      $readmemh({path, "/expect.hex"}, expected_reports);
    adc.load({path, "/adc.hex"}, case_words);
    if (adc.words[0][12] !== 1'b1)
      fail($sformatf("case %s: the stream does not start with a lane A marker", name));
    note($sformatf("case %s: %0d words, %0d frames", name, case_words, case_frames));
  endtask

  // Writes the case registers as the chip would take them: settings only while
  // the correlator is disabled. Processing is idle whenever this runs.
  task automatic apply_regs(input bit verify);
    logic [31:0] entry;
    logic [6:0]  address;
    logic [15:0] data;
    logic [15:0] value;
    bit          locked;
    for (int i = 0; i < 256; i++) begin
      entry = register_writes[i];
      if (entry === 32'hFFFFFFFF || $isunknown(entry))
        break;
      if (entry[31:23] != 0)
        fail($sformatf("case %s: register write %08h names no register", case_name, entry));
      address = entry[22:16];
      data = entry[15:0];
      reg_write(address, data);
      locked = ctrl_shadow[0];
      if (address == REG_CTRL) begin
        ctrl_shadow = locked ? {ctrl_shadow[15:1], data[0]} : data & CTRL_MASK;
        written[address] = 1'b1;
        if (data[1])
          datapath_cleared();
      end else if (address == REG_AFE) begin
        shadow[address] = data & 16'h007F;
        written[address] = 1'b1;
      end else if (!locked && address == REG_PIVOT_FLOOR) begin
        shadow[address] = data;
        written[address] = 1'b1;
      end else if (!locked && address >= REG_CODE && address < REG_CODE + 16) begin
        shadow[address] = data & 16'h003F;
        written[address] = 1'b1;
      end else if (!locked && address >= REG_OFFSET && address < REG_OFFSET + 16) begin
        shadow[address] = data & 16'h3FFF;
        written[address] = 1'b1;
      end
    end

    if (verify) begin
      for (int a = 0; a < 128; a++) begin
        if (written[a]) begin
          reg_read(7'(a), value);
          if (value !== (a == REG_CTRL ? ctrl_shadow : shadow[a]))
            fail($sformatf("case %s: register %02h reads %04h after the case writes, expected %04h",
                           case_name, a, value, a == REG_CTRL ? ctrl_shadow : shadow[a]));
        end
      end
    end
  endtask

  function automatic bit case_writes_offsets();
    for (int i = 0; i < 256 && register_writes[i] !== 32'hFFFFFFFF; i++)
      if (register_writes[i][31:16] >= 16'(REG_OFFSET) && register_writes[i][31:16] < 16'(REG_OFFSET + 16))
        return 1'b1;
    return 1'b0;
  endfunction

  // REPORTS
  task automatic read_reports();
    read_block(REG_REPORT, 64);
    for (int p = 0; p < 16; p++)
      reports[p] = {spi.read_words[4*p+3], spi.read_words[4*p+2], spi.read_words[4*p+1], spi.read_words[4*p]};
  endtask

  task automatic hold_reports();
    for (int p = 0; p < 16; p++)
      held_reports[p] = reports[p];
  endtask

  task automatic expect_zero_reports(input string label);
    int wrong;
    wrong = 0;
    read_reports();
    for (int p = 0; p < 16; p++)
      if (reports[p] !== 64'd0)
        wrong++;
    if (wrong != 0)
      fail($sformatf("%s: %0d reports are not 0 (pen 0 reads %016h)", label, wrong, reports[0]));
  endtask

  task automatic compare_reports(input int frame, input string label);
    int wrong;
    wrong = 0;
    for (int p = 0; p < 16; p++) begin
      if (reports[p] !== expected_reports[16*frame + p]) begin
        wrong++;
        if (wrong <= 4)
          $display("  pen %2d read %016h expected %016h", p, reports[p], expected_reports[16*frame + p]);
      end
    end
    if (wrong != 0)
      fail($sformatf("%s: frame %0d of case %s differs in %0d pens", label, frame, case_name, wrong));
  endtask

  task automatic compare_held(input string label);
    int wrong;
    wrong = 0;
    for (int p = 0; p < 16; p++)
      if (reports[p] !== held_reports[p])
        wrong++;
    if (wrong != 0)
      fail($sformatf("%s: %0d reports differ from the frame read before", label, wrong));
  endtask

  // FRAME SERVICE
  task automatic acknowledge(input logic [7:0] frame_seq);
    reg_write(REG_IRQ, {frame_seq, 8'h00});
    wait_irq_low(48, "acknowledge");
  endtask

  // Called with irq high. Frames beyond the case are checked only when the stream loops.
  task automatic service_frame(input bit read_out, input bit clear);
    logic [15:0] value;
    realtime     rise;
    realtime     frame_end;
    int          latency;
    rise = irq_rise_time[(irq_rises + 255) % 256];
    frame_end = adc.last_frame_end_before(rise);
    if (frame_end >= 0.0) begin
      latency = cycles(rise - frame_end);
      if (latency > max_latency)
        max_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("report latency %0d cycles exceeds %0d", latency, LATENCY_LIMIT));
    end
    seq++;
    stream_frame++;
    reg_read(REG_IRQ, value);
    if (value[0] !== 1'b1)
      fail($sformatf("IRQ reads %04h with irq high", value));
    if (value[15:8] !== 8'(seq))
      fail($sformatf("frame_seq %0d after a publication, expected %0d", value[15:8], 8'(seq)));
    if (read_out) begin
      read_reports();
      hold_reports();
      if (stream_frame <= case_frames)
        compare_reports(stream_frame - 1, "reports");
      else if (!adc.looping)
        fail($sformatf("case %s publishes more than its %0d frames", case_name, case_frames));
    end
    if (clear)
      acknowledge(8'(seq));
  endtask

  task automatic next_frame(input bit read_out, input bit clear, input string label);
    bit seen;
    wait_irq(2 * FRAME_CYCLES + 4096, seen);
    if (!seen) begin
      fail($sformatf("%s: no irq for frame %0d of the stream", label, stream_frame));
      return;
    end
    service_frame(read_out, clear);
  endtask

  // A replay joins the running stream at its next marker, so the receivers keep
  // their count and no lane reports a marker error that could void the frame.
  task automatic replay_stream(output realtime restart);
    adc.restart_at_marker();
    while (adc.marker_restart || adc.start_request)
      @(posedge adc_clk);
    restart = $realtime;
    stream_frame = 0;
  endtask

  // STATUS MARKER BITS
  // Errors close to the clear or to the read may land on either side of them.
  task automatic check_status(input logic [15:0] status, input int clear_begin, input int clear_end,
                              input int read_begin, input int read_end);
    bit surely;
    bit possibly;
    for (int lane = 0; lane < 2; lane++) begin
      surely = adc.lane_errors(lane, clear_end + 8, read_begin - 8);
      possibly = adc.lane_errors(lane, clear_begin - 8, read_end + 8);
      if (surely && !status[lane])
        fail($sformatf("case %s: STATUS %04h misses the lane %s marker error", case_name, status, lane ? "B" : "A"));
      if (!possibly && status[lane])
        fail($sformatf("case %s: STATUS %04h shows a lane %s marker error", case_name, status, lane ? "B" : "A"));
    end
    if (status[3:2] != 2'b00)
      fail($sformatf("case %s: STATUS %04h shows an overflow or a dropped frame", case_name, status));
  endtask

  // CASE RUN
  task automatic run_case(input string name);
    bit          cleared;
    bit          checked;
    int          clear_begin;
    int          clear_end;
    int          read_begin;
    int          read_end;
    logic [15:0] status;
    cleared = 1'b0;
    checked = 1'b0;
    clear_begin = 0;
    clear_end = 0;
    load_case(name);
    chip_reset();
    apply_regs(1'b1);
    adc.looping = 1'b0;
    adc.start();
    while (adc.start_request)
      @(posedge adc_clk);

    forever begin
      if (irq === 1'b1) begin
        service_frame(1'b1, 1'b1);
      end else if (!cleared && adc.running && adc.sent >= 64) begin
        clear_begin = adc.sent;
        reg_write(REG_STATUS, 16'h000F);
        clear_end = adc.sent;
        cleared = 1'b1;
      end else if (cleared && !checked && adc.running && adc.sent >= case_words - 3000) begin
        read_begin = adc.sent;
        reg_read(REG_STATUS, status);
        read_end = adc.sent;
        checked = 1'b1;
        check_status(status, clear_begin, clear_end, read_begin, read_end);
      end else if (adc.finished && stream_frame == case_frames && case_frames > 0
                   && irq_rise_time[(irq_rises + 255) % 256] > adc.stream_end_time) begin
        break;
      end else if (adc.finished && $realtime > adc.stream_end_time + (LATENCY_LIMIT + 2048) * period_ns) begin
        break;
      end else begin
        wait_cycles(4);
      end
    end

    if (stream_frame != case_frames)
      fail($sformatf("case %s: %0d frames published, expected %0d", name, stream_frame, case_frames));
    if (!checked && case_words > 4000)
      fail($sformatf("case %s: STATUS was not read during the stream", name));
  endtask

  // TAP
  task automatic check_capture(input logic [3:0] captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("Capture-IR shifted out %b, expected xx01", captured));
  endtask

  task automatic load_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    jtag.ir_scan(instruction, captured);
    check_capture(captured);
  endtask

  // The TAP must be in Run-Test/Idle with IDCODE loaded.
  task automatic check_idcode(input string label);
    logic [127:0] value;
    jtag.dr_scan(32, 128'h0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("%s: IDCODE reads %08h", label, value[31:0]));
  endtask

  task automatic check_bypass(input string label);
    logic [127:0] value;
    jtag.dr_scan(9, 128'h0B3, value);
    if (value[8:0] !== 9'h166)
      fail($sformatf("%s: bypass shifted %03h out of %03h", label, value[8:0], 9'h0B3));
  endtask

  task automatic tap_reset();
    pulse_trst(TRST_MIN_NS);
    jtag.idle(1);
  endtask

  // MBIST
  task automatic mbist_start();
    logic [127:0] unused;
    load_ir(IR_MBIST_START);
    jtag.dr_scan(1, 128'h1, unused);
  endtask

  task automatic mbist_wait(output logic [127:0] status);
    int polls;
    load_ir(IR_MBIST_STATUS);
    polls = 0;
    do begin
      jtag.dr_scan(126, 128'h0, status);
      polls++;
      if (polls == 1 && (status[0] !== 1'b0 || status[1] !== 1'b1))
        fail($sformatf("MBIST_STATUS shows done %b busy %b right after the start", status[0], status[1]));
    end while (status[0] !== 1'b1 && polls < 40);
    if (status[0] !== 1'b1)
      fail("MBIST did not finish");
  endtask

  // first_failing holds -1 for a macro that must pass.
  task automatic check_mbist_macros(input logic [127:0] status, input int first_failing [0:MACROS-1]);
    logic [7:0] first;
    if (status[1] !== 1'b0)
      fail("MBIST_STATUS busy with done set");
    for (int m = 0; m < MACROS; m++) begin
      first = status[14 + 8*m +: 8];
      if (first_failing[m] >= 0) begin
        if (status[2 + m] !== 1'b1)
          fail($sformatf("MBIST passes macro %0d, which has a fault at address %0d", m, first_failing[m]));
        if (first !== 8'(first_failing[m]))
          fail($sformatf("MBIST reports first failing address %0d in macro %0d, expected %0d", first, m,
                         first_failing[m]));
      end else begin
        if (status[2 + m] !== 1'b0)
          fail($sformatf("MBIST fails macro %0d", m));
        if (first !== 8'd0)
          fail($sformatf("MBIST reports address %0d for passing macro %0d", first, m));
      end
    end
  endtask

  task automatic check_mbist_status(input logic [127:0] status, input int failing, input int address);
    int first_failing [0:MACROS-1];
    for (int m = 0; m < MACROS; m++)
      first_failing[m] = m == failing ? address : -1;
    check_mbist_macros(status, first_failing);
  endtask

  // Macro numbering follows the instance names: A0 to A4, B0 to B4, M, T.
  function automatic int macro_number(input string name);
    int position;
    position = -1;
    for (int i = 0; i + 5 <= name.len(); i++)
      if (name.substr(i, i + 4) == "sram_")
        position = i + 5;
    if (position < 0 || position >= name.len())
      return -1;
    if (name[position] == "m")
      return 10;
    if (name[position] == "t")
      return 11;
    if (position + 1 < name.len() && name[position + 1] >= "0" && name[position + 1] <= "4") begin
      if (name[position] == "a")
        return name[position + 1] - "0";
      if (name[position] == "b")
        return 5 + name[position + 1] - "0";
    end
    return -1;
  endfunction

  // TESTS

  task automatic test_workload();
    int      last;
    int      frame;
    realtime frame_end;
    run_case("workload");
    if (irq_rises < 2) begin
      fail("fewer than two frames to measure");
      return;
    end
    last = irq_rises - 1;
    figure("frame_cycles", cycles(irq_rise_time[last % 256] - irq_rise_time[(last - 1) % 256]));
    figure("report_latency_cycles", max_latency);

    // peak window in the second last frame, while the last one accumulates
    frame = adc.frame_ends >= 2 ? adc.frame_ends - 2 : 0;
    frame_end = adc.frame_end_time[frame];
    figure("peak_start_ns", $rtoi(frame_end + DECORRELATION_LATEST_START * period_ns + 0.999));
    figure("peak_end_ns", $rtoi(frame_end + DECORRELATION_EARLIEST_END * period_ns));
    if (frame < irq_rises && cycles(irq_rise_time[frame] - frame_end) < DECORRELATION_EARLIEST_END)
      fail($sformatf("frame %0d is reported %0d cycles after its last sample, before its decorrelation can end",
                     frame, cycles(irq_rise_time[frame] - frame_end)));
  endtask

  task automatic test_mbist(input bit stuck);
    logic [127:0] status;
    logic [127:0] again;
    logic [15:0]  value;
    string        name;
    int           failing;
    int           address;
    int           length;
    realtime      started;
    failing = -1;
    address = 0;
    if (stuck) begin
      name = "";
      if (!$value$plusargs("stuck_macro=%s", name))
        fail("mbist_stuck needs +stuck_macro");
      failing = macro_number(name);
      void'($value$plusargs("stuck_index=%d", failing));
      void'($value$plusargs("stuck_addr=%d", address));
      if (failing < 0 || failing >= MACROS)
        fail($sformatf("no macro number for %s", name));
    end

    wait (trst_n === 1'b1);
    jtag.idle(1);
    check_idcode("IDCODE after trst_n");
    load_ir(IR_BYPASS);
    check_bypass("BYPASS");
    load_ir(4'b0010);
    check_bypass("unused instruction");

    mbist_start();
    started = jtag.update_time;
    reg_read(REG_STATUS, value);
    if (value[5] !== 1'b1)
      fail($sformatf("STATUS %04h does not show MBIST while it runs", value));
    mbist_wait(status);
    check_mbist_status(status, failing, address);
    length = int'(status[125:110]);
    figure("mbist_cycles", length);
    figure("peak_start_ns", $rtoi(started + 2.0 * TCK_HALF_NS + 32 * period_ns + 0.999));
    figure("peak_end_ns", $rtoi(started + (length - 32) * period_ns));
    if (length < MARCH_CYCLES || length >= 65535)
      fail($sformatf("MBIST run length %0d cycles", length));
    jtag.dr_scan(126, 128'h0, again);
    if (again[125:0] !== status[125:0])
      fail("MBIST_STATUS changed without a new start");

    if (!stuck) begin
      wait_cycles(100);
      reg_read(REG_STATUS, value);
      if (value[5:4] !== 2'b00)
        fail($sformatf("STATUS %04h after MBIST", value));
      expect_zero_reports("after MBIST");
      read_block(REG_OFFSET, 16);
      for (int p = 0; p < 16; p++)
        if (spi.read_words[p] !== 16'h0)
          fail($sformatf("OFFSET%0d reads %04h after MBIST", p, spi.read_words[p]));
      expect_reg(REG_CTRL, CTRL_RESET, "CTRL after MBIST");
      expect_reg(REG_CODE + 15, {10'd0, DEFAULT_CODES[15]}, "CODE15 after MBIST");
    end
  endtask

  // The SRAM models hold the march fault set: A0 to A4 each need one of the
  // elements 1 to 5, B0 to B3 each one background, M has a transition fault
  // and T a stuck bit. B4 is fault-free. Element 0 is needed by every macro,
  // because without it the first reads find unwritten words.
  task automatic test_mbist_faults();
    logic [127:0] status;
    string        set_name;
    int           first_failing [0:MACROS-1];
    first_failing = '{38, 90, 142, 200, 250, 20, 45, 102, 150, -1, 131, 63};
    set_name = "";
    if (!$value$plusargs("sram_faults=%s", set_name) || set_name != "march")
      fail("mbist_faults needs +sram_faults=march");
    wait (trst_n === 1'b1);
    jtag.idle(1);
    check_idcode("IDCODE before MBIST");
    mbist_start();
    mbist_wait(status);
    check_mbist_macros(status, first_failing);
    if (int'(status[125:110]) < MARCH_CYCLES)
      fail($sformatf("MBIST run length %0d cycles", int'(status[125:110])));
  endtask

  // MBIST starts while one frame is processed and the next accumulates. Neither
  // is reported, and the stream replays from its start at the next marker.
  task automatic test_mbist_traffic();
    logic [127:0] status;
    logic [15:0]  value;
    int           touched;
    int           published;
    realtime      restart;
    bit           seen;
    load_case("workload");
    if (case_frames < 2) begin
      fail("the workload case needs two frames");
      return;
    end
    touched = case_frames >= 4 ? 2 : case_frames - 2;
    wait (trst_n === 1'b1);
    jtag.idle(1);
    check_idcode("IDCODE before MBIST");
    chip_reset();
    apply_regs(1'b1);
    adc.looping = 1'b0;
    adc.start();
    for (int f = 0; f < touched; f++)
      next_frame(1'b1, 1'b1, "before MBIST");

    wait_word((touched + 1) * FRAME_WORDS + 700);
    published = seq;
    mbist_start();
    reg_read(REG_STATUS, value);
    if (value[5] !== 1'b1 || value[15:8] !== 8'(published))
      fail($sformatf("STATUS %04h while MBIST runs", value));
    mbist_wait(status);
    check_mbist_status(status, -1, 0);

    reg_read(REG_IRQ, value);
    if (value !== {8'(published), 8'h00})
      fail($sformatf("IRQ reads %04h after MBIST, expected %02h00", value, 8'(published)));
    expect_zero_reports("after MBIST in traffic");

    // Offsets live in T, which MBIST clears, so a case that presets them is
    // written again before the replay.
    if (case_writes_offsets())
      apply_regs(1'b1);
    replay_stream(restart);
    if (adc.frame_ends != touched + 2)
      fail($sformatf("the stream was replayed after %0d frames, not at the marker after MBIST", adc.frame_ends));

    wait_irq(3 * FRAME_CYCLES, seen);
    if (!seen) begin
      fail("no frame published after MBIST");
      return;
    end
    if ($realtime < restart + FRAME_CYCLES * period_ns)
      fail("a frame touched by MBIST was published");
    service_frame(1'b1, 1'b1);
  endtask

  task automatic check_spi_registers();
    logic [15:0] value;

    // read-only and unlisted addresses
    expect_reg(REG_ID, ID_VALUE, "ID");
    reg_write(REG_ID, 16'hFFFF);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    for (int i = 0; i < 10; i++)
      spi.write_words[i] = 16'hFFFF;
    write_block(7'h06, 10);
    read_block(7'h06, 10);
    for (int i = 0; i < 10; i++)
      if (spi.read_words[i] !== 16'h0)
        fail($sformatf("unlisted register %02h reads %04h", 6 + i, spi.read_words[i]));
    for (int i = 0; i < 16; i++)
      spi.write_words[i] = 16'hA5A5;
    write_block(7'h30, 16);
    read_block(7'h30, 16);
    for (int i = 0; i < 16; i++)
      if (spi.read_words[i] !== 16'h0)
        fail($sformatf("unlisted register %02h reads %04h", 48 + i, spi.read_words[i]));
    reg_write(REG_REPORT, 16'h1234);
    expect_reg(REG_REPORT, 16'h0, "REPORT after a write");

    // settings are locked while the correlator is enabled
    reg_write(REG_CTRL, 16'h01FD);
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL fields written while enabled");
    reg_write(REG_CODE, 16'h003F);
    expect_reg(REG_CODE, {10'd0, DEFAULT_CODES[0]}, "CODE0 written while enabled");
    reg_write(REG_PIVOT_FLOOR, 16'h1234);
    expect_reg(REG_PIVOT_FLOOR, FLOOR_RESET, "PIVOT_FLOOR written while enabled");
    reg_write(REG_OFFSET, 16'h1234);
    expect_reg(REG_OFFSET, 16'h0, "OFFSET0 written while enabled");

    // and open once it is disabled
    reg_write(REG_CTRL, 16'h0148);
    expect_reg(REG_CTRL, 16'h0148, "CTRL disable");
    for (int i = 0; i < 4; i++)
      spi.write_words[i] = 16'hFFC0 | 16'(i + 1);
    write_block(REG_CODE, 4);
    read_block(REG_CODE, 5);
    for (int i = 0; i < 5; i++)
      if (spi.read_words[i] !== (i < 4 ? 16'(i + 1) : {10'd0, DEFAULT_CODES[4]}))
        fail($sformatf("CODE%0d reads %04h after a block write", i, spi.read_words[i]));
    reg_write(REG_PIVOT_FLOOR, 16'h1234);
    expect_reg(REG_PIVOT_FLOOR, 16'h1234, "PIVOT_FLOOR");
    spi.write_words[0] = 16'hFFFF;
    spi.write_words[1] = 16'h0123;
    write_block(REG_OFFSET, 2);
    read_block(REG_OFFSET, 2);
    if (spi.read_words[0] !== 16'h3FFF || spi.read_words[1] !== 16'h0123)
      fail($sformatf("OFFSET0 and 1 read %04h %04h", spi.read_words[0], spi.read_words[1]));
    reg_write(REG_CTRL, 16'hFFFC);
    expect_reg(REG_CTRL, 16'h01FC, "CTRL with every field set");
    reg_write(REG_AFE, 16'hFFFF);
    expect_reg(REG_AFE, 16'h007F, "AFE");
    wait_afe(7'h7F, "AFE");

    // addresses wrap from 0x7F to 0x00
    spi.write_words[0] = 16'h1111;
    spi.write_words[1] = 16'h2222;
    spi.write_words[2] = 16'h0148;
    write_block(7'h7F, 3);
    read_block(7'h7E, 4);
    if (spi.read_words[0] !== 16'h0 || spi.read_words[1] !== 16'h0
        || spi.read_words[2] !== ID_VALUE || spi.read_words[3] !== 16'h0148)
      fail($sformatf("wrapping block reads %04h %04h %04h %04h", spi.read_words[0], spi.read_words[1],
                     spi.read_words[2], spi.read_words[3]));

    // incomplete words are discarded
    spi.write_words[0] = 16'h002A;
    spi.transfer({1'b0, REG_CODE + 7'd4}, 1, 20);
    spi.write_words[0] = 16'h002B;
    spi.write_words[1] = 16'h002C;
    spi.transfer({1'b0, REG_CODE + 7'd5}, 2, 30);
    read_block(REG_CODE + 7'd4, 3);
    if (spi.read_words[0] !== {10'd0, DEFAULT_CODES[4]} || spi.read_words[1] !== 16'h002B
        || spi.read_words[2] !== {10'd0, DEFAULT_CODES[6]})
      fail($sformatf("CODE4 to 6 read %04h %04h %04h after cut transfers", spi.read_words[0],
                     spi.read_words[1], spi.read_words[2]));

    // STATUS keeps frame_seq and busy against writes
    reg_write(REG_STATUS, 16'hFFFF);
    reg_read(REG_STATUS, value);
    if (value[15:2] !== 14'd0)
      fail($sformatf("STATUS reads %04h after writing ones", value));
  endtask

  // A write word that ends with spi_cs_n rising at once, or just before the
  // falling edge, is written exactly once.
  task automatic check_cs_rise();
    real rise_ns [0:1];
    rise_ns[0] = 0.0;
    rise_ns[1] = 19.5;
    for (int i = 0; i < 2; i++) begin
      spi.cs_rise_ns = rise_ns[i];
      spi.write_words[0] = 16'h0021 + 16'(i);
      spi.transfer({1'b0, REG_CODE + 7'd9}, 1, 0);
      spi.write_words[0] = 16'h0031 + 16'(i);
      spi.write_words[1] = 16'h0033 + 16'(i);
      spi.transfer({1'b0, REG_CODE + 7'd12}, 2, 0);
      spi.write_words[0] = 16'h0050 + 16'(i);
      spi.transfer({1'b0, REG_AFE}, 1, 0);
      spi.cs_rise_ns = 25.0;
      read_block(REG_CODE + 7'd9, 6);
      if (spi.read_words[0] !== 16'h0021 + 16'(i) || spi.read_words[1] !== {10'd0, DEFAULT_CODES[10]}
          || spi.read_words[3] !== 16'h0031 + 16'(i) || spi.read_words[4] !== 16'h0033 + 16'(i)
          || spi.read_words[5] !== {10'd0, DEFAULT_CODES[14]})
        fail($sformatf("spi_cs_n %0.1f ns after the last edge: CODE9 to 14 read %04h %04h %04h %04h %04h %04h",
                       rise_ns[i], spi.read_words[0], spi.read_words[1], spi.read_words[2],
                       spi.read_words[3], spi.read_words[4], spi.read_words[5]));
      expect_reg(REG_AFE, 16'h0050 + 16'(i), "AFE written with an early spi_cs_n rise");
    end
  endtask

  // rst_n during a transfer keeps the rest of it in reset until spi_cs_n rises.
  task automatic reset_during_transfer(input bit read, input int edge_number, input real delay_ns);
    logic [15:0] value;
    if (read) begin
      fork
        spi.transfer({1'b1, REG_ID}, 3, 0);
        begin
          wait (spi.edge_count == edge_number);
          #(delay_ns);
          pulse_reset(RST_MIN_NS);
        end
      join
      for (int e = edge_number + 2; e <= 64; e++)
        if (spi.sampled[e] !== 1'b0) begin
          fail($sformatf("read cut by rst_n at edge %0d still shifts data at edge %0d", edge_number, e));
          break;
        end
    end else begin
      spi.write_words[0] = 16'h0055;
      spi.write_words[1] = 16'h0066;
      fork
        spi.transfer({1'b0, REG_AFE}, 2, 0);
        begin
          wait (spi.edge_count == edge_number);
          #(delay_ns);
          pulse_reset(RST_MIN_NS);
        end
      join
      expect_reg(REG_AFE, 16'h0, $sformatf("AFE after rst_n at write edge %0d", edge_number));
    end
    reg_write(REG_AFE, 16'h002A);
    reg_read(REG_AFE, value);
    if (value !== 16'h002A)
      fail($sformatf("AFE reads %04h in the transfers after rst_n cut one", value));
    expect_reg(REG_ID, ID_VALUE, "ID after rst_n cut a transfer");
  endtask

  // A clear naming the pending frame is aimed at the core cycle of the next
  // publication, and at the cycles on either side of it. Latency is fixed
  // without report reads, so the publication is predicted from the last one,
  // and the delay from spi_cs_n to the clear is measured once at the same
  // phase of core_clk. A clear one cycle early gives a low pulse of 8 cycles
  // and one in the same cycle gives none, which shows that the aim was exact.
  task automatic irq_clear_race();
    int          offsets [0:2];
    realtime     phase;
    realtime     start;
    realtime     lag;
    realtime     first_rise;
    realtime     predicted;
    real         early;
    int          falls;
    logic [15:0] value;
    offsets[0] = -1;
    offsets[1] = 0;
    offsets[2] = 1;

    // spi_cs_n at a phase that puts the write's last edge mid-cycle
    phase = 0.5 - (47.0 * spi.half_period_ns / period_ns - $floor(47.0 * spi.half_period_ns / period_ns));
    phase = (phase - $floor(phase)) * period_ns;

    // clear delay, from spi_cs_n falling to irq falling
    next_frame(1'b0, 1'b0, "race setup");
    wait_cycles(16);
    @(posedge core_clk);
    #(phase);
    start = $realtime;
    reg_write(REG_IRQ, {8'(seq), 8'h00});
    wait_irq_low(48, "race setup");
    lag = irq_fall_time - start;

    next_frame(1'b0, 1'b0, "race setup");
    first_rise = irq_rise_time[(irq_rises + 255) % 256];
    for (int i = 0; i < 3; i++) begin
      predicted = first_rise + (i + 1) * FRAME_CYCLES * period_ns;
      falls = irq_falls;
      wait_until(predicted + offsets[i] * period_ns - lag);
      reg_write(REG_IRQ, {8'(seq), 8'h00});
      wait_until(predicted + 40 * period_ns);
      seq++;
      stream_frame++;
      reg_read(REG_IRQ, value);
      if (irq !== 1'b1 || value !== {8'(seq), 8'h01})
        fail($sformatf("clear %0d cycles from a publication: irq %b, IRQ reads %04h, expected %02h01",
                       offsets[i], irq, value, 8'(seq)));
      early = (irq_fall_time - predicted) / period_ns - offsets[i];
      if (offsets[i] < 0 && (irq_falls != falls + 1 || early > 0.25 || early < -0.25))
        fail($sformatf("clear %0d cycles before a publication: %0d irq falls, the last %0.2f cycles from it",
                       -offsets[i], irq_falls - falls, (irq_fall_time - predicted) / period_ns));
      if (offsets[i] >= 0 && irq_falls != falls)
        fail($sformatf("clear %0d cycles from a publication: irq fell %0.2f cycles from it",
                       offsets[i], (irq_fall_time - predicted) / period_ns));
      note($sformatf("clear %0d cycles from a publication, %0.1f ns after spi_cs_n: %0d irq falls",
                     offsets[i], lag, irq_falls - falls));
    end

    // the publications kept their period through the race
    acknowledge(8'(seq));
    next_frame(1'b0, 1'b1, "after the race");
    if (cycles(irq_rise_time[(irq_rises + 255) % 256] - first_rise) != 4 * FRAME_CYCLES)
      fail($sformatf("frame published %0d cycles after the race began, expected %0d",
                     cycles(irq_rise_time[(irq_rises + 255) % 256] - first_rise), 4 * FRAME_CYCLES));
  endtask
  task automatic test_spi();
    logic [15:0] value;
    int          earlier;

    // the first transfer after reset is a write
    @(posedge adc_clk);
    #(0.1 * random_range(1, 299));
    pulse_reset(RST_MIN_NS);
    reg_write(REG_AFE, 16'h005A);
    expect_reg(REG_AFE, 16'h005A, "first write after rst_n");
    wait_afe(7'h5A, "first write after rst_n");

    // A write whose spi_cs_n falls in the same instant as rst_n rises did not
    // overlap the reset, so the hold latch must not keep it in reset.
    pulse_reset(RST_MIN_NS);
    spi.ready_time = $realtime;
    reg_write(REG_AFE, 16'h0033);
    expect_reg(REG_AFE, 16'h0033, "write starting as rst_n rises");

    check_spi_registers();
    check_cs_rise();
    reset_during_transfer(1'b0, 12, 10.0);
    reset_during_transfer(1'b1, 20, 10.0);

    // irq clears against frame_seq
    load_case("workload");
    chip_reset();
    apply_regs(1'b1);
    adc.looping = 1'b1;
    adc.start();
    next_frame(1'b1, 1'b0, "first frame");
    reg_write(REG_IRQ, {8'(seq - 1), 8'h00});
    reg_write(REG_IRQ, {8'(seq + 1), 8'h00});
    wait_cycles(40);
    reg_read(REG_IRQ, value);
    if (irq !== 1'b1 || value !== {8'(seq), 8'h01})
      fail($sformatf("a clear naming another frame changed IRQ to %04h, irq %b", value, irq));
    acknowledge(8'(seq));

    // a slow read spans frames and returns one of them whole
    next_frame(1'b1, 1'b1, "frame before the slow read");
    earlier = seq;
    spi.half_period_ns = 250.0;
    read_reports();
    spi.half_period_ns = 25.0;
    compare_held("report read at 2 MHz");
    reg_read(REG_IRQ, value);
    if (int'(value[15:8]) - earlier < 2)
      fail($sformatf("only %0d frames published during the slow read", int'(value[15:8]) - earlier));
    seq = value[15:8];
    stream_frame = seq;
    read_reports();
    if (stream_frame <= case_frames)
      compare_reports(stream_frame - 1, "reports after the slow read");
    acknowledge(8'(seq));

    irq_clear_race();
    reg_read(REG_STATUS, value);
    if (value[3:2] !== 2'b00)
      fail($sformatf("STATUS %04h after the SPI traffic", value));
  endtask

  task automatic test_resets();
    logic [15:0]  value;
    logic [127:0] scan;
    logic         unused;
    realtime      restart;
    bit           seen;

    // both resets at minimum length from the start, with an access right after each
    fork
      check_reset_values("after power-up");
      begin
        wait (trst_n === 1'b1);
        jtag.idle(1);
        check_idcode("first IDCODE after power-up");
      end
    join

    // rst_n alone in traffic
    load_case("workload");
    apply_regs(1'b1);
    adc.looping = 1'b1;
    adc.start();
    next_frame(1'b1, 1'b1, "before rst_n");
    wait_word(2 * FRAME_WORDS + 3000);
    #(0.1 * random_range(1, 299));
    pulse_reset(RST_MIN_NS);
    reg_write(REG_AFE, 16'h0015);
    expect_reg(REG_AFE, 16'h0015, "first write after rst_n in traffic");
    if (irq !== 1'b0)
      fail("irq high after rst_n");
    expect_reg(REG_IRQ, 16'h0, "IRQ after rst_n");
    expect_reg(REG_CTRL, CTRL_RESET, "CTRL after rst_n");
    expect_zero_reports("after rst_n");
    apply_regs(1'b1);
    replay_stream(restart);
    next_frame(1'b1, 1'b1, "after rst_n");
    if (irq_rise_time[(irq_rises + 255) % 256] < restart + FRAME_CYCLES * period_ns)
      fail("a frame from before rst_n was published");

    // soft reset while one frame is processed and the next accumulates
    wait_word(2 * FRAME_WORDS + 2000);
    reg_write(REG_CTRL, ctrl_shadow | SOFT_RESET);
    datapath_cleared();
    expect_reg(REG_CTRL, ctrl_shadow, "CTRL after soft reset");
    expect_reg(REG_IRQ, 16'h0, "IRQ after soft reset");
    expect_zero_reports("after soft reset");
    reg_read(REG_STATUS, value);
    if (value[15:4] !== 12'd0)
      fail($sformatf("STATUS %04h after soft reset", value));
    if (irq !== 1'b0)
      fail("irq high after soft reset");
    apply_regs(1'b1);
    replay_stream(restart);
    wait_irq(3 * FRAME_CYCLES, seen);
    if (!seen)
      fail("no frame published after soft reset");
    else begin
      if ($realtime < restart + FRAME_CYCLES * period_ns)
        fail("a frame from before the soft reset was published");
      service_frame(1'b1, 1'b1);
    end
    adc.stop();

    // trst_n alone, in Shift-DR
    load_ir(IR_BYPASS);
    jtag.step(1'b1, 1'b0, 1'b0, unused);
    jtag.step(1'b0, 1'b0, 1'b0, unused);
    jtag.step(1'b0, 1'b0, 1'b0, unused);
    jtag.step(1'b0, 1'b1, 1'b1, unused);
    #(0.5 * random_range(1, 199));
    pulse_trst(TRST_MIN_NS);
    jtag.idle(1);
    check_idcode("first IDCODE after trst_n");

    // five cycles of tms high reset the TAP, rst_n does not
    load_ir(IR_BYPASS);
    jtag.reset_by_tms();
    check_idcode("IDCODE after the tms reset");
    load_ir(IR_BYPASS);
    pulse_reset(RST_MIN_NS);
    check_bypass("BYPASS across rst_n");
    load_ir(IR_IDCODE);

    // spi_cs_n ends cut transfers
    reg_write(REG_AFE, 16'h0015);
    spi.write_words[0] = 16'h006B;
    spi.transfer({1'b0, REG_AFE}, 1, 20);
    expect_reg(REG_AFE, 16'h0015, "AFE after a cut write");
    spi.transfer({1'b1, REG_ID}, 2, 25);
    read_block(REG_ID, 2);
    if (spi.read_words[0] !== ID_VALUE || spi.read_words[1] !== CTRL_RESET)
      fail($sformatf("read after a cut read returns %04h %04h", spi.read_words[0], spi.read_words[1]));

    // rst_n inside the soft reset, with trst_n
    fork
      reg_write(REG_CTRL, CTRL_RESET | SOFT_RESET);
      begin
        wait (spi.edge_count == 24);
        #(4 * period_ns + 0.3);
        fork
          pulse_trst(TRST_MIN_NS);
        join_none
        pulse_reset(RST_MIN_NS);
      end
    join
    check_reset_values("after rst_n in a soft reset");
    jtag.idle(1);
    check_idcode("IDCODE after trst_n with rst_n");

    // test mode holds afe_ctrl[6] outside the scan outputs
    reg_write(REG_AFE, 16'h0040);
    wait_afe(7'h40, "AFE before test mode");
    test_mode = 1'b1;
    wait_cycles(40);
    if (afe_ctrl[6] !== 1'b1)
      fail("afe_ctrl[6] lost the AFE value in test mode");
    test_mode = 1'b0;
    wait_cycles(4);
    fork
      pulse_trst(TRST_MIN_NS);
    join_none
    pulse_reset(RST_MIN_NS);
    expect_reg(REG_ID, ID_VALUE, "ID after test mode");
    wait (trst_n === 1'b1);
    jtag.idle(1);
    check_idcode("IDCODE after test mode");

    // a marker at the first adc edges after rst_n is not taken
    first_words_after_reset();
  endtask

  // TEST MODE
  // Captures MBIST_STATUS and shifts out its done bit alone, which keeps a
  // poll to six tck cycles.
  task automatic poll_mbist_done(output logic done, output longint capture_cycle);
    logic unused;
    jtag.step(1'b1, 1'b0, 1'b0, unused);
    jtag.step(1'b0, 1'b0, 1'b0, unused);
    jtag.step(1'b0, 1'b0, 1'b0, unused);
    capture_cycle = core_cycles;
    jtag.step(1'b1, 1'b0, 1'b1, done);
    jtag.step(1'b1, 1'b0, 1'b0, unused);
    jtag.step(1'b0, 1'b0, 1'b0, unused);
  endtask

  // A run through the TAP that must pass every macro within MBIST_LIMIT core
  // cycles from the start to the first poll that sees done.
  task automatic mbist_timed_run(input string label, output int run_length);
    logic [127:0] unused;
    logic [127:0] status;
    logic         done;
    longint       start_cycle;
    longint       done_cycle;
    load_ir(IR_MBIST_START);
    jtag.dr_scan(1, 128'h1, unused);
    start_cycle = core_cycles;
    load_ir(IR_MBIST_STATUS);
    do
      poll_mbist_done(done, done_cycle);
    while (done !== 1'b1 && done_cycle - start_cycle < 2 * MBIST_LIMIT);
    jtag.dr_scan(126, 128'h0, status);
    check_mbist_status(status, -1, 0);
    run_length = int'(status[125:110]);
    figure($sformatf("%s_cycles", label), done_cycle - start_cycle);
    if (done !== 1'b1)
      fail($sformatf("%s: MBIST not done %0d core cycles after the start", label, done_cycle - start_cycle));
    else if (done_cycle - start_cycle > MBIST_LIMIT)
      fail($sformatf("%s: MBIST takes %0d core cycles from start to done, more than %0d", label,
                     done_cycle - start_cycle, MBIST_LIMIT));
    if (run_length < MARCH_CYCLES || run_length > done_cycle - start_cycle)
      fail($sformatf("%s: MBIST reports a run of %0d core cycles", label, run_length));
  endtask

  // Scan at the pins: test_mode high, scan_en low for one capture cycle in
  // every 64, the clocks running and the lane stream on the scan inputs. It is
  // entered in reset and left in reset, with spi_cs_n high.
  task automatic scan_phase(input int cycle_count);
    rst_n = 1'b0;
    #(RST_MIN_NS);
    test_mode = 1'b1;
    scan_en = 1'b1;
    wait_cycles(2);
    rst_n = 1'b1;
    load_case("workload");
    adc.looping = 1'b1;
    adc.start();
    for (int k = 0; k < cycle_count; k++) begin
      @(negedge core_clk);
      scan_en = k % 64 != 63;
    end
    adc.stop();
    @(negedge core_clk);
    rst_n = 1'b0;
    trst_n = 1'b0;
    wait_cycles(2);
    test_mode = 1'b0;
    scan_en = 1'b0;
    fork
      pulse_trst(TRST_MIN_NS);
    join_none
    #(RST_MIN_NS);
    release_reset();
    wait (trst_n === 1'b1);
    jtag.idle(1);
  endtask

  // MBIST after a scan phase, then a run started with test_mode high, which
  // fails every macro at address 0, then a run with test_mode low.
  task automatic test_test_mode();
    logic [127:0] status;
    logic         unused;
    int           run_length;
    int           first_failing [0:MACROS-1];
    longint       rise_cycle;

    wait (trst_n === 1'b1);
    jtag.idle(1);
    scan_phase(4096);
    check_idcode("IDCODE after scan");
    mbist_timed_run("mbist_after_scan", run_length);

    // MBIST_START in Shift-DR as test_mode rises, with the correlator disabled
    reg_write(REG_CTRL, CTRL_RESET & ~16'h0001);
    wait_cycles(100);
    load_ir(IR_MBIST_START);
    jtag.step(1'b1, 1'b0, 1'b0, unused);
    jtag.step(1'b0, 1'b0, 1'b0, unused);
    jtag.step(1'b0, 1'b0, 1'b0, unused);
    @(negedge tck);
    test_mode = 1'b1;
    rise_cycle = core_cycles;
    while (core_cycles - rise_cycle < run_length + 1000)
      wait_cycles(16);
    test_mode = 1'b0;
    jtag.idle(1);
    load_ir(IR_MBIST_STATUS);
    jtag.dr_scan(126, 128'h0, status);
    note($sformatf("MBIST_STATUS %032h after a run started with test_mode high", status[125:0]));
    if (status[13:0] !== 14'h3FFD)
      fail($sformatf("MBIST_STATUS bits 13:0 read %04h after a run with test_mode high, expected 3ffd",
                     status[13:0]));
    for (int m = 0; m < MACROS; m++)
      first_failing[m] = 0;
    check_mbist_macros(status, first_failing);
    if (int'(status[125:110]) != run_length)
      fail($sformatf("MBIST reports a run of %0d core cycles with test_mode high, %0d with it low",
                     int'(status[125:110]), run_length));

    mbist_timed_run("mbist_after_test_mode", run_length);
  endtask

  // The receivers skip the first two adc_clk edges after rst_n rises, so a
  // frame whose marker comes at one of them is lost and the next one counts.
  task automatic first_words_after_reset();
    realtime released;
    int      first_irq;
    load_case("workload");
    adc.looping = 1'b1;
    adc.stop();
    @(posedge adc_clk);
    #1.0;
    rst_n = 1'b0;
    @(posedge adc_clk);
    @(posedge adc_clk);
    #5.0;
    release_reset();
    released = $realtime;
    adc.start();
    first_irq = irq_rises;
    while (irq_rises == first_irq && $realtime < released + (2 * FRAME_CYCLES + LATENCY_LIMIT + 2048) * period_ns)
      wait_cycles(16);
    if (irq_rises == first_irq)
      fail("no frame reported after a marker at the first adc edges after rst_n");
    else if (irq_rise_time[first_irq % 256] < released + 2 * FRAME_CYCLES * period_ns)
      fail($sformatf("a frame reported %0d cycles after rst_n: the marker at the first adc edges was taken",
                     cycles(irq_rise_time[first_irq % 256] - released)));
    adc.stop();
  endtask

  task automatic test_reset_sweep();
    int          first;
    int          positions [0:3];
    int          read_edges [0:2];
    logic [15:0] value;
    realtime     restart;

    // rst_n against the lane FIFO handshake, in half core cycles after adc_clk
    first = seed % 8;
    positions[0] = first;
    positions[1] = (first + 3) % 8;
    positions[2] = (first + 5) % 8;
    positions[3] = (first + 6) % 8;
    load_case("workload");
    apply_regs(1'b1);
    adc.looping = 1'b1;
    adc.start();
    for (int i = 0; i < 4; i++) begin
      wait_word(adc.sent - adc.sent % FRAME_WORDS + FRAME_WORDS + 1500);
      @(posedge adc_clk);
      #(positions[i] * period_ns / 2.0 + 0.1);
      pulse_reset(RST_MIN_NS);
      reg_write(REG_AFE, 16'h0010 + 16'(positions[i]));
      expect_reg(REG_AFE, 16'h0010 + 16'(positions[i]), "first write after rst_n");
      if (irq !== 1'b0)
        fail("irq high after rst_n");
      apply_regs(1'b1);
      replay_stream(restart);
      next_frame(1'b1, 1'b1, $sformatf("rst_n %0d half cycles after adc_clk", positions[i]));
      if (irq_rise_time[(irq_rises + 255) % 256] < restart + FRAME_CYCLES * period_ns)
        fail("a frame from before rst_n was published");
    end
    adc.stop();

    // rst_n along a write word and across the request handshake
    for (int e = 1; e <= 25; e += 4)
      reset_during_transfer(1'b0, e, 10.0);
    reset_during_transfer(1'b0, 24, 0.0);
    for (int j = 0; j < 6; j++)
      reset_during_transfer(1'b0, 24, 0.1 + j * period_ns);
    read_edges[0] = 9;
    read_edges[1] = 17;
    read_edges[2] = 30;
    for (int i = 0; i < 3; i++)
      reset_during_transfer(1'b1, read_edges[i], 10.0);

    // trst_n against tck
    for (int i = 0; i < 4; i++) begin
      load_ir(IR_BYPASS);
      @(posedge tck);
      #(0.1 + 25.0 * i);
      pulse_trst(TRST_MIN_NS);
      jtag.idle(1);
      check_idcode($sformatf("IDCODE after trst_n %0d ns from tck", 25 * i));
    end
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
    note($sformatf("test %s seed %0d core period %0.3f ns adc phase %0.1f ns", test_name, seed, period_ns, adc_phase_ns));

    fork
      begin
        #(watchdog_ns);
        fail("watchdog");
        finish_run();
      end
    join_none

    power_up();
    if (test_name == "workload")
      test_workload();
    else if (test_name == "mbist")
      test_mbist(1'b0);
    else if (test_name == "mbist_stuck")
      test_mbist(1'b1);
    else if (test_name == "mbist_traffic")
      test_mbist_traffic();
    else if (test_name == "mbist_faults")
      test_mbist_faults();
    else if (test_name == "singular") begin
      run_case("singular_a");
      run_case("singular_b");
      run_case("singular_c");
    end else if (test_name == "split_carry" || test_name == "edges" || test_name == "markers")
      run_case(test_name);
    else if (test_name == "resets")
      test_resets();
    else if (test_name == "reset_sweep")
      test_reset_sweep();
    else if (test_name == "spi")
      test_spi();
    else if (test_name == "test_mode")
      test_test_mode();
    else
      fail($sformatf("no test named %s", test_name));
    finish_run();
  end

endmodule
