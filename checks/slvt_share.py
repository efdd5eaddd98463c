#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from design_files import Unreadable, masters_of  # noqa: E402

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
# Fill, decap and taps carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")


def share(path):
    counts = masters_of(path)
    cells = slvt = 0
    for master, count in counts.items():
        flavour = CELL.match(master)
        if flavour is None or PHYSICAL.match(master):
            continue
        cells += count
        if flavour.group(1) == "SL":
            slvt += count
    if cells == 0:
        raise Unreadable(f"{path} holds no standard cell")
    return slvt, cells


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells at each level")
    parser.add_argument("inputs", nargs="+", type=Path, help="a DEF or netlist of each level")
    parser.add_argument("--max-pct", type=float, default=28.0)
    args = parser.parse_args()

    results = []
    try:
        for path in args.inputs:
            slvt, cells = share(path)
            results.append((path, slvt, cells, 100.0 * slvt / cells))
    except Unreadable as error:
        print(f"FAIL slvt_share: cannot run, {error}")
        return 1

    worst = max(results, key=lambda result: result[3])
    words = "; ".join(f"{path.name} {pct:.1f}% ({slvt} of {cells})" for path, slvt, cells, pct in results)
    verdict = "PASS" if worst[3] <= args.max_pct else "FAIL"
    print(f"{verdict} slvt_share: worst {worst[3]:.1f}% (at most {args.max_pct:g}%): {words}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
