import argparse
import sys

import klayout.db as db

DBU = 0.00025
PIN_DATATYPE = 251
COPIED_PIN_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description="Merge the routed DEF with the cell and macro layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="cell and macro layouts")
    parser.add_argument("--empty", default="fakeram", help="prefix of masters that may stay without a layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # LEF/DEF OPTIONS
    # The layer map and the other LEF/DEF settings come from the platform's technology. Its LEF paths are
    # relative to the DEF's folder, so they are replaced by the given ones, or the vias would go missing.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.dbu = DBU
    # Placement blockages and regions would land on a layer of their own, which the kit does not have.
    config.produce_placement_blockages = False
    config.produce_regions = False
    # Masters come in as empty cells, which the cell layouts then fill.
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = DBU
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL AND MACRO LAYOUTS
    # Each library brings all its cells: those that the design does not place are pruned again.
    for path in args.gds:
        layout.read(path)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and not cell.name.startswith(args.empty))
    if missing:
        sys.exit(f"no layout for {len(missing)} masters: {' '.join(missing[:20])}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            cell.ghost_cell = False

    # PINS
    # Every pin shape of the top cell is copied to datatype 20 as well, where an integrating top expects it.
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        target = layout.layer(info.layer, COPIED_PIN_DATATYPE)
        top.shapes(target).insert(top.shapes(index))

    if len(layout.top_cells()) != 1:
        sys.exit(f"{len(layout.top_cells())} top cells: {' '.join(cell.name for cell in layout.top_cells())}")
    layout.write(args.output)
    print(f"wrote {args.output}: top {top.name}, {sum(1 for _ in layout.each_cell())} cells, masters without a layout: {' '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
