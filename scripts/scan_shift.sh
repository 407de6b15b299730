#!/bin/sh
# scan shift through every chain of a netlist, with the kit's cell models in Icarus
# usage: scan_shift.sh NETLIST OUTDIR [CHAIN...]
set -eu
netlist=$1
out=$2
shift 2
chains=${*:-0 1 2 3 4 5 6 7}
mkdir -p "$out"

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$netlist" ] || fail "no netlist $netlist"
for tool in python3 iverilog vvp; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done

# chains traced in the netlist
traced=0
python3 scripts/scan_trace.py "$netlist" >"$out/trace.txt" 2>"$out/trace.log" || traced=1
cat "$out/trace.log"
grep -q "^flops [0-9]" "$out/trace.txt" || fail "the netlist trace did not finish"
arguments="+flops=$(sed -n 's/^flops //p' "$out/trace.txt")"
mask=0
for chain in $chains; do
    set -- $(grep "^$chain " "$out/trace.txt")
    [ $# -eq 3 ] || fail "no trace of chain $chain"
    arguments="$arguments +traced$chain=$2 +inverted$chain=$3"
    mask=$((mask | 1 << chain))
done
arguments="$arguments +chains=$(printf %x $mask)"

# cell models
# a copy of the kit's models made for this run gives every flop 100 ps from clock to state. With the kit's zero
# delays, Icarus lets a flop behind a deeper clock tree branch sample its neighbour's new state and lose a bit.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sed 's/^\([[:space:]]*ihp_dff_[a-z0-9_]*\) (/\1 #0.1 (/' "$cells/sg13g2_stdcell.v" >"$out/sg13g2_stdcell_delayed.v"
[ "$(grep -c 'ihp_dff_[a-z0-9_]* #0.1 (' "$out/sg13g2_stdcell_delayed.v")" -ge 8 ] \
    || fail "the flop primitives of the cell models were not found"

# simulation
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
    scripts/scan_shift_tb.sv "$netlist" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_udp.v" "$out/sg13g2_stdcell_delayed.v" >"$out/compile.log" 2>&1 \
    || { grep -v sorry "$out/compile.log" | tail -20; fail "compile"; }
vvp -n "$out/scan_shift.vvp" $arguments >"$out/sim.log" 2>&1 || true
grep -E "^(chain|SCAN SHIFT)" "$out/sim.log" || true
grep -q "^SCAN SHIFT PASS" "$out/sim.log" || fail "the simulation did not pass, see $out/sim.log"
[ $traced -eq 0 ] || fail "the netlist trace found faults"
echo "scan shift passed on chains $chains of $netlist"
