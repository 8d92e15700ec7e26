module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  logic [63:0] memory [0:511];
  logic [63:0] read_data;
  int          macro_index;

  // MACRO INDEX FROM THE INSTANCE PATH
  // A flattened netlist escapes the generate index as g_macro\[M\], so every
  // character up to the first digit is skipped.
  initial begin
    string path;
    int    position;
    path = $sformatf("%m");
    macro_index = -1;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_macro") begin
        position = i + 7;
        while (position < path.len() && (path[position] < "0" || path[position] > "9")) begin
          position++;
        end
        macro_index = 0;
        while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
          macro_index = macro_index * 10 + (path[position] - "0");
          position++;
        end
        break;
      end
    end
    if (macro_index >= 0 && macro_index < 12) begin
      fbc_tb_pkg::macros_found[macro_index] = 1'b1;
    end
  end

  function automatic logic [63:0] with_fault(logic [8:0] address, logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (macro_index >= 0 && macro_index < 12) begin
      if (fbc_tb_pkg::fault_enable[macro_index] && fbc_tb_pkg::fault_address[macro_index] == int'(address)) begin
        result[fbc_tb_pkg::fault_bit[macro_index]] = fbc_tb_pkg::fault_value[macro_index];
      end
    end
    return result;
  endfunction

  // PORT SELECT
  wire        clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  // ARRAY
  always @(posedge clock) begin
    logic [63:0] stored;
    if (enable && write) begin
      stored = with_fault(address, (memory[address] & ~mask) | (data & mask));
      memory[address] <= stored;
      if (read) begin
        read_data <= stored;
      end
    end else if (enable && read) begin
      read_data <= with_fault(address, memory[address]);
    end
  end

  assign A_DOUT = read_data;

  // DATASHEET RULES
  // A_BIST_EN may change only with both memory enables low in the sampled
  // cycle before and the sampled cycle after the change.
  logic bist_en_last;
  logic enables_last;
  logic sampled;

  initial sampled = 1'b0;

  always @(posedge A_CLK) begin
    if (sampled && A_BIST_EN != bist_en_last && (enables_last || A_MEN || A_BIST_MEN)) begin
      $display("ERROR %m: A_BIST_EN changed to %b next to an access (A_MEN %b, A_BIST_MEN %b, enables before %b) at %0t",
               A_BIST_EN, A_MEN, A_BIST_MEN, enables_last, $time);
      fbc_tb_pkg::model_errors++;
    end
    if (A_MEN && !A_BIST_EN && (A_DLY !== 1'b1 || A_BM !== '1)) begin
      $display("ERROR %m: access with A_DLY %b and A_BM %h, both must be tied high, at %0t", A_DLY, A_BM, $time);
      fbc_tb_pkg::model_errors++;
    end
    if (A_BIST_MEN && A_BIST_EN && A_BIST_BM !== '1) begin
      $display("ERROR %m: BIST access with A_BIST_BM %h, which must be tied high, at %0t", A_BIST_BM, $time);
      fbc_tb_pkg::model_errors++;
    end
    if (fbc_tb_pkg::test_mode_on && (A_MEN || A_BIST_MEN || A_BIST_EN)) begin
      $display("ERROR %m: A_MEN %b, A_BIST_MEN %b, A_BIST_EN %b in test mode, where all must be low, at %0t",
               A_MEN, A_BIST_MEN, A_BIST_EN, $time);
      fbc_tb_pkg::model_errors++;
    end
    bist_en_last = A_BIST_EN;
    enables_last = A_MEN || A_BIST_MEN;
    sampled = 1'b1;
  end

endmodule
