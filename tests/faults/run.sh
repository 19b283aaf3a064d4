#!/bin/bash
# Builds a bench from the RTL and runs the one case that catches a planted fault: run.sh NAME
# RTL_DIR names another RTL folder and FAULT_BUILD another build folder.
# Exit 0 is a passing case, 1 a failing one and 2 a bench that could not be built.
set -u
cd "$(dirname "$0")/../.."

name=${1:?fault name}
rtl=${RTL_DIR:-rtl}
build=${FAULT_BUILD:-build/faults/$name}

# case and message for each fault
bench=top
case $name in
  latency)
    test=registers
    expect='^ERROR cycle [0-9]*: frame 0: first symbol 96001 cycles after its first beat$'
    ;;
  gap)
    test=registers
    expect='^ERROR cycle [0-9]*: frame 0: sym_valid fell after [0-9]* symbols$'
    ;;
  request)
    test=registers
    expect='Assertion failed in .*u_xform'
    ;;
  gate)
    test=registers
    expect='Assertion failed in .*output_gate_check'
    ;;
  tail)
    test=registers
    expect='Assertion failed in .*request_rest'
    ;;
  settings)
    test=registers
    expect='Assertion failed in .*kernel_settings_check'
    ;;
  bench_floor_upper | bench_floor_lower)
    test=floor
    expect='^ERROR .*frame 3'
    ;;
  mmse_gate_early)
    test=workload
    expect='Assertion failed in .*mmse_gate_occupancy'
    ;;
  mmse_gate_result | mmse_gate_late)
    test=workload
    expect='^ERROR '
    ;;
  macro_gate_open)
    test=workload
    expect='Assertion failed in .*macro_gate_(rest|edges)'
    ;;
  macro_gate_write)
    test=workload
    expect='macro clock edge 0, request 1'
    ;;
  macro_gate_reset)
    test=resets
    expect='macro clock edge 0, request 1'
    ;;
  xform_positive)
    bench=xform
    test=kernel_saturation
    vectors=tests/cases/kernel_saturation
    arguments=+saturation
    expect='^  kernel_saturation pass [0-9] lane [01] (re|im): no output at \+131071$'
    ;;
  xform_negative)
    bench=xform
    test=kernel_saturation
    vectors=tests/cases/kernel_saturation
    arguments=+saturation
    expect='^  kernel_saturation pass [0-9] lane [01] (re|im): no output at -131072$'
    ;;
  xform_floor_upper)
    bench=xform
    test=ifft_window_floor
    vectors=$build/vectors
    arguments=+case=ifft_window_floor
    expect='^  ifft_window_floor tap [0-9]+ \((re 128, im -?[0-9]+|re -?[0-9]+, im 128)\): cleared, the model keeps it$'
    ;;
  xform_floor_lower)
    bench=xform
    test=ifft_window_floor
    vectors=$build/vectors
    arguments=+case=ifft_window_floor
    expect='^  ifft_window_floor tap [0-9]+ \((re -128, im -?[0-9]+|re -?[0-9]+, im -128)\): kept, the model clears it$'
    ;;
  xform_floor_mask)
    bench=xform
    test=ifft_window_floor3
    vectors=$build/vectors
    arguments=+case=ifft_window_floor3
    expect='^  ifft_window_floor3 tap [0-9]+ .*: (cleared, the model keeps it|kept, the model clears it)$'
    ;;
  *)
    echo "unknown fault $name"
    exit 2
    ;;
esac

rm -rf "$build/obj" "$build/vectors"
mkdir -p "$build"
log="$build/$test.log"

# The gate checks stay bound into the top bench, as in every own build of it.
if [ $bench = top ]; then
  if ! verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -Itb -I"$rtl" --top-module fde_tb \
      -Mdir "$build/obj" -j 2 tb/fde_tb.sv "$rtl"/*.v tb/models/*.v tests/models/*.v tests/bench/gate_checks.sv \
      > "$build/verilate.log" 2>&1; then
    grep -m 20 '%Error' "$build/verilate.log"
    echo "$name: bench build failed, see $build/verilate.log"
    exit 2
  fi
  timeout 300 "$build/obj/Vfde_tb" +test="$test" +period_ns=0.882 > "$log" 2>&1
  code=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "$name: $test passes"
    exit 0
  fi
  line=$(grep -m 1 -E -e "$expect" "$log")
  if [ -n "$line" ] && ! grep -q '^BENCH PASS$' "$log"; then
    echo "$name caught: $line"
    exit 1
  fi
else
  if [ "$vectors" = "$build/vectors" ]; then
    python3 tests/xform/make_vectors.py "$vectors" > "$build/vectors.log" || exit 2
  fi
  sources="$(ls "$rtl"/fde_xform*.v) $rtl/fde_kernel.v $rtl/fde_kernel_constant.v $rtl/fde_twiddle.v
    $(ls "$rtl"/fde_mmse*.v "$rtl"/fde_slicer*.v) $rtl/fde_clkgate.v tb/models/ICGx1_ASAP7_75t_L.v
    tests/models/*.v"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module xform_tb \
      -I"$rtl" -Mdir "$build/obj" -o xform_tb tests/xform/xform_tb.sv $sources \
      > "$build/verilate.log" 2>&1; then
    grep -m 20 '%Error' "$build/verilate.log"
    echo "$name: bench build failed, see $build/verilate.log"
    exit 2
  fi
  timeout 60 "$build/obj/xform_tb" +vectors="$vectors" "$arguments" > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q '^BENCH FAIL$' "$log"; then
    echo "$name: $test passes"
    exit 0
  fi

  # The store comparison must fail as well.
  line=$(grep -m 1 -E -e "$expect" "$log")
  if [ -n "$line" ] && grep -q '^BENCH FAIL$' "$log" && grep -q ': got [0-9a-f]* want ' "$log"; then
    echo "$name caught: $line"
    grep -m 1 ': got [0-9a-f]* want ' "$log"
    exit 1
  fi
fi

echo "$name: $test fails without the fault's message, see $log"
exit 1
