// Behavioural macro with its BIST wrapper compare, for the fbc_mbist unit testbench.
module fbc_mbist_macro_model #(
  parameter int FAULT_KIND = 0,     // 0 none, 1 stuck-at-0, 2 stuck-at-1, 3 bit reads its upper neighbour
  parameter int FAULT_ADDRESS = 0,
  parameter int FAULT_BIT = 0
) (
  input  logic       clk,
  input  logic       fault_enable,
  input  logic       men,
  input  logic       wen,
  input  logic       ren,
  input  logic [8:0] addr,
  input  logic       invert,
  input  logic       checkerboard,
  input  logic       clear,
  output logic       fail,
  output logic [8:0] fail_address,
  output int         compare_count
);

  localparam logic [63:0] CHECKERBOARD = 64'h5555_5555_5555_5555;

  logic [63:0] memory [512];
  logic [63:0] macro_dout;
  logic [63:0] read_register;
  logic [63:0] expected_read;
  logic [63:0] expected_compare;
  logic        read_pending;
  logic        compare_pending;
  logic [8:0]  address_read;
  logic [8:0]  address_compare;

  function automatic logic [63:0] background_word(logic word_invert, logic word_checker, logic odd);
    logic [63:0] word;
    word = word_checker ? (odd ? ~CHECKERBOARD : CHECKERBOARD) : 64'd0;
    return word_invert ? ~word : word;
  endfunction

  function automatic logic [63:0] apply_fault(logic [63:0] word, logic [8:0] address);
    logic [63:0] result;
    result = word;
    if (fault_enable && address == 9'(FAULT_ADDRESS)) begin
      case (FAULT_KIND)
        1: result[FAULT_BIT] = 1'b0;
        2: result[FAULT_BIT] = 1'b1;
        3: result[FAULT_BIT] = word[FAULT_BIT + 1];
        default: result = word;
      endcase
    end
    return result;
  endfunction

  // MACRO
  always_ff @(posedge clk) begin
    if (men && wen) begin
      memory[addr] <= background_word(invert, checkerboard, addr[0]);
    end
    if (men && ren) begin
      macro_dout <= apply_fault(memory[addr], addr);
    end
    read_pending <= men && ren;
    expected_read <= background_word(invert, checkerboard, addr[0]);
    address_read <= addr;
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    read_register <= macro_dout;
    compare_pending <= read_pending;
    expected_compare <= expected_read;
    address_compare <= address_read;
  end

  // COMPARE
  always_ff @(posedge clk) begin
    if (clear) begin
      fail <= 1'b0;
      fail_address <= '0;
      compare_count <= 0;
    end else if (compare_pending) begin
      compare_count <= compare_count + 1;
      if (!fail && read_register != expected_compare) begin
        fail <= 1'b1;
        fail_address <= address_compare;
      end
    end
  end

endmodule
