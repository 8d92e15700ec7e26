// Unit testbench of the panel port with the line buffer and a decoder stand-in.
`timescale 1ns/1ps
module tb_fbc_panel_tx;

  localparam int H_TOTAL = 120;
  localparam int H_SYNC = 8;
  localparam int H_START = 40;
  localparam int V_SYNC = 2;
  localparam int V_START = 3;
  localparam int V_ACTIVE = 6;
  localparam int OFFSET = 8;             // the panel lags enough to meet each new record mid-frame
  localparam int HOST_LINES = 12;        // host lines per frame, active and blank
  localparam int LINE_CYCLES = 2 * H_TOTAL;
  localparam int FRAMES = 8;
  localparam int LATE_FRAME = 4;         // host stalls in the middle of this frame
  localparam int BIST_FRAME = 2;         // functional accesses blocked for two lines of this frame

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        word_valid = 1'b0;
  logic [63:0] word_data = '0;
  logic        word_sof = 1'b0;
  logic        word_sol = 1'b0;
  logic        word_eol = 1'b0;
  logic [10:0] cfg_width = 11'd32;

  logic        frame_ready;
  logic        frame_take;
  logic [10:0] frame_width;
  logic [11:0] frame_h_total;
  logic [11:0] frame_h_sync;
  logic [11:0] frame_h_start;
  logic [11:0] frame_v_sync;
  logic [11:0] frame_v_start;
  logic [11:0] frame_v_active;
  logic        line_request;
  logic [6:0]  line_segments;
  logic        line_grant;
  logic        decoder_start;
  logic        decoder_busy;
  logic        fetch;
  logic        fetch_valid;
  logic [63:0] fetch_data;
  logic        pix_valid;
  logic        pix_ready;
  logic [23:0] pix_data;
  logic        pix_last;
  logic        overflow;
  logic        underflow;
  logic        bist_busy = 1'b0;
  logic        bist_active = 1'b0;
  logic [11:0] bist_fail;
  logic [107:0] bist_fail_addr;

  logic        panel_pclk;
  logic        panel_de;
  logic        panel_hsync;
  logic        panel_vsync;
  logic [23:0] panel_data;

  int          errors = 0;
  int          slow_decoder = 0;
  int          frame_width_of [FRAMES + 2];

  always #4.34 clk = !clk;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // UNITS UNDER TEST
  fbc_line_buffer u_line_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_sof       (word_sof),
    .word_sol       (word_sol),
    .word_eol       (word_eol),
    .cfg_width      (cfg_width),
    .cfg_offset     (5'(OFFSET)),
    .tim_h_total    (12'(H_TOTAL)),
    .tim_h_sync     (12'(H_SYNC)),
    .tim_h_start    (12'(H_START)),
    .tim_v_sync     (12'(V_SYNC)),
    .tim_v_start    (12'(V_START)),
    .tim_v_active   (12'(V_ACTIVE)),
    .tim_valid      (1'b1),
    .frame_ready    (frame_ready),
    .frame_take     (frame_take),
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
    .bist_active    (bist_active),
    .bist_men       (12'd0),
    .bist_wen       (1'b0),
    .bist_ren       (1'b0),
    .bist_addr      (9'd0),
    .bist_invert    (1'b0),
    .bist_checker   (1'b0),
    .bist_clear     (1'b0),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .overflow       (overflow),
    .underflow      (underflow)
  );

  fbc_panel_tx u_panel_tx (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_ready    (frame_ready),
    .frame_take     (frame_take),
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
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_last       (pix_last),
    .panel_pclk     (panel_pclk),
    .panel_de       (panel_de),
    .panel_hsync    (panel_hsync),
    .panel_vsync    (panel_vsync),
    .panel_data     (panel_data)
  );

  // DECODER STAND-IN
  // Fetches the line every other cycle and releases the pixels of a segment
  // once its three words are in, one pixel every other cycle at most. The
  // pixel carries the line tag from the first word and its own index.
  int          words_wanted;
  int          words_fetched;
  int          words_received;
  int          pixels_total;
  int          pixel_index;
  int          hold_off;
  logic [15:0] line_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoder_busy <= 1'b0;
      fetch <= 1'b0;
      pix_valid <= 1'b0;
      pix_data <= '0;
      pix_last <= 1'b0;
      words_wanted <= 0;
      words_fetched <= 0;
      words_received <= 0;
      pixels_total <= 0;
      pixel_index <= 0;
      hold_off <= 0;
      line_tag <= '0;
    end else begin
      fetch <= 1'b0;
      if (decoder_start) begin
        check(!decoder_busy, "decoder started while busy");
        decoder_busy <= 1'b1;
        words_wanted <= 3 * int'(line_segments);
        pixels_total <= 16 * int'(line_segments);
        words_fetched <= 0;
        words_received <= 0;
        pixel_index <= 0;
        hold_off <= slow_decoder;
      end else if (decoder_busy) begin
        if (hold_off > 0) hold_off <= hold_off - 1;
        if (words_fetched < words_wanted && !fetch && hold_off == 0) begin
          fetch <= 1'b1;
          words_fetched <= words_fetched + 1;
        end
        if (fetch_valid) begin
          if (words_received == 0) line_tag <= fetch_data[63:48];
          words_received <= words_received + 1;
        end
        if (pix_valid && pix_ready) begin
          pix_valid <= 1'b0;
          pixel_index <= pixel_index + 1;
          if (pix_last) begin
            decoder_busy <= 1'b0;
          end
        end else if (!pix_valid && words_received >= 3 * (pixel_index / 16 + 1)
                     && pixel_index < pixels_total) begin
          pix_valid <= 1'b1;
          pix_data <= {line_tag[7:0], 16'(pixel_index)};
          pix_last <= pixel_index == pixels_total - 1;
        end
      end
    end
  end

  // HOST STAND-IN
  function automatic logic [15:0] tag_of(int frame, int line);
    return 16'(frame * 16 + line + 1);
  endfunction

  task automatic write_line(input int frame, input int line);
    int words = int'(cfg_width) / 16 * 3;
    for (int i = 0; i < words; i++) begin
      @(posedge clk);
      #1;
      word_valid = 1'b1;
      word_data = {tag_of(frame, line), 16'(i), 32'd0};
      word_sof = line == 0 && i == 0;
      word_sol = i == 0;
      word_eol = i == words - 1;
      @(posedge clk);
      #1;
      word_valid = 1'b0;
      word_sof = 1'b0;
      word_sol = 1'b0;
      word_eol = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("slow_decoder=%d", slow_decoder)) slow_decoder = 0;
    repeat (10) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int frame = 0; frame < FRAMES; frame++) begin
      // The new width rides with the frame from its first word on.
      cfg_width = frame >= 6 ? 11'd16 : 11'd32;
      frame_width_of[frame] = int'(cfg_width);
      for (int line = 0; line < HOST_LINES; line++) begin
        if (frame == LATE_FRAME && line == 5) begin
          repeat (10 * LINE_CYCLES) @(posedge clk);
        end
        if (line < V_ACTIVE) begin
          fork
            write_line(frame, line);
            repeat (LINE_CYCLES) @(posedge clk);
          join
        end else begin
          repeat (LINE_CYCLES) @(posedge clk);
        end
      end
    end
  end

  // PANEL MONITOR
  // Samples at the falling edge of panel_pclk, half a panel clock after the
  // outputs change, and rebuilds frames and lines from the sync pulses.
  int  clock_in_line = 0;
  int  hsync_clocks = 0;
  int  de_first = -1;
  int  de_clocks = 0;
  int  line_in_frame = -1;
  int  vsync_lines = 0;
  int  active_lines = 0;
  int  panel_frame = -1;
  int  black_lines = 0;
  int  late_frame_black = 0;
  int  bist_frame_black = 0;
  int  pixel_errors = 0;
  bit  line_black = 1'b0;
  bit  line_seen = 1'b0;
  bit  previous_hsync = 1'b0;
  bit  previous_vsync = 1'b0;
  bit  started = 1'b0;

  function automatic logic [23:0] expected_pixel(int frame, int line, int index);
    logic [15:0] tag = tag_of(frame, line);
    return {tag[7:0], 16'(index)};
  endfunction

  task automatic close_line();
    if (!line_seen) return;
    check(clock_in_line == H_TOTAL, $sformatf("line of %0d clocks", clock_in_line));
    check(hsync_clocks == H_SYNC, $sformatf("hsync of %0d clocks", hsync_clocks));
    if (de_clocks > 0) begin
      check(de_first == H_START, $sformatf("DE from clock %0d", de_first));
      if (panel_frame >= 0 && panel_frame < FRAMES) begin
        check(de_clocks == frame_width_of[panel_frame],
              $sformatf("frame %0d: DE of %0d clocks", panel_frame, de_clocks));
      end
      active_lines++;
      if (line_black) begin
        black_lines++;
        if (panel_frame == LATE_FRAME) late_frame_black++;
        if (panel_frame == BIST_FRAME) bist_frame_black++;
      end
    end
  endtask

  always @(negedge panel_pclk) begin
    if (rst_n) begin
      if (!started && !panel_hsync) begin
        check(!panel_de && !panel_vsync && panel_data == '0,
              "panel outputs active before the first frame");
      end
      if (panel_hsync && !previous_hsync) begin
        close_line();
        started = 1'b1;
        line_seen = 1'b1;
        clock_in_line = 0;
        hsync_clocks = 0;
        de_first = -1;
        de_clocks = 0;
        line_black = 1'b0;
        line_in_frame++;
        if (panel_vsync && !previous_vsync) begin
          if (panel_frame >= 0) begin
            check(vsync_lines == V_SYNC, $sformatf("vsync of %0d lines", vsync_lines));
            check(active_lines == V_ACTIVE, $sformatf("frame %0d: %0d active lines", panel_frame, active_lines));
          end
          panel_frame++;
          line_in_frame = 0;
          vsync_lines = 0;
          active_lines = 0;
        end
        if (panel_vsync) vsync_lines++;
      end
      if (panel_hsync) hsync_clocks++;
      if (panel_de) begin
        if (de_first < 0) begin
          de_first = clock_in_line;
          check(line_in_frame == V_START + active_lines,
                $sformatf("DE on line %0d of the frame", line_in_frame));
          line_black = panel_data == '0;
        end
        if (line_black) begin
          check(panel_data == '0, "pixel in a black line");
        end else if (panel_data != expected_pixel(panel_frame, active_lines, de_clocks)) begin
          pixel_errors++;
          check(1'b0, $sformatf("frame %0d line %0d pixel %0d: %h", panel_frame, active_lines, de_clocks, panel_data));
        end
        de_clocks++;
      end
      clock_in_line++;
      previous_hsync = panel_hsync;
      previous_vsync = panel_vsync;
    end
  end

  // BIST WINDOW
  // Busy and active are raised at the end of the first active line of the
  // frame, once its pixels are out, and held for two panel lines. The lines
  // refused then and those whose slots the run emptied must go out black.
  int bist_refused = 0;

  initial begin
    wait (panel_frame == BIST_FRAME && u_panel_tx.v_count == 12'(V_START)
          && u_panel_tx.h_count == 12'(H_TOTAL - 4));
    @(posedge clk);
    #1 bist_busy = 1'b1;
    @(posedge clk);
    #1 bist_active = 1'b1;
    repeat (2 * LINE_CYCLES) @(posedge clk);
    #1 bist_active = 1'b0;
    @(posedge clk);
    #1 bist_busy = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n && line_request && bist_busy) begin
      bist_refused <= bist_refused + 1;
    end
    if (rst_n && line_grant && (bist_busy || bist_active)) begin
      check(1'b0, "line granted during BIST");
    end
  end

  // FRAME START RULE
  int takes = 0;

  always @(posedge clk) begin
    if (rst_n && frame_take) begin
      takes <= takes + 1;
      check(u_line_buffer.lines_done >= (OFFSET > V_START + 1 ? OFFSET - V_START : 1),
            $sformatf("frame taken after %0d host lines", u_line_buffer.lines_done));
      check(!u_panel_tx.in_frame || u_panel_tx.v_count == u_panel_tx.v_end,
            "frame taken before the previous panel frame ended");
    end
  end

  // KNOWN OUTPUTS
  always @(posedge clk) begin
    if (rst_n) begin
      check((^{panel_pclk, panel_de, panel_hsync, panel_vsync, panel_data,
               frame_take, line_request, decoder_start, pix_ready}) !== 1'bx,
            "unknown panel port output");
    end
  end

  // RESULT
  initial begin
    wait (rst_n);
    repeat ((FRAMES * HOST_LINES + 8) * LINE_CYCLES) @(posedge clk);
    check(panel_frame >= FRAMES - 2, $sformatf("only %0d panel frames", panel_frame + 1));
    check(late_frame_black > 0 && underflow, "late host lines did not go out black with underflow");
    check(bist_refused == 2 && bist_frame_black == V_ACTIVE - 1,
          $sformatf("%0d lines refused during BIST, %0d black lines in that frame", bist_refused, bist_frame_black));
    check(black_lines == late_frame_black + bist_frame_black,
          $sformatf("%0d black lines outside the late and BIST frames", black_lines - late_frame_black - bist_frame_black));
    check(!overflow, "overflow");
    $display("panel frames %0d, black lines %0d, %0d of them after a BIST refusal", panel_frame + 1, black_lines, bist_frame_black);
    if (errors == 0) begin
      $display("PASS panel");
    end else begin
      $display("FAIL panel with %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
