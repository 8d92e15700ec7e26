// Line former that presents exactly one line width of pixels per host line.
module fbc_line_former (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,        // picture word at the FIFO head
  input  logic        word_sof,
  input  logic        word_sol,
  input  logic [23:0] word_data,
  output logic        word_take,
  input  logic [10:0] width,
  input  logic [11:0] held_h_total,      // host domain, stable while the sof word waits
  input  logic [11:0] held_h_sync,
  input  logic [11:0] held_h_start,
  input  logic [11:0] held_v_sync,
  input  logic [11:0] held_v_start,
  input  logic [11:0] held_v_active,
  input  logic        held_valid,
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [23:0] pix_data,
  output logic        pix_sof,
  output logic        pix_sol,
  output logic        pix_eol,
  output logic [11:0] tim_h_total,
  output logic [11:0] tim_h_sync,
  output logic [11:0] tim_h_start,
  output logic [11:0] tim_v_sync,
  output logic [11:0] tim_v_start,
  output logic [11:0] tim_v_active,
  output logic        tim_valid,
  output logic        line_length_error
);

  localparam logic [11:0] LAST_LINE  = 12'd4095;
  localparam logic [3:0]  IDLE_LIMIT = 4'd15;

  // LINE STATE
  logic        line_open;
  logic        padding;
  logic        dropping;       // words of a line beyond the frame's last are discarded quietly
  logic [10:0] pixel_count;
  logic [11:0] line_count;
  logic [3:0]  idle_count;

  // DECISION
  logic output_free;
  logic last_pixel;
  logic line_ending;
  logic pad_pixel;
  logic next_pixel;
  logic start_line;
  logic drop_line;
  logic drop_word;
  logic present;

  // The FIFO word has no end-of-line marker, so a short line is closed by the next sol word or
  // after IDLE_LIMIT cycles without a word. Waiting for the sol alone would pad while the next
  // line arrives and overflow the FIFO.
  assign output_free = !pix_valid || pix_ready;
  assign last_pixel  = pixel_count == width - 11'd1;
  assign line_ending = padding || idle_count == IDLE_LIMIT || (word_valid && word_sol);
  assign pad_pixel   = output_free && line_open && line_ending;
  assign next_pixel  = output_free && line_open && !line_ending && word_valid;
  assign start_line  = output_free && !line_open && word_valid && word_sol && (word_sof || line_count != LAST_LINE);
  assign drop_line   = !line_open && word_valid && word_sol && !word_sof && line_count == LAST_LINE;
  assign drop_word   = !line_open && word_valid && !word_sol;
  assign word_take   = start_line || next_pixel || drop_line || drop_word;
  assign present     = start_line || next_pixel || pad_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open   <= 1'b0;
      padding     <= 1'b0;
      dropping    <= 1'b0;
      pixel_count <= '0;
      line_count  <= '0;
      idle_count  <= '0;
    end else begin
      if (start_line) begin
        line_open   <= 1'b1;
        pixel_count <= 11'd1;
        line_count  <= word_sof ? 12'd1 : line_count + 12'd1;
        dropping    <= 1'b0;
      end else if (pad_pixel || next_pixel) begin
        pixel_count <= pixel_count + 11'd1;
        if (last_pixel) begin
          line_open <= 1'b0;
        end
      end

      if (drop_line) begin
        dropping <= 1'b1;
      end

      if (pad_pixel) begin
        padding <= !last_pixel;
      end

      if (line_open && !padding && !word_valid) begin
        if (idle_count != IDLE_LIMIT) begin
          idle_count <= idle_count + 4'd1;
        end
      end else begin
        idle_count <= '0;
      end
    end
  end

  // LENGTH ERROR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_length_error <= 1'b0;
    end else if ((pad_pixel && !padding) || (drop_word && !dropping)) begin
      line_length_error <= 1'b1;
    end
  end

  // PIXEL OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_data  <= '0;
      pix_sof   <= 1'b0;
      pix_sol   <= 1'b0;
      pix_eol   <= 1'b0;
    end else if (present) begin
      pix_valid <= 1'b1;
      pix_data  <= pad_pixel ? 24'd0 : word_data;
      pix_sof   <= start_line && word_sof;
      pix_sol   <= start_line;
      pix_eol   <= !start_line && last_pixel;
    end else if (pix_ready) begin
      pix_valid <= 1'b0;
    end
  end

  // FRAME TIMING
  // The held set crosses from the host domain without a synchronizer. It changes only when a
  // later sof word is written, and with 17 or more words per frame that cannot happen while
  // this sof word is still queued.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tim_h_total  <= '0;
      tim_h_sync   <= '0;
      tim_h_start  <= '0;
      tim_v_sync   <= '0;
      tim_v_start  <= '0;
      tim_v_active <= '0;
      tim_valid    <= 1'b0;
    end else if (start_line && word_sof) begin
      tim_h_total  <= held_h_total;
      tim_h_sync   <= held_h_sync;
      tim_h_start  <= held_h_start;
      tim_v_sync   <= held_v_sync;
      tim_v_start  <= held_v_start;
      tim_v_active <= held_v_active;
      tim_valid    <= held_valid;
    end
  end

  // HANDSHAKE CHECKS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !($past(pix_valid) && !$past(pix_ready)) || (pix_valid && pix_data == $past(pix_data) && pix_sof == $past(pix_sof) && pix_sol == $past(pix_sol) && pix_eol == $past(pix_eol)))
    else $error("pixel changed while waiting for pix_ready");
  /* verilator lint_on SYNCASYNCNET */

endmodule
