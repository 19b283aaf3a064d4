#!/bin/bash
# Builds the testbench on copies of the RTL, each with one planted fault, and checks that the
# run named for it fails with the message that belongs to it:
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
  rtl="$build/$name/rtl"
  rm -rf "$build/$name"
  mkdir -p "$build/$name"
  cp -r "$source_rtl" "$rtl"
  test=registers

  case $name in
    latency)
      # the output is launched one cycle late
      perl -0pi -e 's/(OUTPUT_LAUNCH = `FDE_OUTPUT_START - )2( - `FDE_OUTPUT_LATENCY;)/${1}1$2/ or die "launch\n"' \
        "$rtl/fde_seq.v" || exit 1
      expect='^ERROR cycle [0-9]*: frame 0: first symbol 96001 cycles after its first beat$'
      ;;
    gap)
      # sym_valid drops for one cycle in mid-frame
      perl -0pi -e 's/sym_valid <= round_valid;/sym_valid <= round_valid & (point != 12\x27d1000);/ or die "sym_valid\n"' \
        "$rtl/fde_output.v" || exit 1
      expect='^ERROR cycle [0-9]*: frame 0: sym_valid fell after [0-9]* symbols$'
      ;;
    request)
      # lane 1 reads from the bank of lane 0's point, so both lanes request one macro
      perl -0pi -e 's/macro_mask\(read_store, read_index\[lane\]\[0\]\)/macro_mask(read_store, read_index[0][0])/ or die "read_request\n"' \
        "$rtl/fde_xform.v" || exit 1
      expect='Assertion failed in .*u_xform'
      ;;
    gate)
      # the output unit's gate takes scan_en inverted, so it runs in every functional cycle
      perl -0pi -e 's/(u_output_clkgate \(\n.*\n.*\n\s*\.test_enable \()scan_en/${1}~scan_en/ or die "test_enable\n"' \
        "$rtl/fde.v" || exit 1
      expect='Assertion failed in .*output_gate_check'
      ;;
    tail)
      # the tail counter wraps from zero, so an idle unit's request comes back without a start
      perl -0pi -e 's/else if \(tail != 5\x27d0\) begin/else if (1\x27b1) begin/ or die "tail\n"' \
        "$rtl/fde_seq_tail.v" || exit 1
      expect='Assertion failed in .*request_rest'
      ;;
    settings)
      # the kernel shift loads in every cycle but the launch's, so it takes a new step's value
      # a cycle late
      perl -0pi -e 's/\n\s*kernel_shift <= pass_shift;// or die "kernel_shift\n"; s/(kernel_inverse <= op == OP_IFFT;\n        end\n)/${1}        if (!launch_settings[0]) begin\n            kernel_shift <= pass_shift;\n        end\n/ or die "kernel_shift\n"' \
        "$rtl/fde_xform.v" || exit 1
      expect='Assertion failed in .*kernel_settings_check'
      ;;
    floor_upper)
      # a tap with a rail at 2^level also counts as below the floor
      perl -0pi -e 's/~\|\(re_change & upper\)/(~|(re_change & upper) | (data[17:0] == (18\x27d1 << level)))/ or die "floor\n"' \
        "$rtl/fde_xform_floor.v" || exit 1
      test=floor
      expect='^ERROR .*frame 3'
      ;;
    floor_lower)
      # a tap with a rail at -2^level no longer counts as below the floor
      perl -0pi -e 's/~\|\(re_change & upper\)/(~|(re_change & upper) & (data[17:0] != (18\x27h3ffff << level)))/ or die "floor\n"' \
        "$rtl/fde_xform_floor.v" || exit 1
      test=floor
      expect='^ERROR .*frame 3'
      ;;
    mmse_gate_early)
      # the equalizer's clock stops one cycle early, before the edge that empties its valid
      # pipeline
      perl -0pi -e 's/(wire mmse_request = mmse_next \| mmse_valid \| \(\|mmse_wait\)) \| mmse_due;/$1;/ or die "mmse_request\n"' \
        "$rtl/fde_xform.v" || exit 1
      test=workload
      expect='Assertion failed in .*mmse_gate_occupancy'
      ;;
    mmse_gate_result)
      # the equalizer's clock stops two cycles early, before the edge that loads its last
      # result; the equalizer's assertions are taken out, so that the ports must show it
      perl -0pi -e 's/\(\|mmse_wait\) \| mmse_due;/(|mmse_wait[MMSE_WAIT-2:0]);/ or die "mmse_request\n"; s/\n\s*mmse_gate_\w+: assert property \(.*?\n.*?\);//g; s/assert \(mmse_out_valid == mmse_due\);//' \
        "$rtl/fde_xform.v" || exit 1
      test=workload
      expect='^ERROR '
      ;;
    mmse_gate_late)
      # the equalizer's clock starts one cycle late, after the edge that takes the first operand
      perl -0pi -e 's/wire mmse_request = mmse_next \| /wire mmse_request = / or die "mmse_request\n"' \
        "$rtl/fde_xform.v" || exit 1
      test=workload
      expect='^ERROR '
      ;;
    macro_gate_open)
      # a macro's clock runs in every cycle, as in release 1.1
      perl -0pi -e 's/\.enable      \(ce \| ~rst_n\)/.enable      (1\x27b1)/ or die "macro enable\n"' \
        "$rtl/fde_sram.v" || exit 1
      test=workload
      expect='Assertion failed in .*macro_gate_\(rest\|edges\)'
      ;;
    macro_gate_write)
      # a macro's clock stops in the cycles that write it
      perl -0pi -e 's/\.enable      \(ce \| ~rst_n\)/.enable      (ce \& ~we | ~rst_n)/ or die "macro enable\n"' \
        "$rtl/fde_sram.v" || exit 1
      test=workload
      expect='macro clock edge 0, request 1'
      ;;
    macro_gate_reset)
      # a macro's gate stays closed in reset, as a mutant of the sign-off did
      perl -0pi -e 's/\.enable      \(ce \| ~rst_n\)/.enable      (ce)/ or die "macro enable\n"' \
        "$rtl/fde_sram.v" || exit 1
      test=resets
      expect='macro clock edge 0, request 1'
      ;;
    *)
      echo "unknown plant $name"
      exit 1
      ;;
  esac

  if ! verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -Itb -I"$rtl" --top-module fde_tb \
      -Mdir "$build/$name/obj" -j 4 tb/fde_tb.sv "$rtl"/*.v tb/models/*.v tests/models/*.v tests/bench/gate_checks.sv > "$build/$name/verilate.log" 2>&1; then
    grep -m 20 '%Error' "$build/$name/verilate.log"
    echo "$name: bench build failed, see $build/$name/verilate.log"
    failed=$((failed + 1))
    continue
  fi

  log="$build/$name/$test.log"
  timeout 300 "$build/$name/obj/Vfde_tb" +test=$test +period_ns=0.882 > "$log" 2>&1
  line=$(grep -m 1 -e "$expect" "$log")
  if [ -n "$line" ] && ! grep -q '^BENCH PASS$' "$log"; then
    echo "$name caught: $line"
  else
    echo "$name NOT caught, see $log"
    failed=$((failed + 1))
  fi
done

[ "$failed" -eq 0 ]
