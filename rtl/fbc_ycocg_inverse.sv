// Inverse YCoCg-R transform with 10-bit intermediates and a clamp to 8 bits.
module fbc_ycocg_inverse (
  input  logic [7:0]        luma,
  input  logic signed [8:0] co,
  input  logic signed [8:0] cg,
  output logic [7:0]        red,
  output logic [7:0]        green,
  output logic [7:0]        blue
);

  logic signed [9:0] luma_wide;
  logic signed [9:0] co_wide;
  logic signed [9:0] cg_wide;
  logic signed [9:0] base;
  logic signed [9:0] green_wide;
  logic signed [9:0] blue_wide;
  logic signed [9:0] red_wide;

  assign luma_wide = signed'({2'b00, luma});
  assign co_wide   = 10'(co);
  assign cg_wide   = 10'(cg);

  assign base       = luma_wide - (cg_wide >>> 1);
  assign green_wide = cg_wide + base;
  assign blue_wide  = base - (co_wide >>> 1);
  assign red_wide   = blue_wide + co_wide;

  assign red   = red_wide < 0 ? 8'd0 : red_wide > 10'sd255 ? 8'd255 : 8'(red_wide);
  assign green = green_wide < 0 ? 8'd0 : green_wide > 10'sd255 ? 8'd255 : 8'(green_wide);
  assign blue  = blue_wide < 0 ? 8'd0 : blue_wide > 10'sd255 ? 8'd255 : 8'(blue_wide);

endmodule
