#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS layouts below their top cells.

Every layer and datatype that either layout holds is compared as the top
cell's whole content. The differing area of each layer is merged and listed
with the boxes of its regions; the labels of each cell are compared by text
and place. Any difference fails, or with --allow-metal-only any difference
outside the metal and via layers (li1, mcon, met1 to met5, via to via4, with
their pin and label datatypes).
"""

import argparse
import multiprocessing
import sys
from pathlib import Path

import klayout.db as db

# sky130 layers by (layer, datatype), named as in the kit's KLayout layer properties
LAYER_NAMES = {
    (64, 20): "nwell", (64, 16): "nwell.pin", (64, 5): "nwell.label", (64, 18): "dnwell",
    (122, 16): "pwell.pin", (64, 59): "pwell.label", (65, 20): "diff", (65, 44): "tap", (65, 5): "tap.label",
    (66, 20): "poly", (66, 44): "licon1", (66, 5): "poly.label", (66, 15): "poly.short", (66, 83): "poly.model",
    (67, 20): "li1", (67, 16): "li1.pin", (67, 5): "li1.label", (67, 44): "mcon",
    (68, 20): "met1", (68, 16): "met1.pin", (68, 5): "met1.label", (68, 44): "via",
    (69, 20): "met2", (69, 16): "met2.pin", (69, 5): "met2.label", (69, 44): "via2",
    (70, 20): "met3", (70, 16): "met3.pin", (70, 5): "met3.label", (70, 44): "via3",
    (71, 20): "met4", (71, 16): "met4.pin", (71, 5): "met4.label", (71, 44): "via4",
    (72, 20): "met5", (72, 16): "met5.pin", (72, 5): "met5.label",
    (78, 44): "hvtp", (81, 4): "areaid.standardc", (81, 2): "areaid.core", (81, 23): "areaid.diode",
    (83, 44): "text", (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc",
    (22, 21): "cfom.maskAdd", (22, 22): "cfom.maskDrop", (33, 42): "cp1m.maskDrop", (33, 43): "cp1m.maskAdd",
    (235, 4): "prBoundary.boundary", (235, 0): "boundary", (236, 0): "boundary",
}

# li1 and mcon, met1 to met5 and the vias between them, drawn, pin and label
METAL_LAYERS = {(layer, datatype) for layer in range(67, 73) for datatype in (20, 16, 5)} \
    | {(layer, 44) for layer in range(67, 72)}


class XorError(Exception):
    pass


def layer_name(key):
    name = LAYER_NAMES.get(key)
    return f"{key[0]}/{key[1]}" + (f" {name}" if name else "")


def read_layout(path, top_name):
    if not Path(path).is_file():
        raise XorError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise XorError(f"cannot read {path}: {error}") from error
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise XorError(f"{path}: no cell {top_name}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            raise XorError(f"{path}: {len(tops)} top cells; name one with --top")
        top = tops[0]
    return layout, top


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


def xor_layers(task):
    """Merged XOR of some layers, in deep mode: cells that both layouts place
    alike cancel without being flattened."""
    first, second, top_name, keys = task
    layout_a, top_a = read_layout(first, top_name)
    layout_b, top_b = read_layout(second, top_name)
    dbu = layout_a.dbu
    store = db.DeepShapeStore()
    rows = {}
    for key in keys:
        regions = []
        for layout, top in ((layout_a, top_a), (layout_b, top_b)):
            index = layout.find_layer(key[0], key[1])
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        difference.flatten()
        difference.merge()
        boxes = sorted((polygon.bbox() for polygon in difference.each()), key=lambda box: (box.left, box.bottom))
        rows[key] = {"area_um2": difference.area() * dbu * dbu,
                     "boxes": [(box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu) for box in boxes]}
    return rows


def own_labels(cell, index):
    return {(shape.text.string, shape.text.x, shape.text.y) for shape in cell.shapes(index).each(db.Shapes.STexts)}


def label_differences(first, second, keys):
    """Labels that differ, by layer, each cell with its own labels: the
    places of the cells are compared by their shapes."""
    (layout_a, _), (layout_b, _) = first, second
    counts = dict.fromkeys(keys, 0)
    names = {cell.name for cell in layout_a.each_cell()} | {cell.name for cell in layout_b.each_cell()}
    for name in sorted(names):
        cell_a, cell_b = layout_a.cell(name), layout_b.cell(name)
        for key in keys:
            found = []
            for layout, cell in ((layout_a, cell_a), (layout_b, cell_b)):
                index = layout.find_layer(key[0], key[1])
                found.append(own_labels(cell, index) if cell is not None and index is not None else set())
            counts[key] += len(found[0] ^ found[1])
    return counts


def compare(first_path, second_path, top_name, workers):
    first = read_layout(first_path, top_name)
    second = read_layout(second_path, top_name)
    if first[1].name != second[1].name:
        raise XorError(f"top cells differ: {first[1].name} and {second[1].name}")
    if abs(first[0].dbu - second[0].dbu) > 1e-12:
        raise XorError(f"database units differ: {first[0].dbu} and {second[0].dbu}")
    keys = sorted(layer_keys(first[0]) | layer_keys(second[0]))
    labels = label_differences(first, second, keys)

    # Layers go to the workers in turn; each worker reads both layouts.
    tasks = [(first_path, second_path, top_name, keys[start::workers]) for start in range(workers)]
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        results = {}
        for part in pool.map(xor_layers, tasks):
            results.update(part)
    return [{"key": key, "labels": labels[key], **results[key]} for key in keys], first[1].name


def report_lines(rows, boxes, allow_metal_only):
    lines = [f"{'layer':22s} {'xor area um2':>14s} {'regions':>8s} {'labels':>7s}"]
    for row in rows:
        if not row["boxes"] and not row["labels"]:
            continue
        kind = "  not metal or via" if allow_metal_only and row["key"] not in METAL_LAYERS else ""
        lines.append(f"{layer_name(row['key']):22s} {row['area_um2']:14.4f} {len(row['boxes']):8d} {row['labels']:7d}{kind}")
        for left, bottom, right, top in row["boxes"][:boxes]:
            lines.append(f"    ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f})")
        if len(row["boxes"]) > boxes:
            lines.append(f"    and {len(row['boxes']) - boxes} more regions")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="reference GDS")
    parser.add_argument("second", help="GDS compared with it")
    parser.add_argument("--top", help="top cell of both (default: the one top cell of each)")
    parser.add_argument("--allow-metal-only", action="store_true",
                        help="pass differences on the metal and via layers, fail any other")
    parser.add_argument("--require-change", action="store_true", help="fail when the layouts do not differ at all")
    parser.add_argument("--workers", type=int, default=4, help="processes, each with a share of the layers")
    parser.add_argument("--boxes", type=int, default=10, help="regions listed for each layer")
    parser.add_argument("--report", type=Path, help="file that also gets the report")
    args = parser.parse_args()

    try:
        rows, top = compare(args.first, args.second, args.top, max(1, args.workers))
    except XorError as error:
        print(f"gds_xor: FAIL {error}")
        return 1

    differing = [row for row in rows if row["boxes"] or row["labels"]]
    lines = [f"gds_xor: {args.first} against {args.second}, top cell {top}, {len(rows)} layers"]
    lines += report_lines(rows, args.boxes, args.allow_metal_only)
    outside = [row for row in differing if row["key"] not in METAL_LAYERS]
    if args.allow_metal_only and outside:
        names = ", ".join(layer_name(row["key"]) for row in outside)
        lines.append(f"FAIL {len(outside)} layers other than metal and via differ: {names}")
    elif not args.allow_metal_only and differing:
        lines.append(f"FAIL {len(differing)} layers differ")
    elif args.require_change and not differing:
        lines.append("FAIL the layouts do not differ on any layer")
    elif differing:
        lines.append(f"PASS {len(differing)} layers differ, all of them metal or via")
    else:
        lines.append("PASS no layer differs")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    return 1 if lines[-1].startswith("FAIL") else 0


if __name__ == "__main__":
    sys.exit(main())
