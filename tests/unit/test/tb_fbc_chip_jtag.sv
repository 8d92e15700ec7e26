// Chip-level JTAG testbench, driven through the pads.
`timescale 1ns / 1ps

module tb_fbc_chip_jtag;

  localparam logic [3:0] EXTEST = 4'b0000;
  localparam logic [3:0] SAMPLE_PRELOAD = 4'b0001;
  localparam logic [3:0] IDCODE = 4'b0010;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        host_pclk = 1'b0;
  logic        host_de = 1'b0;
  logic        host_hsync = 1'b0;
  logic        host_vsync = 1'b0;
  logic [23:0] host_data = 24'h000000;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_trst_n = 1'b1;
  wire         panel_pclk;
  wire         panel_de;
  wire         panel_hsync;
  wire         panel_vsync;
  wire  [23:0] panel_data;
  wire         jtag_tdo;

  int errors = 0;

  // A released TDO reads high through the board pull-up
  pullup (jtag_tdo);

  always #4.34 core_clk = ~core_clk;
  always #8.68 host_pclk = ~host_pclk;

  fbc_chip u_chip (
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

  // JTAG DRIVER
  task automatic clock(input logic mode, input logic data, output logic data_out);
    jtag_tms = mode;
    jtag_tdi = data;
    #20;
    data_out = jtag_tdo;
    #5;
    jtag_tck = 1'b1;
    #25;
    jtag_tck = 1'b0;
  endtask

  task automatic idle(input int count);
    logic ignored;
    repeat (count) clock(1'b0, 1'b0, ignored);
  endtask

  task automatic scan(input logic instruction_scan, input int length, input logic [135:0] data_in,
                      output logic [135:0] data_out);
    logic bit_out;
    data_out = '0;
    clock(1'b1, 1'b0, bit_out);
    if (instruction_scan) begin
      clock(1'b1, 1'b0, bit_out);
    end
    clock(1'b0, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
  endtask

  task automatic set_instruction(input logic [3:0] code);
    logic [135:0] ignored;
    scan(1'b1, 4, 136'(code), ignored);
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  // Starts a run and polls MBIST_STATUS every 100 TCK periods until busy clears.
  task automatic run_bist(output logic [135:0] result, output realtime duration);
    logic [135:0] ignored;
    realtime start_time;
    set_instruction(MBIST_CTRL);
    scan(1'b0, 4, 136'b0001, ignored);
    start_time = $realtime;
    set_instruction(MBIST_STATUS);
    scan(1'b0, 136, '0, result);
    check(result[0] == 1'b1, "MBIST not busy after the start");
    check(result[135:3] == '0, "per-macro MBIST fields not zero while busy");
    while (result[0] && $realtime - start_time < 1.0e6) begin
      idle(100);
      scan(1'b0, 136, '0, result);
    end
    duration = $realtime - start_time;
  endtask

  task automatic reset_during_bist(input logic second_half);
    logic [135:0] result;
    set_instruction(MBIST_CTRL);
    scan(1'b0, 4, 136'b0001, result);
    set_instruction(MBIST_STATUS);
    scan(1'b0, 136, '0, result);
    check(result[0] == 1'b1, "MBIST not busy before the reset");
    #50000;
    @(posedge core_clk);
    if (second_half) begin
      @(negedge core_clk);
    end
    #2;
    rst_n = 1'b0;
    #69.5;
    rst_n = 1'b1;
    #1000;
    scan(1'b0, 136, '0, result);
    check(result == '0, $sformatf("MBIST_STATUS %h after a reset in mid-run", result));
  endtask

  // SEQUENCE
  initial begin
    logic [135:0] out;
    logic [135:0] pattern;
    logic [27:0]  panel_pins;
    realtime      duration;

    #5;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    #200;
    idle(1);
    #1;
    check(jtag_tdo === 1'b1, "TDO driven in Run-Test/Idle");

    // IDCODE
    scan(1'b0, 32, '0, out);
    check(out[31:0] == 32'h1FBC_0001, $sformatf("IDCODE %h through the pads", out[31:0]));

    // SAMPLE sees the host pins and EXTEST drives the panel pins in boundary-scan order.
    // The alternating patterns expose any swap of neighbouring bits.
    for (int trial = 0; trial < 2; trial++) begin
      host_data = trial == 0 ? 24'h55_5555 : 24'h5A_C396;
      host_vsync = trial == 0;
      host_de = trial != 0;
      set_instruction(SAMPLE_PRELOAD);
      pattern = '0;
      pattern[27:0] = trial == 0 ? 28'h555_5555 : 28'hA5F_0C3B;
      scan(1'b0, 57, pattern, out);
      check(out[56:28] == {host_data, host_vsync, host_hsync, host_de, test_mode, rst_n},
            $sformatf("SAMPLE input cells %h", out[56:28]));
      set_instruction(EXTEST);
      #1;
      panel_pins = {panel_data, panel_vsync, panel_hsync, panel_de, panel_pclk};
      check(panel_pins == pattern[27:0], $sformatf("EXTEST panel pins %h, expected %h", panel_pins, pattern[27:0]));
    end
    host_de = 1'b0;
    host_vsync = 1'b0;
    set_instruction(IDCODE);

    // Fault-free BIST run
    run_bist(out, duration);
    $display("MBIST run polled done after %0.1f us", duration / 1000.0);
    check(out[2:0] == 3'b010, $sformatf("MBIST summary %b, expected done without fail", out[2:0]));
    for (int m = 0; m < 12; m++) begin
      check(out[4 + 11*m +: 11] == 11'b000_0000_0001, $sformatf("macro %0d field %b", m, out[4 + 11*m +: 11]));
    end

    // A core reset in mid-run stops it and clears the status. It is tried in both
    // halves of the clock cycle, because the launch registers see it at different edges.
    reset_during_bist(1'b0);
    reset_during_bist(1'b1);

    // Read data of macro 4 held at 1 on bit 5 must fail at address 0
    force u_chip.u_core.u_line_buffer.g_macro[4].u_sram.rdata[5] = 1'b1;
    run_bist(out, duration);
    release u_chip.u_core.u_line_buffer.g_macro[4].u_sram.rdata[5];
    check(out[2:0] == 3'b110, $sformatf("MBIST summary %b, expected done with fail", out[2:0]));
    for (int m = 0; m < 12; m++) begin
      check(out[4 + 11*m +: 11] == (m == 4 ? 11'b000_0000_0011 : 11'b000_0000_0001),
            $sformatf("macro %0d field %b", m, out[4 + 11*m +: 11]));
    end

    if (errors == 0) begin
      $display("PASS tb_fbc_chip_jtag");
    end else begin
      $display("FAIL tb_fbc_chip_jtag: %0d errors", errors);
    end
    $finish;
  end

endmodule
