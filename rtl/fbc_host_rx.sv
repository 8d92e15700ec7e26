// Host receiver from the capture registers to the pixel handshake with the encoder.
module fbc_host_rx #(
  parameter int CANDIDATES = 8
) (
  input  logic        host_pclk,
  input  logic        host_rst_n,
  input  logic        host_de,
  input  logic        host_hsync,
  input  logic        host_vsync,
  input  logic [23:0] host_data,
  input  logic        clk,
  input  logic        rst_n,
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [23:0] pix_data,
  output logic        pix_sof,
  output logic        pix_sol,
  output logic        pix_eol,
  output logic [10:0] cfg_width,
  output logic [7:0]  cfg_budget,
  output logic [4:0]  cfg_offset,
  output logic        cfg_force_en,
  output logic [2:0]  cfg_force_step,
  output logic        cfg_bubble,
  output logic [11:0] tim_h_total,
  output logic [11:0] tim_h_sync,
  output logic [11:0] tim_h_start,
  output logic [11:0] tim_v_sync,
  output logic [11:0] tim_v_start,
  output logic [11:0] tim_v_active,
  output logic        tim_valid,
  output logic        host_frame,   // the host started line 0 of a frame
  output logic        host_line,    // the host started a later line
  output logic        host_frame_end, // the cycle after host_frame, with host_lines loaded
  output logic [11:0] host_lines,   // picture lines of the host frame that host_frame closed
  output logic        packet_error,
  output logic        range_error,
  output logic        line_length_error,
  output logic        fifo_overflow
);

  // HOST DOMAIN
  logic        word_write;
  logic        word_cfg;
  logic        word_sof;
  logic        word_sol;
  logic [23:0] word_data;
  logic        word_accept;
  logic        hsync_rise;
  logic        hsync_fall;
  logic        vsync_rise;
  logic        vsync_fall;
  logic        line_start;
  logic        frame_start;
  logic [11:0] held_h_total;
  logic [11:0] held_h_sync;
  logic [11:0] held_h_start;
  logic [11:0] held_v_sync;
  logic [11:0] held_v_start;
  logic [11:0] held_v_active;
  logic        held_valid;
  logic        frame_toggle;
  logic        line_toggle;
  logic [11:0] frame_lines;

  fbc_host_capture u_capture (
    .host_pclk   (host_pclk),
    .host_rst_n  (host_rst_n),
    .host_de     (host_de),
    .host_hsync  (host_hsync),
    .host_vsync  (host_vsync),
    .host_data   (host_data),
    .word_write  (word_write),
    .word_cfg    (word_cfg),
    .word_sof    (word_sof),
    .word_sol    (word_sol),
    .word_data   (word_data),
    .hsync_rise  (hsync_rise),
    .hsync_fall  (hsync_fall),
    .vsync_rise  (vsync_rise),
    .vsync_fall  (vsync_fall),
    .line_start  (line_start),
    .frame_start (frame_start)
  );

  fbc_host_timing u_timing (
    .host_pclk   (host_pclk),
    .host_rst_n  (host_rst_n),
    .hsync_rise  (hsync_rise),
    .hsync_fall  (hsync_fall),
    .vsync_rise  (vsync_rise),
    .vsync_fall  (vsync_fall),
    .line_start  (line_start),
    .frame_start (frame_start),
    .latch       (word_accept && word_sof),
    .h_total     (held_h_total),
    .h_sync      (held_h_sync),
    .h_start     (held_h_start),
    .v_sync      (held_v_sync),
    .v_start     (held_v_start),
    .v_active    (held_v_active),
    .valid       (held_valid),
    .frame_lines (frame_lines),
    .frame_toggle(frame_toggle),
    .line_toggle (line_toggle)
  );

  // CLOCK CROSSING
  logic        head_valid;
  logic        head_ready;
  logic        head_cfg;
  logic        head_sof;
  logic        head_sol;
  logic [23:0] head_data;

  fbc_async_fifo #(
    .WIDTH        (27),
    .ADDRESS_BITS (4)
  ) u_fifo (
    .write_clk     (host_pclk),
    .write_rst_n   (host_rst_n),
    .write_request (word_write),
    .write_data    ({word_cfg, word_sof, word_sol, word_data}),
    .write_accept  (word_accept),
    .read_clk      (clk),
    .read_rst_n    (rst_n),
    .read_valid    (head_valid),
    .read_ready    (head_ready),
    .read_data     ({head_cfg, head_sof, head_sol, head_data}),
    .overflow      (fifo_overflow)
  );

  // CORE DOMAIN
  logic       picture_take;
  logic [1:0] mark_sync;
  logic [1:0] mark_last;

  // LINE MARKS
  fbc_sync #(
    .WIDTH (2)
  ) u_mark_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({frame_toggle, line_toggle}),
    .q     (mark_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_last <= '0;
    end else begin
      mark_last <= mark_sync;
    end
  end

  assign host_frame = mark_sync[1] != mark_last[1];
  assign host_line  = mark_sync[0] != mark_last[0];

  // FRAME LINE COUNT
  // The host side sets the count no later than it flips frame_toggle and holds it for a frame, so it
  // is stable when the synchronized toggle loads it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_frame_end <= 1'b0;
      host_lines <= '0;
    end else begin
      host_frame_end <= host_frame;
      if (host_frame) begin
        host_lines <= frame_lines;
      end
    end
  end

  assign head_ready = head_valid && (head_cfg || picture_take);

  fbc_packet_parser #(
    .CANDIDATES (CANDIDATES)
  ) u_parser (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_valid     (head_valid && head_cfg),
    .word_data      (head_data),
    .frame_check    (picture_take),
    .frame_sof      (head_sof),
    .cfg_width      (cfg_width),
    .cfg_budget     (cfg_budget),
    .cfg_offset     (cfg_offset),
    .cfg_force_en   (cfg_force_en),
    .cfg_force_step (cfg_force_step),
    .cfg_bubble     (cfg_bubble),
    .packet_error   (packet_error),
    .range_error    (range_error)
  );

  fbc_line_former u_former (
    .clk               (clk),
    .rst_n             (rst_n),
    .word_valid        (head_valid && !head_cfg),
    .word_sof          (head_sof),
    .word_sol          (head_sol),
    .word_data         (head_data),
    .word_take         (picture_take),
    .width             (cfg_width),
    .held_h_total      (held_h_total),
    .held_h_sync       (held_h_sync),
    .held_h_start      (held_h_start),
    .held_v_sync       (held_v_sync),
    .held_v_start      (held_v_start),
    .held_v_active     (held_v_active),
    .held_valid        (held_valid),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_data          (pix_data),
    .pix_sof           (pix_sof),
    .pix_sol           (pix_sol),
    .pix_eol           (pix_eol),
    .tim_h_total       (tim_h_total),
    .tim_h_sync        (tim_h_sync),
    .tim_h_start       (tim_h_start),
    .tim_v_sync        (tim_v_sync),
    .tim_v_start       (tim_v_start),
    .tim_v_active      (tim_v_active),
    .tim_valid         (tim_valid),
    .line_length_error (line_length_error)
  );

  // CONFIGURATION CHECKS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) (cfg_width == $past(cfg_width) && cfg_budget == $past(cfg_budget) && cfg_offset == $past(cfg_offset)) || (pix_valid && pix_sof))
    else $error("configuration changed without a sof pixel");

  assert property (@(posedge clk) disable iff (!rst_n) tim_h_total == $past(tim_h_total) || (pix_valid && pix_sof))
    else $error("timing changed without a sof pixel");
  /* verilator lint_on SYNCASYNCNET */

endmodule
