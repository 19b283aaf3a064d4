#!/bin/bash
# Writes the planted faults as patches of rtl/: make_patches.sh [NAME ...]
set -u
cd "$(dirname "$0")/../.."

scratch=build/faults/patches
names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  names=(latency gap request gate tail settings bench_floor_upper bench_floor_lower mmse_gate_early
    mmse_gate_result mmse_gate_late macro_gate_open macro_gate_write macro_gate_reset
    xform_positive xform_negative xform_floor_upper xform_floor_lower xform_floor_mask)
fi

for name in "${names[@]}"; do
  case $name in

    # top bench
    latency)
      file=fde_seq.v
      about='the output is launched one cycle late'
      edit='s/(OUTPUT_LAUNCH = `FDE_OUTPUT_START - )2( - `FDE_OUTPUT_LATENCY;)/${1}1$2/ or die "launch\n"'
      ;;
    gap)
      file=fde_output.v
      about='sym_valid drops for one cycle in mid-frame'
      edit='s/sym_valid <= round_valid;/sym_valid <= round_valid & (point != 12\x27d1000);/ or die "sym_valid\n"'
      ;;
    request)
      file=fde_xform.v
      about="lane 1 reads from the bank of lane 0's point, so both lanes request one macro"
      edit='s/macro_mask\(read_store, read_index\[lane\]\[0\]\)/macro_mask(read_store, read_index[0][0])/ or die "read_request\n"'
      ;;
    gate)
      file=fde.v
      about="the output unit's gate takes scan_en inverted, so it runs in every functional cycle"
      edit='s/(u_output_clkgate \(\n.*\n.*\n\s*\.test_enable \()scan_en/${1}~scan_en/ or die "test_enable\n"'
      ;;
    tail)
      file=fde_seq_tail.v
      about="the tail counter wraps from zero, so an idle unit's request comes back without a start"
      edit='s/else if \(tail != 5\x27d0\) begin/else if (1\x27b1) begin/ or die "tail\n"'
      ;;
    settings)
      file=fde_xform.v
      about="the kernel shift loads in every cycle but the launch's, so a new step's value arrives a cycle late"
      edit='s/\n\s*kernel_shift <= pass_shift;// or die "kernel_shift\n"; s/(kernel_inverse <= op == OP_IFFT;\n        end\n)/${1}        if (!launch_settings[0]) begin\n            kernel_shift <= pass_shift;\n        end\n/ or die "kernel_shift\n"'
      ;;
    bench_floor_upper)
      file=fde_xform_floor.v
      about='a tap with a rail at 2^level also counts as below the floor'
      edit='s/~\|\(re_change & upper\)/(~|(re_change & upper) | (data[17:0] == (18\x27d1 << level)))/ or die "floor\n"'
      ;;
    bench_floor_lower)
      file=fde_xform_floor.v
      about='a tap with a rail at -2^level no longer counts as below the floor'
      edit='s/~\|\(re_change & upper\)/(~|(re_change & upper) & (data[17:0] != (18\x27h3ffff << level)))/ or die "floor\n"'
      ;;
    mmse_gate_early)
      file=fde_xform.v
      about="the equalizer's clock stops one cycle early, before the edge that empties its valid pipeline"
      edit='s/(wire mmse_request = mmse_next \| mmse_valid \| \(\|mmse_wait\)) \| mmse_due;/$1;/ or die "mmse_request\n"'
      ;;
    mmse_gate_result)
      file=fde_xform.v
      about="the equalizer's clock stops two cycles early, before the edge that loads its last result, and its assertions are out"
      edit='s/\(\|mmse_wait\) \| mmse_due;/(|mmse_wait[MMSE_WAIT-2:0]);/ or die "mmse_request\n"; s/\n\s*mmse_gate_\w+: assert property \(.*?\n.*?\);//g; s/assert \(mmse_out_valid == mmse_due\);//'
      ;;
    mmse_gate_late)
      file=fde_xform.v
      about="the equalizer's clock starts one cycle late, after the edge that takes the first operand"
      edit='s/wire mmse_request = mmse_next \| /wire mmse_request = / or die "mmse_request\n"'
      ;;
    macro_gate_open)
      file=fde_sram.v
      about="a macro's clock runs in every cycle, as in release 1.1"
      edit='s/\.enable      \(ce \| ~rst_n\)/.enable      (1\x27b1)/ or die "macro enable\n"'
      ;;
    macro_gate_write)
      file=fde_sram.v
      about="a macro's clock stops in the cycles that write it"
      edit='s/\.enable      \(ce \| ~rst_n\)/.enable      (ce \& ~we | ~rst_n)/ or die "macro enable\n"'
      ;;
    macro_gate_reset)
      file=fde_sram.v
      about="a macro's gate stays closed in reset"
      edit='s/\.enable      \(ce \| ~rst_n\)/.enable      (ce)/ or die "macro enable\n"'
      ;;

    # transform engine bench
    xform_positive)
      file=fde_kernel.v
      about='a kernel output part over the range leaves as +131070'
      edit='s/(if \(word\[20\]\) begin\n +finish_output\[8:0\] = )9\x27h1ff;/${1}9\x27h1fe;/ or die "over\n"'
      ;;
    xform_negative)
      file=fde_kernel.v
      about='a kernel output part under the range leaves as -131071'
      edit='s/(if \(word\[22\]\) begin\n +finish_output\[8:0\] = )9\x27h000;/${1}9\x27h001;/ or die "under\n"'
      ;;
    xform_floor_upper)
      file=fde_xform_floor.v
      about='a tap part at +2^FLOOR counts as inside the floor'
      edit='s/( +)assign below = active & on & ~\|\(re_change & upper\) & ~\|\(im_change & upper\);/$1wire [17:0] top = {1\x27b0, upper & ~{upper[15:0], 1\x27b0}};
$1assign below = active & on & (~|(re_change & upper) | data[17:0] == top)
$1    & (~|(im_change & upper) | data[35:18] == top);/ or die "below\n"'
      ;;
    xform_floor_lower)
      file=fde_xform_floor.v
      about='a tap part at -2^FLOOR counts as outside the floor'
      edit='s/( +)assign below = active & on & ~\|\(re_change & upper\) & ~\|\(im_change & upper\);/$1assign below = active & on & ~|(re_change & upper) & data[17:0] != {1\x27b1, upper}
$1    & ~|(im_change & upper) & data[35:18] != {1\x27b1, upper};/ or die "below\n"'
      ;;
    xform_floor_mask)
      file=fde_xform_floor.v
      about='each low bit of the floor mask is decoded for the level one away'
      edit='s/upper\[i\] <= i >= level;/upper[i] <= (i ^ 1) >= level;/ or die "mask\n"'
      ;;

    *)
      echo "unknown fault $name"
      exit 1
      ;;
  esac

  rm -rf "${scratch:?}/$name"
  mkdir -p "$scratch/$name"
  cp "rtl/$file" "$scratch/$name/$file"
  perl -0pi -e "$edit" "$scratch/$name/$file" || exit 1

  # diff exits 1 when the files differ, which they must
  {
    echo "deliberate test bug: $about"
    echo "Written by tests/faults/make_patches.sh from the RTL."
    diff -u --label "a/rtl/$file" --label "b/rtl/$file" "rtl/$file" "$scratch/$name/$file"
    [ $? -eq 1 ] || exit 1
  } > "tests/faults/$name.patch" || exit 1
  echo "tests/faults/$name.patch"
done
