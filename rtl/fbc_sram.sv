// Wrapper of one 512x64 line-buffer macro with its read register and BIST compare.
module fbc_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        men,            // from the shared falling-edge registers
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  input  logic        bist_clear,
  output logic        bist_fail,
  output logic [8:0]  bist_fail_addr
);

  logic        macro_men;
  logic        macro_bist_men;
  logic        macro_bist_en;
  logic [63:0] macro_bist_din;
  logic [63:0] macro_dout;

  logic        check_valid;
  logic        check_invert;
  logic        check_checker;
  logic [8:0]  check_addr;
  logic        compare_valid;
  logic        compare_invert;
  logic        compare_checker;
  logic [8:0]  compare_addr;
  logic [63:0] expected;

  // ENABLE GATING
  // The enables are forced low after their registers, so an asynchronous
  // reset or a scan shift never reaches the macro as an access.
  assign macro_men = men && rst_n && !test_mode;
  assign macro_bist_men = bist_men && rst_n && !test_mode;
  assign macro_bist_en = bist_en && !test_mode;

  // BIST DATA BACKGROUND
  // Checkerboard is 5555...5 at even addresses and its inverse at odd ones.
  for (genvar i = 0; i < 64; i++) begin : g_background
    assign macro_bist_din[i] = bist_invert ^ (bist_checker && (bist_addr[0] == i[0]));
  end

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (macro_bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ REGISTER
  // Loaded on every edge with nothing in front of it, because the macro
  // access leaves little of the cycle. A_DOUT holds between reads.
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

  // COMPARE PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      check_valid <= macro_bist_en && macro_bist_men && bist_ren && !bist_wen;
      compare_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_invert <= bist_invert;
    check_checker <= bist_checker;
    check_addr <= bist_addr;
    compare_invert <= check_invert;
    compare_checker <= check_checker;
    compare_addr <= check_addr;
  end

  for (genvar i = 0; i < 64; i++) begin : g_expected
    assign expected[i] = compare_invert ^ (compare_checker && (compare_addr[0] == i[0]));
  end

  // FAIL FLAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
      bist_fail_addr <= '0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
      bist_fail_addr <= '0;
    end else if (compare_valid && !bist_fail && rdata != expected) begin
      bist_fail <= 1'b1;
      bist_fail_addr <= compare_addr;
    end
  end

  // A_BIST_EN RULE
  // Checked at the pins with no reset qualifier, so that a reset during BIST
  // is covered as well. The check starts two edges after the core reset is
  // first seen, because the registers hold arbitrary values before that. The
  // flags feed only the assertion, so synthesis removes them.
  logic       reset_seen;
  logic [1:0] reset_settled;

  initial begin
    reset_seen = 1'b0;
    reset_settled = 2'b00;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_ff @(posedge clk) begin
    reset_settled <= {reset_settled[0], reset_seen};
  end

  assert property (@(posedge clk)
      !reset_settled[1]
      || $past(macro_bist_en) == $past(macro_bist_en, 2)
      || (!macro_men && !macro_bist_men
          && !$past(macro_men) && !$past(macro_bist_men)
          && !$past(macro_men, 2) && !$past(macro_bist_men, 2)))
    else $error("macro access next to an A_BIST_EN change");

endmodule
