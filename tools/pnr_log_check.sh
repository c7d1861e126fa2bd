#!/bin/bash
# Layout log check

log=$1
if [ ! -s "$log" ]; then
    echo "log check: $log is missing or empty"
    exit 1
fi

# Fail on a constraint or query that matches nothing, and on any error
pattern='^\[WARNING STA-[0-9]+\] .* not found|^\[WARNING STA-0471\]|^\[ERROR|^Error:'
if grep -E -n "$pattern" "$log"; then
    echo "log check: $log names objects that do not exist or reports errors"
    exit 1
fi
echo "log check: $log clean"
