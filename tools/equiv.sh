#!/usr/bin/env bash
# Equivalence of a stage's netlist with the RTL (gatesyn ref, laypnr write_verilog, eqcheck)
# Words: stage database, work folder, top module, FFE_DIRECT_TAPS, then the RTL files.
set -euo pipefail

stage_odb=$1
work_dir=$2
top=$3
taps=$4
shift 4
rtl_files=("$@")

threads=${THREADS:-8}
wall_seconds=${EQUIV_WALL_SECONDS:-1800}
reset_cycles=${EQUIV_RESET_CYCLES:-8}
pnr_exe=${PNR_EXE:-laypnr}
srams="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist"

if [ ! -f "$stage_odb" ]; then
    echo "equiv: no database $stage_odb"
    exit 2
fi

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# folder with every input one folder below.
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
rm -rf "$work_dir/in" "$work_dir"/eqcheck.* "$work_dir/report.json" "$work_dir/difference.vcd"
mkdir -p "$work_dir/in"

# Libraries
libraries=("$PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for sram in $srams; do
    libraries+=("$SRAM_DIR/lib/${sram}_typ_1p20V_25C.lib")
done
library_list=""
library_options=()
for library in "${libraries[@]}"; do
    cp "$library" "$work_dir/in/"
    library_options+=(--lib "$library")
    library_list+="${library_list:+, }'in/$(basename "$library")'"
done

# Stages of the synthesis, which guide the search
hints_line=""
if [ -n "${EQUIV_HINTS:-}" ]; then
    if [ ! -d "$EQUIV_HINTS" ]; then
        echo "equiv: no hints folder $EQUIV_HINTS"
        exit 2
    fi
    cp -r "$EQUIV_HINTS" "$work_dir/in/hints"
    hints_line="hints: ['in/hints']"
fi

# Reference without the scan outputs
absolute_rtl=()
for file in "${rtl_files[@]}"; do
    absolute_rtl+=("$(realpath "$file")")
done
(cd "$work_dir" && gatesyn ref --top "$top" "${library_options[@]}" -G "FFE_DIRECT_TAPS=$taps" -DFUNCTIONAL \
    --ignore-assertions --remove-port scan_out --threads "$threads" \
    --findings in/findings.txt -o in/reference.v "${absolute_rtl[@]}") > "$work_dir/reference.log" 2>&1 || {
    tail -20 "$work_dir/reference.log"
    echo "equiv: the reference could not be written"
    exit 2
}

# Netlist of the stage, and a copy without the scan outputs
cat > "$work_dir/netlist.tcl" <<EOF
read_db $(realpath "$stage_odb")
write_verilog $work_dir/netlist.v
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [\$bterm getName]]} {
        odb::dbBTerm_destroy \$bterm
    }
}
write_verilog $work_dir/in/netlist.v
EOF
"$pnr_exe" -exit -threads "$threads" "$work_dir/netlist.tcl" > "$work_dir/netlist.log" 2>&1 || {
    tail -20 "$work_dir/netlist.log"
    echo "equiv: the netlist could not be written"
    exit 2
}
if grep -q -E '^ *output .*\bscan_out\b' "$work_dir/in/netlist.v"; then
    echo "equiv: scan_out is still a port of the netlist copy"
    exit 2
fi

# Job
# The RTL's gated registers read registers of the free clock, which the reference sees as a race at the clock
# gate cell (SV-265). The gates therefore stand for the enables of their registers.
clocks=$(python3 -c 'import json; print(", ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
resets=$(python3 -c '
import json
design = json.load(open("design.json"))
resets = [design["reset"]] + design.get("more_resets", [])
print(", ".join("%s: %d" % (reset["port"], reset["active"] == "high") for reset in resets))')
cat > "$work_dir/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$library_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
reset: {$resets}
reset_cycles: $reset_cycles
constants: {scan_en: 0, test_mode: 0}
control_rule: off
clock_gates: as_enables
budget_wall_s: $wall_seconds
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
$hints_line
EOF

# Proof
start=$(date +%s)
status=0
(cd "$work_dir" && eqcheck --config job.yaml) > "$work_dir/eqcheck.out" 2>&1 || status=$?
tail -15 "$work_dir/eqcheck.out"
echo "equiv: $(basename "$stage_odb" .odb) against the RTL, eqcheck exit $status after $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL (only exit 0 is a proof)"
    exit 1
fi
echo "equiv: PASS"
