// Core of the display bridge below the pads, with its resets, test access and status.
module fbc_core #(
  parameter int CANDIDATES = 8
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        host_pclk,
  input  logic        host_de,
  input  logic        host_hsync,
  input  logic        host_vsync,
  input  logic [23:0] host_data,
  output logic        panel_pclk,
  output logic        panel_de,
  output logic        panel_hsync,
  output logic        panel_vsync,
  output logic [23:0] panel_data,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,
  output logic        jtag_tdo_en
);

  logic         core_rst_n;
  logic         host_rst_n;
  logic         host_reset_source_n;

  logic         pix_valid;
  logic         pix_ready;
  logic [23:0]  pix_data;
  logic         pix_sof;
  logic         pix_sol;
  logic         pix_eol;
  logic [10:0]  cfg_width;
  logic [7:0]   cfg_budget;
  logic [4:0]   cfg_offset;
  logic         cfg_force_en;
  logic [2:0]   cfg_force_step;
  logic         cfg_bubble;
  logic [11:0]  tim_h_total;
  logic [11:0]  tim_h_sync;
  logic [11:0]  tim_h_start;
  logic [11:0]  tim_v_sync;
  logic [11:0]  tim_v_start;
  logic [11:0]  tim_v_active;
  logic         tim_valid;
  logic         host_frame;
  logic         host_line;
  logic         host_frame_end;
  logic [11:0]  host_lines;
  logic [11:0]  host_h_total;
  logic         frame_done;
  logic         frame_late;
  logic         packet_error;
  logic         range_error;
  logic         line_length_error;
  logic         fifo_overflow;

  logic         word_valid;
  logic [63:0]  word_data;
  logic         word_sof;
  logic         word_sol;
  logic         word_eol;
  logic [11:0]  encoder_line_cycles;

  logic         frame_ready;
  logic         frame_take;
  logic         frame_early;
  logic         record_load;
  logic [10:0]  frame_width;
  logic [11:0]  frame_h_total;
  logic [11:0]  frame_h_sync;
  logic [11:0]  frame_h_start;
  logic [11:0]  frame_v_sync;
  logic [11:0]  frame_v_start;
  logic [11:0]  frame_v_active;
  logic         line_request;
  logic [6:0]   line_segments;
  logic         line_grant;
  logic         overflow;
  logic         underflow;

  logic         decoder_start;
  logic         decoder_busy;
  logic         fetch;
  logic         fetch_valid;
  logic [63:0]  fetch_data;
  logic         decoded_valid;
  logic         decoded_ready;
  logic [23:0]  decoded_data;
  logic         decoded_last;
  logic [11:0]  decoder_line_cycles;

  logic         mbist_start_toggle;
  logic         bist_active;
  logic [11:0]  bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic         bist_invert;
  logic         bist_checker;
  logic         bist_clear;
  logic [11:0]  bist_fail;
  logic [107:0] bist_fail_addr;
  logic         bist_busy;
  logic         bist_busy_next;
  logic [135:0] mbist_status;

  logic [63:0]  status;
  logic [28:0]  bsr_inputs;
  logic [27:0]  bsr_func_outputs;
  logic [27:0]  bsr_pad_outputs;

  logic         func_pclk;
  logic         func_de;
  logic         func_hsync;
  logic         func_vsync;
  logic [23:0]  func_data;
  logic [15:0]  test_data;

  // The flow connects each chain head to its scan_in net and finds scan_en
  // by name, so both are kept although no RTL reads them.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [15:0] scan_in;
  (* keep *) logic        scan_en;
  /* verilator lint_on UNUSEDSIGNAL */

  // RESETS
  // The host side is released only after the core side, so no host word is
  // taken while the logic behind the FIFO is in reset.
  fbc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  assign host_reset_source_n = rst_n && core_rst_n;

  fbc_reset_sync u_host_reset (
    .clk       (host_pclk),
    .rst_n     (host_reset_source_n),
    .test_mode (test_mode),
    .rst_n_out (host_rst_n)
  );

  // HOST RECEIVER
  fbc_host_rx #(
    .CANDIDATES (CANDIDATES)
  ) u_host_rx (
    .host_pclk         (host_pclk),
    .host_rst_n        (host_rst_n),
    .host_de           (host_de),
    .host_hsync        (host_hsync),
    .host_vsync        (host_vsync),
    .host_data         (host_data),
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_data          (pix_data),
    .pix_sof           (pix_sof),
    .pix_sol           (pix_sol),
    .pix_eol           (pix_eol),
    .cfg_width         (cfg_width),
    .cfg_budget        (cfg_budget),
    .cfg_offset        (cfg_offset),
    .cfg_force_en      (cfg_force_en),
    .cfg_force_step    (cfg_force_step),
    .cfg_bubble        (cfg_bubble),
    .tim_h_total       (tim_h_total),
    .tim_h_sync        (tim_h_sync),
    .tim_h_start       (tim_h_start),
    .tim_v_sync        (tim_v_sync),
    .tim_v_start       (tim_v_start),
    .tim_v_active      (tim_v_active),
    .tim_valid         (tim_valid),
    .host_frame        (host_frame),
    .host_line         (host_line),
    .host_frame_end    (host_frame_end),
    .host_lines        (host_lines),
    .packet_error      (packet_error),
    .range_error       (range_error),
    .line_length_error (line_length_error),
    .fifo_overflow     (fifo_overflow)
  );

  // ENCODER
  fbc_encoder #(
    .CANDIDATES (CANDIDATES)
  ) u_encoder (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_sof        (pix_sof),
    .pix_sol        (pix_sol),
    .pix_eol        (pix_eol),
    .cfg_budget     (cfg_budget),
    .cfg_force_en   (cfg_force_en),
    .cfg_force_step (cfg_force_step),
    .cfg_bubble     (cfg_bubble),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_sof       (word_sof),
    .word_sol       (word_sol),
    .word_eol       (word_eol),
    .line_cycles    (encoder_line_cycles)
  );

  // LINE BUFFER
  fbc_line_buffer u_line_buffer (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_sof       (word_sof),
    .word_sol       (word_sol),
    .word_eol       (word_eol),
    .cfg_width      (cfg_width),
    .cfg_offset     (cfg_offset),
    .tim_h_total    (tim_h_total),
    .tim_h_sync     (tim_h_sync),
    .tim_h_start    (tim_h_start),
    .tim_v_sync     (tim_v_sync),
    .tim_v_start    (tim_v_start),
    .tim_v_active   (tim_v_active),
    .tim_valid      (tim_valid),
    .host_frame     (host_frame),
    .host_line      (host_line),
    .host_frame_end (host_frame_end),
    .host_lines     (host_lines),
    .frame_ready    (frame_ready),
    .frame_early    (frame_early),
    .frame_take     (frame_take),
    .record_load    (record_load),
    .host_h_total   (host_h_total),
    .frame_done     (frame_done),
    .frame_late     (frame_late),
    .frame_width    (frame_width),
    .frame_h_total  (frame_h_total),
    .frame_h_sync   (frame_h_sync),
    .frame_h_start  (frame_h_start),
    .frame_v_sync   (frame_v_sync),
    .frame_v_start  (frame_v_start),
    .frame_v_active (frame_v_active),
    .line_request   (line_request),
    .line_segments  (line_segments),
    .line_grant     (line_grant),
    .decoder_busy   (decoder_busy),
    .fetch          (fetch),
    .fetch_valid    (fetch_valid),
    .fetch_data     (fetch_data),
    .bist_busy      (bist_busy),
    .bist_busy_next (bist_busy_next),
    .bist_active    (bist_active),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_invert    (bist_invert),
    .bist_checker   (bist_checker),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .overflow       (overflow),
    .underflow      (underflow)
  );

  // DECODER
  fbc_decoder u_decoder (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .line_start    (decoder_start),
    .line_segments (line_segments),
    .fetch         (fetch),
    .word_valid    (fetch_valid),
    .word_data     (fetch_data),
    .pix_valid     (decoded_valid),
    .pix_ready     (decoded_ready),
    .pix_data      (decoded_data),
    .pix_last      (decoded_last),
    .busy          (decoder_busy),
    .line_cycles   (decoder_line_cycles)
  );

  // PANEL PORT
  fbc_panel_tx u_panel_tx (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .frame_ready    (frame_ready),
    .frame_early    (frame_early),
    .frame_take     (frame_take),
    .record_load    (record_load),
    .host_h_total   (host_h_total),
    .frame_done     (frame_done),
    .frame_late     (frame_late),
    .frame_width    (frame_width),
    .frame_h_total  (frame_h_total),
    .frame_h_sync   (frame_h_sync),
    .frame_h_start  (frame_h_start),
    .frame_v_sync   (frame_v_sync),
    .frame_v_start  (frame_v_start),
    .frame_v_active (frame_v_active),
    .line_request   (line_request),
    .line_segments  (line_segments),
    .line_grant     (line_grant),
    .decoder_start  (decoder_start),
    .pix_valid      (decoded_valid),
    .pix_ready      (decoded_ready),
    .pix_data       (decoded_data),
    .pix_last       (decoded_last),
    .panel_pclk     (func_pclk),
    .panel_de       (func_de),
    .panel_hsync    (func_hsync),
    .panel_vsync    (func_vsync),
    .panel_data     (func_data)
  );

  // MEMORY BIST
  fbc_mbist u_mbist (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .start_toggle   (mbist_start_toggle),
    .bist_active    (bist_active),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_invert    (bist_invert),
    .bist_checker   (bist_checker),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .busy           (bist_busy),
    .busy_next      (bist_busy_next),
    .status         (mbist_status)
  );

  // STATUS WORD
  assign status[0] = overflow;
  assign status[1] = underflow;
  assign status[2] = packet_error;
  assign status[3] = range_error;
  assign status[4] = line_length_error;
  assign status[5] = fifo_overflow;
  assign status[7:6] = 2'b00;
  assign status[19:8] = encoder_line_cycles;
  assign status[31:20] = decoder_line_cycles;
  assign status[42:32] = cfg_width;
  assign status[50:43] = cfg_budget;
  assign status[55:51] = cfg_offset;
  assign status[59:56] = {cfg_force_en, cfg_force_step};
  assign status[60] = cfg_bubble;
  assign status[63:61] = 3'b000;

  // SCAN PORT
  assign scan_in = host_data[15:0];

  fbc_scan_port u_scan_port (
    .test_mode  (test_mode),
    .host_de    (host_de),
    .func_data  (func_data[15:0]),
    .scan_en    (scan_en),
    .panel_data (test_data)
  );

  // BOUNDARY SCAN
  assign bsr_inputs = {host_data, host_vsync, host_hsync, host_de, test_mode, rst_n};
  assign bsr_func_outputs = {func_data[23:16], test_data, func_vsync, func_hsync, func_de, func_pclk};

  fbc_tap u_tap (
    .tck                (jtag_tck),
    .tms                (jtag_tms),
    .tdi                (jtag_tdi),
    .trst_n             (jtag_trst_n),
    .tdo                (jtag_tdo),
    .tdo_en             (jtag_tdo_en),
    .bsr_inputs         (bsr_inputs),
    .bsr_func_outputs   (bsr_func_outputs),
    .bsr_pad_outputs    (bsr_pad_outputs),
    .mbist_start_toggle (mbist_start_toggle),
    .mbist_status       (mbist_status),
    .status             (status)
  );

  assign panel_pclk = bsr_pad_outputs[0];
  assign panel_de = bsr_pad_outputs[1];
  assign panel_hsync = bsr_pad_outputs[2];
  assign panel_vsync = bsr_pad_outputs[3];
  assign panel_data = bsr_pad_outputs[27:4];

endmodule
