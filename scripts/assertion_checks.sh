#!/bin/sh
# the testbench's runs with the assertions of tb/*_checks.sv bound into their units, in Verilator
# usage: [RUNS="NAME ..."] assertion_checks.sh OUTDIR [REPLACED_FILE REPLACEMENT]
# RUNS keeps only the named runs (test=reset_release, or reset_release for short)
set -eu
out=$1
mkdir -p "$out"

fail() {
    echo "ASSERTION CHECKS FAIL: $*"
    exit 1
}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in python3 verilator make; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done

# sources
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
checks=$(ls tb/*_checks.sv) || fail "no assertion modules in tb"
if [ $# -eq 3 ]; then
    echo " $files " | grep -q " $2 " || fail "$2 is not a design file"
    files=$(echo "$files" | sed "s|$2|$3|")
fi

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
for model in $models; do
    [ -f "$model" ] || fail "no model $model"
done

# runs as design.json lists them, or those named in RUNS
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' >"$out/runs.txt"
[ -s "$out/runs.txt" ] || fail "design.json lists no runs"
if [ -n "${RUNS:-}" ]; then
    : >"$out/kept.txt"
    for wanted in $RUNS; do
        kept=$(wc -l <"$out/kept.txt")
        while read -r plusargs; do
            name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
            if [ "$name" = "$wanted" ] || [ "$name" = "test=$wanted" ]; then
                echo "$plusargs" >>"$out/kept.txt"
            fi
        done <"$out/runs.txt"
        [ "$(wc -l <"$out/kept.txt")" -gt "$kept" ] || fail "design.json lists no run $wanted"
    done
    mv "$out/kept.txt" "$out/runs.txt"
fi

# build
# random initial state, as in the sign-off's runs, so that every check starts only after its first reset. The
# bench's initial process becomes one C++ function of about 235,000 lines, which gcc took 13 minutes to compile
# at -O1, so the model is built at -O0 and the runs go three at a time instead.
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
    -j 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --Mdir "$out/obj" --top-module "$top" -o bench -Itb \
    $models $files $bench $checks >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build"; }

# run
rm -f "$out"/run.*
started=0
while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    {
        status=0
        "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period >"$out/run.$name.log" 2>&1 </dev/null \
            || status=$?
        echo $status >"$out/run.$name.status"
    } &
    started=$((started + 1))
    [ $((started % 3)) -ne 0 ] || wait
done <"$out/runs.txt"
wait

failed=0
while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$out/run.$name.log"
    status=$(cat "$out/run.$name.status" 2>/dev/null || echo none)
    verdict=pass
    if [ "$status" != 0 ]; then
        verdict="fail, exit status $status"
    elif grep -q "ASSERTION FAILED\|%Error\|BENCH FAIL" "$log"; then
        verdict="fail, error printed"
    elif ! grep -q "^BENCH PASS$" "$log"; then
        verdict="fail, no BENCH PASS"
    fi
    echo "run $name: $verdict"
    grep "ASSERTION FAILED" "$log" | head -3 || true
    [ "$verdict" = pass ] || failed=$((failed + 1))
done <"$out/runs.txt"

# every assertion must have been evaluated in some run, or its pass means nothing; a shortened list of runs
# need not reach every assertion
cat "$out"/run.*.log | sed -n 's/^ASSERTION \([a-z_]*\) checked \([0-9]*\) times in .*/\1 \2/p' >"$out/checked.txt"
unchecked=0
for check in $(sed -n 's/^ *\([a-z_]*\): assert .*/\1/p' $checks); do
    total=$(awk -v check=$check '$1 == check { total += $2 } END { print total + 0 }' "$out/checked.txt")
    if [ "$total" -gt 0 ]; then
        echo "assertion $check checked $total times"
    elif [ -n "${RUNS:-}" ]; then
        echo "assertion $check not reached by the runs kept"
    else
        echo "assertion $check checked 0 times"
        unchecked=$((unchecked + 1))
    fi
done

# The reset_release run must make releases that only one derandomizer synchronizer takes, and the count that
# it takes from its own clock edges must be the one that the synchronizers show.
one_sided=0
if grep -q "^+test=reset_release\( \|$\)" "$out/runs.txt"; then
    log="$out/run.test=reset_release.log"
    seen=$(sed -n 's/^COVER one_sided_release clk_core_only \([0-9]*\) clk_ro_only \([0-9]*\) in .*/\1 \2/p' "$log")
    counted=$(sed -n 's/^note: one-sided releases: clk_core only \([0-9]*\), clk_ro only \([0-9]*\), .*/\1 \2/p' "$log")
    echo "one-sided releases in reset_release: clk_core only and clk_ro only ${seen:-not printed} by the synchronizers, ${counted:-not printed} by the bench"
    if [ -z "$seen" ] || [ "$seen" != "$counted" ]; then
        one_sided=1
    elif echo "$seen" | grep -q "^0 \| 0$"; then
        one_sided=1
    fi
elif [ -z "${RUNS:-}" ]; then
    one_sided=1
fi

[ $failed -eq 0 ] || fail "$failed of $started runs failed"
[ $one_sided -eq 0 ] || fail "reset_release made no one-sided release of each kind, or its count differs from the synchronizers'"
[ $unchecked -eq 0 ] || fail "$unchecked assertions were never checked"
echo "ASSERTION CHECKS PASS: $started runs"
