#!/bin/sh
# Builds the smoke bench in Verilator and runs a case's frames one after another.
# Usage: tests/smoke/run.sh [CASE_DIR]; with DUMP=1 the stores are dumped at every step and
# compared with the model.
set -e
cd "$(dirname "$0")/../.."
case_dir=${1:-tests/cases/pn945}
work=${WORK:-build/smoke}
mkdir -p "$work/dump"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Irtl -Mdir "$work/obj" \
    --top-module fde_smoke_tb tests/smoke/fde_smoke_tb.sv \
    $(ls rtl/*.v) tb/models/fakeram7_2048x39.v tb/models/ICGx1_ASAP7_75t_L.v tests/models/tie_cells.v > "$work/build.log"

args="+case=$case_dir"
if [ "${DUMP:-0}" = 1 ]; then
    args="$args +dump=$work/dump"
fi
status=0
"$work/obj/Vfde_smoke_tb" $args | tee "$work/run.log" || status=1
grep -q "SMOKE PASS" "$work/run.log" || status=1
if [ "${DUMP:-0}" = 1 ]; then
    python3 tests/smoke/compare_steps.py "$case_dir" "$work/dump" || status=1
fi
exit $status
