// Encoder testbench against the model's segment vectors, word-exact and step-exact.
`timescale 1ns / 1ps
module tb_fbc_encoder;

  parameter int CANDIDATES = 8;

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
  int          line_segments;   // vectors per line, 1 for 16-pixel lines
  int          stall_percent;
  int          errors;
  int          words_seen;
  int          reset_at;        // vector in whose middle rst_n is pulsed, -1 for none
  int          first_segment;   // first vector coded after the last reset
  int          accepts;
  longint      first_accept;
  longint      last_accept;
  longint      cycle;
  int          check_segment;
  int          check_index;
  int          check_base;
  logic [63:0] check_word;
  int          send_base;
  int          line_position;
  int          expected_cycles;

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
      check_segment = words_seen / 3;
      check_index   = words_seen % 3;
      check_base    = check_segment * VECTOR_LINES;
      check_word    = vectors[check_base + 18 + check_index];
      line_position = (check_segment - first_segment) % line_segments;
      if (check_segment >= vector_count) begin
        $display("ERROR: word beyond the last vector");
        errors++;
      end else begin
        if (word_data !== check_word) begin
          $display("ERROR: segment %0d word %0d is %016x, expected %016x", check_segment, check_index, word_data, check_word);
          errors++;
        end
        if (check_index == 0 && word_data[63:61] !== vectors[check_base + 17][2:0]) begin
          $display("ERROR: segment %0d step %0d, expected %0d", check_segment, word_data[63:61], vectors[check_base + 17][2:0]);
          errors++;
        end
        if (word_sol !== (check_index == 0 && line_position == 0) || word_eol !== (check_index == 2 && line_position == line_segments - 1)
            || word_sof !== (check_index == 0 && check_segment == first_segment)) begin
          $display("ERROR: segment %0d word %0d markers sof %b sol %b eol %b", check_segment, check_index, word_sof, word_sol, word_eol);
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
    if (!$value$plusargs("line_segments=%d", line_segments)) begin
      line_segments = 1;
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

    // Each vector brings its own configuration, so lines of several segments change it inside
    // the line, which the encoder interface does not require. The encoder latches it per
    // segment and the words stay exact.
    for (int v = 0; v < vector_count; v++) begin
      send_base      = v * VECTOR_LINES;
      cfg_budget     = vectors[send_base][11:4];
      cfg_force_en   = vectors[send_base][3];
      cfg_force_step = vectors[send_base][2:0];
      for (int p = 0; p < 16; p++) begin
        send_pixel(vectors[send_base + 1 + p][23:0], v == first_segment && p == 0,
                   p == 0 && (v - first_segment) % line_segments == 0,
                   p == 15 && (v - first_segment) % line_segments == line_segments - 1);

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

    // Input stalls are not counted, and the bubble falls only between segments 0 and 1
    expected_cycles = 32 * line_segments + (cfg_bubble && line_segments > 1 ? 1 : 0);
    if (line_cycles != 12'(expected_cycles)) begin
      $display("ERROR: line_cycles %0d, expected %0d", line_cycles, expected_cycles);
      errors++;
    end
    $display("line_cycles %0d, %0d pixels accepted in %0d cycles", line_cycles, accepts, last_accept - first_accept + 1);
    if (stall_percent == 0 && reset_at < 0 && !cfg_bubble && last_accept - first_accept + 1 != 2 * accepts - 1) begin
      $display("ERROR: pixels not accepted every other cycle");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_fbc_encoder CANDIDATES %0d, %0d segments, %0d per line, stall %0d%%", CANDIDATES, vector_count, line_segments, stall_percent);
    end else begin
      $display("FAIL tb_fbc_encoder, %0d errors", errors);
    end
    $finish;
  end

endmodule
