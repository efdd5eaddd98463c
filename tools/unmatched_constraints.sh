#!/bin/sh
for log in "$@"; do
    if [ ! -s "$log" ]; then
        echo "FAIL constraints: cannot run, $log is missing or empty"
        exit 1
    fi
done

# The timer's warnings that a port, pin, cell, net or clock was not found
if grep -E '\[WARNING STA-0(36[0-9]|138)\]' "$@"; then
    echo "FAIL constraints: objects named in $* match nothing"
    exit 1
fi
echo "constraints: every object named in $* was found"
