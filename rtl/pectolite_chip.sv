// Pectolite-DIG chip top with its pad ring.
module pectolite_chip (
  input  wire        adc_clk,
  input  wire [11:0] adc_a_data,
  input  wire        adc_a_frame,

  input  wire [11:0] adc_b_data,
  input  wire        adc_b_frame,

  input  wire        core_clk,
  input  wire        rst_n,
  output wire [6:0]  afe_ctrl,

  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,
  input  wire        trst_n,
  input  wire        test_mode,
  input  wire        scan_en
);

  // CORE SIDE NETS

  logic        adc_clk_in;
  logic [11:0] adc_a_data_in;
  logic        adc_a_frame_in;
  logic [11:0] adc_b_data_in;
  logic        adc_b_frame_in;
  logic        core_clk_in;
  logic        rst_n_in;
  logic [6:0]  afe_ctrl_drive;
  logic        spi_sclk_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        spi_miso_drive;
  logic        irq_drive;
  logic        tck_in;
  logic        tms_in;
  logic        tdi_in;
  logic        tdo_drive;
  logic        tdo_enable;
  logic        trst_n_in;
  logic        test_mode_in;
  logic        scan_en_in;

  // WEST PADS

  sg13g2_IOPadIn u_pad_adc_clk (.pad (adc_clk), .p2c (adc_clk_in));
  sg13g2_IOPadIn u_pad_adc_a_data_0 (.pad (adc_a_data[0]), .p2c (adc_a_data_in[0]));
  sg13g2_IOPadIn u_pad_adc_a_data_1 (.pad (adc_a_data[1]), .p2c (adc_a_data_in[1]));
  sg13g2_IOPadIn u_pad_adc_a_data_2 (.pad (adc_a_data[2]), .p2c (adc_a_data_in[2]));
  sg13g2_IOPadIn u_pad_adc_a_data_3 (.pad (adc_a_data[3]), .p2c (adc_a_data_in[3]));
  sg13g2_IOPadIn u_pad_adc_a_data_4 (.pad (adc_a_data[4]), .p2c (adc_a_data_in[4]));
  sg13g2_IOPadIn u_pad_adc_a_data_5 (.pad (adc_a_data[5]), .p2c (adc_a_data_in[5]));
  sg13g2_IOPadIn u_pad_adc_a_data_6 (.pad (adc_a_data[6]), .p2c (adc_a_data_in[6]));
  sg13g2_IOPadIn u_pad_adc_a_data_7 (.pad (adc_a_data[7]), .p2c (adc_a_data_in[7]));
  sg13g2_IOPadIn u_pad_adc_a_data_8 (.pad (adc_a_data[8]), .p2c (adc_a_data_in[8]));
  sg13g2_IOPadIn u_pad_adc_a_data_9 (.pad (adc_a_data[9]), .p2c (adc_a_data_in[9]));
  sg13g2_IOPadIn u_pad_adc_a_data_10 (.pad (adc_a_data[10]), .p2c (adc_a_data_in[10]));
  sg13g2_IOPadIn u_pad_adc_a_data_11 (.pad (adc_a_data[11]), .p2c (adc_a_data_in[11]));
  sg13g2_IOPadIn u_pad_adc_a_frame (.pad (adc_a_frame), .p2c (adc_a_frame_in));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w ();

  // NORTH PADS

  // adc_b_data[5:0] carry scan_in[5:0] in test_mode
  sg13g2_IOPadIn u_pad_adc_b_data_0 (.pad (adc_b_data[0]), .p2c (adc_b_data_in[0]));
  sg13g2_IOPadIn u_pad_adc_b_data_1 (.pad (adc_b_data[1]), .p2c (adc_b_data_in[1]));
  sg13g2_IOPadIn u_pad_adc_b_data_2 (.pad (adc_b_data[2]), .p2c (adc_b_data_in[2]));
  sg13g2_IOPadIn u_pad_adc_b_data_3 (.pad (adc_b_data[3]), .p2c (adc_b_data_in[3]));
  sg13g2_IOPadIn u_pad_adc_b_data_4 (.pad (adc_b_data[4]), .p2c (adc_b_data_in[4]));
  sg13g2_IOPadIn u_pad_adc_b_data_5 (.pad (adc_b_data[5]), .p2c (adc_b_data_in[5]));
  sg13g2_IOPadIn u_pad_adc_b_data_6 (.pad (adc_b_data[6]), .p2c (adc_b_data_in[6]));
  sg13g2_IOPadIn u_pad_adc_b_data_7 (.pad (adc_b_data[7]), .p2c (adc_b_data_in[7]));
  sg13g2_IOPadIn u_pad_adc_b_data_8 (.pad (adc_b_data[8]), .p2c (adc_b_data_in[8]));
  sg13g2_IOPadIn u_pad_adc_b_data_9 (.pad (adc_b_data[9]), .p2c (adc_b_data_in[9]));
  sg13g2_IOPadIn u_pad_adc_b_data_10 (.pad (adc_b_data[10]), .p2c (adc_b_data_in[10]));
  sg13g2_IOPadIn u_pad_adc_b_data_11 (.pad (adc_b_data[11]), .p2c (adc_b_data_in[11]));
  sg13g2_IOPadIn u_pad_adc_b_frame (.pad (adc_b_frame), .p2c (adc_b_frame_in));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();

  // SOUTH PADS

  sg13g2_IOPadIn u_pad_core_clk (.pad (core_clk), .p2c (core_clk_in));
  sg13g2_IOPadIn u_pad_rst_n (.pad (rst_n), .p2c (rst_n_in));
  sg13g2_IOPadOut16mA u_pad_afe_ctrl_0 (.pad (afe_ctrl[0]), .c2p (afe_ctrl_drive[0]));
  sg13g2_IOPadOut16mA u_pad_afe_ctrl_1 (.pad (afe_ctrl[1]), .c2p (afe_ctrl_drive[1]));
  sg13g2_IOPadOut16mA u_pad_afe_ctrl_2 (.pad (afe_ctrl[2]), .c2p (afe_ctrl_drive[2]));
  sg13g2_IOPadOut16mA u_pad_afe_ctrl_3 (.pad (afe_ctrl[3]), .c2p (afe_ctrl_drive[3]));
  sg13g2_IOPadOut16mA u_pad_afe_ctrl_4 (.pad (afe_ctrl[4]), .c2p (afe_ctrl_drive[4]));
  sg13g2_IOPadOut16mA u_pad_afe_ctrl_5 (.pad (afe_ctrl[5]), .c2p (afe_ctrl_drive[5]));
  sg13g2_IOPadOut16mA u_pad_afe_ctrl_6 (.pad (afe_ctrl[6]), .c2p (afe_ctrl_drive[6]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();

  // EAST PADS

  sg13g2_IOPadIn u_pad_spi_sclk (.pad (spi_sclk), .p2c (spi_sclk_in));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad (spi_cs_n), .p2c (spi_cs_n_in));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad (spi_mosi), .p2c (spi_mosi_in));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad (spi_miso), .c2p (spi_miso_drive));
  sg13g2_IOPadOut16mA u_pad_irq (.pad (irq), .c2p (irq_drive));
  sg13g2_IOPadIn u_pad_tck (.pad (tck), .p2c (tck_in));
  sg13g2_IOPadIn u_pad_tms (.pad (tms), .p2c (tms_in));
  sg13g2_IOPadIn u_pad_tdi (.pad (tdi), .p2c (tdi_in));
  sg13g2_IOPadTriOut16mA u_pad_tdo (.pad (tdo), .c2p (tdo_drive), .c2p_en (tdo_enable));
  sg13g2_IOPadIn u_pad_trst_n (.pad (trst_n), .p2c (trst_n_in));
  sg13g2_IOPadIn u_pad_test_mode (.pad (test_mode), .p2c (test_mode_in));
  sg13g2_IOPadIn u_pad_scan_en (.pad (scan_en), .p2c (scan_en_in));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();

  // BOND PADS

  pectolite_bond_pad u_bond_adc_clk (.pad (adc_clk));
  pectolite_bond_pad u_bond_adc_a_data_0 (.pad (adc_a_data[0]));
  pectolite_bond_pad u_bond_adc_a_data_1 (.pad (adc_a_data[1]));
  pectolite_bond_pad u_bond_adc_a_data_2 (.pad (adc_a_data[2]));
  pectolite_bond_pad u_bond_adc_a_data_3 (.pad (adc_a_data[3]));
  pectolite_bond_pad u_bond_adc_a_data_4 (.pad (adc_a_data[4]));
  pectolite_bond_pad u_bond_adc_a_data_5 (.pad (adc_a_data[5]));
  pectolite_bond_pad u_bond_adc_a_data_6 (.pad (adc_a_data[6]));
  pectolite_bond_pad u_bond_adc_a_data_7 (.pad (adc_a_data[7]));
  pectolite_bond_pad u_bond_adc_a_data_8 (.pad (adc_a_data[8]));
  pectolite_bond_pad u_bond_adc_a_data_9 (.pad (adc_a_data[9]));
  pectolite_bond_pad u_bond_adc_a_data_10 (.pad (adc_a_data[10]));
  pectolite_bond_pad u_bond_adc_a_data_11 (.pad (adc_a_data[11]));
  pectolite_bond_pad u_bond_adc_a_frame (.pad (adc_a_frame));
  pectolite_bond_pad u_bond_adc_b_data_0 (.pad (adc_b_data[0]));
  pectolite_bond_pad u_bond_adc_b_data_1 (.pad (adc_b_data[1]));
  pectolite_bond_pad u_bond_adc_b_data_2 (.pad (adc_b_data[2]));
  pectolite_bond_pad u_bond_adc_b_data_3 (.pad (adc_b_data[3]));
  pectolite_bond_pad u_bond_adc_b_data_4 (.pad (adc_b_data[4]));
  pectolite_bond_pad u_bond_adc_b_data_5 (.pad (adc_b_data[5]));
  pectolite_bond_pad u_bond_adc_b_data_6 (.pad (adc_b_data[6]));
  pectolite_bond_pad u_bond_adc_b_data_7 (.pad (adc_b_data[7]));
  pectolite_bond_pad u_bond_adc_b_data_8 (.pad (adc_b_data[8]));
  pectolite_bond_pad u_bond_adc_b_data_9 (.pad (adc_b_data[9]));
  pectolite_bond_pad u_bond_adc_b_data_10 (.pad (adc_b_data[10]));
  pectolite_bond_pad u_bond_adc_b_data_11 (.pad (adc_b_data[11]));
  pectolite_bond_pad u_bond_adc_b_frame (.pad (adc_b_frame));
  pectolite_bond_pad u_bond_core_clk (.pad (core_clk));
  pectolite_bond_pad u_bond_rst_n (.pad (rst_n));
  pectolite_bond_pad u_bond_afe_ctrl_0 (.pad (afe_ctrl[0]));
  pectolite_bond_pad u_bond_afe_ctrl_1 (.pad (afe_ctrl[1]));
  pectolite_bond_pad u_bond_afe_ctrl_2 (.pad (afe_ctrl[2]));
  pectolite_bond_pad u_bond_afe_ctrl_3 (.pad (afe_ctrl[3]));
  pectolite_bond_pad u_bond_afe_ctrl_4 (.pad (afe_ctrl[4]));
  pectolite_bond_pad u_bond_afe_ctrl_5 (.pad (afe_ctrl[5]));
  pectolite_bond_pad u_bond_afe_ctrl_6 (.pad (afe_ctrl[6]));
  pectolite_bond_pad u_bond_spi_sclk (.pad (spi_sclk));
  pectolite_bond_pad u_bond_spi_cs_n (.pad (spi_cs_n));
  pectolite_bond_pad u_bond_spi_mosi (.pad (spi_mosi));
  pectolite_bond_pad u_bond_spi_miso (.pad (spi_miso));
  pectolite_bond_pad u_bond_irq (.pad (irq));
  pectolite_bond_pad u_bond_tck (.pad (tck));
  pectolite_bond_pad u_bond_tms (.pad (tms));
  pectolite_bond_pad u_bond_tdi (.pad (tdi));
  pectolite_bond_pad u_bond_tdo (.pad (tdo));
  pectolite_bond_pad u_bond_trst_n (.pad (trst_n));
  pectolite_bond_pad u_bond_test_mode (.pad (test_mode));
  pectolite_bond_pad u_bond_scan_en (.pad (scan_en));

  // The supply bond pads join their nets in the layout.
  (* keep *) pectolite_bond_pad u_bond_vdd_w ();
  (* keep *) pectolite_bond_pad u_bond_vss_w ();
  (* keep *) pectolite_bond_pad u_bond_vdd_n ();
  (* keep *) pectolite_bond_pad u_bond_vss_n ();
  (* keep *) pectolite_bond_pad u_bond_iovdd_n ();
  (* keep *) pectolite_bond_pad u_bond_vdd_s0 ();
  (* keep *) pectolite_bond_pad u_bond_vdd_s1 ();
  (* keep *) pectolite_bond_pad u_bond_vss_s0 ();
  (* keep *) pectolite_bond_pad u_bond_vss_s1 ();
  (* keep *) pectolite_bond_pad u_bond_iovdd_s ();
  (* keep *) pectolite_bond_pad u_bond_iovss_s0 ();
  (* keep *) pectolite_bond_pad u_bond_iovss_s1 ();
  (* keep *) pectolite_bond_pad u_bond_vdd_e ();
  (* keep *) pectolite_bond_pad u_bond_vss_e ();
  (* keep *) pectolite_bond_pad u_bond_iovdd_e ();
  (* keep *) pectolite_bond_pad u_bond_iovss_e ();

  // CORE

  pectolite_core u_core (
    .core_clk    (core_clk_in),
    .adc_clk     (adc_clk_in),
    .spi_sclk    (spi_sclk_in),
    .tck         (tck_in),
    .rst_n       (rst_n_in),
    .trst_n      (trst_n_in),
    .test_mode   (test_mode_in),
    .scan_en     (scan_en_in),
    .adc_a_data  (adc_a_data_in),
    .adc_a_frame (adc_a_frame_in),
    .adc_b_data  (adc_b_data_in),
    .adc_b_frame (adc_b_frame_in),
    .spi_cs_n    (spi_cs_n_in),
    .spi_mosi    (spi_mosi_in),
    .spi_miso    (spi_miso_drive),
    .tms         (tms_in),
    .tdi         (tdi_in),
    .tdo         (tdo_drive),
    .tdo_en      (tdo_enable),
    .irq         (irq_drive),
    .afe_ctrl_o  (afe_ctrl_drive)
  );

endmodule
