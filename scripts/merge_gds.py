"""Stream a routed DEF to GDS with KLayout, with the library cells as instances."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the library cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map and reader settings from the platform; the LEF files are given with full paths,
    # because the technology file counts its own from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.each_child_cell()}

    for path in args.gds:
        layout.read(path)

    # every placed cell must have taken its layout from a library
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.is_empty() and cell.child_cells() == 0:
            if allow_empty is None or not allow_empty.fullmatch(name):
                empty.append(name)
    if empty:
        print("cells without a layout: " + " ".join(empty), file=sys.stderr)
        return 1

    # the libraries' other cells go, with what only they use
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.prune_cell(index, -1)

    # no time stamps, so that the same layout always streams to the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}: top cell {top.name}, {len(placed)} kinds of cell placed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
