#!/bin/sh
verdict=$1
shift
output=$("$@" 2>&1)
status=$?

# A crash or a missing tool must not pass for the expected failure, so the check must
# both exit non-zero and print the expected verdict.
line=$(printf '%s\n' "$output" | grep -e "$verdict" | tail -n 1)
if [ $status -ne 0 ] && [ -n "$line" ]; then
    printf 'PASS selftest: %s\n' "$line"
    exit 0
fi
printf '%s\n' "$output" | tail -n 5
printf 'FAIL selftest: exit %s without a line matching "%s"\n' "$status" "$verdict"
exit 1
