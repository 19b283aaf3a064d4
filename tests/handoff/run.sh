#!/bin/bash
# The hand-off check's pin capacitance bound on release 2.0's figures, where it must fail
set -u
cd "$(dirname "$0")/../.."

output=$(python3 scripts/pin_caps.py --bound clk=4.0 --bound hclk=4.0 --bound '*=1.5' \
    tests/cases/pin_caps/release_2_0.lib 2>&1)
status=$?
echo "$output"
if [ $status -ne 1 ]; then
    echo "pin capacitance bound: exit $status on 2.0's figures, 1 expected"
    exit 2
fi
for pin in 'fr_seq\[2\] 25.46' 'cir_q\[5\] 14.25'; do
    if ! grep -q "$pin fF" <<< "$output"; then
        echo "pin capacitance bound: $pin not reported"
        exit 2
    fi
done
if grep '^  ' <<< "$output" | grep -q 'fr_valid\|: clk '; then
    echo "pin capacitance bound: an input within its bound was reported"
    exit 2
fi
echo "pin capacitance bound: fails on 2.0's figures as it should"
