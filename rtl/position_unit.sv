// Peak search, interpolation and report writes for every pen and axis.
module position_unit (
  input  logic        clk,
  input  logic        core_clk,      // free-running, for the word gates
  input  logic        clock_enable,  // enable of the gate that makes clk
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init,

  input  logic        in_valid,
  input  logic [3:0]  in_pen,
  input  logic [7:0]  in_elec,
  input  logic [15:0] in_y,
  input  logic        x_end,
  input  logic        y_end,
  input  logic [15:0] pen_valid,

  input  logic        wr_copy,
  output logic        wr_start,
  output logic        done,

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
  input  logic        div_zero,

  output logic        peak_we,
  output logic [3:0]  peak_pen,
  output logic [6:0]  peak_elec
);

  typedef enum logic [3:0] {
    F_IDLE,
    F_DUMP,
    F_XREAD,
    F_XWAIT,
    F_XCALC,
    F_XDIV,
    F_XWRITE,
    F_XDONE,
    F_YRUN,
    F_YFLUSH
  } state_t;

  localparam logic [1:0] RD_SCRATCH = 2'd0;
  localparam logic [1:0] RD_XWORD   = 2'd1;
  localparam logic [1:0] RD_OFFSET  = 2'd2;

  // INTERPOLATION HELPERS
  function automatic logic [14:0] magnitude(input logic [15:0] value);
    if (value == 16'h8000)
      return 15'h7fff;
    else
      return value[15] ? 15'(-value) : value[14:0];
  endfunction

  function automatic logic [7:0] clamp8(input logic [23:0] value);
    if ($signed(value) > 24'sd127)
      return 8'h7f;
    else if ($signed(value) < -24'sd128)
      return 8'h80;
    else
      return value[7:0];
  endfunction

  function automatic logic signed [17:0] curvature(input logic [15:0] left, input logic [15:0] best,
                                                   input logic [15:0] right);
    return 18'($signed(left)) - (18'($signed(best)) <<< 1) + 18'($signed(right));
  endfunction

  function automatic logic [39:0] slope(input logic [15:0] left, input logic [15:0] right);
    logic signed [16:0] difference;
    difference = 17'($signed(left)) - 17'($signed(right));
    return 40'(difference) <<< 7;
  endfunction

  function automatic logic [15:0] position(input logic [6:0] peak, input logic [7:0] fraction);
    return {1'b0, peak, 8'd0} + {{8{fraction[7]}}, fraction};
  endfunction

  // INPUT REGISTER
  logic        s1_valid_q;
  logic [3:0]  s1_pen_q;
  logic        s1_axis_q;
  logic [6:0]  s1_elec_q;
  logic [15:0] s1_y_q;
  logic [14:0] s1_mag_q;
  logic        s1_xend_q;
  logic        s1_yend_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s1_xend_q  <= 1'b0;
      s1_yend_q  <= 1'b0;
    end else if (init) begin
      s1_valid_q <= 1'b0;
      s1_xend_q  <= 1'b0;
      s1_yend_q  <= 1'b0;
    end else begin
      s1_valid_q <= in_valid;
      s1_xend_q  <= x_end;
      s1_yend_q  <= y_end;
    end
  end

  always_ff @(posedge clk) begin
    s1_pen_q  <= in_pen;
    s1_axis_q <= in_elec[7];
    s1_elec_q <= in_elec[6:0];
    s1_y_q    <= in_y;
    s1_mag_q  <= magnitude(in_y);
  end

  // PEAK SEARCH
  // A latch word shows its new data in the cycle that writes it, where a
  // flip-flop still gives the old. So the best and previous words of a pen are
  // read one stage early, at the input register, and a pen that follows
  // itself takes the stage's own result instead of its word.
  logic [15:0] prev_words [16];
  logic [15:0] best_words [16];
  logic [15:0] left_words [16];
  logic [15:0] right_words [16];
  logic [6:0]  peak_words [16];
  logic        want_q [16];  // next electrode becomes right

  logic        s1_new_peak_q;
  logic [14:0] s1_best_mag_q;  // magnitude of the pen's best word
  logic [15:0] s1_prev_q;      // the pen's previous word

  logic        same_pen;
  logic [14:0] best_mag;
  logic [15:0] prev;

  assign same_pen = s1_valid_q && (s1_pen_q == in_pen);
  assign best_mag = !same_pen    ? magnitude(best_words[in_pen]) :
                    s1_new_peak_q ? s1_mag_q : s1_best_mag_q;
  assign prev     = same_pen ? s1_y_q : prev_words[in_pen];

  always_ff @(posedge clk) begin
    s1_new_peak_q <= (in_elec[6:0] == 7'd0) || (magnitude(in_y) > best_mag);
    s1_best_mag_q <= best_mag;
    s1_prev_q     <= prev;
  end

  // Word enables
  // A word gate runs on the free-running clock, so its enable also needs the
  // unit's clock enable, or a frozen enable would write while clk is stopped.
  logic [15:0] pen_write;
  logic [15:0] peak_write;
  logic [15:0] right_write;

  for (genvar p = 0; p < 16; p++) begin : g_enable
    assign pen_write[p]   = clock_enable && s1_valid_q && (s1_pen_q == 4'(p));
    assign peak_write[p]  = pen_write[p] && s1_new_peak_q;
    assign right_write[p] = pen_write[p] && (s1_new_peak_q || want_q[p]);
  end

  always_ff @(posedge clk) begin
    if (s1_valid_q)
      want_q[s1_pen_q] <= s1_new_peak_q;
  end

  // Word arrays
  // Best, left and peak are written together, so they share one gate a word.
  logic [15:0][15:0] prev_array;
  logic [15:0][38:0] peak_array;
  logic [15:0][15:0] right_array;
  logic [38:0]       peak_data;
  logic [15:0]       right_data;

  assign peak_data  = {s1_y_q, (s1_elec_q == 7'd0) ? 16'd0 : s1_prev_q, s1_elec_q};
  assign right_data = s1_new_peak_q ? 16'd0 : s1_y_q;

  latch_array #(
    .WORDS (16),
    .BITS  (16)
  ) u_prev_array (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (pen_write),
    .write_data   ({16{s1_y_q}}),
    .words        (prev_array)
  );

  latch_array #(
    .WORDS (16),
    .BITS  (39)
  ) u_peak_array (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (peak_write),
    .write_data   ({16{peak_data}}),
    .words        (peak_array)
  );

  latch_array #(
    .WORDS (16),
    .BITS  (16)
  ) u_right_array (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (right_write),
    .write_data   ({16{right_data}}),
    .words        (right_array)
  );

  for (genvar p = 0; p < 16; p++) begin : g_words
    assign prev_words[p]  = prev_array[p];
    assign best_words[p]  = peak_array[p][38:23];
    assign left_words[p]  = peak_array[p][22:7];
    assign peak_words[p]  = peak_array[p][6:0];
    assign right_words[p] = right_array[p];
  end

  // FINALIZATION STATE
  state_t      state_q;
  logic [3:0]  pen_q;
  logic        copy_q;
  logic        y_seen_q;
  logic [15:0] dumped_q;

  logic [15:0] fin_best_q;
  logic [15:0] fin_left_q;
  logic [15:0] fin_right_q;
  logic [6:0]  fin_peak_q;
  logic [7:0]  fin_frac_q;

  logic        div_wait_q;     // Y quotient still due
  logic        xword_todo_q;
  logic        offset_todo_q;
  logic        xword_valid_q;
  logic        offset_valid_q;
  logic [63:0] xword_q;
  logic [13:0] offset_q;
  logic        write_pending_q;
  logic [3:0]  write_pen_q;
  logic [63:0] report_q;

  logic [1:0]  rd_pipe_q;
  logic [1:0]  rd_kind1_q, rd_kind2_q;

  // T REQUESTS
  logic [1:0]  rd_kind;
  logic        rd_issue;

  always_comb begin
    t_req    = 1'b0;
    t_we     = 1'b0;
    t_addr   = {pen_q, 1'b1, copy_q};
    t_wdata  = '0;
    rd_kind  = RD_SCRATCH;
    case (state_q)
      F_DUMP: begin
        t_req   = 1'b1;
        t_we    = 1'b1;
        t_wdata = {best_words[pen_q], 9'd0, peak_words[pen_q], right_words[pen_q], left_words[pen_q]};
      end
      F_XREAD: begin
        t_req   = 1'b1;
        rd_kind = RD_SCRATCH;
      end
      F_XWRITE: begin
        t_req   = 1'b1;
        t_we    = 1'b1;
        t_wdata = {fin_best_q, 1'b0, fin_best_q[15], 14'd0, 16'd0, position(fin_peak_q, fin_frac_q)};
      end
      F_YRUN, F_YFLUSH: begin
        if (write_pending_q) begin
          t_req   = 1'b1;
          t_we    = 1'b1;
          t_addr  = {write_pen_q, 1'b1, copy_q};
          t_wdata = report_q;
        end else if (xword_todo_q) begin
          t_req   = 1'b1;
          rd_kind = RD_XWORD;
        end else if (offset_todo_q) begin
          t_req   = 1'b1;
          t_addr  = {pen_q, 2'b00};
          rd_kind = RD_OFFSET;
        end
      end
      default: ;
    endcase
  end

  assign rd_issue = t_req && !t_we && t_gnt;
  assign wr_start = (state_q == F_IDLE) && s1_xend_q;

  // Y LAUNCH
  logic [3:0]  launch_pen;
  logic        launch_div;
  logic [39:0] launch_num;
  logic [23:0] launch_den;
  logic signed [17:0] launch_curve;

  assign launch_pen   = (state_q == F_XDONE) ? 4'd0 : pen_q + 4'd1;
  assign launch_curve = curvature(left_words[launch_pen], best_words[launch_pen], right_words[launch_pen]);
  assign launch_div   = (peak_words[launch_pen] != 7'd0) && (peak_words[launch_pen] != 7'd127) && (launch_curve != 18'sd0);
  assign launch_num   = slope(left_words[launch_pen], right_words[launch_pen]);
  assign launch_den   = 24'(launch_curve);

  // X INTERPOLATION OPERANDS
  logic signed [17:0] x_curve;
  logic               x_div;
  assign x_curve = curvature(fin_left_q, fin_best_q, fin_right_q);
  assign x_div   = (fin_peak_q != 7'd0) && (fin_peak_q != 7'd127) && (x_curve != 18'sd0);

  // Y REPORT
  logic        y_complete;
  logic        y_quotient_ready;
  logic [7:0]  y_frac_q;
  logic [7:0]  y_frac;
  logic [63:0] y_report;

  assign y_quotient_ready = !div_wait_q || div_done;
  assign y_frac           = (div_wait_q && div_done) ? clamp8(div_quo) : y_frac_q;
  assign y_complete       = (state_q == F_YRUN) && y_quotient_ready && xword_valid_q && offset_valid_q
                            && !write_pending_q;
  assign y_report         = {xword_q[63:48], pen_valid[pen_q], xword_q[46], offset_q,
                             position(fin_peak_q, y_frac), xword_q[15:0]};

  // FINALIZATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= F_IDLE;
      pen_q           <= '0;
      copy_q          <= 1'b0;
      y_seen_q        <= 1'b0;
      dumped_q        <= '0;
      div_wait_q      <= 1'b0;
      xword_todo_q    <= 1'b0;
      offset_todo_q   <= 1'b0;
      xword_valid_q   <= 1'b0;
      offset_valid_q  <= 1'b0;
      write_pending_q <= 1'b0;
      write_pen_q     <= '0;
      rd_pipe_q       <= '0;
      rd_kind1_q      <= '0;
      rd_kind2_q      <= '0;
      div_start       <= 1'b0;
      div_num         <= '0;
      div_den         <= '0;
      peak_we         <= 1'b0;
      peak_pen        <= '0;
      peak_elec       <= '0;
      done            <= 1'b0;
    end else if (init) begin
      state_q         <= F_IDLE;
      y_seen_q        <= 1'b0;
      dumped_q        <= '0;
      div_wait_q      <= 1'b0;
      write_pending_q <= 1'b0;
      rd_pipe_q       <= '0;
      div_start       <= 1'b0;
      peak_we         <= 1'b0;
      done            <= 1'b0;
    end else begin
      div_start <= 1'b0;
      peak_we   <= 1'b0;
      done      <= 1'b0;

      rd_pipe_q  <= {rd_pipe_q[0], rd_issue};
      rd_kind1_q <= rd_kind;
      rd_kind2_q <= rd_kind1_q;

      if (s1_yend_q)
        y_seen_q <= 1'b1;

      case (state_q)
        F_IDLE: begin
          if (s1_xend_q) begin
            state_q  <= F_DUMP;
            pen_q    <= '0;
            copy_q   <= wr_copy;
            y_seen_q <= s1_yend_q;
            dumped_q <= '0;
          end
        end

        F_DUMP: begin
          if (t_gnt) begin
            dumped_q[pen_q] <= 1'b1;
            pen_q           <= pen_q + 4'd1;
            if (pen_q == 4'd15)
              state_q <= F_XREAD;
          end
        end

        F_XREAD: begin
          if (t_gnt)
            state_q <= F_XWAIT;
        end

        F_XWAIT: begin
          if (rd_pipe_q[1])
            state_q <= F_XCALC;
        end

        F_XCALC: begin
          if (x_div) begin
            state_q   <= F_XDIV;
            div_start <= 1'b1;
            div_num   <= slope(fin_left_q, fin_right_q);
            div_den   <= 24'(x_curve);
          end else begin
            state_q <= F_XWRITE;
          end
        end

        F_XDIV: begin
          if (div_done)
            state_q <= F_XWRITE;
        end

        F_XWRITE: begin
          if (t_gnt) begin
            peak_we   <= 1'b1;
            peak_pen  <= pen_q;
            peak_elec <= fin_peak_q;
            pen_q     <= pen_q + 4'd1;
            state_q   <= (pen_q == 4'd15) ? F_XDONE : F_XREAD;
          end
        end

        F_XDONE: begin
          if (y_seen_q || s1_yend_q) begin
            state_q        <= F_YRUN;
            pen_q          <= launch_pen;
            div_start      <= launch_div;
            div_num        <= launch_num;
            div_den        <= launch_den;
            div_wait_q     <= launch_div;
            xword_todo_q   <= 1'b1;
            offset_todo_q  <= 1'b1;
            xword_valid_q  <= 1'b0;
            offset_valid_q <= 1'b0;
          end
        end

        F_YRUN: begin
          if (write_pending_q && t_gnt)
            write_pending_q <= 1'b0;
          if (!write_pending_q && xword_todo_q && t_gnt)
            xword_todo_q <= 1'b0;
          if (!write_pending_q && !xword_todo_q && offset_todo_q && t_gnt)
            offset_todo_q <= 1'b0;
          if (rd_pipe_q[1] && (rd_kind2_q == RD_XWORD))
            xword_valid_q <= 1'b1;
          if (rd_pipe_q[1] && (rd_kind2_q == RD_OFFSET))
            offset_valid_q <= 1'b1;
          if (div_done)
            div_wait_q <= 1'b0;

          if (y_complete) begin
            write_pending_q <= 1'b1;
            write_pen_q     <= pen_q;
            if (pen_q == 4'd15) begin
              state_q <= F_YFLUSH;
            end else begin
              pen_q          <= launch_pen;
              div_start      <= launch_div;
              div_num        <= launch_num;
              div_den        <= launch_den;
              div_wait_q     <= launch_div;
              xword_todo_q   <= 1'b1;
              offset_todo_q  <= 1'b1;
              xword_valid_q  <= 1'b0;
              offset_valid_q <= 1'b0;
            end
          end
        end

        F_YFLUSH: begin
          if (write_pending_q && t_gnt) begin
            write_pending_q <= 1'b0;
            state_q         <= F_IDLE;
            done            <= 1'b1;
          end
        end

        default: state_q <= F_IDLE;
      endcase
    end
  end

  // FINALIZATION DATA
  always_ff @(posedge clk) begin
    if (state_q == F_XWAIT && rd_pipe_q[1]) begin
      fin_left_q  <= t_rdata[15:0];
      fin_right_q <= t_rdata[31:16];
      fin_peak_q  <= t_rdata[38:32];
      fin_best_q  <= t_rdata[63:48];
    end
    if (state_q == F_XCALC)
      fin_frac_q <= 8'd0;
    if (state_q == F_XDIV && div_done)
      fin_frac_q <= clamp8(div_quo);
    if (state_q == F_YRUN && div_wait_q && div_done)
      y_frac_q <= clamp8(div_quo);
    if ((state_q == F_XDONE && (y_seen_q || s1_yend_q)) || y_complete) begin
      fin_peak_q <= peak_words[launch_pen];
      y_frac_q   <= 8'd0;
    end
    if (rd_pipe_q[1] && (rd_kind2_q == RD_XWORD))
      xword_q <= t_rdata;
    if (rd_pipe_q[1] && (rd_kind2_q == RD_OFFSET))
      offset_q <= t_rdata[13:0];
    if (y_complete)
      report_q <= y_report;
  end

  // A pen's Y search overwrites its X peak, so the dump must have reached it first.
  dump_before_y: assert property (@(posedge clk) disable iff (!rst_n || init)
    !(s1_valid_q && s1_axis_q && (s1_elec_q == 7'd0)) || dumped_q[s1_pen_q]);

endmodule
