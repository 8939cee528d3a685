#!/bin/sh
set -eu
log=${1:?usage: unmatched_constraints.sh LOG}
if [ ! -s "$log" ]; then
    echo "unmatched constraints: no log $log" >&2
    exit 1
fi
found=$(grep -E '\[WARNING STA-0(101|349|351|361|363|366|47[0-9])\]|names nothing, so it does nothing' "$log" || true)
if [ -n "$found" ]; then
    echo "$found" | head -20
    echo "unmatched constraints: $(echo "$found" | wc -l) in $log" >&2
    exit 1
fi
