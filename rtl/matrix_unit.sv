// Builds the pen cross-correlation matrix in M and inverts it in place.
module matrix_unit (
  input  logic        clk,
  input  logic        core_clk,      // free-running, for the latch arrays
  input  logic        clock_enable,  // enable of the gate that drives clk
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init,
  input  logic        start,
  output logic        done,
  input  logic [95:0] code,
  input  logic [15:0] floor,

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

  output logic        m_men,
  output logic        m_wen,
  output logic        m_ren,
  output logic [7:0]  m_addr,
  output logic [31:0] m_din,
  input  logic [31:0] m_dout,

  output logic [63:0] rowmap,
  output logic [15:0] swept,
  output logic [15:0] pen_valid,

  input  logic        coef_req,
  input  logic [3:0]  coef_pen,
  input  logic [3:0]  coef_col,
  output logic [15:0] coef,
  output logic [3:0]  coef_xsel
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_BUILD,
    S_COLUMN,
    S_SEARCH,
    S_RECIP,
    S_STREAM,
    S_CHECK
  } state_t;

  // multiplier operation kinds
  localparam logic [1:0] OP_BUILD = 2'd0;
  localparam logic [1:0] OP_PIVOT = 2'd1;
  localparam logic [1:0] OP_ELIM  = 2'd2;

  // read kinds
  localparam logic [2:0] RD_SEARCH = 3'd0;
  localparam logic [2:0] RD_PROW   = 3'd1;
  localparam logic [2:0] RD_GAIN   = 3'd2;
  localparam logic [2:0] RD_ELIM   = 3'd3;
  localparam logic [2:0] RD_CHECK  = 3'd4;

  localparam logic [39:0] RECIP_NUM = 40'h10_0000_0000;  // 2^36

  // ARITHMETIC HELPERS
  function automatic logic [63:0] walsh(input logic [5:0] index);
    logic [63:0] vector;
    for (int n = 0; n < 64; n++)
      vector[n] = ^(index & n[5:0]);
    return vector;
  endfunction

  // Written as a tree so that synthesis does not keep a 64-long adder chain.
  function automatic logic [6:0] popcount(input logic [63:0] vector);
    logic [1:0] level1 [32];
    logic [2:0] level2 [16];
    logic [3:0] level3 [8];
    logic [4:0] level4 [4];
    logic [5:0] level5 [2];
    for (int i = 0; i < 32; i++)
      level1[i] = {1'b0, vector[2*i]} + {1'b0, vector[2*i+1]};
    for (int i = 0; i < 16; i++)
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    for (int i = 0; i < 8; i++)
      level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    for (int i = 0; i < 4; i++)
      level4[i] = {1'b0, level3[2*i]} + {1'b0, level3[2*i+1]};
    for (int i = 0; i < 2; i++)
      level5[i] = {1'b0, level4[2*i]} + {1'b0, level4[2*i+1]};
    return {1'b0, level5[0]} + {1'b0, level5[1]};
  endfunction

  function automatic logic [24:0] magnitude(input logic [23:0] value);
    return value[23] ? -{1'b1, value} : {1'b0, value};
  endfunction

  function automatic logic [23:0] sat24(input logic signed [31:0] value);
    if (value > 32'sd8388607)
      return 24'h7f_ffff;
    else if (value < -32'sd8388608)
      return 24'h80_0000;
    else
      return value[23:0];
  endfunction

  // row index i of the 15 rows other than the pivot row
  function automatic logic [3:0] other_row(input logic [3:0] index, input logic [3:0] pivot);
    return (index >= pivot) ? index + 4'd1 : index;
  endfunction

  state_t state_q;

  logic [3:0]  col_q;
  logic        ready_q;  // candidate for col_q already collected
  logic [15:0] used_q;
  logic [15:0] swept_q;
  logic [15:0][3:0] rowmap_q;
  logic [15:0][3:0] rowmap_swept;  // zero for a pen not swept
  logic [15:0] fail_q;
  logic [15:0] pen_valid_q;
  logic        done_q;

  logic        cand_found_q;
  logic [24:0] cand_mag_q;
  logic [23:0] cand_val_q;
  logic [3:0]  cand_row_q;
  logic        cand_clear;
  logic        snoop_valid_q;
  logic [3:0]  snoop_row_q;
  logic [23:0] snoop_val_q;

  logic [3:0]  pivot_row_q;
  logic [15:0][23:0] prow_q;
  logic [23:0] inv_q;
  logic        inv_valid_q;
  logic [23:0] gain_next_q;

  // shared multiplier pipeline
  logic        iss_valid;
  logic [1:0]  iss_kind;
  logic [7:0]  iss_addr;
  logic [6:0]  iss_count;
  logic [23:0] iss_a;
  logic [23:0] iss_b;
  logic        iss_load_b;

  logic signed [23:0] mul_a_q;
  logic signed [23:0] mul_b_q;
  logic signed [32:0] part0_q;
  logic signed [32:0] part1_q;
  logic signed [31:0] part2_q;
  logic signed [47:0] product_q;

  logic        t1_valid_q, t2_valid_q, t3_valid_q;
  logic [1:0]  t1_kind_q, t2_kind_q, t3_kind_q;
  logic [7:0]  t1_addr_q, t2_addr_q, t3_addr_q;
  logic [6:0]  t1_count_q, t2_count_q, t3_count_q;  // popcount for R(k) of a build element
  logic [23:0] elem_q;  // M value read for the element now in stage 3

  // read tag pipeline
  logic        rd_issue;
  logic [2:0]  rd_kind;
  logic [3:0]  rd_index;
  logic [7:0]  rd_addr;
  logic        r1_valid_q, r2_valid_q;
  logic [2:0]  r1_kind_q, r2_kind_q;
  logic [3:0]  r1_index_q, r2_index_q;

  // write stage
  logic        wr_active;
  logic [23:0] wr_value;
  logic [3:0]  wr_row;
  logic [3:0]  wr_col;
  logic signed [29:0] product_scaled;

  assign wr_active      = t3_valid_q;
  assign wr_row         = t3_addr_q[7:4];
  assign wr_col         = t3_addr_q[3:0];
  assign product_scaled = product_q[47:18];

  always_comb begin
    case (t3_kind_q)
      OP_BUILD:
        wr_value = 24'($signed({8'd64 - {t3_count_q, 1'b0}, 12'd0}) + $signed({product_q[20:0], 5'd0}));
      OP_PIVOT:
        wr_value = (wr_col == col_q) ? inv_q : sat24(32'(product_scaled));
      default:
        wr_value = sat24(32'($signed((wr_col == col_q) ? 24'd0 : elem_q)) - 32'(product_scaled));
    endcase
  end

  // BUILD CONTROL
  logic [3:0]  build_pen_q;
  logic [3:0]  build_row_q;
  logic        build_load_q;  // next step loads the pen vector
  logic        build_issued_q;
  logic [4:0]  fetch_pen_q;
  logic [1:0]  fetch_pipe_q;
  logic        offset_valid_q;
  logic [13:0] offset_q;
  logic [63:0] pen_vector_q;
  logic [7:0]  frac_q;

  logic        b0_valid_q;
  logic [3:0]  b0_row_q, b0_col_q;
  logic [7:0]  b0_frac_q;
  logic [63:1] row_vector_q;  // bit 0 of a Walsh vector is always 0
  logic        b1_valid_q;
  logic [3:0]  b1_row_q, b1_col_q;
  logic [7:0]  b1_frac_q;
  logic [6:0]  count0_q, count1_q;

  logic        build_issue;
  logic        build_load;
  logic [5:0]  pen_code;
  logic [5:0]  row_code;
  logic [63:0] pen_walsh;
  logic [63:0] row_walsh;
  logic [63:0] pen_rotated;
  logic [63:0] pen_rotated_next;
  logic [127:0] pen_double;

  assign pen_code   = code[6*build_pen_q +: 6];
  assign row_code   = code[6*build_row_q +: 6];
  assign pen_walsh  = walsh(pen_code);
  assign row_walsh  = walsh(row_code);
  assign pen_double = {pen_walsh, pen_walsh} >> (7'd64 - {1'b0, offset_q[13:8]});
  assign pen_rotated = pen_double[63:0];
  assign pen_rotated_next = {pen_vector_q[62:0], pen_vector_q[63]};

  assign build_load  = (state_q == S_BUILD) && build_load_q && !build_issued_q && offset_valid_q;
  assign build_issue = (state_q == S_BUILD) && !build_load_q && !build_issued_q;

  // T offset reads
  assign t_req   = (state_q == S_BUILD) && !fetch_pen_q[4] && !offset_valid_q && (fetch_pipe_q == 2'b00);
  assign t_we    = 1'b0;
  assign t_addr  = {fetch_pen_q[3:0], 2'b00};
  assign t_wdata = '0;

  // STREAM CONTROL
  logic        piv_phase_q;  // pivot row products before the other rows
  logic [3:0]  stream_elem_q;
  logic [3:0]  stream_row_q;   // index among the rows other than the pivot row
  logic        stream_gain_q;  // gain read of the next row still due in this row
  logic        stream_issued_q;
  logic        write_due;
  logic        stream_elim_issue;
  logic        stream_gain_issue;
  logic        stream_pivot_issue;
  logic [3:0]  stream_row;
  logic [3:0]  stream_next_row;

  assign write_due       = t3_valid_q;
  assign stream_row      = other_row(stream_row_q, pivot_row_q);
  assign stream_next_row = other_row(stream_row_q + 4'd1, pivot_row_q);

  assign stream_pivot_issue = (state_q == S_STREAM) && !stream_issued_q && piv_phase_q;
  assign stream_gain_issue  = (state_q == S_STREAM) && !stream_issued_q && !piv_phase_q && !write_due
                              && stream_gain_q && (stream_elem_q == 4'd1);
  assign stream_elim_issue  = (state_q == S_STREAM) && !stream_issued_q && !piv_phase_q && !write_due
                              && !stream_gain_issue;

  // SEARCH, RECIP AND CHECK READS
  logic [4:0]  read_count_q;
  logic [4:0]  check_pen_q;
  logic [3:0]  check_col_q;
  logic [15:0] check_cols;
  logic        check_found;
  logic [3:0]  check_hit;
  logic        check_last;
  logic        search_issue;
  logic        recip_issue;
  logic        check_issue;
  logic        check_skip;
  logic        pipe_empty;

  always_comb begin
    check_cols  = ~swept_q & (16'hffff << check_col_q);
    check_found = 1'b0;
    check_hit   = '0;
    for (int c = 15; c >= 0; c--) begin
      if (check_cols[c]) begin
        check_found = 1'b1;
        check_hit   = 4'(c);
      end
    end
    check_last = (check_hit == 4'd15) || ((check_cols & (16'hfffe << check_hit)) == '0);
  end

  assign search_issue = (state_q == S_SEARCH) && !read_count_q[4];
  assign recip_issue  = (state_q == S_RECIP) && (read_count_q <= 5'd16);
  assign check_issue  = (state_q == S_CHECK) && !check_pen_q[4] && swept_q[check_pen_q[3:0]] && check_found;
  assign check_skip   = (state_q == S_CHECK) && !check_pen_q[4] && !check_issue;

  assign pipe_empty = !b0_valid_q && !b1_valid_q && !t1_valid_q && !t2_valid_q && !t3_valid_q
                      && !r1_valid_q && !r2_valid_q && !snoop_valid_q;

  always_comb begin
    rd_issue = 1'b0;
    rd_kind  = RD_SEARCH;
    rd_index = '0;
    rd_addr  = '0;
    if (search_issue) begin
      rd_issue = 1'b1;
      rd_kind  = RD_SEARCH;
      rd_index = read_count_q[3:0];
      rd_addr  = {read_count_q[3:0], col_q};
    end else if (recip_issue) begin
      rd_issue = 1'b1;
      if (read_count_q[4]) begin
        rd_kind  = RD_GAIN;
        rd_addr  = {other_row(4'd0, pivot_row_q), col_q};
      end else begin
        rd_kind  = RD_PROW;
        rd_index = read_count_q[3:0];
        rd_addr  = {pivot_row_q, read_count_q[3:0]};
      end
    end else if (stream_gain_issue) begin
      rd_issue = 1'b1;
      rd_kind  = RD_GAIN;
      rd_addr  = {stream_next_row, col_q};
    end else if (stream_elim_issue) begin
      rd_issue = 1'b1;
      rd_kind  = RD_ELIM;
      rd_addr  = {stream_row, stream_elem_q};
    end else if (check_issue) begin
      rd_issue = 1'b1;
      rd_kind  = RD_CHECK;
      rd_index = check_pen_q[3:0];
      rd_addr  = {rowmap_q[check_pen_q[3:0]], check_hit};
    end
  end

  // MULTIPLIER ISSUE
  always_comb begin
    iss_valid  = 1'b0;
    iss_kind   = OP_BUILD;
    iss_addr   = '0;
    iss_count  = '0;
    iss_a      = '0;
    iss_b      = '0;
    iss_load_b = 1'b0;
    if (b1_valid_q) begin
      iss_valid  = 1'b1;
      iss_kind   = OP_BUILD;
      iss_addr   = {b1_row_q, b1_col_q};
      iss_count  = count0_q;
      iss_a      = 24'($signed({1'b0, count0_q}) - $signed({1'b0, count1_q}));
      iss_b      = {16'd0, b1_frac_q};
      iss_load_b = 1'b1;
    end else if (stream_pivot_issue) begin
      iss_valid  = 1'b1;
      iss_kind   = OP_PIVOT;
      iss_addr   = {pivot_row_q, stream_elem_q};
      iss_a      = prow_q[stream_elem_q];
      iss_b      = inv_q;
      iss_load_b = 1'b1;
    end else if (stream_elim_issue) begin
      iss_valid  = 1'b1;
      iss_kind   = OP_ELIM;
      iss_addr   = {stream_row, stream_elem_q};
      iss_a      = prow_q[stream_elem_q];
      iss_b      = gain_next_q;
      iss_load_b = (stream_elem_q == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (iss_valid) begin
      mul_a_q <= iss_a;
      if (iss_load_b)
        mul_b_q <= iss_b;
    end
    part0_q   <= mul_a_q * $signed({1'b0, mul_b_q[7:0]});
    part1_q   <= mul_a_q * $signed({1'b0, mul_b_q[15:8]});
    part2_q   <= mul_a_q * $signed(mul_b_q[23:16]);
    product_q <= 48'(part0_q) + (48'(part1_q) <<< 8) + (48'(part2_q) <<< 16);
  end

  always_ff @(posedge clk) begin
    t1_kind_q <= iss_kind;
    t1_addr_q <= iss_addr;
    t1_count_q <= iss_count;
    t2_kind_q <= t1_kind_q;
    t2_addr_q <= t1_addr_q;
    t2_count_q <= t1_count_q;
    t3_kind_q <= t2_kind_q;
    t3_addr_q <= t2_addr_q;
    t3_count_q <= t2_count_q;
    r1_kind_q  <= rd_kind;
    r1_index_q <= rd_index;
    r2_kind_q  <= r1_kind_q;
    r2_index_q <= r1_index_q;
    if (r2_valid_q && (r2_kind_q == RD_ELIM))
      elem_q <= m_dout[23:0];
  end

  // GAIN AND INVERSE REGISTERS
  always_ff @(posedge clk) begin
    if (r2_valid_q && (r2_kind_q == RD_GAIN))
      gain_next_q <= m_dout[23:0];
    if ((state_q == S_RECIP) && div_done)
      inv_q <= div_quo;
  end

  // PIVOT ROW
  // Pivot products enter the row a cycle after their write to M, from
  // registers, so no product path runs through an open latch into mul_a_q.
  // The first elimination read (word 0) can meet the last of these writes
  // (word 15), never the word it reads.
  logic              pivot_write_q;
  logic [3:0]        pivot_col_q;
  logic [23:0]       pivot_value_q;
  logic              prow_load;
  logic [15:0]       prow_write;
  logic [23:0]       prow_data;
  logic [15:0][23:0] prow_data_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pivot_write_q <= 1'b0;
    else
      pivot_write_q <= wr_active && (t3_kind_q == OP_PIVOT);
  end

  always_ff @(posedge clk) begin
    pivot_col_q   <= wr_col;
    pivot_value_q <= wr_value;
  end

  // Loads from M come in S_RECIP and pivot writes in S_STREAM, never in one
  // cycle.
  assign prow_load = r2_valid_q && (r2_kind_q == RD_PROW);
  assign prow_data = pivot_write_q ? pivot_value_q : m_dout[23:0];

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      prow_write[w]      = clock_enable && ((prow_load && (r2_index_q == 4'(w))) || (pivot_write_q && (pivot_col_q == 4'(w))));
      prow_data_words[w] = prow_data;
    end
  end

  latch_array #(
    .WORDS (16),
    .BITS  (24)
  ) u_prow (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (prow_write),
    .write_data   (prow_data_words),
    .words        (prow_q)
  );

  // BUILD PIPELINE
  always_ff @(posedge clk) begin
    if (build_load) begin
      pen_vector_q <= pen_rotated;
      frac_q       <= offset_q[7:0];
    end
    if (build_issue) begin
      row_vector_q <= row_walsh[63:1];
      b0_row_q     <= build_row_q;
      b0_col_q     <= build_pen_q;
      b0_frac_q    <= frac_q;
    end
    count0_q  <= popcount({row_vector_q, 1'b0} ^ pen_vector_q);
    count1_q  <= popcount({row_vector_q, 1'b0} ^ pen_rotated_next);
    b1_row_q  <= b0_row_q;
    b1_col_q  <= b0_col_q;
    b1_frac_q <= b0_frac_q;
    if (fetch_pipe_q[1])
      offset_q <= t_rdata[13:0];
  end

  // ROW MAP
  // The column's word takes the candidate row in every S_COLUMN cycle, taken
  // or not, so that the word gate sees a decode of registers rather than the
  // pivot compare. Reads are masked with the swept bit, which rises at the
  // end of the write cycle and gives row 0 for an unswept pen as release 1.1
  // did.
  logic [15:0]      rowmap_write;
  logic [15:0][3:0] rowmap_data_words;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      rowmap_write[w]      = clock_enable && (state_q == S_COLUMN) && ready_q && (col_q == 4'(w));
      rowmap_data_words[w] = cand_row_q;
      rowmap_swept[w]      = rowmap_q[w] & {4{swept_q[w]}};
    end
  end

  latch_array #(
    .WORDS (16),
    .BITS  (4)
  ) u_rowmap (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (rowmap_write),
    .write_data   (rowmap_data_words),
    .words        (rowmap_q)
  );

  // M PORT
  always_comb begin
    m_men  = 1'b0;
    m_wen  = 1'b0;
    m_ren  = 1'b0;
    m_addr = '0;
    m_din  = {{8{wr_value[23]}}, wr_value};
    if (wr_active) begin
      m_men  = 1'b1;
      m_wen  = 1'b1;
      m_addr = t3_addr_q;
    end else if (rd_issue) begin
      m_men  = 1'b1;
      m_ren  = 1'b1;
      m_addr = rd_addr;
    end else if (state_q == S_IDLE && coef_req) begin
      m_men  = 1'b1;
      m_ren  = 1'b1;
      m_addr = {rowmap_swept[coef_pen], coef_col};
    end
  end

  // COEFFICIENT SERVICE
  logic [1:0] coef_mask_q;
  logic [3:0] coef_xsel1_q, coef_xsel2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_mask_q  <= '0;
      coef_xsel1_q <= '0;
      coef_xsel2_q <= '0;
    end else begin
      coef_mask_q[0] <= coef_req && pen_valid_q[coef_pen] && swept_q[coef_col];
      coef_mask_q[1] <= coef_mask_q[0];
      coef_xsel1_q   <= rowmap_swept[coef_col];
      coef_xsel2_q   <= coef_xsel1_q;
    end
  end

  // Every stored value is a saturated 24-bit number, so M >>> 8 always fits in 16 bits.
  assign coef      = coef_mask_q[1] ? m_dout[23:8] : 16'd0;
  assign coef_xsel = coef_xsel2_q;

  // CANDIDATE PIVOT
  logic [24:0] snoop_mag;
  logic        snoop_take;
  assign snoop_mag  = magnitude(snoop_val_q);
  assign snoop_take = snoop_valid_q && !used_q[snoop_row_q] && (!cand_found_q || snoop_mag > cand_mag_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_valid_q <= 1'b0;
      snoop_row_q   <= '0;
      snoop_val_q   <= '0;
      cand_found_q  <= 1'b0;
      cand_mag_q    <= '0;
      cand_val_q    <= '0;
      cand_row_q    <= '0;
    end else begin
      snoop_valid_q <= 1'b0;
      if (wr_active && (t3_kind_q == OP_BUILD) && (wr_col == 4'd0)) begin
        snoop_valid_q <= 1'b1;
        snoop_row_q   <= wr_row;
        snoop_val_q   <= wr_value;
      end else if (wr_active && (t3_kind_q == OP_ELIM) && ({1'b0, wr_col} == {1'b0, col_q} + 5'd1)) begin
        snoop_valid_q <= 1'b1;
        snoop_row_q   <= wr_row;
        snoop_val_q   <= wr_value;
      end else if (r2_valid_q && (r2_kind_q == RD_SEARCH)) begin
        snoop_valid_q <= 1'b1;
        snoop_row_q   <= r2_index_q;
        snoop_val_q   <= m_dout[23:0];
      end
      if (cand_clear) begin
        cand_found_q <= 1'b0;
      end else if (snoop_take) begin
        cand_found_q <= 1'b1;
        cand_mag_q   <= snoop_mag;
        cand_val_q   <= snoop_val_q;
        cand_row_q   <= snoop_row_q;
      end
    end
  end

  // CONTROL
  logic pivot_ok;
  logic stream_done;
  assign pivot_ok    = cand_found_q && (cand_mag_q >= {9'd0, floor});
  assign cand_clear  = start || init || (state_q == S_COLUMN);
  assign stream_done = (state_q == S_STREAM) && stream_issued_q && pipe_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= S_IDLE;
      col_q           <= '0;
      ready_q         <= 1'b0;
      used_q          <= '0;
      swept_q         <= '0;
      fail_q          <= '0;
      pen_valid_q     <= '0;
      done_q          <= 1'b0;
      pivot_row_q     <= '0;
      inv_valid_q     <= 1'b0;
      build_pen_q     <= '0;
      build_row_q     <= '0;
      build_load_q    <= 1'b1;
      build_issued_q  <= 1'b0;
      fetch_pen_q     <= '0;
      fetch_pipe_q    <= '0;
      offset_valid_q  <= 1'b0;
      b0_valid_q      <= 1'b0;
      b1_valid_q      <= 1'b0;
      t1_valid_q      <= 1'b0;
      t2_valid_q      <= 1'b0;
      t3_valid_q      <= 1'b0;
      r1_valid_q      <= 1'b0;
      r2_valid_q      <= 1'b0;
      piv_phase_q     <= 1'b0;
      stream_elem_q   <= '0;
      stream_row_q    <= '0;
      stream_gain_q   <= 1'b0;
      stream_issued_q <= 1'b0;
      read_count_q    <= '0;
      check_pen_q     <= '0;
      check_col_q     <= '0;
      div_start       <= 1'b0;
      div_den         <= '0;
    end else if (init || start) begin
      state_q         <= init ? S_IDLE : S_BUILD;
      col_q           <= '0;
      ready_q         <= 1'b0;
      used_q          <= '0;
      swept_q         <= '0;
      fail_q          <= '0;
      pen_valid_q     <= '0;
      done_q          <= 1'b0;
      inv_valid_q     <= 1'b0;
      build_pen_q     <= '0;
      build_row_q     <= '0;
      build_load_q    <= 1'b1;
      build_issued_q  <= 1'b0;
      fetch_pen_q     <= '0;
      fetch_pipe_q    <= '0;
      offset_valid_q  <= 1'b0;
      b0_valid_q      <= 1'b0;
      b1_valid_q      <= 1'b0;
      t1_valid_q      <= 1'b0;
      t2_valid_q      <= 1'b0;
      t3_valid_q      <= 1'b0;
      r1_valid_q      <= 1'b0;
      r2_valid_q      <= 1'b0;
      stream_issued_q <= 1'b0;
      div_start       <= 1'b0;
    end else begin
      done_q    <= 1'b0;
      div_start <= 1'b0;

      // pipeline valids
      b0_valid_q <= build_issue;
      b1_valid_q <= b0_valid_q;
      t1_valid_q <= iss_valid;
      t2_valid_q <= t1_valid_q;
      t3_valid_q <= t2_valid_q;
      r1_valid_q <= rd_issue;
      r2_valid_q <= r1_valid_q;

      // offset prefetch
      fetch_pipe_q <= {fetch_pipe_q[0], t_req && t_gnt};
      if (t_req && t_gnt)
        fetch_pen_q <= fetch_pen_q + 5'd1;
      if (fetch_pipe_q[1])
        offset_valid_q <= 1'b1;
      else if (build_load)
        offset_valid_q <= 1'b0;

      if (r2_valid_q && (r2_kind_q == RD_CHECK) && (magnitude(m_dout[23:0]) >= {9'd0, floor}))
        fail_q[r2_index_q] <= 1'b1;

      case (state_q)
        S_IDLE: ;

        S_BUILD: begin
          if (build_load) begin
            build_load_q <= 1'b0;
            build_row_q  <= '0;
          end
          if (build_issue) begin
            build_row_q <= build_row_q + 4'd1;
            if (build_row_q == 4'd15) begin
              build_load_q <= 1'b1;
              build_pen_q  <= build_pen_q + 4'd1;
              if (build_pen_q == 4'd15)
                build_issued_q <= 1'b1;
            end
          end
          if (build_issued_q && pipe_empty) begin
            state_q <= S_COLUMN;
            col_q   <= '0;
            ready_q <= 1'b1;
          end
        end

        S_COLUMN: begin
          if (!ready_q) begin
            state_q      <= S_SEARCH;
            read_count_q <= '0;
          end else if (pivot_ok) begin
            state_q              <= S_RECIP;
            read_count_q         <= '0;
            inv_valid_q          <= 1'b0;
            pivot_row_q          <= cand_row_q;
            used_q[cand_row_q]   <= 1'b1;
            swept_q[col_q]       <= 1'b1;
            div_start            <= 1'b1;
            div_den              <= cand_val_q;
          end else if (col_q == 4'd15) begin
            state_q     <= S_CHECK;
            check_pen_q <= '0;
            check_col_q <= '0;
          end else begin
            col_q   <= col_q + 4'd1;
            ready_q <= 1'b0;
          end
        end

        S_SEARCH: begin
          if (!read_count_q[4])
            read_count_q <= read_count_q + 5'd1;
          else if (pipe_empty) begin
            state_q <= S_COLUMN;
            ready_q <= 1'b1;
          end
        end

        S_RECIP: begin
          if (read_count_q <= 5'd16)
            read_count_q <= read_count_q + 5'd1;
          if (div_done)
            inv_valid_q <= 1'b1;
          if (inv_valid_q && read_count_q[4] && read_count_q[0] && pipe_empty) begin
            state_q         <= S_STREAM;
            piv_phase_q     <= 1'b1;
            stream_elem_q   <= '0;
            stream_row_q    <= '0;
            stream_gain_q   <= 1'b1;
            stream_issued_q <= 1'b0;
          end
        end

        S_STREAM: begin
          if (stream_pivot_issue) begin
            stream_elem_q <= stream_elem_q + 4'd1;
            if (stream_elem_q == 4'd15)
              piv_phase_q <= 1'b0;
          end
          if (stream_gain_issue)
            stream_gain_q <= 1'b0;
          if (stream_elim_issue) begin
            stream_elem_q <= stream_elem_q + 4'd1;
            if (stream_elem_q == 4'd15) begin
              stream_row_q  <= stream_row_q + 4'd1;
              stream_gain_q <= (stream_row_q != 4'd13);
              if (stream_row_q == 4'd14)
                stream_issued_q <= 1'b1;
            end
          end
          if (stream_done) begin
            if (col_q == 4'd15) begin
              state_q     <= S_CHECK;
              check_pen_q <= '0;
              check_col_q <= '0;
            end else begin
              state_q <= S_COLUMN;
              col_q   <= col_q + 4'd1;
              ready_q <= 1'b1;
            end
          end
        end

        S_CHECK: begin
          if (check_issue) begin
            if (check_last) begin
              check_pen_q <= check_pen_q + 5'd1;
              check_col_q <= '0;
            end else begin
              check_col_q <= check_hit + 4'd1;
            end
          end else if (check_skip) begin
            check_pen_q <= check_pen_q + 5'd1;
            check_col_q <= '0;
          end else if (pipe_empty) begin
            state_q     <= S_IDLE;
            done_q      <= 1'b1;
            pen_valid_q <= swept_q & ~fail_q;
          end
        end

        default: state_q <= S_IDLE;
      endcase
    end
  end

  assign div_num = RECIP_NUM;
  assign done    = done_q;
  assign swept   = swept_q;
  assign pen_valid = pen_valid_q;

  always_comb begin
    for (int i = 0; i < 16; i++)
      rowmap[4*i +: 4] = rowmap_swept[i];
  end

endmodule
