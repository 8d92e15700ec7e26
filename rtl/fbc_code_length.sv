// Running exp-Golomb length of one candidate over a segment.
module fbc_code_length (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              residual_valid,
  input  logic              residual_first,  // first sample of the segment
  input  logic signed [10:0] residual,
  output logic [8:0]        total            // sum of magnitude bit lengths, code bits are 32 + 2 * total
);

  logic [9:0]         magnitude;
  logic [3:0]         magnitude_bits;

  assign magnitude = residual < 0 ? 10'(-residual) : residual[9:0];

  always_comb begin
    magnitude_bits = 4'd0;
    for (int i = 0; i < 10; i++) begin
      if (magnitude[i]) begin
        magnitude_bits = 4'(i + 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else if (residual_valid) begin
      if (residual_first) begin
        total <= 9'(magnitude_bits);
      end else begin
        total <= total + 9'(magnitude_bits);
      end
    end
  end

endmodule
