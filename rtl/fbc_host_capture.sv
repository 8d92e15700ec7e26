// Host bus capture registers and marker generation for the FIFO words.
module fbc_host_capture (
  input  logic        host_pclk,
  input  logic        host_rst_n,
  input  logic        host_de,
  input  logic        host_hsync,
  input  logic        host_vsync,
  input  logic [23:0] host_data,
  output logic        word_write,
  output logic        word_cfg,
  output logic        word_sof,
  output logic        word_sol,
  output logic [23:0] word_data,
  output logic        hsync_rise,
  output logic        hsync_fall,
  output logic        vsync_rise,
  output logic        vsync_fall,
  output logic        line_start,   // DE rises with VSYNC low
  output logic        frame_start   // DE rises for the first picture line of a frame
);

  // PAD CAPTURE
  logic        de_capture;
  logic        hsync_capture;
  logic        vsync_capture;
  logic [23:0] data_capture;
  logic        de_delayed;
  logic        hsync_delayed;
  logic        vsync_delayed;

  // Captures and their delayed copies reset high, so that a rising edge needs a low sample
  // taken after reset release.
  always_ff @(posedge host_pclk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      de_capture    <= 1'b1;
      hsync_capture <= 1'b1;
      vsync_capture <= 1'b1;
      de_delayed    <= 1'b1;
      hsync_delayed <= 1'b1;
      vsync_delayed <= 1'b1;
    end else begin
      de_capture    <= host_de;
      hsync_capture <= host_hsync;
      vsync_capture <= host_vsync;
      de_delayed    <= de_capture;
      hsync_delayed <= hsync_capture;
      vsync_delayed <= vsync_capture;
    end
  end

  always_ff @(posedge host_pclk) begin
    data_capture <= host_data;
  end

  // EDGES
  logic de_rise;
  logic awaiting_sof;

  assign de_rise     = de_capture && !de_delayed;
  assign hsync_rise  = hsync_capture && !hsync_delayed;
  assign hsync_fall  = !hsync_capture && hsync_delayed;
  assign vsync_rise  = vsync_capture && !vsync_delayed;
  assign vsync_fall  = !vsync_capture && vsync_delayed;
  assign line_start  = de_rise && !vsync_capture;
  assign frame_start = line_start && awaiting_sof;

  // MARKERS
  logic receiving;  // set by the first VSYNC rise sampled after reset

  // Nothing is written before the first VSYNC rise after reset, so a frame in progress at
  // the release is ignored whole.
  always_ff @(posedge host_pclk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      word_write   <= 1'b0;
      word_cfg     <= 1'b0;
      word_sof     <= 1'b0;
      word_sol     <= 1'b0;
      awaiting_sof <= 1'b0;
      receiving    <= 1'b0;
    end else begin
      word_write <= de_capture && (receiving || vsync_rise);
      word_cfg   <= vsync_capture;
      word_sof   <= frame_start;
      word_sol   <= de_rise;
      if (vsync_rise) begin
        awaiting_sof <= 1'b1;
      end else if (line_start) begin
        awaiting_sof <= 1'b0;
      end
      if (vsync_rise) begin
        receiving <= 1'b1;
      end
    end
  end

  always_ff @(posedge host_pclk) begin
    word_data <= data_capture;
  end

endmodule
