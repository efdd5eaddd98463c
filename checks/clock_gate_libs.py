#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path


def open_in_test(condition):
    """True when a gate's arc condition holds with the enable low and the test enable high."""
    expression = re.sub(r"\bENA\b", "False", condition)
    expression = re.sub(r"\bSE\b", "True", expression)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    if re.search(r"[^\sA-Za-z()]", expression) or set(re.findall(r"\w+", expression)) - {"True", "False", "not", "and", "or"}:
        return False
    return bool(eval(expression))


def ungated(text):
    """The library with the when condition taken off the clock gates' arcs that pass the clock in
    test mode, and so left alive when the timer holds the test enable high."""
    lines, stack, removed = [], [], 0
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        if stack and stack[-1][0] == "pin" and stripped.startswith("clock_gate_out_pin") and "true" in stripped:
            stack[-1][1] = True
        gate_timing = len(stack) >= 2 and stack[-1][0] == "timing" and stack[-2][0] == "pin" and stack[-2][1]
        condition = re.match(r'when\s*:\s*"([^"]*)"', stripped)
        if gate_timing and condition and open_in_test(condition.group(1)):
            removed += 1
            continue
        lines.append(line)
        for match in re.finditer(r"(\w+)\s*\([^)]*\)\s*\{|\{|\}", line):
            if match.group(0) == "}":
                if stack:
                    stack.pop()
            else:
                stack.append([match.group(1) or "", False])
    return "".join(lines), removed


def main():
    parser = argparse.ArgumentParser(description="copies a Liberty file without the clock gates' arc conditions")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args()
    if not args.source.is_file():
        print(f"FAIL clock_gate_libs: cannot run, {args.source} is missing")
        return 1
    opener = gzip.open if args.source.suffix == ".gz" else open
    with opener(args.source, "rt") as file:
        text, removed = ungated(file.read())
    if removed == 0:
        print(f"FAIL clock_gate_libs: no clock gate arc with a condition in {args.source}")
        return 1
    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text(text)
    print(f"clock_gate_libs: {removed} conditions taken off in {args.target.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
