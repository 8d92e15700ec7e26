// Unit testbench of the line buffer with the kit SRAM model and fbc_mbist.
`timescale 1ns/1ps
module tb_fbc_line_buffer;

  localparam int SEGMENTS = 2;
  localparam int WORDS = 3 * SEGMENTS;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;

  logic         word_valid = 1'b0;
  logic [63:0]  word_data = '0;
  logic         word_sof = 1'b0;
  logic         word_sol = 1'b0;
  logic         word_eol = 1'b0;
  logic [4:0]   cfg_offset = 5'd3;
  logic [11:0]  tim_h_total = 12'd200;
  logic [11:0]  tim_h_start = 12'd40;
  logic [11:0]  tim_v_sync = 12'd2;
  logic [11:0]  tim_v_start = 12'd1;
  logic [11:0]  tim_v_active = 12'd30;
  logic         tim_valid = 1'b1;
  logic         host_frame = 1'b0;
  logic         host_line = 1'b0;
  logic         host_frame_end = 1'b0;
  logic [11:0]  host_lines = '0;

  logic         frame_ready;
  logic         frame_early;
  logic         frame_take = 1'b0;
  logic         record_load;
  logic [11:0]  host_h_total;
  logic         frame_done;
  logic         frame_late;
  logic [10:0]  frame_width;
  logic [11:0]  frame_h_total;
  logic [11:0]  frame_h_sync;
  logic [11:0]  frame_h_start;
  logic [11:0]  frame_v_sync;
  logic [11:0]  frame_v_start;
  logic [11:0]  frame_v_active;
  logic         line_request = 1'b0;
  logic         line_grant;
  logic         decoder_busy = 1'b0;
  logic         fetch = 1'b0;
  logic         fetch_valid;
  logic [63:0]  fetch_data;
  logic         overflow;
  logic         underflow;

  logic         start_toggle = 1'b0;
  logic         manual_bist = 1'b0;
  logic         manual_busy = 1'b0;
  logic         manual_busy_late = 1'b0;     // manual_busy as a register output, a cycle later
  logic         manual_active = 1'b0;
  logic [11:0]  manual_men = '0;
  logic         mbist_active;
  logic [11:0]  mbist_men;
  logic         mbist_wen;
  logic         mbist_ren;
  logic [8:0]   mbist_addr;
  logic         mbist_invert;
  logic         mbist_checker;
  logic         mbist_clear;
  logic         mbist_busy;
  logic         mbist_busy_next;
  logic [135:0] mbist_status;
  logic [11:0]  bist_fail;
  logic [107:0] bist_fail_addr;

  int           errors = 0;
  int           cycle = 0;
  logic [63:0]  received [$];

  always #4.34 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    manual_busy_late <= manual_busy;
  end

  // UNITS UNDER TEST
  fbc_line_buffer u_line_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_sof       (word_sof),
    .word_sol       (word_sol),
    .word_eol       (word_eol),
    .cfg_width      (11'(16 * SEGMENTS)),
    .cfg_offset     (cfg_offset),
    .tim_h_total    (tim_h_total),
    .tim_h_sync     (12'd8),
    .tim_h_start    (tim_h_start),
    .tim_v_sync     (tim_v_sync),
    .tim_v_start    (tim_v_start),
    .tim_v_active   (tim_v_active),
    .tim_valid      (tim_valid),
    .host_frame     (host_frame),
    .host_line      (host_line),
`ifndef COUNT_FROM_SOF
    .host_frame_end (host_frame_end),
    .host_lines     (host_lines),
`endif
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
    .line_segments  (7'(SEGMENTS)),
    .line_grant     (line_grant),
    .decoder_busy   (decoder_busy),
    .fetch          (fetch),
    .fetch_valid    (fetch_valid),
    .fetch_data     (fetch_data),
    .bist_busy      (manual_bist ? manual_busy_late : mbist_busy),
`ifndef WITHOUT_BUSY_NEXT
    .bist_busy_next (manual_bist ? manual_busy : mbist_busy_next),
