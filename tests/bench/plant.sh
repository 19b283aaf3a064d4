#!/bin/bash
# Builds the testbench on copies of the RTL, each with one fault of tests/faults planted, and
# checks that the run named for it fails with the message that belongs to it:
# plant.sh [latency|gap|request|gate|tail|settings|floor_upper|floor_lower|mmse_gate_early|
#           mmse_gate_result|mmse_gate_late|macro_gate_open|macro_gate_write|
#           macro_gate_reset ...]
# With no names it runs them all. PLANT_RTL names the RTL folder (rtl by default).
set -u
cd "$(dirname "$0")/../.."

build=build/plant
source_rtl=${PLANT_RTL:-rtl}
plants=("$@")
if [ ${#plants[@]} -eq 0 ]; then
  plants=(latency gap request gate tail settings floor_upper floor_lower mmse_gate_early mmse_gate_result
    mmse_gate_late macro_gate_open macro_gate_write macro_gate_reset)
fi

failed=0
for name in "${plants[@]}"; do
  case $name in
    floor_upper | floor_lower)
      fault=bench_$name
      ;;
    latency | gap | request | gate | tail | settings | mmse_gate_* | macro_gate_*)
      fault=$name
      ;;
    *)
      echo "unknown plant $name"
      exit 1
      ;;
  esac

  rm -rf "${build:?}/$name"
  mkdir -p "$build/$name"
  cp -r "$source_rtl" "$build/$name/rtl"
  patch -s -p1 -d "$build/$name" < "tests/faults/$fault.patch" || exit 1

  output=$(RTL_DIR="$build/$name/rtl" FAULT_BUILD="$build/$name" tests/faults/run.sh "$fault")
  status=$?
  if [ $status -eq 1 ] && [[ $output == "$fault caught: "* ]]; then
    echo "$name caught: ${output#"$fault caught: "}"
  else
    echo "$output"
    echo "$name NOT caught, see $build/$name"
    failed=$((failed + 1))
  fi
done

[ "$failed" -eq 0 ]
