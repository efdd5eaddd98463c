#!/usr/bin/env python3
import argparse
import os
import re
import sys


def parse_kinds(line, prefix):
    counts = {}
    for pair in line[len(prefix):].split():
        match = re.fullmatch(r"([a-z_]+)=([0-9]+)", pair)
        if not match:
            return None, pair
        counts[match.group(1)] = counts.get(match.group(1), 0) + int(match.group(2))
    return counts, None


def summarize(level, log_dir, tests, kinds):
    def fail(text):
        return f"ENABLES FAIL {level}: {text}"

    def cannot_run(text):
        return fail(f"cannot run, {text}")

    if not tests or not kinds:
        return cannot_run("no runs or no kinds given")

    # LOGS
    logs = {}
    missing = []
    for test in tests:
        path = os.path.join(log_dir, f"{level}_{test}.log")
        try:
            with open(path, errors="replace") as log:
                logs[test] = log.readlines()
        except OSError:
            missing.append(test)
    if missing:
        return cannot_run(f"no log of runs {' '.join(missing)} in {log_dir}")

    # VERDICTS
    # A run passes only where its last line is its own PASS verdict. The first failing
    # run's last FAIL line is quoted without its prefix, as the run printed it.
    pass_prefix = f"ENABLES PASS {level}: "
    fail_prefix = f"ENABLES FAIL {level}: "
    failed = []
    first = None
    for test in tests:
        if logs[test] and logs[test][-1].startswith(pass_prefix):
            continue
        failed.append(test)
        if first is None:
            verdicts = [line.rstrip("\n") for line in logs[test] if line.startswith(fail_prefix)]
            if verdicts:
                first = verdicts[-1][len(fail_prefix):]
    if failed:
        return fail(f"failing runs {' '.join(failed)}; first: {first or 'no verdict'}")

    # KINDS
    totals = dict.fromkeys(kinds, 0)
    for test in tests:
        prefix = f"ENABLES KINDS {level} {test}:"
        lines = [line.rstrip("\n") for line in logs[test] if line.startswith(prefix)]
        if len(lines) != 1:
            return cannot_run(f"{len(lines)} kinds lines in the log of run {test}, where one is printed")
        counts, bad = parse_kinds(lines[0], prefix)
        if counts is None:
            return cannot_run(f"unparsed count '{bad}' in the kinds line of run {test}")
        unknown = [kind for kind in counts if kind not in totals]
        if unknown:
            return cannot_run(f"run {test} counts kinds that the table lacks: {' '.join(unknown)}")
        for kind, count in counts.items():
            totals[kind] += count

    runs = " ".join(tests)
    unseen = [kind for kind in kinds if totals[kind] == 0]
    if unseen:
        return cannot_run(f"never seen in runs {runs}: {' '.join(unseen)}")
    counted = " ".join(f"{kind}={totals[kind]}" for kind in kinds)
    return f"ENABLES PASS {level}: runs {runs} pass and see every kind of the table: {counted}"


def main():
    parser = argparse.ArgumentParser(description="Joins the macro enable check's runs of one level into one verdict.")
    parser.add_argument("level", choices=["slice", "engine"])
    parser.add_argument("--logs", required=True, help="folder of the runs' logs, LEVEL_TEST.log")
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--kinds", nargs="+", required=True, help="kinds that the runs must see together")
    args = parser.parse_args()

    verdict = summarize(args.level, args.logs, args.tests, args.kinds)
    print(verdict)
    return 0 if verdict.startswith("ENABLES PASS ") else 1


if __name__ == "__main__":
    sys.exit(main())
