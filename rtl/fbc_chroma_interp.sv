// Chroma interpolation from pairs back to pixels, one pixel per cycle.
module fbc_chroma_interp (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,
  input  logic              sample_valid,
  input  logic signed [8:0] sample_value,
  input  logic [1:0]        sample_slot,
  input  logic              sample_first_pair,
  input  logic              sample_last_pair,
  output logic              pixel_valid,
  output logic [7:0]        pixel_luma,
  output logic signed [8:0] pixel_co,
  output logic signed [8:0] pixel_cg,
  output logic              pixel_last
);

  // PAIR ASSEMBLY
  logic [7:0]        luma_even;
  logic [7:0]        luma_odd;
  logic signed [8:0] co;
  logic [7:0]        previous_luma;
  logic signed [8:0] previous_co;
  logic signed [8:0] previous_cg;
  logic              pair_done;
  logic signed [8:0] co_between;
  logic signed [8:0] cg_between;

  assign pair_done  = sample_valid && sample_slot == 2'd3;
  assign co_between = 9'((10'(previous_co) + 10'(co) + 10'sd1) >>> 1);
  assign cg_between = 9'((10'(previous_cg) + 10'(sample_value) + 10'sd1) >>> 1);

  // PENDING PIXELS
  // A pair completes the previous pair's odd pixel and its own even pixel, and the line's
  // last pair its odd pixel as well. Pairs arrive at least four cycles apart, which is
  // enough to drain the three slots.
  logic [2:0]        pending;
  logic [7:0]        pending_luma [3];
  logic signed [8:0] pending_co [3];
  logic signed [8:0] pending_cg [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_even     <= '0;
      luma_odd      <= '0;
      co            <= '0;
      previous_luma <= '0;
      previous_co   <= '0;
      previous_cg   <= '0;
      pending       <= '0;
      for (int i = 0; i < 3; i++) begin
        pending_luma[i] <= '0;
        pending_co[i]   <= '0;
        pending_cg[i]   <= '0;
      end
      pixel_valid <= 1'b0;
      pixel_luma  <= '0;
      pixel_co    <= '0;
      pixel_cg    <= '0;
      pixel_last  <= 1'b0;
    end else if (advance) begin
      if (sample_valid) begin
        case (sample_slot)
          2'd0:    luma_even <= 8'(sample_value);
          2'd1:    co        <= sample_value;
          2'd2:    luma_odd  <= 8'(sample_value);
          default: ;
        endcase
      end

      // Serializer
      pixel_valid <= pending != 3'd0;
      pixel_last  <= pending == 3'b100;
      if (pending[0]) begin
        pixel_luma <= pending_luma[0];
        pixel_co   <= pending_co[0];
        pixel_cg   <= pending_cg[0];
        pending[0] <= 1'b0;
      end else if (pending[1]) begin
        pixel_luma <= pending_luma[1];
        pixel_co   <= pending_co[1];
        pixel_cg   <= pending_cg[1];
        pending[1] <= 1'b0;
      end else if (pending[2]) begin
        pixel_luma <= pending_luma[2];
        pixel_co   <= pending_co[2];
        pixel_cg   <= pending_cg[2];
        pending[2] <= 1'b0;
      end

      if (pair_done) begin
        pending         <= {sample_last_pair, 1'b1, !sample_first_pair};
        pending_luma[0] <= previous_luma;
        pending_co[0]   <= co_between;
        pending_cg[0]   <= cg_between;
        pending_luma[1] <= luma_even;
        pending_co[1]   <= co;
        pending_cg[1]   <= sample_value;
        pending_luma[2] <= luma_odd;
        pending_co[2]   <= co;
        pending_cg[2]   <= sample_value;
        previous_luma   <= luma_odd;
        previous_co     <= co;
        previous_cg     <= sample_value;
      end
    end
  end

  // CHECKS
  // The checks sample rst_n synchronously, which is harmless.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(advance && pair_done && pending != 3'd0))
    else $error("pair completes before the previous one has drained");
  /* verilator lint_on SYNCASYNCNET */

endmodule
