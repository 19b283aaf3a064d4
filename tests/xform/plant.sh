#!/bin/bash
# Builds the transform bench on copies of the RTL with one bound of the kernel's clamp or of the
# tap floor moved by a step, and checks that the case for that bound fails on it:
# plant.sh [positive|negative|floor_upper|floor_lower|floor_mask ...]
set -u
cd "$(dirname "$0")/../.."

build=build/xform/plant
plants=("$@")
if [ ${#plants[@]} -eq 0 ]; then
  plants=(positive negative floor_upper floor_lower floor_mask)
fi

failed=0
for name in "${plants[@]}"; do
  rtl="$build/$name/rtl"
  rm -rf "$build/$name"
  mkdir -p "$build/$name"
  cp -r rtl "$rtl"
  vectors=tests/cases/kernel_saturation
  arguments=+saturation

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
    floor_upper)
      # a part at +2^FLOOR counts as inside
      perl -0pi -e 's/( +)assign below = active & on & ~\|\(re_change & upper\) & ~\|\(im_change & upper\);/$1wire [17:0] top = {1\x27b0, upper & ~{upper[15:0], 1\x27b0}};
$1assign below = active & on & (~|(re_change & upper) | data[17:0] == top)
$1    & (~|(im_change & upper) | data[35:18] == top);/ or die "below\n"' "$rtl/fde_xform_floor.v" || exit 1
      vectors="$build/$name/vectors"
      arguments=+case=ifft_window_floor
      expect='^  ifft_window_floor tap [0-9]+ \((re 128, im -?[0-9]+|re -?[0-9]+, im 128)\): cleared, the model keeps it$'
      ;;
    floor_lower)
      # a part at -2^FLOOR counts as outside
      perl -0pi -e 's/( +)assign below = active & on & ~\|\(re_change & upper\) & ~\|\(im_change & upper\);/$1assign below = active & on & ~|(re_change & upper) & data[17:0] != {1\x27b1, upper}
$1    & ~|(im_change & upper) & data[35:18] != {1\x27b1, upper};/ or die "below\n"' "$rtl/fde_xform_floor.v" || exit 1
      vectors="$build/$name/vectors"
      arguments=+case=ifft_window_floor
      expect='^  ifft_window_floor tap [0-9]+ \((re -128, im -?[0-9]+|re -?[0-9]+, im -128)\): kept, the model clears it$'
      ;;
    floor_mask)
      # each low bit of the floor mask is decoded for the level one away, as a mutant of the
      # sign-off did in one lane
      perl -0pi -e 's/upper\[i\] <= i >= level;/upper[i] <= (i ^ 1) >= level;/ or die "mask\n"' \
        "$rtl/fde_xform_floor.v" || exit 1
      vectors="$build/$name/vectors"
      arguments=+case=ifft_window_floor3
      expect='^  ifft_window_floor3 tap [0-9]+ .*: (cleared, the model keeps it|kept, the model clears it)$'
      ;;
    *)
      echo "unknown plant $name"
      exit 1
      ;;
  esac

  if [ ! -d "$vectors" ]; then
    python3 tests/xform/make_vectors.py "$vectors" > "$build/$name/vectors.log" || exit 1
  fi

  sources="$(ls "$rtl"/fde_xform*.v) $rtl/fde_kernel.v $rtl/fde_kernel_constant.v $rtl/fde_twiddle.v
    $(ls "$rtl"/fde_mmse*.v "$rtl"/fde_slicer*.v) $rtl/fde_clkgate.v tb/models/ICGx1_ASAP7_75t_L.v"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module xform_tb \
      -I"$rtl" -Mdir "$build/$name/obj" -o xform_tb tests/xform/xform_tb.sv $sources \
      > "$build/$name/verilate.log" 2>&1; then
    grep -m 20 '%Error' "$build/$name/verilate.log"
    echo "$name: bench build failed, see $build/$name/verilate.log"
    failed=$((failed + 1))
    continue
  fi

  log="$build/$name/bench.log"
  timeout 60 "$build/$name/obj/xform_tb" +vectors="$vectors" "$arguments" > "$log" 2>&1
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
