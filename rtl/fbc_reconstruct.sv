// Decoder reconstruction loop with the encoder's predictor resets and clamps.
module fbc_reconstruct (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,
  input  logic              code_valid,
  input  logic signed [9:0] code_residual,
  input  logic [2:0]        code_step,
  input  logic [4:0]        code_index,
  input  logic              code_first_pair,
  input  logic              code_last_pair,
  output logic              sample_valid,
  output logic signed [8:0] sample_value,
  output logic [1:0]        sample_slot,       // Y even, Co, Y odd, Cg
  output logic              sample_first_pair,
  output logic              sample_last_pair
);

  localparam logic signed [8:0]  LUMA_RESET = 9'sd128;
  localparam logic signed [17:0] CHROMA_LOW = -18'sd255;
  localparam logic signed [17:0] SAMPLE_HIGH = 18'sd255;

  logic signed [8:0]  predictor_luma;
  logic signed [8:0]  predictor_co;
  logic signed [8:0]  predictor_cg;
  logic signed [8:0]  prediction;
  logic signed [17:0] scaled;
  logic signed [17:0] sum;
  logic signed [17:0] low;
  logic signed [8:0]  reconstruction;
  logic               is_luma;

  assign is_luma = !code_index[0];

  always_comb begin
    case (code_index[1:0])
      2'd1:    prediction = predictor_co;
      2'd3:    prediction = predictor_cg;
      default: prediction = predictor_luma;
    endcase
  end

  assign scaled = 18'(code_residual) <<< code_step;
  assign sum    = 18'(prediction) + scaled;
  assign low    = is_luma ? 18'sd0 : CHROMA_LOW;

  always_comb begin
    reconstruction = 9'(sum);
    if (sum < low) begin
      reconstruction = 9'(low);
    end
    if (sum > SAMPLE_HIGH) begin
      reconstruction = 9'(SAMPLE_HIGH);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predictor_luma    <= LUMA_RESET;
      predictor_co      <= '0;
      predictor_cg      <= '0;
      sample_valid      <= 1'b0;
      sample_value      <= '0;
      sample_slot       <= '0;
      sample_first_pair <= 1'b0;
      sample_last_pair  <= 1'b0;
    end else if (advance) begin
      sample_valid <= code_valid;
      if (code_valid) begin
        if (code_index == 5'd31) begin
          predictor_luma <= LUMA_RESET;
          predictor_co   <= '0;
          predictor_cg   <= '0;
        end else begin
          case (code_index[1:0])
            2'd1:    predictor_co   <= reconstruction;
            2'd3:    predictor_cg   <= reconstruction;
            default: predictor_luma <= reconstruction;
          endcase
        end
        sample_value      <= reconstruction;
        sample_slot       <= code_index[1:0];
        sample_first_pair <= code_first_pair;
        sample_last_pair  <= code_last_pair;
      end
    end
  end

endmodule
