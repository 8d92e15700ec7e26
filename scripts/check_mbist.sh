#!/bin/bash
set -euo pipefail
netlist=$1
work=${2:-build/owncheck/mbist}
fault_macro=${3:-7}
fault_address=${4:-300}
fault_bit=${5:-41}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$work/faulty"
start=$(date +%s)

# CELL MODELS
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/sg13g2_cells.v"

# FAULTY SRAM MODEL
# A copy of the kit's behavioural SRAM, with a stuck bit on the read path of one instance.
sed -e 's/^reg \[P_DATA_WIDTH-1:0\] *dr_r;/&\n`include "sram_stuck_bit.svh"/' \
    -e 's/dr_r<=memory\[ADDR_MUX\];/dr_r<=stuck_read(memory[ADDR_MUX], ADDR_MUX);/' \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/faulty/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
if [ "$(grep -c 'sram_stuck_bit.svh\|stuck_read(memory' "$work/faulty/RM_IHPSG13_1P_core_behavioral_bm_bist.v")" -ne 2 ]; then
  echo "MBIST FAIL the kit's SRAM model no longer has the lines that the fault is put into"
  exit 1
fi

# BUILD
# One model with the kit's SRAM as it is, one with the faulty copy, built side by side on two threads each.
build() {
  local name=$1 core_model=$2
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN --timescale 1ns/1ps -DFUNCTIONAL \
    --top-module mbist_tb --Mdir "$work/$name" -o mbist_tb -Itests/own \
    tests/own/mbist_tb.sv tests/own/bondpad_70x70.v "$work/sg13g2_cells.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$core_model" \
    "$netlist" > "$work/$name.build.log" 2>&1 || { tail -20 "$work/$name.build.log"; echo "MBIST FAIL build of $name"; exit 1; }
}
build clean "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" &
clean_build=$!
build fault "$work/faulty/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
wait $clean_build

# RUNS
status=0
"$work/clean/mbist_tb" > "$work/clean.log" 2>&1 || true
cat "$work/clean.log"
grep -q "^MBIST PASS" "$work/clean.log" || status=1
path="u_core.u_line_buffer.g_macro[$fault_macro].u_sram.u_macro"
"$work/fault/mbist_tb" +stuck_path="$path" +stuck_address="$fault_address" +stuck_bit="$fault_bit" \
  +fault_macro="$fault_macro" +fault_address="$fault_address" > "$work/fault.log" 2>&1 || true
cat "$work/fault.log"
grep -q "^stuck bit" "$work/fault.log" || { echo "MBIST FAIL no SRAM instance matches $path"; status=1; }
grep -q "^MBIST PASS" "$work/fault.log" || status=1
echo "MBIST check on $netlist: $(( $(date +%s) - start )) s"
exit $status
