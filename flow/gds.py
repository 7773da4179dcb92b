"""Stream a routed DEF to GDS with KLayout, placing the kit's cell layouts under it."""

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt, for its layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("output")
    args = parser.parse_args()

    # The .lyt names its LEF files relative to the DEF's folder, so they are given in full.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # The cells come from the DEF with their LEF abstracts. Those shapes are dropped and
    # the kit's layouts read over them by name, so that every cell stays an instance.
    masters = set()
    for lef in args.lef:
        with open(lef) as lines:
            masters.update(re.findall(r"^MACRO\s+(\S+)", lines.read(), re.MULTILINE))
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    output = kdb.Layout()
    output.dbu = layout.dbu
    root = output.create_cell(args.top)
    root.copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = [
        cell.name
        for cell in output.each_cell()
        if cell.name in masters and cell.is_empty() and not (allowed and allowed.fullmatch(cell.name))
    ]
    if missing:
        sys.exit("gds: no layout for " + ", ".join(sorted(missing)))

    output.write(args.output)
    print(f"gds: {args.output} with {output.cells()} cells")


if __name__ == "__main__":
    main()
