// Panel timing generator, pixel FIFO and output registers on the forwarded core_clk/2.
module fbc_panel_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_ready,
  input  logic        frame_early,
  output logic        frame_take,
  input  logic        record_load,
  input  logic [11:0] host_h_total,
  input  logic        frame_done,
  input  logic        frame_late,
  input  logic [10:0] frame_width,
  input  logic [11:0] frame_h_total,
  input  logic [11:0] frame_h_sync,
  input  logic [11:0] frame_h_start,
  input  logic [11:0] frame_v_sync,
  input  logic [11:0] frame_v_start,
  input  logic [11:0] frame_v_active,
  output logic        line_request,
  output logic [6:0]  line_segments,
  input  logic        line_grant,
  output logic        decoder_start,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [23:0] pix_data,
  input  logic        pix_last,
  output logic        panel_pclk,
  output logic        panel_de,
  output logic        panel_hsync,
  output logic        panel_vsync,
  output logic [23:0] panel_data
);

  localparam int FIFO_DEPTH = 8;

  logic        tick;                 // panel_pclk rises at the end of this cycle
  logic        running;
  logic        in_frame;
  logic [11:0] h_count;
  logic [11:0] v_count;
  logic [11:0] v_next;
  logic        line_end;
  logic        frame_over;
  logic        record_waiting;       // started early, the record has not come
  logic        line_vsync;
  logic        line_active;
  logic        line_shown;           // granted, pixels come from the decoder
  logic        line_filled;          // the decoder has delivered its last pixel
  logic        pixel_enable;
  logic        pixel_pop;

  logic [6:0]  segments;
  logic [11:0] h_last;
  logic [11:0] h_sync;
  logic [11:0] h_sync_line;          // the width of this line's hsync pulse
  logic [11:0] h_start;
  logic [11:0] h_de_end;
  logic [11:0] h_floor;              // the shortest line length that this frame's lines can take, less one
  logic [11:0] h_follow;             // the host's line length, less one, bounded by h_floor
  logic        host_drop;            // the host's lines are two cycles or more shorter than the panel's
  logic [11:0] v_sync;
  logic [11:0] v_start;
  logic [11:0] v_end;                // blank line that closes the frame

  logic [23:0] fifo_data [FIFO_DEPTH];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [3:0]  fifo_count;
  logic        fifo_push;

  // PANEL CLOCK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      panel_pclk <= 1'b0;
    end else begin
      panel_pclk <= !panel_pclk;
    end
  end

  assign tick = !panel_pclk;

  // FRAME START
  // The record is copied only at a frame start, so a new configuration never
  // reaches the tail of the frame that is going out. A frame that has lost a line as an overflow ends
  // at the first line end after the next frame is due, and its lines not yet sent are dropped.
  assign line_end = h_count >= h_last;
  assign frame_over = !in_frame || (v_count == v_end && !record_waiting) || v_count == 12'hfff;
  assign frame_take = tick && frame_ready && (!running || (line_end && (frame_over || frame_late)));
  assign v_next = v_count + 12'd1;

  // A running frame follows a drop of the host's line length by two cycles or more, down to the
  // shortest line that holds its own DE and 16 blank clocks, so that the lines it has left, and the
  // blank lines before the next frame, do not fall behind the host's new lines. A zero length is
  // not measured yet. The line that is going out ends at once if it is past the new length.
  assign h_floor = h_de_end + 12'd15;
  assign h_follow = host_h_total - 12'd1 > h_floor ? host_h_total - 12'd1 : h_floor;
  assign host_drop = running && host_h_total != 12'd0 && host_h_total < h_last && h_floor < h_last;

  // A frame started early runs on the host's measured line length and the newest record's sync widths
  // until its own record comes, which is before the frame reaches line v_start. The record then sets
  // the line length and vsync at once and the hsync width from the next line start, so that no line
  // has a second hsync pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segments <= '0;
      h_last <= '0;
      h_sync <= '0;
      h_start <= '0;
      h_de_end <= '0;
      v_sync <= '0;
      v_start <= '0;
      v_end <= '0;
      record_waiting <= 1'b0;
    end else begin
      if (frame_take) begin
        record_waiting <= frame_early;
      end else if (record_load) begin
        record_waiting <= 1'b0;
      end
      if (frame_take && frame_early) begin
        h_last <= host_h_total - 12'd1;
      end else if (frame_take || record_load) begin
        h_last <= frame_h_total - 12'd1;
      end else if (host_drop) begin
        h_last <= h_follow;
      end
      if (frame_take || record_load) begin
        h_sync <= frame_h_sync;
        v_sync <= frame_v_sync;
        segments <= frame_width[10:4];
        h_start <= frame_h_start;
        h_de_end <= frame_h_start + 12'(frame_width);
        v_start <= frame_v_start;
        v_end <= frame_v_start + frame_v_active;
      end
    end
  end

  assign line_segments = segments;

  // TIMING COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      in_frame <= 1'b0;
      h_count <= '0;
      v_count <= '0;
      line_vsync <= 1'b0;
      line_active <= 1'b0;
      h_sync_line <= '0;
    end else if (frame_take) begin
      running <= 1'b1;
      in_frame <= 1'b1;
      h_count <= '0;
      v_count <= '0;
      line_vsync <= frame_v_sync != 12'd0;
      line_active <= 1'b0;
      h_sync_line <= frame_h_sync;
    end else if (tick && running) begin
      if (!line_end) begin
        h_count <= h_count + 12'd1;
      end else begin
        h_count <= '0;
        h_sync_line <= record_load ? frame_h_sync : h_sync;
        if (frame_over) begin
          in_frame <= 1'b0;
          line_vsync <= 1'b0;
          line_active <= 1'b0;
        end else if (line_active && frame_done) begin
          // The host frame had fewer lines than its record, so the closing line follows its last.
          v_count <= v_end;
          line_active <= 1'b0;
          if (v_next >= v_sync) begin
            line_vsync <= 1'b0;
          end
        end else begin
          v_count <= v_next;
          if (v_next >= v_sync) begin
            line_vsync <= 1'b0;
          end
          if (v_next == v_start && !record_waiting) begin
            line_active <= 1'b1;
          end
          if (v_next == v_end) begin
            line_active <= 1'b0;
          end
        end
      end
    end
  end

  // LINE REQUEST AND DECODER START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_request <= 1'b0;
      decoder_start <= 1'b0;
      line_shown <= 1'b0;
    end else begin
      line_request <= tick && running && line_active && h_count == 12'd0;
      decoder_start <= line_grant;
      if (line_request) begin
        line_shown <= 1'b0;
      end else if (line_grant) begin
        line_shown <= 1'b1;
      end
    end
  end

  // PIXEL FIFO
  // Emptied at each line request, so a short delivery cannot shift the next line.
  assign pix_ready = fifo_count != 4'(FIFO_DEPTH) && !line_filled;
  assign fifo_push = pix_valid && pix_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      line_filled <= 1'b0;
    end else if (line_request) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      line_filled <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (pixel_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      if (fifo_push && !pixel_pop) begin
        fifo_count <= fifo_count + 4'd1;
      end else if (pixel_pop && !fifo_push) begin
        fifo_count <= fifo_count - 4'd1;
      end
      if (fifo_push && pix_last) begin
        line_filled <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_write] <= pix_data;
    end
  end

  // OUTPUT REGISTERS
  // Loaded only in the cycle that ends with panel_pclk rising, so data and
  // clock leave on the same edge.
  assign pixel_enable = line_active && h_count >= h_start && h_count < h_de_end;
  assign pixel_pop = tick && running && pixel_enable && line_shown && fifo_count != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      panel_de <= 1'b0;
      panel_hsync <= 1'b0;
      panel_vsync <= 1'b0;
      panel_data <= '0;
    end else if (tick && running) begin
      panel_de <= pixel_enable;
      panel_hsync <= h_count < h_sync_line;
      panel_vsync <= line_vsync;
      panel_data <= pixel_pop ? fifo_data[fifo_read] : 24'd0;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n)
      $past(tick)
      || (panel_de == $past(panel_de) && panel_hsync == $past(panel_hsync)
          && panel_vsync == $past(panel_vsync) && panel_data == $past(panel_data)))
    else $error("panel output changed away from the panel_pclk rising edge");
  assert property (@(posedge clk) disable iff (!rst_n)
      !(tick && running && pixel_enable && line_shown && fifo_count == 4'd0 && h_start >= 12'd40))
    else $error("panel pixel FIFO empty during DE");

endmodule
