// Encoder testbench against the model's segment vectors, word-exact and step-exact.
`timescale 1ns / 1ps
module tb_fbc_encoder;

  parameter int CANDIDATES = 6;

  localparam int VECTOR_LINES = 37;
  localparam int VECTORS_MAX = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [23:0] pix_data = '0;
  logic        pix_sof = 1'b0;
  logic        pix_sol = 1'b0;
  logic        pix_eol = 1'b0;
  logic [7:0]  cfg_budget = 8'd192;
  logic        cfg_force_en = 1'b0;
  logic [2:0]  cfg_force_step = '0;
  logic        cfg_bubble = 1'b0;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_sof;
  logic        word_sol;
  logic        word_eol;
  logic [11:0] line_cycles;

  fbc_encoder #(.CANDIDATES(CANDIDATES)) dut (.*);

  always #4.34 clk = !clk;

  logic [63:0] vectors [VECTOR_LINES * VECTORS_MAX];
  string       cases;
  int          vector_count;
  int          stall_percent;
  int          errors;
  int          words_seen;
  int          reset_at;        // vector in whose middle rst_n is pulsed, -1 for none
  int          first_segment;   // first vector coded after the last reset
  int          accepts;
  longint      first_accept;
  longint      last_accept;
  longint      cycle;

  // PIXEL DRIVER
  task automatic send_pixel(input logic [23:0] data, input logic sof, input logic sol, input logic eol);
    while (stall_percent != 0 && $urandom_range(99) < stall_percent) begin
      @(negedge clk);
    end
    pix_valid = 1'b1;
    pix_data  = data;
    pix_sof   = sof;
    pix_sol   = sol;
    pix_eol   = eol;
    while (!pix_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    pix_valid = 1'b0;
  endtask

  // WORD CHECKER
  always @(negedge clk) begin
    if (rst_n && word_valid) begin
      automatic int segment = words_seen / 3;
      automatic int index = words_seen % 3;
      automatic int base = segment * VECTOR_LINES;
      automatic logic [63:0] expected = vectors[base + 18 + index];
      if (segment >= vector_count) begin
        $display("ERROR: word beyond the last vector");
        errors++;
      end else begin
        if (word_data !== expected) begin
          $display("ERROR: segment %0d word %0d is %016x, expected %016x", segment, index, word_data, expected);
          errors++;
        end
        if (index == 0 && word_data[63:61] !== vectors[base + 17][2:0]) begin
          $display("ERROR: segment %0d step %0d, expected %0d", segment, word_data[63:61], vectors[base + 17][2:0]);
          errors++;
        end
        if (word_sol !== (index == 0) || word_eol !== (index == 2) || word_sof !== (index == 0 && segment == first_segment)) begin
          $display("ERROR: segment %0d word %0d markers sof %b sol %b eol %b", segment, index, word_sof, word_sol, word_eol);
          errors++;
        end
      end
      words_seen++;
    end
  end

  // THROUGHPUT
  always @(negedge clk) begin
    cycle++;
    if (pix_valid && pix_ready) begin
      if (accepts == 0) begin
        first_accept = cycle;
      end
      last_accept = cycle;
      accepts++;
    end
  end

  // RATE CHECKS
  logic word_valid_last = 1'b0;
  logic pix_ready_last = 1'b0;
  always @(negedge clk) begin
    word_valid_last <= word_valid;
    pix_ready_last  <= pix_ready;
    if (word_valid && word_valid_last) begin
      $display("ERROR: word_valid in two consecutive cycles");
      errors++;
    end
    if (pix_ready && pix_ready_last) begin
      $display("ERROR: pix_ready in two consecutive cycles");
      errors++;
    end
  end

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/segments.memh";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("vectors=%d", vector_count)) begin
      vector_count = 200;
    end
    if ($test$plusargs("bubble")) begin
      cfg_bubble = 1'b1;
    end
    $readmemh(cases, vectors);
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end
    errors = 0;
    words_seen = 0;
    first_segment = 0;
    accepts = 0;
    cycle = 0;

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);

    for (int v = 0; v < vector_count; v++) begin
      automatic int base = v * VECTOR_LINES;
      cfg_budget     = vectors[base][11:4];
      cfg_force_en   = vectors[base][3];
      cfg_force_step = vectors[base][2:0];
      for (int p = 0; p < 16; p++) begin
        send_pixel(vectors[base + 1 + p][23:0], v == first_segment && p == 0, p == 0, p == 15);

        // Reset in mid-segment, then resume with the next vector as a new frame
        if (v == reset_at && p == 7) begin
          $display("reset in vector %0d at cycle %0d", v, cycle);
          rst_n = 1'b0;
          repeat (8) @(negedge clk);
          rst_n = 1'b1;
          first_segment = v + 1;
          words_seen = 3 * first_segment;
          break;
        end
      end
    end

    repeat (200) @(posedge clk);
    if (words_seen != 3 * vector_count) begin
      $display("ERROR: %0d words, expected %0d", words_seen, 3 * vector_count);
      errors++;
    end
    if (stall_percent == 0 && reset_at < 0 && line_cycles != (cfg_bubble ? 12'd33 : 12'd32)) begin
      $display("ERROR: line_cycles %0d", line_cycles);
      errors++;
    end
    $display("line_cycles %0d, %0d pixels accepted in %0d cycles", line_cycles, accepts, last_accept - first_accept + 1);
    if (stall_percent == 0 && reset_at < 0 && !cfg_bubble && last_accept - first_accept + 1 != 2 * accepts - 1) begin
      $display("ERROR: pixels not accepted every other cycle");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_fbc_encoder CANDIDATES %0d, %0d segments, stall %0d%%", CANDIDATES, vector_count, stall_percent);
    end else begin
      $display("FAIL tb_fbc_encoder, %0d errors", errors);
    end
    $finish;
  end

endmodule
