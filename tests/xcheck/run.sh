#!/bin/bash
# Four-state checks of fde in the simulator that tools/xcheck.sh names: control
# outputs after both resets, then the symbols of one frame sent into stores
# whose contents are unknown
set -u
cd "$(dirname "$0")/../.."

build=build/xcheck
frame=${FRAME:-tests/cases/workload/frame_0}
mkdir -p "$build"
{
  echo "+incdir+rtl"
  ls rtl/*.v tb/models/*.v tests/models/*.v
  echo "tests/xcheck/fde_xcheck_tb.sv"
} > "$build/files.f"

# A run counts only when it ends on its own verdict.
run() {
  local name=$1
  shift
  tools/xcheck.sh "$build/files.f" fde_xcheck_tb "${SEED:-1}" "$@" > "$build/$name.log" 2>&1
  local code=$?
  if [ "$code" -eq 0 ] && grep -q '^XCHECK PASS' "$build/$name.log"; then
    echo "$name PASS"
    return 0
  fi
  grep -v '^ *Time' "$build/$name.log" | tail -n 12
  echo "$name FAIL"
  return 1
}

status=0
run reset || status=1
if [ -f "$frame.beats" ] && [ -f "$frame.cir" ]; then
  run frame +frame="$frame" || status=1
else
  echo "frame FAIL: no $frame.beats or $frame.cir"
  status=1
fi
exit $status
