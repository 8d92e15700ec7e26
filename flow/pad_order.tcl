# PAD ORDER
# Each side is listed in the direction of its row (west and east from south to north, south and north
# from west to east). Supply pads are taken in name order from the side's own u_pad_vdd_<side>_<n>,
# u_pad_vss_..., u_pad_iovdd_... and u_pad_iovss_... instances.
set pad_order(west) {
  host_data_12 host_data_13 IOVDD host_data_14 host_data_15 IOVSS host_data_16 host_data_17 VDD
  host_de host_pclk host_hsync VSS host_vsync host_data_18 host_data_19 IOVDD host_data_20
  host_data_21 IOVSS host_data_22 host_data_23
}
set pad_order(south) {
  host_data_11 host_data_10 VDD host_data_9 host_data_8 IOVSS host_data_7 host_data_6 VSS
  host_data_5 host_data_4 host_data_3 VDD host_data_2 host_data_1 host_data_0 VSS
  panel_data_8 panel_data_9 IOVDD panel_data_10 panel_data_11
}
set pad_order(east) {
  panel_data_12 panel_data_13 IOVSS panel_data_14 panel_data_15 IOVDD panel_data_16 panel_data_17 VSS
  panel_de panel_pclk panel_hsync VDD panel_vsync panel_data_18 panel_data_19 IOVSS panel_data_20
  panel_data_21 IOVDD panel_data_22 panel_data_23
}
set pad_order(north) {
  jtag_trst_n jtag_tdo IOVSS jtag_tdi jtag_tms VSS jtag_tck test_mode VDD rst_n core_clk VSS
  panel_data_7 panel_data_6 IOVDD panel_data_5 panel_data_4 VDD panel_data_3 panel_data_2
  panel_data_1 panel_data_0
}
