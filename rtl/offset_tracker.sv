// Early and late sums at each pen's peak electrode, and the offset loop update.
module offset_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init,
  input  logic [95:0] code,
  input  logic [2:0]  gain,
  input  logic        track,
  input  logic        offset_we,
  input  logic [3:0]  offset_pen,
  input  logic [13:0] offset_value,
  input  logic        smp_valid,
  input  logic [6:0]  smp_elec,
  input  logic [5:0]  smp_chip,
  input  logic [11:0] smp_data,
  input  logic        frame_start,
  input  logic        frame_end,
  input  logic        loop_start,
  output logic        loop_done,
  input  logic        peak_we,
  input  logic [3:0]  peak_pen,
  input  logic [6:0]  peak_elec,
  output logic        t_req,
  output logic        t_we,
  output logic [5:0]  t_addr,
  output logic [63:0] t_wdata,
  input  logic        t_gnt,
  input  logic [63:0] t_rdata,
  output logic        div_start,
  output logic [39:0] div_num,
  output logic [23:0] div_den,
  input  logic        div_done,
  input  logic [23:0] div_quo,
  input  logic        div_zero
);

  typedef enum logic [1:0] {
    TAG_RMW,
    TAG_OFFSET,
    TAG_SUMS,
    TAG_LOOP_WRITE
  } tag_t;

  typedef enum logic [1:0] {
    RMW_IDLE,
    RMW_READ,
    RMW_WAIT,
    RMW_WRITE
  } rmw_state_t;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_OFFSET,
    FETCH_SUMS,
    FETCH_WAIT
  } fetch_state_t;

  // PEAKS AND WHOLE-CHIP DELAYS

  logic [15:0][6:0] next_peak;
  logic [15:0]      next_peak_we;
  logic [6:0]       next_peak_data;
  logic             peak_write;
  logic             peak_defer;     // write held back from a frame start
  logic [3:0]       defer_pen;
  logic [6:0]       defer_elec;
  logic [6:0]       peak [16];
  logic [15:0][5:0] k;
  logic [15:0]      k_we;
  logic             k_loop_write;   // write_pen and write_offset are new
  logic             k_offset_write;
  logic [3:0]       k_pen;
  logic [5:0]       k_data;

  // SAMPLE CAPTURE

  logic        smp_valid_q;
  logic [6:0]  smp_elec_q;
  logic [5:0]  smp_chip_q;
  logic [11:0] smp_data_q;
  logic [15:0][11:0] latch;
  logic [15:0]       latch_we;
  logic [15:0][11:0] snap;
  logic [15:0][11:0] snap_data;
  logic [5:0]  snap_chip;
  logic        snap_now;

  // SUM UPDATE

  rmw_state_t  rmw_state;
  logic        job_pending;
  logic        job_waits;
  logic [3:0]  rmw_pen;
  logic [11:0] rmw_x;
  logic [5:0]  rmw_code;
  logic [5:0]  rmw_k;
  logic        rmw_sign_early;
  logic        rmw_sign_late;
  logic [5:0]  rmw_phase;
  logic        rmw_first;      // chip 0 starts the sums from zero
  logic [19:0] rmw_early;
  logic [19:0] rmw_late;
  logic [63:0] rmw_word;

  // LOOP UPDATE

  logic         loop_busy;
  fetch_state_t fetch_state;
  logic [4:0]   fetch_pen;
  logic         fetch_blocked;
  logic         next_valid;
  logic [3:0]   next_pen;
  logic [13:0]  next_offset;
  logic [39:0]  next_num;
  logic [23:0]  next_den;
  logic         next_zero;
  logic [20:0]  sum_total;
  logic         div_busy;
  logic         take_next;
  logic [3:0]   cur_pen;
  logic [13:0]  cur_offset;
  logic [5:0]   cur_k;
  logic         a_valid;
  logic [3:0]   a_pen;
  logic [13:0]  a_offset;
  logic [13:0]  a_target;
  logic         b_valid;
  logic [3:0]   b_pen;
  logic [13:0]  b_offset;
  logic [13:0]  b_err;
  logic         write_valid;
  logic [3:0]   write_pen;
  logic [13:0]  write_offset;
  logic [4:0]   pens_done;
  logic [1:0]   pens_step;
  logic [9:0]   quo_clamped;

  // T PORT

  logic        port_free;
  logic        post_write;
  logic        post_fetch;
  logic        post_rmw;
  tag_t        t_tag;
  logic        back1_valid;
  tag_t        back1_tag;
  logic        back2_valid;
  tag_t        back2_tag;

  // NEXT PEAKS

  // A peak write that meets a frame start waits one cycle, because its word
  // would be open while peak copies it, and the copy must take the old value.
  // Peak writes come at least four cycles apart and frame starts too, so a
  // write in the next cycle can only be the same one, held while the
  // position clock stops, and it then goes ahead of the waiting copy.
  assign peak_write = peak_we && !frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_defer <= 1'b0;
      defer_pen <= '0;
      defer_elec <= '0;
    end else begin
      peak_defer <= peak_we && frame_start && !init;
      defer_pen <= peak_pen;
      defer_elec <= peak_elec;
    end
  end

  always_comb begin
    for (int pen = 0; pen < 16; pen++) begin
      next_peak_we[pen] = init || (peak_write ? peak_pen == 4'(pen) : peak_defer && defer_pen == 4'(pen));
    end
    next_peak_data = init ? '0 : peak_write ? peak_elec : defer_elec;
  end

  latch_array #(
    .WORDS (16),
    .BITS  (7),
    .RESET (1'b1)
  ) u_next_peak (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (next_peak_we),
    .write_data   ({16{next_peak_data}}),
    .words        (next_peak)
  );

  // PEAK REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pen = 0; pen < 16; pen++) begin
        peak[pen] <= '0;
      end
    end else if (init) begin
      for (int pen = 0; pen < 16; pen++) begin
        peak[pen] <= '0;
      end
    end else if (frame_start) begin
      for (int pen = 0; pen < 16; pen++) begin
        peak[pen] <= next_peak[pen];
      end
    end
  end

  // WHOLE-CHIP DELAYS

  // The T grant settles too late for a word gate, which samples its enable at
  // the falling edge, so k is written from registers. A loop result is written
  // in the first cycle of its T write, before the grant, and an OFFSET
  // register write one cycle after offset_we, while the register file still
  // holds its pen and value. No pen's k is read in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_loop_write <= 1'b0;
      k_offset_write <= 1'b0;
    end else if (init) begin
      k_loop_write <= 1'b0;
      k_offset_write <= 1'b0;
    end else begin
      k_loop_write <= b_valid;
      k_offset_write <= offset_we;
    end
  end

  // The loop update and an OFFSET register write are never at the same time,
  // because register writes wait while processing is busy.
  assign k_pen = k_loop_write ? write_pen : offset_pen;

  always_comb begin
    for (int pen = 0; pen < 16; pen++) begin
      k_we[pen] = init || ((k_loop_write || k_offset_write) && k_pen == 4'(pen));
    end
    k_data = init ? '0 : k_loop_write ? write_offset[13:8] : offset_value[13:8];
  end

  latch_array #(
    .WORDS (16),
    .BITS  (6),
    .RESET (1'b1)
  ) u_k (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (k_we),
    .write_data   ({16{k_data}}),
    .words        (k)
  );

  // SAMPLE LATCHES

  // The peak registers load with frame_start, which comes with the frame's
  // first sample, so samples are compared one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
      smp_elec_q <= '0;
      smp_chip_q <= '0;
      smp_data_q <= '0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_elec_q <= smp_elec;
      smp_chip_q <= smp_chip;
      smp_data_q <= smp_data;
    end
  end

  assign snap_now = smp_valid_q && smp_elec_q == 7'd127;

  // A pen on electrode 127 takes the sample itself, so snap never reads a
  // latch word in the cycle that writes it.
  always_comb begin
    for (int pen = 0; pen < 16; pen++) begin
      latch_we[pen] = smp_valid_q && smp_elec_q == peak[pen];
      snap_data[pen] = peak[pen] == 7'd127 ? smp_data_q : latch[pen];
    end
  end

  latch_array #(
    .WORDS (16),
    .BITS  (12)
  ) u_latch (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (latch_we),
    .write_data   ({16{smp_data_q}}),
    .words        (latch)
  );

  // Snap loads whole, so one gate serves every pen
  latch_array #(
    .WORDS (1),
    .BITS  (192)
  ) u_snap (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (snap_now),
    .write_data   (snap_data),
    .words        (snap)
  );

  always_ff @(posedge clk) begin
    if (snap_now) begin
      snap_chip <= smp_chip_q;
    end
  end

  // SUM UPDATE

  // Chip 0 overwrites the sums that the loop update reads, so it waits for
  // the loop update of the frame before.
  assign job_waits = job_pending && snap_chip == '0 && loop_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_state <= RMW_IDLE;
      job_pending <= 1'b0;
      rmw_pen <= '0;
    end else if (init) begin
      rmw_state <= RMW_IDLE;
      job_pending <= 1'b0;
      rmw_pen <= '0;
    end else begin
      if (snap_now) begin
        job_pending <= 1'b1;
      end
      case (rmw_state)
        RMW_IDLE: begin
          if (job_pending && !job_waits && !snap_now) begin
            job_pending <= 1'b0;
            rmw_state <= RMW_READ;
          end
        end
        RMW_READ: begin
          if (post_rmw) begin
            rmw_state <= RMW_WAIT;
          end
        end
        RMW_WAIT: begin
          if (back2_valid && back2_tag == TAG_RMW) begin
            rmw_state <= RMW_WRITE;
          end
        end
        default: begin
          if (post_rmw) begin
            rmw_pen <= rmw_pen + 4'd1;
            rmw_state <= rmw_pen == 4'd15 ? RMW_IDLE : RMW_READ;
          end
        end
      endcase
    end
  end

  // The pen stays put for at least three cycles before its data returns, so
  // its operands and signs are registered in two steps.
  assign rmw_phase = snap_chip - rmw_k;

  always_ff @(posedge clk) begin
    rmw_x <= snap[rmw_pen];
    rmw_code <= code[6*rmw_pen +: 6];
    rmw_k <= k[rmw_pen];
    rmw_sign_early <= ^(rmw_code & rmw_phase);
    rmw_sign_late <= ^(rmw_code & (rmw_phase - 6'd1));
    rmw_first <= snap_chip == '0;
  end

  always_comb begin
    logic [19:0] sample;
    logic [19:0] early_base;
    logic [19:0] late_base;
    sample = {{8{rmw_x[11]}}, rmw_x};
    early_base = rmw_first ? '0 : t_rdata[19:0];
    late_base = rmw_first ? '0 : t_rdata[39:20];
    rmw_early = early_base + (sample ^ {20{rmw_sign_early}}) + {19'd0, rmw_sign_early};
    rmw_late = late_base + (sample ^ {20{rmw_sign_late}}) + {19'd0, rmw_sign_late};
  end

  always_ff @(posedge clk) begin
    if (rmw_state == RMW_WAIT) begin
      rmw_word <= {24'd0, rmw_late, rmw_early};
    end
  end

  // LOOP FETCH

  // A pen's sums are read only after the update of the chip in progress has
  // posted its write, which the single request register keeps in order.
  assign fetch_blocked = (job_pending && !job_waits) || (rmw_state != RMW_IDLE && {1'b0, rmw_pen} <= fetch_pen);

  assign sum_total = {t_rdata[19], t_rdata[19:0]} + {t_rdata[39], t_rdata[39:20]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_busy <= 1'b0;
      loop_done <= 1'b0;
      fetch_state <= FETCH_IDLE;
      fetch_pen <= '0;
      next_valid <= 1'b0;
      pens_done <= '0;
    end else if (init) begin
      loop_busy <= 1'b0;
      loop_done <= 1'b0;
      fetch_state <= FETCH_IDLE;
      fetch_pen <= '0;
      next_valid <= 1'b0;
      pens_done <= '0;
    end else begin
      loop_done <= 1'b0;

      if (loop_start && !track) begin
        loop_done <= 1'b1;
      end else if (loop_start) begin
        loop_busy <= 1'b1;
        fetch_state <= FETCH_OFFSET;
        fetch_pen <= '0;
        pens_done <= '0;
      end else if (loop_busy && pens_done == 5'd16) begin
        loop_busy <= 1'b0;
        loop_done <= 1'b1;
        pens_done <= '0;
      end else begin
        pens_done <= pens_done + {3'd0, pens_step};
      end

      case (fetch_state)
        FETCH_OFFSET: begin
          if (post_fetch) begin
            fetch_state <= FETCH_SUMS;
          end
        end
        FETCH_SUMS: begin
          if (post_fetch) begin
            fetch_state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          if (back2_valid && back2_tag == TAG_SUMS) begin
            fetch_pen <= fetch_pen + 5'd1;
            fetch_state <= fetch_pen == 5'd15 ? FETCH_IDLE : FETCH_OFFSET;
          end
        end
        default: begin
        end
      endcase

      if (back2_valid && back2_tag == TAG_SUMS) begin
        next_valid <= 1'b1;
      end else if (take_next) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (back2_valid && back2_tag == TAG_OFFSET) begin
      next_offset <= t_rdata[13:0];
    end
    if (back2_valid && back2_tag == TAG_SUMS) begin
      next_pen <= fetch_pen[3:0];
      next_num <= {{12{t_rdata[39]}}, t_rdata[39:20], 8'd0};
      next_den <= {{3{sum_total[20]}}, sum_total};
      next_zero <= sum_total == '0;
    end
  end

  // DIVISION

  // The next pen starts the cycle after the previous result, so the divider
  // is never started in the cycle of its own done pulse.
  assign take_next = next_valid && (!div_busy || div_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_busy <= 1'b0;
      div_start <= 1'b0;
    end else if (init) begin
      div_busy <= 1'b0;
      div_start <= 1'b0;
    end else begin
      div_start <= take_next && !next_zero;
      if (take_next && !next_zero) begin
        div_busy <= 1'b1;
      end else if (div_done) begin
        div_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_next && !next_zero) begin
      div_num <= next_num;
      div_den <= next_den;
      cur_pen <= next_pen;
      cur_offset <= next_offset;
      cur_k <= k[next_pen];
    end
  end

  // OFFSET UPDATE

  always_comb begin
    if ($signed(div_quo) < -24'sd128) begin
      quo_clamped = -10'sd128;
    end else if ($signed(div_quo) > 24'sd383) begin
      quo_clamped = 10'sd383;
    end else begin
      quo_clamped = div_quo[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      write_valid <= 1'b0;
    end else if (init) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      a_valid <= div_busy && div_done;
      b_valid <= a_valid;
      if (b_valid) begin
        write_valid <= 1'b1;
      end else if (post_write) begin
        write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (div_busy && div_done) begin
      a_pen <= cur_pen;
      a_offset <= cur_offset;
      a_target <= {cur_k, 8'd0} + {{4{quo_clamped[9]}}, quo_clamped};
    end
    if (a_valid) begin
      b_pen <= a_pen;
      b_offset <= a_offset;
      b_err <= a_target - a_offset;
    end
    if (b_valid) begin
      write_pen <= b_pen;
      write_offset <= b_offset + 14'($signed(b_err) >>> gain);
    end
  end

  // A skipped pen (zero sum) and a granted write can finish in one cycle
  assign pens_step = {1'b0, take_next && next_zero} + {1'b0, t_req && t_gnt && t_tag == TAG_LOOP_WRITE};

  // T REQUESTS

  // One request register feeds the arbiter, so the requests reach T in the
  // order they were posted. Loop work goes first, being on the latency path.
  assign port_free = !t_req || t_gnt;
  assign post_write = port_free && write_valid;
  assign post_fetch = port_free && !write_valid
                      && ((fetch_state == FETCH_OFFSET && !next_valid) || (fetch_state == FETCH_SUMS && !fetch_blocked));
  assign post_rmw = port_free && !write_valid && !post_fetch
                    && (rmw_state == RMW_READ || rmw_state == RMW_WRITE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_req <= 1'b0;
      t_we <= 1'b0;
      t_addr <= '0;
      t_wdata <= '0;
      t_tag <= TAG_RMW;
    end else if (init) begin
      t_req <= 1'b0;
    end else if (post_write) begin
      t_req <= 1'b1;
      t_we <= 1'b1;
      t_addr <= {write_pen, 2'd0};
      t_wdata <= {50'd0, write_offset};
      t_tag <= TAG_LOOP_WRITE;
    end else if (post_fetch) begin
      t_req <= 1'b1;
      t_we <= 1'b0;
      t_addr <= {fetch_pen[3:0], 1'b0, fetch_state == FETCH_SUMS};
      t_tag <= fetch_state == FETCH_SUMS ? TAG_SUMS : TAG_OFFSET;
    end else if (post_rmw) begin
      t_req <= 1'b1;
      t_we <= rmw_state == RMW_WRITE;
      t_addr <= {rmw_pen, 2'd1};
      t_wdata <= rmw_word;
      t_tag <= TAG_RMW;
    end else if (t_gnt) begin
      t_req <= 1'b0;
    end
  end

  // Read data returns two cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back1_valid <= 1'b0;
      back2_valid <= 1'b0;
      back1_tag <= TAG_RMW;
      back2_tag <= TAG_RMW;
    end else begin
      back1_valid <= t_req && t_gnt && !t_we && !init;
      back1_tag <= t_tag;
      back2_valid <= back1_valid && !init;
      back2_tag <= back1_tag;
    end
  end

  // ASSERTIONS

  property snap_consumed;
    @(posedge clk) disable iff (!rst_n || init)
      snap_now |-> !job_pending && (rmw_state == RMW_IDLE || rmw_state == RMW_WRITE && rmw_pen == 4'd15);
  endproperty

  assert property (snap_consumed);

  // A held-back peak write would be lost to a second frame start or to a
  // write of another pen in the next cycle.
  property peak_defer_alone;
    @(posedge clk) disable iff (!rst_n || init)
      peak_defer |-> !frame_start && (!peak_we || peak_pen == defer_pen);
  endproperty

  assert property (peak_defer_alone);

  // The register file keeps an OFFSET write's pen and value until its next
  // command, which is many cycles away.
  property offset_held;
    @(posedge clk) disable iff (!rst_n || init)
      k_offset_write |-> $stable(offset_pen) && $stable(offset_value);
  endproperty

  assert property (offset_held);

  // Delays and peaks are known wherever they are read
  property k_known_sums;
    @(posedge clk) disable iff (!rst_n)
      rmw_state == RMW_READ || rmw_state == RMW_WAIT |-> !$isunknown(k[rmw_pen]);
  endproperty

  property k_known_loop;
    @(posedge clk) disable iff (!rst_n)
      take_next && !next_zero |-> !$isunknown(k[next_pen]);
  endproperty

  assert property (k_known_sums);
  assert property (k_known_loop);

  for (genvar pen = 0; pen < 16; pen++) begin : g_peak_known
    assert property (@(posedge clk) disable iff (!rst_n) smp_valid_q |-> !$isunknown(peak[pen]));
  end

endmodule
