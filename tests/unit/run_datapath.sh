#!/bin/bash
# Datapath unit tests; usage: tests/unit/run_datapath.sh OUTDIR
set -u
cd "$(dirname "$0")/../.."
out=$1
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
build() { # name top files...
  local name=$1; shift; local top=$1; shift
  mkdir -p $out/$name
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL --assert \
     --top-module $top --Mdir $out/$name/obj "$@" > $out/$name/build.log 2>&1 || { echo "$name: BUILD FAILED"; return 1; }
}
runit() { local name=$1; local top=$2; shift 2; $out/$name/obj/V$top "$@" > $out/$name/run_$(echo "$@" | tr -c 'a-z0-9' '_').log 2>&1; echo "$name $@: rc=$? $(tail -2 $out/$name/run_$(echo "$@" | tr -c 'a-z0-9' '_').log | tr '\n' ' ')"; }
build tr timing_recovery_tb -f tests/unit/timing_recovery.f && { runit tr timing_recovery_tb +case=tests/cases/timing_recovery_closed_loop.txt; runit tr timing_recovery_tb +case=tests/cases/timing_recovery_random.txt; runit tr timing_recovery_tb +case=tests/cases/timing_recovery_boundary.txt; runit tr timing_recovery_tb +case=tests/cases/timing_recovery_disable.txt; runit tr timing_recovery_tb +case=tests/cases/timing_recovery_retry.txt; }
build sa symbol_align_tb -f tests/unit/symbol_align.f && { runit sa symbol_align_tb +case=tests/cases/symbol_align_closed_loop.txt; runit sa symbol_align_tb +case=tests/cases/symbol_align_random.txt; }
for t in 3 5; do
  build ffe$t mimo_ffe_tb -GDIRECT_TAPS=$t tests/unit/sg13g2_slgcp_1.sv rtl/clock_gate.sv rtl/mimo_ffe.sv tests/unit/mimo_ffe_tb.sv --x-initial unique && runit ffe$t mimo_ffe_tb +verilator+rand+reset+2
  build dfe$t dfe_slicer_tb -GDIRECT_TAPS=$t tests/unit/sg13g2_slgcp_1.sv rtl/clock_gate.sv rtl/dfe_slicer.sv tests/unit/dfe_slicer_tb.sv && runit dfe$t dfe_slicer_tb
  build eq$t equalizer_case_tb -GDIRECT_TAPS=$t tests/unit/sg13g2_slgcp_1.sv rtl/clock_gate.sv rtl/mimo_ffe.sv rtl/dfe_slicer.sv tests/unit/equalizer_case_tb.sv && runit eq$t equalizer_case_tb +case=tests/cases/equalizer_taps$t.txt
  build lms$t lms_engine_tb -GDIRECT_TAPS=$t $sram tests/unit/sg13g2_slgcp_1.sv rtl/clock_gate.sv rtl/sram_2p_256x32.sv rtl/lms_engine.sv tests/unit/lms_engine_tb.sv && runit lms$t lms_engine_tb
done
