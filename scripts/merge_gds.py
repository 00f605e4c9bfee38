import argparse
import fnmatch
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lyt", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="GDS of the standard cells and macros")
    parser.add_argument("--allow-abstract", action="append", default=[],
                        help="cell name pattern that may keep its LEF view where the kit ships no GDS")
    parser.add_argument("--via-layers", default="21/0,25/0,35/0,45/0,55/0,65/0,75/0",
                        help="layers that must hold vias after streaming")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # DEF WITH ABSOLUTE LEF PATHS
    # The technology file names its LEF relative to the DEF's folder. Without
    # the technology LEF the vias are dropped with a warning only, so every LEF
    # is given here by its absolute path.
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: the DEF gave {len(tops)} top cells")
    top = tops[0]

    # CELL LAYOUTS
    # A cell of the same name in a GDS replaces the empty cell that the DEF
    # reader left for it.
    merge_options = db.LoadLayoutOptions()
    merge_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in arguments.gds:
        layout.read(path, merge_options)
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # CHECKS
    failures = []
    used = [layout.cell(index) for index in top.called_cells()]
    for cell in used:
        allowed = any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.allow_abstract)
        if allowed:
            print(f"merge_gds: {cell.name} is placed as its LEF view, since the kit ships no GDS for it")
        elif cell.bbox().empty():
            failures.append(f"{cell.name} has no layout")

    vias = 0
    for spec in arguments.via_layers.split(","):
        number, datatype = (int(value) for value in spec.split("/"))
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            vias += 1
            shapes.next()
    if vias == 0:
        failures.append("no via shapes on " + arguments.via_layers)

    for failure in failures:
        print(f"merge_gds: FAIL {failure}")
    if failures:
        sys.exit(1)

    layout.write(arguments.out)
    print(f"merge_gds: wrote {arguments.out}: top {top.name}, {len(used)} cells, {vias} via shapes")


if __name__ == "__main__":
    main()
