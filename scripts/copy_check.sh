#!/bin/sh
# reset-domain check of the APB copies in Icarus: resets asserted at copy edges, with a mixed word injected into
# each reset-free register that samples at that edge, and no mixed word may reach the receiving clock
# usage: copy_check.sh OUTDIR [REPLACED_FILE REPLACEMENT]
set -eu
out=$1
mkdir -p "$out"

fail() {
    echo "COPY CHECK FAIL: $*"
    exit 1
}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in iverilog vvp; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done

files="rtl/sync_2ff.sv rtl/clock_gate.sv rtl/apb_regs.sv"
if [ $# -eq 3 ]; then
    echo " $files " | grep -q " $2 " || fail "$2 is not a file of the check"
    files=$(echo "$files" | sed "s|$2|$3|")
fi
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

iverilog -g2012 -o "$out/copy_check.vvp" -s copy_check_tb $files scripts/copy_check_tb.sv $cells \
    >"$out/compile.log" 2>&1 || { grep -v sorry "$out/compile.log" | tail -20; fail "compile"; }
timeout 120 vvp -n "$out/copy_check.vvp" >"$out/sim.log" 2>&1 || true
grep "^COPY CHECK" "$out/sim.log"
grep -q "^COPY CHECK PASS" "$out/sim.log"
