#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# Instance names as the layout stages write them, first match wins.
CLASSES = [
    ("fill", lambda name, master: re.match(r"(FILLER|DECAP)", master)),
    ("taps", lambda name, master: master.startswith("TAPCELL")),
    ("macros", lambda name, master: master.startswith(("fakeram", "fakeregfile", "fae_"))),
    ("clock tree", lambda name, master: name.startswith(("clkbuf", "clkload", "clone_clk", "cts"))),
    ("clock gates", lambda name, master: master.startswith("ICG")),
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d+$", name)),
    ("scan enable tree", lambda name, master: "_tree" in name and name.startswith("scan_en")),
    ("bus repeaters", lambda name, master: name.startswith(("pass_drive_", "pass_repeat_"))),
    ("other repair", lambda name, master: re.match(r"(rebuffer|split|wire|max_cap|max_length|fanout|remap|load_slew|buffer|gate_clone|clone)\d*", name)),
    ("scan flops", lambda name, master: master.startswith("SDF")),
    ("other flops", lambda name, master: master.startswith(("DFF", "DHL", "DLL", "ASYNC"))),
    ("logic", lambda name, master: True),
]


def main():
    parser = argparse.ArgumentParser(description="counts a layout's cells by class from its DEF")
    parser.add_argument("def_file")
    args = parser.parse_args()
    counts = Counter()
    try:
        with open(args.def_file) as handle:
            inside = False
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
                if match:
                    name = match.group(1).replace("\\", "")
                    master = match.group(2)
                    counts[next(label for label, test in CLASSES if test(name, master))] += 1
    except OSError as error:
        print(f"cell_classes: cannot read {args.def_file}: {error}")
        return 1
    if not counts:
        print(f"cell_classes: no components in {args.def_file}")
        return 1
    cells = sum(count for label, count in counts.items() if label not in ("fill", "macros"))
    for label, _ in CLASSES:
        print(f"{label:18s} {counts[label]:8d}")
    print(f"{'cells':18s} {cells:8d}   (all but fill and macros)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
