#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Writes the GDS of a routed DEF, with the cells' and macros' own layouts merged in.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology of the kit, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The reader takes relative paths from the DEF's folder, so every path is made absolute.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every cell in use must have drawn shapes, or the GDS would pass with holes in it.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        print(f"def2gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}", file=sys.stderr)
        return 1

    layout.write(args.output)
    print(f"def2gds: wrote {args.output}, top cell {top.name}, {len(list(top.called_cells()))} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
