#!/bin/bash
# Unit tests of the control units in Verilator: tests/unit/run_control.sh [NAME ...] [-- PLUSARGS]
set -u
cd "$(dirname "$0")/../.."
root=$PWD
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"

tests=()
plusargs=()
while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then
        shift
        plusargs=("$@")
        break
    fi
    tests+=("$1")
    shift
done
if [ ${#tests[@]} -eq 0 ]; then
    tests=(cdc_fifo cdc_fifo_reset cfg_port training capture_ring bridge_handshake)
fi

failed=0
passed=0
for name in "${tests[@]}"; do
    out=$root/build/unit/$name
    mkdir -p "$out"
    rtl=$(ls rtl/*.sv)
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            --timescale 1ns/1ps -DFUNCTIONAL --assert --top-module ${name}_tb --Mdir "$out/obj" \
            $models $rtl tests/unit/${name}_tb.sv > "$out/build.log" 2>&1; then
        echo "$name: build failed (see $out/build.log)"
        failed=$((failed + 1))
        continue
    fi
    "$out/obj/V${name}_tb" +verilator+error+limit+50 "${plusargs[@]}" > "$out/run.log" 2>&1
    if [ "$(grep -c '^UNIT PASS' "$out/run.log")" = "1" ] && ! grep -q '%Error\|UNIT FAIL' "$out/run.log"; then
        echo "$name: passed"
        passed=$((passed + 1))
    else
        echo "$name: failed (see $out/run.log)"
        tail -5 "$out/run.log"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
