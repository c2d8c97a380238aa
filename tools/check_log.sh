#!/bin/sh
# Constraints that match nothing, as the place-and-route tool reports them while it reads an SDC

log=$1
if [ ! -s "$log" ]; then
    echo "FAIL: no log $log to read"
    exit 1
fi
if grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)" "$log"; then
    echo "FAIL: constraints in $log match nothing"
    exit 1
fi
echo "pass: every constraint read in $log matches an object"
