import argparse
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
MASTERS = ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64"]


def main():
    parser = argparse.ArgumentParser(
        description="Print the placed SRAM macros of a DEF as a reStructuredText table.")
    parser.add_argument("def_file")
    parser.add_argument("--masters", nargs="+", default=MASTERS)
    args = parser.parse_args()

    # COMPONENTS
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = None
    rows = []
    with open(args.def_file) as layout:
        for line in layout:
            if units is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found.group(1))
                continue
            found = placement.match(line)
            if found and found.group(2) in args.masters:
                name, master, x, y, orient = found.groups()
                rows.append((name.replace("\\", ""), master, ORIENTATIONS[orient],
                             int(x) / units, int(y) / units))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or not rows:
        sys.exit(f"macro_table: no placed macros of {' '.join(args.masters)} in {args.def_file}")

    # TABLE
    # West to east, then south to north, as the rows are read on the layout.
    rows.sort(key=lambda row: (row[3], row[4]))
    header = ("Instance", "Master", "Orientation", "Lower left (um)")
    cells = [(f"``{name}``", f"``{master}``", orient, f"{x:.3f}, {y:.3f}")
             for name, master, orient, x, y in rows]
    widths = [max(len(text) for text in column) for column in zip(header, *cells)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in cells:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
