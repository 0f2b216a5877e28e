// Four-cycle bank schedule that folds both lanes into the Walsh accumulators.
module correlator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [95:0]  code,
  output logic         a_rd_en,
  input  logic         a_rd_valid,
  input  logic [11:0]  a_rd_data,
  input  logic         a_rd_frame,
  input  logic         a_rd_err,
  input  logic         a_rd_lost,
  output logic         b_rd_en,
  input  logic         b_rd_valid,
  input  logic [11:0]  b_rd_data,
  input  logic         b_rd_frame,
  input  logic         b_rd_err,
  input  logic         b_rd_lost,
  input  logic         halt_req,
  output logic         halt_ack,
  output logic         sa_men,
  output logic         sa_wen,
  output logic         sa_ren,
  output logic [7:0]   sa_addr,
  output logic [319:0] sa_din,
  input  logic [319:0] sa_dout,
  output logic         sb_men,
  output logic         sb_wen,
  output logic         sb_ren,
  output logic [7:0]   sb_addr,
  output logic [319:0] sb_din,
  input  logic [319:0] sb_dout,
  input  logic         proc_rd_en,
  input  logic [7:0]   proc_rd_addr,
  output logic [319:0] proc_rd_data,
  output logic         acc_set,
  output logic         frame_start,
  output logic         frame_end,
  output logic         frame_valid,
  output logic         frame_ending,
  output logic         smp_valid,
  output logic [6:0]   smp_elec,
  output logic [5:0]   smp_chip,
  output logic [11:0]  smp_data,
  output logic         err_a,
  output logic         err_b,
  output logic         overflow
);

  localparam logic [12:0] LAST_WORD = 13'd8191;

  logic        running;        // inside a frame
  logic [12:0] word_pos;       // {chip, electrode} of the next lane A word
  logic        frame_ok;
  logic        last_ok;        // validity of the frame whose last group is in flight

  logic        fetch;
  logic        at_start;
  logic        word_bad;
  logic        new_frame;
  logic        next_word;
  logic        issue;
  logic [12:0] pos;

  logic [3:0]  stage;          // one bit per slot of the group
  logic [6:0]  group_elec;
  logic        group_chip0;
  logic        group_last;
  logic [15:0] group_sign;
  logic [11:0] sample_a;
  logic [11:0] sample_b;
  logic [11:0] term;
  logic        sel_a;
  logic        sel_b;

  logic        acc_men;
  logic        acc_wen;
  logic        acc_ren;
  logic [7:0]  acc_addr;
  logic        proc_ok;
  logic [1:0]  proc_set;
  logic [319:0] sum;
  logic [5:0]  carry;

  // WORD FETCH

  // A word pair is taken while the bank is idle or in the last slot of a
  // group, so groups follow back to back without a gap.
  assign fetch = a_rd_valid && b_rd_valid && !(stage[0] || stage[1] || stage[2]);
  assign a_rd_en = fetch;
  assign b_rd_en = fetch;

  assign at_start = word_pos == '0;
  assign word_bad = a_rd_lost || b_rd_lost || b_rd_err;

  // A lane A marker starts a frame whether it was expected or misplaced. At
  // the expected place a missing marker lets the counters run on. Clearing
  // enable ends the frame at once, and its last group never issues.
  assign new_frame = fetch && !halt_req && enable && (a_rd_frame || (running && at_start));
  assign next_word = fetch && !halt_req && enable && running && !at_start && !a_rd_frame;
  assign issue = new_frame || next_word;
  assign pos = new_frame ? '0 : word_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      word_pos <= '0;
      frame_ok <= 1'b0;
      last_ok <= 1'b0;
    end else begin
      if (halt_req || !enable) begin
        running <= 1'b0;
      end else if (fetch) begin
        running <= issue;
      end

      if (issue) begin
        word_pos <= pos + 13'd1;
      end

      // A lane B marker error counts against the frame that its word is in
      if (new_frame) begin
        frame_ok <= a_rd_frame && !word_bad;
      end else if (next_word && word_bad) begin
        frame_ok <= 1'b0;
      end

      if (next_word && pos == LAST_WORD) begin
        last_ok <= frame_ok && !word_bad;
      end
    end
  end

  // GROUP PIPELINE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      group_elec <= '0;
      group_chip0 <= 1'b0;
      group_last <= 1'b0;
      group_sign <= '0;
      sel_a <= 1'b0;
      sel_b <= 1'b0;
    end else begin
      stage <= {stage[2:0], issue};

      if (issue) begin
        group_elec <= pos[6:0];
        group_chip0 <= pos[12:7] == '0;
        group_last <= pos == LAST_WORD;
        for (int pen = 0; pen < 16; pen++) begin
          group_sign[pen] <= ^(code[6*pen +: 6] & pos[12:7]);
        end
      end

      if (stage[1]) begin
        sel_a <= !acc_set && !group_chip0;
        sel_b <= acc_set && !group_chip0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      sample_a <= a_rd_data;
      sample_b <= b_rd_data;
    end
    term <= stage[1] ? sample_a : sample_b;
  end

  // BANK PORTS

  // Slots: read e, read 128+e, write e, write 128+e
  assign acc_men = |stage;
  assign acc_ren = stage[0] || stage[1];
  assign acc_wen = stage[2] || stage[3];
  assign acc_addr = {stage[1] || stage[3], group_elec};

  // Processing reads stop as soon as MBIST asks for the banks
  assign proc_ok = proc_rd_en && !halt_req;

  assign sa_men = acc_set ? proc_ok : acc_men;
  assign sa_wen = acc_set ? 1'b0 : acc_wen;
  assign sa_ren = acc_set ? proc_ok : acc_ren;
  assign sa_addr = acc_set ? proc_rd_addr : acc_addr;
  assign sb_men = acc_set ? acc_men : proc_ok;
  assign sb_wen = acc_set ? acc_wen : 1'b0;
  assign sb_ren = acc_set ? acc_ren : proc_ok;
  assign sb_addr = acc_set ? acc_addr : proc_rd_addr;

  // ADDERS

  // Start point is the wrapper's output register and end point the write data
  // pins, with only the operand select and the add between them.
  assign carry[0] = 1'b0;

  for (genvar slice = 0; slice < 5; slice++) begin : g_slice
    correlator_slice #(
      .SLICE (slice)
    ) u_slice (
      .dout_a    (sa_dout[64*slice +: 64]),
      .dout_b    (sb_dout[64*slice +: 64]),
      .sel_a     (sel_a),
      .sel_b     (sel_b),
      .sample    (term),
      .sign      (group_sign),
      .carry_in  (carry[slice]),
      .carry_out (carry[slice+1]),
      .sum       (sum[64*slice +: 64])
    );
  end

  assign sa_din = sum;
  assign sb_din = sum;

  // PROCESSING READ DATA

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_set <= '0;
    end else begin
      proc_set <= {proc_set[0], acc_set};
    end
  end

  assign proc_rd_data = proc_set[1] ? sa_dout : sb_dout;

  // FRAME EVENTS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_set <= 1'b0;
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      frame_valid <= 1'b0;
      frame_ending <= 1'b0;
      halt_ack <= 1'b0;
    end else begin
      frame_start <= new_frame;
      frame_end <= stage[3] && group_last;
      frame_valid <= stage[3] && group_last && last_ok && !halt_req;
      if (stage[3] && group_last) begin
        acc_set <= !acc_set;
      end
      halt_ack <= halt_req && stage == '0;

      // A valid frame's last group is in flight, up to its frame_end
      if (next_word && pos == LAST_WORD) begin
        frame_ending <= frame_ok && !word_bad;
      end else if (frame_end) begin
        frame_ending <= 1'b0;
      end
    end
  end

  // SAMPLES AND ERRORS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_elec <= '0;
      smp_chip <= '0;
      smp_data <= '0;
      err_a <= 1'b0;
      err_b <= 1'b0;
      overflow <= 1'b0;
    end else begin
      smp_valid <= issue;
      if (issue) begin
        smp_elec <= pos[6:0];
        smp_chip <= pos[12:7];
        smp_data <= a_rd_data;
      end
      err_a <= fetch && a_rd_err;
      err_b <= fetch && b_rd_err;
      overflow <= fetch && (a_rd_lost || b_rd_lost);
    end
  end

endmodule
