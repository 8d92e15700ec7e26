// Forward YCoCg-R transform of one pixel.
module fbc_ycocg_forward (
  input  logic [7:0]        red,
  input  logic [7:0]        green,
  input  logic [7:0]        blue,
  output logic [7:0]        luma,
  output logic signed [8:0] co,
  output logic signed [8:0] cg
);

  logic signed [9:0] red_wide;
  logic signed [9:0] green_wide;
  logic signed [9:0] blue_wide;
  logic signed [9:0] co_wide;
  logic signed [9:0] base;
  logic signed [9:0] cg_wide;

  assign red_wide   = signed'({2'b00, red});
  assign green_wide = signed'({2'b00, green});
  assign blue_wide  = signed'({2'b00, blue});

  assign co_wide   = red_wide - blue_wide;
  assign base      = blue_wide + (co_wide >>> 1);
  assign cg_wide   = green_wide - base;

  assign luma = 8'(base + (cg_wide >>> 1));
  assign co   = 9'(co_wide);
  assign cg   = 9'(cg_wide);

endmodule
