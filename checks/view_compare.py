#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

KINDS = ["setup", "hold", "clock_to_output_max", "clock_to_output_min", "port_to_port_max", "port_to_port_min"]


class Unreadable(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in KINDS:
            raise Unreadable(f"{path}:{number}: unread line {line[:60]!r}")
        try:
            values[(fields[0], fields[1], fields[2])] = float(fields[3])
        except ValueError:
            raise Unreadable(f"{path}:{number}: {fields[3]!r} is no number")
    if not values:
        raise Unreadable(f"{path} holds no arc")
    return values


def main():
    parser = argparse.ArgumentParser(description="compares a block's timing view with its netlist timed flat")
    parser.add_argument("--view", type=Path, required=True, help="table of the view's session")
    parser.add_argument("--flat", type=Path, required=True, help="table of the flat session")
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference allowed, in ps")
    args = parser.parse_args()

    try:
        view = read_table(args.view)
        flat = read_table(args.flat)
    except Unreadable as error:
        print(f"FAIL view_compare: cannot run, {error}")
        return 1

    # ARCS ON ONE SIDE ONLY
    lonely = sorted(set(view) ^ set(flat))
    for corner, kind, pin in lonely[:5]:
        side = "view" if (corner, kind, pin) in view else "flat"
        print(f"view_compare {corner} {kind}: {pin} timed in the {side} session only")

    # LARGEST DIFFERENCES
    groups = {}
    for key in sorted(set(view) & set(flat)):
        corner, kind, pin = key
        groups.setdefault((corner, kind), []).append((view[key] - flat[key], pin, view[key], flat[key]))
    over = []
    print(f"{'corner':<7}{'arc':<22}{'arcs':>6}{'view - flat':>13}{'view':>10}{'flat':>10}  pin")
    for (corner, kind), rows in sorted(groups.items(), key=lambda item: (item[0][0], KINDS.index(item[0][1]))):
        difference, pin, view_value, flat_value = max(rows, key=lambda row: abs(row[0]))
        print(f"{corner:<7}{kind:<22}{len(rows):>6}{difference:>13.2f}{view_value:>10.2f}{flat_value:>10.2f}  {pin}")
        if abs(difference) > args.limit:
            over.append((abs(difference), f"{corner} {kind} {difference:+.1f} ps at {pin}"))

    if lonely or over:
        worst = max(over)[1] if over else "none"
        print(f"FAIL view_compare: {len(over)} of {len(groups)} arc groups differ by over {args.limit:g} ps, "
              f"{len(lonely)} arcs on one side only; largest {worst}")
        return 1
    print(f"PASS view_compare: {len(groups)} arc groups within {args.limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
