#!/bin/bash
set -euo pipefail
design=$1
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
start=$(date +%s)
if [ "$design" = rtl ]; then
  work=${2:-build/owncheck/xcheck_rtl}
  sources=$(python3 -c "import json; print(' '.join(json.load(open(\"${DESIGN_JSON:-design.json}\"))['files']))")
  macro_path() { echo "u_core.u_line_buffer.g_macro[$1].u_sram.u_macro"; }
else
  work=${2:-build/owncheck/xcheck_netlist}
  sources="$design tests/own/bondpad_70x70.v"
  macro_path() { echo "\\u_core.u_line_buffer.g_macro[$1].u_sram.u_macro "; }
fi
mkdir -p "$work"

# MACRO PIN LIST
: > "$work/macro_pins.svh"
for macro in $(seq 0 11); do
  pin=0
  for name in A_REN A_WEN A_BIST_EN A_BIST_MEN A_MEN; do
    echo "assign macro_pins[$((5 * macro + pin))] = dut.$(macro_path $macro).$name;" >> "$work/macro_pins.svh"
    pin=$((pin + 1))
  done
done

# BUILD AND RUN
# The kit's cell models are four-state, from its UDPs.
iverilog -g2012 -gno-assertions -DFUNCTIONAL -I"$work" -s reset_x_tb -o "$work/reset_x_tb.vvp" \
  tests/own/reset_x_tb.sv $sources \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/build.log" 2>&1 \
  || { grep -v "warning\|sorry" "$work/build.log" | tail -20; echo "XCHECK FAIL build"; exit 1; }
vvp -n "$work/reset_x_tb.vvp" > "$work/xcheck.log" 2>&1 || true
cat "$work/xcheck.log"
echo "reset X check on $design: $(( $(date +%s) - start )) s"
grep -q "^XCHECK PASS" "$work/xcheck.log"
