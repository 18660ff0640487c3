#!/usr/bin/env bash
# Equivalence of two netlists of one layout, register by register (eqcheck, --paired)
# Words: golden netlist, candidate netlist, work folder, top module.
set -euo pipefail

golden=$1
candidate=$2
work_dir=$3
top=$4

threads=${THREADS:-4}
wall_seconds=${EQUIV_WALL_SECONDS:-1800}
srams="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist"

for netlist in "$golden" "$candidate"; do
    if [ ! -s "$netlist" ]; then
        echo "equiv: no netlist $netlist"
        exit 2
    fi
done

# eqcheck refuses a path through a symbolic link and inputs in its own folder.
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
rm -rf "$work_dir/in" "$work_dir"/eqcheck.* "$work_dir/report.json"
mkdir -p "$work_dir/in"
cp "$golden" "$work_dir/in/golden.v"
cp "$candidate" "$work_dir/in/candidate.v"

libraries=("$PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for sram in $srams; do
    libraries+=("$SRAM_DIR/lib/${sram}_typ_1p20V_25C.lib")
done
library_options=()
for library in "${libraries[@]}"; do
    cp "$library" "$work_dir/in/"
    library_options+=(--lib "in/$(basename "$library")")
done

# Every clock of design.json, and nothing held, so that scan shift is compared too
clock_options=$(python3 -c 'import json; print(" ".join("--clock " + clock["port"] for clock in json.load(open("design.json"))["clocks"]))')

start=$(date +%s)
status=0
(cd "$work_dir" && eqcheck in/golden.v in/candidate.v --top "$top" "${library_options[@]}" --paired $clock_options \
    --threads "$threads" --wall "$wall_seconds" --report report.json --log eqcheck.log) > "$work_dir/eqcheck.out" 2>&1 || status=$?
tail -12 "$work_dir/eqcheck.out"
echo "equiv: $(basename "$candidate") against $(basename "$golden"), eqcheck exit $status after $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL (only exit 0 is a proof)"
    exit 1
fi
echo "equiv: PASS"
