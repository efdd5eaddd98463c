import argparse
import os
import re
import sys

import klayout.db as db


def layer_map(lyt_path):
    text = open(lyt_path).read()
    block = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not block:
        sys.exit(f"stream_gds: no LEF/DEF layer map in {lyt_path}")
    entries = re.findall(r"'([^']+)'", block.group(1))
    if not entries:
        sys.exit(f"stream_gds: empty LEF/DEF layer map in {lyt_path}")
    return db.LayerMap.from_string("\n".join(entries))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ THE DEF
    # Cells named in the GDS files take their drawn layout from there. Macros
    # without one keep only what their LEF gives.
    config = db.LEFDEFReaderConfiguration()
    config.layer_map = layer_map(args.lyt)
    # The reader takes relative LEF paths from the DEF's folder, and then loses
    # the vias with only a warning, so every path is made absolute.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 1
    config.produce_lef_pins = True
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)

    # CHECKS
    # Every placed standard cell must have come with a drawn layout.
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"stream_gds: {len(top)} top cells in {args.def_file}")
    empty = [cell.name for cell in layout.each_cell()
             if cell.name.endswith("_ASAP7_75t_R") or cell.name.endswith("_ASAP7_75t_L")
             or cell.name.endswith("_ASAP7_75t_SL")
             if cell.is_empty()]
    if empty:
        sys.exit(f"stream_gds: cells without layout: {' '.join(sorted(empty)[:10])}")

    layout.write(args.out)
    print(f"stream_gds: wrote {args.out} with top cell {top[0].name}")


if __name__ == "__main__":
    main()
