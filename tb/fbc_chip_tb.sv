module fbc_chip_tb;
  import fbc_tb_pkg::*;

  typedef logic [23:0] words_t[$];
  typedef string       names_t[$];

  localparam int          FILE_WORDS    = 1280 * 8;
  localparam int          BLACK_FROM    = 16;
  localparam logic [31:0] IDCODE        = 32'h1FBC_0001;
  localparam int          MBIST_MIN     = 2 * 2 * 10 * 512;
  localparam int          MBIST_LIMIT   = 50000;
  localparam int          LINE_LIMIT    = 2560;
  localparam real         TCK_PERIOD    = 50.0;
  localparam int          START_LATENCY = 16;       // core cycles from a due host_hsync rise to panel_vsync, beyond the line wait
  localparam int          MEASURE_WINDOW = 10;      // core cycles after a toggle flip in which a panel frame can start on the measure before
  localparam int          CUT_CLOCKS     = 8;       // panel clocks from a toggle flip to the end of a line already past the new length
  localparam int          COUNT_STOP     = 8191;    // the core's count of one host line stops here
  localparam int          LAPPED_LIMIT  = 1;        // latest first black line of the lapped frame
  localparam int          SOF_HSYNC_LOW  = 71;      // core cycles from a first pixel to the panel_hsync rise
  localparam int          SOF_HSYNC_HIGH = 77;      // after a line end with the first word
  localparam int          VSYNC_CYCLE    = 6;       // host cycle of the host_vsync edges in closing_vsync
  localparam int          LOAD_HSYNC     = 76;      // core cycles from a first pixel to the panel_hsync rise that follows a line end at its record load
  localparam int          TIMING_SEED    = 2;       // seed of random_timing, +seed= overrides it

  // PINS
  // Logic that reads a variable written only from a class method is not
  // woken by Verilator, so every pin that the sequences drive is public.
  logic        core_clk    = 1'b0;
  logic        rst_n       /* verilator public_flat_rw */ = 1'b1;
  logic        test_mode   /* verilator public_flat_rw */ = 1'b0;
  logic        host_pclk   = 1'b0;
  logic        host_de     /* verilator public_flat_rw */ = 1'b0;
  logic        host_hsync  /* verilator public_flat_rw */ = 1'b0;
  logic        host_vsync  /* verilator public_flat_rw */ = 1'b0;
  logic [23:0] host_data   /* verilator public_flat_rw */ = 24'h000000;
  logic        jtag_tck    /* verilator public_flat_rw */ = 1'b0;
  logic        jtag_tms    /* verilator public_flat_rw */ = 1'b1;
  logic        jtag_tdi    /* verilator public_flat_rw */ = 1'b0;
  logic        jtag_trst_n /* verilator public_flat_rw */ = 1'b1;
  wire         panel_pclk;
  wire         panel_de;
  wire         panel_hsync;
  wire         panel_vsync;
  wire  [23:0] panel_data;
  wire         jtag_tdo;

  fbc_chip dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .host_pclk   (host_pclk),
    .host_de     (host_de),
    .host_hsync  (host_hsync),
    .host_vsync  (host_vsync),
    .host_data   (host_data),
    .panel_pclk  (panel_pclk),
    .panel_de    (panel_de),
    .panel_hsync (panel_hsync),
    .panel_vsync (panel_vsync),
    .panel_data  (panel_data),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo)
  );

  // RESULTS
  int    errors     = 0;
  int    error_base = 0;          // errors before the test in progress
  string test_name  = "workload";

  function automatic void fail(string message);
    errors++;
    if (errors - error_base <= 40) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void expect_equal(string what, longint seen, longint wanted);
    if (seen != wanted) begin
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, wanted, wanted));
    end
  endfunction

  // CLOCKS
  real    core_period = 8.6806;
  real    host_period = 17.3612;
  bit     clocks_on   /* verilator public_flat_rw */ = 1'b0;
  longint core_cycles = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The host clock starts at an odd fraction of the core period so that its
  // edges never meet core edges in the same time step.
  initial begin
    wait (clocks_on);
    #(core_period * 0.37);
    forever begin
      #(host_period / 2.0);
      host_pclk = ~host_pclk;
    end
  end

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  // IMAGES
  class image_t;
    string       name   = "";
    int          width  = 0;
    int          height = 0;
    logic [23:0] pixels[];

    function logic [23:0] pixel(int x, int y);
      return pixels[y * width + x];
    endfunction
  endclass

  logic [24:0] file_words [0:FILE_WORDS-1];

  // Lines are coded independently, so a taller image made of repeated rows
  // decodes to the same repeated rows.
  function automatic image_t tall_image(image_t source, int height);
    image_t image = new();
    image.name = $sformatf("%s x%0d", source.name, height);
    image.width = source.width;
    image.height = height;
    image.pixels = new[source.width * height];
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < source.width; x++) begin
        image.pixels[y * source.width + x] = source.pixel(x, y % source.height);
      end
    end
    return image;
  endfunction

  // Row y takes source row (y + y / 24) mod height, so that the rows one
  // buffer of 24 lines apart always differ.
  function automatic image_t skewed_image(image_t source, int height);
    image_t image = new();
    image.name = $sformatf("%s skewed x%0d", source.name, height);
    image.width = source.width;
    image.height = height;
    image.pixels = new[source.width * height];
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < source.width; x++) begin
        image.pixels[y * source.width + x] = source.pixel(x, (y + y / 24) % source.height);
      end
    end
    return image;
  endfunction

  function automatic image_t image_rows(image_t source, int first, int height);
    image_t image = new();
    image.name = $sformatf("%s rows %0d to %0d", source.name, first, first + height - 1);
    image.width = source.width;
    image.height = height;
    image.pixels = new[source.width * height];
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < source.width; x++) begin
        image.pixels[y * source.width + x] = source.pixel(x, first + y);
      end
    end
    return image;
  endfunction

  function automatic words_t image_row(image_t image, int y);
    words_t row;
    for (int x = 0; x < image.width; x++) begin
      row.push_back(image.pixel(x, y));
    end
    return row;
  endfunction

  // CONFIGURATION PACKETS
  words_t packet_words;
  words_t no_words;

  function automatic words_t make_packet(int width, int offset, int budget, bit bubble = 1'b0,
                                         bit force_en = 1'b0, int force_step = 0);
    words_t packet;
    packet.push_back(24'hFBC100);
    packet.push_back(packet_word1(budget, offset, width));
    packet.push_back(packet_word2(bubble, force_en, force_step));
    packet.push_back(packet_checksum(packet[0], packet[1], packet[2]));
    return packet;
  endfunction

  function automatic words_t with_checksum(logic [23:0] word0, logic [23:0] word1, logic [23:0] word2);
    words_t packet;
    packet.push_back(word0);
    packet.push_back(word1);
    packet.push_back(word2);
    packet.push_back(packet_checksum(word0, word1, word2));
    return packet;
  endfunction

  function automatic words_t packet_group(int first, int count);
    words_t packet;
    for (int i = first; i < first + count; i++) begin
      packet.push_back(packet_words[i]);
    end
    return packet;
  endfunction

  // PANEL MONITOR
  class frame_check;
    image_t  image;
    bit      black_allowed = 1'b0;
    bit      any_pixels    = 1'b0;   // lines are counted but not compared
    int      replaced_line = -1;     // sent short, so black from BLACK_FROM on
    int      lines         = 0;
    int      exact_lines   = 0;
    int      black_lines   = 0;
    int      first_black   = -1;     // first black line, where black is allowed
    int      late_exact    = 0;      // exact lines after first_black
    realtime host_start    = 0.0;
    realtime panel_start   = 0.0;
    int      first_line    = -1;     // host line shown as line 0, for frames of tagged lines
    int      host_lines    = 0;      // lines that the host frame has, black after them
    int      other_lines   = 0;
    int      wrong_lines   = 0;
    real     lag_lowest    = 0.0;    // host lines of the frame from sending to showing
    real     lag_highest   = 0.0;
    int      lines_least   = -1;     // fewest lines, where the frame may end short
    int      line_total    = 0;      // clocks of a line with DE, 0 for h_total
    int      vsync_total   = 0;      // clocks of panel_vsync, 0 for v_sync lines of h_total, -1 not checked
    bit      h_sync_free   = 1'b0;   // panel_hsync width not compared with h_sync
    int      host_line0    = -1;     // index of the host frame's line 0 in host_line_starts
    int      panel_line0   = -1;     // index of the panel frame's line 0 in panel_line_starts
    int      lowest_measure = 0;     // shortest host line length that the core measured while the frame ran
    int      short_clocks  = 0;      // clocks by which its lines with DE fell short of their h_total
    int      last_de_line  = 0;      // clocks of its last line with DE
    int      line_bound    = 0;      // longest that its lines can last, from its first line with DE on
    real     kept_lowest   = 0.0;    // lag with the short clocks of the lines before added back
    real     kept_highest  = 0.0;
  endclass

  frame_check  expected_frames[$];
  frame_check  finished_frames[$];
  frame_check  current_frame;
  image_t      free_image;                // compare every panel frame with it, black allowed
  int          free_lines_least   = -1;   // fewest lines of those frames, -1 for whole frames
  bit          monitor_on         = 1'b0;
  bit          timing_check       = 1'b0;
  bit          rise_seen          = 1'b0;
  int          panel_frames       = 0;
  int          stray_lines        = 0;
  words_t      panel_line;
  logic [26:0] outputs_after_rise = '0;
  logic [26:0] sample_last        = '0;
  int          line_clock         = 0;
  int          vsync_clocks       = 0;
  bit          line_had_de        = 1'b0;
  realtime     panel_de_time      = 0.0;
  realtime     host_line_times[int];      // first pixel of each tagged host line
  realtime     host_line_starts[$];       // host_hsync rise of every host line
  realtime     panel_line_starts[$];      // panel_hsync rise of every panel line
  longint      hsync_rise_cycle   = 0;
  longint      hsync_pulse_cycles[$];     // core cycle of the rise of every panel_hsync pulse
  int          hsync_pulse_widths[$];     // and its width in clocks
  int          de_line_total      = 0;    // expected clocks of the line in which panel_de rose
  frame_check  de_frame;                  // panel frame of that line
  int          de_short_clocks    = 0;    // its short clocks before that line
  int          line_bound_now     = 0;    // longest that the panel line in progress can last, 0 for no bound
  realtime     measure_starts[$];         // the last three host line starts since rst_n
  int          host_measure       = 0;    // least that the core's host_h_total can be, 0 before two lines
  int          measure_most       = 0;    // most that it can be, 0 where it can still read zero
  int          measure_before     = 0;    // host_measure before the last line start
  realtime     measure_time       = 0.0;  // time of that start
  int          measure_wait       = 0;    // host_pclk rises from a line start to the flip of its toggle
  int          sure_starts        = 0;    // line starts since rst_n that the core cannot have missed
  realtime     release_time       = 0.0;  // last rise of rst_n
  int          hsync_widths[$];           // legal panel_hsync widths, the line checks are off if empty
  int          line_least         = 0;    // clocks between panel_hsync rises
  int          line_most          = 0;
  bit          hsync_rise_seen    = 1'b0;
  int          hsync_lines        = 0;    // panel lines under the line checks
  int          vsync_line_limit   = 0;    // lines of panel_vsync in every frame, 0 not checked
  int          vsync_lines        = 0;    // panel_hsync rises while panel_vsync is high
  int          vsync_frames       = 0;    // frames under the vsync line check

  // Host timing, in host_pclk cycles and lines
  int h_total       = 1344;
  int h_sync        = 8;
  int h_start       = 40;
  int v_sync_lines  = 2;
  int v_back_lines  = 1;
  int v_front_lines = 3;

  function automatic frame_check expect_frame(image_t image, bit black_allowed = 1'b0);
    frame_check frame = new();
    frame.image = image;
    frame.black_allowed = black_allowed;
    expected_frames.push_back(frame);
    return frame;
  endfunction

  function automatic void monitor_flush();
    expected_frames.delete();
    current_frame = null;
    panel_line.delete();
    sample_last = '0;
    line_clock = 0;
    vsync_clocks = 0;
    line_had_de = 1'b0;
    line_bound_now = 0;
    rise_seen = 1'b0;
    hsync_rise_seen = 1'b0;
  endfunction

  function automatic bit hsync_width_legal(int clocks);
    foreach (hsync_widths[i]) begin
      if (clocks == hsync_widths[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit line_is_black(words_t line, int first);
    for (int x = first; x < line.size(); x++) begin
      if (line[x] != 24'h000000) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // TAGGED LINES
  // Grey pixels carry no chroma and the luma steps are small, so step 0 fits
  // every budget and a line decodes exactly as sent. The first two pixels of
  // every segment hold the host line number.
  function automatic logic [7:0] tag_level(int line, int x);
    int segment = x / 16;
    int i = x % 16;
    if (i == 0) begin
      return 8'(line);
    end
    if (i == 1) begin
      return {4'(segment), 4'(line >> 8)};
    end
    return 8'(line + 16 * segment + i);
  endfunction

  function automatic words_t tagged_row(int line, int width);
    words_t row;
    for (int x = 0; x < width; x++) begin
      row.push_back({3{tag_level(line, x)}});
    end
    return row;
  endfunction

  // Host line number of a panel line, -1 for black and -2 for neither
  function automatic int line_tag(words_t line);
    int tag;
    if (line_is_black(line, 0)) begin
      return -1;
    end
    tag = {line[1][3:0], line[0][7:0]};
    for (int x = 0; x < line.size(); x++) begin
      if (line[x] != {3{tag_level(tag, x)}}) begin
        return -2;
      end
    end
    return tag;
  endfunction

  function automatic string tag_name(int tag);
    if (tag == -1) begin
      return "black";
    end
    if (tag == -2) begin
      return "no host line";
    end
    return $sformatf("host line %0d", tag);
  endfunction

  function automatic frame_check expect_tagged(string name, int width, int first_line, int host_lines, int panel_lines);
    image_t     image = new();
    frame_check frame;
    image.name = name;
    image.width = width;
    image.height = panel_lines;
    frame = expect_frame(image);
    frame.first_line = first_line;
    frame.host_lines = host_lines;
    return frame;
  endfunction

  // Line j of the frame must be host line first_line + j, or black beyond the
  // host frame's own lines. A frame that allows black may show any line
  // black. Only the first three wrong lines of a frame are listed.
  function automatic void tagged_line_end(frame_check frame, int y);
    int  shown = line_tag(panel_line);
    int  wanted = y < frame.host_lines ? frame.first_line + y : -1;
    int  total = frame.line_total != 0 ? frame.line_total : h_total;
    real lag;
    real kept;
    if (shown == -1) begin
      frame.black_lines++;
    end
    if (shown == wanted && shown >= 0) begin
      lag = (panel_de_time - host_line_times[shown]) / (total * host_period);
      kept = lag + 2.0 * de_short_clocks * core_period / (total * host_period);
      if (frame.exact_lines == 0 || lag < frame.lag_lowest) begin
        frame.lag_lowest = lag;
      end
      if (frame.exact_lines == 0 || lag > frame.lag_highest) begin
        frame.lag_highest = lag;
      end
      if (frame.exact_lines == 0 || kept < frame.kept_lowest) begin
        frame.kept_lowest = kept;
      end
      if (frame.exact_lines == 0 || kept > frame.kept_highest) begin
        frame.kept_highest = kept;
      end
      frame.exact_lines++;
    end else if (shown != wanted && !(shown == -1 && frame.black_allowed)) begin
      if (shown != -1) begin
        frame.other_lines++;
      end
      frame.wrong_lines++;
      if (frame.wrong_lines <= 3) begin
        fail($sformatf("panel line %0d of %s shows %s, expected %s", y, frame.image.name, tag_name(shown), tag_name(wanted)));
      end
    end
  endfunction

  function automatic void frame_finish(frame_check frame);
    int least = frame.lines_least >= 0 ? frame.lines_least : frame.image.height;
    if (frame.lines < least || frame.lines > frame.image.height) begin
      fail($sformatf("panel frame of %s ended after %0d of %0d lines", frame.image.name, frame.lines, frame.image.height));
    end
    if (frame.wrong_lines > 3) begin
      fail($sformatf("panel frame of %s has %0d more wrong lines", frame.image.name, frame.wrong_lines - 3));
    end
    finished_frames.push_back(frame);
  endfunction

  function automatic void panel_frame_start();
    if (current_frame != null) begin
      frame_finish(current_frame);
    end
    panel_frames++;
    if (free_image != null) begin
      current_frame = new();
      current_frame.image = free_image;
      current_frame.black_allowed = 1'b1;
      current_frame.lines_least = free_lines_least;
    end else if (expected_frames.size() != 0) begin
      current_frame = expected_frames.pop_front();
    end else begin
      current_frame = null;
    end
    if (current_frame != null) begin
      current_frame.panel_start = $realtime;
      current_frame.panel_line0 = panel_line_starts.size() - 1;
      current_frame.lowest_measure = settled_measure();
    end
  endfunction

  function automatic void panel_line_end();
    frame_check frame = current_frame;
    int         y;
    bit         black;
    bit         exact;
    if (frame == null) begin
      stray_lines++;
      if (stray_lines <= 3) begin
        fail($sformatf("panel line of %0d pixels outside any frame that the bench expects", panel_line.size()));
      end
      return;
    end
    y = frame.lines;
    frame.lines++;
    if (y >= frame.image.height) begin
      if (y == frame.image.height) begin
        fail($sformatf("panel frame of %s has an extra line %0d", frame.image.name, y));
      end
      return;
    end
    if (panel_line.size() != frame.image.width) begin
      fail($sformatf("panel line %0d of %s has %0d pixels, expected %0d", y, frame.image.name, panel_line.size(), frame.image.width));
    end else if (frame.first_line >= 0) begin
      tagged_line_end(frame, y);
    end else if (frame.any_pixels) begin
    end else if (y == frame.replaced_line) begin
      if (!line_is_black(panel_line, BLACK_FROM)) begin
        fail($sformatf("panel line %0d of %s is not black from pixel %0d on", y, frame.image.name, BLACK_FROM));
      end
    end else begin
      exact = 1'b1;
      for (int x = 0; x < frame.image.width && exact; x++) begin
        if (panel_line[x] != frame.image.pixel(x, y)) begin
          exact = 1'b0;
        end
      end
      black = line_is_black(panel_line, 0);
      if (exact) begin
        frame.exact_lines++;
        if (frame.first_black >= 0) begin
          frame.late_exact++;
        end
      end else if (black && frame.black_allowed) begin
        frame.black_lines++;
        if (frame.first_black < 0) begin
          frame.first_black = y;
        end
      end else begin
        for (int x = 0; x < frame.image.width; x++) begin
          if (panel_line[x] != frame.image.pixel(x, y)) begin
            fail($sformatf("panel line %0d of %s, pixel %0d is %06h, expected %06h", y, frame.image.name, x, panel_line[x], frame.image.pixel(x, y)));
            break;
          end
        end
      end
    end
    // A frame that may end short stays open to its successor, so that lines
    // beyond the most it may have show as extra lines.
    if (frame.lines == frame.image.height && (frame.lines_least < 0 || frame.lines_least == frame.image.height)) begin
      frame_finish(frame);
      current_frame = null;
    end
  endfunction

  // HOST LINE MEASURE
  // The core's host_h_total is the shorter of the mean of the last two host
  // line periods, (cycles + 2) >> 2, and the last period alone,
  // (cycles + 1) >> 1, and zero until two whole lines after rst_n. A span of
  // p core periods between two toggle flips counts floor(p) or ceil(p)
  // cycles, or one less or one more where a synchronizer resolves late at
  // one end, so the bench keeps the least and the most figure that the core
  // can have.
  function automatic void measure_host_line();
    longint     core_ps = longint'(exact_host_period() * 500.0);
    longint     before_line;
    longint     last_line;
    longint     two_lines;
    frame_check frame = current_frame;

    measure_starts.push_back($realtime);
    if (measure_starts.size() > 3) begin
      void'(measure_starts.pop_front());
    end
    // The host side can still be in reset at a start this soon after rst_n
    if ($realtime - release_time >= 8 * (host_period + core_period)) begin
      sure_starts++;
    end
    measure_before = host_measure;
    measure_time = $realtime;
    if (measure_starts.size() == 3) begin
      before_line = line_cycles(measure_starts[0], measure_starts[1], core_ps, -1);
      last_line = line_cycles(measure_starts[1], measure_starts[2], core_ps, -1);
      two_lines = line_cycles(measure_starts[0], measure_starts[2], core_ps, -1);
      host_measure = measure_figure(before_line, last_line, two_lines);

      before_line = line_cycles(measure_starts[0], measure_starts[1], core_ps, 1);
      last_line = line_cycles(measure_starts[1], measure_starts[2], core_ps, 1);
      two_lines = line_cycles(measure_starts[0], measure_starts[2], core_ps, 1);
      measure_most = sure_starts >= 3 ? measure_figure(before_line, last_line, two_lines) : 0;
    end

    // A measure that comes after DE has fallen in a frame's last active line
    // still counts for that frame, because the line is checked at the next
    // panel_hsync rise although the monitor has already closed the frame.
    if (frame == null && line_had_de) begin
      frame = de_frame;
    end
    if (frame != null && host_measure != 0 && (frame.lowest_measure == 0 || host_measure < frame.lowest_measure)) begin
      frame.lowest_measure = host_measure;
    end
    if (frame != null && frame.line_bound != 0 && measure_most != 0) begin
      bound_lines(frame, measure_most);
    end
  endfunction

  // Fewest (side -1) or most (side 1) cycles that the core can count between
  // two flips. Both times and the core's half period are whole picoseconds.
  function automatic longint line_cycles(realtime first, realtime last, longint core_ps, int side);
    longint span = longint'((last - first) * 1000.0);
    return side < 0 ? span / core_ps - 1 : (span + core_ps - 1) / core_ps + 1;
  endfunction

  // The mean of two stopped counts is 4096, which reads as zero in 12 bits.
  // A count can exceed the least by up to three.
  function automatic int measure_figure(longint before_line, longint last_line, longint two_lines);
    longint mean;
    longint last;
    if (before_line >= COUNT_STOP && last_line >= COUNT_STOP) begin
      return 0;
    end
    if (before_line + 3 >= COUNT_STOP || last_line + 3 >= COUNT_STOP) begin
      two_lines = (before_line < COUNT_STOP ? before_line : COUNT_STOP) + (last_line < COUNT_STOP ? last_line : COUNT_STOP);
    end
    last_line = last_line < COUNT_STOP ? last_line : COUNT_STOP;
    mean = (two_lines + 2) >> 2;
    last = (last_line + 1) >> 1;
    return int'(last < mean ? last : mean);
  endfunction

  // A frame's lines last at most its h_total once its record has loaded,
  // which is before its first line with DE. Once the core's figure is at
  // most measure_most, they last at most that plus the one clock of a drop
  // that is ignored, or the floor, and the line in progress ends within
  // CUT_CLOCKS if it is already longer.
  function automatic void bound_lines(frame_check frame, int most);
    int floor_clocks = h_start + frame.image.width + 16;
    int bound = most + 1 > floor_clocks ? most + 1 : floor_clocks;
    int cut = line_clock + CUT_CLOCKS > bound ? line_clock + CUT_CLOCKS : bound;
    if (bound < frame.line_bound) begin
      frame.line_bound = bound;
      if (line_bound_now == 0 || cut < line_bound_now) begin
        line_bound_now = cut;
      end
    end
  endfunction

  // The core takes a new figure up to five core cycles after the toggle
  // flips, and the panel shows a frame start three cycles after the core
  // makes it, so a frame that starts within MEASURE_WINDOW cycles of a flip
  // may run on the figure before.
  function automatic int settled_measure();
    if ($realtime - measure_time >= MEASURE_WINDOW * core_period || measure_before == 0
        || measure_before > host_measure) begin
      return host_measure;
    end
    return measure_before;
  endfunction

  // A start is timed at the host_pclk rise that flips its toggle, two rises
  // after host_hsync goes high, since a test can change host_period between
  // two starts.
  always @(posedge host_pclk) begin
    if (measure_wait != 0) begin
      measure_wait = measure_wait - 1;
      if (measure_wait == 0 && rst_n) begin
        measure_host_line();
      end
    end
  end

  always @(negedge rst_n) begin
    measure_starts.delete();
    host_measure = 0;
    measure_most = 0;
    measure_before = 0;
    measure_wait = 0;
    sure_starts = 0;
  end

  always @(posedge rst_n) begin
    release_time = $realtime;
  end

  // LINE LENGTH
  // A running panel frame follows the core's measure of the host's line
  // length once it is two or more clocks below its own, down to h_start +
  // width + 16 clocks, and a line already past the new length ends at once.
  // A line with DE therefore lasts exactly its frame's h_total until the
  // core has measured such a length while the frame runs. From then on it
  // may last from the larger of the lowest such measure and that floor up to
  // the frame's last line with DE, since a frame's lines only get shorter
  // between its record and its end, and never longer than line_bound_now.
  function automatic int shortest_de_line();
    int floor_clocks;
    if (de_frame == null || de_frame.lowest_measure == 0 || de_frame.lowest_measure > de_line_total - 2) begin
      return de_line_total;
    end
    floor_clocks = h_start + de_frame.image.width + 16;
    return de_frame.lowest_measure > floor_clocks ? de_frame.lowest_measure : floor_clocks;
  endfunction

  function automatic int longest_de_line();
    int most = de_line_total;
    if (de_frame != null && de_frame.last_de_line != 0 && de_frame.last_de_line < most) begin
      most = de_frame.last_de_line;
    end
    if (line_bound_now != 0 && line_bound_now < most) begin
      most = line_bound_now;
    end
    return most;
  endfunction

  // One call per panel clock, with the values that the panel takes at the next rising edge
  function automatic void panel_sample(logic [26:0] sample);
    bit          de     = sample[26];
    bit          hsync  = sample[25];
    bit          vsync  = sample[24];
    logic [23:0] data   = sample[23:0];
    bit          de_last    = sample_last[26];
    bit          hsync_last = sample_last[25];
    bit          vsync_last = sample_last[24];
    int          least;
    int          most;

    if (hsync && !hsync_last) begin
      panel_line_starts.push_back($realtime);
      hsync_rise_cycle = core_cycles;
      if (timing_check && line_had_de) begin
        least = shortest_de_line();
        most = longest_de_line();
        if (least == de_line_total && line_clock != de_line_total) begin
          fail($sformatf("panel line lasted %0d clocks, expected h_total %0d", line_clock, de_line_total));
        end else if (line_clock < least || line_clock > most) begin
          fail($sformatf("panel line lasted %0d clocks, expected %0d to %0d after the host's lines fell to %0d clocks",
                         line_clock, least, most, de_frame.lowest_measure));
        end
      end
      if (line_had_de && de_frame != null) begin
        if (line_clock < de_line_total) begin
          de_frame.short_clocks += de_line_total - line_clock;
        end
        de_frame.last_de_line = line_clock;
      end
      if (hsync_widths.size() != 0) begin
        if (hsync_rise_seen && (line_clock < line_least || line_clock > line_most)) begin
          fail($sformatf("panel_hsync rose %0d clocks after its last rise, expected a line of %0d to %0d clocks",
                         line_clock, line_least, line_most));
        end
        hsync_rise_seen = 1'b1;
        hsync_lines++;
      end
      if (vsync_last) begin
        vsync_lines++;
      end
      line_clock = 0;
      line_had_de = 1'b0;
    end
    if (!hsync && hsync_last) begin
      hsync_pulse_cycles.push_back(hsync_rise_cycle);
      hsync_pulse_widths.push_back(line_clock);
    end
    if (!hsync && hsync_last && timing_check && current_frame != null && line_clock != h_sync) begin
      if (!current_frame.h_sync_free) begin
        fail($sformatf("panel_hsync was high for %0d clocks, expected %0d", line_clock, h_sync));
      end
    end
    if (!hsync && hsync_last && hsync_widths.size() != 0 && hsync_rise_seen && !hsync_width_legal(line_clock)) begin
      fail($sformatf("panel_hsync was high for %0d clocks from the start of a line, expected one of %p",
                     line_clock, hsync_widths));
    end

    // panel_vsync changes at clock 0 of a line
    if (vsync_line_limit != 0 && vsync != vsync_last) begin
      if (line_clock != 0) begin
        fail($sformatf("panel_vsync %s at clock %0d of a line", vsync ? "rose" : "fell", line_clock));
      end
      if (!vsync && vsync_lines != vsync_line_limit) begin
        fail($sformatf("panel_vsync was high for %0d lines, expected %0d", vsync_lines, vsync_line_limit));
      end
      if (!vsync) begin
        vsync_frames++;
      end
    end

    if (vsync && !vsync_last) begin
      panel_frame_start();
      vsync_clocks = 0;
      vsync_lines = 0;
    end
    if (!vsync && vsync_last && timing_check) begin
      if (current_frame == null || current_frame.vsync_total == 0) begin
        if (vsync_clocks != v_sync_lines * h_total) begin
          fail($sformatf("panel_vsync was high for %0d clocks, expected %0d lines of %0d", vsync_clocks, v_sync_lines, h_total));
        end
      end else if (current_frame.vsync_total > 0 && vsync_clocks != current_frame.vsync_total) begin
        fail($sformatf("panel_vsync was high for %0d clocks, expected %0d", vsync_clocks, current_frame.vsync_total));
      end
    end
    if (vsync) begin
      vsync_clocks++;
    end
    if (hsync && !hsync_last) begin
      line_bound_now = current_frame != null ? current_frame.line_bound : 0;
    end

    if (de && !de_last) begin
      if (timing_check && line_clock != h_start) begin
        fail($sformatf("panel_de rose %0d clocks after panel_hsync, expected h_start %0d", line_clock, h_start));
      end
      panel_line.delete();
      line_had_de = 1'b1;
      panel_de_time = $realtime;
      de_line_total = current_frame != null && current_frame.line_total != 0 ? current_frame.line_total : h_total;
      de_frame = current_frame;
      de_short_clocks = current_frame != null ? current_frame.short_clocks : 0;
      if (current_frame != null && current_frame.line_bound == 0) begin
        current_frame.line_bound = de_line_total;
      end
    end
    if (de) begin
      panel_line.push_back(data);
    end else if ((test_mode ? {data[23:16], 16'h0000} : data) != 24'h000000) begin
      // In test mode panel_data[15:0] carry the scan outputs
      fail($sformatf("panel_data is %06h while panel_de is low", data));
    end
    if (!de && de_last) begin
      panel_line_end();
    end

    line_clock++;
    sample_last = sample;
  endfunction

  wire [26:0] panel_outputs = {panel_de, panel_hsync, panel_vsync, panel_data};

  // In test mode panel_data[15:0] carry the scan outputs, which follow
  // core_clk, so the panel's timing checks leave them out.
  wire [26:0] panel_timed = test_mode ? {panel_outputs[26:16], 16'h0000} : panel_outputs;

  // Both samples are taken a quarter core cycle after the edge, clear of the
  // core_clk edge that moves panel_pclk and the output registers.
  always @(posedge panel_pclk) begin
    #(core_period / 4.0);
    outputs_after_rise = panel_timed;
    rise_seen = 1'b1;
  end

  always @(negedge panel_pclk) begin
    #(core_period / 4.0);
    if (monitor_on) begin
      if (rise_seen && panel_timed != outputs_after_rise) begin
        fail($sformatf("panel outputs changed from %07h to %07h on the falling half of panel_pclk", outputs_after_rise, panel_timed));
      end
      panel_sample(panel_outputs);
    end
  end

  // SCAN OUTPUTS
  // In test mode panel_data[15:0] carry the last flip-flops of the chains,
  // which the RTL and the synthesized netlist do not have. On a stitched
  // netlist they are known only once zeros have shifted through every chain,
  // and only while zeros keep shifting. Some chains are all on host_pclk,
  // which runs at half the core rate here, so the flush is counted on both
  // clocks.
  localparam int FLUSH_CYCLES = 512;  // above the 339 shift cycles of a chain

  int core_zero_shifts = 0;
  int host_zero_shifts = 0;
  int scan_checks      = 0;

  always @(posedge core_clk) begin
    if (test_mode && host_de && host_data[15:0] == 16'h0000) begin
      core_zero_shifts <= core_zero_shifts + 1;
    end else begin
      core_zero_shifts <= 0;
    end
  end

  always @(posedge host_pclk) begin
    if (test_mode && host_de && host_data[15:0] == 16'h0000) begin
      host_zero_shifts <= host_zero_shifts + 1;
    end else begin
      host_zero_shifts <= 0;
    end
  end

  always @(posedge core_clk) begin
    #(core_period / 4.0);
    if (test_mode && core_zero_shifts >= FLUSH_CYCLES && host_zero_shifts >= FLUSH_CYCLES) begin
      scan_checks++;
      if (panel_data[15:0] != 16'h0000) begin
        fail($sformatf("panel_data[15:0] is %04h after a flush of zeros through the scan chains", panel_data[15:0]));
      end
    end
  end

  // PANEL IN TEST MODE
  bit idle_check  = 1'b0;   // no panel frame may start
  bit red_count   = 1'b0;
  int idle_cycles = 0;
  int red_samples = 0;
  bit pclk_last   = 1'b0;

  always @(posedge core_clk) begin
    #(core_period / 4.0);
    if (idle_check) begin
      idle_cycles++;
      if ({panel_de, panel_hsync, panel_vsync, panel_data[23:16]} != '0) begin
        fail($sformatf("panel_de, panel_hsync, panel_vsync and panel_data[23:16] are %b_%b_%b_%02h in test mode, expected low",
                       panel_de, panel_hsync, panel_vsync, panel_data[23:16]));
      end
      if (idle_cycles > 1 && panel_pclk == pclk_last) begin
        fail("panel_pclk missed a toggle in test mode");
      end
      pclk_last = panel_pclk;
    end
    if (red_count && panel_de && panel_data[23:16] != 8'h00) begin
      red_samples++;
    end
  end

  // HOST DRIVER
  bit      host_abort       = 1'b0;
  event    host_line_start;
  int      host_line_number /* verilator public_flat_rw */ = -1;
  realtime host_vsync_time  = 0.0;
  realtime host_de_time     = 0.0;
  longint  host_de_cycle    = 0;
  int      tagged_lines     = 0;      // host line number of the next tagged line

  // The bench's delays are whole picoseconds, so host_period = 2 * core_period
  // leaves host_pclk slightly slow. This period is core_clk/2 exactly.
  function automatic real exact_host_period();
    return 4.0 * $rtoi(core_period * 500.0 + 0.5) / 1000.0;
  endfunction

  function automatic void set_host_timing(int width);
    h_total = width + 64;
  endfunction

  // TAP DRIVER
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR,
    UPDATE_DR, SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state         = TEST_LOGIC_RESET;
  bit         tap_state_known   = 1'b0;
  int         tdo_release_count = 0;
  longint     tap_update_cycle  = 0;

  // A class method cannot see a released net, so TDO is read here
  bit tdo_z_at_rise   = 1'b0;
  bit tdo_one_at_rise = 1'b0;

  always @(posedge jtag_tck) begin
    tdo_z_at_rise = jtag_tdo === 1'bz;
    tdo_one_at_rise = jtag_tdo === 1'b1;
  end

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      default:          return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // STATUS AND MBIST REGISTERS
  typedef struct {
    logic [63:0] raw;
    bit          overflow;
    bit          underflow;
    bit          packet_error;
    bit          range_error;
    bit          line_length_error;
    bit          fifo_overflow;
    int          encoder_cycles;
    int          decoder_cycles;
    int          width;
    int          budget;
    int          offset;
    bit          force_en;
    int          force_step;
    bit          bubble;
  } status_t;

  function automatic status_t decode_status(logic [63:0] bits);
    status_t status;
    status.raw               = bits;
    status.overflow          = bits[0];
    status.underflow         = bits[1];
    status.packet_error      = bits[2];
    status.range_error       = bits[3];
    status.line_length_error = bits[4];
    status.fifo_overflow     = bits[5];
    status.encoder_cycles    = int'(bits[19:8]);
    status.decoder_cycles    = int'(bits[31:20]);
    status.width             = int'(bits[42:32]);
    status.budget            = int'(bits[50:43]);
    status.offset            = int'(bits[55:51]);
    status.force_en          = bits[59];
    status.force_step        = int'(bits[58:56]);
    status.bubble            = bits[60];
    return status;
  endfunction

  typedef struct {
    bit busy;
    bit done;
    bit failed;
    bit macro_done   [12];
    bit macro_failed [12];
    int macro_address[12];
  } mbist_status_t;

  // IMAGES OF THE CASES
  image_t noise_in;
  image_t noise_out;
  image_t edges_in;
  image_t edges_out;
  image_t budget_out;
  image_t force_out;
  image_t config_a_in;
  image_t config_a_out;
  image_t config_b_in;
  image_t config_b_out;
  image_t stall_in;
  image_t stall_out;
  image_t bright_in;
  image_t bright_out;

  // RANDOM DRAWS
  // A linear congruential generator of the bench's own, so that a seed gives
  // the same frames on every simulator. Its low bits are weak, so a draw
  // takes the upper 24.
  int unsigned draw_state = 0;

  function automatic int draw(int low, int high);
    draw_state = draw_state * 32'd1664525 + 32'd1013904223;
    return low + int'((draw_state >> 8) % (high - low + 1));
  endfunction

  // SEQUENCES AND TESTS
  class bench_runner;

    task core_wait(int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    task read_words(string name, output int count);
      foreach (file_words[i]) begin
        file_words[i] = 25'h1000000;
      end
      $readmemh({"tests/cases/", name, ".memh"}, file_words);
      count = 0;
      while (count < FILE_WORDS && !file_words[count][24]) begin
        count++;
      end
    endtask

    task load_image(string name, int width, output image_t image);
      int count;
      read_words(name, count);
      image = new();
      image.name = name;
      image.width = width;
      image.height = count / width;
      if (count == 0 || count == FILE_WORDS || count % width != 0) begin
        fail($sformatf("tests/cases/%s.memh holds %0d pixels, not whole lines of %0d within %0d", name, count, width, FILE_WORDS));
        image.height = 1;
        count = width;
      end
      image.pixels = new[count];
      for (int i = 0; i < count; i++) begin
        image.pixels[i] = file_words[i][23:0];
      end
    endtask

    // host_vsync takes its new level in cycle vsync_from of the line.
    task host_line(bit vsync, words_t words, int first = -1, int vsync_from = 0);
      int start = first < 0 ? h_start : first;
      if (host_abort) begin
        return;
      end
      for (int c = 0; c < h_total; c++) begin
        @(negedge host_pclk);
        if (host_abort) begin
          host_de = 1'b0;
          host_hsync = 1'b0;
          host_vsync = 1'b0;
          host_data = 24'h000000;
          return;
        end
        if (c == 0) begin
          host_line_starts.push_back($realtime);
          measure_wait = 2;
          ->host_line_start;
        end
        if (c >= vsync_from) begin
          if (vsync && !host_vsync) begin
            host_vsync_time = $realtime;
          end
          host_vsync = vsync;
        end
        host_hsync = c < h_sync;
        if (c >= start && c - start < words.size()) begin
          if (c == start) begin
            host_de_time = $realtime;
            host_de_cycle = core_cycles;
          end
          host_de = 1'b1;
          host_data = words[c - start];
        end else begin
          host_de = 1'b0;
          host_data = 24'h000000;
        end
      end
    endtask

    task host_blank(int lines);
      repeat (lines) begin
        host_line(1'b0, no_words);
      end
    endtask

    task host_frame(image_t image, words_t packet, frame_check check = null);
      host_frame_replacing(image, packet, check, -1, no_words);
    endtask

    // A frame with an optional packet in its first VSYNC line. The words of
    // replacement take the place of picture line replaced_line, if any.
    task host_frame_replacing(image_t image, words_t packet, frame_check check,
                              int replaced_line, words_t replacement);
      for (int line = 0; line < v_sync_lines; line++) begin
        host_line(1'b1, line == 0 ? packet : no_words);
        if (line == 0 && check != null) begin
          check.host_start = host_vsync_time;
        end
      end
      host_blank(v_back_lines);
      for (int y = 0; y < image.height; y++) begin
        host_line_number = y;
        if (y == replaced_line) begin
          host_line(1'b0, replacement);
        end else begin
          host_line(1'b0, image_row(image, y));
        end
      end
      host_line_number = -1;
      host_blank(v_front_lines);
    endtask

    // A frame whose panel frame is checked against expected
    task play(image_t image, image_t expected, words_t packet, bit black_allowed = 1'b0);
      frame_check check = expect_frame(expected, black_allowed);
      host_frame(image, packet, check);
    endtask

    task host_until_panel_done(int limit = 200);
      int lines = 0;
      while ((expected_frames.size() != 0 || current_frame != null) && lines < limit && !host_abort) begin
        host_line(1'b0, no_words);
        lines++;
      end
      if (expected_frames.size() != 0 || current_frame != null) begin
        fail($sformatf("the panel did not show %0d expected frames within %0d host lines", expected_frames.size() + (current_frame != null), limit));
      end
    endtask

    // A frame of tagged lines, numbered on from tagged_lines
    task host_tagged_frame(int lines, int width, words_t packet, int back_lines = -1);
      for (int line = 0; line < v_sync_lines; line++) begin
        host_line(1'b1, line == 0 ? packet : no_words);
      end
      host_blank(back_lines < 0 ? v_back_lines : back_lines);
      for (int y = 0; y < lines; y++) begin
        host_line_number = y;
        host_line(1'b0, tagged_row(tagged_lines, width));
        host_line_times[tagged_lines] = host_de_time;
        tagged_lines++;
      end
      host_line_number = -1;
      host_blank(v_front_lines);
    endtask

    // TMS and TDI change with the falling edge of jtag_tck. TDO is taken at
    // the rising edge, where it must be released unless the TAP shifts.
    task tck_cycle(bit tms, bit tdi, output bit tdo);
      tap_state_t state = tap_state;
      jtag_tms = tms;
      jtag_tdi = tdi;
      #(TCK_PERIOD / 2.0);
      jtag_tck = 1'b1;
      tap_state = jtag_trst_n ? tap_next(tap_state, tms) : TEST_LOGIC_RESET;
      #(TCK_PERIOD / 2.0);
      if (tap_state_known) begin
        if (state == SHIFT_DR || state == SHIFT_IR) begin
          if (tdo_z_at_rise) begin
            fail($sformatf("jtag_tdo is released in %s", state.name()));
          end
        end else if (!tdo_z_at_rise) begin
          fail($sformatf("jtag_tdo drives %b in %s, outside Shift-IR and Shift-DR", tdo_one_at_rise, state.name()));
        end else begin
          tdo_release_count++;
        end
      end
      tdo = tdo_one_at_rise;
      jtag_tck = 1'b0;
      if (tap_state == UPDATE_DR) begin
        tap_update_cycle = core_cycles;
      end
    endtask

    task tck_idle(int cycles);
      bit tdo;
      repeat (cycles) begin
        tck_cycle(1'b0, 1'b0, tdo);
      end
    endtask

    task tap_reset_by_tms();
      bit tdo;
      repeat (5) begin
        tck_cycle(1'b1, 1'b0, tdo);
      end
      tap_state = TEST_LOGIC_RESET;
      tap_state_known = 1'b1;
      tck_cycle(1'b0, 1'b0, tdo);
    endtask

    task trst_pulse();
      jtag_trst_n = 1'b0;
      tap_state = TEST_LOGIC_RESET;
      tap_state_known = 1'b1;
      #(TCK_PERIOD);
      jtag_trst_n = 1'b1;
    endtask

    task tap_ir(logic [3:0] code, output logic [3:0] captured);
      bit tdo;
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
      for (int i = 0; i < 4; i++) begin
        tck_cycle(i == 3, code[i], tdo);
        captured[i] = tdo;
      end
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
    endtask

    // Shifts two bits of the instruction, waits in Pause-IR, then shifts the rest
    task tap_ir_paused(logic [3:0] code, output logic [3:0] captured);
      bit tdo;
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
      for (int i = 0; i < 4; i++) begin
        tck_cycle(i == 1 || i == 3, code[i], tdo);
        captured[i] = tdo;
        if (i == 1) begin
          tck_cycle(1'b0, 1'b0, tdo);
          tck_cycle(1'b0, 1'b0, tdo);
          tck_cycle(1'b1, 1'b0, tdo);
          tck_cycle(1'b0, 1'b0, tdo);
        end
      end
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
    endtask

    // Capture-IR straight to Update-IR, which loads the captured 0001
    task tap_ir_unshifted();
      bit tdo;
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
    endtask

    // Capture-DR straight to Update-DR, with no shift
    task tap_dr_unshifted();
      bit tdo;
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
    endtask

    task tap_instruction(logic [3:0] code);
      logic [3:0] captured;
      tap_ir(code, captured);
      expect_equal($sformatf("IR capture with instruction %04b", code), captured, 4'b0001);
    endtask

    // From Run-Test/Idle to Run-Test/Idle. A pause after pause_after bits
    // passes through Pause-DR for three cycles.
    task tap_dr(int length, logic [255:0] data_in, output logic [255:0] data_out, input int pause_after = -1);
      bit tdo;
      data_out = '0;
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
      for (int i = 0; i < length; i++) begin
        tck_cycle(i == length - 1 || i == pause_after, data_in[i], tdo);
        data_out[i] = tdo;
        if (i == pause_after && i != length - 1) begin
          tck_cycle(1'b0, 1'b0, tdo);
          tck_cycle(1'b0, 1'b0, tdo);
          tck_cycle(1'b0, 1'b0, tdo);
          tck_cycle(1'b1, 1'b0, tdo);
          tck_cycle(1'b0, 1'b0, tdo);
        end
      end
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
    endtask

    // Shifts a data register and parks in Pause-DR, so that Update-DR can be
    // placed at a chosen time with tap_dr_update.
    task tap_dr_to_pause(int length, logic [255:0] data_in);
      bit tdo;
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
      for (int i = 0; i < length; i++) begin
        tck_cycle(i == length - 1, data_in[i], tdo);
      end
      tck_cycle(1'b0, 1'b0, tdo);
    endtask

    task tap_dr_update();
      bit tdo;
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
    endtask

    // Fields other than the sticky bits are captured without synchronization,
    // so a read is repeated until two agree.
    task read_status(output status_t status);
      logic [255:0] first;
      logic [255:0] second;
      tap_instruction(4'b1010);
      tap_dr(64, '0, first);
      for (int attempt = 0; attempt < 4; attempt++) begin
        tap_dr(64, '0, second);
        if (first[63:8] == second[63:8]) begin
          break;
        end
        first = second;
      end
      status = decode_status(second[63:0]);
      if (second[7:6] != 2'b00 || second[63:61] != 3'b000) begin
        fail($sformatf("STATUS reserved bits are set: %016h", second[63:0]));
      end
    endtask

    task expect_sticky(status_t status, bit overflow, bit underflow, bit packet_error, bit range_error,
                       bit line_length_error, bit fifo_overflow);
      expect_equal("STATUS overflow", status.overflow, overflow);
      expect_equal("STATUS underflow", status.underflow, underflow);
      expect_equal("STATUS packet_error", status.packet_error, packet_error);
      expect_equal("STATUS range_error", status.range_error, range_error);
      expect_equal("STATUS line_length_error", status.line_length_error, line_length_error);
      expect_equal("STATUS fifo_overflow", status.fifo_overflow, fifo_overflow);
    endtask

    task expect_config(status_t status, int width, int offset, int budget, bit bubble = 1'b0,
                       bit force_en = 1'b0, int force_step = 0);
      expect_equal("STATUS active width", status.width, width);
      expect_equal("STATUS active offset", status.offset, offset);
      expect_equal("STATUS active budget", status.budget, budget);
      expect_equal("STATUS bubble", status.bubble, bubble);
      expect_equal("STATUS force_en", status.force_en, force_en);
      expect_equal("STATUS force_step", status.force_step, force_step);
    endtask

    task read_mbist(output mbist_status_t status, input bit instruction = 1'b1);
      logic [255:0] bits;
      if (instruction) begin
        tap_instruction(4'b1001);
      end
      tap_dr(136, '0, bits);
      status.busy = bits[0];
      status.done = bits[1];
      status.failed = bits[2];
      if (bits[3]) begin
        fail("MBIST_STATUS reserved bit 3 is set");
      end
      for (int m = 0; m < 12; m++) begin
        status.macro_done[m] = bits[4 + 11 * m];
        status.macro_failed[m] = bits[5 + 11 * m];
        status.macro_address[m] = int'(bits[6 + 11 * m +: 9]);
        if (status.busy && (bits[4 + 11 * m +: 11] != '0)) begin
          fail($sformatf("MBIST_STATUS field of macro %0d reads %03h while busy", m, bits[4 + 11 * m +: 11]));
        end
      end
    endtask

    task mbist_start();
      logic [255:0] unused;
      tap_instruction(4'b1000);
      tap_dr(4, 256'h1, unused);
    endtask

    // Polls until done and returns the core cycles from the start to the
    // capture that saw it.
    task mbist_wait(output mbist_status_t status, output longint cycles, input longint start_cycle);
      longint limit = start_cycle + 3 * MBIST_LIMIT;
      tap_instruction(4'b1001);
      do begin
        read_mbist(status, 1'b0);
      end while ((status.busy || !status.done) && core_cycles < limit);
      cycles = core_cycles - start_cycle;
      read_mbist(status, 1'b0);
      if (status.busy || !status.done) begin
        fail($sformatf("MBIST not done after %0d core cycles (busy %0d, done %0d)", cycles, status.busy, status.done));
      end
    endtask

    // Returns lead ns before the instant 2 ns after core_clk edge number target
    task wait_before_edge(longint target, real lead);
      longint spare = longint'(lead / core_period) + 2;
      if (core_cycles >= target - spare) begin
        fail($sformatf("core_clk edge %0d is too close to be aimed at from edge %0d", target, core_cycles));
      end
      while (core_cycles < target - spare) begin
        @(posedge core_clk);
        #1;
      end
      #(real'(spare) * core_period - lead + 1.0);
    endtask

    // A start whose Update-DR falls just after core_clk edge number target
    task mbist_start_at(longint target);
      tap_instruction(4'b1000);
      tap_dr_to_pause(4, 256'h1);
      wait_before_edge(target, 2.0 * TCK_PERIOD);
      tap_dr_update();
      expect_equal("core_clk edge of an aimed MBIST start", tap_update_cycle, target);
    endtask

    // Busy as captured just after core_clk edge number target, with MBIST_STATUS
    // already selected
    task mbist_busy_at(longint target, output bit busy);
      logic [255:0] bits;
      wait_before_edge(target, 2.5 * TCK_PERIOD);
      tap_dr(1, '0, bits);
      busy = bits[0];
    endtask

    // RESETS
    task core_reset_pulse(int cycles = 8);
      monitor_on = 1'b0;
      monitor_flush();
      rst_n = 1'b0;
      #(2.5 * core_period);
      if ({panel_pclk, panel_outputs} != '0) begin
        fail($sformatf("panel outputs are %b_%07h two core cycles into rst_n, expected low", panel_pclk, panel_outputs));
      end
      #((cycles - 2.5) * core_period);
      rst_n = 1'b1;
    endtask

    // Releases rst_n between core edges and counts the core_clk rising edges
    // up to the first high panel_pclk.
    task reset_release(output int edges);
      @(posedge core_clk);
      #(0.3 * core_period);
      rst_n = 1'b1;
      edges = 0;
      do begin
        @(posedge core_clk);
        #(core_period / 4.0);
        edges++;
      end while (!panel_pclk && edges < 8);
    endtask

    // In test mode panel_data[15:0] carry the scan outputs, which a netlist's
    // flip-flops without reset drive whatever the reset, so they are left out.
    task expect_panel_low(string when, bit scan_outputs = 1'b0);
      logic [26:0] functional;
      functional = scan_outputs ? {panel_outputs[26:16], 16'h0000} : panel_outputs;
      if ({panel_pclk, functional} != '0) begin
        fail($sformatf("panel outputs are %b_%07h %s, expected low", panel_pclk, panel_outputs, when));
      end
    endtask

    task monitor_restart();
      monitor_flush();
      monitor_on = 1'b1;
    endtask

    // Aborts the host frame in flight, resets the core, and leaves the host
    // idle for eight host cycles. The host side leaves reset about four host
    // cycles after the release and must then see host_vsync low, or it
    // ignores the next frame whole.
    task reset_in_traffic(int cycles = 8);
      host_abort = 1'b1;
      core_reset_pulse(cycles);
      @(negedge host_pclk);
      host_abort = 1'b0;
      monitor_restart();
      repeat (8) begin
        @(negedge host_pclk);
      end
    endtask

    // Both resets start high and fall after a moment, because flip-flops with
    // an asynchronous reset act on its edge and a random start has none.
    task power_up();
      #1;
      rst_n = 1'b0;
      jtag_trst_n = 1'b0;
      clocks_on = 1'b1;
      #(TCK_PERIOD);
      jtag_trst_n = 1'b1;
      tap_state = TEST_LOGIC_RESET;
      tap_state_known = 1'b1;
      tck_idle(1);

      // The TAP is also reset by TMS, so that a fault of jtag_trst_n shows in
      // the runs that test it rather than in every run.
      tap_reset_by_tms();
      core_wait(8);
      #(core_period * 0.3);
      rst_n = 1'b1;
      core_wait(10);
      monitor_restart();
    endtask

    task load_cases();
      int count;
      case (test_name)
        "workload": begin
          load_image("noise_1280.in", 1280, noise_in);
          load_image("noise_1280.out", 1280, noise_out);
        end
        "stall": begin
          load_image("stall_1280.in", 1280, stall_in);
          load_image("stall_1280.out", 1280, stall_out);
        end
        "images": begin
          load_image("bright_256.in", 256, bright_in);
          load_image("bright_256.out", 256, bright_out);
        end
        default: begin
        end
      endcase
      load_image("edges_256.in", 256, edges_in);
      load_image("edges_256.out", 256, edges_out);
      load_image("budget_256.out", 256, budget_out);
      load_image("force_256.out", 256, force_out);
      load_image("config_a_256.in", 256, config_a_in);
      load_image("config_a_256.out", 256, config_a_out);
      load_image("config_b_128.in", 128, config_b_in);
      load_image("config_b_128.out", 128, config_b_out);
      read_words("packets", count);
      if (count != 23) begin
        fail($sformatf("tests/cases/packets.memh holds %0d words, expected 23", count));
      end
      for (int i = 0; i < count; i++) begin
        packet_words.push_back(file_words[i][23:0]);
      end
    endtask

    // WORKLOAD
    // At offset 4 each panel frame is due at host line 5, well inside the
    // twelve lines of a host frame with a six-line image.
    task test_workload();
      words_t  packet = make_packet(1280, 4, 192);
      status_t status;
      int      figure;

      host_period = 2.0 * core_period;
      set_host_timing(1280);
      host_frame(noise_in, packet);
      timing_check = 1'b1;
      play(noise_in, noise_out, packet);
      play(noise_in, noise_out, packet);

      fork
        play(noise_in, noise_out, packet);
        begin
          wait (host_line_number == 4);
          read_status(status);
        end
      join
      play(noise_in, noise_out, packet);
      host_until_panel_done();

      figure = status.encoder_cycles > status.decoder_cycles ? status.encoder_cycles : status.decoder_cycles;
      $display("line_cycles encoder %0d decoder %0d", status.encoder_cycles, status.decoder_cycles);
      $display("FIGURE line_cycles %0d", figure);
      if (figure > LINE_LIMIT) begin
        fail($sformatf("line_cycles %0d is above %0d", figure, LINE_LIMIT));
      end
      if (figure < 2 * 1280 - 64) begin
        fail($sformatf("line_cycles %0d is too low for the 2,560 samples of a line", figure));
      end

      read_status(status);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);
      expect_config(status, 1280, 4, 192);
    endtask

    // IMAGES
    // A panel frame is due at the host_hsync rise that begins host line
    // offset + 1, counted from line 0 at the host_vsync rise, or at the next
    // frame's line 0 in a shorter frame. The panel then waits for the end of
    // its current line, so the frame starts within one panel line and the
    // synchronizer and output latency of that rise, and never before it.
    task check_frame_starts(int offset);
      realtime host_line_time = h_total * host_period;
      realtime panel_line_time = 2 * h_total * core_period;
      int      frame_lines;
      int      due_line;
      realtime due;
      realtime latest;
      realtime lag;
      foreach (finished_frames[i]) begin
        frame_lines = v_sync_lines + v_back_lines + finished_frames[i].image.height + v_front_lines;
        due_line = offset + 1 < frame_lines ? offset + 1 : frame_lines;
        due = due_line * host_line_time;
        latest = due + panel_line_time + START_LATENCY * core_period;
        lag = finished_frames[i].panel_start - finished_frames[i].host_start;
        $display("images: panel frame %0d starts %0.1f ns after host_vsync, %0.3f panel lines after host line %0d began",
                 i, lag, (lag - due) / panel_line_time, due_line);
        if (lag < due || lag > latest) begin
          fail($sformatf("panel frame %0d starts %0.1f ns after host_vsync, expected %0.1f to %0.1f ns", i, lag, due, latest));
        end
      end
    endtask

    task test_images();
      words_t  plain  = make_packet(256, 6, 192);
      words_t  budget = make_packet(256, 6, 163);
      words_t  forced = make_packet(256, 6, 192, 1'b0, 1'b1, 3);
      words_t  bright = make_packet(256, 6, 163);
      status_t status;

      set_host_timing(256);
      host_frame(edges_in, plain);
      timing_check = 1'b1;
      play(edges_in, edges_out, plain);
      play(edges_in, budget_out, budget);
      play(edges_in, force_out, forced);
      play(bright_in, bright_out, bright);
      play(edges_in, edges_out, plain);
      host_until_panel_done();
      check_frame_starts(6);

      read_status(status);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);
      expect_config(status, 256, 6, 192);
    endtask

    // CONFIGURATION
    task packet_case(string name, words_t packet, bit accepted, bit packet_error, bit range_error,
                     int width, int offset, int budget, words_t second,
                     bit force_en = 1'b0, int force_step = 0);
      status_t status;
      words_t  line;
      for (int i = 0; i < 16; i++) begin
        line.push_back(24'h404040);
      end
      reset_in_traffic();
      core_wait(16);
      set_host_timing(1280);
      host_line(1'b1, packet);
      host_line(1'b1, second);
      host_blank(v_back_lines);
      host_line(1'b0, line);
      host_blank(1);
      read_status(status);
      $display("packet %s: packet_error %0d range_error %0d width %0d offset %0d budget %0d",
               name, status.packet_error, status.range_error, status.width, status.offset, status.budget);
      expect_equal({"packet_error after ", name}, status.packet_error, packet_error);
      expect_equal({"range_error after ", name}, status.range_error, range_error);
      if (accepted) begin
        expect_config(status, width, offset, budget, 1'b0, force_en, force_step);
      end else begin
        expect_config(status, 1280, 12, 192);
      end
    endtask

    task test_config();
      words_t  good_a = packet_group(19, 4);
      words_t  good_b = packet_group(0, 4);
      status_t status;
      frame_check check;

      // Reset values
      read_status(status);
      expect_equal("STATUS after reset", status.raw, 64'h0066_0500_0000_0000);

      // Packets of the cases file
      packet_case("good_b", good_b, 1, 0, 0, 128, 2, 180, no_words);
      packet_case("bad_checksum", packet_group(4, 4), 0, 1, 0, 0, 0, 0, no_words);
      packet_case("bad_header", packet_group(8, 4), 0, 1, 0, 0, 0, 0, no_words);
      packet_case("short", packet_group(12, 3), 0, 1, 0, 0, 0, 0, no_words);
      packet_case("out_of_range", packet_group(15, 4), 0, 0, 1, 0, 0, 0, no_words);
      packet_case("good_a", good_a, 1, 0, 0, 256, 8, 192, no_words);

      // Further packets. Every force_step is legal at CANDIDATES = 8, for
      // which the cases are made.
      packet_case("two packets", good_b, 0, 1, 0, 0, 0, 0, good_a);
      packet_case("budget 162", make_packet(256, 8, 162), 0, 0, 1, 0, 0, 0, no_words);
      packet_case("offset 0", make_packet(256, 0, 192), 0, 0, 1, 0, 0, 0, no_words);
      packet_case("offset 21", make_packet(256, 21, 192), 0, 0, 1, 0, 0, 0, no_words);
      packet_case("width 136", make_packet(136, 8, 192), 0, 0, 1, 0, 0, 0, no_words);
      packet_case("width 1296", make_packet(1296, 8, 192), 0, 0, 1, 0, 0, 0, no_words);
      packet_case("force_step 7", make_packet(256, 8, 192, 1'b0, 1'b1, 7), 1, 0, 0, 256, 8, 192, no_words, 1'b1, 7);
      packet_case("reserved bit", with_checksum(24'hFBC100, packet_word1(192, 8, 256), 24'h000040), 0, 0, 1, 0, 0, 0, no_words);
      packet_case("forced step 5", make_packet(256, 8, 192, 1'b0, 1'b1, 5), 1, 0, 0, 256, 8, 192, no_words, 1'b1, 5);

      // A packet with VSYNC low is a short picture line
      reset_in_traffic();
      core_wait(16);
      set_host_timing(256);
      host_frame(config_a_in, good_a);
      timing_check = 1'b1;
      play(config_a_in, config_a_out, good_a);
      check = expect_frame(config_a_out);
      check.replaced_line = config_a_in.height - 1;
      host_frame_replacing(config_a_in, good_a, check, config_a_in.height - 1, good_b);
      play(config_a_in, config_a_out, no_words);
      read_status(status);
      expect_sticky(status, 0, 0, 0, 0, 1, 0);
      expect_config(status, 256, 8, 192);

      // New configuration at a frame boundary, with its own width and offset on
      // the panel side
      play(config_b_in, config_b_out, good_b);
      play(config_b_in, config_b_out, no_words);
      host_until_panel_done();
      read_status(status);
      expect_sticky(status, 0, 0, 0, 0, 1, 0);
      expect_config(status, 128, 2, 180);
    endtask

    // DRIFT
    // The panel starts a frame at a line boundary of its own, so the lag
    // behind the host may move by up to one line while the two line grids
    // slide past each other. The faster phase runs long enough for 1.5 lines
    // of drift, which a lag that grows with each frame would exceed.
    task drift_phase(string name, real ratio, int frames, image_t tall_in, image_t tall_out, words_t packet);
      realtime lags[$];
      realtime lowest;
      realtime highest;
      int      first;

      host_period = 2.0 * core_period * ratio;
      first = finished_frames.size();
      repeat (frames) begin
        play(tall_in, tall_out, packet);
      end
      host_until_panel_done();
      for (int i = first + 1; i < finished_frames.size(); i++) begin
        lags.push_back(finished_frames[i].panel_start - finished_frames[i].host_start);
      end
      lowest = lags[0];
      highest = lags[0];
      foreach (lags[i]) begin
        lowest = lags[i] < lowest ? lags[i] : lowest;
        highest = lags[i] > highest ? lags[i] : highest;
      end
      $display("drift %s: panel frame lag %0.1f to %0.1f ns over %0d frames", name, lowest, highest, lags.size());
      if (highest - lowest > (h_total + 8) * 2.0 * core_period) begin
        fail($sformatf("panel frame lag moved by %0.1f ns, more than one line, with the host %s", highest - lowest, name));
      end
    endtask

    task test_drift();
      words_t  packet = make_packet(256, 8, 192);
      image_t  tall_in = tall_image(config_a_in, 48);
      image_t  tall_out = tall_image(config_a_out, 48);
      status_t status;

      set_host_timing(256);
      host_period = 2.0 * core_period * 1.003;
      host_frame(tall_in, packet);
      timing_check = 1'b1;
      drift_phase("0.3% slower", 1.003, 4, tall_in, tall_out, packet);
      drift_phase("0.3% faster", 0.997, 10, tall_in, tall_out, packet);

      read_status(status);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);
    endtask

    // OVERFLOW
    task test_overflow();
      words_t  packet = make_packet(256, 20, 192);
      words_t  low_offset = make_packet(256, 4, 192);
      frame_check check;
      image_t  tall_in = tall_image(config_a_in, 48);
      image_t  tall_out = tall_image(config_a_out, 48);
      status_t status;
      int      exact = 0;
      int      black = 0;

      // A host 3% faster than the panel with no front porch gains two to four
      // lines a frame on it. At offset 20 the panel shows a line 21 to 22
      // host lines after it was sent, which leaves two or three slots to spare.
      // The FIFO takes the 8 extra words of each line. A frame whose host
      // frame has lost a line as an overflow ends at the next due, so any
      // frame may end short.
      set_host_timing(256);
      host_period = 2.0 * core_period * 0.97;
      v_front_lines = 0;
      free_image = tall_out;
      free_lines_least = 0;
      repeat (6) begin
        host_frame(tall_in, packet);
      end
      host_blank(80);

      // The last frame stays open to a successor that never comes
      if (current_frame != null) begin
        frame_finish(current_frame);
        current_frame = null;
      end
      foreach (finished_frames[i]) begin
        $display("overflow: frame %0d, %0d of %0d lines, %0d as written, %0d black", i + 1, finished_frames[i].lines,
                 finished_frames[i].image.height, finished_frames[i].exact_lines, finished_frames[i].black_lines);
        exact += finished_frames[i].exact_lines;
        black += finished_frames[i].black_lines;
      end
      $display("overflow: %0d panel frames, %0d lines as written, %0d black", finished_frames.size(), exact, black);
      if (finished_frames.size() < 2) begin
        fail("the panel showed fewer than two frames while the host lapped it");
      end

      read_status(status);
      expect_equal("STATUS overflow", status.overflow, 1);
      expect_equal("STATUS fifo_overflow", status.fifo_overflow, 0);
      expect_equal("STATUS line_length_error", status.line_length_error, 0);
      free_image = null;
      free_lines_least = -1;

      // A host at twice the pixel rate overflows the FIFO, and the dropped
      // words leave short lines. The frame after it may still lose lines to
      // the encoder's backlog, and the one after that is shown as written.
      $display("overflow: FIFO");
      v_front_lines = 3;
      host_period = 2.0 * core_period;
      reset_in_traffic();
      host_frame(config_a_in, low_offset);
      play(config_a_in, config_a_out, low_offset);
      check = expect_frame(config_a_out);
      check.any_pixels = 1'b1;
      host_period = core_period;
      host_frame(config_a_in, low_offset, check);
      host_period = 2.0 * core_period;
      play(config_a_in, config_a_out, low_offset, 1'b1);
      play(config_a_in, config_a_out, low_offset);
      host_until_panel_done();
      read_status(status);
      expect_equal("STATUS fifo_overflow after a host at twice the pixel rate", status.fifo_overflow, 1);
      expect_equal("STATUS line_length_error after a host at twice the pixel rate", status.line_length_error, 1);
      expect_equal("STATUS overflow after a host at twice the pixel rate", status.overflow, 0);
    endtask

    // UNDERFLOW
    task test_underflow();
      words_t  short_lag = make_packet(256, 1, 192);
      words_t  long_lag  = make_packet(256, 8, 192);
      image_t  lapped_in = skewed_image(config_a_in, 48);
      image_t  lapped_out = skewed_image(config_a_out, 48);
      words_t  tagged_offset = make_packet(32, 4, 192);
      words_t  skip_offset = make_packet(32, 20, 192);
      frame_check check;
      frame_check frames[$];
      status_t status;
      int      exact = 0;
      int      black = 0;

      // At half the pixel rate the host falls behind a panel that reads one
      // line after it
      set_host_timing(256);
      host_period = 4.0 * core_period;
      host_frame(config_a_in, short_lag);
      repeat (3) begin
        play(config_a_in, config_a_out, short_lag, 1'b1);
      end
      host_until_panel_done();
      foreach (finished_frames[i]) begin
        exact += finished_frames[i].exact_lines;
        black += finished_frames[i].black_lines;
      end
      $display("underflow: %0d lines as written, %0d black", exact, black);
      if (black == 0 || exact == 0) begin
        fail("underflow should give both black lines and lines as written");
      end
      read_status(status);
      expect_equal("STATUS underflow", status.underflow, 1);
      expect_equal("STATUS overflow", status.overflow, 0);

      // Recovery at the normal rate
      host_period = 2.0 * core_period;
      play(config_a_in, config_a_out, long_lag);
      play(config_a_in, config_a_out, long_lag);
      host_until_panel_done();

      // Panel ahead across the slot wrap. After rst_n the 48-line frames start
      // at slot 0 in the first lap of the write pointer. A slot that the panel
      // passes before its line is written must stay empty, so the panel shows
      // black when it comes back 24 lines later and never the earlier line.
      // In panel lines, of which a host line at half rate lasts two, the frame
      // is due at host line 2 and starts 4 + p lines after host_vsync, with p
      // from 0 to 1 for the wait. Panel line j then begins at 7 + j + p, and
      // host line j is complete at 6 + 2j plus 1.85 lines of h_start and
      // pixels and the encoder latency. Line 0 is shown only if p is above
      // about 0.85 and line 1 never, so the first black line is 0 or 1.
      $display("underflow: panel ahead of the host across the slot wrap");
      reset_in_traffic();
      host_period = 4.0 * core_period;
      host_frame(lapped_in, short_lag);
      check = expect_frame(lapped_out, 1'b1);
      host_frame(lapped_in, short_lag, check);
      host_until_panel_done();
      $display("underflow: lapped frame with %0d lines as written before line %0d, %0d black, %0d exact after the first black line",
               check.exact_lines - check.late_exact, check.first_black, check.black_lines, check.late_exact);
      if (check.first_black < 0 || check.first_black > LAPPED_LIMIT) begin
        fail($sformatf("the lapped frame turned black at line %0d, expected 0 to %0d", check.first_black, LAPPED_LIMIT));
      end
      if (check.late_exact != 0 || check.exact_lines + check.black_lines != lapped_out.height) begin
        fail($sformatf("the lapped frame has %0d exact lines after the first black one", check.late_exact));
      end
      read_status(status);
      expect_equal("STATUS underflow after the lapped frame", status.underflow, 1);
      expect_equal("STATUS overflow after the lapped frame", status.overflow, 0);

      // Short frames after long ones. The panel frame of the first 4-line
      // frame has the record's 40 lines and starts as soon as it is due, in
      // line 5 of its host frame, so it sends its line j in line 8 + j. The
      // host frame's front porch of six lines and a pause of half a line put
      // the next host_vsync rise halfway through the panel's line 5, so lines
      // 4 and 5 are missing and the closing line follows line 5. The pause
      // also keeps every later host line start half a panel line from the
      // panel's line ends, so that no due or count meets a line end. The
      // panel frame of the 4-line frame after the 12-line ones sends its line
      // j in line 8.5 + j, and the next host_vsync rise comes in line 10 after
      // a front porch of three lines, so it ends after its own four lines.
      $display("underflow: short frames after long ones");
      h_total = 108;
      v_sync_lines = 2;
      v_back_lines = 1;
      v_front_lines = 3;
      host_period = 2.0 * core_period;
      timing_check = 1'b0;
      reset_in_traffic();
      tagged_lines = 0;
      host_line_times.delete();
      host_tagged_frame(40, 32, tagged_offset);
      timing_check = 1'b1;
      frames.push_back(expect_tagged("first 4-line frame", 32, 40, 4, 40));
      frames[0].lines_least = 4;
      frames.push_back(expect_tagged("second 4-line frame", 32, 44, 4, 4));
      frames.push_back(expect_tagged("third 4-line frame", 32, 48, 4, 4));
      frames.push_back(expect_tagged("fourth 4-line frame", 32, 52, 4, 4));
      frames.push_back(expect_tagged("first 12-line frame", 32, 56, 12, 4));
      frames.push_back(expect_tagged("second 12-line frame", 32, 68, 12, 12));
      frames.push_back(expect_tagged("4-line frame after the 12-line ones", 32, 80, 4, 12));
      frames[6].lines_least = 4;
      frames.push_back(expect_tagged("last 4-line frame", 32, 84, 4, 4));
      foreach (frames[i]) begin
        v_front_lines = i == 0 ? 6 : 3;
        host_tagged_frame(frames[i].host_lines, 32, no_words);
        frames[i].host_start = host_vsync_time;
        if (i == 0) begin
          host_pause(h_total / 2);
        end
      end
      v_front_lines = 3;
      host_until_panel_done();
      tagged_summary("short frames", frames, 1'b1);
      foreach (frames[i]) begin
        if (frames[i].exact_lines != 0 && frames[i].lag_highest > 6.0 + START_LATENCY / (2.0 * h_total)) begin
          fail($sformatf("panel frame of %s shows its lines up to %0.2f host lines late, expected at most offset + 2",
                         frames[i].image.name, frames[i].lag_highest));
        end
      end
      check_frame_end(frames[0], 6, frames[1].host_start, 3);
      check_frame_end(frames[6], 4, frames[7].host_start, 3);
      read_status(status);
      expect_sticky(status, 0, 1, 0, 0, 0, 0);

      // Frames replaced before the panel takes them. At offset 20 the panel
      // frame of the 40-line frame ends 23 lines after the host's last line.
      // Without a front porch the three 1-line frames and the 5-line frame make
      // their records in that time, so the first three are replaced and
      // skipped. The 5-line frame is due when the next frame begins, before
      // the panel is free, and shows the one line of the record that the last
      // skipped frame left. The first 12-line frame shows the 5 lines of its
      // record and the second one all 12.
      $display("underflow: frames replaced before the panel takes them");
      v_front_lines = 0;
      timing_check = 1'b0;
      reset_in_traffic();
      tagged_lines = 0;
      host_line_times.delete();
      frames.delete();
      host_tagged_frame(40, 32, skip_offset);
      timing_check = 1'b1;
      frames.push_back(expect_tagged("40-line frame", 32, 40, 40, 40));
      frames.push_back(expect_tagged("5-line frame after the skipped ones", 32, 83, 5, 1));
      frames.push_back(expect_tagged("first 12-line frame", 32, 88, 12, 5));
      frames.push_back(expect_tagged("second 12-line frame", 32, 100, 12, 12));
      host_tagged_frame(40, 32, no_words);
      repeat (3) begin
        host_tagged_frame(1, 32, no_words);
      end
      host_tagged_frame(5, 32, no_words);
      repeat (2) begin
        host_tagged_frame(12, 32, no_words);
      end
      host_until_panel_done();
      tagged_summary("skipped frames", frames, 1'b1);
      read_status(status);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);
      v_front_lines = 3;
    endtask

    // RESETS
    task reset_and_check(image_t image, image_t expected, words_t packet);
      status_t status;
      host_frame(image, packet);
      play(image, expected, packet);
      host_until_panel_done();
      read_status(status);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);
    endtask

    task test_resets();
      words_t        packet = make_packet(128, 2, 180);
      status_t       status;
      mbist_status_t mbist;
      logic [255:0]  bits;
      longint        cycles;
      longint        start;

      set_host_timing(256);
      host_frame(config_b_in, packet);
      play(config_b_in, config_b_out, packet);
      host_until_panel_done();

      // rst_n alone in mid-frame. host_vsync rises during the reset and a
      // packet starts in the first host cycle after the release, so the whole
      // frame must be ignored without status bits.
      $display("resets: rst_n alone in mid-frame");
      fork
        play(config_b_in, config_b_out, packet);
        begin
          wait (host_line_number == 3);
          #(100.0 * core_period);
          @(posedge host_pclk);
          #(0.1 * core_period);
          host_abort = 1'b1;
          fork
            core_reset_pulse();
            begin
              #(4.0 * core_period);
              host_vsync = 1'b1;
            end
          join
        end
      join
      host_abort = 1'b0;
      monitor_restart();
      host_line(1'b1, packet, 0);
      host_line(1'b1, no_words);
      host_blank(v_back_lines);
      for (int y = 0; y < config_b_in.height; y++) begin
        host_line(1'b0, image_row(config_b_in, y));
      end
      host_blank(v_front_lines);
      read_status(status);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);
      expect_config(status, 1280, 12, 192);
      reset_and_check(config_b_in, config_b_out, packet);

      // jtag_trst_n alone during a shift, with frames flowing
      $display("resets: jtag_trst_n alone during a shift, with frames flowing");
      fork
        play(config_b_in, config_b_out, packet);
        begin
          bit tdo;
          tap_instruction(4'b1010);
          tck_cycle(1'b1, 1'b0, tdo);
          tck_cycle(1'b0, 1'b0, tdo);
          tck_cycle(1'b0, 1'b0, tdo);
          repeat (20) begin
            tck_cycle(1'b0, 1'b1, tdo);
          end
          jtag_trst_n = 1'b0;
          tap_state = TEST_LOGIC_RESET;
          tck_cycle(1'b0, 1'b1, tdo);
          jtag_trst_n = 1'b1;
          tck_cycle(1'b0, 1'b0, tdo);
          tap_dr(32, '0, bits);
          expect_equal("IDCODE right after jtag_trst_n", bits[31:0], IDCODE);
        end
      join
      host_until_panel_done();

      // jtag_trst_n while EXTEST holds the panel pads
      $display("resets: jtag_trst_n while EXTEST holds the panel pads");
      tap_instruction(4'b0001);
      tap_dr(57, 256'h5A5_A5A7, bits);
      monitor_on = 1'b0;
      tap_instruction(4'b0000);
      core_wait(8);
      expect_equal("panel pads under EXTEST", {panel_data, panel_vsync, panel_hsync, panel_de, panel_pclk}, 28'h5A5_A5A7);
      trst_pulse();
      tck_idle(1);
      core_wait(8);
      monitor_restart();
      play(config_b_in, config_b_out, packet);
      host_until_panel_done();

      // jtag_trst_n during an MBIST run, which goes on
      $display("resets: jtag_trst_n during an MBIST run, which goes on");
      mbist_start();
      start = tap_update_cycle;
      core_wait(3000);
      trst_pulse();
      tck_idle(1);
      mbist_wait(mbist, cycles, start);
      expect_equal("MBIST fail after jtag_trst_n during the run", mbist.failed, 0);
      if (cycles < MBIST_MIN) begin
        fail($sformatf("MBIST interrupted by jtag_trst_n ended after %0d cycles", cycles));
      end

      // rst_n during an MBIST run, which stops it
      $display("resets: rst_n during an MBIST run, which stops it");
      mbist_start();
      core_wait(3000);
      reset_in_traffic();
      core_wait(4);
      read_mbist(mbist);
      expect_equal("MBIST busy after rst_n", mbist.busy, 0);
      expect_equal("MBIST done after rst_n", mbist.done, 0);
      expect_equal("MBIST fail after rst_n", mbist.failed, 0);
      reset_and_check(config_b_in, config_b_out, packet);

      // Both at their minimum lengths, together, in traffic and during a shift
      $display("resets: both at their minimum lengths, together, in traffic and during a shift");
      fork
        play(config_b_in, config_b_out, packet);
        begin
          bit tdo;
          wait (host_line_number == 2);
          tap_instruction(4'b1010);
          tck_cycle(1'b1, 1'b0, tdo);
          tck_cycle(1'b0, 1'b0, tdo);
          tck_cycle(1'b0, 1'b0, tdo);
          repeat (10) begin
            tck_cycle(1'b0, 1'b1, tdo);
          end
          host_abort = 1'b1;
          jtag_trst_n = 1'b0;
          tap_state = TEST_LOGIC_RESET;
          fork
            core_reset_pulse();
            begin
              tck_cycle(1'b0, 1'b1, tdo);
              jtag_trst_n = 1'b1;
              tck_cycle(1'b0, 1'b0, tdo);
            end
          join
        end
      join
      host_abort = 1'b0;
      monitor_restart();
      tap_dr(32, '0, bits);
      expect_equal("IDCODE after both resets", bits[31:0], IDCODE);
      read_status(status);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);
      expect_config(status, 1280, 12, 192);
      reset_and_check(config_b_in, config_b_out, packet);
    endtask

    // RESET ACROSS CLOCK DOMAIN TRANSFERS
    task test_reset_cdc();
      words_t        packet = make_packet(128, 2, 180);
      mbist_status_t mbist;
      status_t       status;
      realtime       capture;

      set_host_timing(128);
      host_frame(config_b_in, packet);
      play(config_b_in, config_b_out, packet);
      host_until_panel_done();

      // The first word of picture line 2 is captured on the host_pclk edge at
      // capture, and Update-DR of an MBIST start falls on the same instant.
      // rst_n is then asserted in each core cycle that follows.
      for (int step = 0; step < 14; step++) begin
        tap_instruction(4'b1000);
        tap_dr_to_pause(4, 256'h1);
        fork
          host_frame(config_b_in, packet);
          begin
            wait (host_line_number == 2);
            @(host_line_start);
            capture = $realtime + (h_start + 0.5) * host_period;
            fork
              begin
                #(capture - $realtime - 2.0 * TCK_PERIOD);
                tap_dr_update();
              end
              begin
                #(capture + (step + 0.3) * core_period - $realtime);
                host_abort = 1'b1;
                core_reset_pulse();
              end
            join
          end
        join
        host_abort = 1'b0;
        monitor_restart();
        core_wait(4);
        read_mbist(mbist);
        expect_equal($sformatf("MBIST busy after rst_n at step %0d", step), mbist.busy, 0);
        expect_equal($sformatf("MBIST done after rst_n at step %0d", step), mbist.done, 0);
        core_wait(200);
        read_mbist(mbist, 1'b0);
        expect_equal($sformatf("MBIST busy 200 cycles after rst_n at step %0d", step), mbist.busy, 0);

        // A later start is taken, and rst_n stops it again
        mbist_start();
        core_wait(8);
        read_mbist(mbist);
        expect_equal($sformatf("MBIST busy after a start that follows rst_n at step %0d", step), mbist.busy, 1);
        reset_in_traffic();
        reset_and_check(config_b_in, config_b_out, packet);
      end
      read_status(status);
      expect_config(status, 128, 2, 180);
    endtask

    // TAP
    task test_tap();
      logic [255:0]  bits;
      logic [255:0]  pattern;
      logic [3:0]    captured;
      logic [56:0]   sample;
      logic [27:0]   preload;
      logic [27:0]   drive;
      mbist_status_t status;

      // IDCODE after jtag_trst_n, with a pause in the middle of the shift
      pattern = 256'h9E37_79B9_7F4A_7C15;
      tap_instruction(4'b1111);
      trst_pulse();
      tck_idle(1);
      tap_dr(32, '0, bits, 15);
      expect_equal("IDCODE after jtag_trst_n", bits[31:0], IDCODE);
      tap_reset_by_tms();
      tap_dr(32, '0, bits);
      expect_equal("IDCODE after five TMS high", bits[31:0], IDCODE);
      tap_ir(4'b1111, captured);
      tap_ir_paused(4'b0010, captured);
      expect_equal("IR capture through Pause-IR", captured, 4'b0001);
      tap_dr(32, '0, bits);
      expect_equal("IDCODE selected by its code", bits[31:0], IDCODE);

      // An instruction scan with no shift selects SAMPLE/PRELOAD, whose
      // 57 bits delay a pattern by 57 cycles
      tap_ir_unshifted();
      tap_dr(64, pattern, bits);
      expect_equal("57-bit register after an unshifted instruction scan", bits[63:57], pattern[6:0]);

      // MBIST_CTRL updates without the start bit start nothing
      tap_instruction(4'b1000);
      tap_dr_unshifted();
      tap_dr(4, 256'hE, bits);
      expect_equal("MBIST_CTRL capture", bits[3:0], 0);
      core_wait(16);
      read_mbist(status);
      expect_equal("MBIST busy after updates without the start bit", status.busy, 0);
      expect_equal("MBIST done after updates without the start bit", status.done, 0);

      // BYPASS, for its own code and an unused one
      tap_instruction(4'b1111);
      tap_dr(64, pattern, bits);
      expect_equal("BYPASS capture bit", bits[0], 0);
      expect_equal("BYPASS output, one cycle late", bits[63:1], pattern[62:0]);
      tap_instruction(4'b0101);
      tap_dr(64, pattern, bits);
      expect_equal("unused instruction 0101 output, one cycle late", bits[63:1], pattern[62:0]);

      // SAMPLE/PRELOAD in reset, where the panel pads are low
      monitor_on = 1'b0;
      @(negedge host_pclk);
      rst_n = 1'b0;
      host_de = 1'b1;
      host_hsync = 1'b0;
      host_vsync = 1'b1;
      host_data = 24'hA5C3_96;
      core_wait(4);
      preload = 28'h5A3_C96F;
      tap_instruction(4'b0001);
      tap_dr(57, {228'b0, preload}, bits);
      sample = bits[56:0];
      expect_equal("SAMPLE of the panel cells in reset", sample[27:0], 0);
      expect_equal("SAMPLE of rst_n", sample[28], 0);
      expect_equal("SAMPLE of test_mode", sample[29], 0);
      expect_equal("SAMPLE of host_de, host_hsync, host_vsync", sample[32:30], 3'b101);
      expect_equal("SAMPLE of host_data", sample[56:33], 24'hA5C396);

      // SAMPLE out of reset with other host values. No panel frame has
      // started, so the output cells other than panel_pclk capture zeros.
      rst_n = 1'b1;
      host_de = 1'b0;
      host_hsync = 1'b1;
      host_vsync = 1'b0;
      host_data = 24'h3C_695A;
      core_wait(20);
      tap_dr(57, {228'b0, preload}, bits);
      sample = bits[56:0];
      expect_equal("SAMPLE of the panel cells but panel_pclk", sample[27:1], 0);
      expect_equal("SAMPLE of rst_n", sample[28], 1);
      expect_equal("SAMPLE of host_de, host_hsync, host_vsync", sample[32:30], 3'b010);
      expect_equal("SAMPLE of host_data", sample[56:33], 24'h3C695A);

      // EXTEST drives the preloaded values, then shifted ones at Update-DR
      tap_instruction(4'b0000);
      core_wait(4);
      expect_equal("panel pads under EXTEST after PRELOAD", {panel_data, panel_vsync, panel_hsync, panel_de, panel_pclk}, preload);
      drive = 28'hA6C_3935;
      tap_dr(57, {228'b0, drive}, bits);
      expect_equal("EXTEST capture of host_data", bits[56:33], 24'h3C695A);
      expect_equal("EXTEST capture of the functional panel values", bits[27:1], 0);
      core_wait(4);
      expect_equal("panel pads under EXTEST after Update-DR", {panel_data, panel_vsync, panel_hsync, panel_de, panel_pclk}, drive);
      drive = ~drive;
      tap_dr(57, {228'b0, drive}, bits);
      core_wait(4);
      expect_equal("panel pads under EXTEST, inverted", {panel_data, panel_vsync, panel_hsync, panel_de, panel_pclk}, drive);

      // Back to functional outputs
      tap_instruction(4'b1111);
      core_wait(8);
      #(core_period / 4.0);
      begin
        bit first = panel_pclk;
        #(core_period);
        if (panel_pclk == first) begin
          fail("panel_pclk does not toggle after EXTEST ends");
        end
      end
      host_de = 1'b0;
      host_hsync = 1'b0;
      host_data = 24'h000000;

      // TDO released in every state but Shift-IR and Shift-DR
      tap_reset_by_tms();
      tck_idle(4);
      tap_instruction(4'b0010);
      $display("tap: jtag_tdo seen released on %0d TCK cycles", tdo_release_count);
    endtask

    // MBIST
    task test_mbist();
      words_t        packet = make_packet(256, 4, 192);
      mbist_status_t status;
      longint        cycles;
      longint        start;
      bit            busy;
      longint        run_low;
      longint        run_high;
      longint        run_middle;
      longint        run_edges;

      set_host_timing(256);
      host_frame(edges_in, packet);
      play(edges_in, edges_out, packet);
      host_until_panel_done();

      // Fault-free run
      mbist_start();
      start = tap_update_cycle;
      core_wait(64);
      read_mbist(status);
      expect_equal("MBIST busy after start", status.busy, 1);
      expect_equal("MBIST done during the run", status.done, 0);
      mbist_wait(status, cycles, start);
      $display("mbist: fault-free run done within %0d core cycles", cycles);
      if (cycles >= MBIST_LIMIT || cycles < MBIST_MIN) begin
        fail($sformatf("MBIST took %0d core cycles, expected %0d to %0d", cycles, MBIST_MIN, MBIST_LIMIT));
      end
      expect_equal("MBIST fail", status.failed, 0);
      for (int m = 0; m < 12; m++) begin
        expect_equal($sformatf("MBIST macro %0d done", m), status.macro_done[m], 1);
        expect_equal($sformatf("MBIST macro %0d failed", m), status.macro_failed[m], 0);
      end

      expect_equal("macro indices found in the instance paths", macros_found, 12'hFFF);

      // RUN LENGTH
      // With the Update-DR of the start just after a core_clk edge, busy reads
      // 0 from a fixed edge on. Polling brackets that edge, and further runs
      // find it by bisection with one capture each.
      mbist_start_at(core_cycles + 200);
      start = tap_update_cycle;
      tap_instruction(4'b1001);
      run_low = MBIST_MIN;
      mbist_busy_at(start + run_low, busy);
      expect_equal("MBIST busy after the shortest possible run", busy, 1);
      run_high = run_low;
      while (busy && run_high < MBIST_LIMIT) begin
        run_high += 48;
        mbist_busy_at(start + run_high, busy);
      end
      run_low = run_high - 48;
      mbist_wait(status, cycles, start);
      while (run_high - run_low > 1) begin
        run_middle = (run_low + run_high) / 2;
        mbist_start_at(core_cycles + 200);
        start = tap_update_cycle;
        tap_instruction(4'b1001);
        mbist_busy_at(start + run_middle, busy);
        if (busy) begin
          run_low = run_middle;
        end else begin
          run_high = run_middle;
        end
        mbist_wait(status, cycles, start);
      end
      run_edges = run_high;
      $display("mbist: busy reads 0 from core_clk edge %0d after the start", run_edges);

      // Stuck-at-1 in macro 7, with a second start in mid-run that must be
      // ignored, so the run ends on its own edge
      fault_enable[7] = 1'b1;
      fault_address[7] = 9'h0A5;
      fault_bit[7] = 42;
      fault_value[7] = 1'b1;
      mbist_start_at(core_cycles + 200);
      start = tap_update_cycle;
      core_wait(8000);
      mbist_start();
      tap_instruction(4'b1001);
      mbist_busy_at(start + run_edges - 48, busy);
      expect_equal("MBIST busy near the end of a run with a start in mid-run", busy, 1);
      mbist_busy_at(start + run_edges, busy);
      expect_equal("MBIST busy after one run's length with a start in mid-run", busy, 0);
      mbist_wait(status, cycles, start);
      $display("mbist: run with a stuck-at fault done within %0d core cycles", cycles);
      expect_equal("MBIST fail with a fault", status.failed, 1);
      for (int m = 0; m < 12; m++) begin
        expect_equal($sformatf("MBIST macro %0d done", m), status.macro_done[m], 1);
        expect_equal($sformatf("MBIST macro %0d failed", m), status.macro_failed[m], m == 7);
        expect_equal($sformatf("MBIST first failing address of macro %0d", m), status.macro_address[m], m == 7 ? 9'h0A5 : 0);
      end
      fault_enable[7] = 1'b0;

      // Stuck-at-1 in macro 5 that appears only once the first pass has reached
      // its final up(r0). Its reads come every cycle there and every second
      // cycle in the other elements, so an odd address fails on the other
      // phase of the cycle count.
      mbist_start_at(core_cycles + 200);
      start = tap_update_cycle;
      core_wait(int'(start + 9 * 512 + 64 - core_cycles));
      fault_enable[5] = 1'b1;
      fault_address[5] = 9'h0B5;
      fault_bit[5] = 13;
      fault_value[5] = 1'b1;
      mbist_wait(status, cycles, start);
      expect_equal("MBIST fail with a late fault in macro 5", status.failed, 1);
      for (int m = 0; m < 12; m++) begin
        expect_equal($sformatf("MBIST macro %0d failed with a late fault in macro 5", m), status.macro_failed[m], m == 5);
        expect_equal($sformatf("MBIST first failing address of macro %0d with a late fault in macro 5", m),
                     status.macro_address[m], m == 5 ? 9'h0B5 : 0);
      end
      fault_enable[5] = 1'b0;

      // START AT THE END OF A RUN
      // A start reaches the sequencer through its synchronizer two core_clk
      // edges after Update-DR. Written three edges before busy reads 0, it
      // arrives in the last busy cycle and must be ignored. One edge later it
      // arrives after the run and must be taken, which shows that the first
      // one met the last busy cycle.
      mbist_start_at(core_cycles + 200);
      start = tap_update_cycle;
      mbist_start_at(start + run_edges - 3);
      read_mbist(status);
      expect_equal("MBIST busy after a start in the last cycle of a run", status.busy, 0);
      expect_equal("MBIST done after a start in the last cycle of a run", status.done, 1);
      if (status.busy) begin
        mbist_wait(status, cycles, tap_update_cycle);
      end

      mbist_start_at(core_cycles + 200);
      start = tap_update_cycle;
      mbist_start_at(start + run_edges - 2);
      start = tap_update_cycle;
      read_mbist(status);
      expect_equal("MBIST busy after a start in the first cycle after a run", status.busy, 1);
      mbist_busy_at(start + run_edges - 48, busy);
      expect_equal("MBIST busy near the end of a run started just after another", busy, 1);
      mbist_busy_at(start + run_edges, busy);
      expect_equal("MBIST busy after one run's length from a start just after another", busy, 0);
      mbist_wait(status, cycles, start);

      // A fault in every macro, stuck-at-0 and stuck-at-1 in turn, each found
      // at its own address
      for (int m = 0; m < 12; m++) begin
        fault_enable[m] = 1'b1;
        fault_address[m] = 37 * m + 11;
        fault_bit[m] = 5 * m + 2;
        fault_value[m] = m % 2;
      end
      mbist_start();
      start = tap_update_cycle;
      mbist_wait(status, cycles, start);
      expect_equal("MBIST fail with a fault in every macro", status.failed, 1);
      for (int m = 0; m < 12; m++) begin
        expect_equal($sformatf("MBIST macro %0d failed", m), status.macro_failed[m], 1);
        expect_equal($sformatf("MBIST first failing address of macro %0d", m), status.macro_address[m], 37 * m + 11);
        fault_enable[m] = 1'b0;
      end

      // A clean run after faults clears the fail bits
      mbist_start();
      start = tap_update_cycle;
      mbist_wait(status, cycles, start);
      expect_equal("MBIST fail after a clean run", status.failed, 0);
      for (int m = 0; m < 12; m++) begin
        expect_equal($sformatf("MBIST macro %0d failed after a clean run", m), status.macro_failed[m], 0);
        expect_equal($sformatf("MBIST address of macro %0d after a clean run", m), status.macro_address[m], 0);
      end

      // The line slots are empty after a run, and the next frames are shown
      play(edges_in, edges_out, packet);
      play(edges_in, edges_out, packet);
      host_until_panel_done();
    endtask

    // TEST MODE
    // test_mode falls while rst_n is low, which is then held for its minimum
    // length. The synchronized release comes back.
    task test_mode_exit();
      int edges;
      $display("test_mode: exit during rst_n");
      monitor_on = 1'b0;
      rst_n = 1'b0;
      core_wait(2);
      test_mode = 1'b0;
      fbc_tb_pkg::test_mode_on = 1'b0;
      core_wait(8);
      expect_panel_low("in rst_n after test_mode fell");
      monitor_flush();
      reset_release(edges);
      expect_equal("core_clk edges from the release of rst_n to panel_pclk high in function mode", edges, 3);
      repeat (8) begin
        @(negedge host_pclk);
      end
      monitor_restart();
    endtask

    task test_test_mode();
      words_t        packet = make_packet(256, 4, 192);
      words_t        late_packet = make_packet(256, 20, 192);
      image_t        full_in = tall_image(config_a_in, 24);
      image_t        full_out = tall_image(config_a_out, 24);
      frame_check    check;
      mbist_status_t mbist;
      status_t       status;
      logic [255:0]  bits;
      int            edges;

      // Normal frames of 24 lines first, so that every slot is written and
      // read, and every macro output holds a word read here.
      reset_in_traffic();
      set_host_timing(256);
      host_frame(full_in, packet);
      timing_check = 1'b1;
      play(full_in, full_out, packet);
      host_until_panel_done();

      // test_mode rises while rst_n is low. The resets are not synchronized
      // in test mode, so the core leaves reset on the first core_clk edge.
      $display("test_mode: entry during rst_n");
      monitor_on = 1'b0;
      monitor_flush();
      rst_n = 1'b0;
      core_wait(2);
      test_mode = 1'b1;
      fbc_tb_pkg::test_mode_on = 1'b1;
      core_wait(8);
      expect_panel_low("in rst_n with test_mode high", 1'b1);
      reset_release(edges);
      expect_equal("core_clk edges from the release of rst_n to panel_pclk high in test mode", edges, 1);
      repeat (8) begin
        @(negedge host_pclk);
      end
      monitor_restart();

      // The host sends its syncs alone, since host_de is scan_en. Every cycle
      // is then a capture cycle and the logic runs as in function mode, but
      // no host word is taken, so no timing is latched and the panel stays
      // idle with panel_pclk running.
      idle_check = 1'b1;
      repeat (2) begin
        for (int line = 0; line < v_sync_lines; line++) begin
          host_line(1'b1, no_words);
        end
        host_blank(v_back_lines + 8 + v_front_lines);
      end
      idle_check = 1'b0;
      $display("test_mode: panel idle for %0d core cycles", idle_cycles);
      test_mode_exit();

      // Function mode again, with the macros back in service. The frames
      // are 24 lines high, since the panel takes v_active from the frame
      // before the one that it shows.
      host_frame(full_in, packet);
      play(full_in, full_out, packet);
      host_until_panel_done();
      read_status(status);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);
      expect_config(status, 256, 4, 192);

      // test_mode rises outside reset, with host_de low, while the panel is
      // still sending a frame that offset 20 holds back behind the host
      $display("test_mode: entry with the panel running");
      check = expect_frame(full_out);
      host_frame(full_in, late_packet, check);
      if (check.lines == 0 || check.lines >= full_out.height) begin
        fail($sformatf("the panel had sent %0d of %0d lines at the entry, expected a frame in progress", check.lines, full_out.height));
      end
      monitor_on = 1'b0;
      monitor_flush();
      test_mode = 1'b1;
      fbc_tb_pkg::test_mode_on = 1'b1;

      // Two panel lines of capture cycles, in which the R bits carry panel
      // pixels made from whatever the macro outputs hold
      red_count = 1'b1;
      repeat (2 * h_total) begin
        @(negedge host_pclk);
      end
      red_count = 1'b0;
      $display("test_mode: %0d core cycles of panel pixels with R bits set", red_samples);
      if (red_samples == 0) begin
        fail("the panel sent no pixel with R bits set in test mode");
      end

      // A shift burst, then zeros through every chain. The RTL panel goes on
      // with its frame, and the scan outputs must stay low all the same.
      repeat (64) begin
        @(negedge host_pclk);
        host_de = 1'b1;
        host_data = 24'(core_cycles * 24'h9E3779);
      end
      @(negedge host_pclk);
      host_data = 24'h000000;
      repeat (FLUSH_CYCLES + 8) begin
        @(negedge host_pclk);
      end
      if (scan_checks == 0) begin
        fail("the chains were not flushed with zeros");
      end

      // The TAP works as in function mode
      tap_instruction(4'b0010);
      tap_dr(32, '0, bits);
      expect_equal("IDCODE in test mode", bits[31:0], IDCODE);
      tap_instruction(4'b0001);
      tap_dr(57, '0, bits);
      expect_equal("SAMPLE of rst_n and test_mode in test mode", bits[29:28], 2'b11);
      expect_equal("SAMPLE of the scan outputs on panel_data[15:0]", bits[19:4], 0);
      repeat (4 * h_total) begin
        @(negedge host_pclk);
      end
      host_de = 1'b0;
      $display("test_mode: scan outputs checked in %0d core cycles", scan_checks);

      mbist_start();
      core_wait(64);
      read_mbist(mbist);
      expect_equal("MBIST busy after a start in test mode", mbist.busy, 0);
      expect_equal("MBIST done after a start in test mode", mbist.done, 0);
      test_mode_exit();

      // MBIST back in service
      mbist_start();
      core_wait(64);
      read_mbist(mbist);
      expect_equal("MBIST busy after a start in function mode", mbist.busy, 1);
    endtask

    // STALL
    task test_stall();
      words_t  plain  = make_packet(1280, 2, 192);
      words_t  bubble = make_packet(1280, 2, 192, 1'b1);
      status_t status;
      int      steady;
      int      stalled;

      set_host_timing(1280);
      host_frame(stall_in, plain);
      timing_check = 1'b1;
      play(stall_in, stall_out, plain);
      fork
        play(stall_in, stall_out, plain);
        begin
          wait (host_line_number == 1);
          read_status(status);
        end
      join
      steady = status.encoder_cycles > status.decoder_cycles ? status.encoder_cycles : status.decoder_cycles;

      play(stall_in, stall_out, bubble);
      fork
        play(stall_in, stall_out, bubble);
        begin
          wait (host_line_number == 1);
          read_status(status);
        end
      join
      stalled = status.encoder_cycles > status.decoder_cycles ? status.encoder_cycles : status.decoder_cycles;
      host_until_panel_done();

      $display("stall: line_cycles %0d without bubble, %0d with bubble", steady, stalled);
      if (steady > LINE_LIMIT) begin
        fail($sformatf("line_cycles without bubble is %0d, above %0d", steady, LINE_LIMIT));
      end
      if (stalled != steady + 1) begin
        fail($sformatf("line_cycles with bubble is %0d, expected one more than %0d", stalled, steady));
      end
      read_status(status);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);
      expect_config(status, 1280, 2, 192, 1'b1);
    endtask

    // LINE ORDER
    // One host stream after rst_n, with the host timing set beforehand. The
    // first frame carries the packet and is not shown. The panel frame of
    // each later frame f has shown[f - 1] active lines. A frame takes its
    // back porch from back_porches, or from v_back_lines if that is empty.
    task tagged_input(string name, int width, words_t packet, int heights[$], int back_porches[$], int shown[$],
                      output frame_check checks[$]);
      if (shown.size() != heights.size() - 1 || (back_porches.size() != 0 && back_porches.size() != heights.size())) begin
        fail($sformatf("%s: %0d host frames with %0d back porches and %0d panel frames", name, heights.size(),
                       back_porches.size(), shown.size()));
        return;
      end
      timing_check = 1'b0;
      reset_in_traffic();
      tagged_lines = 0;
      host_line_times.delete();
      checks.delete();
      host_tagged_frame(heights[0], width, packet, back_porches.size() != 0 ? back_porches[0] : -1);
      timing_check = 1'b1;
      for (int f = 1; f < heights.size(); f++) begin
        checks.push_back(expect_tagged($sformatf("%s frame %0d", name, f), width, tagged_lines, heights[f], shown[f - 1]));
        host_tagged_frame(heights[f], width, no_words, back_porches.size() != 0 ? back_porches[f] : -1);
      end
      host_until_panel_done();
    endtask

    // Counts the panel lines of one input and bounds their lag behind the
    // host. The upper bound is the 24 slots, where the panel frames keep up
    // with the host frames.
    task tagged_summary(string name, frame_check checks[$], bit lag_bounded);
      int  frames = 0;
      int  lines = 0;
      int  exact = 0;
      int  black = 0;
      int  other = 0;
      real lowest = 0.0;
      real highest = 0.0;
      foreach (checks[i]) begin
        if (checks[i].panel_start > 0.0) begin
          frames++;
        end
        if (checks[i].exact_lines != 0) begin
          if (exact == 0 || checks[i].lag_lowest < lowest) begin
            lowest = checks[i].lag_lowest;
          end
          if (exact == 0 || checks[i].lag_highest > highest) begin
            highest = checks[i].lag_highest;
          end
        end
        lines += checks[i].lines;
        exact += checks[i].exact_lines;
        black += checks[i].black_lines;
        other += checks[i].other_lines;
      end
      $display("%s: %0d panel frames for %0d host frames, %0d panel lines, %0d as sent, %0d black, %0d of other lines",
               name, frames, checks.size(), lines, exact, black, other);
      if (exact == 0) begin
        return;
      end
      $display("%s: lines shown %0.2f to %0.2f host lines after the host sent them", name, lowest, highest);
      if (lowest < 1.0) begin
        fail($sformatf("%s: a line was shown %0.2f host lines after the host sent it, expected at least 1", name, lowest));
      end
      if (lag_bounded && highest >= 24.0) begin
        fail($sformatf("%s: a line was shown %0.2f host lines after the host sent it, beyond the 24 slots", name, highest));
      end
    endtask

    task tagged_case(string name, int width, int offset, int budget, int heights[$], int back_porches[$], int shown[$],
                     bit lag_bounded, output status_t status);
      frame_check checks[$];
      tagged_input(name, width, make_packet(width, offset, budget), heights, back_porches, shown, checks);
      tagged_summary(name, checks, lag_bounded);
      read_status(status);
      $display("%s: overflow %0d, underflow %0d", name, status.overflow, status.underflow);
      expect_config(status, width, offset, budget);
    endtask

    // VERTICAL PORCH
    task test_vertical_porch();
      status_t status;

      // v_start 30 with offset 20
      h_total = 140;
      v_sync_lines = 5;
      v_back_lines = 25;
      v_front_lines = 3;
      host_period = 2.0 * core_period;
      tagged_case("vertical_porch A", 64, 20, 192, '{40, 40, 40, 40}, '{}, '{40, 40, 40}, 1'b1, status);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);

      // v_start 23 with a host 200 ppm slow, at the edge of the legal range
      v_back_lines = 18;
      host_period = 2.0 * core_period * 1.0002;
      tagged_case("vertical_porch slow host", 64, 20, 192, '{60, 60, 60, 60}, '{}, '{60, 60, 60}, 1'b1, status);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);

      // CEA-861 1280x720 vertical timing at the reset offset
      v_back_lines = 20;
      v_front_lines = 5;
      host_period = 2.0 * core_period;
      tagged_case("vertical_porch B", 64, 12, 192, '{60, 60, 60}, '{}, '{60, 60}, 1'b1, status);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);
    endtask

    // SHORT FRAMES
    task test_short_frames();
      status_t status;

      h_total = 108;
      v_sync_lines = 1;
      v_back_lines = 1;
      v_front_lines = 2;
      host_period = 2.0 * core_period;
      tagged_case("short_frames", 32, 20, 192, '{6, 6, 6, 6, 6, 6}, '{}, '{6, 6, 6, 6, 6}, 1'b1, status);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);
    endtask

    // FRAME LINES
    // A host frame shorter than its record has its line count known from the
    // next host_vsync rise. Its panel frame must then send every active line
    // that it began before that rise, and end after its own lines or after the
    // line that it was sending. A line begun within START_LATENCY core cycles
    // after the rise may go either way, since the count reaches the panel
    // through the same synchronizer as a due. A frame with missing lines must
    // also finish its closing line within two host lines of the rise. The
    // frame must be open up to its record's count (image height) so that every
    // line it sends is counted.
    task check_frame_end(frame_check frame, int lines, realtime next_vsync, int v_start);
      int      first = frame.panel_line0 + v_start;
      int      begun = 0;
      int      begun_late = 0;
      int      least;
      int      most;
      int      after_close;
      realtime close_limit = 2 * h_total * host_period + START_LATENCY * core_period;
      realtime closed;

      if (frame.panel_line0 < 0 || next_vsync == 0.0) begin
        fail($sformatf("panel frame of %s or the next host_vsync rise was not seen", frame.image.name));
        return;
      end
      while (begun < frame.image.height && first + begun < panel_line_starts.size()
             && panel_line_starts[first + begun] < next_vsync) begin
        begun++;
      end
      begun_late = begun;
      while (begun_late < frame.image.height && first + begun_late < panel_line_starts.size()
             && panel_line_starts[first + begun_late] < next_vsync + START_LATENCY * core_period) begin
        begun_late++;
      end
      least = begun > frame.host_lines ? begun : frame.host_lines;
      most = begun_late > frame.host_lines ? begun_late : frame.host_lines;
      $display("frame end: %s has %0d of %0d lines, %0d active lines begun before the next host_vsync rise, %0d panel lines",
               frame.image.name, frame.host_lines, frame.image.height, begun, frame.lines);
      if (lines < least || lines > most) begin
        fail($sformatf("the bench expects %0d lines in the panel frame of %s, but the next host_vsync rise allows %0d to %0d",
                       lines, frame.image.name, least, most));
      end
      if (frame.lines != lines) begin
        fail($sformatf("panel frame of %s ended after %0d lines, expected %0d once the next host_vsync rise came",
                       frame.image.name, frame.lines, lines));
      end

      // Closing line
      after_close = first + frame.lines + 1;
      if (frame.lines > frame.host_lines && after_close >= panel_line_starts.size()) begin
        fail($sformatf("the closing line of the panel frame of %s was not seen to end", frame.image.name));
      end else if (frame.lines > frame.host_lines) begin
        closed = panel_line_starts[after_close] - next_vsync;
        $display("frame end: the closing line of %s ended %0.2f host lines after the next host_vsync rise",
                 frame.image.name, closed / (h_total * host_period));
        if (closed > close_limit) begin
          fail($sformatf("panel frame of %s ended %0.1f ns after the next host_vsync rise, expected at most %0.1f ns",
                         frame.image.name, closed, close_limit));
        end
      end
    endtask

    task test_frame_lines();
      int         heights[$] = '{13, 5, 13, 5, 13, 13};
      int         fronts[$]  = '{2, 11, 2, 5, 2, 2};
      int         record;
      frame_check checks[$];
      status_t    status;

      // The first panel frame starts as soon as it is due, in line 7 of its
      // host frame, and a pause of half a line after that frame keeps every
      // later host line start half a panel line from the panel's line ends.
      // The panel frame of the first 5-line frame then sends its line j in
      // line 11.5 + j of its host frame. The host frame's front porch of 11
      // lines puts the next host_vsync rise in line 20, so lines 5 to 8 are
      // missing and the closing line follows line 8. The missing lines pass
      // the slots of the next frame's lines 0 to 3 before the host writes
      // them, and that frame shows the five lines of its record. The second
      // 5-line frame has a front porch of five lines, so its count comes in
      // line 14, while the panel sends its line 2, and its panel frame ends
      // after its own five lines.
      h_total = 113;
      v_sync_lines = 3;
      v_back_lines = 1;
      v_front_lines = 2;
      host_period = exact_host_period();
      timing_check = 1'b0;
      reset_in_traffic();
      tagged_lines = 0;
      host_line_times.delete();
      host_tagged_frame(13, 32, make_packet(32, 6, 173));
      timing_check = 1'b1;
      foreach (heights[f]) begin
        record = f == 0 ? 13 : heights[f - 1];
        checks.push_back(expect_tagged($sformatf("frame_lines A frame %0d", f + 1), 32, tagged_lines, heights[f], record));
        if (heights[f] < record) begin
          checks[f].lines_least = heights[f];
        end
        v_front_lines = fronts[f];
        host_tagged_frame(heights[f], 32, no_words);
        checks[f].host_start = host_vsync_time;
        if (f == 0) begin
          host_pause(h_total / 2);
        end
      end
      v_front_lines = 2;
      host_until_panel_done();
      tagged_summary("frame_lines A", checks, 1'b1);
      check_frame_end(checks[1], 9, checks[2].host_start, 4);
      check_frame_end(checks[3], 5, checks[4].host_start, 4);
      read_status(status);
      $display("frame_lines A: overflow %0d, underflow %0d", status.overflow, status.underflow);
      expect_config(status, 32, 6, 173);
      expect_sticky(status, 0, 1, 0, 0, 0, 0);

      // The next host_vsync rise tells the 6-line frame's count just before
      // its panel frame begins line 0, so that panel frame ends after line 5
      // with no missing line. The next frame's record has 6 lines, and the
      // other 24 lines of that frame are neither written nor shown.
      h_total = 92;
      v_sync_lines = 1;
      host_period = 2.0 * core_period;
      tagged_case("frame_lines B", 16, 6, 192, '{30, 30, 6, 30, 30}, '{}, '{30, 6, 6, 30}, 1'b1, status);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);

      // An 11-line frame's count comes with the next host_vsync rise near the
      // end of the panel's line 4, so its panel frame ends after line 10. No
      // frame follows the last one, so its count never becomes known and line
      // 11 of the record is missing.
      h_total = 140;
      v_sync_lines = 2;
      v_back_lines = 2;
      v_front_lines = 3;
      tagged_case("frame_lines alternating", 64, 8, 192, '{12, 11, 12, 11, 12, 11}, '{}, '{11, 11, 11, 11, 12}, 1'b1,
                  status);
      expect_sticky(status, 0, 1, 0, 0, 0, 0);
    endtask

    // OFFSET DROP
    // The packet of frame 2 lowers the offset from 16 to 4 at the first pixel
    // in line 10, when line 5 has passed, so that frame is due at the start of
    // line 11. Held back to the next frame's line 0 instead, it would lose
    // lines to overflow at this height. The long front porch ends every panel
    // frame before the next one is due, so the due alone sets each start.
    task test_offset_drop();
      int         offsets[$] = '{16, 16, 4, 4, 4};
      int         width = 32;
      int         height = 26;
      frame_check checks[$];
      status_t    status;
      realtime    host_line_time;
      realtime    panel_line_time;
      int         v_start;
      int         frame_lines;
      int         in_force;
      int         due_line;
      realtime    due;
      realtime    latest;
      realtime    lag;

      h_total = 108;
      v_sync_lines = 2;
      v_back_lines = 8;
      v_front_lines = 10;
      host_period = 2.0 * core_period;
      timing_check = 1'b0;
      reset_in_traffic();
      tagged_lines = 0;
      host_line_times.delete();
      host_tagged_frame(height, width, make_packet(width, offsets[0], 192));
      timing_check = 1'b1;
      for (int f = 1; f < offsets.size(); f++) begin
        checks.push_back(expect_tagged($sformatf("offset_drop frame %0d", f), width, tagged_lines, height, height));
        host_tagged_frame(height, width, offsets[f] != offsets[f - 1] ? make_packet(width, offsets[f], 192) : no_words);
        checks[f - 1].host_start = host_vsync_time;
      end
      host_until_panel_done();
      tagged_summary("offset_drop", checks, 1'b1);

      // Due window of each panel frame
      // The previous frame's offset holds up to the start of line v_start,
      // in which the first pixel comes, and the frame's own after it.
      host_line_time = h_total * host_period;
      panel_line_time = 2 * h_total * core_period;
      v_start = v_sync_lines + v_back_lines;
      frame_lines = v_start + height + v_front_lines;
      foreach (checks[i]) begin
        expect_equal($sformatf("lines of %s shown as sent", checks[i].image.name), checks[i].exact_lines, height);
        due_line = frame_lines;
        for (int line = frame_lines - 1; line >= 1; line--) begin
          in_force = line <= v_start ? offsets[i] : offsets[i + 1];
          if (line > in_force) begin
            due_line = line;
          end
        end
        due = due_line * host_line_time;
        latest = due + panel_line_time + START_LATENCY * core_period;
        lag = checks[i].panel_start - checks[i].host_start;
        $display("offset_drop: panel frame %0d at offset %0d starts %0.3f panel lines after host line %0d began",
                 i + 1, offsets[i + 1], (lag - due) / panel_line_time, due_line);
        if (checks[i].panel_start == 0.0 || lag < due || lag > latest) begin
          fail($sformatf("panel frame of %s starts %0.1f ns after host_vsync, expected %0.1f to %0.1f ns",
                         checks[i].image.name, lag, due, latest));
        end
      end

      read_status(status);
      $display("offset_drop: overflow %0d, underflow %0d", status.overflow, status.underflow);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);
      expect_config(status, width, offsets[offsets.size() - 1], 192);
    endtask

    // FRAME STARTS AND LAG
    // A panel frame starts at the end of the first panel line that ends once
    // the frame is due and the previous panel frame has ended, or at once for
    // the first frame after rst_n. The frame is due at the host_hsync rise of
    // its line offset + 1. A panel frame ends after v_start lines, its active
    // lines (no more than its host frame has) and one closing line. Where the
    // due sets the start, every line is shown offset + 1 to offset + 2 host
    // lines after the host sent it, plus the start latency. The wait for a
    // line end is one panel line of the frame before. After a drop of the
    // line length the panel's lines follow the host's from its line 1, which
    // comes before the due, down to h_start + width + 16 of the frame before.
    // The wait is then one line of the larger of the two, with a clock for
    // the measure's rounding. Lines that follow a drop go out sooner by the
    // clocks that the lines before them lost, so the bound holds with those
    // clocks added back. Frames before first_timed are not checked and only
    // set the end for the frame after them.
    task frame_timing(string name, frame_check checks[$], int offset, int v_start, int first_timed = 0);
      frame_check frame;
      frame_check previous;
      realtime    due;
      realtime    ended;
      realtime    earliest;
      realtime    latest;
      realtime    late_due;
      real        margin;
      real        line_wait;
      int         wait_clocks;
      int         floor_clocks;
      int         active;
      int         end_line;
      bit         due_sets;
      string      limit;

      foreach (checks[i]) begin
        frame = checks[i];
        if (i < first_timed) begin
          continue;
        end
        due = host_line_starts[frame.host_line0 + offset + 1];
        late_due = due + START_LATENCY * core_period;
        due_sets = 1'b1;
        earliest = due;
        latest = late_due;
        line_wait = 1.0;
        if (i != 0) begin
          previous = checks[i - 1];
          if (previous.panel_line0 < 0) begin
            continue;
          end
          wait_clocks = previous.line_total;
          if (previous.line_total > frame.line_total + 1) begin
            floor_clocks = h_start + previous.image.width + 16;
            wait_clocks = frame.line_total + 1 > floor_clocks ? frame.line_total + 1 : floor_clocks;
          end
          if (wait_clocks > frame.line_total) begin
            line_wait = real'(wait_clocks) / real'(frame.line_total);
          end
          active = previous.lines_least >= 0 ? previous.lines_least : previous.image.height;
          end_line = previous.panel_line0 + v_start + active + 1;
          if (end_line >= panel_line_starts.size()) begin
            fail($sformatf("%s: the panel frame of %s did not end", name, previous.image.name));
            continue;
          end
          ended = panel_line_starts[end_line];
          due_sets = late_due > ended;
          earliest = due > ended ? due : ended;
          latest = due_sets ? late_due + 2 * wait_clocks * core_period : ended + core_period;
        end
        if (frame.panel_line0 < 0) begin
          fail($sformatf("%s: the panel frame of %s never started", name, frame.image.name));
          continue;
        end

        margin = START_LATENCY * core_period / (frame.line_total * host_period);
        limit = due_sets ? "its due" : "the end of the frame before";
        $display("%s: frame %0d starts %0.3f panel lines after %s, %0d lines, %0d as sent, %0d black, lag %0.2f to %0.2f host lines",
                 name, i + 1, (frame.panel_start - earliest) / (2 * frame.line_total * core_period), limit,
                 frame.lines, frame.exact_lines, frame.black_lines, frame.lag_lowest, frame.lag_highest);
        if (frame.short_clocks != 0) begin
          $display("%s: frame %0d lost %0d clocks in its lines with DE, lag %0.2f to %0.2f host lines with them added back",
                   name, i + 1, frame.short_clocks, frame.kept_lowest, frame.kept_highest);
        end
        if (frame.panel_start < earliest || frame.panel_start > latest) begin
          fail($sformatf("%s: the panel frame of %s starts %0.1f ns after its due, expected %0.1f to %0.1f ns",
                         name, frame.image.name, frame.panel_start - due, earliest - due, latest - due));
        end
        if (due_sets && frame.exact_lines != 0
            && (frame.kept_lowest < offset + 1 || frame.kept_highest > offset + 1 + line_wait + margin)) begin
          fail($sformatf("%s: lines of %s shown %0.2f to %0.2f host lines after the host sent them, with the short clocks added back, expected %0d to %0.2f",
                         name, frame.image.name, frame.kept_lowest, frame.kept_highest, offset + 1, offset + 1 + line_wait));
        end
      end
    endtask

    // One host stream after rst_n in which width, line length and, if syncs
    // is not empty, the hsync width can change from frame to frame, with a
    // packet in each frame of a new width. A host frame shorter than the one
    // before may have up to missing_allowed black lines after its own in its
    // panel frame.
    task timed_input(string name, int offset, int widths[$], int totals[$], int syncs[$], int heights[$],
                     int missing_allowed, output frame_check checks[$]);
      frame_check check;
      words_t     packet;
      int         panel_lines;

      timing_check = 1'b0;
      reset_in_traffic();
      tagged_lines = 0;
      host_line_times.delete();
      host_line_starts.delete();
      panel_line_starts.delete();
      checks.delete();
      h_total = totals[0];
      if (syncs.size() != 0) begin
        h_sync = syncs[0];
      end
      host_tagged_frame(heights[0], widths[0], make_packet(widths[0], offset, 192));

      timing_check = 1'b1;
      for (int f = 1; f < heights.size(); f++) begin
        panel_lines = heights[f - 1];
        if (heights[f] + missing_allowed < panel_lines) begin
          panel_lines = heights[f] + missing_allowed;
        end
        check = expect_tagged($sformatf("%s frame %0d", name, f), widths[f], tagged_lines, heights[f], panel_lines);
        check.lines_least = heights[f] < heights[f - 1] ? heights[f] : heights[f - 1];
        check.line_total = totals[f];
        check.vsync_total = totals[f] == totals[f - 1] ? v_sync_lines * totals[f] : -1;
        check.host_line0 = host_line_starts.size();
        checks.push_back(check);
        packet = widths[f] != widths[f - 1] ? make_packet(widths[f], offset, 192) : no_words;
        h_total = totals[f];
        if (syncs.size() != 0) begin
          check.h_sync_free = syncs[f] != syncs[f - 1];
          h_sync = syncs[f];
        end
        host_tagged_frame(heights[f], widths[f], packet);
      end
      host_until_panel_done();
    endtask

    // LINE TIMING
    // At v_start 10 every frame is due before its first pixel and starts
    // early, so the frame of a new line length starts before its record.
    task line_timing_case(string name, int offset, int widths[$], int totals[$], int heights[$]);
      frame_check checks[$];
      status_t    status;
      int         test_base = error_base;

      // Errors are listed up to the limit for each case
      error_base = errors;
      timed_input(name, offset, widths, totals, '{}, heights, 0, checks);
      tagged_summary(name, checks, 1'b1);
      frame_timing(name, checks, offset, v_sync_lines + v_back_lines);
      read_status(status);
      $display("%s: overflow %0d, underflow %0d", name, status.overflow, status.underflow);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);
      expect_config(status, widths[widths.size() - 1], offset, 192);
      error_base = test_base;
    endtask

    task test_line_timing();
      v_sync_lines = 2;
      v_back_lines = 8;
      v_front_lines = 2;
      host_period = exact_host_period();
      line_timing_case("line_timing A", 4, '{64, 64, 64, 256, 256, 256}, '{140, 140, 140, 320, 320, 320},
                       '{20, 20, 20, 20, 20, 20});
      line_timing_case("line_timing B", 8, '{16, 16, 16, 96, 96, 96}, '{74, 74, 74, 152, 152, 152},
                       '{20, 20, 20, 20, 20, 20});

      // The last frame of long lines follows the host's drop to 140 clocks
      // only down to 312, h_start + width + 16 of its 256-pixel lines. Its
      // panel frame still ends about nine short host lines into the next
      // frame, so the next frames start when the one before ends, and the lag
      // falls by a line with every frame.
      line_timing_case("line_timing C", 4, '{256, 256, 256, 64, 64, 64}, '{320, 320, 320, 140, 140, 140},
                       '{40, 40, 40, 40, 40, 40});
    endtask

    // SHORT AFTER LONG
    // The panel frame of the first 40-line frame learns its length from the
    // next frame's first pixel, which comes in about the panel line after
    // its last active line. That line may go out black and then closes the
    // frame.
    task test_short_after_long();
      frame_check checks[$];
      status_t    status;

      v_sync_lines = 1;
      v_back_lines = 2;
      v_front_lines = 2;
      host_period = exact_host_period();
      timed_input("short_after_long", 4, '{32, 32, 32, 32, 32, 32}, '{96, 96, 96, 96, 96, 96}, '{},
                  '{120, 120, 40, 40, 40, 40}, 1, checks);
      tagged_summary("short_after_long", checks, 1'b1);
      frame_timing("short_after_long", checks, 4, v_sync_lines + v_back_lines);
      read_status(status);
      $display("short_after_long: %0d black lines after the 40-line frame, overflow %0d, underflow %0d",
               checks[1].black_lines, status.overflow, status.underflow);
      expect_sticky(status, 0, checks[1].black_lines != 0, 0, 0, 0, 0);
      expect_config(status, 32, 4, 192);
    endtask

    // SOF START
    // Every frame is due at its line 2, which holds its first pixel. A pause
    // of one host cycle before a frame moves the host's lines two core cycles
    // later against the panel's, so the panel line end walks back across the
    // cycle in which the frame's first word reaches the line buffer. The
    // ports do not show that cycle. On the RTL a line end in it is followed
    // by a panel_hsync rise SOF_HSYNC_LOW to SOF_HSYNC_HIGH core cycles after
    // the host drives the first pixel (host_pclk exactly core_clk/2, this
    // bench's phase). Both the line end and the first word fall in cycles at
    // whose end panel_pclk rises, so a walk in steps of two cycles from
    // beyond that window to before it meets the first word once.
    task host_pause(int cycles);
      repeat (cycles) begin
        @(negedge host_pclk);
      end
    endtask

    task test_sof_start();
      int         pauses[$] = '{0, 79, 1, 1, 1, 1, 1, 1, 1, 1, 1};
      frame_check checks[$];
      frame_check check;
      realtime    first_pixel[$];
      int         hsync_after[$];
      int         k;
      bit         steady = 1'b1;
      status_t    status;

      h_total = 156;
      v_sync_lines = 2;
      v_back_lines = 0;
      v_front_lines = 3;
      host_period = exact_host_period();
      timing_check = 1'b0;
      reset_in_traffic();
      tagged_lines = 0;
      host_line_times.delete();
      host_line_starts.delete();
      panel_line_starts.delete();
      host_tagged_frame(6, 64, make_packet(64, 1, 192));

      timing_check = 1'b1;
      foreach (pauses[f]) begin
        host_pause(pauses[f]);
        check = expect_tagged($sformatf("sof_start frame %0d", f + 1), 64, tagged_lines, 6, 6);
        check.line_total = h_total;
        check.host_line0 = host_line_starts.size();
        checks.push_back(check);
        host_tagged_frame(6, 64, no_words);
        first_pixel.push_back(host_line_times[tagged_lines - 6]);
      end
      host_until_panel_done();
      tagged_summary("sof_start", checks, 1'b1);
      frame_timing("sof_start", checks, 1, 2);

      // Walk of the line end
      foreach (first_pixel[f]) begin
        k = 0;
        while (k < panel_line_starts.size() && panel_line_starts[k] < first_pixel[f]) begin
          k++;
        end
        hsync_after.push_back(k < panel_line_starts.size() ? int'($floor((panel_line_starts[k] - first_pixel[f]) / core_period)) : -1);
        $display("sof_start: frame %0d, first panel_hsync rise %0d core cycles after the first pixel", f + 1, hsync_after[f]);
        if (f >= 2 && hsync_after[f] != hsync_after[f - 1] - 2) begin
          steady = 1'b0;
        end
      end
      if (!steady || hsync_after[1] < SOF_HSYNC_HIGH + 2 || hsync_after[hsync_after.size() - 1] > SOF_HSYNC_LOW - 2) begin
        fail($sformatf("sof_start: the panel_hsync rises did not walk from %0d to %0d core cycles after the first pixel in steps of two, so no line end surely met a first word",
                       SOF_HSYNC_HIGH + 2, SOF_HSYNC_LOW - 2));
      end

      read_status(status);
      $display("sof_start: overflow %0d, underflow %0d", status.overflow, status.underflow);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);
    endtask

    // COUNT AT LINE 0
    // The line count of a host frame is known from the host's next line 0. A
    // panel frame that has passed that count by then ends after the line in
    // progress, or after the next one where the count comes at a line end.
    // The tail is the host lines from a frame's last line to the next line 0.
    task missing_limit(string name, frame_check checks[$], int heights[$], int v_start, int tail);
      frame_check frame;
      realtime    count_time;
      int         next_line0;
      int         line;
      int         most;

      foreach (checks[i]) begin
        frame = checks[i];
        if (heights[i + 1] >= heights[i] || frame.panel_line0 < 0) begin
          continue;
        end
        next_line0 = frame.host_line0 + v_start + heights[i + 1] + tail;
        if (next_line0 >= host_line_starts.size()) begin
          fail($sformatf("%s: no host line 0 after %s", name, frame.image.name));
          continue;
        end
        count_time = host_line_starts[next_line0];
        line = frame.panel_line0;
        while (line + 1 < panel_line_starts.size() && panel_line_starts[line + 1] <= count_time) begin
          line++;
        end
        line = line - frame.panel_line0 - v_start;
        most = line + 2 > heights[i + 1] ? line + 2 : heights[i + 1];
        $display("%s: %s has %0d active lines for %0d host lines, active line %0d in progress at the next line 0",
                 name, frame.image.name, frame.lines, heights[i + 1], line);
        if (frame.lines > most) begin
          fail($sformatf("%s: the panel frame of %s sent %0d active lines, expected at most %0d", name,
                         frame.image.name, frame.lines, most));
        end
      end
    endtask

    // Frames of 120 lines, then of 40, on a back porch longer than the
    // offset. Every frame starts early, and the first 40-line frame's record
    // has 120 lines.
    task long_porch_case(string name, int offset, int back);
      int         heights[$] = '{120, 120, 40, 40, 40, 40, 40};
      int         widths[$] = '{64, 64, 64, 64, 64, 64, 64};
      int         totals[$] = '{140, 140, 140, 140, 140, 140, 140};
      frame_check checks[$];
      status_t    status;
      int         black = 0;
      real        margin;
      int         test_base = error_base;

      error_base = errors;
      v_back_lines = back;
      timed_input(name, offset, widths, totals, '{}, heights, 120, checks);
      tagged_summary(name, checks, 1'b1);
      missing_limit(name, checks, heights, v_sync_lines + v_back_lines, v_front_lines);

      // Lag of every frame
      foreach (checks[i]) begin
        margin = START_LATENCY * core_period / (checks[i].line_total * host_period);
        black += checks[i].black_lines;
        $display("%s: frame %0d, %0d lines, %0d as sent, %0d black, lag %0.2f to %0.2f host lines", name, i + 1,
                 checks[i].lines, checks[i].exact_lines, checks[i].black_lines, checks[i].lag_lowest,
                 checks[i].lag_highest);
        if (checks[i].exact_lines != 0
            && (checks[i].lag_lowest < offset + 1 || checks[i].lag_highest > offset + 2 + margin)) begin
          fail($sformatf("%s: lines of %s shown %0.2f to %0.2f host lines after the host sent them, expected %0d to %0d",
                         name, checks[i].image.name, checks[i].lag_lowest, checks[i].lag_highest, offset + 1,
                         offset + 2));
        end
      end

      read_status(status);
      $display("%s: %0d black lines, overflow %0d, underflow %0d", name, black, status.overflow, status.underflow);
      expect_sticky(status, 0, black != 0, 0, 0, 0, 0);
      expect_config(status, 64, offset, 192);
      error_base = test_base;
    endtask

    task test_long_porch();
      h_total = 140;
      h_sync = 8;
      h_start = 40;
      v_sync_lines = 5;
      v_front_lines = 2;
      host_period = exact_host_period();
      long_porch_case("long_porch A", 4, 25);
      long_porch_case("long_porch B", 12, 20);
    endtask

    // EARLY HSYNC
    // Every frame starts early on the hsync width of the frame before, and
    // the width alternates between 2 and 240 clocks, so a record can come
    // while a line's hsync pulse of either width is still due to end. Every
    // panel line must start with one pulse of a legal width, so panel_hsync
    // never rises sooner than the shortest line after its last rise. The
    // line lengths are fixed draws between 330 and 410 clocks. A frame that
    // follows the next frame's shorter lines stays in that range, since 330
    // is h_start + width + 16.
    task test_early_hsync();
      int         totals[$] = '{330, 339, 357, 348, 368, 360, 393, 333};
      int         widths[$];
      int         syncs[$];
      int         heights[$];
      frame_check checks[$];
      status_t    status;

      foreach (totals[f]) begin
        widths.push_back(64);
        syncs.push_back(f % 2 == 1 ? 240 : 2);
        heights.push_back(12);
      end
      h_start = 250;
      v_sync_lines = 2;
      v_back_lines = 8;
      v_front_lines = 2;
      host_period = exact_host_period();
      hsync_widths = '{2, 240};
      line_least = 330;
      line_most = 410;
      hsync_lines = 0;
      timed_input("early_hsync", 4, widths, totals, syncs, heights, 0, checks);
      tagged_summary("early_hsync", checks, 1'b1);
      frame_timing("early_hsync", checks, 4, v_sync_lines + v_back_lines);
      read_status(status);
      $display("early_hsync: %0d panel lines checked, overflow %0d, underflow %0d", hsync_lines, status.overflow,
               status.underflow);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);
      expect_config(status, 64, 4, 192);
      hsync_widths.delete();
      h_sync = 8;
      h_start = 40;
    endtask

    // CLOSING VSYNC
    // host_vsync rises in cycle 6 of the line before line 0 and falls in
    // cycle 6 of the first picture line, so the record has v_sync 3 and
    // v_start 2, and the last vsync line of a panel frame is its first
    // active line. A panel frame that ends at its own count after that line
    // must still drop panel_vsync after three lines.
    task host_late_vsync_frame(int lines, int width, words_t packet, frame_check check);
      host_line(1'b1, packet, -1, VSYNC_CYCLE);
      if (check != null) begin
        check.host_line0 = host_line_starts.size();
      end
      host_line(1'b1, no_words);
      host_line(1'b1, no_words);
      for (int y = 0; y < lines; y++) begin
        host_line_number = y;
        host_line(1'b0, tagged_row(tagged_lines, width), -1, VSYNC_CYCLE);
        host_line_times[tagged_lines] = host_de_time;
        tagged_lines++;
      end
      host_line_number = -1;
      host_blank(v_front_lines);
    endtask

    task test_closing_vsync();
      int         heights[$] = '{3, 3, 1, 10, 1, 10};
      frame_check checks[$];
      frame_check check;
      status_t    status;
      int         black = 0;

      h_total = 98;
      h_sync = 21;
      h_start = 40;
      v_sync_lines = 3;
      v_front_lines = 2;
      host_period = exact_host_period();
      timing_check = 1'b0;
      reset_in_traffic();
      tagged_lines = 0;
      host_line_times.delete();
      host_line_starts.delete();
      panel_line_starts.delete();
      vsync_line_limit = 3;
      vsync_frames = 0;
      host_late_vsync_frame(heights[0], 32, make_packet(32, 8, 192), null);

      timing_check = 1'b1;
      for (int f = 1; f < heights.size(); f++) begin
        check = expect_tagged($sformatf("closing_vsync frame %0d", f), 32, tagged_lines, heights[f], heights[f - 1]);
        check.lines_least = heights[f] < heights[f - 1] ? heights[f] : heights[f - 1];
        checks.push_back(check);
        host_late_vsync_frame(heights[f], 32, no_words, check);
      end
      host_until_panel_done();
      tagged_summary("closing_vsync", checks, 1'b1);
      foreach (checks[i]) begin
        black += checks[i].black_lines;
      end

      read_status(status);
      $display("closing_vsync: %0d panel frames under the vsync check, %0d black lines, overflow %0d, underflow %0d",
               vsync_frames, black, status.overflow, status.underflow);
      if (vsync_frames < checks.size()) begin
        fail($sformatf("closing_vsync: panel_vsync fell in %0d panel frames, expected at least %0d", vsync_frames,
                       checks.size()));
      end
      expect_sticky(status, 0, black != 0, 0, 0, 0, 0);
      expect_config(status, 32, 8, 192);
      vsync_line_limit = 0;
      h_sync = 8;
    endtask

    // RECORD LOAD AT A LINE END
    // Every frame starts early and loads its record with its first word, and
    // the hsync width alternates between 24 and 8 from frame to frame. The
    // first word of row 3 of config_b comes in a cycle at whose end
    // panel_pclk falls, so the record load that follows comes in a cycle that
    // can end a panel line. The first panel frame sets the panel's line phase.
    // A pause of 118 host cycles before the second frame and of one before
    // each later frame then moves the load from the clock before a line end
    // to the line end and on to clock 0 of the next line. Each panel_hsync
    // pulse must have the width of the newest record loaded when it rises,
    // and the rise after a line end in the load cycle comes LOAD_HSYNC core
    // cycles after the frame's first pixel.
    // Reset starts at a host_pclk edge and the host runs at exactly
    // core_clk/2, so that count of core cycles does not depend on the phase
    // between the clocks that earlier tests left.
    task test_load_at_line_end();
      int         pauses[$] = '{0, 118, 1, 1};
      int         syncs[$];
      longint     first_pixel[$];
      image_t     row_in = image_rows(config_b_in, 3, 1);
      image_t     row_out = image_rows(config_b_out, 3, 1);
      frame_check check;
      longint     cycles_after;
      int         newest;
      int         wrong = 0;
      int         loads_met = 0;
      status_t    status;

      h_total = 192;
      h_sync = 8;
      h_start = 40;
      v_sync_lines = 2;
      v_back_lines = 2;
      v_front_lines = 2;
      host_period = exact_host_period();
      timing_check = 1'b0;
      @(negedge host_pclk);
      reset_in_traffic();
      hsync_pulse_cycles.delete();
      hsync_pulse_widths.delete();
      hsync_widths = '{8, 24};
      line_least = h_total;
      line_most = h_total;
      hsync_lines = 0;
      host_frame(row_in, make_packet(128, 1, 180));
      syncs.push_back(h_sync);
      first_pixel.push_back(host_de_cycle);

      timing_check = 1'b1;
      foreach (pauses[f]) begin
        host_pause(pauses[f]);
        h_sync = f % 2 == 0 ? 24 : 8;
        check = expect_frame(row_out);
        check.line_total = h_total;
        check.h_sync_free = 1'b1;
        host_frame(row_in, no_words);
        syncs.push_back(h_sync);
        first_pixel.push_back(host_de_cycle);
      end
      host_until_panel_done();

      // Width of every pulse
      foreach (hsync_pulse_cycles[i]) begin
        newest = -1;
        foreach (first_pixel[f]) begin
          cycles_after = hsync_pulse_cycles[i] - first_pixel[f];
          if (cycles_after >= LOAD_HSYNC) begin
            newest = f;
          end
          if (f != 0 && cycles_after == LOAD_HSYNC) begin
            loads_met++;
          end
          if (f != 0 && cycles_after >= LOAD_HSYNC && cycles_after < LOAD_HSYNC + 2 * h_total) begin
            $display("load_at_line_end: frame %0d, first panel_hsync rise on its record %0d core cycles after its first pixel, %0d clocks wide",
                     f, cycles_after, hsync_pulse_widths[i]);
          end
        end
        if (newest >= 0 && hsync_pulse_widths[i] != syncs[newest]) begin
          wrong++;
          if (wrong <= 3) begin
            fail($sformatf("load_at_line_end: the panel_hsync pulse %0d core cycles after the first pixel of frame %0d is %0d clocks wide, expected %0d",
                           hsync_pulse_cycles[i] - first_pixel[newest], newest, hsync_pulse_widths[i], syncs[newest]));
          end
        end
      end
      if (wrong > 3) begin
        fail($sformatf("load_at_line_end: %0d more panel_hsync pulses of the wrong width", wrong - 3));
      end

      // A line end met a load
      $display("load_at_line_end: %0d panel_hsync pulses, %0d under the line checks, %0d at a line end in a load cycle",
               hsync_pulse_cycles.size(), hsync_lines, loads_met);
      if (loads_met == 0) begin
        fail($sformatf("load_at_line_end: no panel_hsync rose %0d core cycles after a first pixel, so no line end met a record load",
                       LOAD_HSYNC));
      end

      read_status(status);
      $display("load_at_line_end: overflow %0d, underflow %0d", status.overflow, status.underflow);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);
      expect_config(status, 128, 1, 180);
      hsync_widths.delete();
      h_sync = 8;
    endtask

    // LINE DROP
    // Host frames 0 and 1 have lines of long_total clocks and frames 2 to 5
    // lines of 100. Every frame has 44 lines (v_sync 1, v_start 2, v_active
    // 40 and a front porch of 2) and a packet in line 0. When frame 2 begins,
    // the panel frame of frame 1 has at most offset + 1 lines left. The core
    // has measured the new length by the start of frame 2's line 1, and the
    // panel sends the rest of those lines at that length. That panel frame
    // thus ends within offset + 2 short lines of frame 2's line 0, and frame
    // 2, due at its line offset + 1, shows its lines offset + 1 to offset + 2
    // of its own lines after the host sent them. The lines left of frame 1
    // go out sooner than its own lines, so their lag is checked with the
    // clocks that they lost added back, and the later frames start on their
    // due.
    task line_drop_case(string name, int long_total, int offset);
      int         short_total = 100;
      words_t     packet = make_packet(32, offset, 192);
      frame_check checks[$];
      frame_check check;
      status_t    status;
      real        margin;
      int         test_base = error_base;

      error_base = errors;
      h_sync = 8;
      h_start = 40;
      v_sync_lines = 1;
      v_back_lines = 1;
      v_front_lines = 2;
      host_period = exact_host_period();
      timing_check = 1'b0;
      reset_in_traffic();
      tagged_lines = 0;
      host_line_times.delete();
      host_line_starts.delete();
      panel_line_starts.delete();
      h_total = long_total;
      host_tagged_frame(40, 32, packet);

      timing_check = 1'b1;
      for (int f = 1; f <= 5; f++) begin
        check = expect_tagged($sformatf("%s frame %0d", name, f), 32, tagged_lines, 40, 40);
        check.line_total = f == 1 ? long_total : short_total;
        check.vsync_total = v_sync_lines * check.line_total;
        check.host_line0 = host_line_starts.size();
        checks.push_back(check);
        h_total = check.line_total;
        host_tagged_frame(40, 32, packet);
        check.host_start = host_vsync_time;
      end
      host_until_panel_done();
      tagged_summary(name, checks, 1'b1);
      frame_timing(name, checks, offset, v_sync_lines + v_back_lines);

      // Lines and lag of every frame
      // Lag is counted in host lines of the frame's own length, and the start
      // in host_pclk cycles from host frame 1's host_vsync rise.
      foreach (checks[i]) begin
        if (checks[i].panel_start > 0.0) begin
          $display("%s: frame %0d starts %0.0f host cycles after frame 1's host_vsync, %0d of 40 lines as sent, lag %0.2f to %0.2f host lines",
                   name, i + 1, (checks[i].panel_start - checks[0].host_start) / host_period, checks[i].exact_lines,
                   checks[i].lag_lowest, checks[i].lag_highest);
        end
        expect_equal($sformatf("lines of %s shown as sent", checks[i].image.name), checks[i].exact_lines, 40);
      end
      margin = START_LATENCY * core_period / (short_total * host_period);
      if (checks[1].exact_lines != 0
          && (checks[1].lag_lowest < offset + 1 || checks[1].lag_highest > offset + 2 + margin)) begin
        fail($sformatf("%s: lines of %s shown %0.2f to %0.2f host lines after the host sent them, expected %0d to %0d",
                       name, checks[1].image.name, checks[1].lag_lowest, checks[1].lag_highest, offset + 1, offset + 2));
      end

      read_status(status);
      $display("%s: overflow %0d, underflow %0d", name, status.overflow, status.underflow);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);
      expect_config(status, 32, offset, 192);
      error_base = test_base;
    endtask

    task test_line_drop();
      line_drop_case("line_drop A", 400, 12);
      line_drop_case("line_drop B", 200, 20);
    endtask

    // LINE DROP BELOW THE FLOOR
    // Host frames 0 and 1 have long lines and frames 2 to 6 short lines of a
    // narrower width, below h_start + width + 16 of frame 1. Every frame has
    // v_sync 1, v_start 2 and 40 lines, with a packet in line 0. The lines
    // left of frame 1's panel frame last no less than that floor, so frame 2
    // starts late and may lose lines beyond the buffer, which go out black
    // with underflow. From frame 3 on every frame starts on its due and shows
    // every line as sent, offset + 1 to offset + 2 host lines after the host
    // sent it.
    task line_drop_below_case(string name, int long_width, int long_total, int short_width, int short_total,
                              int front_lines);
      int         offset = 20;
      int         width;
      frame_check checks[$];
      frame_check check;
      status_t    status;
      real        margin;
      int         test_base = error_base;

      error_base = errors;
      h_sync = 8;
      h_start = 40;
      v_sync_lines = 1;
      v_back_lines = 1;
      v_front_lines = front_lines;
      host_period = exact_host_period();
      timing_check = 1'b0;
      reset_in_traffic();
      tagged_lines = 0;
      host_line_times.delete();
      host_line_starts.delete();
      panel_line_starts.delete();
      h_total = long_total;
      host_tagged_frame(40, long_width, make_packet(long_width, offset, 192));

      // Frame 2 may end after any line, so frame 3 is timed from its due
      timing_check = 1'b1;
      for (int f = 1; f <= 6; f++) begin
        width = f == 1 ? long_width : short_width;
        check = expect_tagged($sformatf("%s frame %0d", name, f), width, tagged_lines, 40, 40);
        check.line_total = f == 1 ? long_total : short_total;
        check.vsync_total = v_sync_lines * check.line_total;
        check.host_line0 = host_line_starts.size();
        if (f == 2) begin
          check.black_allowed = 1'b1;
          check.lines_least = 0;
        end
        checks.push_back(check);
        h_total = check.line_total;
        host_tagged_frame(40, width, make_packet(width, offset, 192));
        check.host_start = host_vsync_time;
      end
      host_until_panel_done();
      tagged_summary(name, checks, 1'b0);
      frame_timing(name, checks, offset, v_sync_lines + v_back_lines, 2);

      // Start and lines of every frame
      // The start is counted in host lines of the frame's own length from its
      // host_vsync rise.
      margin = START_LATENCY * core_period / (short_total * host_period);
      foreach (checks[i]) begin
        if (checks[i].panel_start > 0.0) begin
          $display("%s: frame %0d starts %0.2f host lines after its host_vsync, %0d of 40 lines as sent, %0d black, lag %0.2f to %0.2f host lines",
                   name, i + 1, (checks[i].panel_start - checks[i].host_start) / (checks[i].line_total * host_period),
                   checks[i].exact_lines, checks[i].black_lines, checks[i].lag_lowest, checks[i].lag_highest);
        end
        if (i == 1) begin
          continue;
        end
        expect_equal($sformatf("lines of %s shown as sent", checks[i].image.name), checks[i].exact_lines, 40);
        if (i >= 2 && checks[i].exact_lines != 0
            && (checks[i].lag_lowest < offset + 1 || checks[i].lag_highest > offset + 2 + margin)) begin
          fail($sformatf("%s: lines of %s shown %0.2f to %0.2f host lines after the host sent them, expected %0d to %0d",
                         name, checks[i].image.name, checks[i].lag_lowest, checks[i].lag_highest, offset + 1, offset + 2));
        end
      end

      // Only frame 2 may lose lines
      read_status(status);
      $display("%s: overflow %0d, underflow %0d", name, status.overflow, status.underflow);
      if (checks[1].black_lines != 0 && !status.underflow) begin
        fail($sformatf("%s: %0d black lines in %s without underflow", name, checks[1].black_lines, checks[1].image.name));
      end
      expect_sticky(status, status.overflow, status.underflow, 0, 0, 0, 0);
      expect_config(status, short_width, offset, 192);
      error_base = test_base;
    endtask

    task test_line_drop_below();
      line_drop_below_case("line_drop_below A", 144, 200, 32, 100, 2);
      line_drop_below_case("line_drop_below B", 1280, 1400, 640, 700, 3);
    endtask

    // OFFSET FALL
    // Host frames 0 and 1 run at a high offset and the packet of frame 2
    // lowers it. Every frame has 40 lines of 100 clocks, v_sync 1, v_start 2
    // and a front porch of two lines. Frame 1's panel frame ends about
    // high_offset lines into host frame 2, long after frame 2 fell due, but
    // the buffer still holds frame 2's lines, so its panel frame must run to
    // its end. Each later frame starts when the one before ends, one line
    // closer to its host frame than the one before, and shows every line as
    // sent within the 24 slots.
    task offset_fall_case(string name, int high_offset, int low_offset);
      int         offset;
      frame_check checks[$];
      frame_check check;
      status_t    status;
      real        margin;
      int         test_base = error_base;

      error_base = errors;
      h_sync = 8;
      h_start = 40;
      v_sync_lines = 1;
      v_back_lines = 1;
      v_front_lines = 2;
      host_period = exact_host_period();
      timing_check = 1'b0;
      reset_in_traffic();
      tagged_lines = 0;
      host_line_times.delete();
      host_line_starts.delete();
      panel_line_starts.delete();
      h_total = 100;
      host_tagged_frame(40, 32, make_packet(32, high_offset, 192));

      timing_check = 1'b1;
      for (int f = 1; f <= 5; f++) begin
        offset = f < 2 ? high_offset : low_offset;
        check = expect_tagged($sformatf("%s frame %0d", name, f), 32, tagged_lines, 40, 40);
        check.line_total = h_total;
        check.vsync_total = v_sync_lines * h_total;
        check.host_line0 = host_line_starts.size();
        checks.push_back(check);
        host_tagged_frame(40, 32, make_packet(32, offset, 192));
        check.host_start = host_vsync_time;
      end
      host_until_panel_done();
      tagged_summary(name, checks, 1'b1);

      // Frames 2 to 5 are timed at the new offset
      frame_timing(name, checks, low_offset, v_sync_lines + v_back_lines, 1);

      // Start, lines and lag of every frame
      // The start is counted in host lines from the frame's host_vsync rise.
      // Only frame 1 is held to the lag of offset + 1 to offset + 2 lines,
      // because the frames after the fall start behind their due.
      margin = START_LATENCY * core_period / (h_total * host_period);
      foreach (checks[i]) begin
        offset = i == 0 ? high_offset : low_offset;
        if (checks[i].panel_start > 0.0) begin
          $display("%s: frame %0d starts %0.2f host lines after its host_vsync, %0d of 40 lines as sent, %0d black, lag %0.2f to %0.2f host lines",
                   name, i + 1, (checks[i].panel_start - checks[i].host_start) / (h_total * host_period),
                   checks[i].exact_lines, checks[i].black_lines, checks[i].lag_lowest, checks[i].lag_highest);
        end
        expect_equal($sformatf("lines of %s shown as sent", checks[i].image.name), checks[i].exact_lines, 40);
        if (checks[i].exact_lines != 0 && checks[i].lag_lowest < offset + 1) begin
          fail($sformatf("%s: lines of %s shown %0.2f to %0.2f host lines after the host sent them, expected at least %0d",
                         name, checks[i].image.name, checks[i].lag_lowest, checks[i].lag_highest, offset + 1));
        end
        if (i == 0 && checks[i].exact_lines != 0 && checks[i].lag_highest > offset + 2 + margin) begin
          fail($sformatf("%s: lines of %s shown %0.2f to %0.2f host lines after the host sent them, expected %0d to %0d",
                         name, checks[i].image.name, checks[i].lag_lowest, checks[i].lag_highest, offset + 1, offset + 2));
        end
      end

      read_status(status);
      $display("%s: overflow %0d, underflow %0d", name, status.overflow, status.underflow);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);
      expect_config(status, 32, low_offset, 192);
      error_base = test_base;
    endtask

    task test_offset_fall();
      offset_fall_case("offset_fall A", 20, 1);
      offset_fall_case("offset_fall B", 12, 4);
    endtask

    // RANDOM TIMING
    // Each host frame draws its offset (1 to 20), width (16 to 256 in steps
    // of 16) and line length. The line length never falls below h_start + width + 16 of
    // either the frame or the frame before, and a quarter of the frames sit
    // on that floor. Height and vertical timing are drawn once per case, and
    // every frame carries a packet. Every line of every frame after the first
    // must be shown as sent, without overflow or underflow and within the 24
    // slots. After a drop of the offset the frames start late and the lag
    // falls frame by frame, so it is not held to offset + 1 to offset + 2.
    task random_timing_case(string name, int frames, int front_lines);
      int         offsets[$];
      int         widths[$];
      int         totals[$];
      int         height;
      int         floor_clocks;
      int         offset_drops = 0;
      int         offset_rises = 0;
      int         total_drops = 0;
      int         total_rises = 0;
      frame_check checks[$];
      frame_check check;
      status_t    status;
      int         test_base = error_base;

      error_base = errors;
      h_sync = 8;
      h_start = 40;
      v_sync_lines = draw(1, 2);
      v_back_lines = draw(1, 8);
      v_front_lines = front_lines;
      height = draw(24, 40);
      host_period = exact_host_period();
      $display("%s: %0d frames of %0d lines, v_sync %0d, v_back %0d, v_front %0d", name, frames, height,
               v_sync_lines, v_back_lines, v_front_lines);

      // Frame parameters
      for (int f = 0; f < frames; f++) begin
        offsets.push_back(draw(1, 20));
        widths.push_back(16 * draw(1, 16));
        floor_clocks = h_start + widths[f] + 16;
        if (f != 0 && h_start + widths[f - 1] + 16 > floor_clocks) begin
          floor_clocks = h_start + widths[f - 1] + 16;
        end
        totals.push_back(draw(0, 3) == 0 ? floor_clocks : floor_clocks + draw(1, 160));
        if (f != 0) begin
          offset_drops += offsets[f] < offsets[f - 1];
          offset_rises += offsets[f] > offsets[f - 1];
          total_drops += totals[f] < totals[f - 1];
          total_rises += totals[f] > totals[f - 1];
        end
        $display("%s: frame %0d offset %0d, width %0d, h_total %0d", name, f, offsets[f], widths[f], totals[f]);
      end
      $display("%s: %0d drops and %0d rises of the offset, %0d drops and %0d rises of h_total", name,
               offset_drops, offset_rises, total_drops, total_rises);

      timing_check = 1'b0;
      reset_in_traffic();
      tagged_lines = 0;
      host_line_times.delete();
      host_line_starts.delete();
      panel_line_starts.delete();
      h_total = totals[0];
      host_tagged_frame(height, widths[0], make_packet(widths[0], offsets[0], 192));

      timing_check = 1'b1;
      for (int f = 1; f < frames; f++) begin
        check = expect_tagged($sformatf("%s frame %0d", name, f), widths[f], tagged_lines, height, height);
        check.line_total = totals[f];
        check.vsync_total = totals[f] == totals[f - 1] ? v_sync_lines * totals[f] : -1;
        check.host_line0 = host_line_starts.size();
        checks.push_back(check);
        h_total = totals[f];
        host_tagged_frame(height, widths[f], make_packet(widths[f], offsets[f], 192));
        check.host_start = host_vsync_time;
      end
      host_until_panel_done();
      tagged_summary(name, checks, 1'b1);

      // Start, lines and lag of every frame
      // The start is counted in host lines of the frame's own length from its
      // host_vsync rise.
      foreach (checks[i]) begin
        if (checks[i].panel_start > 0.0) begin
          $display("%s: frame %0d starts %0.2f host lines after its host_vsync, %0d of %0d lines as sent, %0d black, lag %0.2f to %0.2f host lines",
                   name, i + 1, (checks[i].panel_start - checks[i].host_start) / (checks[i].line_total * host_period),
                   checks[i].exact_lines, height, checks[i].black_lines, checks[i].lag_lowest, checks[i].lag_highest);
        end
        expect_equal($sformatf("lines of %s shown as sent", checks[i].image.name), checks[i].exact_lines, height);
      end

      read_status(status);
      $display("%s: overflow %0d, underflow %0d", name, status.overflow, status.underflow);
      expect_sticky(status, 0, 0, 0, 0, 0, 0);
      expect_config(status, widths[frames - 1], offsets[frames - 1], 192);
      error_base = test_base;
    endtask

    task test_random_timing();
      int unsigned seed = TIMING_SEED;

      void'($value$plusargs("seed=%d", seed));
      $display("random_timing: seed %0d", seed);
      draw_state = seed;
      random_timing_case("random_timing A", 10, 2);
      random_timing_case("random_timing B", 10, 3);
    endtask

    task run_test(string name);
      case (name)
        "workload":       test_workload();
        "images":         test_images();
        "config":         test_config();
        "drift":          test_drift();
        "overflow":       test_overflow();
        "underflow":      test_underflow();
        "resets":         test_resets();
        "reset_cdc":      test_reset_cdc();
        "tap": begin
          test_tap();
          test_test_mode();
        end
        "mbist":          test_mbist();
        "stall":          test_stall();
        "vertical_porch": test_vertical_porch();
        "short_frames":   test_short_frames();
        "frame_lines": begin
          test_frame_lines();
          test_offset_drop();
        end
        "line_timing":      test_line_timing();
        "short_after_long": test_short_after_long();
        "sof_start":        test_sof_start();
        "long_porch":       test_long_porch();
        "early_hsync":      test_early_hsync();
        "closing_vsync":    test_closing_vsync();
        "load_at_line_end": test_load_at_line_end();
        "line_drop":        test_line_drop();
        "line_drop_below":  test_line_drop_below();
        "offset_fall":      test_offset_fall();
        "random_timing":    test_random_timing();
        default:          fail($sformatf("unknown test %s", name));
      endcase
    endtask

    // Several tests can be named, separated by commas, and run in turn
    function automatic names_t test_names(string list);
      names_t names;
      int     first = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list.getc(i) == ",") begin
          names.push_back(list.substr(first, i - 1));
          first = i + 1;
        end
      end
      return names;
    endfunction

    task main();
      real     limit_us = 0.0;
      realtime begin_time;
      names_t  names;

      void'($value$plusargs("test=%s", test_name));
      names = test_names(test_name);
      foreach (names[i]) begin
        case (names[i])
          "tap":                limit_us += 2500.0;
          "drift":              limit_us += 12000.0;
          "config", "overflow": limit_us += 6000.0;
          "mbist":              limit_us += 5000.0;
          "line_timing":        limit_us += 4000.0;
          "short_after_long":   limit_us += 2000.0;
          "sof_start":          limit_us += 2000.0;
          "long_porch":         limit_us += 5000.0;
          "line_drop_below":    limit_us += 10000.0;
          "random_timing":      limit_us += 8000.0;
          default:              limit_us += 4000.0;
        endcase
      end
      if (!$value$plusargs("period_ns=%f", core_period)) begin
        core_period = 8.6806;
      end
      host_period = 2.0 * core_period;

      fork
        begin
          #(limit_us * 1000.0);
          $display("BENCH FAIL watchdog: test %s did not finish in %0.0f us", test_name, limit_us);
          $finish;
        end
      join_none

      load_cases();
      power_up();
      begin_time = $realtime;
      foreach (names[i]) begin
        error_base = errors;
        run_test(names[i]);
        if (names.size() > 1) begin
          $display("test %s: %0d errors", names[i], errors - error_base);
        end
      end

      if (stray_lines != 0) begin
        fail($sformatf("%0d panel lines fell outside the expected frames", stray_lines));
      end
      $display("test %s: %0d panel frames, %0d core cycles, %0.1f us simulated", test_name, panel_frames, core_cycles,
               ($realtime - begin_time) / 1000.0);
      if (errors == 0 && model_errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL test %s: %0d errors in the bench, %0d in the macro models", test_name, errors, model_errors);
      end
      $finish;
    endtask

  endclass

  // RUN
  bench_runner runner;

  initial begin
    runner = new();
    runner.main();
  end

endmodule
