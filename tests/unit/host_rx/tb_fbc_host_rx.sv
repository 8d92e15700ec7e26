// Unit testbench for the host receiver with asynchronous host and core clocks.
module tb_fbc_host_rx;

  localparam int CANDIDATES = 6;
  localparam int DEFAULT_WIDTH = 1280;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic host_pclk = 1'b0;
  logic rst_pin = 1'b0;
  logic core_rst_n;
  logic host_rst_n;
  int   seed = 1;
  int   host_phase;

  // Host period 17.362 ns against a core period of 8.680 ns, so the phase drifts slowly.
  always #4340 core_clk = ~core_clk;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    host_phase = 1 + ($urandom % 17000);
    #(host_phase);
    forever #8681 host_pclk = ~host_pclk;
  end

  fbc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_pin),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  fbc_reset_sync u_host_reset (
    .clk       (host_pclk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (host_rst_n)
  );

  // DEVICE UNDER TEST
  logic        host_de = 1'b0;
  logic        host_hsync = 1'b0;
  logic        host_vsync = 1'b0;
  logic [23:0] host_data = '0;
  logic        pix_valid;
  logic        pix_ready = 1'b0;
  logic [23:0] pix_data;
  logic        pix_sof;
  logic        pix_sol;
  logic        pix_eol;
  logic [10:0] cfg_width;
  logic [7:0]  cfg_budget;
  logic [4:0]  cfg_offset;
  logic        cfg_force_en;
  logic [2:0]  cfg_force_step;
  logic        cfg_bubble;
  logic [11:0] tim_h_total;
  logic [11:0] tim_h_sync;
  logic [11:0] tim_h_start;
  logic [11:0] tim_v_sync;
  logic [11:0] tim_v_start;
  logic [11:0] tim_v_active;
  logic        tim_valid;
  logic        host_frame;
  logic        host_line;
  logic        host_frame_end;
  logic [11:0] host_lines;
  logic        packet_error;
  logic        range_error;
  logic        line_length_error;
  logic        fifo_overflow;

  fbc_host_rx #(
    .CANDIDATES (CANDIDATES)
  ) u_dut (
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

  // ENCODER SIDE
  // Ready is high at most every other cycle, as the encoder gives it. In bubble mode one
  // more cycle is skipped after every 16 pixels, and in hold mode ready stays low.
  typedef enum int {READY_ALTERNATE, READY_BUBBLE, READY_HOLD} ready_mode_t;

  ready_mode_t ready_mode = READY_ALTERNATE;
  int          ready_taken = 0;
  logic        ready_skip = 1'b0;

  always @(posedge core_clk) begin
    if (ready_mode == READY_HOLD) begin
      pix_ready <= 1'b0;
    end else if (pix_ready) begin
      pix_ready <= 1'b0;
      if (pix_valid) begin
        ready_taken <= ready_taken + 1;
        ready_skip  <= ready_mode == READY_BUBBLE && ready_taken % 16 == 15;
      end
    end else if (ready_skip) begin
      ready_skip <= 1'b0;
    end else begin
      pix_ready <= 1'b1;
    end
  end

  // REFERENCE MODEL
  typedef struct packed {
    logic [23:0] data;
    logic        sof;
    logic        sol;
    logic        eol;
    logic [10:0] width;
    logic [7:0]  budget;
    logic [4:0]  offset;
    logic        force_en;
    logic [2:0]  force_step;
    logic        bubble;
    logic        check_timing;
    logic [11:0] h_total;
    logic [11:0] h_sync;
    logic [11:0] h_start;
    logic [11:0] v_sync;
    logic [11:0] v_start;
    logic [11:0] v_active;
    logic        tim_valid;
  } pixel_t;

  pixel_t expected[$];
  realtime line_times[$];

  logic [10:0] model_width;
  logic [7:0]  model_budget;
  logic [4:0]  model_offset;
  logic        model_force_en;
  logic [2:0]  model_force_step;
  logic        model_bubble;
  logic        model_packet_error;
  logic        model_range_error;
  logic        model_length_error;
  logic        model_overflow;
  int          frames_since_reset;
  int          previous_lines;
  pixel_t      frame_template;

  int errors = 0;
  int checked_pixels = 0;
  int checked_frames = 0;
  realtime latency_max = 0;
  realtime latency_min = 1.0e9;
  logic scoreboard_on = 1'b1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) begin
      $display("FAIL too many errors");
      $finish;
    end
  endtask

  function automatic void model_reset();
    model_width        = 11'(DEFAULT_WIDTH);
    model_budget       = 8'd192;
    model_offset       = 5'd12;
    model_force_en     = 1'b0;
    model_force_step   = 3'd0;
    model_bubble       = 1'b0;
    model_packet_error = 1'b0;
    model_range_error  = 1'b0;
    model_length_error = 1'b0;
    model_overflow     = 1'b0;
    frames_since_reset = 0;
    previous_lines     = 0;
    frame_template     = '0;
    expected.delete();
    line_times.delete();
  endfunction

  function automatic void model_packet(input int words[$]);
    logic [23:0] sum;
    logic [7:0]  budget;
    logic [4:0]  offset;
    logic [10:0] width;
    if (words.size() == 0) begin
      return;
    end
    if (words.size() != 4) begin
      model_packet_error = 1'b1;
      return;
    end
    sum = 24'(words[0] + words[1] + words[2]);
    if (words[0] != 'hFBC100 || 24'(words[3]) != sum) begin
      model_packet_error = 1'b1;
      return;
    end
    budget = words[1][23:16];
    offset = words[1][15:11];
    width  = words[1][10:0];
    if (budget < 163 || budget > 192 || offset < 1 || offset > 20 || width < 16 || width > 1280
        || width % 16 != 0 || words[2][23:5] != 0 || int'(words[2][2:0]) >= CANDIDATES) begin
      model_range_error = 1'b1;
      return;
    end
    model_width      = width;
    model_budget     = budget;
    model_offset     = offset;
    model_force_en   = words[2][3];
    model_force_step = words[2][2:0];
    model_bubble     = words[2][4];
  endfunction

  function automatic int make_packet_word1(input int budget, input int offset, input int width);
    return (budget << 16) | (offset << 11) | width;
  endfunction

  function automatic void make_packet(output int words[$], input int budget, input int offset,
                                      input int width, input int control);
    words.delete();
    words.push_back('hFBC100);
    words.push_back(make_packet_word1(budget, offset, width));
    words.push_back(control);
    words.push_back((words[0] + words[1] + words[2]) & 'hFFFFFF);
  endfunction

  // One presented line, padded or cut to the active width.
  function automatic void expect_line(input logic [23:0] pixels[$], input logic first_of_frame,
                                      input logic in_a_frame);
    pixel_t item;
    int width = int'(model_width);
    if (pixels.size() != width) begin
      model_length_error = 1'b1;
    end
    item = frame_template;
    item.width      = model_width;
    item.budget     = model_budget;
    item.offset     = model_offset;
    item.force_en   = model_force_en;
    item.force_step = model_force_step;
    item.bubble     = model_bubble;
    item.check_timing = in_a_frame && frame_template.tim_valid;
    for (int i = 0; i < width; i++) begin
      item.data = i < pixels.size() ? pixels[i] : 24'd0;
      item.sof  = first_of_frame && i == 0;
      item.sol  = i == 0;
      item.eol  = i == width - 1;
      expected.push_back(item);
    end
  endfunction

  // MONITOR
  always @(posedge core_clk) begin
    if (core_rst_n && pix_valid && pix_ready && scoreboard_on) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected pixel %06x sof %0d sol %0d eol %0d", pix_data, pix_sof, pix_sol, pix_eol));
      end else begin
        pixel_t item;
        item = expected.pop_front();
        checked_pixels++;
        if (pix_data != item.data || pix_sof != item.sof || pix_sol != item.sol || pix_eol != item.eol) begin
          fail($sformatf("pixel %06x sof %0d sol %0d eol %0d, expected %06x sof %0d sol %0d eol %0d",
                         pix_data, pix_sof, pix_sol, pix_eol, item.data, item.sof, item.sol, item.eol));
        end
        if (cfg_width != item.width || cfg_budget != item.budget || cfg_offset != item.offset
            || cfg_force_en != item.force_en || cfg_force_step != item.force_step || cfg_bubble != item.bubble) begin
          fail($sformatf("configuration %0d %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d %0d",
                         cfg_width, cfg_budget, cfg_offset, cfg_force_en, cfg_force_step, cfg_bubble,
                         item.width, item.budget, item.offset, item.force_en, item.force_step, item.bubble));
        end
        if (item.sof && tim_valid != item.tim_valid) begin
          fail($sformatf("tim_valid %0d, expected %0d", tim_valid, item.tim_valid));
        end
        if (item.check_timing && (tim_h_total != item.h_total || tim_h_sync != item.h_sync
            || tim_h_start != item.h_start || tim_v_sync != item.v_sync
            || tim_v_start != item.v_start || tim_v_active != item.v_active)) begin
          fail($sformatf("timing %0d %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d %0d",
                         tim_h_total, tim_h_sync, tim_h_start, tim_v_sync, tim_v_start, tim_v_active,
                         item.h_total, item.h_sync, item.h_start, item.v_sync, item.v_start, item.v_active));
        end
      end
    end
  end

  // LINE START MARKS
  // Each host_hsync rise that the host side samples gives one pulse in the
  // core: host_frame for the first rise at or after a host_vsync rise (line
  // 0), host_line for any other. A rise before the first host_vsync rise
  // after reset belongs to no frame and may give either pulse.
  // Every mark carries the picture lines of the frame that the last
  // host_vsync rise closed, which host_lines must show with host_frame_end.
  typedef enum int {MARK_FRAME, MARK_LINE, MARK_ANY} mark_t;

  localparam realtime MARK_LATENCY = 8 * 17362;  // eight host cycles

  mark_t   marks[$];
  realtime mark_times[$];
  int      mark_lines[$];
  logic    mark_hsync = 1'b1;
  logic    mark_vsync = 1'b1;
  logic    mark_de = 1'b1;
  logic    mark_framed = 1'b0;
  logic    mark_line_zero = 1'b0;
  int      frame_marks = 0;
  int      line_marks = 0;
  int      picture_lines = 0;   // DE rises with host_vsync low since the last host_vsync rise
  int      closed_lines = 0;    // picture lines of the frame that the last host_vsync rise closed

  // The capture registers reset high, so a rise needs a low sample after the release.
  always @(posedge host_pclk) begin
    if (!host_rst_n) begin
      mark_hsync = 1'b1;
      mark_vsync = 1'b1;
      mark_de = 1'b1;
      mark_framed = 1'b0;
      mark_line_zero = 1'b0;
      picture_lines = 0;
      closed_lines = 0;
    end else begin
      if (host_vsync && !mark_vsync) begin
        mark_framed = 1'b1;
        mark_line_zero = 1'b1;
        closed_lines = picture_lines < 4095 ? picture_lines : 4095;
        picture_lines = 0;
      end
      if (host_de && !mark_de && !host_vsync) begin
        picture_lines++;
      end
      if (host_hsync && !mark_hsync) begin
        marks.push_back(!mark_framed ? MARK_ANY : mark_line_zero ? MARK_FRAME : MARK_LINE);
        mark_times.push_back($realtime);
        mark_lines.push_back(closed_lines);
        mark_line_zero = 1'b0;
      end
      mark_hsync = host_hsync;
      mark_vsync = host_vsync;
      mark_de = host_de;
    end
  end

  logic        frame_end_due = 1'b0;
  int          frame_end_lines = -1;  // -1 when the host_frame pulse had no mark
  logic [11:0] lines_before = '0;
  int          line_counts_checked = 0;
  int          line_counts_nonzero = 0;

  always @(posedge core_clk) begin
    mark_t kind;
    if (!core_rst_n) begin
      marks.delete();
      mark_times.delete();
      mark_lines.delete();
      if (host_frame_end || host_lines != 0) begin
        fail($sformatf("host_frame_end %0d host_lines %0d in reset", host_frame_end, host_lines));
      end
      frame_end_due = 1'b0;
      lines_before = '0;
    end else begin
      // Frame end and line count
      if (host_frame_end != frame_end_due) begin
        fail($sformatf("host_frame_end %0d, expected %0d from host_frame a cycle before", host_frame_end, frame_end_due));
      end
      if (host_lines != lines_before && !host_frame_end) begin
        fail($sformatf("host_lines changed from %0d to %0d without host_frame_end", lines_before, host_lines));
      end
      if (host_frame_end && frame_end_lines >= 0) begin
        line_counts_checked++;
        if (frame_end_lines != 0) begin
          line_counts_nonzero++;
        end
        if (host_lines != 12'(frame_end_lines)) begin
          fail($sformatf("host_lines %0d at host_frame_end, expected %0d", host_lines, frame_end_lines));
        end
      end
      frame_end_due = host_frame;
      frame_end_lines = -1;
      lines_before = host_lines;

      if (host_frame && host_line) begin
        fail("host_frame and host_line in one cycle");
      end
      if (host_frame || host_line) begin
        if (marks.size() == 0) begin
          fail($sformatf("%s without a host_hsync rise", host_frame ? "host_frame" : "host_line"));
        end else begin
          kind = marks.pop_front();
          void'(mark_times.pop_front());
          if (host_frame) begin
            frame_end_lines = mark_lines.pop_front();
          end else begin
            void'(mark_lines.pop_front());
          end
          if (kind == MARK_FRAME && !host_frame) begin
            fail("host_line for line 0 of a frame");
          end
          if (kind == MARK_LINE && !host_line) begin
            fail("host_frame for a line after line 0");
          end
          if (kind != MARK_ANY) begin
            if (host_frame) frame_marks++;
            if (host_line) line_marks++;
          end
        end
      end
      if (mark_times.size() != 0 && $realtime - mark_times[0] > MARK_LATENCY) begin
        fail($sformatf("host_hsync rise at %0t not passed to the core", mark_times[0]));
        marks.pop_front();
        mark_times.pop_front();
        mark_lines.pop_front();
      end
    end
  end

  // Latency from the host edge that captures a line's first word to pix_valid with pix_sol.
  logic sol_shown = 1'b0;

  always @(posedge core_clk) begin
    #1;
    if (!core_rst_n) begin
      sol_shown = 1'b0;
    end else if (pix_valid && pix_sol && !sol_shown && scoreboard_on) begin
      sol_shown = 1'b1;
      if (line_times.size() != 0) begin
        realtime latency;
        latency = $realtime - 1 - line_times.pop_front();
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency < latency_min) begin
          latency_min = latency;
        end
      end
    end else if (!(pix_valid && pix_sol)) begin
      sol_shown = 1'b0;
    end
  end

  // HOST DRIVER
  int h_total = 128;
  int h_sync = 8;
  int h_start = 48;
  int v_sync = 3;
  int v_start = 5;
  int front_lines = 2;
  int line_length[$];
  int packet[$];
  int packet_gap = 0;       // idle cycles inside the packet after its second word
  int reset_line = -1;      // active line whose DE run is cut by a reset pulse
  int reset_offset = 0;     // cycle of that run in which the reset is asserted
  int reset_cycle_length = 8;

  task automatic host_cycle(input logic de, input logic hsync, input logic vsync, input logic [23:0] data);
    @(negedge host_pclk);
    host_de    = de;
    host_hsync = hsync;
    host_vsync = vsync;
    host_data  = de ? data : 24'($urandom);
  endtask

  task automatic pulse_reset(input int core_cycles);
    rst_pin = 1'b0;
    #1;
    model_reset();
    repeat (core_cycles) @(posedge core_clk);
    rst_pin = 1'b1;
  endtask

  // The first skip cycles of the frame are not driven. An ignored frame, and the rest of a
  // frame cut by a reset, are expected to reach neither the output nor a status bit.
  task automatic send_frame(input int skip = 0, input logic ignored = 1'b0);
    int lines = v_start + line_length.size() + front_lines;
    logic reset_seen = 1'b0;
    if (!ignored) begin
      model_packet(packet);
    end
    frame_template = '0;
    frame_template.h_total   = 12'(h_total);
    frame_template.h_sync    = 12'(h_sync);
    frame_template.h_start   = 12'(h_start);
    frame_template.v_sync    = 12'(v_sync);
    frame_template.v_start   = 12'(v_start);
    frame_template.v_active  = 12'(previous_lines);
    frame_template.tim_valid = frames_since_reset >= 1;
    for (int line = 0; line < lines; line++) begin
      int active = line - v_start;
      logic [23:0] pixels[$];
      int length;
      logic cut_line;
      pixels.delete();
      length = 0;
      cut_line = reset_line >= 0 && active == reset_line;
      if (active >= 0 && active < line_length.size()) begin
        length = line_length[active];
        for (int i = 0; i < length; i++) begin
          pixels.push_back(24'($urandom));
        end
        if (active < 4095 && !ignored && !reset_seen) begin
          expect_line(pixels, active == 0, 1'b1);
        end
      end
      for (int c = 0; c < h_total; c++) begin
        logic de = 1'b0;
        logic [23:0] data = '0;
        int word = c - h_start;
        if (line * h_total + c < skip) begin
          continue;
        end
        if (line == 1 && packet.size() != 0) begin
          if (packet_gap > 0 && word >= 2) begin
            word = word - packet_gap;
            if (word < 2) begin
              word = -1;
            end
          end
          if (word >= 0 && word < packet.size()) begin
            de = 1'b1;
            data = 24'(packet[word]);
          end
        end
        if (length != 0 && word >= 0 && word < length) begin
          de = 1'b1;
          data = pixels[word];
        end
        if (cut_line && c == h_start + reset_offset) begin
          fork
            pulse_reset(reset_cycle_length);
          join_none
          reset_seen = 1'b1;
        end
        host_cycle(de, c < h_sync, line < v_sync, data);
        if (length != 0 && c == h_start && active < 4095 && !cut_line && !ignored && !reset_seen) begin
          line_times.push_back($realtime + 8681);
        end
      end
    end
    if (skip == 0 && !ignored && !reset_seen && picture_lines != line_length.size()) begin
      fail($sformatf("host side counted %0d picture lines of %0d sent", picture_lines, line_length.size()));
    end
    previous_lines = line_length.size() < 4095 ? line_length.size() : 4095;
    frames_since_reset = (reset_seen || ignored) ? 0 : frames_since_reset + 1;
  endtask

  task automatic drain_and_check(input string name);
    int timeout = 0;
    while (expected.size() != 0 && timeout < 20000) begin
      @(posedge core_clk);
      timeout++;
    end
    repeat (40) @(posedge core_clk);
    if (expected.size() != 0) begin
      fail($sformatf("%s: %0d pixels never presented", name, expected.size()));
      expected.delete();
    end
    if (packet_error != model_packet_error || range_error != model_range_error
        || line_length_error != model_length_error || fifo_overflow != model_overflow) begin
      fail($sformatf("%s: sticky packet %0d range %0d length %0d overflow %0d, expected %0d %0d %0d %0d", name,
                     packet_error, range_error, line_length_error, fifo_overflow,
                     model_packet_error, model_range_error, model_length_error, model_overflow));
    end
    checked_frames++;
    $display("%0t checked: %s", $time, name);
  endtask

  task automatic full_lines(input int count, input int length);
    line_length.delete();
    for (int i = 0; i < count; i++) begin
      line_length.push_back(length);
    end
  endtask

  task automatic fresh_reset();
    @(negedge host_pclk);
    pulse_reset(8);
    repeat (10) @(posedge host_pclk);
  endtask

  // One case of a bad or boundary packet: a good packet, the packet under test, and a plain frame.
  task automatic packet_case(input string name, input int words[$]);
    int good[$];
    fresh_reset();
    make_packet(good, 170, 5, 64, 'h1a);
    packet = good;
    full_lines(3, 64);
    send_frame();
    drain_and_check({name, " setup"});
    packet = words;
    send_frame();
    drain_and_check(name);
    packet.delete();
    send_frame();
    drain_and_check({name, " after"});
  endtask

  // A picture run with host_vsync low right after the host side leaves reset, already high at
  // the first sampling edge or rising at the second. Neither is taken, since no VSYNC rise
  // has been seen.
  task automatic reset_edge_case(input logic first_edge);
    logic [23:0] pixels[$];
    @(negedge host_pclk);
    pulse_reset(8);
    @(posedge host_rst_n);
    if (!first_edge) begin
      host_cycle(1'b0, 1'b0, 1'b0, '0);
    end
    for (int i = 0; i < DEFAULT_WIDTH; i++) begin
      pixels.push_back(24'($urandom));
    end
    for (int i = 0; i < DEFAULT_WIDTH; i++) begin
      host_cycle(1'b1, 1'b0, 1'b0, pixels[i]);
    end
    repeat (64) host_cycle(1'b0, 1'b0, 1'b0, '0);
    drain_and_check(first_edge ? "run high at the first edge" : "run rising at the second edge");
  endtask

  // Reset released with host_vsync high (a packet, then the frame's lines) or low in mid-picture
  // (the rest of the frame). Delay is the number of host cycles from the host side's release to
  // the first word, and -1 starts the words with the first cycle after rst_pin rises. That frame
  // is ignored whole, and the next one is the first taken.
  task automatic release_case(input string name, input logic vsync_high, input int delay);
    h_total = 128;
    h_sync = 8;
    h_start = 48;
    v_sync = 3;
    v_start = 5;
    fresh_reset();
    make_packet(packet, 170, 5, 64, 'h1a);
    full_lines(3, 64);
    send_frame();
    drain_and_check({name, " setup"});

    make_packet(packet, 180, 7, 64, 'h05);
    full_lines(6, 64);
    host_cycle(1'b0, 1'b0, 1'b0, '0);
    fork
      pulse_reset(8);
    join_none
    host_cycle(1'b0, 1'b0, 1'b0, '0);
    host_cycle(1'b0, 1'b0, vsync_high, '0);
    if (delay < 0) begin
      @(posedge rst_pin);
    end else begin
      @(posedge host_rst_n);
      repeat (delay) host_cycle(1'b0, 1'b0, vsync_high, '0);
    end
    if (vsync_high) begin
      send_frame(h_total + h_start, 1'b1);
    end else begin
      send_frame((v_start + 2) * h_total + h_start, 1'b1);
    end
    drain_and_check({name, " ignored"});

    send_frame();
    drain_and_check({name, " first frame taken"});
    packet.delete();
    send_frame();
    drain_and_check({name, " second frame taken"});
  endtask

  // host_vsync rising between two host_hsync rises, so line 0 is the line of the next rise. The
  // frame has no picture and only its line starts are checked.
  task automatic vsync_between_rises_case();
    fresh_reset();
    for (int line = 0; line < 8; line++) begin
      for (int c = 0; c < 128; c++) begin
        host_cycle(1'b0, c < 8, (line == 2 && c >= 30) || line == 3 || line == 4, '0);
      end
    end
    drain_and_check("host_vsync between two host_hsync rises");
  endtask

  // SEQUENCE
  int words[$];
  int cut_offsets[$] = '{0, 1, 2, 3, 4, 7, 640, 1279, 1290, 1340};
  int release_delays[$] = '{-1, 0, 1, 2, 7};

  initial begin
    model_reset();
    repeat (3) @(posedge core_clk);
    fresh_reset();

    // Reset configuration, then two good packets that switch at their own frame.
    h_total = DEFAULT_WIDTH + 80;
    full_lines(2, DEFAULT_WIDTH);
    send_frame();
    drain_and_check("reset configuration");

    h_total = 128;
    make_packet(packet, 170, 5, 64, 'h1a);
    full_lines(4, 64);
    send_frame();
    drain_and_check("first packet");

    h_total = 150;
    h_sync = 12;
    h_start = 60;
    v_sync = 2;
    v_start = 7;
    make_packet(packet, 163, 20, 32, 'h05);
    full_lines(6, 32);
    send_frame();
    drain_and_check("second packet");

    packet.delete();
    h_total = 133;
    h_sync = 4;
    h_start = 41;
    v_sync = 4;
    v_start = 6;
    full_lines(3, 32);
    send_frame();
    drain_and_check("timing change");

    // Boundary values that must be taken.
    make_packet(packet, 192, 1, 16, 'h15);
    full_lines(2, 16);
    send_frame();
    drain_and_check("upper budget, smallest width");
    make_packet(packet, 163, 20, 1280, 'h0d);
    h_total = 1400;
    full_lines(2, 1280);
    send_frame();
    drain_and_check("largest width");

    // A packet split over two DE runs of one VSYNC period is still one packet.
    h_total = 128;
    make_packet(packet, 180, 9, 48, 'h00);
    packet_gap = 5;
    full_lines(3, 48);
    send_frame();
    packet_gap = 0;
    drain_and_check("split packet");

    // Short and long lines, and the encoder's bubble stall.
    packet.delete();
    h_total = 160;
    ready_mode = READY_BUBBLE;
    line_length = '{48, 20, 48, 70, 100, 1, 48};
    send_frame();
    drain_and_check("short and long lines");
    ready_mode = READY_ALTERNATE;

    // Bad packets, each after its own reset so that its sticky bit is seen alone.
    make_packet(words, 170, 5, 64, 'h1a);
    words[3] = words[3] ^ 1;
    packet_case("bad checksum", words);
    make_packet(words, 170, 5, 64, 'h1a);
    words[0] = 'hFBC101;
    words[3] = (words[0] + words[1] + words[2]) & 'hFFFFFF;
    packet_case("bad header", words);
    make_packet(words, 170, 5, 64, 'h1a);
    void'(words.pop_back());
    packet_case("three words", words);
    make_packet(words, 170, 5, 64, 'h1a);
    words.push_back('h000000);
    packet_case("five words", words);
    make_packet(words, 170, 5, 32, 'h00);
    begin
      int second[$];
      make_packet(second, 180, 6, 48, 'h00);
      words = {words, second};
    end
    packet_case("two packets", words);
    make_packet(words, 162, 5, 32, 'h00);
    packet_case("budget 162", words);
    make_packet(words, 193, 5, 32, 'h00);
    packet_case("budget 193", words);
    make_packet(words, 170, 0, 32, 'h00);
    packet_case("offset 0", words);
    make_packet(words, 170, 21, 32, 'h00);
    packet_case("offset 21", words);
    make_packet(words, 170, 5, 0, 'h00);
    packet_case("width 0", words);
    make_packet(words, 170, 5, 1296, 'h00);
    packet_case("width 1296", words);
    make_packet(words, 170, 5, 40, 'h00);
    packet_case("width 40", words);
    make_packet(words, 170, 5, 32, CANDIDATES);
    packet_case("force_step CANDIDATES", words);
    make_packet(words, 170, 5, 32, 'h20);
    packet_case("reserved bit 5", words);
    make_packet(words, 170, 5, 32, 'h800000);
    packet_case("reserved bit 23", words);
    make_packet(words, 170, 5, 32, 'h1f);
    packet_case("good packet after reset", words);

    // Reset inside a DE run at several word positions, and in the blanking after it. The rest
    // of the frame is ignored, and the next frame is the first taken.
    foreach (cut_offsets[i]) begin
      fresh_reset();
      make_packet(packet, 170, 5, 64, 'h1a);
      h_total = 128;
      full_lines(3, 64);
      send_frame();
      drain_and_check("before the reset");
      packet.delete();
      h_total = 1400;
      full_lines(4, 1280);
      reset_line = 1;
      reset_offset = cut_offsets[i];
      send_frame();
      reset_line = -1;
      drain_and_check($sformatf("reset at word %0d of a line", cut_offsets[i]));
      make_packet(packet, 170, 5, 64, 'h1a);
      h_total = 128;
      full_lines(3, 64);
      send_frame();
      drain_and_check("first frame after the reset");
      packet.delete();
      send_frame();
      drain_and_check("second frame after the reset");
    end

    // Lines beyond the 4,095th of a frame are dropped without an error.
    fresh_reset();
    make_packet(packet, 170, 5, 16, 'h00);
    h_total = 73;
    full_lines(4097, 16);
    send_frame();
    drain_and_check("4097 lines");
    packet.delete();
    full_lines(2, 16);
    send_frame();
    drain_and_check("frame after 4097 lines");

    reset_edge_case(1'b1);
    reset_edge_case(1'b0);
    vsync_between_rises_case();

    // Reset release with host_vsync high and with host_vsync low in mid-picture.
    foreach (release_delays[i]) begin
      release_case($sformatf("release with host_vsync high, delay %0d", release_delays[i]), 1'b1, release_delays[i]);
    end
    foreach (release_delays[i]) begin
      release_case($sformatf("release with host_vsync low, delay %0d", release_delays[i]), 1'b0, release_delays[i]);
    end

    // FIFO overflow while the encoder holds ready low.
    fresh_reset();
    scoreboard_on = 1'b0;
    ready_mode = READY_HOLD;
    packet.delete();
    full_lines(2, 64);
    send_frame();
    ready_mode = READY_ALTERNATE;
    repeat (3000) @(posedge core_clk);
    expected.delete();
    line_times.delete();
    if (!fifo_overflow) begin
      fail("fifo_overflow not set after the FIFO filled");
    end
    scoreboard_on = 1'b1;
    fresh_reset();
    repeat (4) @(posedge core_clk);
    if (fifo_overflow || packet_error || range_error || line_length_error || tim_valid || pix_valid) begin
      fail("state left over after reset");
    end

    $display("checked %0d pixels in %0d frames", checked_pixels, checked_frames);
    $display("line starts passed to the core: %0d line 0, %0d later lines", frame_marks, line_marks);
    if (frame_marks < checked_frames / 2 || line_marks < frame_marks) begin
      fail("too few line starts checked");
    end
    $display("frame line counts checked: %0d, %0d of them above 0", line_counts_checked, line_counts_nonzero);
    if (line_counts_checked < frame_marks || line_counts_nonzero < frame_marks / 2) begin
      fail("too few frame line counts checked");
    end
    $display("latency from host capture to pix_valid: min %0.2f ns, max %0.2f ns", latency_min / 1000.0, latency_max / 1000.0);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
