#!/usr/bin/env python3
"""GDS merge of the routed block"""

import argparse
import sys

import klayout.db as db


def log(message):
    print(f"gds: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--black-box", nargs="*", default=[], help="masters that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # Every master is read as an empty cell, so the cell layouts alone fill them and no LEF shape
    # is drawn over a cell.
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 2
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.dbu = technology.dbu
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: the DEF gave {len(tops)} top cells")
    top = tops[0]
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    log(f"read {args.def_file}: top {top.name}, {top.child_instances()} instances of {len(masters)} masters")

    # Fill the masters from the cell libraries
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.cells:
        layout.read(path, merge)
        log(f"merged {path}")

    # Drop library cells that the block does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Fail on a master left without a layout
    empty = sorted(name for name in masters
                   if layout.cell(name).is_empty() and name not in args.black_box)
    if empty:
        sys.exit(f"gds: {len(empty)} masters have no layout, such as {', '.join(empty[:5])}")
    for name in args.black_box:
        if name in masters:
            log(f"{name} has no layout and stays a black box")

    # Count the block's own wires and vias by layer
    for info in layout.layer_infos():
        shapes = top.shapes(layout.layer(info)).size()
        if shapes:
            log(f"layer {info.name or ''} {info.layer}/{info.datatype}: {shapes} shapes in {top.name}")

    # Write
    # Leave the structure dates out, so a rebuild of the same layout gives the same file and checksum
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
