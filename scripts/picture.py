#!/usr/bin/env python3
"""Picture of a placed layout: macros, and standard cells coloured by unit.

Reads the DEF and the LEF sizes and draws with KLayout's viewer. OpenROAD's
save_image wrote no file here under the offscreen platform (GUI-0078).
"""

import argparse
import fnmatch
import math
import os
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from check_floorplan import Def, Lef, box

# unit prefix and colour, in the order of the legend
UNITS = [
    ("u_regs", 0x1f77b4), ("u_tile_in", 0x17becf), ("u_resamp", 0x2ca02c), ("u_fft", 0xd62728),
    ("u_cordic", 0xff7f0e), ("u_corr", 0x9467bd), ("u_seq", 0x8c564b), ("u_res_out", 0xe377c2),
    ("u_mem_", 0x7f7f7f),
]
OTHER = 0xbcbd22
MACRO = 0x404040
# trunks drawn over the cells, as wires from each trunk cell to its loads
TRUNKS = [("core_reset_trunk", 0xff00ff), ("core_clk_trunk", 0x000000)]
TRUNK_WIDTH = {"core_reset_trunk": 12.0, "core_clk_trunk": 5.0}
# cells given by --mark, each in a ring large enough to see at the page's width
MARK = ("marked", 0x00c000)
MARK_RADIUS = 40.0
MARK_WIDTH = 10.0
# spare groups given by --spares, each in a square about its cells
SPARES = ("spares", 0xe6b800)
SPARE_HALF = 45.0
SPARE_WIDTH = 10.0
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("image", type=Path)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--trunks", action="store_true", help="draw the clock and reset trunks")
    parser.add_argument("--mark", help="ring the cells whose names match this pattern, such as u_mem_*")
    parser.add_argument("--spares", help="frame each spare group, its cells named PREFIX<group>_...")
    args = parser.parse_args()

    lef = Lef([os.environ["CELL_LEF"], os.environ["MACRO_LEF"]])
    layout = Def(args.def_file)
    drawing = db.Layout()
    drawing.dbu = 0.01
    top = drawing.create_cell("placed")
    colours = UNITS + [("other", OTHER), ("macro", MACRO), ("die", 0x000000)] + TRUNKS + [MARK, SPARES]
    layers = {name: drawing.layer(index, 0) for index, (name, _) in enumerate(colours)}

    # Gates that synthesis named by number take the unit of the registers
    # and gates they connect to, a few steps out.
    unit_of = {name: next((unit for unit, _ in UNITS if name.startswith(unit)), None)
               for name in layout.components}
    for _ in range(4):
        votes = {}
        for terms in layout.nets.values():
            units = [unit_of.get(inst) for inst, _ in terms if unit_of.get(inst)]
            if not units or len(terms) > 64:
                continue
            majority = max(set(units), key=units.count)
            for inst, _ in terms:
                if inst in unit_of and unit_of[inst] is None:
                    votes.setdefault(inst, []).append(majority)
        for inst, units in votes.items():
            unit_of[inst] = max(set(units), key=units.count)

    for name, (master, location) in layout.components.items():
        if location is None or master not in lef.size or PHYSICAL.search(master):
            continue
        x0, y0, x1, y1 = box(layout, lef, name)
        if master in lef.pins and "dout0[0]" in lef.pins[master]:
            layer = layers["macro"]
        else:
            layer = layers[unit_of[name] or "other"]
        top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))
    if args.trunks:
        drawn = 0
        for prefix, _ in TRUNKS:
            for terms in layout.nets.values():
                drivers = [inst for inst, pin in terms if inst.startswith(prefix + "_") and pin in ("X", "Y")]
                if not drivers:
                    continue
                start = db.DBox(*box(layout, lef, drivers[0])).center()
                for inst, pin in terms:
                    if inst == drivers[0] or inst not in layout.components or layout.components[inst][1] is None:
                        continue
                    end = db.DBox(*box(layout, lef, inst)).center()
                    top.shapes(layers[prefix]).insert(db.DPath([start, db.DPoint(end.x, start.y), end], TRUNK_WIDTH[prefix]))
                    drawn += 1
        if not drawn:
            raise SystemExit(f"picture: no trunk wires found in {args.def_file}")
    if args.mark:
        marked = [name for name in layout.components if fnmatch.fnmatchcase(name, args.mark)]
        if not marked:
            raise SystemExit(f"picture: no cell of {args.def_file} matches {args.mark}")
        for name in marked:
            centre = db.DBox(*box(layout, lef, name)).center()
            ring = [db.DPoint(centre.x + MARK_RADIUS * math.cos(step * math.pi / 12),
                              centre.y + MARK_RADIUS * math.sin(step * math.pi / 12)) for step in range(25)]
            top.shapes(layers["marked"]).insert(db.DPath(ring, MARK_WIDTH))
        print(f"picture: {len(marked)} cells ringed")
    if args.spares:
        groups = {}
        for name in layout.components:
            if name.startswith(args.spares) and layout.components[name][1] is not None:
                group = name[len(args.spares):].split("_")[0]
                groups[group] = groups.get(group, db.DBox()) + db.DBox(*box(layout, lef, name))
        if not groups:
            raise SystemExit(f"picture: no cell of {args.def_file} starts with {args.spares}")
        for frame in groups.values():
            centre = frame.center()
            square = db.DBox(centre.x - SPARE_HALF, centre.y - SPARE_HALF, centre.x + SPARE_HALF, centre.y + SPARE_HALF)
            top.shapes(layers["spares"]).insert(db.DPath([square.p1, db.DPoint(square.right, square.bottom), square.p2,
                                                          db.DPoint(square.left, square.top), square.p1], SPARE_WIDTH))
        print(f"picture: {len(groups)} spare groups framed")
    die = db.DBox(*layout.die)
    top.shapes(layers["die"]).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                               db.DPoint(die.left, die.top), die.p1], 2.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(drawing)
    view.cellview(index).cell_name = "placed"
    view.add_missing_layers()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        number = properties.source_layer
        colour = colours[number][1] if 0 <= number < len(colours) else 0
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if colours[number][0] != "macro" else 5
        view.set_layer_properties(node, properties)
        node.next()
    view.max_hier()
    view.zoom_box(die)
    height = round(args.width * die.height() / die.width())
    view.save_image(str(args.image), args.width, height)
    print(f"picture: {args.image} ({args.width} x {height}); colours: "
          + ", ".join(f"{unit} #{colour:06x}" for unit, colour in UNITS))


if __name__ == "__main__":
    main()
