`timescale 1ns/1ps

module lockstep_offset_tracker_tb;

  localparam int EPISODES   = 9;
  localparam int LAST_WORD  = 8191;
  localparam int DIV_CYCLES = 41;

  // CLOCK AND INPUTS

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        init = 1'b0;
  logic [95:0] code = '0;
  logic [2:0]  gain = '0;
  logic        track = 1'b1;
  logic        offset_we = 1'b0;
  logic [3:0]  offset_pen = '0;
  logic [13:0] offset_value = '0;
  logic        smp_valid = 1'b0;
  logic [6:0]  smp_elec = '0;
  logic [5:0]  smp_chip = '0;
  logic [11:0] smp_data = '0;
  logic        frame_start = 1'b0;
  logic        frame_end = 1'b0;
  logic        loop_start;
  logic        peak_we = 1'b0;
  logic [3:0]  peak_pen = '0;
  logic [6:0]  peak_elec = '0;
  logic        t_gnt;
  logic [63:0] t_rdata = '0;
  logic        div_done = 1'b0;
  logic [23:0] div_quo = '0;
  logic        div_zero = 1'b0;

  always #3.75 clk = !clk;

  // REFERENCE AND NEW UNIT

  logic        ref_loop_done, new_loop_done;
  logic        ref_t_req, new_t_req;
  logic        ref_t_we, new_t_we;
  logic [5:0]  ref_t_addr, new_t_addr;
  logic [63:0] ref_t_wdata, new_t_wdata;
  logic        ref_div_start, new_div_start;
  logic [39:0] ref_div_num, new_div_num;
  logic [23:0] ref_div_den, new_div_den;

  offset_tracker_reference u_ref (
    .clk          (clk),
    .rst_n        (rst_n),
    .init         (init),
    .code         (code),
    .gain         (gain),
    .track        (track),
    .offset_we    (offset_we),
    .offset_pen   (offset_pen),
    .offset_value (offset_value),
    .smp_valid    (smp_valid),
    .smp_elec     (smp_elec),
    .smp_chip     (smp_chip),
    .smp_data     (smp_data),
    .frame_start  (frame_start),
    .frame_end    (frame_end),
    .loop_start   (loop_start),
    .loop_done    (ref_loop_done),
    .peak_we      (peak_we),
    .peak_pen     (peak_pen),
    .peak_elec    (peak_elec),
    .t_req        (ref_t_req),
    .t_we         (ref_t_we),
    .t_addr       (ref_t_addr),
    .t_wdata      (ref_t_wdata),
    .t_gnt        (t_gnt),
    .t_rdata      (t_rdata),
    .div_start    (ref_div_start),
    .div_num      (ref_div_num),
    .div_den      (ref_div_den),
    .div_done     (div_done),
    .div_quo      (div_quo),
    .div_zero     (div_zero)
  );

  offset_tracker u_new (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .init         (init),
    .code         (code),
    .gain         (gain),
    .track        (track),
    .offset_we    (offset_we),
    .offset_pen   (offset_pen),
    .offset_value (offset_value),
    .smp_valid    (smp_valid),
    .smp_elec     (smp_elec),
    .smp_chip     (smp_chip),
    .smp_data     (smp_data),
    .frame_start  (frame_start),
    .frame_end    (frame_end),
    .loop_start   (loop_start),
    .loop_done    (new_loop_done),
    .peak_we      (peak_we),
    .peak_pen     (peak_pen),
    .peak_elec    (peak_elec),
    .t_req        (new_t_req),
    .t_we         (new_t_we),
    .t_addr       (new_t_addr),
    .t_wdata      (new_t_wdata),
    .t_gnt        (t_gnt),
    .t_rdata      (t_rdata),
    .div_start    (new_div_start),
    .div_num      (new_div_num),
    .div_den      (new_div_den),
    .div_done     (div_done),
    .div_quo      (div_quo),
    .div_zero     (div_zero)
  );

  // COMPARE

  int mismatches = 0;
  int cycles = 0;

  always @(negedge clk) begin
    cycles++;
    if ({ref_loop_done, ref_t_req, ref_t_we, ref_t_addr, ref_t_wdata, ref_div_start, ref_div_num, ref_div_den}
        !== {new_loop_done, new_t_req, new_t_we, new_t_addr, new_t_wdata, new_div_start, new_div_num, new_div_den}) begin
      mismatches++;
      if (mismatches <= 5) begin
        $display("mismatch at %0t: loop_done %b/%b t_req %b/%b t_we %b/%b t_addr %h/%h t_wdata %h/%h div_start %b/%b div_num %h/%h div_den %h/%h",
                 $time, ref_loop_done, new_loop_done, ref_t_req, new_t_req, ref_t_we, new_t_we,
                 ref_t_addr, new_t_addr, ref_t_wdata, new_t_wdata, ref_div_start, new_div_start,
                 ref_div_num, new_div_num, ref_div_den, new_div_den);
      end
    end
  end

  // CASES
  // Port counts of the cases that the latch arrays depend on, so that a run
  // shows it reached them

  int peak_on_start = 0;
  int peak_after_start = 0;
  int loop_writes = 0;
  int offset_writes = 0;
  int frame_ends = 0;
  logic start_seen = 1'b0;

  always @(posedge clk) begin
    start_seen <= frame_start;
    if (rst_n && !init) begin
      peak_on_start += int'(peak_we && frame_start);
      peak_after_start += int'(peak_we && start_seen && !frame_start);
      loop_writes += int'(t_gnt && ref_t_we && ref_t_addr[1:0] == 2'd0);
      offset_writes += int'(offset_we);
      frame_ends += int'(frame_end);
    end
  end

  // T PORT
  // Other units win the port at random, and read data returns two cycles
  // after the grant. Other cycles carry random data, as other units' reads
  // also land there.

  logic [63:0] t_mem [64];
  logic        grant_open = 1'b0;
  logic        port_blocked = 1'b0;
  logic        read_1 = 1'b0;
  logic [63:0] data_1 = '0;

  assign t_gnt = ref_t_req && grant_open && !port_blocked && !init;

  initial begin
    for (int word = 0; word < 64; word++) begin
      t_mem[word] = {$urandom, $urandom};
    end
  end

  always @(posedge clk) begin
    grant_open <= $urandom_range(99) < 75;
    read_1 <= t_gnt && !ref_t_we;
    data_1 <= t_mem[ref_t_addr];
    t_rdata <= read_1 ? data_1 : {$urandom, $urandom};
    if (t_gnt && ref_t_we) begin
      t_mem[ref_t_addr] <= ref_t_wdata;
    end else if (!t_gnt && $urandom_range(99) < 2) begin
      t_mem[$urandom_range(63)] <= {$urandom, $urandom};
    end
  end

  // DIVIDER

  int div_count = 0;

  always @(posedge clk) begin
    div_done <= 1'b0;
    if (!rst_n) begin
      div_count <= 0;
    end else if (ref_div_start) begin
      div_count <= DIV_CYCLES;
    end else if (div_count == 1) begin
      div_count <= 0;
      div_done <= 1'b1;
      div_zero <= $urandom_range(9) == 0;
      case ($urandom_range(3))
        0: div_quo <= {$urandom} - 24'd128;
        1: div_quo <= 24'($signed($urandom_range(511)) - 128);
        default: div_quo <= 24'($urandom_range(300));
      endcase
    end else if (div_count != 0) begin
      div_count <= div_count - 1;
    end
  end

  // CORRELATOR
  // A word issues at most every fourth cycle. A marker can restart the frame
  // at any word, which is how a frame starts off the grid.

  logic        stream_on = 1'b0;
  logic        restart_now = 1'b0;
  int          word_pos = 0;
  int          since_issue = 4;
  logic [4:0]  end_pipe = '0;
  logic        running = 1'b0;

  function automatic logic [6:0] pick_electrode();
    case ($urandom_range(7))
      0: return 7'd127;
      1: return 7'd0;
      2: return 7'(4 * $urandom_range(3));
      default: return 7'($urandom_range(127));
    endcase
  endfunction

  always @(posedge clk) begin
    logic issue;
    logic restart;
    issue = 1'b0;
    restart = 1'b0;
    if (!rst_n) begin
      running <= 1'b0;
      word_pos <= 0;
      since_issue <= 4;
      end_pipe <= '0;
    end else begin
      if (stream_on && since_issue >= 3 && ($urandom_range(99) < 85 || restart_now)) begin
        issue = 1'b1;
        restart = restart_now || !running || word_pos == 0 || $urandom_range(20000) == 0;
      end
      since_issue <= issue ? 0 : since_issue + 1;
      if (!stream_on) begin
        running <= 1'b0;
      end else if (issue) begin
        running <= 1'b1;
      end
      if (issue) begin
        smp_elec <= restart ? 7'd0 : 7'(word_pos);
        smp_chip <= restart ? 6'd0 : 6'(word_pos >> 7);
        smp_data <= 12'($urandom);
        word_pos <= restart ? 1 : (word_pos == LAST_WORD ? 0 : word_pos + 1);
      end
      end_pipe <= {end_pipe[3:0], issue && !restart && word_pos == LAST_WORD};
    end
    smp_valid <= issue;
    frame_start <= issue && restart;
    frame_end <= end_pipe[3];
  end

  // SEQUENCER
  // The loop update starts at the end of a valid frame while processing is
  // idle. Decorrelation follows 8,192 to 10,424 cycles after the frame end,
  // and the position unit then writes the 16 peaks at least four cycles apart.

  logic frame_valid = 1'b0;
  logic processing = 1'b0;
  logic peaks_due = 1'b0;

  assign loop_start = frame_end && frame_valid && !processing && !init;

  always @(posedge clk) begin
    frame_valid <= $urandom_range(9) != 0;
  end

  initial begin
    forever begin
      @(posedge clk);
      if (loop_start) begin
        processing <= 1'b1;
        fork
          begin
            repeat ($urandom_range(10424, 8192)) @(posedge clk);
            peaks_due <= 1'b1;
            @(posedge clk);
            wait (!peaks_due);
            repeat ($urandom_range(2000, 100)) @(posedge clk);
            processing <= 1'b0;
          end
        join_none
      end
    end
  end

  // POSITION UNIT PEAKS
  // A peak is often placed on a frame start or just after one. The peak
  // write can also stay high for some cycles, as when the position clock
  // stops under it.

  task automatic write_peak(input logic [3:0] pen, input logic [6:0] elec, input int hold);
    peak_we <= 1'b1;
    peak_pen <= pen;
    peak_elec <= elec;
    repeat (hold) @(posedge clk);
    peak_we <= 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (peaks_due) begin
        for (int pen = 0; pen < 16; pen++) begin
          case ($urandom_range(5))
            0: begin
              restart_now <= 1'b1;
              wait (since_issue >= 3);
              @(posedge clk);
              restart_now <= 1'b0;
              write_peak(4'(pen), pick_electrode(), 1);
            end
            1: begin
              restart_now <= 1'b1;
              wait (since_issue >= 3);
              @(posedge clk);
              restart_now <= 1'b0;
              @(posedge clk);
              write_peak(4'(pen), pick_electrode(), 1);
            end
            2: write_peak(4'(pen), pick_electrode(), $urandom_range(6, 2));
            default: write_peak(4'(pen), pick_electrode(), 1);
          endcase
          repeat ($urandom_range(40, 3)) @(posedge clk);
        end
        peaks_due <= 1'b0;
      end
    end
  end

  // EPISODES

  task automatic reset_unit(input int cycles);
    stream_on <= 1'b0;
    #($urandom_range(7000) / 1000.0);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic init_unit();
    init <= 1'b1;
    repeat ($urandom_range(90, 64)) @(posedge clk);
    init <= 1'b0;
  endtask

  task automatic configure();
    stream_on <= 1'b0;
    wait (!processing);
    repeat (1500) @(posedge clk);
    for (int pen = 0; pen < 16; pen++) begin
      code[6*pen +: 6] <= 6'($urandom);
    end
    gain <= 3'($urandom);
    track <= $urandom_range(5) != 0;
    repeat ($urandom_range(8, 2)) begin
      repeat ($urandom_range(200, 20)) @(posedge clk);
      offset_we <= 1'b1;
      offset_pen <= 4'($urandom);
      offset_value <= 14'($urandom);
      @(posedge clk);
      offset_we <= 1'b0;
    end
    repeat (50) @(posedge clk);
  endtask

  task automatic halt();
    stream_on <= 1'b0;
    port_blocked <= 1'b1;
    if ($urandom_range(1) == 1) begin
      peak_we <= 1'b1;
      peak_pen <= 4'($urandom);
      peak_elec <= pick_electrode();
    end
    repeat ($urandom_range(400, 50)) @(posedge clk);
    port_blocked <= 1'b0;
    init <= 1'b1;
    @(posedge clk);
    peak_we <= 1'b0;
    repeat ($urandom_range(90, 64)) @(posedge clk);
    init <= 1'b0;
  endtask

  task automatic stream(input int frames);
    stream_on <= 1'b1;
    repeat (frames) begin
      @(posedge clk);
      wait (frame_end);
    end
    repeat ($urandom_range(3000)) @(posedge clk);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    init_unit();
    configure();
    stream(2);
    for (int episode = 0; episode < EPISODES; episode++) begin
      case ($urandom_range(4))
        0: begin
          reset_unit($urandom_range(4, 1));
          init_unit();
          configure();
        end
        1: halt();
        2: configure();
        default: ;
      endcase
      stream(1);
    end
    repeat (20) @(posedge clk);
    $display("cases: %0d peak writes on a frame start, %0d the cycle after, %0d loop writes, %0d offset writes, %0d frame ends",
             peak_on_start, peak_after_start, loop_writes, offset_writes, frame_ends);
    if (mismatches == 0) begin
      $display("LOCKSTEP PASS, %0d cycles", cycles);
    end else begin
      $display("LOCKSTEP FAIL, %0d mismatches in %0d cycles", mismatches, cycles);
      $error("lockstep mismatch");
    end
    $finish;
  end

endmodule
