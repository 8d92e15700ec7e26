// Quantize-reconstruct-predict loop at one quantizer step.
module fbc_candidate_loop #(
  parameter int COARSEST_STEP = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic signed [8:0]  sample_value,
  input  logic [1:0]         sample_component,  // 0 luma, 1 Co, 2 Cg
  input  logic               sample_last,       // last sample of the segment
  input  logic [2:0]         step,
  input  logic               coarsest,          // step is COARSEST_STEP
  output logic signed [10:0] residual           // quantized, one cycle after its sample
);

  localparam logic signed [8:0]  LUMA_RESET = 9'sd128;
  localparam logic signed [10:0] CLAMP_STEP = 11'sd3 <<< COARSEST_STEP;
  localparam logic signed [10:0] CLAMP_HIGH = 11'sd4 <<< COARSEST_STEP;

  // SAMPLE SIDE
  // These terms depend only on the sample and the step, and settle while the predictor
  // is selected.
  logic signed [10:0] rounding;
  logic signed [10:0] step_mask;      // ones above the step
  logic signed [10:0] biased_sample;  // sample plus half a step
  logic signed [10:0] sample_high;    // biased sample rounded down to the step
  logic signed [10:0] sample_high_less;
  logic [6:0]         sample_low;

  assign rounding         = step == 3'd0 ? 11'sd0 : 11'sd1 <<< (step - 3'd1);
  assign step_mask        = -11'sd1 <<< step;
  assign biased_sample    = 11'(sample_value) + rounding;
  assign sample_high      = biased_sample & step_mask;
  assign sample_high_less = sample_high - (11'sd1 <<< step);
  assign sample_low       = 7'(biased_sample & ~step_mask);

  // PREDICTION
  logic signed [8:0]  predictor_luma;
  logic signed [8:0]  predictor_co;
  logic signed [8:0]  predictor_cg;
  logic signed [8:0]  prediction;
  logic signed [10:0] prediction_wide;

  always_comb begin
    case (sample_component)
      2'd1:    prediction = predictor_co;
      2'd2:    prediction = predictor_cg;
      default: prediction = predictor_luma;
    endcase
  end

  assign prediction_wide = 11'(prediction);

  // RECONSTRUCTION
  // The prediction plus the residual rounded down to the step keeps the prediction's low
  // bits, and its high bits are the biased sample's, less one where the low bits borrow.
  // This avoids a second carry chain in the loop.
  logic [6:0]         prediction_low;
  logic               borrow;
  logic signed [10:0] unclamped;
  logic signed [10:0] difference;     // residual plus half a step
  logic               clamp_up;
  logic               clamp_down;
  logic signed [10:0] reconstruction;
  logic signed [8:0]  limited;
  logic               too_low;
  logic               too_high;

  assign prediction_low = 7'(prediction_wide & ~step_mask);
  assign borrow         = sample_low < prediction_low;
  assign unclamped      = (borrow ? sample_high_less : sample_high) | 11'(prediction_low);

  // The coarsest step clamps the quantized residual to three steps either way.
  assign difference = biased_sample - prediction_wide;
  assign clamp_up   = coarsest && difference >= CLAMP_HIGH;
  assign clamp_down = coarsest && difference < -CLAMP_STEP;

  always_comb begin
    reconstruction = unclamped;
    if (clamp_up) begin
      reconstruction = prediction_wide + CLAMP_STEP;
    end
    if (clamp_down) begin
      reconstruction = prediction_wide - CLAMP_STEP;
    end
  end

  assign too_low  = sample_component == 2'd0 ? reconstruction < 11'sd0 : reconstruction < -11'sd255;
  assign too_high = reconstruction > 11'sd255;

  always_comb begin
    limited = 9'(reconstruction);
    if (too_low) begin
      limited = sample_component == 2'd0 ? 9'sd0 : -9'sd255;
    end
    if (too_high) begin
      limited = 9'sd255;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predictor_luma <= LUMA_RESET;
      predictor_co   <= '0;
      predictor_cg   <= '0;
    end else if (sample_valid) begin
      if (sample_last) begin
        predictor_luma <= LUMA_RESET;
        predictor_co   <= '0;
        predictor_cg   <= '0;
      end else begin
        case (sample_component)
          2'd1:    predictor_co   <= limited;
          2'd2:    predictor_cg   <= limited;
          default: predictor_luma <= limited;
        endcase
      end
    end
  end

  // RESIDUAL OUT
  logic signed [10:0] quotient;
  logic signed [10:0] quantized;

  assign quotient = difference >>> step;

  always_comb begin
    quantized = quotient;
    if (clamp_up) begin
      quantized = 11'sd3;
    end
    if (clamp_down) begin
      quantized = -11'sd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
    end else if (sample_valid) begin
      residual <= quantized;
    end
  end

endmodule
