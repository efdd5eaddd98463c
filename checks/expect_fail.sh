#!/bin/sh
# Runs a check on a bad input. It passes only when the check exits non-zero and prints
# the expected verdict, so that a crash or a missing tool is not taken for the failure.
verdict=$1
shift
output=$("$@" 2>&1)
status=$?
line=$(printf '%s\n' "$output" | grep -e "$verdict" | tail -n 1)
if [ $status -ne 0 ] && [ -n "$line" ]; then
    printf 'PASS selftest: %s\n' "$line"
    exit 0
fi
printf '%s\n' "$output" | tail -n 5
printf 'FAIL selftest: exit %s without a line matching "%s"\n' "$status" "$verdict"
exit 1
