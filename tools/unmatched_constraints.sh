#!/bin/sh
for log in "$@"; do
    if [ ! -s "$log" ]; then
        echo "FAIL constraints: cannot run, $log is missing or empty"
        exit 1
    fi
done

# The timer's warnings that an object named in a constraint was not found (port, pin,
# net, instance, clock, library) or that a command was left with no valid objects, as
# the router's sessions print them and as the timer alone prints them
ids='(138|349|351|353|36[0-9]|47[1-3])'
if grep -E "\[WARNING STA-0*$ids\]|^Warning 0*$ids: |no valid objects|\.sdc line [0-9]+, .*not found" "$@"; then
    echo "FAIL constraints: objects named in $* match nothing"
    exit 1
fi
echo "constraints: every object named in $* was found"
