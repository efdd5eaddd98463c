#!/usr/bin/env python3
import argparse
import re
import sys

# BUMP PATTERN
# The chip's flip-chip array over the engine: each rail on a 50 um grid, VSS offset by
# 25 um in x and y from VDD. A 16 um pad lands on every M9 strap of its rail that lies
# wholly under it, and is given as points at its centre and 6 um to either side.
PITCH = 50.0
ORIGIN = {"VDD": (14.744, 10.5), "VSS": (39.744, 35.5)}
PAD = 16.0
POINT_OFFSETS = (-6.0, 0.0, 6.0)


def m9_straps(def_path):
    straps = {"VDD": set(), "VSS": set()}
    units = None
    net = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(r"\bM9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+-?\d+\s*\)\s+\(\s*(-?\d+|\*)\s+-?\d+\s*\)", line)
            if match and net in straps and match.group(3) in ("*", match.group(2)):
                straps[net].add((int(match.group(2)) / units, int(match.group(1)) / units))
    if units is None or not all(straps.values()):
        raise ValueError(f"no vertical M9 straps of both rails in {def_path}")
    return straps, units


def die_size(def_path, units):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return [int(value) / units for value in match.groups()]
    raise ValueError(f"no DIEAREA in {def_path}")


def main():
    parser = argparse.ArgumentParser(description="writes the engine's bump sources for the IR analysis from its DEF")
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        straps, units = m9_straps(args.def_file)
        x0, y0, x1, y1 = die_size(args.def_file, units)
    except (OSError, ValueError) as error:
        print(f"bump_sources: {error}", file=sys.stderr)
        return 1
    for rail in ("VDD", "VSS"):
        points = []
        column = 0
        while ORIGIN[rail][0] + column * PITCH + PAD / 2 <= x1:
            centre_x = ORIGIN[rail][0] + column * PITCH
            row = 0
            while ORIGIN[rail][1] + row * PITCH + PAD / 2 <= y1:
                centre_y = ORIGIN[rail][1] + row * PITCH
                for strap, width in sorted(straps[rail]):
                    if abs(strap - centre_x) + width / 2 <= PAD / 2:
                        points.extend(f'["M9", {strap:g}, {centre_y + offset:g}]' for offset in POINT_OFFSETS)
                row += 1
            column += 1
        print(f"sources.{rail} = [")
        for start in range(0, len(points), 4):
            print("  " + ", ".join(points[start:start + 4]) + ",")
        print("]")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
