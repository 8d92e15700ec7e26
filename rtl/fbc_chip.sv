// Vuoksi-FBC chip top level with the pad ring around fbc_core.
module fbc_chip #(parameter int CANDIDATES = 8) (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        host_pclk,
  input  wire        host_de,
  input  wire        host_hsync,
  input  wire        host_vsync,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [23:0] host_data,       // lint misses its bit-selects into inout pad pins
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        panel_pclk,
  output wire        panel_de,
  output wire        panel_hsync,
  output wire        panel_vsync,
  output wire [23:0] panel_data,
  input  wire        jtag_tck,
  input  wire        jtag_tms,
  input  wire        jtag_tdi,
  input  wire        jtag_trst_n,
  output wire        jtag_tdo
);

  logic        core_clk_in;
  logic        rst_n_in;
  logic        test_mode_in;
  logic        host_pclk_in;
  logic        host_de_in;
  logic        host_hsync_in;
  logic        host_vsync_in;
  logic [23:0] host_data_in;
  logic        panel_pclk_out;
  logic        panel_de_out;
  logic        panel_hsync_out;
  logic        panel_vsync_out;
  logic [23:0] panel_data_out;
  logic        jtag_tck_in;
  logic        jtag_tms_in;
  logic        jtag_tdi_in;
  logic        jtag_trst_n_in;
  logic        jtag_tdo_out;
  logic        jtag_tdo_enable;

  // Pad supply pins are left open and joined globally by the flow. The kit models
  // make every pad pin inout, which Verilator reads as a driver of the input ports.
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */

  // CLOCK, RESET AND TEST
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_in));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));

  // HOST
  sg13g2_IOPadIn u_pad_host_pclk (.pad(host_pclk), .p2c(host_pclk_in));
  sg13g2_IOPadIn u_pad_host_de (.pad(host_de), .p2c(host_de_in));
  sg13g2_IOPadIn u_pad_host_hsync (.pad(host_hsync), .p2c(host_hsync_in));
  sg13g2_IOPadIn u_pad_host_vsync (.pad(host_vsync), .p2c(host_vsync_in));
  sg13g2_IOPadIn u_pad_host_data_0 (.pad(host_data[0]), .p2c(host_data_in[0]));
  sg13g2_IOPadIn u_pad_host_data_1 (.pad(host_data[1]), .p2c(host_data_in[1]));
  sg13g2_IOPadIn u_pad_host_data_2 (.pad(host_data[2]), .p2c(host_data_in[2]));
  sg13g2_IOPadIn u_pad_host_data_3 (.pad(host_data[3]), .p2c(host_data_in[3]));
  sg13g2_IOPadIn u_pad_host_data_4 (.pad(host_data[4]), .p2c(host_data_in[4]));
  sg13g2_IOPadIn u_pad_host_data_5 (.pad(host_data[5]), .p2c(host_data_in[5]));
  sg13g2_IOPadIn u_pad_host_data_6 (.pad(host_data[6]), .p2c(host_data_in[6]));
  sg13g2_IOPadIn u_pad_host_data_7 (.pad(host_data[7]), .p2c(host_data_in[7]));
  sg13g2_IOPadIn u_pad_host_data_8 (.pad(host_data[8]), .p2c(host_data_in[8]));
  sg13g2_IOPadIn u_pad_host_data_9 (.pad(host_data[9]), .p2c(host_data_in[9]));
  sg13g2_IOPadIn u_pad_host_data_10 (.pad(host_data[10]), .p2c(host_data_in[10]));
  sg13g2_IOPadIn u_pad_host_data_11 (.pad(host_data[11]), .p2c(host_data_in[11]));
  sg13g2_IOPadIn u_pad_host_data_12 (.pad(host_data[12]), .p2c(host_data_in[12]));
  sg13g2_IOPadIn u_pad_host_data_13 (.pad(host_data[13]), .p2c(host_data_in[13]));
  sg13g2_IOPadIn u_pad_host_data_14 (.pad(host_data[14]), .p2c(host_data_in[14]));
  sg13g2_IOPadIn u_pad_host_data_15 (.pad(host_data[15]), .p2c(host_data_in[15]));
  sg13g2_IOPadIn u_pad_host_data_16 (.pad(host_data[16]), .p2c(host_data_in[16]));
  sg13g2_IOPadIn u_pad_host_data_17 (.pad(host_data[17]), .p2c(host_data_in[17]));
  sg13g2_IOPadIn u_pad_host_data_18 (.pad(host_data[18]), .p2c(host_data_in[18]));
  sg13g2_IOPadIn u_pad_host_data_19 (.pad(host_data[19]), .p2c(host_data_in[19]));
  sg13g2_IOPadIn u_pad_host_data_20 (.pad(host_data[20]), .p2c(host_data_in[20]));
  sg13g2_IOPadIn u_pad_host_data_21 (.pad(host_data[21]), .p2c(host_data_in[21]));
  sg13g2_IOPadIn u_pad_host_data_22 (.pad(host_data[22]), .p2c(host_data_in[22]));
  sg13g2_IOPadIn u_pad_host_data_23 (.pad(host_data[23]), .p2c(host_data_in[23]));

  // PANEL
  sg13g2_IOPadOut30mA u_pad_panel_pclk (.pad(panel_pclk), .c2p(panel_pclk_out));
  sg13g2_IOPadOut30mA u_pad_panel_de (.pad(panel_de), .c2p(panel_de_out));
  sg13g2_IOPadOut30mA u_pad_panel_hsync (.pad(panel_hsync), .c2p(panel_hsync_out));
  sg13g2_IOPadOut30mA u_pad_panel_vsync (.pad(panel_vsync), .c2p(panel_vsync_out));
  sg13g2_IOPadOut30mA u_pad_panel_data_0 (.pad(panel_data[0]), .c2p(panel_data_out[0]));
  sg13g2_IOPadOut30mA u_pad_panel_data_1 (.pad(panel_data[1]), .c2p(panel_data_out[1]));
  sg13g2_IOPadOut30mA u_pad_panel_data_2 (.pad(panel_data[2]), .c2p(panel_data_out[2]));
  sg13g2_IOPadOut30mA u_pad_panel_data_3 (.pad(panel_data[3]), .c2p(panel_data_out[3]));
  sg13g2_IOPadOut30mA u_pad_panel_data_4 (.pad(panel_data[4]), .c2p(panel_data_out[4]));
  sg13g2_IOPadOut30mA u_pad_panel_data_5 (.pad(panel_data[5]), .c2p(panel_data_out[5]));
  sg13g2_IOPadOut30mA u_pad_panel_data_6 (.pad(panel_data[6]), .c2p(panel_data_out[6]));
  sg13g2_IOPadOut30mA u_pad_panel_data_7 (.pad(panel_data[7]), .c2p(panel_data_out[7]));
  sg13g2_IOPadOut30mA u_pad_panel_data_8 (.pad(panel_data[8]), .c2p(panel_data_out[8]));
  sg13g2_IOPadOut30mA u_pad_panel_data_9 (.pad(panel_data[9]), .c2p(panel_data_out[9]));
  sg13g2_IOPadOut30mA u_pad_panel_data_10 (.pad(panel_data[10]), .c2p(panel_data_out[10]));
  sg13g2_IOPadOut30mA u_pad_panel_data_11 (.pad(panel_data[11]), .c2p(panel_data_out[11]));
  sg13g2_IOPadOut30mA u_pad_panel_data_12 (.pad(panel_data[12]), .c2p(panel_data_out[12]));
  sg13g2_IOPadOut30mA u_pad_panel_data_13 (.pad(panel_data[13]), .c2p(panel_data_out[13]));
  sg13g2_IOPadOut30mA u_pad_panel_data_14 (.pad(panel_data[14]), .c2p(panel_data_out[14]));
  sg13g2_IOPadOut30mA u_pad_panel_data_15 (.pad(panel_data[15]), .c2p(panel_data_out[15]));
  sg13g2_IOPadOut30mA u_pad_panel_data_16 (.pad(panel_data[16]), .c2p(panel_data_out[16]));
  sg13g2_IOPadOut30mA u_pad_panel_data_17 (.pad(panel_data[17]), .c2p(panel_data_out[17]));
  sg13g2_IOPadOut30mA u_pad_panel_data_18 (.pad(panel_data[18]), .c2p(panel_data_out[18]));
  sg13g2_IOPadOut30mA u_pad_panel_data_19 (.pad(panel_data[19]), .c2p(panel_data_out[19]));
  sg13g2_IOPadOut30mA u_pad_panel_data_20 (.pad(panel_data[20]), .c2p(panel_data_out[20]));
  sg13g2_IOPadOut30mA u_pad_panel_data_21 (.pad(panel_data[21]), .c2p(panel_data_out[21]));
  sg13g2_IOPadOut30mA u_pad_panel_data_22 (.pad(panel_data[22]), .c2p(panel_data_out[22]));
  sg13g2_IOPadOut30mA u_pad_panel_data_23 (.pad(panel_data[23]), .c2p(panel_data_out[23]));

  // JTAG
  sg13g2_IOPadIn u_pad_jtag_tck (.pad(jtag_tck), .p2c(jtag_tck_in));
  sg13g2_IOPadIn u_pad_jtag_tms (.pad(jtag_tms), .p2c(jtag_tms_in));
  sg13g2_IOPadIn u_pad_jtag_tdi (.pad(jtag_tdi), .p2c(jtag_tdi_in));
  sg13g2_IOPadIn u_pad_jtag_trst_n (.pad(jtag_trst_n), .p2c(jtag_trst_n_in));
  sg13g2_IOPadTriOut16mA u_pad_jtag_tdo (.pad(jtag_tdo), .c2p(jtag_tdo_out), .c2p_en(jtag_tdo_enable));

  // SUPPLIES
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();

  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

  // CORE
  fbc_core #(.CANDIDATES(CANDIDATES)) u_core (
    .core_clk    (core_clk_in),
    .rst_n       (rst_n_in),
    .test_mode   (test_mode_in),
    .host_pclk   (host_pclk_in),
    .host_de     (host_de_in),
    .host_hsync  (host_hsync_in),
    .host_vsync  (host_vsync_in),
    .host_data   (host_data_in),
    .panel_pclk  (panel_pclk_out),
    .panel_de    (panel_de_out),
    .panel_hsync (panel_hsync_out),
    .panel_vsync (panel_vsync_out),
    .panel_data  (panel_data_out),
    .jtag_tck    (jtag_tck_in),
    .jtag_tms    (jtag_tms_in),
    .jtag_tdi    (jtag_tdi_in),
    .jtag_trst_n (jtag_trst_n_in),
    .jtag_tdo    (jtag_tdo_out),
    .jtag_tdo_en (jtag_tdo_enable)
  );

endmodule
