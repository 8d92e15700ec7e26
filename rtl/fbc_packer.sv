// Exp-Golomb coder and 64-bit word packer for the replayed segment.
module fbc_packer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               code_valid,
  input  logic signed [10:0] code_residual,
  input  logic [2:0]         code_step,
  input  logic               code_first,      // first sample of the segment
  input  logic               code_last,       // last sample of the segment
  input  logic               code_sof,
  input  logic               code_sol,
  input  logic               code_eol,
  output logic               word_valid,
  output logic [63:0]        word_data,
  output logic               word_sof,
  output logic               word_sol,
  output logic               word_eol
);

  localparam int ACCUMULATOR_BITS = 83;  // one word plus the longest code

  // CODE STAGE
  logic signed [10:0] doubled;
  logic [9:0]         code_value;
  logic [3:0]         value_bits;
  logic [4:0]         code_length;

  logic        coded_valid;
  logic [21:0] coded_bits;       // right aligned, step index in front on the first code
  logic [4:0]  coded_length;
  logic        coded_first;
  logic        coded_last;
  logic        coded_sof;
  logic        coded_sol;
  logic        coded_eol;

  assign doubled    = code_residual <<< 1;
  assign code_value = code_residual > 0 ? doubled[9:0] : 10'(11'sd1 - doubled);

  always_comb begin
    value_bits = 4'd1;
    for (int i = 0; i < 10; i++) begin
      if (code_value[i]) begin
        value_bits = 4'(i + 1);
      end
    end
  end

  assign code_length = {value_bits, 1'b0} - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coded_valid  <= 1'b0;
      coded_bits   <= '0;
      coded_length <= '0;
      coded_first  <= 1'b0;
      coded_last   <= 1'b0;
      coded_sof    <= 1'b0;
      coded_sol    <= 1'b0;
      coded_eol    <= 1'b0;
    end else begin
      coded_valid <= code_valid;
      if (code_valid) begin
        coded_bits   <= code_first ? (22'(code_step) << code_length) | 22'(code_value) : 22'(code_value);
        coded_length <= code_first ? code_length + 5'd3 : code_length;
        coded_first  <= code_first;
        coded_last   <= code_last;
        coded_sof    <= code_sof;
        coded_sol    <= code_sol;
        coded_eol    <= code_eol;
      end
    end
  end

  // ACCUMULATOR
  logic [ACCUMULATOR_BITS-1:0] accumulator;   // first stream bit at the top
  logic [6:0]                  fill;
  logic [1:0]                  segment_words;  // words pushed for the open segment
  logic                        segment_sof;
  logic                        segment_sol;
  logic                        closing;        // closed segment's last word still in the accumulator
  logic [1:0]                  tail_index;
  logic [1:0]                  tail_zeros;
  logic                        tail_sof;
  logic                        tail_sol;
  logic                        tail_eol;

  logic [ACCUMULATOR_BITS-1:0] base;
  logic [6:0]                  base_fill;
  logic [6:0]                  end_fill;
  logic [ACCUMULATOR_BITS-1:0] placed;
  logic [ACCUMULATOR_BITS-1:0] merged;
  logic                        word_full;
  logic [1:0]                  words_after;
  logic                        open_sof;
  logic                        open_sol;

  assign base      = closing ? '0 : accumulator;
  assign base_fill = closing ? 7'd0 : fill;
  assign end_fill  = base_fill + (coded_valid ? {2'b00, coded_length} : 7'd0);
  assign placed    = ACCUMULATOR_BITS'(coded_bits) << (7'(ACCUMULATOR_BITS) - end_fill);
  assign merged    = coded_valid ? base | placed : base;
  assign word_full = end_fill >= 7'd64;
  assign words_after = segment_words + {1'b0, word_full};
  assign open_sof  = coded_first ? coded_sof : segment_sof;
  assign open_sol  = coded_first ? coded_sol : segment_sol;

  // PUSH SELECTION
  // Only one word is pushed per cycle. A segment's first full word needs four codes after
  // the closing push, and by then its two zero words have gone.
  logic        push;
  logic [63:0] push_data;
  logic        push_sof;
  logic        push_sol;
  logic        push_eol;
  logic        push_zero;

  assign push_zero = !closing && tail_zeros != 2'd0;
  assign push      = closing || push_zero || word_full;

  always_comb begin
    push_data = merged[ACCUMULATOR_BITS-1 -: 64];
    push_sof  = open_sof && segment_words == 2'd0;
    push_sol  = open_sol && segment_words == 2'd0;
    push_eol  = coded_eol && segment_words == 2'd2;
    if (closing || push_zero) begin
      push_data = closing ? accumulator[ACCUMULATOR_BITS-1 -: 64] : 64'd0;
      push_sof  = tail_sof && tail_index == 2'd0;
      push_sol  = tail_sol && tail_index == 2'd0;
      push_eol  = tail_eol && tail_index == 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator   <= '0;
      fill          <= '0;
      segment_words <= '0;
      segment_sof   <= 1'b0;
      segment_sol   <= 1'b0;
      closing       <= 1'b0;
      tail_index    <= '0;
      tail_zeros    <= '0;
      tail_sof      <= 1'b0;
      tail_sol      <= 1'b0;
      tail_eol      <= 1'b0;
    end else begin
      if (word_full) begin
        accumulator <= merged << 64;
        fill        <= end_fill - 7'd64;
      end else begin
        accumulator <= merged;
        fill        <= end_fill;
      end

      if (coded_valid && coded_first) begin
        segment_sof <= coded_sof;
        segment_sol <= coded_sol;
      end

      // Segment close
      // A segment holds an odd number of bits, at most 191, so its last word is always
      // partly padding and is pushed by the closing step.
      if (coded_valid && coded_last) begin
        segment_words <= 2'd0;
        closing       <= 1'b1;
        tail_index    <= words_after;
        tail_zeros    <= 2'd2 - words_after;
        tail_sof      <= open_sof;
        tail_sol      <= open_sol;
        tail_eol      <= coded_eol;
      end else begin
        if (word_full) begin
          segment_words <= words_after;
        end
        if (closing) begin
          closing <= 1'b0;
        end
        if (closing || push_zero) begin
          tail_index <= tail_index + 2'd1;
        end
        if (push_zero) begin
          tail_zeros <= tail_zeros - 2'd1;
        end
      end
    end
  end

  // WORD QUEUE
  logic [63:0] queue_data [2];
  logic [1:0]  queue_sof;
  logic [1:0]  queue_sol;
  logic [1:0]  queue_eol;
  logic        queue_write;
  logic        queue_read;
  logic [1:0]  queue_count;
  logic        take;

  assign take = queue_count != 2'd0 && !word_valid;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[queue_write] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_sof   <= '0;
      queue_sol   <= '0;
      queue_eol   <= '0;
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_sof[queue_write] <= push_sof;
        queue_sol[queue_write] <= push_sol;
        queue_eol[queue_write] <= push_eol;
        queue_write            <= !queue_write;
      end
      if (take) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, take};
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data  <= '0;
      word_sof   <= 1'b0;
      word_sol   <= 1'b0;
      word_eol   <= 1'b0;
    end else begin
      word_valid <= take;
      if (take) begin
        word_data <= queue_data[queue_read];
        word_sof  <= queue_sof[queue_read];
        word_sol  <= queue_sol[queue_read];
        word_eol  <= queue_eol[queue_read];
      end
    end
  end

  // CHECKS
  // The checks sample rst_n synchronously, which is harmless.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(push && queue_count == 2'd2 && !take))
    else $error("packer word queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(word_full && (closing || push_zero)))
    else $error("packer pushes two words in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) !(coded_valid && coded_first && !closing && fill != 7'd0))
    else $error("segment starts inside a word");
  assert property (@(posedge clk) disable iff (!rst_n) !(coded_valid && coded_last && words_after == 2'd3))
    else $error("segment fills all 192 bits");
  /* verilator lint_on SYNCASYNCNET */

endmodule
