// Pectolite-DIG core inside the pad ring.
module pectolite_core #(
  parameter int MAC_LANES = 4
) (
  input  logic        core_clk,
  input  logic        adc_clk,
  input  logic        spi_sclk,
  input  logic        tck,
  input  logic        rst_n,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [11:0] adc_a_data,
  input  logic        adc_a_frame,
  input  logic [11:0] adc_b_data,
  input  logic        adc_b_frame,

  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  output logic        irq,
  output logic [6:0]  afe_ctrl_o
);

  // RESETS

  logic core_rst_n;
  logic adc_rst_n;
  logic dp_rst_n;
  logic soft_rst_n;

  reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rst_adc (
    .clk       (adc_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (adc_rst_n)
  );

  // Soft reset is a flop output, so it is kept out of the datapath reset in
  // test_mode to leave that reset under the pad's control.
  assign dp_rst_n = core_rst_n & (soft_rst_n | test_mode);

  // CONFIGURATION AND STATUS

  logic        enable;
  logic [2:0]  xshift;
  logic [2:0]  gain;
  logic        track;
  logic [15:0] floor;
  logic [95:0] code;
  logic [6:0]  afe_value;
  logic        offset_we;
  logic [3:0]  offset_pen;
  logic [13:0] offset_value;
  logic        err_a;
  logic        err_b;
  logic        overflow;
  logic        dropped;
  logic        busy;
  logic        settings_busy;
  logic        publish;
  logic        init;
  logic        wr_start;
  logic [1:0]  wr_copy;

  // CLOCK GATES

  logic cg_dec_en;
  logic cg_mat_en;
  logic cg_pos_en;
  logic mbist_clock_enable;
  logic dec_clk;
  logic mat_clk;
  logic pos_clk;
  logic mbist_clk;

  clock_gate u_cg_dec (
    .clk         (core_clk),
    .enable      (cg_dec_en),
    .test_enable (scan_en),
    .gclk        (dec_clk)
  );

  clock_gate u_cg_mat (
    .clk         (core_clk),
    .enable      (cg_mat_en),
    .test_enable (scan_en),
    .gclk        (mat_clk)
  );

  clock_gate u_cg_pos (
    .clk         (core_clk),
    .enable      (cg_pos_en),
    .test_enable (scan_en),
    .gclk        (pos_clk)
  );

  clock_gate u_cg_mbist (
    .clk         (core_clk),
    .enable      (mbist_clock_enable),
    .test_enable (scan_en),
    .gclk        (mbist_clk)
  );

  // LANE RECEIVERS

  logic        a_rd_en;
  logic        a_rd_valid;
  logic [11:0] a_rd_data;
  logic        a_rd_frame;
  logic        a_rd_err;
  logic        a_rd_lost;
  logic        b_rd_en;
  logic        b_rd_valid;
  logic [11:0] b_rd_data;
  logic        b_rd_frame;
  logic        b_rd_err;
  logic        b_rd_lost;

  adc_rx u_rx_a (
    .adc_clk   (adc_clk),
    .adc_rst_n (adc_rst_n),
    .pad_data  (adc_a_data),
    .pad_frame (adc_a_frame),
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rd_en     (a_rd_en),
    .rd_valid  (a_rd_valid),
    .rd_data   (a_rd_data),
    .rd_frame  (a_rd_frame),
    .rd_err    (a_rd_err),
    .rd_lost   (a_rd_lost)
  );

  adc_rx u_rx_b (
    .adc_clk   (adc_clk),
    .adc_rst_n (adc_rst_n),
    .pad_data  (adc_b_data),
    .pad_frame (adc_b_frame),
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rd_en     (b_rd_en),
    .rd_valid  (b_rd_valid),
    .rd_data   (b_rd_data),
    .rd_frame  (b_rd_frame),
    .rd_err    (b_rd_err),
    .rd_lost   (b_rd_lost)
  );

  // AFE CONTROL

  logic [6:0] afe_q;
  logic [5:0] scan_out_int;

  afe_ctrl_out u_afe (
    .adc_clk   (adc_clk),
    .adc_rst_n (adc_rst_n),
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .value     (afe_value),
    .afe_q     (afe_q)
  );

  // Chain ends are connected when scan is inserted
  assign scan_out_int = 6'd0;

  assign afe_ctrl_o[5:0] = test_mode ? scan_out_int : afe_q[5:0];
  assign afe_ctrl_o[6]   = afe_q[6];

  // CORRELATOR

  logic         halt_req;
  logic         corr_halt_ack;
  logic         sa_men;
  logic         sa_wen;
  logic         sa_ren;
  logic [7:0]   sa_addr;
  logic [319:0] sa_din;
  logic [319:0] sa_dout;
  logic         sb_men;
  logic         sb_wen;
  logic         sb_ren;
  logic [7:0]   sb_addr;
  logic [319:0] sb_din;
  logic [319:0] sb_dout;
  logic         proc_rd_en;
  logic [7:0]   proc_rd_addr;
  logic [319:0] proc_rd_data;
  logic         frame_start;
  logic         frame_end;
  logic         frame_valid;
  logic         frame_ending;
  logic         smp_valid;
  logic [6:0]   smp_elec;
  logic [5:0]   smp_chip;
  logic [11:0]  smp_data;

  correlator u_corr (
    .clk          (core_clk),
    .rst_n        (dp_rst_n),
    .enable       (enable),
    .code         (code),
    .a_rd_en      (a_rd_en),
    .a_rd_valid   (a_rd_valid),
    .a_rd_data    (a_rd_data),
    .a_rd_frame   (a_rd_frame),
    .a_rd_err     (a_rd_err),
    .a_rd_lost    (a_rd_lost),
    .b_rd_en      (b_rd_en),
    .b_rd_valid   (b_rd_valid),
    .b_rd_data    (b_rd_data),
    .b_rd_frame   (b_rd_frame),
    .b_rd_err     (b_rd_err),
    .b_rd_lost    (b_rd_lost),
    .halt_req     (halt_req),
    .halt_ack     (corr_halt_ack),
    .sa_men       (sa_men),
    .sa_wen       (sa_wen),
    .sa_ren       (sa_ren),
    .sa_addr      (sa_addr),
    .sa_din       (sa_din),
    .sa_dout      (sa_dout),
    .sb_men       (sb_men),
    .sb_wen       (sb_wen),
    .sb_ren       (sb_ren),
    .sb_addr      (sb_addr),
    .sb_din       (sb_din),
    .sb_dout      (sb_dout),
    .proc_rd_en   (proc_rd_en),
    .proc_rd_addr (proc_rd_addr),
    .proc_rd_data (proc_rd_data),
    .acc_set      (),
    .frame_start  (frame_start),
    .frame_end    (frame_end),
    .frame_valid  (frame_valid),
    .frame_ending (frame_ending),
    .smp_valid    (smp_valid),
    .smp_elec     (smp_elec),
    .smp_chip     (smp_chip),
    .smp_data     (smp_data),
    .err_a        (err_a),
    .err_b        (err_b),
    .overflow     (overflow)
  );

  // MBIST CONTROLLER

  logic         mbist_start;
  logic         mbist_start_ack;
  logic         mbist_running;
  logic         mbist_done;
  logic [125:0] mbist_status;
  logic         seq_halt_ack;
  logic         hold;
  logic         mbist_release;
  logic         bist_en;
  logic         bist_wen;
  logic         bist_ren;
  logic [7:0]   bist_addr;
  logic [11:0]  bist_men;
  logic [639:0] bist_din_bank;
  logic [31:0]  bist_din_m;
  logic [63:0]  bist_din_t;
  logic [31:0]  m_dout;
  logic [63:0]  t_dout;

  mbist u_mbist (
    .clk           (core_clk),
    .gclk          (mbist_clk),
    .rst_n         (core_rst_n),
    .start         (mbist_start),
    .clock_enable  (mbist_clock_enable),
    .halt_req      (halt_req),
    .halt_ack      (corr_halt_ack & seq_halt_ack),
    .hold          (hold),
    .release_pulse (mbist_release),
    .bist_en       (bist_en),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_men      (bist_men),
    .bist_din_bank (bist_din_bank),
    .bist_din_m    (bist_din_m),
    .bist_din_t    (bist_din_t),
    .dout_bank     ({sb_dout, sa_dout}),
    .dout_m        (m_dout),
    .dout_t        (t_dout),
    .status        (mbist_status),
    .done          (mbist_done),
    .running       (mbist_running),
    .start_ack     (mbist_start_ack)
  );

  // BANK MACROS

  // Every functional port is held idle while MBIST owns the macros, because
  // a gated unit can stop with its enable high.
  logic sa_men_gated;
  logic sb_men_gated;

  assign sa_men_gated = sa_men & ~hold;
  assign sb_men_gated = sb_men & ~hold;

  sram_256x64 u_sram_a0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .men       (sa_men_gated),
    .wen       (sa_wen),
    .ren       (sa_ren),
    .addr      (sa_addr),
    .din       (sa_din[63:0]),
    .dout      (sa_dout[63:0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din_bank[63:0])
  );

  sram_256x64 u_sram_a1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .men       (sa_men_gated),
    .wen       (sa_wen),
    .ren       (sa_ren),
    .addr      (sa_addr),
    .din       (sa_din[127:64]),
    .dout      (sa_dout[127:64]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din_bank[127:64])
  );

  sram_256x64 u_sram_a2 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .men       (sa_men_gated),
    .wen       (sa_wen),
    .ren       (sa_ren),
    .addr      (sa_addr),
    .din       (sa_din[191:128]),
    .dout      (sa_dout[191:128]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din_bank[191:128])
  );

  sram_256x64 u_sram_a3 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .men       (sa_men_gated),
    .wen       (sa_wen),
    .ren       (sa_ren),
    .addr      (sa_addr),
    .din       (sa_din[255:192]),
    .dout      (sa_dout[255:192]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din_bank[255:192])
  );

  sram_256x64 u_sram_a4 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .men       (sa_men_gated),
    .wen       (sa_wen),
    .ren       (sa_ren),
    .addr      (sa_addr),
    .din       (sa_din[319:256]),
    .dout      (sa_dout[319:256]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din_bank[319:256])
  );

  sram_256x64 u_sram_b0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .men       (sb_men_gated),
    .wen       (sb_wen),
    .ren       (sb_ren),
    .addr      (sb_addr),
    .din       (sb_din[63:0]),
    .dout      (sb_dout[63:0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[5]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din_bank[383:320])
  );

  sram_256x64 u_sram_b1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .men       (sb_men_gated),
    .wen       (sb_wen),
    .ren       (sb_ren),
    .addr      (sb_addr),
    .din       (sb_din[127:64]),
    .dout      (sb_dout[127:64]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[6]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din_bank[447:384])
  );

  sram_256x64 u_sram_b2 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .men       (sb_men_gated),
    .wen       (sb_wen),
    .ren       (sb_ren),
    .addr      (sb_addr),
    .din       (sb_din[191:128]),
    .dout      (sb_dout[191:128]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[7]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din_bank[511:448])
  );

  sram_256x64 u_sram_b3 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .men       (sb_men_gated),
    .wen       (sb_wen),
    .ren       (sb_ren),
    .addr      (sb_addr),
    .din       (sb_din[255:192]),
    .dout      (sb_dout[255:192]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[8]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din_bank[575:512])
  );

  sram_256x64 u_sram_b4 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .men       (sb_men_gated),
    .wen       (sb_wen),
    .ren       (sb_ren),
    .addr      (sb_addr),
    .din       (sb_din[319:256]),
    .dout      (sb_dout[319:256]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[9]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din_bank[639:576])
  );

  // MATRIX MACRO

  logic        m_men;
  logic        m_wen;
  logic        m_ren;
  logic [7:0]  m_addr;
  logic [31:0] m_din;

  sram_256x32 u_sram_m (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .men       (m_men & ~hold),
    .wen       (m_wen),
    .ren       (m_ren),
    .addr      (m_addr),
    .din       (m_din),
    .dout      (m_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men[10]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din_m)
  );

  // T MACRO AND ARBITER

  logic        t_men;
  logic        t_wen;
  logic        t_ren;
  logic [5:0]  t_addr;
  logic [63:0] t_din;

  logic        init_req;
  logic        init_we;
  logic [5:0]  init_addr;
  logic [63:0] init_wdata;
  logic        init_gnt;
  logic        spi_t_req;
  logic        spi_t_we;
  logic [5:0]  spi_t_addr;
  logic [63:0] spi_t_wdata;
  logic        spi_t_gnt;
  logic        pos_t_req;
  logic        pos_t_we;
  logic [5:0]  pos_t_addr;
  logic [63:0] pos_t_wdata;
  logic        pos_t_gnt;
  logic        mat_t_req;
  logic        mat_t_we;
  logic [5:0]  mat_t_addr;
  logic [63:0] mat_t_wdata;
  logic        mat_t_gnt;
  logic        trk_t_req;
  logic        trk_t_we;
  logic [5:0]  trk_t_addr;
  logic [63:0] trk_t_wdata;
  logic        trk_t_gnt;
  logic [63:0] trk_t_rdata;

  // T WORD MAP

  // Pen p's offset word 4p holds the offset in bits 13:0 and the tracker's
  // early and late sums in bits 53:14, and words 4p+1 to 4p+3 hold its three
  // report copies. The position unit and the tracker keep their released
  // addresses, so the map is made here: a report word of the position unit
  // goes to the copy chosen for the frame, and the tracker's sums word folds
  // into the offset word, with a bit mask on every write to it.
  localparam logic [63:0] OFFSET_BITS = 64'h0000_0000_0000_3fff;
  localparam logic [63:0] SUMS_BITS   = 64'h003f_ffff_ffff_c000;

  logic [5:0]  pos_t_word;
  logic        trk_sums;
  logic [5:0]  trk_t_word;
  logic [63:0] trk_t_data;
  logic [1:0]  trk_sums_read;  // a granted sums read, one and two cycles back
  logic [63:0] t_bm;

  assign pos_t_word = pos_t_addr[1] ? {pos_t_addr[5:2], wr_copy} : pos_t_addr;
  assign trk_sums   = trk_t_addr[1:0] == 2'b01;
  assign trk_t_word = {trk_t_addr[5:2], 2'b00};

  // The mask picks the field, so one data word carries both
  assign trk_t_data = {10'd0, trk_t_wdata[39:0], trk_t_wdata[13:0]};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      trk_sums_read <= '0;
    else
      trk_sums_read <= {trk_sums_read[0], trk_t_gnt && !trk_t_we && trk_sums};
  end

  // An offset read uses bits 13:0 alone, so only they need a select
  assign trk_t_rdata = {24'd0, t_dout[53:28], trk_sums_read[1] ? t_dout[27:14] : t_dout[13:0]};

  // Only the clearing of T writes an offset word whole
  always_comb begin
    if (t_addr[1:0] != 2'b00 || init_gnt)
      t_bm = '1;
    else if (trk_t_gnt && trk_sums)
      t_bm = SUMS_BITS;
    else
      t_bm = OFFSET_BITS;
  end

  t_arbiter u_tarb (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .block      (hold),
    .init_req   (init_req),
    .init_we    (init_we),
    .init_addr  (init_addr),
    .init_wdata (init_wdata),
    .init_gnt   (init_gnt),
    .spi_req    (spi_t_req),
    .spi_we     (spi_t_we),
    .spi_addr   (spi_t_addr),
    .spi_wdata  (spi_t_wdata),
    .spi_gnt    (spi_t_gnt),
    .pos_req    (pos_t_req),
    .pos_we     (pos_t_we),
    .pos_addr   (pos_t_word),
    .pos_wdata  (pos_t_wdata),
    .pos_gnt    (pos_t_gnt),
    .mat_req    (mat_t_req),
    .mat_we     (mat_t_we),
    .mat_addr   (mat_t_addr),
    .mat_wdata  (mat_t_wdata),
    .mat_gnt    (mat_t_gnt),
    .trk_req    (trk_t_req),
    .trk_we     (trk_t_we),
    .trk_addr   (trk_t_word),
    .trk_wdata  (trk_t_data),
    .trk_gnt    (trk_t_gnt),
    .men        (t_men),
    .wen        (t_wen),
    .ren        (t_ren),
    .addr       (t_addr),
    .din        (t_din)
  );

  sram_64x64 u_sram_t (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .men       (t_men & ~hold),
    .wen       (t_wen),
    .ren       (t_ren),
    .addr      (t_addr),
    .din       (t_din),
    .bm        (t_bm),
    .dout      (t_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men[11]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[5:0]),
    .bist_din  (bist_din_t)
  );

  // DIVIDER

  logic        trk_div_start;
  logic [39:0] trk_div_num;
  logic [23:0] trk_div_den;
  logic        mat_div_start;
  logic [39:0] mat_div_num;
  logic [23:0] mat_div_den;
  logic        pos_div_start;
  logic [39:0] pos_div_num;
  logic [23:0] pos_div_den;

  logic        div_start;
  logic [39:0] div_num;
  logic [23:0] div_den;
  logic        div_done;
  logic [23:0] div_quo;
  logic        div_zero;

  typedef enum logic [1:0] {
    OWNER_TRACKER,
    OWNER_MATRIX,
    OWNER_POSITION
  } divider_owner_t;

  divider_owner_t div_owner;

  assign div_start = trk_div_start | mat_div_start | pos_div_start;

  // The divider takes its operands with start, so they are selected by the start pulses
  always_comb begin
    if (mat_div_start) begin
      div_num = mat_div_num;
      div_den = mat_div_den;
    end else if (pos_div_start) begin
      div_num = pos_div_num;
      div_den = pos_div_den;
    end else begin
      div_num = trk_div_num;
      div_den = trk_div_den;
    end
  end

  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n)
      div_owner <= OWNER_TRACKER;
    else if (mat_div_start)
      div_owner <= OWNER_MATRIX;
    else if (pos_div_start)
      div_owner <= OWNER_POSITION;
    else if (trk_div_start)
      div_owner <= OWNER_TRACKER;
  end

  divider u_div (
    .clk   (core_clk),
    .rst_n (dp_rst_n),
    .start (div_start),
    .num   (div_num),
    .den   (div_den),
    .busy  (),
    .done  (div_done),
    .quo   (div_quo),
    .zero  (div_zero)
  );

  // OFFSET TRACKER

  logic       loop_start;
  logic       loop_done;
  logic       peak_we;
  logic [3:0] peak_pen;
  logic [6:0] peak_elec;
  logic       report_published;  // since the last init or OFFSET write
  logic       peaks_published;   // the frame's peaks came from such a report
  logic       track_gated;

  // The loop update waits for peaks from a report published after the last
  // init or OFFSET write, because before that the tracker holds electrode 0
  // or peaks that were found with other offsets. Every peak write of a frame
  // lands well before its publish cycle, the deferred one included, so
  // publish marks the point where every next_peak word holds the report. A
  // frame that starts in the publish cycle itself does not track.
  always_ff @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      report_published <= 1'b0;
      peaks_published <= 1'b0;
    end else if (init || offset_we) begin
      report_published <= 1'b0;
      peaks_published <= 1'b0;
    end else begin
      if (publish)
        report_published <= 1'b1;
      if (frame_start)
        peaks_published <= report_published;
    end
  end

  assign track_gated = track & peaks_published;

  offset_tracker u_trk (
    .clk          (core_clk),
    .rst_n        (dp_rst_n),
    .scan_en      (scan_en),
    .init         (init),
    .code         (code),
    .gain         (gain),
    .track        (track_gated),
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
    .loop_done    (loop_done),
    .peak_we      (peak_we),
    .peak_pen     (peak_pen),
    .peak_elec    (peak_elec),
    .t_req        (trk_t_req),
    .t_we         (trk_t_we),
    .t_addr       (trk_t_addr),
    .t_wdata      (trk_t_wdata),
    .t_gnt        (trk_t_gnt),
    .t_rdata      (trk_t_rdata),
    .div_start    (trk_div_start),
    .div_num      (trk_div_num),
    .div_den      (trk_div_den),
    .div_done     (div_done && div_owner == OWNER_TRACKER),
    .div_quo      (div_quo),
    .div_zero     (div_zero)
  );

  // MATRIX UNIT

  logic        mat_start;
  logic        mat_done;
  logic [15:0] pen_valid;
  logic        coef_req;
  logic [3:0]  coef_pen;
  logic [3:0]  coef_col;
  logic [15:0] coef;
  logic [3:0]  coef_xsel;

  matrix_unit u_mat (
    .clk          (mat_clk),
    .core_clk     (core_clk),
    .clock_enable (cg_mat_en),
    .rst_n        (dp_rst_n),
    .scan_en      (scan_en),
    .init         (init),
    .start        (mat_start),
    .done         (mat_done),
    .code         (code),
    .floor        (floor),
    .t_req        (mat_t_req),
    .t_we         (mat_t_we),
    .t_addr       (mat_t_addr),
    .t_wdata      (mat_t_wdata),
    .t_gnt        (mat_t_gnt),
    .t_rdata      (t_dout),
    .div_start    (mat_div_start),
    .div_num      (mat_div_num),
    .div_den      (mat_div_den),
    .div_done     (div_done && div_owner == OWNER_MATRIX),
    .div_quo      (div_quo),
    .div_zero     (div_zero),
    .m_men        (m_men),
    .m_wen        (m_wen),
    .m_ren        (m_ren),
    .m_addr       (m_addr),
    .m_din        (m_din),
    .m_dout       (m_dout),
    .rowmap       (),
    .swept        (),
    .pen_valid    (pen_valid),
    .coef_req     (coef_req),
    .coef_pen     (coef_pen),
    .coef_col     (coef_col),
    .coef         (coef),
    .coef_xsel    (coef_xsel)
  );

  // DECORRELATOR

  logic        dec_start;
  logic        dec_x_done;
  logic        dec_done;
  logic        dec_valid;
  logic [3:0]  dec_pen;
  logic [7:0]  dec_elec;
  logic [15:0] dec_y;

  decorrelator #(
    .MAC_LANES (MAC_LANES)
  ) u_dec (
    .clk          (dec_clk),
    .core_clk     (core_clk),
    .clock_enable (cg_dec_en),
    .rst_n        (dp_rst_n),
    .scan_en      (scan_en),
    .init         (init),
    .start        (dec_start),
    .xshift       (xshift),
    .x_done       (dec_x_done),
    .done         (dec_done),
    .proc_rd_en   (proc_rd_en),
    .proc_rd_addr (proc_rd_addr),
    .proc_rd_data (proc_rd_data),
    .coef_req     (coef_req),
    .coef_pen     (coef_pen),
    .coef_col     (coef_col),
    .coef         (coef),
    .coef_xsel    (coef_xsel),
    .out_valid    (dec_valid),
    .out_pen      (dec_pen),
    .out_elec     (dec_elec),
    .out_y        (dec_y)
  );

  // POSITION UNIT

  logic pos_done;

  position_unit u_pos (
    .clk          (pos_clk),
    .core_clk     (core_clk),
    .clock_enable (cg_pos_en),
    .rst_n        (dp_rst_n),
    .scan_en      (scan_en),
    .init         (init),
    .in_valid     (dec_valid),
    .in_pen       (dec_pen),
    .in_elec      (dec_elec),
    .in_y         (dec_y),
    .x_end        (dec_x_done),
    .y_end        (dec_done),
    .pen_valid    (pen_valid),
    .wr_copy      (1'b1),          // replaced in the T word map
    .wr_start     (wr_start),
    .done         (pos_done),
    .t_req        (pos_t_req),
    .t_we         (pos_t_we),
    .t_addr       (pos_t_addr),
    .t_wdata      (pos_t_wdata),
    .t_gnt        (pos_t_gnt),
    .t_rdata      (t_dout),
    .div_start    (pos_div_start),
    .div_num      (pos_div_num),
    .div_den      (pos_div_den),
    .div_done     (div_done && div_owner == OWNER_POSITION),
    .div_quo      (div_quo),
    .div_zero     (div_zero),
    .peak_we      (peak_we),
    .peak_pen     (peak_pen),
    .peak_elec    (peak_elec)
  );

  // FRAME SEQUENCER

  frame_sequencer u_seq (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .frame_end      (frame_end),
    .frame_valid    (frame_valid),
    .mbist_halt_req (halt_req),
    .proc_halt_ack  (seq_halt_ack),
    .mbist_done     (mbist_release),
    .loop_start     (loop_start),
    .loop_done      (loop_done),
    .mat_start      (mat_start),
    .mat_done       (mat_done),
    .dec_start      (dec_start),
    .dec_done       (dec_done),
    .pos_done       (pos_done),
    .publish        (publish),
    .busy           (busy),
    .dropped        (dropped),
    .init           (init),
    .t_req          (init_req),
    .t_we           (init_we),
    .t_addr         (init_addr),
    .t_wdata        (init_wdata),
    .t_gnt          (init_gnt),
    .cg_mat_en      (cg_mat_en),
    .cg_dec_en      (cg_dec_en),
    .cg_pos_en      (cg_pos_en)
  );

  // STATUS.busy and the settings gate also cover a valid frame's last
  // groups, which come before its processing phases.
  assign settings_busy = busy | frame_ending;

  // SPI AND REGISTERS

  logic        req_toggle;
  logic        req_we;
  logic [6:0]  req_addr;
  logic [15:0] req_wdata;
  logic        rsp_toggle;
  logic [15:0] rsp_data;

  spi_target u_spi (
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .req_toggle (req_toggle),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rsp_toggle (rsp_toggle),
    .rsp_data   (rsp_data)
  );

  reg_file u_regs (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .req_toggle   (req_toggle),
    .req_we       (req_we),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .rsp_toggle   (rsp_toggle),
    .rsp_data     (rsp_data),
    .cs_n         (spi_cs_n),
    .enable       (enable),
    .xshift       (xshift),
    .gain         (gain),
    .track        (track),
    .floor        (floor),
    .code         (code),
    .afe_value    (afe_value),
    .soft_rst_n   (soft_rst_n),
    .offset_we    (offset_we),
    .offset_pen   (offset_pen),
    .offset_value (offset_value),
    .err_a        (err_a),
    .err_b        (err_b),
    .overflow     (overflow),
    .dropped      (dropped),
    .busy         (settings_busy),
    .mbist        (hold),
    .publish      (publish),
    .wr_start     (wr_start),
    .wr_copy      (wr_copy),
    .init         (init),
    .t_req        (spi_t_req),
    .t_we         (spi_t_we),
    .t_addr       (spi_t_addr),
    .t_wdata      (spi_t_wdata),
    .t_gnt        (spi_t_gnt),
    .t_rdata      (t_dout),
    .irq          (irq)
  );

  // TAP

  logic tms_gated;
  logic tdi_gated;
  logic tap_tdo_en;

  // The TAP stays in Test-Logic-Reset while scan runs
  assign tms_gated = test_mode | tms;
  assign tdi_gated = test_mode | tdi;
  assign tdo_en    = tap_tdo_en & ~test_mode;

  jtag_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms_gated),
    .tdi             (tdi_gated),
    .tdo             (tdo),
    .tdo_en          (tap_tdo_en),
    .mbist_start     (mbist_start),
    .mbist_start_ack (mbist_start_ack),
    .mbist_running   (mbist_running),
    .mbist_status    (mbist_status),
    .mbist_done      (mbist_done)
  );

endmodule
