#!/bin/sh
# four-state reset check in Icarus: no control output is unknown after reset
# usage: reset_xcheck.sh OUTDIR [REPLACED_FILE REPLACEMENT]
set -eu
out=$1
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ $# -eq 3 ]; then
    files=$(echo "$files" | sed "s|$2|$3|")
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

# the kit's cell library brings its own primitives; the SRAM model needs its behavioural core
iverilog -g2012 -o "$out/xcheck.vvp" -s reset_xcheck_tb \
    $files scripts/reset_xcheck_tb.sv \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    $cells >"$out/compile.log" 2>&1 || { grep -v sorry "$out/compile.log" | tail -20; echo "XCHECK FAIL: compile"; exit 1; }
vvp -n "$out/xcheck.vvp" >"$out/sim.log" 2>&1 || true
cat "$out/sim.log" | tail -3
grep -q "^XCHECK PASS" "$out/sim.log"
