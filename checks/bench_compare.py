#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

STIMULUS = re.compile(r"^STIMULUS (\S+) (\S+) (\d+) ([0-9a-f]{16})$")
RESULT = re.compile(r"^(FIGURE .*|BENCH PASS|BENCH FAIL)$")
# The simulation macro's line that ends each run's .sim file, such as "(exit 0)" or
# "(exit 124, timed out)".
EXIT = re.compile(r"\(exit (\d+)(, timed out)?\)$")


class Unreadable(Exception):
    pass


# RUN LIST
def bench_runs(designs, test=None):
    runs = []
    for path in designs:
        try:
            design = json.loads(Path(path).read_text())
            level = design["top"].removeprefix("fae_")
            plusargs = design["bench"]["plusargs"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Unreadable(f"no bench run list in {path} ({error})")
        for index, args in enumerate(plusargs, start=1):
            if test is None or args == f"+test={test}":
                runs.append((f"{level}-{index}", args))
    if not runs:
        wanted = f" with +test={test}" if test else ""
        raise Unreadable(f"no bench run{wanted} in {' '.join(map(str, designs))}")
    return runs


def expected_name(args):
    words = dict(word[1:].split("=", 1) for word in args.split() if word.startswith("+") and "=" in word)
    return words.get("test"), words.get("seed", "1")


# ONE SIDE OF A RUN
class Side:
    def __init__(self, folder, tree, run, args):
        self.tree = tree
        log = folder / tree / f"{run}.log"
        sim = folder / tree / f"{run}.sim"
        self.problem = None
        self.stimulus = []
        self.results = []
        self.status = None
        self.timed_out = False

        if not sim.is_file():
            self.problem = f"never ran on {tree} (no {sim})"
            return
        for line in sim.read_text(errors="replace").splitlines():
            match = EXIT.search(line)
            if match:
                self.status = int(match.group(1))
                self.timed_out = match.group(2) is not None
        if self.status is None:
            self.problem = f"has no exit status on {tree} in {sim}"
            return
        if self.timed_out:
            self.problem = f"timed out on {tree} (see {log})"
            return
        if not log.is_file():
            self.problem = f"left no log on {tree} ({log}, exit {self.status})"
            return

        for line in log.read_text(errors="replace").splitlines():
            match = STIMULUS.match(line)
            if match:
                self.stimulus.append(match.groups())
            elif RESULT.match(line):
                self.results.append(line)
        if not self.stimulus:
            self.problem = f"printed no stimulus digest on {tree} (exit {self.status}, see {log})"
            return

        test, seed = expected_name(args)
        for name, clock, edges, _ in self.stimulus:
            ran_test, ran_seed = name.rsplit("/seed=", 1)
            if (test is not None and ran_test != test) or ran_seed != seed:
                self.problem = f"ran {name} on {tree}, not {args}"
                return
            if int(edges) == 0:
                self.problem = f"saw no rising edge of {clock} on {tree}"
                return

    def failure(self):
        if self.status != 0:
            return f"exit {self.status}"
        if not self.results or self.results[-1] != "BENCH PASS":
            return f"ends with {self.results[-1] if self.results else 'no BENCH line'}"
        return None


# COMPARISON OF ONE RUN
def difference(left, right):
    for side in (left, right):
        if side.problem:
            return side.problem

    if len(left.stimulus) != len(right.stimulus):
        return f"stimulus digests for {len(left.stimulus)} clocks on {left.tree} against {len(right.stimulus)} on {right.tree}"
    for (_, clock, edges, digest), (_, other_clock, other_edges, other_digest) in zip(left.stimulus, right.stimulus):
        if clock != other_clock:
            return f"stimulus digests of {clock} on {left.tree} against {other_clock} on {right.tree}"
        if (edges, digest) != (other_edges, other_digest):
            return (f"stimulus differs at {clock}: {edges} edges with digest {digest} on {left.tree} against "
                    f"{other_edges} edges with digest {other_digest} on {right.tree}")

    for index in range(max(len(left.results), len(right.results))):
        mine = left.results[index] if index < len(left.results) else "nothing"
        theirs = right.results[index] if index < len(right.results) else "nothing"
        if mine != theirs:
            return f"result line {index + 1} is '{mine}' on {left.tree} against '{theirs}' on {right.tree}"

    for side in (left, right):
        failure = side.failure()
        if failure:
            return f"fails on {side.tree}, {failure}"
    return None


def compare(args):
    runs = bench_runs(args.designs, args.test)
    left_tree, right_tree = args.trees
    first = None
    differing = 0
    edges = 0
    for run, plusargs in runs:
        left = Side(args.dir, left_tree, run, plusargs)
        right = Side(args.dir, right_tree, run, plusargs)
        how = difference(left, right)
        if how:
            differing += 1
            first = first or f"{run} ({plusargs}) {how}"
        else:
            edges += sum(int(clock_edges) for _, _, clock_edges, _ in left.stimulus)

    if first:
        print(f"FAIL bench_patch: {differing} of {len(runs)} runs differ or fail, first {first}")
        return 1
    print(f"PASS bench_patch: {len(runs)} runs draw the same stimulus ({edges} clock edges) and give the same "
          f"figures and verdicts on {left_tree} and {right_tree}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="bench runs of two trees compared run by run")
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("runs", help="names of the bench runs of the designs")
    listing.add_argument("designs", nargs="+", type=Path)
    listing.add_argument("--test", help="only the run whose plusargs are +test=TEST")

    single = commands.add_parser("args", help="plusargs of one run")
    single.add_argument("designs", nargs="+", type=Path)
    single.add_argument("--run", required=True)

    check = commands.add_parser("compare", help="compare the logs of two trees")
    check.add_argument("designs", nargs="+", type=Path)
    check.add_argument("--dir", required=True, type=Path, help="folder with a subfolder of logs for each tree")
    check.add_argument("--trees", required=True, nargs=2, metavar="TREE")
    check.add_argument("--test", help="only the run whose plusargs are +test=TEST")
    args = parser.parse_args()

    try:
        if args.command == "runs":
            print(" ".join(run for run, _ in bench_runs(args.designs, args.test)))
            return 0
        if args.command == "args":
            matches = [plusargs for run, plusargs in bench_runs(args.designs) if run == args.run]
            if not matches:
                raise Unreadable(f"no bench run {args.run}")
            print(matches[0])
            return 0
        return compare(args)
    except Unreadable as error:
        print(f"FAIL bench_patch: cannot run, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