`endif
    .bist_active    (manual_bist ? manual_active : mbist_active),
    .bist_men       (manual_bist ? manual_men : mbist_men),
    .bist_wen       (manual_bist ? 1'b0 : mbist_wen),
    .bist_ren       (manual_bist ? 1'b1 : mbist_ren),
    .bist_addr      (mbist_addr),
    .bist_invert    (mbist_invert),
    .bist_checker   (mbist_checker),
    .bist_clear     (mbist_clear),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .overflow       (overflow),
    .underflow      (underflow)
  );

  fbc_mbist u_mbist (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .start_toggle   (start_toggle),
    .bist_active    (mbist_active),
    .bist_men       (mbist_men),
    .bist_wen       (mbist_wen),
    .bist_ren       (mbist_ren),
    .bist_addr      (mbist_addr),
    .bist_invert    (mbist_invert),
    .bist_checker   (mbist_checker),
    .bist_clear     (mbist_clear),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .busy           (mbist_busy),
    .busy_next      (mbist_busy_next),
    .status         (mbist_status)
  );

  // HOST FRAME COUNT
  // The count of the frame that line 0 closes follows host_frame by a cycle, as in fbc_host_rx. It
  // is the v_active that the next frame's record carries, so a test sets tim_v_active before line 0.
  always @(posedge clk) begin
    host_frame_end <= host_frame;
    if (host_frame) begin
      host_lines <= tim_v_active;
    end
  end

  // HELPERS
  function automatic logic [63:0] word_of(int tag, int index);
    return {16'(tag), 16'(index), 32'(tag * 7919 + index * 104729)};
  endfunction

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  bit first_word_granted = 1'b0;  // line_grant after a request with the first word

  // Words leave the encoder at most every other cycle, here with random
  // gaps so that they meet both port phases.
  // With take set, the panel takes a frame in the cycle of the first word,
  // and with request it asks for a line in that cycle.
  task automatic write_line(input int tag, input bit sof, input bit take = 1'b0, input bit request = 1'b0);
    for (int i = 0; i < WORDS; i++) begin
      word_valid = 1'b1;
      word_data = word_of(tag, i);
      word_sof = sof && i == 0;
      word_sol = i == 0;
      word_eol = i == WORDS - 1;
      frame_take = take && i == 0;
      if (request && i == 0) begin
        line_request = 1'b1;
      end
      step();
      if (request && i == 0) begin
        line_request = 1'b0;
        first_word_granted = line_grant;
      end
      word_valid = 1'b0;
      word_sof = 1'b0;
      word_sol = 1'b0;
      word_eol = 1'b0;
      frame_take = 1'b0;
      step(1 + $urandom_range(0, 2));
    end
  endtask

  task automatic request_line(output bit granted);
    line_request = 1'b1;
    step();
    line_request = 1'b0;
    granted = line_grant;
  endtask

  // Stands in for the decoder: one fetch every other cycle, then waits for
  // the words of the line.
  task automatic read_line(input int tag);
    bit granted;
    received.delete();
    decoder_busy = 1'b0;
    request_line(granted);
    check(granted, $sformatf("line %0d not granted", tag));
    decoder_busy = 1'b1;
    for (int i = 0; i < WORDS; i++) begin
      fetch = 1'b1;
      step();
      fetch = 1'b0;
      step(1 + $urandom_range(0, 1));
    end
    step(8);
    decoder_busy = 1'b0;
    check(received.size() == WORDS, $sformatf("line %0d: %0d words returned", tag, received.size()));
    for (int i = 0; i < WORDS && i < received.size(); i++) begin
      check(received[i] == word_of(tag, i),
            $sformatf("line %0d word %0d: read %h, expected %h", tag, i, received[i], word_of(tag, i)));
    end
  endtask

  task automatic take_frame();
    frame_take = 1'b1;
    step();
    frame_take = 1'b0;
  endtask

  // A host line start as it leaves the synchronizers: host_frame for line 0
  // of a frame, host_line for every later line
  task automatic host_start(input bit first);
    host_frame = first;
    host_line = !first;
    step();
    host_frame = 1'b0;
    host_line = 1'b0;
    step(2);
  endtask

  // Host lines up to and including line last, each checked not to make the
  // frame due
  task automatic host_lines_before_due(input int first, input int last);
    for (int line = first; line <= last; line++) begin
      host_start(1'b0);
      check(!frame_ready, $sformatf("frame due at host line %0d with offset %0d", line, cfg_offset));
    end
  endtask

  // Host line starts a given number of cycles apart, for the line length
  // measure. Returns host_h_total after the start.
  task automatic host_start_after(input int cycles, input bit first, output int measured);
    step(cycles - 1);
    host_frame = first;
    host_line = !first;
    step();
    host_frame = 1'b0;
    host_line = 1'b0;
    measured = int'(host_h_total);
  endtask

  function automatic int slot_plus(input int slot, input int lines);
    return (slot + lines) % 24;
  endfunction

  task automatic run_bist();
    start_toggle = 1'b1;
    step(20);
    check(mbist_busy, "BIST did not start");
    while (mbist_busy) begin
      step();
    end
    check(mbist_status[1] && !mbist_status[2], $sformatf("BIST status %h", mbist_status[3:0]));
  endtask

  always @(posedge clk) begin
    if (fetch_valid) begin
      received.push_back(fetch_data);
    end
  end

  // RECORD LOADS
  int          record_loads = 0;
  logic [11:0] load_h_total;
  logic [11:0] load_h_start;
  logic [11:0] load_v_start;
  logic [10:0] load_width;

  int          take_sof_cycle = -1;
  int          load_cycle = -1;
  int          request_sof_cycle = -1;
  int          request_sof_count = -1;

  always @(posedge clk) begin
    if (rst_n && frame_take && word_valid && word_sof) begin
      take_sof_cycle <= cycle;
    end
    if (rst_n && line_request && word_valid && word_sof && word_sol) begin
      request_sof_cycle <= cycle;
      request_sof_count <= int'(u_line_buffer.read_count);
    end
    if (rst_n && record_load) begin
      load_cycle <= cycle;
      record_loads <= record_loads + 1;
      load_h_total <= frame_h_total;
      load_h_start <= frame_h_start;
      load_v_start <= frame_v_start;
      load_width <= frame_width;
    end
  end

  // FRAME LATE EDGES
  int          take_cycle = -1;
  int          line_start_cycle = -1;
  int          late_rise_cycle = -1;
  int          late_fall_cycle = -1;
  logic        late_before = 1'b0;

  always @(posedge clk) begin
    late_before <= frame_late;
    if (rst_n && frame_take) begin
      take_cycle <= cycle;
    end
    if (rst_n && word_valid && word_sol) begin
      line_start_cycle <= cycle;
    end
    if (rst_n && frame_late && !late_before) begin
      late_rise_cycle <= cycle;
    end
    if (rst_n && !frame_late && late_before) begin
      late_fall_cycle <= cycle;
    end
  end

  // KNOWN CONTROLS
  // Meaningful in a four-state simulator: from two cycles after the first
  // reset on, no control output or macro enable may be unknown. The XOR
  // reduction is used because $isunknown of a concatenation misbehaves in
  // Icarus 13.
  int known_from = 0;

  always @(posedge clk) begin
    if (rst_n && known_from == 0) known_from <= cycle + 2;
    if (known_from != 0 && cycle > known_from) begin
      check((^{frame_ready, frame_early, record_load, host_h_total, frame_done, frame_late, line_grant, fetch_valid, overflow, underflow, bist_fail,
               u_line_buffer.launch_men, u_line_buffer.launch_wen, u_line_buffer.launch_ren,
               u_line_buffer.launch_bist_men, u_line_buffer.launch_bist_en}) !== 1'bx,
            "unknown control output");
    end
  end

  // MACRO PIN ACCESSES
  int          pin_accesses = 0;
  logic [11:0] pin_enabled;

  for (genvar m = 0; m < 12; m++) begin : g_pins
    assign pin_enabled[m] = u_line_buffer.g_macro[m].u_sram.macro_men
                         || u_line_buffer.g_macro[m].u_sram.macro_bist_men
                         || u_line_buffer.g_macro[m].u_sram.macro_bist_en;
  end

  always @(posedge clk) begin
    if (pin_enabled != '0) pin_accesses <= pin_accesses + 1;
  end

  // MACRO 0 TRAFFIC
  // Records the last write and read cycles on macro 0, to show that both
  // ports meet on one macro in alternate cycles.
  int last_write0 = -100;
  int last_read0 = -100;
  int alternations = 0;

  always @(posedge clk) begin
    if (u_line_buffer.g_macro[0].u_sram.macro_men) begin
      if (u_line_buffer.g_macro[0].u_sram.wen) begin
        last_write0 <= cycle;
        if (cycle - last_read0 == 1) alternations <= alternations + 1;
      end
      if (u_line_buffer.g_macro[0].u_sram.ren) begin
        last_read0 <= cycle;
        if (cycle - last_write0 == 1) alternations <= alternations + 1;
      end
    end
  end

  // TESTS
  initial begin
    bit granted;
    int skipped_slot;
    int first_slot;
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";

    step(10);
    rst_n = 1'b1;
    step(5);

    if (test_name == "bad_sequence") begin
      // bist_active rises together with a BIST access, which the datasheet forbids
      manual_bist = 1'b1;
      manual_busy = 1'b1;
      step(2);
      manual_active = 1'b1;
      manual_men = 12'h001;
      step(4);
      $display("FAIL bad sequence ran without an assertion");
      $fatal(1);
    end

    if (test_name == "busy_late") begin
      // busy rises together with bist_active instead of a cycle ahead
      manual_bist = 1'b1;
      manual_busy = 1'b1;
      manual_active = 1'b1;
      step(4);
      $display("FAIL late busy ran without an assertion");
      $fatal(1);
    end

    if (test_name == "reset_during_bist") begin
      start_toggle = 1'b1;
      step(3000);
      check(mbist_active, "BIST not running before the reset");
      #2.9 rst_n = 1'b0;
      step(8);
      rst_n = 1'b1;
      step(5);
      check(u_line_buffer.launch_bist_en == 1'b0, "A_BIST_EN not cleared by the reset");
      step(20);
      while (mbist_busy) step();
      start_toggle = 1'b0;
      step(5);
      run_bist();
    end

    if (test_name == "bist_fault") begin
      // One bit of macro 3 flips after the first w0 element, so the r0 at
      // that address is the first failure and no other macro fails
      start_toggle = 1'b1;
      wait (u_mbist.element == 3'd1);
      u_line_buffer.g_macro[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[77][5] = 1'b1;
      while (!mbist_busy) step();
      while (mbist_busy) step();
      check(mbist_status[1] && mbist_status[2], "fault not reported");
      for (int m = 0; m < 12; m++) begin
        check(mbist_status[5 + 11 * m] == (m == 3), $sformatf("macro %0d fail bit wrong", m));
      end
      check(mbist_status[14 + 11 * 3 -: 9] == 9'd77,
            $sformatf("first failing address %0d", mbist_status[14 + 11 * 3 -: 9]));
    end

    if (test_name == "test_mode") begin
      // No macro access and no A_BIST_EN in test mode, and a clean return
      // to functional mode through a reset
      test_mode = 1'b1;
      pin_accesses = 0;
      write_line(1, 1'b1);
      write_line(2, 1'b0);
      start_toggle = 1'b1;
      step(50);
      check(pin_accesses == 0, $sformatf("%0d macro accesses in test mode", pin_accesses));
      rst_n = 1'b0;
      step(2);
      test_mode = 1'b0;
      start_toggle = 1'b0;
      step(8);
      rst_n = 1'b1;
      step(5);
      write_line(3, 1'b1);
      write_line(4, 1'b0);
      take_frame();
      read_line(3);
      read_line(4);
    end

    if (test_name == "skipped_slot") begin
      // The panel passes slots 1 and 2 before their lines start, so both
      // lines are dropped, and slot 3 while its line is being written
      write_line(1, 1'b1);
      take_frame();
      read_line(1);
      request_line(granted);
      check(!granted && underflow, "slot 1 granted before its line");
      request_line(granted);
      check(!granted, "slot 2 granted before its line");
      write_line(2, 1'b0);
      write_line(3, 1'b0);
      check(u_line_buffer.slot_full == '0, "line of a skipped slot written");
      fork
        write_line(4, 1'b0);
        begin
          step(3);
          request_line(granted);
          check(!granted, "slot 3 granted while its line is written");
        end
      join
      check(!u_line_buffer.slot_full[3], "slot 3 full after the panel passed it");

      // The rest of the lap, then the next lap's lines in slots 0 to 3
      for (int line = 5; line < 25; line++) write_line(line, 1'b0);
      for (int line = 5; line < 25; line++) read_line(line);
      for (int line = 25; line < 29; line++) write_line(line, 1'b0);
      for (int line = 25; line < 29; line++) read_line(line);
      check(!overflow, "overflow from a dropped line");

      // A new host frame clears the marks of lines that never came, here
      // slots 4 and 5 passed after the last line of the frame
      request_line(granted);
      request_line(granted);
      write_line(30, 1'b1);
      write_line(31, 1'b0);
      step(2);
      take_frame();
      read_line(30);
      read_line(31);

      // Passes across the wrap: slot 23, then slot 0 of the next lap
      for (int line = 32; line < 49; line++) write_line(line, 1'b0);
      for (int line = 32; line < 49; line++) read_line(line);
      request_line(granted);
      request_line(granted);
      write_line(49, 1'b0);
      write_line(50, 1'b0);
      write_line(51, 1'b0);
      check(u_line_buffer.slot_full == 24'h000002, "line of a slot skipped across the wrap written");
      read_line(51);
      check(!overflow && u_line_buffer.slot_full == '0, "slots left full");
    end

    if (test_name == "frame_start") begin
      // The first frame after reset has no valid timing, so it never becomes
      // due and none of its lines is written
      tim_valid = 1'b0;
      tim_h_total = 12'd190;
      host_start(1'b1);
      host_start(1'b0);
      write_line(1, 1'b1);
      host_start(1'b0);
      write_line(2, 1'b0);
      host_lines_before_due(3, 5);
      check(u_line_buffer.slot_full == '0, "line of a frame without valid timing written");
      tim_valid = 1'b1;

      // The next frame passes the offset before its first pixel (v_start 5),
      // so it starts early with the line timing of the first record and
      // loads the rest of its own record with that pixel
      host_start(1'b1);
      host_lines_before_due(1, 3);
      host_start(1'b0);
      check(frame_ready && frame_early, "frame without its first pixel not due early at host line offset + 1");
      check(frame_h_total == 12'd190, $sformatf("early start with h_total %0d", frame_h_total));
      take_frame();
      check(!frame_ready, "frame still due after the take");
      host_start(1'b0);
      tim_h_total = 12'd200;
      tim_h_start = 12'd44;
      tim_v_start = 12'd5;
      check(record_loads == 0, "record loaded before the first pixel");
      write_line(10, 1'b1);
      check(record_loads == 1, $sformatf("%0d record loads at the first pixel", record_loads));
      check(load_h_total == 12'd200 && load_h_start == 12'd44 && load_v_start == 12'd5 && load_width == 11'd32,
            $sformatf("record loaded with h_total %0d h_start %0d v_start %0d width %0d",
                      load_h_total, load_h_start, load_v_start, load_width));
      host_start(1'b0);
      write_line(11, 1'b0);
      read_line(10);
      read_line(11);

      // Due at host line offset + 1 once the first pixel has come
      tim_v_start = 12'd1;
      host_start(1'b1);
      check(!frame_ready, "frame due at line 0");
      host_start(1'b0);
      write_line(20, 1'b1);
      host_start(1'b0);
      write_line(21, 1'b0);
      host_lines_before_due(3, 3);
      host_start(1'b0);
      check(frame_ready && !frame_early, "frame not due at host line offset + 1");
      check(frame_h_start == 12'd44 && frame_v_start == 12'd1, "record of the due frame not presented");
      take_frame();
      check(!frame_ready, "frame still due after the take");
      read_line(20);
      read_line(21);

      // A frame of fewer lines is due at the next line 0
      host_start(1'b1);
      host_start(1'b0);
      write_line(30, 1'b1);
      host_start(1'b0);
      write_line(31, 1'b0);
      host_lines_before_due(3, 3);
      host_start(1'b1);
      check(frame_ready && !frame_early, "short frame not due at the next line 0");
      take_frame();
      read_line(30);

      // An early start empties every slot, here line 31 that the panel has
      // not read yet
      host_lines_before_due(1, 3);
      host_start(1'b0);
      check(frame_ready && frame_early, "frame not due early");
      check(u_line_buffer.slot_full != '0, "line 31 not held before the early start");
      take_frame();
      check(u_line_buffer.slot_full == '0, "early start left a slot full");
      host_start(1'b0);
      tim_v_start = 12'd5;
      write_line(40, 1'b1);
      check(record_loads == 2 && load_v_start == 12'd5, "record of the second early frame not loaded");
      read_line(40);

      // A record replaced before the panel takes it drops its due when the
      // new frame has not made its own, and its lines are dropped at once
      tim_v_start = 12'd1;
      host_start(1'b1);
      host_start(1'b0);
      skipped_slot = u_line_buffer.write_slot;
      write_line(50, 1'b1);
      for (int line = 2; line <= 4; line++) begin
        host_start(1'b0);
        write_line(49 + line, 1'b0);
      end
      check(frame_ready && !frame_early, "frame not due");
      host_start(1'b1);
      check(frame_ready, "due lost at line 0 while its record waits");
      host_start(1'b0);
      tim_h_start = 12'd48;
      write_line(60, 1'b1);
      check(!frame_ready, "due kept with a replaced record");
      for (int line = 0; line < 4; line++) begin
        check(!u_line_buffer.slot_full[slot_plus(skipped_slot, line)],
              $sformatf("line %0d of a replaced frame kept", 50 + line));
      end
      host_start(1'b0);
      write_line(61, 1'b0);
      host_lines_before_due(3, 3);
      host_start(1'b0);
      check(frame_ready && !frame_early && frame_h_start == 12'd48, "new frame not due with its own record");
      take_frame();
      read_line(60);
      read_line(61);

      // A new frame that made its own due before its first pixel keeps it
      // when its record replaces the waiting one
      host_start(1'b1);
      host_start(1'b0);
      skipped_slot = u_line_buffer.write_slot;
      write_line(70, 1'b1);
      for (int line = 2; line <= 4; line++) begin
        host_start(1'b0);
      end
      check(frame_ready && !frame_early, "frame not due");
      host_start(1'b1);
      for (int line = 1; line <= 6; line++) begin
        host_start(1'b0);
      end
      tim_h_start = 12'd52;
      tim_v_start = 12'd6;
      write_line(80, 1'b1);
      check(frame_ready && !frame_early && frame_h_start == 12'd52,
            "own due of the new frame dropped with the replaced record");
      check(!u_line_buffer.slot_full[skipped_slot], "line 70 of a replaced frame kept");
      take_frame();
      read_line(80);

      // Lines beyond the v_active of the frame's record are not written,
      // set no status bit and still advance the write slot
      tim_v_start = 12'd1;
      tim_v_active = 12'd2;
      host_start(1'b1);
      host_start(1'b0);
      skipped_slot = u_line_buffer.write_slot;
      write_line(90, 1'b1);
      host_start(1'b0);
      write_line(91, 1'b0);
      host_start(1'b0);
      write_line(92, 1'b0);
      check(u_line_buffer.slot_full[skipped_slot] && u_line_buffer.slot_full[slot_plus(skipped_slot, 1)],
            "lines within v_active not written");
      check(!u_line_buffer.slot_full[slot_plus(skipped_slot, 2)], "line beyond v_active written");
      check(u_line_buffer.write_slot == slot_plus(skipped_slot, 3), "line beyond v_active did not advance the write slot");
      check(!overflow && !underflow, "status set by a line beyond v_active");
      host_start(1'b0);
      check(frame_ready && !frame_early, "frame not due");
      take_frame();
      read_line(90);
      read_line(91);

      // A panel line that its host frame does not have is refused with
      // underflow once the next frame has started, and leaves that frame's
      // lines in their slots
      tim_v_active = 12'd30;
      host_start(1'b1);
      host_start(1'b0);
      write_line(100, 1'b1);
      host_start(1'b0);
      write_line(101, 1'b0);
      host_lines_before_due(3, 3);
      host_start(1'b0);
      take_frame();
      read_line(100);
      read_line(101);
      tim_v_active = 12'd2;
      host_start(1'b1);
      host_start(1'b0);
      skipped_slot = u_line_buffer.write_slot;
      write_line(110, 1'b1);
      host_start(1'b0);
      write_line(111, 1'b0);
      check(!underflow, "underflow before the missing lines");
      request_line(granted);
      check(!granted && underflow, "line 2 of a frame of two lines granted");
      request_line(granted);
      check(!granted, "line 3 of a frame of two lines granted");
      check(u_line_buffer.slot_full[skipped_slot] && u_line_buffer.slot_full[slot_plus(skipped_slot, 1)],
            "missing panel line emptied a slot of the next frame");
      check(u_line_buffer.slot_skipped == '0, "missing panel line marked a slot");
      host_lines_before_due(3, 3);
      host_start(1'b0);
      check(frame_ready && !frame_early, "frame not due");
      take_frame();
      read_line(110);
      read_line(111);

      // Offsets 1 and 20, the ends of the range. The offset is the one in
      // force at each line start.
      tim_v_active = 12'd30;
      cfg_offset = 5'd1;
      host_start(1'b1);
      host_start(1'b0);
      write_line(120, 1'b1);
      host_start(1'b0);
      check(frame_ready && !frame_early, "frame not due at host line 2 with offset 1");
      take_frame();
      read_line(120);
      host_start(1'b1);
      host_start(1'b0);
      cfg_offset = 5'd20;
      write_line(130, 1'b1);
      host_lines_before_due(2, 20);
      host_start(1'b0);
      check(frame_ready && !frame_early, "frame not due at host line 21 with offset 20");
      take_frame();
      read_line(130);
      check(record_loads == 2, $sformatf("%0d record loads, two early starts", record_loads));
      check(!overflow, "overflow");
    end

    if (test_name == "slot_lap") begin
      // The host runs a whole buffer ahead: line 24 is dropped as an
      // overflow, and once the panel has emptied the slots the host writes
      // lines 25 to 48, so slot 0 holds line 48 when the panel asks for line
      // 24. That line is black and line 48 waits for its own turn.
      tim_v_active = 12'd100;
      write_line(1000, 1'b1);
      take_frame();
      for (int line = 1; line < 24; line++) write_line(1000 + line, 1'b0);
      check(!overflow, "overflow before the buffer was full");
      write_line(1024, 1'b0);
      check(overflow, "overflow not set");
      for (int line = 0; line < 24; line++) read_line(1000 + line);
      for (int line = 25; line < 49; line++) write_line(1000 + line, 1'b0);
      check(u_line_buffer.slot_full == '1, "lines 25 to 48 not written");
      check(!underflow, "underflow before the dropped line");
      request_line(granted);
      check(!granted && underflow, "line a buffer later granted for the dropped line");
      check(u_line_buffer.slot_full[0], "line 48 emptied by the request for line 24");
      for (int line = 25; line < 49; line++) read_line(1000 + line);
      check(u_line_buffer.slot_full == '0, "slots left full");
    end

    if (test_name == "two_dues") begin
      // Frame A is due and waits for the panel. Frame B reaches line offset + 1
      // before its first pixel (v_start 6), and the panel takes A in between, so
      // B must still be due after its first pixel.
      host_start(1'b1);
      host_start(1'b0);
      write_line(70, 1'b1);
      for (int line = 2; line <= 4; line++) host_start(1'b0);
      check(frame_ready && !frame_early, "A not due");
      host_start(1'b1);
      for (int line = 1; line <= 4; line++) host_start(1'b0);
      $display("B due made: frame_ready %0d frame_early %0d", frame_ready, frame_early);
      take_frame();
      $display("after take: frame_ready %0d frame_early %0d h_start %0d", frame_ready, frame_early, frame_h_start);
      read_line(70);
      host_start(1'b0);
      host_start(1'b0);
      tim_h_start = 12'd52;
      tim_v_start = 12'd6;
      write_line(80, 1'b1);
      step(4);
      $display("after B pixel: frame_ready %0d frame_early %0d record_load %0d loads %0d", frame_ready, frame_early, record_load, record_loads);
      for (int line = 7; line <= 12; line++) host_start(1'b0);
      $display("B line 12: frame_ready %0d", frame_ready);
      host_start(1'b1);
      $display("C line 0: frame_ready %0d", frame_ready);
      check(frame_ready, "frame B never due after the panel took A");
    end

    if (test_name == "line_length") begin
      // Steady lines give exactly h_total, also with the synchronizer moving
      // the line starts by a cycle. A longer length holds from the second
      // line start after the change, and a shorter one from the first, since
      // the last line alone is taken where it is below the two-line mean. The
      // measure reads zero until two whole lines have been counted since
      // reset, so at the first two starts.
      int measured;
      int lengths [4] = '{96, 200, 1480, 4095};
      int previous = 0;
      host_start_after(2, 1'b1, measured);
      check(measured == 0, $sformatf("host_h_total %0d at the first line start after reset", measured));
      foreach (lengths[k]) begin
        for (int line = 1; line <= 4; line++) begin
          host_start_after(2 * lengths[k], line == 4, measured);
          if (k == 0 && line == 1) begin
            check(measured == 0, $sformatf("host_h_total %0d after one whole line since reset", measured));
          end else if (line >= 2) begin
            check(measured == lengths[k], $sformatf("host_h_total %0d after %0d lines of %0d clocks", measured, line,
                                                    lengths[k]));
          end else if (previous != 0) begin
            check(measured == (2 * previous + 2 * lengths[k] + 2) / 4,
                  $sformatf("host_h_total %0d one line after a change from %0d to %0d clocks", measured, previous,
                            lengths[k]));
          end
        end
        previous = lengths[k];
      end
      for (int line = 0; line < 6; line++) begin
        host_start_after(line % 2 == 0 ? 2 * 150 - 1 : 2 * 150 + 1, 1'b0, measured);
        if (line >= 1) check(measured == 150, $sformatf("host_h_total %0d with lines of 299 and 301 cycles", measured));
      end
      for (int line = 0; line < 3; line++) host_start_after(2 * 144 + 1, 1'b0, measured);
      check(measured == 145, $sformatf("host_h_total %0d with lines of 289 cycles, rounded", measured));

      // Drops
      for (int line = 0; line < 3; line++) host_start_after(2 * 400, 1'b0, measured);
      check(measured == 400, $sformatf("host_h_total %0d after lines of 400 clocks", measured));
      host_start_after(2 * 100, 1'b0, measured);
      check(measured == 100, $sformatf("host_h_total %0d at the first start after a line of 100 clocks that follows lines of 400, expected 100",
                                       measured));
      host_start_after(2 * 100, 1'b0, measured);
      check(measured == 100, $sformatf("host_h_total %0d after two lines of 100 clocks", measured));
      host_start_after(2 * 90 + 1, 1'b0, measured);
      check(measured == 91, $sformatf("host_h_total %0d after a line of 181 cycles that follows one of 200, expected 91",
                                      measured));

      // A short line right after reset is not measured alone
      #2.9 rst_n = 1'b0;
      step(8);
      rst_n = 1'b1;
      step(5);
      host_start_after(2 * 400, 1'b0, measured);
      check(measured == 0, $sformatf("host_h_total %0d at the first line start after a reset", measured));
      host_start_after(2 * 100, 1'b0, measured);
      check(measured == 0, $sformatf("host_h_total %0d after one whole line of 100 clocks since a reset", measured));
      host_start_after(2 * 100, 1'b0, measured);
      check(measured == 100, $sformatf("host_h_total %0d after two whole lines of 100 clocks since a reset", measured));
    end

    if (test_name == "frame_end") begin
      // frame_done rises once the panel has requested every line of its host
      // frame, whose count comes with the next frame's line 0, and falls at a
      // take
      write_line(1, 1'b1);
      write_line(2, 1'b0);
      write_line(3, 1'b0);
      take_frame();
      check(!frame_done, "frame_done before the frame's line count is known");
      read_line(1);
      read_line(2);
      tim_v_active = 12'd3;
      host_start(1'b1);
      check(!frame_done, "frame_done with one line of three still to request");
      write_line(10, 1'b1);
      read_line(3);
      check(frame_done, "frame_done low after every line of the host frame was requested");
      request_line(granted);
      check(!granted && frame_done, "frame_done fell at a request beyond the frame");
      take_frame();
      check(!frame_done, "frame_done held across a take");

      // The panel has already requested more lines than the frame has
      write_line(11, 1'b0);
      read_line(10);
      read_line(11);
      request_line(granted);
      check(!frame_done, "frame_done before the frame's line count is known");
      tim_v_active = 12'd2;
      host_start(1'b1);
      check(frame_done, "frame_done low with the panel past the frame's last line");
      write_line(20, 1'b1);

      // The next line 0 comes before the panel takes the record, so the count
      // is known from the take
      tim_v_active = 12'd1;
      host_start(1'b1);
      take_frame();
      check(!frame_done, "frame_done at the take with a line to request");
      read_line(20);
      check(frame_done, "frame_done low after the one line of a frame that ended before its take");

      // The first record after an early take is the frame's own, so only the
      // next line 0 gives the count
      take_frame();
      check(frame_early == 1'b1 && !frame_done, "frame_done after an early take");
      write_line(30, 1'b1);
      check(record_loads == 1 && !frame_done, "frame_done at the first word of the frame started early");
      read_line(30);
      step(4);
      check(!frame_done, "frame_done before the frame's line count is known");
      host_start(1'b1);
      check(frame_done, "frame_done low after the one line of an early frame");
      write_line(40, 1'b1);
      check(!overflow, "overflow");
      tim_v_active = 12'd30;
    end

    if (test_name == "sof_take") begin
      // A frame due early is taken in the cycle of its first word. The record
      // loads in the next cycle, and the first line goes into its slot,
      // which the take empties in that cycle, with no overflow.
      write_line(1, 1'b1);
      take_frame();
      for (int line = 1; line < 24; line++) write_line(1 + line, 1'b0);
      check(u_line_buffer.slot_full == '1, "24 lines not held");
      skipped_slot = u_line_buffer.write_slot;
      host_start(1'b1);
      host_lines_before_due(1, 3);
      host_start(1'b0);
      check(frame_ready && frame_early, "frame not due early");
      tim_h_start = 12'd56;
      write_line(50, 1'b1, 1'b1);
      check(take_sof_cycle >= 0 && load_cycle == take_sof_cycle + 1,
            $sformatf("record loaded in cycle %0d after a take in the first word's cycle %0d", load_cycle, take_sof_cycle));
      check(record_loads == 1 && load_h_start == 12'd56, "record of the frame taken in its first word's cycle not loaded");
      check(!frame_ready, "frame still due after the take");
      check(u_line_buffer.slot_full == 24'(1 << skipped_slot),
            "first line of a frame taken in its first word's cycle not written");
      check(!overflow, "overflow from the first line of a frame taken in its first word's cycle");
      write_line(51, 1'b0);
      read_line(50);
      read_line(51);
      check(!underflow && u_line_buffer.slot_full == '0, "slots left full");
    end

    if (test_name == "missing_sof") begin
      // The panel frame of a 2-line frame whose record has 30 lines asks for
      // the missing line 2 in the cycle in which the next frame's first word
      // arrives. The next frame's line 0 has already given the count, so the
      // request is refused, and the first line goes into the slot at the write
      // pointer and waits for its own panel frame.
      host_start(1'b1);
      host_start(1'b0);
      write_line(10, 1'b1);
      host_start(1'b0);
      write_line(11, 1'b0);
      host_lines_before_due(3, 3);
      host_start(1'b0);
      check(frame_ready && !frame_early, "frame not due");
      take_frame();
      read_line(10);
      read_line(11);

      tim_v_active = 12'd2;
      host_start(1'b1);
      host_start(1'b0);
      first_slot = u_line_buffer.write_slot;
      write_line(20, 1'b1, 1'b0, 1'b1);
      check(request_sof_cycle >= 0 && request_sof_count == 2,
            $sformatf("request in the first word's cycle after %0d requests, expected 2", request_sof_count));
      check(!first_word_granted && underflow, "missing line 2 granted");
      check(u_line_buffer.slot_full[first_slot],
            "line 0 of the next frame not written after a missing line request in its first word's cycle");
      host_start(1'b0);
      write_line(21, 1'b0);
      host_lines_before_due(3, 3);
      host_start(1'b0);
      check(frame_ready && !frame_early, "next frame not due");
      take_frame();
      read_line(20);
      read_line(21);
      check(!overflow && u_line_buffer.slot_full == '0, "slots left full");
    end

    if (test_name == "late_mark") begin
      // A frame taken three host line starts after its due, with every line
      // of its host frame in the buffer, is not marked late
      tim_v_active = 12'd100;
      host_start(1'b1);
      host_start(1'b0);
      write_line(10, 1'b1);
      host_start(1'b0);
      write_line(11, 1'b0);
      host_lines_before_due(3, 3);
      write_line(12, 1'b0);
      host_start(1'b0);
      check(frame_ready && !frame_early, "frame not due at host line offset + 1");
      for (int line = 13; line <= 15; line++) begin
        write_line(line, 1'b0);
        host_start(1'b0);
      end
      take_frame();
      check(!frame_late,
            "frame_late at the take of a frame taken 3 host line starts after its due without an overflow");
      for (int line = 10; line <= 15; line++) read_line(line);
      write_line(16, 1'b0);
      read_line(16);
      check(!overflow, "overflow from a frame that the buffer holds");
      check(late_rise_cycle < 0,
            $sformatf("frame_late rose in cycle %0d during a frame taken late without an overflow", late_rise_cycle));

      // Line 24 of the next host frame finds its slot full while the panel
      // still shows the first frame, which stays unmarked. The take of the
      // next frame's record marks it from the following cycle.
      write_line(100, 1'b1);
      for (int line = 1; line < 24; line++) write_line(100 + line, 1'b0);
      check(!overflow, "overflow before the buffer was full");
      write_line(124, 1'b0);
      check(overflow, "overflow not set");
      step(10);
      check(!frame_late && late_rise_cycle < 0, "frame_late set by a drop in a later host frame than the panel's");
      take_frame();
      step();
      check(frame_late && late_rise_cycle == take_cycle + 1,
            $sformatf("frame_late rose in cycle %0d after the take in cycle %0d of a frame that lost a line before it",
                      late_rise_cycle, take_cycle));
      for (int line = 0; line < 24; line++) read_line(100 + line);
      check(frame_late && late_fall_cycle < 0, "frame_late fell during a frame that lost a line");

      // The mark holds across the next frame's first word and is reloaded at
      // its take. A drop in that frame while the panel shows it marks it in
      // the cycle after the dropped line's start.
      write_line(200, 1'b1);
      check(frame_late && late_fall_cycle < 0, "frame_late fell at the next frame's first word");
      take_frame();
      step();
      check(!frame_late && late_fall_cycle == take_cycle + 1,
            $sformatf("frame_late fell in cycle %0d after the take in cycle %0d of a frame without a drop",
                      late_fall_cycle, take_cycle));
      for (int line = 1; line < 24; line++) write_line(200 + line, 1'b0);
      check(!frame_late, "frame_late before the panel's frame lost a line");
      write_line(224, 1'b0);
      check(frame_late && late_rise_cycle == line_start_cycle + 1,
            $sformatf("frame_late rose in cycle %0d after a drop at the line start in cycle %0d of the panel's frame",
                      late_rise_cycle, line_start_cycle));
      for (int line = 0; line < 24; line++) read_line(200 + line);

      // A line of the newest host frame dropped in the cycle of its record's
      // take marks the frame taken
      write_line(300, 1'b1);
      take_frame();
      read_line(300);
      check(!frame_late, "frame_late at the take of a frame without a drop");
      write_line(400, 1'b1);
      for (int line = 1; line < 24; line++) write_line(400 + line, 1'b0);
      check(!frame_late, "frame_late before the next frame lost a line");
      write_line(424, 1'b0, 1'b1);
      check(frame_late && take_cycle == line_start_cycle && late_rise_cycle == take_cycle + 1,
            $sformatf("frame_late rose in cycle %0d after a take and a drop at the line start in cycle %0d",
                      late_rise_cycle, take_cycle));
      for (int line = 0; line < 24; line++) read_line(400 + line);
      check(!underflow, "underflow without a missing line");
    end

    if (test_name == "all") begin
      // Alternate cycles on macro 0: slot 1 is written while slot 0 is read
      write_line(1, 1'b1);
      take_frame();
      fork
        write_line(2, 1'b0);
        read_line(1);
      join
      check(alternations > 0, "no write and read in adjacent cycles on macro 0");
      $display("macro 0: %0d writes next to a read", alternations);
      read_line(2);
      check(!overflow && !underflow, "sticky status set by normal traffic");

      // Overflow: 24 lines fill every slot, the 25th finds its slot full
      for (int line = 0; line < 24; line++) write_line(100 + line, 1'b0);
      check(!overflow, "overflow before the buffer was full");
      write_line(124, 1'b0);
      check(overflow, "overflow not set");
      read_line(100);
      for (int line = 1; line < 24; line++) read_line(100 + line);

      // Underflow: the slot after the last one read is empty
      request_line(granted);
      check(!granted && underflow, "empty slot granted or underflow not set");

      // Frame start drops the unread lines of the earlier frame
      write_line(200, 1'b0);
      host_start(1'b1);
      host_start(1'b0);
      write_line(201, 1'b1);
      check(!frame_ready, "frame due at its first pixel");
      host_start(1'b0);
      write_line(202, 1'b0);
      host_lines_before_due(3, 3);
      host_start(1'b0);
      check(frame_ready && !frame_early, "frame not due at host line offset + 1");
      check(u_line_buffer.slot_full[3] && u_line_buffer.slot_full[4], "lines not written");
      take_frame();
      check(!frame_ready, "frame ready after the take");
      check(!u_line_buffer.slot_full[3], "line of the earlier frame kept");
      read_line(201);
      read_line(202);

      // BIST with traffic on the functional port, then every slot is empty
      write_line(300, 1'b0);
      start_toggle = 1'b1;
      fork
        for (int line = 0; line < 40; line++) write_line(400 + line, 1'b0);
        begin
          step(30);
          request_line(granted);
          check(!granted, "line granted during BIST");
        end
      join
      while (mbist_busy) step();
      check(mbist_status[1] && !mbist_status[2], $sformatf("BIST status %h", mbist_status[3:0]));
      check(u_line_buffer.slot_full == '0, "slots full after BIST");

      // Reset clears the sticky bits and every slot. The start toggle is
      // brought back to 0 first, because fbc_mbist takes a toggle left at 1
      // across its reset for a new start.
      start_toggle = 1'b0;
      step(5);
      rst_n = 1'b0;
      step(8);
      rst_n = 1'b1;
      step(3);
      check(!overflow && !underflow && u_line_buffer.slot_full == '0, "reset left state behind");

      // Normal traffic again after BIST and reset
      write_line(500, 1'b1);
      write_line(501, 1'b0);
      write_line(502, 1'b0);
      step(2);
      take_frame();
      read_line(500);
      read_line(501);
      check(!overflow && $countones(u_line_buffer.slot_full) == 1, "line 502 not kept");

      // A frame without a valid record is never written and cannot overflow
      tim_valid = 1'b0;
      write_line(600, 1'b1);
      for (int line = 1; line < 30; line++) write_line(600 + line, 1'b0);
      check(!overflow, "overflow from a frame without a record");
      check($countones(u_line_buffer.slot_full) == 1, "line of a frame without a record written");
      tim_valid = 1'b1;

      // A frame replaced before the panel takes it drops its lines at once
      skipped_slot = u_line_buffer.write_slot;
      write_line(700, 1'b1);
      write_line(701, 1'b0);
      check(u_line_buffer.slot_full[skipped_slot], "line 700 not written");
      write_line(710, 1'b1);
      check(!u_line_buffer.slot_full[skipped_slot], "line of a skipped frame kept");
      check($countones(u_line_buffer.slot_full) == 2, "slots of the skipped frame still full");
      take_frame();
      check($countones(u_line_buffer.slot_full) == 1, "earlier frame kept after the take");
      read_line(710);
      check(!overflow && u_line_buffer.slot_full == '0, "slots left full");
    end

    step(20);
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s with %0d errors", test_name, errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $fatal(1);
  end

endmodule
