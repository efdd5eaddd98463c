#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF)")


def components(path):
    """Instance names and masters of a DEF's COMPONENTS section."""
    if not path.is_file():
        raise SystemExit(f"FAIL eco_except: cannot run, {path} is missing")
    found = {}
    inside = False
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                continue
            if inside and words[:2] == ["END", "COMPONENTS"]:
                return found
            if inside and words[0] == "-":
                if len(words) < 3:
                    raise SystemExit(f"FAIL eco_except: cannot run, unparsed line in {path}: {line.strip()}")
                found[words[1]] = words[2]
    raise SystemExit(f"FAIL eco_except: cannot run, {path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", type=Path, required=True)
    parser.add_argument("--final", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--added", type=Path, help="list of every cell added but fill, for the picture")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    removed = sorted(name for name, master in start.items() if name not in final and not FILL.match(master))
    added = sorted(name.replace("\\", "") for name, master in final.items() if name not in start and REGISTER.match(master))

    lines = [
        "# Written by flow/common/eco_except.py from the start and final DEF of the slice's ECO.",
        "# The start cells that the ECO removes, which are the gates of the changed registers'",
        "# old cones, and the registers that it adds to the clock tree.",
        "[frozen]",
        "except = [",
    ]
    lines += [f'  "{name}",' for name in removed]
    lines += [f'  "{name}",' for name in added]
    lines.append("]")
    args.out.write_text("\n".join(lines) + "\n")
    if args.added:
        cells = sorted(name for name, master in final.items() if name not in start and not FILL.match(master))
        args.added.write_text("".join(f"{name}\n" for name in cells))
    print(f"eco_except: {len(removed)} start cells removed, {len(added)} registers added")


if __name__ == "__main__":
    sys.exit(main())
