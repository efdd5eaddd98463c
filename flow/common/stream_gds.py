import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ THE DEF
    # The platform's technology gives the database unit, the layer map and what
    # is drawn (pins, labels, no obstructions).
    technology = db.Technology()
    technology.load(os.path.abspath(args.lyt))
    options = technology.load_layout_options
    config = options.lefdef_config
    # The reader takes relative LEF paths from the DEF's folder, and then loses
    # the vias with only a warning, so every path is made absolute.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)

    # CELL LAYOUTS
    # Each cell that a GDS file draws takes that drawing in place of its LEF
    # abstract. Macros that no file draws keep their LEF pins.
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            if source.name in drawn or not layout.has_cell(source.name):
                continue
            target = layout.cell(source.name)
            target.clear()
            target.copy_tree(source)
            drawn.add(source.name)
            # A block's drawing brings the cells that it places, some renamed
            # NAME$1 beside the layout's own, and those are drawn too.
            for index in target.called_cells():
                drawn.add(layout.cell(index).name)

    # CHECKS
    # Every placed standard cell must have come with a drawn layout.
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"stream_gds: {len(top)} top cells in {args.def_file}")
    undrawn = [cell.name for cell in layout.each_cell()
               if "_ASAP7_75t_" in cell.name and cell.name not in drawn]
    if undrawn:
        sys.exit(f"stream_gds: cells without a drawn layout: {' '.join(sorted(undrawn)[:10])}")

    layout.write(args.out)
    print(f"stream_gds: wrote {args.out} with top cell {top[0].name}")


if __name__ == "__main__":
    main()
