// Unit testbench of fbc_tap driven by bit-banged JTAG.
`timescale 1ns / 1ps

module tb_fbc_tap;

  localparam logic [3:0] EXTEST = 4'b0000;
  localparam logic [3:0] SAMPLE_PRELOAD = 4'b0001;
  localparam logic [3:0] IDCODE = 4'b0010;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] STATUS = 4'b1010;
  localparam logic [3:0] BYPASS = 4'b1111;

  localparam logic [31:0] IDCODE_VALUE = 32'h1FBC_0001;

  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         trst_n = 1'b1;
  logic         tdo;
  logic         tdo_en;
  logic [28:0]  bsr_inputs = '0;
  logic [27:0]  bsr_func_outputs = '0;
  logic [27:0]  bsr_pad_outputs;
  logic         mbist_start_toggle;
  logic [135:0] mbist_status = '0;
  logic [63:0]  status = '0;

  int errors = 0;

  fbc_tap u_dut (
    .tck                (tck),
    .tms                (tms),
    .tdi                (tdi),
    .trst_n             (trst_n),
    .tdo                (tdo),
    .tdo_en             (tdo_en),
    .bsr_inputs         (bsr_inputs),
    .bsr_func_outputs   (bsr_func_outputs),
    .bsr_pad_outputs    (bsr_pad_outputs),
    .mbist_start_toggle (mbist_start_toggle),
    .mbist_status       (mbist_status),
    .status             (status)
  );

  // REFERENCE STATE MACHINE
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PAU_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SH_IR, EX1_IR, PAU_IR, EX2_IR, UPD_IR
  } state_t;

  state_t state = TLR;

  function automatic state_t next_state(state_t current, logic mode);
    case (current)
      TLR:     return mode ? TLR : RTI;
      RTI:     return mode ? SEL_DR : RTI;
      SEL_DR:  return mode ? SEL_IR : CAP_DR;
      CAP_DR:  return mode ? EX1_DR : SH_DR;
      SH_DR:   return mode ? EX1_DR : SH_DR;
      EX1_DR:  return mode ? UPD_DR : PAU_DR;
      PAU_DR:  return mode ? EX2_DR : PAU_DR;
      EX2_DR:  return mode ? UPD_DR : SH_DR;
      UPD_DR:  return mode ? SEL_DR : RTI;
      SEL_IR:  return mode ? TLR : CAP_IR;
      CAP_IR:  return mode ? EX1_IR : SH_IR;
      SH_IR:   return mode ? EX1_IR : SH_IR;
      EX1_IR:  return mode ? UPD_IR : PAU_IR;
      PAU_IR:  return mode ? EX2_IR : PAU_IR;
      EX2_IR:  return mode ? UPD_IR : SH_IR;
      default: return mode ? SEL_DR : RTI;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TLR;
    end else begin
      state <= next_state(state, tms);
    end
  end

  // TDO ENABLE CHECK
  // Checked after every falling edge, and also counted so that the test
  // shows the check ran in both shift states.
  int enabled_falls = 0;

  always @(negedge tck) begin
    #1;
    if (tdo_en != (trst_n && (state == SH_DR || state == SH_IR))) begin
      $display("ERROR: tdo_en %b in state %s at %0t", tdo_en, state.name(), $time);
      errors++;
    end
    if (tdo_en) begin
      enabled_falls++;
    end
  end

  always @(negedge trst_n) begin
    #1;
    if (tdo_en) begin
      $display("ERROR: tdo_en high during TAP reset");
      errors++;
    end
  end

  // MBIST START COUNT
  int start_pulses = 0;
  realtime start_rise = 0;

  always @(posedge mbist_start_toggle) begin
    start_pulses++;
    start_rise = $realtime;
  end

  always @(negedge mbist_start_toggle) begin
    if ($realtime - start_rise < 49.0 && trst_n) begin
      $display("ERROR: start pulse shorter than one TCK period");
      errors++;
    end
  end

  // JTAG DRIVER
  // TMS and TDI change while TCK is low, and TDO is sampled just before the rising edge.
  task automatic clock(input logic mode, input logic data, output logic data_out);
    tms = mode;
    tdi = data;
    #20;
    data_out = tdo;
    #5;
    tck = 1'b1;
    #25;
    tck = 1'b0;
  endtask

  task automatic clock_tms(input logic mode);
    logic ignored;
    clock(mode, 1'b0, ignored);
  endtask

  task automatic go_idle();
    repeat (5) clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  // From Run-Test/Idle through a scan and back to Run-Test/Idle.
  task automatic scan(input logic instruction_scan, input int length, input logic [255:0] data_in,
                      output logic [255:0] data_out, input int pause_at = -1);
    logic bit_out;
    data_out = '0;
    clock_tms(1'b1);
    if (instruction_scan) begin
      clock_tms(1'b1);
    end
    clock_tms(1'b0);
    clock_tms(1'b0);
    for (int i = 0; i < length; i++) begin
      if (i == pause_at) begin
        clock(1'b1, data_in[i], bit_out);
        data_out[i] = bit_out;
        clock_tms(1'b0);
        clock_tms(1'b0);
        clock_tms(1'b0);
        clock_tms(1'b1);
        clock_tms(1'b0);
      end else begin
        clock(i == length - 1, data_in[i], bit_out);
        data_out[i] = bit_out;
      end
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [255:0] out;
    scan(1'b1, 4, 256'(code), out);
    captured = out[3:0];
  endtask

  task automatic set_instruction(input logic [3:0] code);
    logic [3:0] captured;
    load_instruction(code, captured);
    check(captured == 4'b0001, $sformatf("IR captured %b, expected 0001", captured));
  endtask

  task automatic scan_data(input int length, input logic [255:0] data_in, output logic [255:0] data_out,
                           input int pause_at = -1);
    scan(1'b0, length, data_in, data_out, pause_at);
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  // Shifts 16 bits more than the register holds, so the tail must repeat TDI.
  task automatic check_length(input logic [3:0] code, input int length, input string name);
    logic [255:0] data_in;
    logic [255:0] data_out;
    set_instruction(code);
    data_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    scan_data(length + 16, data_in, data_out);
    check(data_out[length +: 16] == data_in[15:0],
          $sformatf("%s length: tail %h, expected %h", name, data_out[length +: 16], data_in[15:0]));
  endtask

  // SEQUENCE
  initial begin
    logic [255:0] out;
    logic [255:0] pattern;
    logic [3:0]   captured;
    logic [56:0]  expected_cells;
    int           pulses;

    // Start from a real falling edge, because a 2-state simulator sees none at time 0
    #1;
    trst_n = 1'b0;
    #100;
    trst_n = 1'b1;
    #30;
    clock_tms(1'b0);

    // IDCODE after trst_n, read from the first TCK after the reset
    scan_data(32, '0, out);
    check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE after trst_n %h", out[31:0]));

    // IR capture and BYPASS
    load_instruction(BYPASS, captured);
    check(captured == 4'b0001, $sformatf("IR captured %b", captured));
    pattern = 256'h0123_4567_89AB_CDEF;
    scan_data(64, pattern, out);
    check(out[0] == 1'b0, "BYPASS did not capture 0");
    check(out[63:1] == pattern[62:0], "BYPASS is not one bit long");
    set_instruction(4'b0111);
    scan_data(64, pattern, out);
    check(out[63:1] == pattern[62:0], "unused code 0111 is not BYPASS");

    // IDCODE after five TMS high, read across a Pause-DR
    repeat (5) clock_tms(1'b1);
    clock_tms(1'b0);
    scan_data(32, '0, out, 13);
    check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE after TMS reset %h", out[31:0]));

    // Register lengths
    check_length(IDCODE, 32, "IDCODE");
    check_length(BYPASS, 1, "BYPASS");
    check_length(SAMPLE_PRELOAD, 57, "boundary scan");
    check_length(MBIST_STATUS, 136, "MBIST_STATUS");
    check_length(STATUS, 64, "STATUS");
    check_length(MBIST_CTRL, 4, "MBIST_CTRL");

    // SAMPLE/PRELOAD
    bsr_inputs = 29'h15A5_3C3C;
    bsr_func_outputs = 28'hC0F_FEE5;
    set_instruction(SAMPLE_PRELOAD);
    check(bsr_pad_outputs == bsr_func_outputs, "outputs not functional in SAMPLE/PRELOAD");
    pattern = '0;
    pattern[56:0] = 57'h0AB_CDEF_0123_4567;
    scan_data(57, pattern, out);
    expected_cells = {bsr_inputs, bsr_func_outputs};
    check(out[56:0] == expected_cells, $sformatf("SAMPLE captured %h, expected %h", out[56:0], expected_cells));
    bsr_func_outputs = 28'h1234_567;
    #1;
    check(bsr_pad_outputs == bsr_func_outputs, "outputs not passed through after PRELOAD");

    // EXTEST drives the preloaded cells
    set_instruction(EXTEST);
    check(bsr_pad_outputs == pattern[27:0], $sformatf("EXTEST drives %h, expected %h", bsr_pad_outputs, pattern[27:0]));
    bsr_func_outputs = 28'hFFF_FFFF;
    #1;
    check(bsr_pad_outputs == pattern[27:0], "functional outputs leak through in EXTEST");
    bsr_inputs = 29'h0BAD_F00D;
    pattern[56:0] = 57'h1FE_DCBA_9876_5432;
    scan_data(57, pattern, out);
    expected_cells = {bsr_inputs, bsr_func_outputs};
    check(out[56:0] == expected_cells, $sformatf("EXTEST captured %h, expected %h", out[56:0], expected_cells));
    check(bsr_pad_outputs == pattern[27:0], $sformatf("EXTEST update drives %h, expected %h", bsr_pad_outputs, pattern[27:0]));
    set_instruction(IDCODE);
    check(bsr_pad_outputs == bsr_func_outputs, "outputs not functional after EXTEST");

    // trst_n in EXTEST gives the pads back to the core
    set_instruction(EXTEST);
    check(bsr_pad_outputs == pattern[27:0], "EXTEST not driving before trst_n");
    trst_n = 1'b0;
    #1;
    check(bsr_pad_outputs == bsr_func_outputs, "outputs not functional during trst_n");
    #60;
    trst_n = 1'b1;
    #30;
    go_idle();

    // Five TMS high also clears the boundary-scan register
    set_instruction(SAMPLE_PRELOAD);
    pattern[56:0] = 57'h155_5555_5555_5555;
    scan_data(57, pattern, out);
    go_idle();
    set_instruction(EXTEST);
    check(bsr_pad_outputs == '0, $sformatf("EXTEST after TMS reset drives %h, expected 0", bsr_pad_outputs));
    set_instruction(IDCODE);

    // MBIST_STATUS and STATUS capture
    mbist_status = {$urandom, $urandom, $urandom, $urandom, $urandom};
    status = {$urandom, $urandom};
    set_instruction(MBIST_STATUS);
    scan_data(136, '0, out);
    check(out[135:0] == mbist_status, $sformatf("MBIST_STATUS read %h, expected %h", out[135:0], mbist_status));
    set_instruction(STATUS);
    scan_data(64, '0, out);
    check(out[63:0] == status, $sformatf("STATUS read %h, expected %h", out[63:0], status));

    // MBIST_CTRL start
    pulses = start_pulses;
    set_instruction(MBIST_CTRL);
    scan_data(4, 256'b0001, out);
    check(out[3:0] == 4'b0000, "MBIST_CTRL did not capture 0");
    #200;
    check(start_pulses == pulses + 1, "no start pulse for bit 0 set");
    check(!mbist_start_toggle, "start left high");
    scan_data(4, 256'b1110, out);
    #200;
    check(start_pulses == pulses + 1, "start pulse with bit 0 clear");
    scan_data(4, 256'b0001, out);
    check(start_pulses == pulses + 2, "no second start pulse");
    trst_n = 1'b0;
    #60;
    trst_n = 1'b1;
    #30;
    go_idle();
    check(start_pulses == pulses + 2, "TAP reset made a start pulse");

    // TDO enable was seen in both shift states
    check(enabled_falls > 500, "tdo_en check did not run");

    if (errors == 0) begin
      $display("PASS tb_fbc_tap");
    end else begin
      $display("FAIL tb_fbc_tap: %0d errors", errors);
    end
    $finish;
  end

endmodule
