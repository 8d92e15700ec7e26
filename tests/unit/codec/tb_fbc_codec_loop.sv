// Encoder into decoder over whole lines, with input stalls and output backpressure.
`timescale 1ns / 1ps
module tb_fbc_codec_loop;

  parameter int CANDIDATES = 8;

  localparam int PIXELS_MAX = 1280 * 8;
  localparam int WORDS_MAX = 240 * 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  // ENCODER
  logic        enc_valid = 1'b0;
  logic        enc_ready;
  logic [23:0] enc_data = '0;
  logic        enc_sof = 1'b0;
  logic        enc_sol = 1'b0;
  logic        enc_eol = 1'b0;
  logic [7:0]  cfg_budget = 8'd192;
  logic        cfg_bubble = 1'b0;
  logic        cfg_force_en = 1'b0;
  logic [2:0]  cfg_force_step = '0;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_sof;
  logic        word_sol;
  logic        word_eol;
  logic [11:0] encoder_line_cycles;

  fbc_encoder #(.CANDIDATES(CANDIDATES)) u_encoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_valid      (enc_valid),
    .pix_ready      (enc_ready),
    .pix_data       (enc_data),
    .pix_sof        (enc_sof),
    .pix_sol        (enc_sol),
    .pix_eol        (enc_eol),
    .cfg_budget     (cfg_budget),
    .cfg_force_en   (cfg_force_en),
    .cfg_force_step (cfg_force_step),
    .cfg_bubble     (cfg_bubble),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_sof       (word_sof),
    .word_sol       (word_sol),
    .word_eol       (word_eol),
    .line_cycles    (encoder_line_cycles)
  );

  // DECODER
  logic        line_start = 1'b0;
  logic [6:0]  line_segments = '0;
  logic        fetch;
  logic        fetch_valid = 1'b0;
  logic [63:0] fetch_data = '0;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [23:0] dec_data;
  logic        dec_last;
  logic        dec_busy;
  logic [11:0] decoder_line_cycles;

  fbc_decoder u_decoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .line_start    (line_start),
    .line_segments (line_segments),
    .fetch         (fetch),
    .word_valid    (fetch_valid),
    .word_data     (fetch_data),
    .pix_valid     (dec_valid),
    .pix_ready     (dec_ready),
    .pix_data      (dec_data),
    .pix_last      (dec_last),
    .busy          (dec_busy),
    .line_cycles   (decoder_line_cycles)
  );

  always #4.34 clk = !clk;

  logic [23:0] source [PIXELS_MAX];
  logic [23:0] expected [PIXELS_MAX];
  logic [63:0] coded [WORDS_MAX];
  string       input_file;
  string       output_file;
  int          width;
  int          lines;
  int          stall_percent;
  int          ready_mode;      // 0 random, 1 every cycle, 2 every other cycle
  int          ready_percent;
  int          latency_max;
  int          errors;
  int          words_seen;
  int          lines_coded;
  int          lines_decoded;
  int          decode_line;
  int          fetched;
  int          returned;
  int          pixels;
  longint      cycle;
  longint      return_due [$];
  longint      due;
  int          pixel_index;
  int          encoder_cycles;  // expected line_cycles, 0 to leave unchecked
  int          decoder_cycles;

  // CODED WORD STORE
  always @(posedge clk) begin
    if (rst_n && word_valid) begin
      if (word_sol && words_seen % (3 * width / 16) != 0) begin
        $display("ERROR: word_sol on word %0d", words_seen);
        errors++;
      end
      coded[words_seen] <= word_data;
      words_seen <= words_seen + 1;
      if (word_eol) begin
        lines_coded <= lines_coded + 1;
      end
    end
  end

  // FETCH RETURN AND PANEL SINK
  always @(negedge clk) begin
    cycle++;
    fetch_valid = 1'b0;
    if (fetch) begin
      due = cycle + longint'($urandom_range(latency_max - 1, 1));
      if (return_due.size() != 0 && due <= return_due[$]) begin
        due = return_due[$] + 1;
      end
      return_due.push_back(due);
      fetched++;
    end
    if (return_due.size() != 0 && return_due[0] <= cycle) begin
      void'(return_due.pop_front());
      fetch_valid = 1'b1;
      fetch_data  = coded[decode_line * (3 * width / 16) + returned];
      returned++;
    end
    case (ready_mode)
      1:       dec_ready = 1'b1;
      2:       dec_ready = cycle % 2 == 0;
      default: dec_ready = $urandom_range(99) < ready_percent;
    endcase
  end

  // PIXEL CHECKER
  always @(posedge clk) begin
    if (rst_n && dec_valid && dec_ready) begin
      pixel_index = decode_line * width + pixels;
      if (dec_data !== expected[pixel_index]) begin
        if (errors < 10) begin
          $display("ERROR: line %0d pixel %0d is %06x, expected %06x", decode_line, pixels, dec_data, expected[pixel_index]);
        end
        errors++;
      end
      if (dec_last !== (pixels == width - 1)) begin
        $display("ERROR: line %0d pixel %0d pix_last %b", decode_line, pixels, dec_last);
        errors++;
      end
      pixels <= pixels + 1;
    end
  end

  // PIXEL DRIVER
  task automatic send_pixel(input logic [23:0] data, input logic sof, input logic sol, input logic eol);
    while (stall_percent != 0 && $urandom_range(99) < stall_percent) begin
      @(negedge clk);
    end
    enc_valid = 1'b1;
    enc_data  = data;
    enc_sof   = sof;
    enc_sol   = sol;
    enc_eol   = eol;
    while (!enc_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    enc_valid = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("in=%s", input_file)) begin
      input_file = "tests/cases/noise_1280.in.memh";
    end
    if (!$value$plusargs("out=%s", output_file)) begin
      output_file = "tests/cases/noise_1280.out.memh";
    end
    if (!$value$plusargs("width=%d", width)) begin
      width = 1280;
    end
    if (!$value$plusargs("lines=%d", lines)) begin
      lines = 6;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("ready=%d", ready_mode)) begin
      ready_mode = 1;
    end
    if (!$value$plusargs("ready_percent=%d", ready_percent)) begin
      ready_percent = 50;
    end
    if (!$value$plusargs("latency=%d", latency_max)) begin
      latency_max = 4;
    end
    if (!$value$plusargs("budget=%d", cfg_budget)) begin
      cfg_budget = 8'd192;
    end
    if ($value$plusargs("force_step=%d", cfg_force_step)) begin
      cfg_force_en = 1'b1;
    end
    cfg_bubble = $test$plusargs("bubble");
    if (!$value$plusargs("encoder_cycles=%d", encoder_cycles)) begin
      encoder_cycles = 0;
    end
    if (!$value$plusargs("decoder_cycles=%d", decoder_cycles)) begin
      decoder_cycles = 0;
    end
    $readmemh(input_file, source);
    $readmemh(output_file, expected);
    errors = 0;
    words_seen = 0;
    lines_coded = 0;
    cycle = 0;

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    fork
      begin
        @(negedge clk);
        for (int l = 0; l < lines; l++) begin
          for (int p = 0; p < width; p++) begin
            send_pixel(source[l * width + p], l == 0 && p == 0, p == 0, p == width - 1);
          end
        end
      end
      begin
        for (int l = 0; l < lines; l++) begin
          while (lines_coded <= l) begin
            @(negedge clk);
          end
          @(negedge clk);
          decode_line = l;
          fetched = 0;
          returned = 0;
          pixels = 0;
          line_segments = 7'(width / 16);
          line_start = 1'b1;
          @(negedge clk);
          line_start = 1'b0;
          while (dec_busy) begin
            @(negedge clk);
          end
          if (pixels != width || fetched != 3 * width / 16) begin
            $display("ERROR: line %0d gave %0d pixels from %0d fetches", l, pixels, fetched);
            errors++;
          end
          $display("line %0d: encoder line_cycles %0d, decoder line_cycles %0d", l, encoder_line_cycles, decoder_line_cycles);

          // The encoder figure is of its last complete line, which is line 0 at the earliest
          if (encoder_cycles != 0 && encoder_line_cycles != 12'(encoder_cycles)) begin
            $display("ERROR: line %0d encoder line_cycles %0d, expected %0d", l, encoder_line_cycles, encoder_cycles);
            errors++;
          end
          if (decoder_cycles != 0 && decoder_line_cycles != 12'(decoder_cycles)) begin
            $display("ERROR: line %0d decoder line_cycles %0d, expected %0d", l, decoder_line_cycles, decoder_cycles);
            errors++;
          end
        end
      end
    join

    if (errors == 0) begin
      $display("PASS tb_fbc_codec_loop CANDIDATES %0d, %0d lines of %0d, stall %0d%%, ready mode %0d", CANDIDATES, lines, width, stall_percent, ready_mode);
    end else begin
      $display("FAIL tb_fbc_codec_loop, %0d errors", errors);
    end
    $finish;
  end

endmodule
