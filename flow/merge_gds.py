"""GDS of the routed design: the DEF with the kit's cell layouts merged in."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--no-layout", default="", help="cells that may stay without a layout, as a prefix")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The technology names its LEF files relative to the DEF, so they are
    # given here in full instead.
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    # Cells come in empty and take their layout from the GDS files.
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}

    for path in args.gds:
        layout.read(path)

    missing = sorted(
        name for name in used
        if layout.cell(name).is_empty() and layout.cell(name).child_instances() == 0
        and not (args.no_layout and name.startswith(args.no_layout))
    )
    if missing:
        print("merge_gds: no layout for " + ", ".join(missing[:10]), file=sys.stderr)
        return 1

    empty = sorted(name for name in used if args.no_layout and name.startswith(args.no_layout))
    if empty:
        print("merge_gds: left without layout (no GDS in the kit): " + ", ".join(sorted(set(empty))))

    # Only the design and the cells it uses, not the rest of the libraries
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"merge_gds: {args.out}, top cell {top.name}, {len(used)} cells used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
