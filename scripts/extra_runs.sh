#!/bin/bash
# Extra bench runs: scripts/extra_runs.sh LIST BUILD_DIR THREADS TIMEOUT_SECONDS [DESIGN_JSON]
set -u
list=$1
build=$2
threads=$3
timeout_seconds=$4
design_json=${5:-design.json}
cd "$(dirname "$0")/.."
root=$PWD

if [ ! -s "$list" ]; then
    echo "extra-runs: no list at $list"
    exit 2
fi

if [ ! -s "$design_json" ]; then
    echo "extra-runs: no design file at $design_json"
    exit 2
fi

# Bench build, with the files, defines and clock of the design file
read -r top period files defines timescale < <(DESIGN_JSON=$design_json python3 - <<'EOF'
import json
import os
design = json.load(open(os.environ["DESIGN_JSON"]))
bench = design["bench"]
files = design["files"] + bench["files"]
defines = design.get("defines", []) + bench.get("defines", [])
print(bench["top"], design["clocks"][0]["period_ns"], ",".join(files),
      ",".join(defines) or "-", bench.get("timescale", "1ns/1ps"))
EOF
)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
define_options=""
if [ "$defines" != "-" ]; then
    define_options=$(echo "$defines" | tr ',' '\n' | sed 's/^/-D/' | tr '\n' ' ')
fi

rm -rf "$build"
mkdir -p "$build/logs"
if ! verilator --binary --timing -j "$threads" --timescale "$timescale" $define_options -DUNIT_DELAY= \
        -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
        --x-initial unique --x-assign unique -O1 --top-module "$top" --Mdir "$build/obj" -o bench \
        $models $(echo "$files" | tr ',' ' ') > "$build/build.log" 2>&1; then
    grep '%Error' "$build/build.log" | head -20
    echo "extra-runs: the bench did not build (see $build/build.log)"
    exit 2
fi

# One run per line that is neither blank nor a comment
grep -v '^\s*\(#\|$\)' "$list" > "$build/runs.txt"
count=$(wc -l < "$build/runs.txt")
if [ "$count" -eq 0 ]; then
    echo "extra-runs: $list holds no run"
    exit 2
fi

# A run passes with exit 0 and BENCH PASS, and without BENCH FAIL, an error or a failed assertion
run_one() {
    local number=$1
    local plusargs log start status verdict
    plusargs=$(sed -n "${number}p" "$build/runs.txt")
    log=$build/logs/run$number.log
    start=$(date +%s.%N)
    timeout "$timeout_seconds" "$build/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$period" > "$log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
        verdict="FAIL (no result: time-out after $timeout_seconds s)"
    elif ! grep -q '^BENCH \(PASS\|FAIL\)' "$log" && grep -q 'Assertion failed' "$log"; then
        verdict="FAIL (stopped by an assertion)"
    elif ! grep -q '^BENCH \(PASS\|FAIL\)' "$log"; then
        verdict="FAIL (no result: exit $status)"
    elif [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL\|%Error\|Assertion failed' "$log"; then
        verdict=PASS
    else
        verdict=FAIL
    fi
    awk -v verdict="$verdict" -v plusargs="$plusargs" -v start="$start" -v end="$(date +%s.%N)" -v logfile="$log" \
        'BEGIN { printf "%s  %s  (%.1f s, %s)\n", verdict, plusargs, end - start, logfile }' > "$build/logs/run$number.result"
}
export -f run_one
export build period timeout_seconds

seq 1 "$count" | xargs -P "$threads" -I{} bash -c 'run_one {}'

passed=0
failed=0
for number in $(seq 1 "$count"); do
    result=$build/logs/run$number.result
    if [ ! -s "$result" ]; then
        echo "FAIL (no result)  $(sed -n "${number}p" "$build/runs.txt")" > "$result"
    fi
    cat "$result"
    if grep -q '^PASS' "$result"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "extra-runs: $passed passed, $failed failed of $count"
test "$failed" -eq 0
