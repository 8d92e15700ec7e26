// Test-mode cells that carry scan_en and the sixteen scan outputs to the pads.
module fbc_scan_port (
  input  logic        test_mode,
  input  logic        host_de,
  input  logic [15:0] func_data,
  output logic        scan_en,
  output logic [15:0] panel_data
);

  (* keep *) logic [15:0] scan_out;

  // SCAN ENABLE
  (* keep *) sg13g2_and2_1 u_scan_en (
    .A (host_de),
    .B (test_mode),
    .X (scan_en)
  );

  // SCAN OUTPUT MUXES
  // Each tie cell stands in for the last flip-flop of its chain, which the
  // scan insertion connects to the mux input in its place.
  for (genvar i = 0; i < 16; i++) begin : g_chain
    (* keep *) sg13g2_tielo u_tie (
      .L_LO (scan_out[i])
    );

    (* keep *) sg13g2_mux2_1 u_mux (
      .A0 (func_data[i]),
      .A1 (scan_out[i]),
      .S  (test_mode),
      .X  (panel_data[i])
    );
  end

endmodule
