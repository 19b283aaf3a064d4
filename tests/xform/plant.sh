#!/bin/bash
# Builds the transform bench on copies of the RTL whose kernel clamps one bound a step short, and
# checks that the saturation case fails on that bound: plant.sh [positive|negative ...]
set -u
cd "$(dirname "$0")/../.."

build=build/xform/plant
plants=("$@")
if [ ${#plants[@]} -eq 0 ]; then
  plants=(positive negative)
fi

failed=0
for name in "${plants[@]}"; do
  rtl="$build/$name/rtl"
  rm -rf "$build/$name"
  mkdir -p "$build/$name"
  cp -r rtl "$rtl"

  case $name in
    positive)
      # a part over the range leaves as +131070
      perl -0pi -e 's/(if \(word\[20\]\) begin\n +finish_output\[8:0\] = )9\x27h1ff;/${1}9\x27h1fe;/ or die "over\n"' \
        "$rtl/fde_kernel.v" || exit 1
      expect='^  kernel_saturation pass [0-9] lane [01] (re|im): no output at \+131071$'
      ;;
    negative)
      # a part under the range leaves as -131071
      perl -0pi -e 's/(if \(word\[22\]\) begin\n +finish_output\[8:0\] = )9\x27h000;/${1}9\x27h001;/ or die "under\n"' \
        "$rtl/fde_kernel.v" || exit 1
      expect='^  kernel_saturation pass [0-9] lane [01] (re|im): no output at -131072$'
      ;;
    *)
      echo "unknown plant $name"
      exit 1
      ;;
  esac

  sources="$rtl/fde_xform.v $rtl/fde_xform_index.v $rtl/fde_kernel.v $rtl/fde_kernel_constant.v $rtl/fde_twiddle.v
    $(ls "$rtl"/fde_mmse*.v "$rtl"/fde_slicer*.v)"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module xform_tb \
      -I"$rtl" -Mdir "$build/$name/obj" -o xform_tb tests/xform/xform_tb.sv $sources \
      > "$build/$name/verilate.log" 2>&1; then
    grep -m 20 '%Error' "$build/$name/verilate.log"
    echo "$name: bench build failed, see $build/$name/verilate.log"
    failed=$((failed + 1))
    continue
  fi

  log="$build/$name/saturation.log"
  timeout 60 "$build/$name/obj/xform_tb" +vectors=tests/cases/kernel_saturation +saturation > "$log" 2>&1
  line=$(grep -m 1 -E -e "$expect" "$log")
  if [ -n "$line" ] && grep -q '^BENCH FAIL$' "$log" && grep -q ': got [0-9a-f]* want ' "$log"; then
    echo "$name caught: $line"
    grep -m 1 ': got [0-9a-f]* want ' "$log"
  else
    echo "$name NOT caught, see $log"
    failed=$((failed + 1))
  fi
done

[ "$failed" -eq 0 ]
