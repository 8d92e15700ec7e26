// Host line and frame timing measured in host_pclk cycles.
module fbc_host_timing (
  input  logic        host_pclk,
  input  logic        host_rst_n,
  input  logic        hsync_rise,
  input  logic        hsync_fall,
  input  logic        vsync_rise,
  input  logic        vsync_fall,
  input  logic        line_start,
  input  logic        frame_start,
  input  logic        latch,        // the frame's sof word is written this cycle
  output logic [11:0] h_total,
  output logic [11:0] h_sync,
  output logic [11:0] h_start,
  output logic [11:0] v_sync,
  output logic [11:0] v_start,
  output logic [11:0] v_active,
  output logic        valid,
  output logic [11:0] frame_lines,  // picture lines of the frame that the last VSYNC rise closed
  output logic        frame_toggle, // flips at the HSYNC rise that opens line 0 of a frame
  output logic        line_toggle   // flips at every later HSYNC rise
);

  localparam logic [11:0] SATURATED = 12'hfff;

  // COUNTERS
  logic [11:0] pixel_count;   // cycles since the last HSYNC rise
  logic [11:0] line_count;    // HSYNC rises since the last VSYNC rise
  logic [11:0] active_count;  // picture lines since the frame start

  always_ff @(posedge host_pclk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      pixel_count  <= '0;
      line_count   <= '0;
      active_count <= '0;
    end else begin
      if (hsync_rise) begin
        pixel_count <= 12'd1;
      end else if (pixel_count != SATURATED) begin
        pixel_count <= pixel_count + 12'd1;
      end

      if (vsync_rise) begin
        line_count <= {11'd0, hsync_rise};
      end else if (hsync_rise && line_count != SATURATED) begin
        line_count <= line_count + 12'd1;
      end

      if (frame_start) begin
        active_count <= 12'd1;
      end else if (line_start && active_count != SATURATED) begin
        active_count <= active_count + 12'd1;
      end
    end
  end

  // LINE MARKS
  // The core counts host lines through a synchronizer on each toggle. Line 0 is the line of the first
  // HSYNC rise at or after the VSYNC rise, the edge that v_start counts first.
  always_ff @(posedge host_pclk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      frame_toggle <= 1'b0;
      line_toggle  <= 1'b0;
    end else if (hsync_rise) begin
      if (vsync_rise || line_count == '0) begin
        frame_toggle <= !frame_toggle;
      end else begin
        line_toggle <= !line_toggle;
      end
    end
  end

  // MEASURES
  logic [11:0] h_total_measured;
  logic [11:0] h_sync_measured;
  logic [11:0] h_start_measured;
  logic [11:0] v_sync_measured;
  logic [11:0] v_start_measured;
  logic [11:0] v_active_measured;
  logic        frame_seen;

  // The line counter already includes the first picture line's own HSYNC rise, so one is taken off.
  always_ff @(posedge host_pclk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      h_total_measured  <= '0;
      h_sync_measured   <= '0;
      h_start_measured  <= '0;
      v_sync_measured   <= '0;
      v_start_measured  <= '0;
      v_active_measured <= '0;
    end else begin
      if (hsync_rise) begin
        h_total_measured <= pixel_count;
      end
      if (hsync_fall) begin
        h_sync_measured <= pixel_count;
      end
      if (line_start) begin
        h_start_measured <= pixel_count;
      end
      if (vsync_fall) begin
        v_sync_measured <= line_count;
      end
      if (frame_start) begin
        v_start_measured <= (line_count == '0) ? '0 : line_count - 12'd1;
      end
      if (vsync_rise) begin
        v_active_measured <= active_count;
      end
    end
  end

  // HELD SET
  always_ff @(posedge host_pclk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      h_total    <= '0;
      h_sync     <= '0;
      h_start    <= '0;
      v_sync     <= '0;
      v_start    <= '0;
      v_active   <= '0;
      valid      <= 1'b0;
      frame_seen <= 1'b0;
    end else if (latch) begin
      h_total    <= h_total_measured;
      h_sync     <= h_sync_measured;
      h_start    <= h_start_measured;
      v_sync     <= v_sync_measured;
      v_start    <= v_start_measured;
      v_active   <= v_active_measured;
      valid      <= frame_seen;
      frame_seen <= 1'b1;
    end
  end

  // The count is set at the VSYNC rise, at or before the HSYNC rise that flips frame_toggle, and holds
  // for a whole frame, so the core loads it when it sees that toggle.
  assign frame_lines = v_active_measured;

endmodule
