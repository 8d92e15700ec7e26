// Unit testbench of fbc_mbist against twelve behavioural macros.
`timescale 1ns / 1ps

module tb_fbc_mbist;

  localparam int OPERATIONS = 2 * 2 * 10 * 512;
  localparam int RUN_LIMIT = 50000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         start_toggle = 1'b0;
  logic         fault_enable = 1'b1;
  logic         bist_active;
  logic [11:0]  bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic         bist_invert;
  logic         bist_checker;
  logic         bist_clear;
  logic [11:0]  bist_fail;
  logic [107:0] bist_fail_addr;
  logic         busy;
  logic [135:0] status;

  int errors = 0;

  always #4.34 clk = ~clk;

  fbc_mbist u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .start_toggle   (start_toggle),
    .bist_active    (bist_active),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_invert    (bist_invert),
    .bist_checker   (bist_checker),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .busy           (busy),
    .status         (status)
  );

  // FALLING-EDGE RELAUNCH
  logic [11:0] launch_men;
  logic        launch_wen;
  logic        launch_ren;
  logic [8:0]  launch_addr;
  logic        launch_invert;
  logic        launch_checker;

  always_ff @(negedge clk) begin
    launch_men <= bist_men;
    launch_wen <= bist_wen;
    launch_ren <= bist_ren;
    launch_addr <= bist_addr;
    launch_invert <= bist_invert;
    launch_checker <= bist_checker;
  end

  // MACROS
  // Macro 3 has a stuck-at-1 and macro 8 a stuck-at-0. Macro 10 has two bridged
  // bits that only the checkerboard background can see.
  int compare_count [12];

  for (genvar m = 0; m < 12; m++) begin : g_macro
    localparam int KIND = m == 3 ? 2 : m == 8 ? 1 : m == 10 ? 3 : 0;
    localparam int ADDRESS = m == 3 ? 100 : m == 8 ? 411 : m == 10 ? 257 : 0;
    localparam int BIT = m == 3 ? 17 : m == 8 ? 40 : m == 10 ? 6 : 0;

    fbc_mbist_macro_model #(
      .FAULT_KIND    (KIND),
      .FAULT_ADDRESS (ADDRESS),
      .FAULT_BIT     (BIT)
    ) u_macro (
      .clk           (clk),
      .fault_enable  (fault_enable),
      .men           (launch_men[m]),
      .wen           (launch_wen),
      .ren           (launch_ren),
      .addr          (launch_addr),
      .invert        (launch_invert),
      .checkerboard  (launch_checker),
      .clear         (bist_clear),
      .fail          (bist_fail[m]),
      .fail_address  (bist_fail_addr[9*m +: 9]),
      .compare_count (compare_count[m])
    );
  end

  // REFERENCE MARCH C- SEQUENCE
  typedef struct packed {
    logic [11:0] men;
    logic        wen;
    logic [8:0]  addr;
    logic        invert;
    logic        checkerboard;
  } operation_t;

  operation_t expected [OPERATIONS];
  int         operation_index = 0;

  initial begin
    int k;
    k = 0;
    for (int background = 0; background < 2; background++) begin
      for (int group = 0; group < 2; group++) begin
        for (int element = 0; element < 6; element++) begin
          for (int step = 0; step < 512; step++) begin
            int address;
            logic read_value;
            address = (element == 3 || element == 4) ? 511 - step : step;
            read_value = element == 2 || element == 4;
            if (element == 0) begin
              expected[k] = '{group ? 12'hFC0 : 12'h03F, 1'b1, 9'(address), 1'b0, 1'(background)};
              k++;
            end else begin
              expected[k] = '{group ? 12'hFC0 : 12'h03F, 1'b0, 9'(address), read_value, 1'(background)};
              k++;
              if (element != 5) begin
                expected[k] = '{group ? 12'hFC0 : 12'h03F, 1'b1, 9'(address), !read_value, 1'(background)};
                k++;
              end
            end
          end
        end
      end
    end
  end

  // PORT CHECKS
  // Outputs are sampled at the falling edge, where the line buffer relaunches them.
  logic active_1 = 1'b0;
  logic active_2 = 1'b0;
  logic access_1 = 1'b0;
  logic busy_1 = 1'b0;
  int   compare_count_1 [12];

  always @(negedge clk) begin
    if (rst_n) begin
      if (bist_men != '0) begin
        if (operation_index >= OPERATIONS) begin
          $display("ERROR: access beyond the end of the March sequence");
          errors++;
        end else if (bist_men != expected[operation_index].men || bist_wen != expected[operation_index].wen
                     || bist_ren == expected[operation_index].wen || bist_addr != expected[operation_index].addr
                     || bist_invert != expected[operation_index].invert || bist_checker != expected[operation_index].checkerboard) begin
          $display("ERROR: operation %0d is men %h wen %b ren %b addr %0d invert %b checker %b, expected %p",
                   operation_index, bist_men, bist_wen, bist_ren, bist_addr, bist_invert, bist_checker, expected[operation_index]);
          errors++;
        end
        operation_index++;
        if (!bist_active) begin
          $display("ERROR: access with bist_active low");
          errors++;
        end
      end else if (bist_wen || bist_ren) begin
        $display("ERROR: wen or ren without a memory enable");
        errors++;
      end

      if (bist_active != active_1 && (bist_men != '0 || access_1)) begin
        $display("ERROR: bist_active changed next to an access at %0t", $time);
        errors++;
      end
      if (active_1 != active_2 && bist_men != '0) begin
        $display("ERROR: access in the cycle after a bist_active change at %0t", $time);
        errors++;
      end
      if ((bist_active || active_1) && !busy) begin
        $display("ERROR: busy low while the macros are in BIST at %0t", $time);
        errors++;
      end
      if (busy && status[135:3] != '0) begin
        $display("ERROR: per-macro status not zero while busy");
        errors++;
      end
      if (status[0] != busy) begin
        $display("ERROR: status busy bit differs from busy");
        errors++;
      end

      // Results are taken at the edge where busy falls, so every compare must be in before it.
      if (busy_1 && !busy) begin
        for (int m = 0; m < 12; m++) begin
          if (compare_count_1[m] != 5120) begin
            $display("ERROR: macro %0d compared %0d reads before busy fell, expected 5120", m, compare_count_1[m]);
            errors++;
          end
        end
      end
    end
    active_2 = active_1;
    active_1 = bist_active;
    access_1 = bist_men != '0;
    busy_1 = busy;
    compare_count_1 = compare_count;
  end

  // TASKS
  task automatic pulse_start();
    start_toggle = 1'b1;
    #50;
    start_toggle = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic check(logic condition, string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  task automatic check_results(logic [11:0] failed, logic [107:0] addresses);
    check(status[0] == 1'b0, "busy after the run");
    check(status[1] == 1'b1, "done not set");
    check(status[2] == |failed, "wrong summary fail bit");
    check(status[3] == 1'b0, "reserved bit set");
    for (int m = 0; m < 12; m++) begin
      check(status[4 + 11*m] == 1'b1, $sformatf("macro %0d not done", m));
      check(status[5 + 11*m] == failed[m], $sformatf("macro %0d fail bit %b", m, status[5 + 11*m]));
      check(status[14 + 11*m -: 9] == addresses[9*m +: 9],
            $sformatf("macro %0d first failing address %0d, expected %0d", m, status[14 + 11*m -: 9], addresses[9*m +: 9]));
    end
  endtask

  // Counts core cycles from the start pulse to the end of busy.
  task automatic run_to_end(output int cycles, output int busy_cycles);
    operation_index = 0;
    fork
      pulse_start();
    join_none
    cycles = 0;
    busy_cycles = 0;
    while (!busy && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    while (busy && busy_cycles < RUN_LIMIT) begin
      @(negedge clk);
      cycles++;
      busy_cycles++;
    end
    check(busy_cycles > 0 && busy_cycles < RUN_LIMIT, "run did not start or did not end");
    check(operation_index == OPERATIONS, $sformatf("%0d operations, expected %0d", operation_index, OPERATIONS));
  endtask

  // SEQUENCE
  initial begin
    int cycles;
    int busy_cycles;
    logic [107:0] addresses;

    // Start from a real falling edge, because a 2-state simulator sees none at time 0
    #1;
    rst_n = 1'b0;
    wait_cycles(10);
    rst_n = 1'b1;
    wait_cycles(5);
    check(status == '0, "status not zero after reset");
    check(!busy && !bist_active && bist_men == '0, "BIST port not idle after reset");

    // Run with faults, and a second start that must be ignored
    fork
      begin
        wait_cycles(3000);
        pulse_start();
      end
    join_none
    run_to_end(cycles, busy_cycles);
    $display("FIGURE mbist_run_cycles %0d", cycles);
    $display("FIGURE mbist_busy_cycles %0d", busy_cycles);
    check(cycles < RUN_LIMIT, "run too long");
    addresses = '0;
    addresses[9*3 +: 9] = 9'd100;
    addresses[9*8 +: 9] = 9'd411;
    addresses[9*10 +: 9] = 9'd257;
    check_results(12'b0101_0000_1000, addresses);
    wait_cycles(100);
    check(!busy, "ignored start began a run");

    // Fault-free run
    fault_enable = 1'b0;
    run_to_end(cycles, busy_cycles);
    check_results(12'd0, 108'd0);

    // Start in test mode is ignored
    test_mode = 1'b1;
    pulse_start();
    wait_cycles(20);
    check(!busy, "run started in test mode");
    test_mode = 1'b0;

    // Reset in mid-run stops it and clears the status
    operation_index = 0;
    pulse_start();
    wait_cycles(7000);
    check(busy && bist_men != '0, "run not going before the reset");
    #1;
    rst_n = 1'b0;
    #1;
    check(!busy && !bist_active && bist_men == '0 && status == '0, "reset did not stop the run");
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(50);
    check(!busy && status == '0, "run resumed after reset");

    // Start in the first cycle after a reset
    fault_enable = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    run_to_end(cycles, busy_cycles);
    check_results(12'b0101_0000_1000, addresses);

    if (errors == 0) begin
      $display("PASS tb_fbc_mbist");
    end else begin
      $display("FAIL tb_fbc_mbist: %0d errors", errors);
    end
    $finish;
  end

endmodule
