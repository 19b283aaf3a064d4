#!/bin/bash
# Builds the testbench in Verilator and runs it for each case
set -u
cd "$(dirname "$0")/../.."

# The runs of the design description run unless some are named; CASES points elsewhere, and
# DESIGN_JSON and RTL_DIR name a patched copy's description and RTL.
build=build/bench
cases=${CASES:-tests/cases}
design=${DESIGN_JSON:-design.json}
rtl=${RTL_DIR:-rtl}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  for plusarg in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design"); do
    tests+=("${plusarg#+test=}")
  done
fi
if [ ${#tests[@]} -eq 0 ]; then
  echo "no cases in $cases"
  exit 1
fi

mkdir -p "$build"
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -Itb -I"$rtl" --top-module fde_tb \
    -Mdir "$build/obj" -j 4 tb/fde_tb.sv "$rtl"/*.v tb/models/*.v tests/models/*.v tests/bench/gate_checks.sv > "$build/verilate.log" 2>&1; then
  grep -m 20 '%Error' "$build/verilate.log"
  echo "bench build failed, see $build/verilate.log"
  exit 1
fi

# A run passes only when the last line that the bench prints is BENCH PASS;
# Verilator's own closing lines start with "- ".
failed=0
total=0
for test in "${tests[@]}"; do
  log="$build/$test.log"
  start=$(date +%s%N)
  timeout 600 "$build/obj/Vfde_tb" +test="$test" +cases="$cases" +period_ns=0.882 > "$log" 2>&1
  code=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  total=$((total + milliseconds))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | awk '{printf "%s=%s ", $2, $3}')
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-14s %s %4d.%01d s  %s\n' "$test" "$verdict" $((milliseconds / 1000)) $((milliseconds % 1000 / 100)) "$figures"
done
printf 'total %d.%01d s\n' $((total / 1000)) $((total % 1000 / 100))

[ "$failed" -eq 0 ]
