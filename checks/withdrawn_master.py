#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from design_files import Unreadable, masters_of, read_text  # noqa: E402

WITHDRAWN = "fakeram_256x128"

# The database is read by the layout tool's own Python, which lists every
# instance's master and every library's macro.
ODB_LISTER = """
import sys
import openroad
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
for inst in block.getInsts():
    print("INST", inst.getMaster().getName())
for lib in db.getLibs():
    for master in lib.getMasters():
        print("LIB", master.getName())
print("END")
"""


def odb_masters(path, timeout):
    """Masters of a database: the DEF written beside it, else the database itself."""
    beside = path.with_suffix(".def")
    if beside.is_file():
        return masters_of(beside), f"{beside.name} beside it"
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(ODB_LISTER)
    try:
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", script.name, str(path)],
                                capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise Unreadable("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise Unreadable(f"reading {path} took over {timeout} s")
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "END" not in lines:
        raise Unreadable(f"openroad could not read {path}: {(result.stderr or result.stdout).strip()[-200:]}")
    counts = {}
    for line in lines:
        kind, _, master = line.partition(" ")
        if kind in ("INST", "LIB"):
            counts[master] = counts.get(master, 0) + (kind == "INST")
    return counts, "its instances and libraries"


def gds_masters(path):
    """Cells of a GDS stream: each structure that references a cell counts one use."""
    data = path.read_bytes() if path.is_file() else None
    if data is None:
        raise Unreadable(f"{path} is missing")
    counts = {}
    position = 0
    names_seen = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        record = data[position + 2]
        if length < 4 or position + length > len(data):
            raise Unreadable(f"{path} has a broken record at byte {position}")
        # STRNAME (6) names a structure, SNAME (18) a referenced one.
        if record in (0x06, 0x12):
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
            counts[name] = counts.get(name, 0) + (record == 0x12)
            names_seen += 1
        if record == 0x04:
            break
        position += length
    else:
        raise Unreadable(f"{path} ends without ENDLIB")
    if not names_seen:
        raise Unreadable(f"{path} holds no structure")
    return counts


def lef_list_masters(path):
    """A LEF file's macros, or for a list of LEF paths, each listed file's name and macros."""
    counts = {}
    text = read_text(path)
    if path.suffix == ".lef":
        for name in re.findall(r"^\s*MACRO\s+(\S+)", text, re.M):
            counts[name] = counts.get(name, 0) + 1
        return counts
    for entry in text.split():
        listed = Path(entry)
        counts[listed.stem] = counts.get(listed.stem, 0)
        counts.update({name: count for name, count in lef_list_masters(listed).items()})
    return counts


def main():
    parser = argparse.ArgumentParser(description=f"no input may hold the master {WITHDRAWN}")
    parser.add_argument("inputs", nargs="+", type=Path, help=".def, .v, .odb, .gds, .lef or a file listing LEF paths")
    parser.add_argument("--master", default=WITHDRAWN)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    found = []
    read = 0
    try:
        for path in args.inputs:
            if path.suffix == ".odb":
                counts, how = odb_masters(path, args.timeout)
            elif path.suffix == ".gds":
                counts, how = gds_masters(path), "its cell references"
            elif path.suffix in (".def", ".v", ".gz"):
                counts, how = masters_of(path), "its instances"
            else:
                counts, how = lef_list_masters(path), "its LEF macros"
            if not counts:
                raise Unreadable(f"{path} names no master at all")
            if args.master in counts:
                found.append(f"{path} ({how}, {counts[args.master]} instances)")
            read += 1
    except Unreadable as error:
        print(f"FAIL withdrawn_master: cannot run, {error}")
        return 1

    if found:
        print(f"FAIL withdrawn_master: {args.master} in {len(found)} of {read} inputs: {'; '.join(found)}")
        return 1
    print(f"PASS withdrawn_master: {args.master} in 0 of {read} inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
