// Unit testbench of the panel port with the line buffer and a decoder stand-in.
`timescale 1ns/1ps
module tb_fbc_panel_tx;

  localparam int V_ACTIVE = 6;               // record of the first frame
  localparam int OFFSET = 8;
  localparam int LINE_LEAD = 20;             // cycles from a host line start to its first word
  localparam int FRAMES = 10;
  localparam int BIST_FRAME = 1;             // functional accesses blocked for two lines of this frame
  localparam int LATE_FRAME = 5;             // blank host lines after its second picture line
  localparam int GAP_LINES = 12;
  localparam int SHIFT_FRAME = 2;            // its last line is longer, see below
  localparam int SHIFT_CYCLES = 127;
  localparam int EARLY_SHIFT_CYCLES = 48;    // after frame 3, see below
  localparam int LOAD_SHIFT_CYCLES = 72;     // after frame 5, see below

  // Host timing of each frame, as its record carries it. Frames 3 and 6
  // have fewer than OFFSET + 1 lines, so they are due at the next line 0.
  // Frames 4, 7 and 8 have v_start beyond the offset and start before their
  // first pixel, on the host's measured line length, and their records
  // bring new geometry and sync widths. Frame 4 changes the line length.
  // Frame 8's host lines are a core cycle longer than its h_total, as from
  // a host clock 0.5% slow, so its measured length is 105 clocks until the
  // record sets 104. Frame 6 has half the lines of its record and frame 7
  // one line of three. The panel learns each count at the host's next line
  // 0, eleven lines before the next first pixel, and must end the frame
  // after its own lines. Frame 7's vsync lasts into its only active line, so
  // the line end that closes the frame must drop it.
  int v_start_of [FRAMES] = '{3, 3, 3, 1, 11, 3, 3, 11, 11, 3};
  int h_start_of [FRAMES] = '{40, 40, 40, 40, 48, 40, 40, 40, 40, 40};
  int width_of [FRAMES] = '{32, 32, 32, 32, 48, 32, 16, 16, 16, 16};
  int h_sync_of [FRAMES] = '{8, 8, 8, 8, 12, 12, 12, 16, 10, 10};
  int v_sync_of [FRAMES] = '{2, 2, 2, 2, 3, 3, 3, 12, 2, 2};
  int front_of [FRAMES] = '{3, 4, 3, 2, 2, 3, 3, 4, 3, 4};
  int h_total_of [FRAMES] = '{120, 120, 120, 120, 104, 104, 104, 104, 104, 104};
  int line_cycles_of [FRAMES] = '{240, 240, 240, 240, 208, 208, 208, 208, 209, 208};
  int active_of [FRAMES] = '{6, 6, 6, 6, 6, 6, 3, 1, 3, 3};

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        word_valid = 1'b0;
  logic [63:0] word_data = '0;
  logic        word_sof = 1'b0;
  logic        word_sol = 1'b0;
  logic        word_eol = 1'b0;
  logic [10:0] cfg_width = 11'd32;
  logic [11:0] tim_h_total = 12'd120;
  logic [11:0] tim_h_sync = 12'd8;
  logic [11:0] tim_h_start = 12'd40;
  logic [11:0] tim_v_sync = 12'd2;
  logic [11:0] tim_v_start = 12'd3;
  logic [11:0] tim_v_active = 12'(V_ACTIVE);
  logic        host_frame = 1'b0;
  logic        host_line = 1'b0;
  logic        host_frame_end;
  logic [11:0] host_lines;

  logic        frame_ready;
  logic        frame_early;
  logic        frame_take;
  logic        record_load;
  logic [11:0] host_h_total;
  logic        frame_done;
  logic        frame_late;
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
  logic        bist_busy_next = 1'b0;        // bist_busy one cycle ahead, as fbc_mbist gives it
  logic        bist_active = 1'b0;
  logic [11:0] bist_fail;
  logic [107:0] bist_fail_addr;

  logic        panel_pclk;
  logic        panel_de;
  logic        panel_hsync;
  logic        panel_vsync;
  logic [23:0] panel_data;

  int          errors = 0;
  int          cycle = 0;
  int          slow_decoder = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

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
    .tim_h_total    (tim_h_total),
    .tim_h_sync     (tim_h_sync),
    .tim_h_start    (tim_h_start),
    .tim_v_sync     (tim_v_sync),
    .tim_v_start    (tim_v_start),
    .tim_v_active   (tim_v_active),
    .tim_valid      (1'b1),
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
    .frame_early    (frame_early),
    .frame_take     (frame_take),
    .record_load    (record_load),
    .host_h_total   (host_h_total),
    .frame_done     (frame_done),
`ifndef WITHOUT_FRAME_LATE
    .frame_late     (frame_late),
