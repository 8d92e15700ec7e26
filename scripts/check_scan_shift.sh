#!/bin/bash
set -euo pipefail
netlist=$1
chains=$2
work=${3:-build/owncheck/shift}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
start=$(date +%s)

# CELL MODELS
# Functions come from Liberty. Cells without a function there (the clock gates) are left out, so a
# netlist that uses one stops the build.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/sg13g2_cells.v"

# CHAIN LENGTHS
awk '/^chain / { printf "%x\n", $8 }' "$chains" > "$work/lengths.memh"
if [ "$(wc -l < "$work/lengths.memh")" -ne 16 ]; then
  echo "SHIFT FAIL $chains does not define 16 chains"
  exit 1
fi

# BUILD
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift_tb \
  tests/own/scan_shift_tb.sv tests/own/bondpad_70x70.v "$work/sg13g2_cells.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$netlist" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "SHIFT FAIL build"; exit 1; }

# RUN
# Registers start from random values, as after power-up.
"$work/obj/scan_shift_tb" +lengths="$work/lengths.memh" +verilator+rand+reset+2 +verilator+seed+7 > "$work/shift.log" 2>&1 || true
cat "$work/shift.log"
echo "shift check on $netlist: $(( $(date +%s) - start )) s"
grep -q "^SHIFT PASS" "$work/shift.log"
