#!/bin/sh
# Transform engine testbench in Verilator: run.sh [LANES] [plusargs ...]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=${1:-2}
[ $# -gt 0 ] && shift
work="$root/build/xform"
bench="$work/obj_lanes$lanes/xform_tb"
mkdir -p "$work"

python3 "$root/tests/xform/make_vectors.py" "$work/vectors"

# build RTL_FOLDER NAME
build() {
    sources="$(ls $1/fde_xform*.v) $1/fde_kernel.v $1/fde_kernel_constant.v $1/fde_twiddle.v
        $(ls $1/fde_mmse*.v $1/fde_slicer*.v) $1/fde_clkgate.v $root/tb/models/ICGx1_ASAP7_75t_L.v"
    if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module xform_tb \
        -GLANES="$lanes" -I"$1" -Mdir "$work/obj_$2" -o xform_tb \
        "$root/tests/xform/xform_tb.sv" $sources > "$work/build_$2.log" 2>&1; then
        cat "$work/build_$2.log"
        exit 1
    fi
}

build "$root/rtl" "lanes$lanes"

# The committed saturation case must match what the generator writes.
saturation="$root/tests/cases/kernel_saturation"
python3 "$root/tests/xform/make_vectors.py" --saturation "$work/kernel_saturation" > /dev/null
if ! diff -r "$saturation" "$work/kernel_saturation" > /dev/null; then
    echo "tests/cases/kernel_saturation differs from what make_vectors.py --saturation writes"
    exit 1
fi

# The bank check, the store comparison, the latency limit and the saturation check must catch a
# planted fault. fft_y stays well inside the bounds.
for fault in bad_banks corrupt latency_limit=10 saturation; do
    if "$bench" +vectors="$work/vectors" +case=fft_y +"$fault" > "$work/fault_$fault.log" 2>&1 ||
        ! grep -q "^BENCH FAIL$" "$work/fault_$fault.log"; then
        echo "the bench did not catch +$fault, see $work/fault_$fault.log"
        exit 1
    fi
done

# A copy of the RTL whose kernel has one more output rank must fail the latency of every pass,
# although it stays within the limit of 22.
planted="$work/planted_rtl"
rm -rf "$planted"
cp -r "$root/rtl" "$planted"
perl -0pi -e '
    s/(\n    reg        round_valid;\n)/$1    reg        late_valid;\n    reg [35:0] late_data;\n/ or die "round_valid\n";
    s/( +)out_valid <= 1.b0;\n/$1late_valid <= 1\x27b0;\n$1out_valid <= 1\x27b0;\n/ or die "out_valid reset\n";
    s/( +)out_valid <= round_valid;\n/$1late_valid <= round_valid;\n$1out_valid <= late_valid;\n/ or die "out_valid\n";
    s/( +)out_data <= (\{finish_output\(round_im\), finish_output\(round_re\)\});\n/$1late_data <= $2;\n$1out_data <= late_data;\n/ or die "out_data\n";
    s/assign out_next = round_valid;/assign out_next = late_valid;/ or die "out_next\n";
' "$planted/fde_kernel.v"
build "$planted" "planted_lanes$lanes"
log="$work/fault_kernel_rank.log"
"$work/obj_planted_lanes$lanes/xform_tb" +vectors="$work/vectors" +case=fft_y > "$log" 2>&1 || true
if ! grep -q "^BENCH FAIL$" "$log" || [ "$(grep -c "kernel latency [0-9]*, expected" "$log")" -ne 6 ]; then
    echo "the bench did not catch the planted kernel rank in every pass, see $log"
    exit 1
fi

status=0
"$bench" +vectors="$work/vectors" "$@" > "$work/run_lanes$lanes.log" 2>&1 || status=1
cat "$work/run_lanes$lanes.log"
grep -q "^BENCH PASS$" "$work/run_lanes$lanes.log" || status=1

# kernel saturation: both bounds in every pass, lane and part
log="$work/saturation_lanes$lanes.log"
"$bench" +vectors="$saturation" +saturation > "$log" 2>&1 || status=1
cat "$log"
grep -q "^BENCH PASS$" "$log" || status=1
exit $status
