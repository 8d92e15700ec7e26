// Segment decoder from buffered words back to RGB pixels.
module fbc_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_start,
  input  logic [6:0]  line_segments,
  output logic        fetch,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [23:0] pix_data,
  output logic        pix_last,
  output logic        busy,
  output logic [11:0] line_cycles
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [11:0] CYCLES_MAX = 12'd4095;

  // The whole pipeline moves only while the pixel queue has room. Every stage holds
  // together and no skid buffers are needed.
  logic [2:0] queue_count;
  logic       advance;

  assign advance = queue_count != 3'(QUEUE_DEPTH);

  // UNPACKER
  logic              code_valid;
  logic signed [9:0] code_residual;
  logic [2:0]        code_step;
  logic [4:0]        code_index;
  logic              code_first_pair;
  logic              code_last_pair;

  fbc_unpacker u_unpacker (
    .clk             (clk),
    .rst_n           (rst_n),
    .line_start      (line_start),
    .line_segments   (line_segments),
    .advance         (advance),
    .fetch           (fetch),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .code_valid      (code_valid),
    .code_residual   (code_residual),
    .code_step       (code_step),
    .code_index      (code_index),
    .code_first_pair (code_first_pair),
    .code_last_pair  (code_last_pair)
  );

  // RECONSTRUCTION
  logic              sample_valid;
  logic signed [8:0] sample_value;
  logic [1:0]        sample_slot;
  logic              sample_first_pair;
  logic              sample_last_pair;

  fbc_reconstruct u_reconstruct (
    .clk               (clk),
    .rst_n             (rst_n),
    .advance           (advance),
    .code_valid        (code_valid),
    .code_residual     (code_residual),
    .code_step         (code_step),
    .code_index        (code_index),
    .code_first_pair   (code_first_pair),
    .code_last_pair    (code_last_pair),
    .sample_valid      (sample_valid),
    .sample_value      (sample_value),
    .sample_slot       (sample_slot),
    .sample_first_pair (sample_first_pair),
    .sample_last_pair  (sample_last_pair)
  );

  // CHROMA INTERPOLATION
  logic              pixel_valid;
  logic [7:0]        pixel_luma;
  logic signed [8:0] pixel_co;
  logic signed [8:0] pixel_cg;
  logic              pixel_last;

  fbc_chroma_interp u_chroma_interp (
    .clk               (clk),
    .rst_n             (rst_n),
    .advance           (advance),
    .sample_valid      (sample_valid),
    .sample_value      (sample_value),
    .sample_slot       (sample_slot),
    .sample_first_pair (sample_first_pair),
    .sample_last_pair  (sample_last_pair),
    .pixel_valid       (pixel_valid),
    .pixel_luma        (pixel_luma),
    .pixel_co          (pixel_co),
    .pixel_cg          (pixel_cg),
    .pixel_last        (pixel_last)
  );

  // INVERSE TRANSFORM
  logic [7:0] red;
  logic [7:0] green;
  logic [7:0] blue;

  fbc_ycocg_inverse u_inverse (
    .luma  (pixel_luma),
    .co    (pixel_co),
    .cg    (pixel_cg),
    .red   (red),
    .green (green),
    .blue  (blue)
  );

  // PIXEL QUEUE
  logic [24:0] queue [QUEUE_DEPTH];
  logic        push;
  logic        pop;

  assign push      = advance && pixel_valid;
  assign pop       = pix_valid && pix_ready;
  assign pix_valid = queue_count != 3'd0;
  assign pix_data  = queue[0][23:0];
  assign pix_last  = queue[0][24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
    end else begin
      queue_count <= queue_count + {2'b00, push} - {2'b00, pop};
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push && 3'(i) == queue_count - {2'b00, pop}) begin
          queue[i] <= {pixel_last, red, green, blue};
        end else if (pop && i < QUEUE_DEPTH - 1) begin
          queue[i] <= queue[i + 1];
        end
      end
    end
  end

  // BUSY
  logic line_done;

  assign line_done = pop && pix_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (line_start) begin
      busy <= 1'b1;
    end else if (line_done) begin
      busy <= 1'b0;
    end
  end

  // LINE CYCLES
  // Codes are counted where they leave the unpacker, two stages after the decode. Those
  // stages move only on advance, so the count matches one taken at the decode itself.
  logic        code_line_first;
  logic        code_line_last;
  logic        counting;
  logic [11:0] cycle_count;

  assign code_line_first = code_valid && code_first_pair && code_index == 5'd0;
  assign code_line_last  = code_valid && code_last_pair && code_index == 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting    <= 1'b0;
      cycle_count <= '0;
      line_cycles <= '0;
    end else if (advance) begin
      if (code_line_first) begin
        counting    <= 1'b1;
        cycle_count <= 12'd1;
      end else if (counting && cycle_count != CYCLES_MAX) begin
        cycle_count <= cycle_count + 12'd1;
      end
      if (code_line_last) begin
        counting    <= 1'b0;
        line_cycles <= cycle_count == CYCLES_MAX ? CYCLES_MAX : cycle_count + 12'd1;
      end
    end
  end

  // CHECKS
  // The checks sample rst_n synchronously, which is harmless.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(line_start && busy))
    else $error("line_start while the decoder is busy");
  /* verilator lint_on SYNCASYNCNET */

endmodule
