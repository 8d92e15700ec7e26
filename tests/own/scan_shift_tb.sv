`timescale 1ns/1ps
module scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam int  FLUSH       = 256;  // cycles shifted beyond the longest chain
  localparam int  MAX_CYCLES  = 8192;
  localparam real PERIOD      = 40.0;

  // PINS
  logic        test_clk    = 1'b0;
  logic        rst_n       = 1'b0;
  logic        test_mode   = 1'b1;
  logic        host_de     = 1'b1;
  logic [23:0] host_data   = '0;
  logic        jtag_trst_n = 1'b0;
  wire         panel_pclk;
  wire         panel_de;
  wire         panel_hsync;
  wire         panel_vsync;
  wire  [23:0] panel_data;
  wire         jtag_tdo;

  // core_clk and host_pclk come from one tester clock, in phase.
  fbc_chip dut (
    .core_clk    (test_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .host_pclk   (test_clk),
    .host_de     (host_de),
    .host_hsync  (1'b0),
    .host_vsync  (1'b0),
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
    .jtag_tdo    (jtag_tdo)
  );

  // EXPECTED LENGTHS
  int lengths [CHAINS];
  int longest = 0;
  string length_file;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("SHIFT FAIL no +lengths=FILE");
      $fatal(1);
    end
    $readmemh(length_file, lengths);
    foreach (lengths[i]) begin
      if (lengths[i] < 1 || lengths[i] > MAX_CYCLES - FLUSH) begin
        $display("SHIFT FAIL chain %0d has no usable length (%0d)", i, lengths[i]);
        $fatal(1);
      end
      longest = lengths[i] > longest ? lengths[i] : longest;
    end
  end

  // PATTERN
  // Every chain gets its own 31-bit LFSR stream, so a chain that is too long, too short or
  // crossed with another one mismatches within a few bits.
  bit sent     [CHAINS][MAX_CYCLES];
  bit received [CHAINS][MAX_CYCLES];
  bit unknown  [CHAINS][MAX_CYCLES];
  logic [30:0] lfsr [CHAINS];

  function automatic bit lfsr_step(int chain);
    lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
    return lfsr[chain][0];
  endfunction

  // SHIFT
  int cycles;
  int errors = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234_5678 ^ (31'(chain) * 31'h0101_0101) ^ 31'h1;
    end

    // Reset with the chains enabled, then release. In test mode rst_n reaches every register
    // at once, so shifting starts in the first cycle after the release.
    repeat (4) #(PERIOD / 2.0) test_clk = ~test_clk;
    #(PERIOD / 4.0);
    rst_n = 1'b1;
    #(PERIOD / 4.0);

    cycles = longest + FLUSH;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      test_clk = 1'b1;
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr_step(chain);
        host_data[chain] = sent[chain][cycle];
      end
      #(PERIOD / 4.0);
      test_clk = 1'b0;
      #(PERIOD * 3.0 / 8.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = panel_data[chain] === 1'b1;
        unknown[chain][cycle] = panel_data[chain] !== 1'b0 && panel_data[chain] !== 1'b1;
      end
      #(PERIOD / 8.0);
    end

    // CHECK
    // The bit sent in cycle k leaves in cycle k + length. The measured length is the delay at
    // which the whole flush matches.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int mismatches;
      int first_bad;
      bit match;
      measured = -1;
      mismatches = 0;
      first_bad = -1;
      for (int delay = 1; delay <= longest + FLUSH / 2 && measured < 0; delay++) begin
        match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = !unknown[chain][cycle] && received[chain][cycle] == sent[chain][cycle - delay];
        end
        if (match) measured = delay;
      end
      for (int cycle = lengths[chain]; cycle < cycles; cycle++) begin
        if (unknown[chain][cycle] || received[chain][cycle] != sent[chain][cycle - lengths[chain]]) begin
          mismatches++;
          if (first_bad < 0) first_bad = cycle;
        end
      end
      if (mismatches == 0 && measured == lengths[chain]) begin
        $display("chain %2d  length %0d cycles  %0d bits flushed  pass", chain, measured, cycles - measured);
      end else begin
        errors++;
        $display("chain %2d  length %0d cycles expected, %s  %0d of %0d bits wrong from cycle %0d  FAIL",
                 chain, lengths[chain], measured < 0 ? "no delay matches" : $sformatf("measured %0d", measured),
                 mismatches, cycles - lengths[chain], first_bad);
      end
    end

    if (errors == 0) begin
      $display("SHIFT PASS %0d chains, %0d shift cycles at %0.0f ns", CHAINS, cycles, PERIOD);
    end else begin
      $display("SHIFT FAIL %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * (MAX_CYCLES + 100));
    $display("SHIFT FAIL watchdog");
    $fatal(1);
  end

endmodule
