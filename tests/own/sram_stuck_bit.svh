// STUCK BIT
// Included into a build-time copy of the kit's behavioural SRAM. The instance whose path ends in
// +stuck_path reads bit +stuck_bit of word +stuck_address as +stuck_value.
string stuck_path;
int    stuck_address;
int    stuck_bit;
int    stuck_value = 1;
bit    stuck = 1'b0;

function automatic string plain_path(string path);
  string result = "";
  for (int i = 0; i < path.len(); i++) begin
    if (path[i] != "\\" && path[i] != " ") result = {result, string'(path[i])};
  end
  return result;
endfunction

initial begin
  string own;
  string wanted;
  if ($value$plusargs("stuck_path=%s", stuck_path)) begin
    own = plain_path($sformatf("%m"));
    wanted = {plain_path(stuck_path), ".i_SRAM_1P_behavioral_bm_bist"};
    for (int i = 0; i + wanted.len() <= own.len(); i++) begin
      if (own.substr(i, i + wanted.len() - 1) == wanted && (i == 0 || own[i - 1] == ".")) stuck = 1'b1;
    end
    if (stuck) begin
      void'($value$plusargs("stuck_address=%d", stuck_address));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      $display("stuck bit %0d of word %0d at %0d in %s", stuck_bit, stuck_address, stuck_value, wanted);
    end
  end
end

function automatic logic [P_DATA_WIDTH-1:0] stuck_read(logic [P_DATA_WIDTH-1:0] word, logic [P_ADDR_WIDTH-1:0] address);
  logic [P_DATA_WIDTH-1:0] result = word;
  if (stuck && int'(address) == stuck_address) result[stuck_bit] = stuck_value[0];
  return result;
endfunction
