#!/bin/bash
# Synthesis log check

log=$1
if [ ! -s "$log" ]; then
    echo "log check: $log is missing or empty"
    exit 1
fi

# Fail on a constraint that synthesis could not apply, such as one that matches nothing
if grep -E -n '\[SDC-002\]|^ERROR' "$log"; then
    echo "log check: $log holds constraints that synthesis could not apply, or errors"
    exit 1
fi
echo "log check: $log clean"
