package fbc_tb_pkg;

  // STUCK-AT FAULTS, ONE PER MACRO AT MOST
  bit        fault_enable  [12] = '{default: 1'b0};
  int        fault_address [12] = '{default: 0};
  int        fault_bit     [12] = '{default: 0};
  bit        fault_value   [12] = '{default: 1'b0};

  // CHECKS INSIDE THE MACRO MODELS
  int        model_errors  = 0;
  bit [11:0] macros_found  = '0;          // one bit for each macro index seen
  bit        test_mode_on  = 1'b0;        // no macro access is allowed

  // CONFIGURATION PACKETS
  function automatic logic [23:0] packet_word1(int budget, int offset, int width);
    return {budget[7:0], offset[4:0], width[10:0]};
  endfunction

  function automatic logic [23:0] packet_word2(bit bubble, bit force_en, int force_step);
    return {16'h0000, 3'b000, bubble, force_en, force_step[2:0]};
  endfunction

  function automatic logic [23:0] packet_checksum(logic [23:0] word0, logic [23:0] word1, logic [23:0] word2);
    return word0 + word1 + word2;
  endfunction

endpackage
