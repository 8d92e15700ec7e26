// Decoder testbench against the model's segment vectors, pixel-exact.
`timescale 1ns / 1ps
module tb_fbc_decoder;

  localparam int VECTOR_LINES = 37;
  localparam int VECTORS_MAX = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        line_start = 1'b0;
  logic [6:0]  line_segments = 7'd1;
  logic        fetch;
  logic        word_valid = 1'b0;
  logic [63:0] word_data = '0;
  logic        pix_valid;
  logic        pix_ready = 1'b0;
  logic [23:0] pix_data;
  logic        pix_last;
  logic        busy;
  logic [11:0] line_cycles;

  fbc_decoder dut (.*);

  always #4.34 clk = !clk;

  logic [63:0] vectors [VECTOR_LINES * VECTORS_MAX];
  string       cases;
  int          vector_count;
  int          latency_max;
  int          stall_percent;
  int          errors;
  int          reset_at;        // vector in whose middle rst_n is pulsed, -1 for none
  int          current;
  int          fetched;
  int          returned;
  int          pixels;
  longint      cycle;
  longint      return_due [$];
  longint      due;
  logic [23:0] expected;
  logic        fetch_last = 1'b0;

  // WORD SOURCE
  // Fetched words return in order after a random latency of 1 to latency_max cycles.
  always @(negedge clk) begin
    cycle++;
    word_valid = 1'b0;
    if (fetch) begin
      due = cycle + longint'($urandom_range(latency_max - 1, 1));
      if (return_due.size() != 0 && due <= return_due[$]) begin
        due = return_due[$] + 1;
      end
      return_due.push_back(due);
      fetched++;
      if (fetch_last) begin
        $display("ERROR: fetch in two consecutive cycles");
        errors++;
      end
    end
    fetch_last = fetch;
    if (return_due.size() != 0 && return_due[0] <= cycle) begin
      void'(return_due.pop_front());
      word_valid = 1'b1;
      word_data  = vectors[current * VECTOR_LINES + 18 + returned];
      returned++;
    end
    pix_ready = stall_percent == 0 || $urandom_range(99) >= stall_percent;
  end

  // PIXEL CHECKER
  always @(posedge clk) begin
    if (rst_n && pix_valid && pix_ready) begin
      expected = vectors[current * VECTOR_LINES + 21 + pixels][23:0];
      if (pix_data !== expected) begin
        $display("ERROR: segment %0d pixel %0d is %06x, expected %06x", current, pixels, pix_data, expected);
        errors++;
      end
      if (pix_last !== (pixels == 15)) begin
        $display("ERROR: segment %0d pixel %0d pix_last %b", current, pixels, pix_last);
        errors++;
      end
      pixels++;
    end
  end

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/segments.memh";
    end
    if (!$value$plusargs("latency=%d", latency_max)) begin
      latency_max = 4;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("vectors=%d", vector_count)) begin
      vector_count = 200;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end
    $readmemh(cases, vectors);
    errors = 0;
    cycle = 0;

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int v = 0; v < vector_count; v++) begin
      if (v != reset_at + 1) begin
        @(negedge clk);
      end
      current = v;
      fetched = 0;
      returned = 0;
      pixels = 0;
      line_start = 1'b1;
      @(negedge clk);
      line_start = 1'b0;

      // Reset in mid-line, then start the next line in the first cycle after release
      if (v == reset_at) begin
        while (pixels < 8) begin
          @(negedge clk);
        end
        $display("reset in vector %0d at cycle %0d", v, cycle);
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        return_due.delete();
        rst_n = 1'b1;
        continue;
      end

      while (busy) begin
        @(negedge clk);
      end
      if (pixels != 16 || fetched != 3 || returned != 3) begin
        $display("ERROR: segment %0d gave %0d pixels from %0d fetches", v, pixels, fetched);
        errors++;
      end

      // A one-segment line has all its words before the first code, so latency and
      // backpressure never show in the count
      if (line_cycles != 12'd32) begin
        $display("ERROR: segment %0d line_cycles %0d, expected 32", v, line_cycles);
        errors++;
      end
    end

    $display("line_cycles %0d", line_cycles);
    if (errors == 0) begin
      $display("PASS tb_fbc_decoder, %0d segments, latency up to %0d, stall %0d%%", vector_count, latency_max, stall_percent);
    end else begin
      $display("FAIL tb_fbc_decoder, %0d errors", errors);
    end
    $finish;
  end

endmodule
