#!/bin/bash
# Scan shift simulation of the routed netlist: tests/scan/run.sh [NETLIST [BUILD_DIR]]
set -u
cd "$(dirname "$0")/../.."

netlist=${1:-build/flow/eco/fde_final.v}
build=${2:-build/scan/$(basename "$netlist" .v)}
seed=${SEED:-1}
status=0

for tool in yosys verilator python3 tclsh; do
  if ! command -v "$tool" > /dev/null; then
    echo "scan FAIL: $tool not found"
    exit 1
  fi
done
if [ ! -s "$netlist" ]; then
  echo "scan FAIL: no netlist $netlist"
  exit 1
fi
rm -rf "$build"
mkdir -p "$build"

# cell models
# The platform's Verilog models cover RVT alone, so we build the L and SL flavours from the
# slow Liberty that the flow uses. read_liberty leaves the clock gates out (their function
# is a state table), and they get the testbench's own ICG model under each size's name.
libs=$(echo 'source flow/settings.tcl; puts $slow_libs' | tclsh)
if [ -z "$libs" ]; then
  echo "scan FAIL: no Liberty files from flow/settings.tcl"
  exit 1
fi
script=""
for lib in $libs; do
  script+="read_liberty -ignore_miss_func $lib; "
done
if ! yosys -q -p "$script write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1; then
  tail -n 5 "$build/cells.log"
  echo "scan FAIL: cell models"
  exit 1
fi
for gate in $(grep -oE '\bICGx[0-9]+[A-Z]*_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u); do
  sed "s/\bICGx1_ASAP7_75t_L\b/$gate/" tb/models/ICGx1_ASAP7_75t_L.v
done > "$build/clock_gates.v"

# Fill, tap and decap cells have no pins and no model: we drop them from a copy.
grep -vE '^\s*(DECAP|FILLER|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\s+\S+\s*\(\);\s*$' "$netlist" > "$build/netlist.v"

# chains
python3 tests/scan/trace_chains.py "$build/netlist.v" --out "$build/chains.txt" --order "$build/order.txt" \
  | tee "$build/trace.log"
if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q '^TRACE PASS' "$build/trace.log"; then
  status=1
fi
if [ ! -s "$build/chains.txt" ]; then
  echo "scan FAIL: no chain table"
  exit 1
fi

# build
# The model runs for well under a second, so we compile its C++ without optimization,
# which halves the compile time.
start=$SECONDS
verilator --binary --timing -O1 -j 4 --timescale 1ns/1ps --top-module scan_tb --Mdir "$build/obj" \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$build/cells.v" "$build/clock_gates.v" tb/models/fakeram7_2048x39.v "$build/netlist.v" \
  tests/scan/scan_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/Vscan_tb" ]; then
  grep -m 10 '%Error' "$build/build.log"
  echo "scan FAIL: build"
  exit 1
fi
echo "build: $((SECONDS - start)) s"

# shift
start=$SECONDS
timeout 300 "$build/obj/Vscan_tb" +chains="$build/chains.txt" +verilator+rand+reset+2 +verilator+seed+"$seed" \
  > "$build/sim.log" 2>&1
code=$?
grep -vE '^- ' "$build/sim.log"
echo "shift: $((SECONDS - start)) s"
if [ $code -ne 0 ] || ! grep -q '^SCAN PASS' "$build/sim.log" || grep -q 'SCAN FAIL' "$build/sim.log"; then
  status=1
fi

if [ $status -eq 0 ]; then
  echo "scan PASS"
else
  echo "scan FAIL"
fi
exit $status
