// Smoke testbench of fbc_core from the host pins to the panel pins, with the kit SRAM model.
`timescale 1ns/1ps
module tb_fbc_core;

  localparam int WIDTH = 1280;             // reset value of the width register
  localparam int H_TOTAL = 1400;
  localparam int H_SYNC = 16;
  localparam int H_START = 60;
  localparam int V_SYNC = 2;
  localparam int V_ACTIVE = 8;
  localparam int V_FRONT = 6;
  localparam int FRAMES = 5;
  localparam int OFFSET = 12;              // reset value of the offset register
  localparam real LINE_NS = H_TOTAL * 17.361;

  // +v_start above the offset makes every shown frame start early
  int v_start = 4;
  int v_total;
  real host_line_time [FRAMES][64];

  logic        core_clk = 1'b0;
  logic        host_pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        host_de = 1'b0;
  logic        host_hsync = 1'b0;
  logic        host_vsync = 1'b0;
  logic [23:0] host_data = '0;
  logic        panel_pclk;
  logic        panel_de;
  logic        panel_hsync;
  logic        panel_vsync;
  logic [23:0] panel_data;
  logic        jtag_tdo;
  logic        jtag_tdo_en;

  logic        jtag_trst_n = 1'b1;
  int          errors = 0;

  // The TAP clock stays low, so its reset needs a real falling edge.
  initial begin
    #1 jtag_trst_n = 1'b0;
  end

  always #4.340 core_clk = !core_clk;

  initial begin
    #3.1;
    forever #8.6805 host_pclk = !host_pclk;
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  fbc_core u_core (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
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
    .jtag_tck    (1'b0),
    .jtag_tms    (1'b1),
    .jtag_tdi    (1'b0),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo),
    .jtag_tdo_en (jtag_tdo_en)
  );

  // HOST
  // Signals change on the falling edge of host_pclk and are sampled on the
  // rising one. The picture is a smooth ramp, so the coding stays close to
  // lossless.
  initial begin
    if (!$value$plusargs("v_start=%d", v_start)) v_start = 4;
    v_total = v_start + V_ACTIVE + V_FRONT;
    repeat (10) @(posedge core_clk);
    rst_n = 1'b1;
    repeat (20) @(posedge host_pclk);
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int line = 0; line < v_total; line++) begin
        for (int clock = 0; clock < H_TOTAL; clock++) begin
          @(negedge host_pclk);
          if (clock == 0) host_line_time[frame][line] = $realtime;
          host_hsync = clock < H_SYNC;
          host_vsync = line < V_SYNC;
          host_de = line >= v_start && line < v_start + V_ACTIVE && clock >= H_START && clock < H_START + WIDTH;
          host_data = host_de ? {8'(line * 16), 8'((clock - H_START) / 8), 8'(frame * 32)} : 24'd0;
        end
      end
    end
  end

  // PANEL
  // The first host frame has no measured timing, so panel frame n shows host
  // frame n. The coding is lossy, so every colour may be off by a little.
  localparam int TOLERANCE = 4;
  int pixel_errors = 0;

  function automatic int distance(logic [7:0] a, logic [7:0] b);
    return a > b ? int'(a - b) : int'(b - a);
  endfunction

  task automatic check_pixel(input int frame, input int line, input int index, input logic [23:0] pixel);
    logic [23:0] expected = {8'((v_start + line) * 16), 8'(index / 8), 8'(frame * 32)};
    if (distance(pixel[23:16], expected[23:16]) > TOLERANCE || distance(pixel[15:8], expected[15:8]) > TOLERANCE
        || distance(pixel[7:0], expected[7:0]) > TOLERANCE) begin
      pixel_errors++;
      if (pixel_errors <= 10) begin
        check(1'b0, $sformatf("frame %0d line %0d pixel %0d: %h, expected about %h", frame, line, index, pixel, expected));
      end
    end
  endtask

  // The panel shows a host line between OFFSET + 1 and OFFSET + 2 host lines
  // after its host_hsync rise. The line start crossing and the output
  // registers add well under a hundredth of a line.
  real lag_lowest = 1.0e9;
  real lag_highest = 0.0;

  task automatic check_lag(input int frame, input int line, input real panel_time);
    real lag = (panel_time - host_line_time[frame][v_start + line]) / LINE_NS;
    if (lag < lag_lowest) lag_lowest = lag;
    if (lag > lag_highest) lag_highest = lag;
    check(lag >= OFFSET + 1 && lag <= OFFSET + 2.01,
          $sformatf("frame %0d line %0d shown %0.3f host lines after the host sent it", frame, line, lag));
  endtask

  // Frames start early exactly when v_start is beyond the offset
  int record_loads = 0;

  always @(posedge core_clk) begin
    if (u_core.record_load) record_loads <= record_loads + 1;
  end

  int clock_in_line = 0;
  int de_clocks = 0;
  int de_lines = 0;
  int panel_frames = 0;
  int line_length = 0;
  bit previous_hsync = 1'b0;
  bit previous_vsync = 1'b0;
  real line_time = 0.0;

  always @(negedge panel_pclk) begin
    if (panel_hsync && !previous_hsync) begin
      if (line_length > 0) begin
        check(clock_in_line == H_TOTAL, $sformatf("panel line of %0d clocks", clock_in_line));
      end
      if (de_clocks > 0) begin
        check(de_clocks == WIDTH, $sformatf("DE of %0d clocks", de_clocks));
        de_lines++;
      end
      line_length = clock_in_line;
      line_time = $realtime;
      clock_in_line = 0;
      de_clocks = 0;
      if (panel_vsync && !previous_vsync) begin
        if (panel_frames > 0) begin
          check(de_lines == V_ACTIVE, $sformatf("panel frame of %0d lines", de_lines));
        end
        panel_frames++;
        de_lines = 0;
      end
    end
    if (panel_de) begin
      if (de_clocks == 0 && panel_frames < FRAMES) begin
        check_lag(panel_frames, de_lines, line_time);
      end
      check_pixel(panel_frames, de_lines, de_clocks, panel_data);
      de_clocks++;
    end
    clock_in_line++;
    previous_hsync = panel_hsync;
    previous_vsync = panel_vsync;
  end

  initial begin
    wait (rst_n);
    repeat (20) @(posedge host_pclk);
    repeat (FRAMES * v_total * H_TOTAL + 2 * H_TOTAL) @(posedge host_pclk);
    check(panel_frames >= FRAMES - 2, $sformatf("%0d panel frames", panel_frames));
    check(u_core.status[5:0] == 6'd0, $sformatf("sticky status %b", u_core.status[5:0]));
    check(pixel_errors == 0, $sformatf("%0d pixels out of tolerance", pixel_errors));
    check(v_start > OFFSET ? record_loads >= panel_frames : record_loads == 0,
          $sformatf("%0d records loaded after an early start in %0d frames", record_loads, panel_frames));
    $display("panel frames %0d, records loaded late %0d, status %h, lag %0.3f to %0.3f host lines",
             panel_frames, record_loads, u_core.status, lag_lowest, lag_highest);
    if (errors == 0) begin
      $display("PASS core");
    end else begin
      $display("FAIL core with %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