`endif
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
  // A host line lasts as long as a panel line. Its start reaches the line
  // buffer as a host_frame pulse for line 0 and a host_line pulse for every
  // later line, and a picture line's words follow LINE_LEAD cycles later.
  // As in the host receiver, the pulse of line 0 loads host_lines with the
  // picture lines of the frame that it closes, and host_frame_end follows a
  // cycle later.
  int host_line_cycle [FRAMES][64];
  int picture_lines = 0;                     // picture lines of the host frame so far
  int closed_lines = 0;                      // picture lines of the frame that the last line 0 closed

  function automatic logic [15:0] tag_of(int frame, int line);
    return 16'(frame * 16 + line + 1);
  endfunction

  function automatic int lines_of(int frame);
    return v_start_of[frame] + active_of[frame] + (frame == LATE_FRAME ? GAP_LINES : 0) + front_of[frame];
  endfunction

  // A record carries the line count of the frame before. The panel frame
  // ends after the host frame's own lines when it has fewer.
  function automatic int record_active(int frame);
    return frame == 0 ? V_ACTIVE : active_of[frame - 1];
  endfunction

  function automatic int sent_of(int frame);
    return record_active(frame) < active_of[frame] ? record_active(frame) : active_of[frame];
  endfunction

  // Measured over two host lines, in host_pclk cycles and rounded
  function automatic int measured_h_total(int frame);
    return (2 * line_cycles_of[frame] + 2) / 4;
  endfunction

  // Picture line sent in a host line, -1 for a blank line
  function automatic int picture_line(int frame, int line);
    int index = line - v_start_of[frame];
    if (frame == LATE_FRAME && index >= 2) begin
      index = index >= 2 + GAP_LINES ? index - GAP_LINES : -1;
    end
    return index >= 0 && index < active_of[frame] ? index : -1;
  endfunction

  function automatic bit starts_early(int frame);
    return frame > 0 && v_start_of[frame] > OFFSET;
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

  // The frame's timing and configuration are set with its first pixel, where
  // the line buffer makes the record.
  task automatic host_line_of(input int frame, input int line);
    int picture = picture_line(frame, line);
    #1;
    host_line_cycle[frame][line] = cycle;
    if (line == 0) begin
      closed_lines = picture_lines;
      picture_lines = 0;
    end
    if (picture >= 0) begin
      picture_lines++;
    end
    host_frame = line == 0;
    host_line = line != 0;
    @(posedge clk);
    #1;
    host_frame = 1'b0;
    host_line = 1'b0;
    repeat (LINE_LEAD - 1) @(posedge clk);
    if (picture == 0) begin
      cfg_width = 11'(width_of[frame]);
      tim_h_total = 12'(h_total_of[frame]);
      tim_v_active = 12'(record_active(frame));
      tim_h_sync = 12'(h_sync_of[frame]);
      tim_h_start = 12'(h_start_of[frame]);
      tim_v_sync = 12'(v_sync_of[frame]);
      tim_v_start = 12'(v_start_of[frame]);
    end
    if (picture >= 0) begin
      write_line(frame, picture);
    end
  endtask

  // Line count of the closed frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_frame_end <= 1'b0;
      host_lines <= '0;
    end else begin
      host_frame_end <= host_frame;
      if (host_frame) begin
        host_lines <= 12'(closed_lines);
      end
    end
  end

  initial begin
    if (!$value$plusargs("slow_decoder=%d", slow_decoder)) slow_decoder = 0;
    repeat (10) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int line = 0; line < lines_of(frame); line++) begin
        fork
          host_line_of(frame, line);
          repeat (line_cycles_of[frame]) @(posedge clk);
        join
      end

      // Host line starts move about half a line against the panel lines from
      // here on, so that a due frame waits for the next panel line end.
      if (frame == SHIFT_FRAME) begin
        repeat (SHIFT_CYCLES) @(posedge clk);
      end

      // Frame 4's shorter lines would move its due late in a panel line, and
      // its record would load before the old record's v_start. The shift
      // keeps the load in its panel line 2, one line past that v_start.
      if (frame == 3) begin
        repeat (EARLY_SHIFT_CYCLES) @(posedge clk);
      end

      // The shift places frame 7's record load at clock 13 of a panel line,
      // after the 12-clock hsync pulse of frame 6's record and within frame
      // 7's own 16. Taken at once, that h_sync would start a second pulse.
      if (frame == 5) begin
        repeat (LOAD_SHIFT_CYCLES) @(posedge clk);
      end
    end
  end

  // PANEL MONITOR
  // Samples at the falling edge of panel_pclk, half a panel clock after the
  // outputs change, and rebuilds frames and lines from the sync pulses. A
  // frame started early runs on the measured line length and the sync
  // widths of the frame before it until its record loads. The line in which
  // the record loads keeps the hsync width of its start, and its length is
  // not checked. Once host_h_total has fallen two or more clocks below a
  // frame's line length, the frame's lines, and the blank lines after it,
  // may last from the larger of that measure and h_start + width + 16 up to
  // that length. Frame 3 meets this when frame 4's lines of 104 clocks
  // begin.
  int  clock_in_line = 0;
  int  hsync_clocks = 0;
  int  de_first = -1;
  int  de_clocks = 0;
  int  line_in_frame = -1;
  int  line_cycle = 0;
  int  vsync_lines = 0;
  int  active_lines = 0;
  int  panel_frame = -1;
  int  black_lines = 0;
  int  late_frame_black = 0;
  int  bist_frame_black = 0;
  int  pixel_errors = 0;
  int  lag_checked = 0;
  bit  line_black = 1'b0;
  bit  line_seen = 1'b0;
  bit  previous_hsync = 1'b0;
  bit  previous_vsync = 1'b0;
  bit  started = 1'b0;
  bit  line_waiting = 1'b0;          // started early, the record had not loaded at the line start
  int  early_h_total = 0;            // host_h_total at the early take
  int  lowest_h_total = 0;           // lowest host_h_total other than zero since the frame began
  int  lost_cycles = 0;              // core cycles by which the frame's lines fell short
  int  load_cycle = -1000;
  int  load_line = 0;                // panel line of the frame in which the record loaded

  function automatic logic [23:0] expected_pixel(int frame, int line, int index);
    logic [15:0] tag = tag_of(frame, line);
    return {tag[7:0], 16'(index)};
  endfunction

  // vsync falls at the end of the first line whose number + 1 reaches the
  // v_sync in force, which changes with the record of an early frame
  function automatic int shown_v_sync(int frame);
    int old_sync;
    int new_sync = v_sync_of[frame];
    if (!starts_early(frame)) return new_sync;
    old_sync = v_sync_of[frame - 1];
    if (old_sync <= load_line) return old_sync;
    return new_sync > load_line + 1 ? new_sync : load_line + 1;
  endfunction

  task automatic close_line();
    bit loaded;
    int expected_clocks;
    int shortest;
    int floor_clocks;
    int expected_sync;
    if (!line_seen) return;
    loaded = load_cycle >= line_cycle - 4 && load_cycle <= cycle + 4;
    if (panel_frame >= 0 && panel_frame < FRAMES) begin
      expected_clocks = line_waiting ? early_h_total : h_total_of[panel_frame];
      expected_sync = line_waiting ? h_sync_of[panel_frame - 1] : h_sync_of[panel_frame];
      shortest = expected_clocks;
      if (lowest_h_total != 0 && lowest_h_total <= expected_clocks - 2) begin
        floor_clocks = h_start_of[panel_frame] + width_of[panel_frame] + 16;
        shortest = lowest_h_total > floor_clocks ? lowest_h_total : floor_clocks;
      end
      if (!loaded && shortest == expected_clocks) begin
        check(clock_in_line == expected_clocks,
              $sformatf("frame %0d: line of %0d clocks, expected %0d", panel_frame, clock_in_line, expected_clocks));
      end else if (!loaded) begin
        check(clock_in_line >= shortest && clock_in_line <= expected_clocks,
              $sformatf("frame %0d: line of %0d clocks, expected %0d to %0d", panel_frame, clock_in_line, shortest,
                        expected_clocks));
      end
      if (!loaded && shortest < expected_clocks && clock_in_line < expected_clocks) begin
        lost_cycles += 2 * (expected_clocks - clock_in_line);
      end
      check(hsync_clocks == expected_sync,
            $sformatf("frame %0d: hsync of %0d clocks, expected %0d", panel_frame, hsync_clocks, expected_sync));
    end
    if (de_clocks > 0) begin
      if (panel_frame >= 0 && panel_frame < FRAMES) begin
        check(de_first == h_start_of[panel_frame], $sformatf("frame %0d: DE from clock %0d", panel_frame, de_first));
        check(de_clocks == width_of[panel_frame], $sformatf("frame %0d: DE of %0d clocks", panel_frame, de_clocks));
      end
      active_lines++;
      if (line_black) begin
        black_lines++;
        if (panel_frame == LATE_FRAME) late_frame_black++;
        if (panel_frame == BIST_FRAME) bist_frame_black++;
      end
    end
  endtask

  // The panel shows host line n of a frame between OFFSET + 1 and OFFSET + 2
  // host lines after the host started it, the last of them a panel line of
  // the frame before. The few cycles of the line start pulse and the output
  // register are allowed for, and 16 cycles where the panel's lines differ
  // from the host's by a cycle. Lines that follow a drop of host_h_total go
  // out sooner by the cycles that the frame's lines before them lost, which
  // are added back.
  task automatic check_lag();
    int host_cycle = host_line_cycle[panel_frame][v_start_of[panel_frame] + active_lines];
    int lag = line_cycle + lost_cycles - host_cycle;
    int host_line = line_cycles_of[panel_frame];
    int drift = host_line == 2 * h_total_of[panel_frame] ? 0 : 16;
    int previous_line = 2 * h_total_of[panel_frame == 0 ? 0 : panel_frame - 1];
    lag_checked++;
    check(lag >= (OFFSET + 1) * host_line - drift && lag <= (OFFSET + 1) * host_line + previous_line + 8 + drift,
          $sformatf("frame %0d line %0d shown %0d cycles after the host started it", panel_frame, active_lines, lag));
  endtask

  always @(posedge clk) begin
    if (rst_n && host_h_total != 12'd0 && (lowest_h_total == 0 || int'(host_h_total) < lowest_h_total)) begin
      lowest_h_total = int'(host_h_total);
    end
  end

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
        line_cycle = cycle;
        clock_in_line = 0;
        hsync_clocks = 0;
        de_first = -1;
        de_clocks = 0;
        line_black = 1'b0;
        line_waiting = u_panel_tx.record_waiting;
        line_in_frame++;
        if (panel_vsync && !previous_vsync) begin
          if (panel_frame >= 0 && panel_frame < FRAMES) begin
            check(vsync_lines == shown_v_sync(panel_frame),
                  $sformatf("frame %0d: vsync of %0d lines", panel_frame, vsync_lines));
            check(active_lines == sent_of(panel_frame),
                  $sformatf("frame %0d: %0d active lines", panel_frame, active_lines));
          end
          panel_frame++;
          line_in_frame = 0;
          vsync_lines = 0;
          active_lines = 0;
          lowest_h_total = int'(host_h_total);
          lost_cycles = 0;
        end
        if (panel_vsync) vsync_lines++;
      end
      if (panel_hsync) hsync_clocks++;
      if (panel_de) begin
        if (de_first < 0) begin
          de_first = clock_in_line;
          line_black = panel_data == '0;
          if (panel_frame >= 0 && panel_frame < FRAMES) begin
            check(line_in_frame == v_start_of[panel_frame] + active_lines,
                  $sformatf("frame %0d: DE on line %0d", panel_frame, line_in_frame));
            if (!line_black) check_lag();
          end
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
    wait (panel_frame == BIST_FRAME && u_panel_tx.v_count == 12'(v_start_of[BIST_FRAME])
          && u_panel_tx.h_count == 12'(h_total_of[BIST_FRAME] - 4));
    #1 bist_busy_next = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #1 bist_active = 1'b1;
    repeat (2 * line_cycles_of[BIST_FRAME]) @(posedge clk);
    #1 bist_active = 1'b0;
    bist_busy_next = 1'b0;
  end

  always @(posedge clk) begin
    bist_busy <= bist_busy_next;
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
  // A frame is due from the start of host line OFFSET + 1, or from the next
  // line 0 if it has fewer lines. It starts at the end of the first panel
  // line that ends once it is due and the previous panel frame, of v_start +
  // v_active + 1 lines or fewer after a short host frame, has ended. A frame
  // started early runs on host_h_total, takes its record at record_load and
  // shows no DE before it.
  int takes = 0;
  int record_loads = 0;
  int host_index = 0;
  int due_cycle = 0;
  int lines_since_take = 0;
  bit due = 1'b0;
  bit due_made = 1'b0;
  bit frame_has_pixel = 1'b0;
  bit record_waiting = 1'b0;

  always @(posedge clk) begin
    bit boundary;
    bit ended;
    if (rst_n) begin
      boundary = u_panel_tx.tick && (!u_panel_tx.running || u_panel_tx.line_end);
      ended = takes == 0 || lines_since_take + 1 >= v_start_of[takes - 1] + sent_of(takes - 1) + 1;
      if (frame_take) begin
        check(boundary, "frame taken away from a panel line end");
        check(due, "frame taken before it was due");
        check(ended, "frame taken before the previous panel frame ended");
        if (takes < FRAMES) begin
          check(frame_early == starts_early(takes),
                $sformatf("frame %0d taken with frame_early %0d", takes, frame_early));
          if (starts_early(takes)) begin
            check(frame_h_sync == 12'(h_sync_of[takes - 1]) && frame_v_sync == 12'(v_sync_of[takes - 1]),
                  $sformatf("frame %0d started early without the newest record's sync widths", takes));
            check(int'(host_h_total) == measured_h_total(takes),
                  $sformatf("frame %0d started early with host_h_total %0d", takes, host_h_total));
            early_h_total = int'(host_h_total);
          end else begin
            check(frame_v_start == 12'(v_start_of[takes]) && frame_h_start == 12'(h_start_of[takes])
                  && frame_width == 11'(width_of[takes]) && frame_h_sync == 12'(h_sync_of[takes]),
                  $sformatf("frame %0d taken with another record", takes));
          end
        end
        record_waiting = frame_early;
        takes++;
        due = 1'b0;
        lines_since_take = 0;
      end else begin
        if (boundary && due && cycle > due_cycle && ended) begin
          check(1'b0, $sformatf("frame %0d not taken at the first panel line end once due", takes));
        end
        if (u_panel_tx.tick && u_panel_tx.line_end && u_panel_tx.running) begin
          lines_since_take++;
        end
      end

      if (record_load) begin
        record_loads++;
        load_cycle = cycle;
        load_line = lines_since_take;
        check(record_waiting, "record loaded into a frame that did not start early");
        check(takes > 0 && frame_v_start == 12'(v_start_of[takes - 1]) && frame_h_start == 12'(h_start_of[takes - 1])
              && frame_width == 11'(width_of[takes - 1]),
              $sformatf("frame %0d loaded another record", takes - 1));
        check(takes > 0 && lines_since_take + 1 < v_start_of[takes - 1],
              $sformatf("record loaded on panel line %0d, less than a line before v_start", lines_since_take));
        record_waiting = 1'b0;
      end
      if (record_waiting && panel_de) begin
        check(1'b0, "DE in an early frame before its record was loaded");
      end

      if (host_frame) begin
        if (!due_made && frame_has_pixel) begin
          due = 1'b1;
          due_cycle = cycle;
        end
        host_index = 0;
        due_made = 1'b0;
        frame_has_pixel = 1'b0;
      end
      if (host_line) begin
        host_index++;
        if (host_index == OFFSET + 1) begin
          due = 1'b1;
          due_made = 1'b1;
          due_cycle = cycle;
        end
      end
      if (word_valid && word_sof) begin
        frame_has_pixel = 1'b1;
      end
    end
  end

  // KNOWN OUTPUTS
  always @(posedge clk) begin
    if (rst_n) begin
      check((^{panel_pclk, panel_de, panel_hsync, panel_vsync, panel_data,
               frame_take, line_request, decoder_start, pix_ready, frame_ready, frame_early, record_load}) !== 1'bx,
            "unknown panel port output");
    end
  end

  // LINE LENGTH FOLLOW
  // A second panel port, without a line buffer, takes one record of 200-clock
  // lines (h_start 40, width 32, so a floor of 88 clocks) and sees its
  // host_h_total input set by the testbench at chosen clocks of chosen lines.
  // Its frame has 10 lines, so lines 10 to 14 are blank lines between frames,
  // and a second frame is taken at the end of line 14.
  localparam int FOLLOW_LINES = 19;

  logic        follow_ready = 1'b0;
  logic        follow_take;
  logic [11:0] follow_h_total = '0;
  logic        follow_request;
  logic [6:0]  follow_segments;
  logic        follow_decoder_start;
  logic        follow_pix_ready;
  logic        follow_pclk;
  logic        follow_de;
  logic        follow_hsync;
  logic        follow_vsync;
  logic [23:0] follow_data;

  fbc_panel_tx u_follow_tx (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_ready    (follow_ready),
    .frame_early    (1'b0),
    .frame_take     (follow_take),
    .record_load    (1'b0),
    .host_h_total   (follow_h_total),
    .frame_done     (1'b0),
`ifndef WITHOUT_FRAME_LATE
    .frame_late     (1'b0),
`endif
    .frame_width    (11'd32),
    .frame_h_total  (12'd200),
    .frame_h_sync   (12'd8),
    .frame_h_start  (12'd40),
    .frame_v_sync   (12'd2),
    .frame_v_start  (12'd3),
    .frame_v_active (12'd6),
    .line_request   (follow_request),
    .line_segments  (follow_segments),
    .line_grant     (1'b0),
    .decoder_start  (follow_decoder_start),
    .pix_valid      (1'b0),
    .pix_ready      (follow_pix_ready),
    .pix_data       (24'd0),
    .pix_last       (1'b0),
    .panel_pclk     (follow_pclk),
    .panel_de       (follow_de),
    .panel_hsync    (follow_hsync),
    .panel_vsync    (follow_vsync),
    .panel_data     (follow_data)
  );

  int follow_lengths [$];            // clocks of every line that has ended
  int follow_clock = 0;              // clock of the line on the outputs
  int follow_step = 0;
  bit follow_started = 1'b0;
  bit follow_hsync_last = 1'b0;
  bit follow_done = 1'b0;

  // Steps, each at clock follow_at_clock of line follow_at_line, counted
  // from the first line of the first frame. Lines 0 and 1 have no measure,
  // lines 2 and 3 one clock short of the frame's own, and then two clocks
  // short, well short, past the line in progress, below the floor in the
  // blank lines, and longer again. The next frame is taken on its record's
  // length with a measure one clock short, and then the measure is zero.
  localparam int FOLLOW_STEPS = 8;
  int          follow_at_line [FOLLOW_STEPS] = '{2, 4, 6, 8, 10, 12, 14, 16};
  int          follow_at_clock [FOLLOW_STEPS] = '{10, 10, 10, 120, 10, 10, 10, 10};
  logic [11:0] follow_measure [FOLLOW_STEPS] = '{12'd199, 12'd198, 12'd150, 12'd100, 12'd50, 12'd150, 12'd199, 12'd0};

  // The line in progress when host_h_total falls to 100 is at clock 120 on
  // the outputs, past the new length, and its last clock is 122. The new
  // length is loaded at the next panel clock, and the line counter, a clock
  // ahead of the outputs, ends the line at the clock after.
  int follow_expected [FOLLOW_LINES] = '{200, 200, 200, 200, 198, 198, 150, 150, 123, 100,
                                         88, 88, 88, 88, 88, 200, 200, 200, 200};

  always @(negedge follow_pclk) begin
    if (rst_n) begin
      if (follow_hsync && !follow_hsync_last) begin
        if (follow_started) begin
          follow_lengths.push_back(follow_clock);
        end
        follow_started = 1'b1;
        follow_clock = 0;
      end
      if (follow_step < FOLLOW_STEPS && follow_lengths.size() == follow_at_line[follow_step]
          && follow_clock == follow_at_clock[follow_step]) begin
        follow_h_total <= follow_measure[follow_step];
        if (follow_at_line[follow_step] == 14) begin
          follow_ready <= 1'b1;
        end
        follow_step++;
      end
      follow_clock++;
      follow_hsync_last = follow_hsync;
    end
  end

  always @(posedge clk) begin
    if (follow_take) begin
      follow_ready <= 1'b0;
    end
  end

  initial begin
    wait (rst_n);
    repeat (20) @(posedge clk);
    #1 follow_ready = 1'b1;
    while (follow_lengths.size() < FOLLOW_LINES) begin
      @(posedge clk);
    end
    for (int n = 0; n < FOLLOW_LINES; n++) begin
      check(follow_lengths[n] == follow_expected[n],
            $sformatf("follow: line %0d of %0d clocks, expected %0d", n, follow_lengths[n], follow_expected[n]));
    end
    $write("follow: line lengths");
    for (int n = 0; n < FOLLOW_LINES; n++) begin
      $write(" %0d", follow_lengths[n]);
    end
    $write("\n");
    follow_done = 1'b1;
  end

  // RESULT
  initial begin
    int host_cycles = SHIFT_CYCLES + EARLY_SHIFT_CYCLES + LOAD_SHIFT_CYCLES + 12 * 240;
    int sent_lines = 0;
    int early_frames = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      host_cycles += lines_of(frame) * line_cycles_of[frame];
      sent_lines += sent_of(frame);
      early_frames += starts_early(frame);
    end
    wait (rst_n);
    repeat (host_cycles) @(posedge clk);
    check(panel_frame == FRAMES - 1 && takes == FRAMES,
          $sformatf("%0d panel frames from %0d takes", panel_frame + 1, takes));
    check(record_loads == early_frames, $sformatf("%0d record loads for %0d early frames", record_loads, early_frames));
    check(late_frame_black == active_of[LATE_FRAME] - 2 && underflow,
          $sformatf("%0d late host lines out black", late_frame_black));
    check(bist_refused == 2 && bist_frame_black == active_of[BIST_FRAME] - 1,
          $sformatf("%0d lines refused during BIST, %0d black lines in that frame", bist_refused, bist_frame_black));
    check(black_lines == late_frame_black + bist_frame_black,
          $sformatf("%0d black lines outside the late and BIST frames", black_lines - late_frame_black - bist_frame_black));
    check(lag_checked == sent_lines - black_lines, $sformatf("lag checked on %0d lines", lag_checked));
    check(!overflow, "overflow");
    check(follow_done, "the line length follow did not finish");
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
