// Boundary-scan register with 28 output cells and 29 observe-only input cells.
module fbc_boundary_scan (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tdi,
  input  logic        test_logic_reset,
  input  logic        capture,
  input  logic        shift,
  input  logic        update,
  input  logic        extest,
  input  logic [28:0] inputs,
  input  logic [27:0] func_outputs,
  output logic [27:0] pad_outputs,
  output logic        tdo
);

  logic [56:0] cells;         // bit 0 nearest TDO
  logic [27:0] update_stage;  // output cells only

  // CAPTURE AND SHIFT STAGE
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      cells <= '0;
    end else if (test_logic_reset) begin
      cells <= '0;
    end else if (capture) begin
      cells <= {inputs, func_outputs};
    end else if (shift) begin
      cells <= {tdi, cells[56:1]};
    end
  end

  assign tdo = cells[0];

  // UPDATE STAGE
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      update_stage <= '0;
    end else if (test_logic_reset) begin
      update_stage <= '0;
    end else if (update) begin
      update_stage <= cells[27:0];
    end
  end

  // PAD OUTPUTS
  assign pad_outputs = extest ? update_stage : func_outputs;

endmodule
