#!/usr/bin/env python3
"""GDS of a routed layout: the DEF's wiring with the kit's cell layouts.

The DEF is read with its LEFs given by absolute path, so its vias are found
wherever the DEF lies, and every cell takes its layout from the GDS files.
Pin shapes of the top cell are copied from datatype 16 to 20, so wires that
end on a pin meet drawn metal.
"""

import argparse
import os
import sys

import klayout.db as db

# li1 and met1 to met5: (layer, pin datatype, drawing datatype)
PIN_LAYERS = [(number, 16, 20) for number in range(67, 73)]
VIA_LAYERS = [(67, 44), (68, 44), (69, 44), (70, 44), (71, 44)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_out")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="GDS files with the cell layouts")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.read_lef_with_def = False
    # The reader takes relative LEF paths from the DEF's folder.
    lefs = [os.path.abspath(path) for path in args.lef]
    for path in lefs + [os.path.abspath(path) for path in args.gds]:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: no file {path}")
    config.lef_files = lefs
    # Cells come in empty from the DEF and are filled by the GDS files.
    config.macro_resolution_mode = 2
    config.produce_net_names = False
    config.produce_inst_names = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    for path in args.gds:
        layout.read(path)
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.prune_cell(cell.cell_index(), -1)

    # A cell that is still empty has no layout in the GDS files.
    missing = sorted({inst.cell.name for inst in top.each_inst() if inst.cell.bbox().empty()})
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells, such as {missing[0]}")

    copied = 0
    for layer, pin, drawing in PIN_LAYERS:
        source = layout.find_layer(layer, pin)
        if source is None:
            continue
        target = layout.layer(layer, drawing)
        for shape in top.shapes(source).each():
            top.shapes(target).insert(shape)
            copied += 1

    # A via definition that the LEFs lack leaves its cuts out, with a
    # warning only: count the cuts in the routing.
    via_cells = [cell for cell in layout.each_cell() if cell.name.startswith("VIA")]
    cuts = 0
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            cuts += sum(cell.shapes(index).size() for cell in via_cells)
    if cuts == 0:
        sys.exit("gds_merge: the routing has no vias; the LEF paths were not read")

    layout.write(args.gds_out)
    print(f"gds_merge: {top.name} written to {args.gds_out}: {len(via_cells)} via cells, {cuts} cuts, "
          f"{copied} pin shapes copied to drawing")


if __name__ == "__main__":
    main()
