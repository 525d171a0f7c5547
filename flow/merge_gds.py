# GDS merge

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the layer map from the platform's technology, and give every LEF
    # by its full path, because the technology's own paths count from the
    # folder of the DEF
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]

    # Read the routed DEF with the cells' layouts in place
    print(f"reading {args.def_file} with {len(args.gds)} cell libraries", flush=True)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Allow only the named cells to stay without a layout; write them as empty structures
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.is_ghost_cell():
            continue
        if allowed and allowed.fullmatch(cell.name):
            cell.ghost_cell = False
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        print(f"no layout for: {', '.join(sorted(missing))}", file=sys.stderr)
        return 1
    for name in sorted(empty):
        print(f"written empty: {name}")

    layout.write(args.out)
    print(f"wrote {args.out}: top cell {top.name}, {len(list(top.each_child_cell()))} cell types")
    return 0


if __name__ == "__main__":
    sys.exit(main())
