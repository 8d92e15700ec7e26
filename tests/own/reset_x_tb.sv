`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_PERIOD  = 8.6806;
  localparam real HOST_PERIOD  = 17.3611;
  localparam real TCK_PERIOD   = 50.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_FROM   = 8;    // minimum length of rst_n in core cycles
  localparam int  RUN_CYCLES   = 400;
  localparam int  MACROS       = 12;

  // PINS
  logic        core_clk    = 1'b0;
  logic        host_pclk   = 1'b0;
  logic        rst_n;
  logic        jtag_tck    = 1'b0;
  logic        jtag_tms    = 1'b1;
  logic        jtag_tdi    = 1'b0;
  logic        jtag_trst_n;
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

  // MACRO PINS
  // A_REN, A_WEN, A_BIST_EN, A_BIST_MEN and A_MEN of each macro, five bits a macro, read by
  // hierarchical reference from a list that the check script writes for RTL or netlist names.
  wire [5 * MACROS - 1:0] macro_pins;
  `include "macro_pins.svh"

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(HOST_PERIOD / 2.0) host_pclk = ~host_pclk;

  // CHECKS
  // From the reset's minimum length on, every control output is 0 or 1 at each falling edge of
  // core_clk, and jtag_tdo is released unless the TAP is shifting.
  int  core_cycles = 0;
  int  errors      = 0;
  bit  checking    = 1'b0;
  bit  shifting    = 1'b0;
  string pin_names [5] = '{"A_REN", "A_WEN", "A_BIST_EN", "A_BIST_MEN", "A_MEN"};

  task automatic report(input string what);
    if (errors < 20 || core_cycles > RESET_CYCLES + RUN_CYCLES - 2) $display("%0.2f ns, core cycle %0d: %s", $realtime, core_cycles, what);
    errors++;
  endtask

  always @(negedge core_clk) begin
    core_cycles++;
    if (core_cycles == CHECK_FROM) checking = 1'b1;
    if (checking) begin
      if ((^{panel_pclk, panel_de, panel_hsync, panel_vsync}) === 1'bx) begin
        report($sformatf("panel_pclk %b panel_de %b panel_hsync %b panel_vsync %b", panel_pclk, panel_de, panel_hsync, panel_vsync));
      end
      if (!shifting && jtag_tdo !== 1'bz) report($sformatf("jtag_tdo is %b outside a shift", jtag_tdo));
      if (shifting && jtag_tdo === 1'bx) report("jtag_tdo is x in Shift-DR");
      for (int m = 0; m < MACROS; m++) begin
        for (int pin = 0; pin < 5; pin++) begin
          if (macro_pins[5 * m + pin] !== 1'b0 && macro_pins[5 * m + pin] !== 1'b1) begin
            report($sformatf("macro %0d %s is %b", m, pin_names[pin], macro_pins[5 * m + pin]));
          end
        end
      end
    end
  end

  // TAP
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

  // SEQUENCE
  // Both resets are unknown at power-up and then asserted together. An IDCODE read follows the
  // release, so that jtag_tdo is seen driven and released.
  initial begin
    bit tdo;
    logic [31:0] idcode;
    #1.0;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1.0;
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (100) @(posedge core_clk);

    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    shifting = 1'b1;
    for (int i = 0; i < 32; i++) begin
      tck_cycle(i == 31, 1'b0, tdo);
      idcode[i] = tdo;
    end
    shifting = 1'b0;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    if (idcode !== 32'h1FBC_0001) report($sformatf("IDCODE read as %08h", idcode));

    while (core_cycles < RESET_CYCLES + RUN_CYCLES) @(posedge core_clk);
    if (errors == 0) begin
      $display("XCHECK PASS no unknown control output from core cycle %0d to %0d", CHECK_FROM, core_cycles);
    end else begin
      $display("XCHECK FAIL %0d unknown values", errors);
    end
    $finish;
  end

endmodule
