#!/bin/bash
# Runs one of the project's own checks: own_check.sh KEY COMMAND...
# A failing check passes CI only while signoff/pending lists KEY with its reason, and a
# listed key whose check passes fails, so that the row gets removed.
# Only exit status 1, a check's own miss, can stay open. Any other status means that the
# check could not run (a missing tool or input, a crash, a signal), which always fails.
key=$1
shift
pending=signoff/pending

listed=""
reason=""
if [ -f "$pending" ]; then
    listed=$(awk -v key="$key" '$1 == key { print "yes"; exit }' "$pending")
    reason=$(awk -v key="$key" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$pending")
fi

"$@"
status=$?

if [ $status -eq 0 ] && [ -n "$listed" ]; then
    echo "own check $key: passes, but signoff/pending still lists it: remove the row"
    exit 1
fi
if [ $status -eq 1 ] && [ -n "$reason" ]; then
    echo "own check $key: OPEN (exit $status), listed in signoff/pending: $reason"
    exit 0
fi
if [ $status -ne 0 ]; then
    if [ -n "$listed" ] && [ -z "$reason" ]; then
        echo "own check $key: signoff/pending lists it without a reason"
    elif [ -n "$listed" ]; then
        echo "own check $key: could not run, which no row of signoff/pending covers"
    fi
    echo "own check $key: FAIL (exit $status)"
    exit $status
fi
echo "own check $key: PASS"
