`timescale 1ns/1ps
module mbist_tb;

  localparam real CORE_PERIOD = 8.6806;
  localparam real HOST_PERIOD = 17.3611;
  localparam real TCK_PERIOD  = 50.0;
  localparam int  CYCLE_LIMIT = 50000;  // core cycles for a whole run
  localparam int  MACROS      = 12;

  // PINS
  logic        core_clk    = 1'b0;
  logic        host_pclk   = 1'b0;
  logic        rst_n       = 1'b0;
  logic        jtag_tck    = 1'b0;
  logic        jtag_tms    = 1'b1;
  logic        jtag_tdi    = 1'b0;
  logic        jtag_trst_n = 1'b0;
  wire         panel_pclk;
  wire         panel_de;
  wire         panel_hsync;
  wire         panel_vsync;
  wire  [23:0] panel_data;
  wire         jtag_tdo;

  fbc_chip dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .host_pclk   (host_pclk),
    .host_de     (1'b0),
    .host_hsync  (1'b0),
    .host_vsync  (1'b0),
    .host_data   (24'h000000),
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

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(HOST_PERIOD / 2.0) host_pclk = ~host_pclk;

  longint core_cycles = 0;
  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  // TAP
  // TMS and TDI change after the falling edge of jtag_tck, and TDO is taken just before the
  // rising edge, as a tester does.
  task automatic tck_cycle(input bit tms, input bit tdi, output bit tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD / 2.0 - 1.0);
    tdo = jtag_tdo === 1'b1;
    #1.0;
    jtag_tck = 1'b1;
    #(TCK_PERIOD / 2.0);
    jtag_tck = 1'b0;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    bit tdo;
    logic [3:0] captured;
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
    if (captured != 4'b0001) begin
      $display("MBIST FAIL instruction register captured %04b, not 0001", captured);
      $fatal(1);
    end
  endtask

  task automatic tap_data(input int length, input logic [135:0] data_in, output logic [135:0] data_out);
    bit tdo;
    data_out = '0;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  // RUN
  logic [135:0] status;
  logic [135:0] unused;
  longint       start_cycle;
  longint       run_cycles;
  int           fault_macro   = -1;
  int           fault_address = 0;
  int           errors        = 0;

  function automatic void expect_field(string what, int seen, int wanted);
    if (seen != wanted) begin
      $display("MBIST FAIL %s is %0d, expected %0d", what, seen, wanted);
      errors++;
    end
  endfunction

  initial begin
    bit tdo;
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_address=%d", fault_address));

    // Both resets, longer than their minimum lengths
    repeat (16) @(posedge core_clk);
    jtag_trst_n = 1'b1;
    rst_n = 1'b1;
    repeat (16) @(posedge core_clk);
    tck_cycle(1'b0, 1'b0, tdo);

    // Start through MBIST_CTRL
    tap_instruction(4'b1000);
    tap_data(4, 136'h1, unused);
    start_cycle = core_cycles;

    // Poll MBIST_STATUS until busy falls with done set, then read once more
    tap_instruction(4'b1001);
    do begin
      tap_data(136, '0, status);
      if (core_cycles - start_cycle > 2 * CYCLE_LIMIT) begin
        $display("MBIST FAIL no end within %0d core cycles, status %034h", 2 * CYCLE_LIMIT, status);
        $fatal(1);
      end
    end while (status[0] !== 1'b0 || status[1] !== 1'b1);
    run_cycles = core_cycles - start_cycle;
    tap_data(136, '0, status);
    $display("MBIST_STATUS %034h after %0d core cycles", status, run_cycles);

    // CHECK
    expect_field("busy", status[0], 0);
    expect_field("done", status[1], 1);
    expect_field("fail", status[2], fault_macro >= 0);
    if (run_cycles >= CYCLE_LIMIT) begin
      $display("MBIST FAIL the run took %0d core cycles, limit %0d", run_cycles, CYCLE_LIMIT);
      errors++;
    end
    for (int m = 0; m < MACROS; m++) begin
      int failed;
      int address;
      failed = status[5 + 11 * m];
      address = status[6 + 11 * m +: 9];
      $display("macro %2d  tested %0d  failed %0d  first failing address %0d", m, status[4 + 11 * m], failed, address);
      expect_field($sformatf("macro %0d tested", m), status[4 + 11 * m], 1);
      expect_field($sformatf("macro %0d failed", m), failed, m == fault_macro);
      expect_field($sformatf("macro %0d first failing address", m), address, m == fault_macro ? fault_address : 0);
    end

    if (errors == 0) begin
      $display("MBIST PASS %s, run within %0d core cycles", fault_macro >= 0 ? $sformatf("fault named in macro %0d", fault_macro) : "all macros clean", run_cycles);
    end else begin
      $display("MBIST FAIL %0d fields wrong", errors);
    end
    $finish;
  end

endmodule
