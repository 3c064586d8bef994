#!/usr/bin/env python3
"""Sites of the spare cell groups on a placed layout.

Reads the table that the flow writes after global placement (one line a
cell: name, kind, x, y in um, clock net) and the core and macro boxes, and
writes one line a group: number, site x and y, and the register whose
clock net the group's flop joins, with that register's place.

The sites are chosen first as a cover: greedily, the candidate that reaches
the most logic cells not yet reached, until every logic cell has a site
within the cover radius. The radius leaves room for the group's own extent
under the 250 um that the plan allows between a logic cell and a complete
group. Further groups then follow the density of the logic: each goes where
the most cells stand around a site with the fewest groups already near.
"""

import argparse
import sys

import numpy as np


def read_table(path):
    cells, registers, boxes = [], [], {"core": None, "macro": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "core":
                    boxes["core"] = tuple(float(v) for v in fields[1:5])
                elif kind == "macro":
                    boxes["macro"].append(tuple(float(v) for v in fields[2:6]))
                elif kind == "cell":
                    cells.append((fields[1], float(fields[2]), float(fields[3])))
                elif kind == "register":
                    registers.append((fields[1], float(fields[2]), float(fields[3]), fields[4]))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                sys.exit(f"spare_sites: {path}:{number}: unreadable line: {line.rstrip()}")
    if boxes["core"] is None or not cells or not registers:
        sys.exit(f"spare_sites: {path}: no core box, cells or registers")
    return cells, registers, boxes


def candidates(core, macros, pitch, halo):
    x0, y0, x1, y1 = core
    xs = np.arange(x0 + pitch / 2, x1, pitch)
    ys = np.arange(y0 + pitch / 2, y1, pitch)
    grid = np.array([(x, y) for x in xs for y in ys])
    keep = np.ones(len(grid), dtype=bool)
    for mx0, my0, mx1, my1 in macros:
        inside = ((grid[:, 0] > mx0 - halo) & (grid[:, 0] < mx1 + halo)
                  & (grid[:, 1] > my0 - halo) & (grid[:, 1] < my1 + halo))
        keep &= ~inside
    return grid[keep]


def inside_macro(point, macros, halo):
    x, y = point
    return any(x0 - halo < x < x1 + halo and y0 - halo < y < y1 + halo for x0, y0, x1, y1 in macros)


def manhattan(points, sites):
    points = np.asarray(points, dtype=np.float32)
    sites = np.asarray(sites, dtype=np.float32)
    return (np.abs(points[:, None, 0] - sites[None, :, 0])
            + np.abs(points[:, None, 1] - sites[None, :, 1]))


def chunked(function, rows, *args, size=2048):
    return np.concatenate([function(rows[i:i + size], *args) for i in range(0, len(rows), size)])


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("table")
    parser.add_argument("sites")
    parser.add_argument("--radius", type=float, default=221.0, help="cover radius, um")
    parser.add_argument("--extra", type=int, default=2, help="groups by density beyond the cover")
    parser.add_argument("--max-groups", type=int, default=52)
    parser.add_argument("--pitch", type=float, default=10.0, help="candidate grid, um")
    parser.add_argument("--bin", type=float, default=5.0, help="cell bins, um")
    parser.add_argument("--halo", type=float, default=5.0, help="distance kept from macros, um")
    parser.add_argument("--leaf", type=float, default=40.0,
                        help="farthest register whose side the flop takes, um")
    parser.add_argument("--isolated", type=float, default=0.5,
                        help="weight of a site with no register within 20 um")
    parser.add_argument("--root", nargs="*", default=["core_clk", "axil_clk"],
                        help="clock nets of the ports, which no gate holds")
    parser.add_argument("--margin", type=float, default=80.0,
                        help="free core within this distance of the placed logic is covered too, um")
    parser.add_argument("--rarity", type=int, default=1, help="weigh bins by how few candidates reach them")
    parser.add_argument("--near", type=float, default=150.0, help="reach of a density group, um")
    args = parser.parse_args()

    cells, registers, boxes = read_table(args.table)
    points = np.array([(x, y) for _, x, y in cells], dtype=np.float32)
    regs = np.array([(x, y) for _, x, y, _ in registers], dtype=np.float32)
    grid = candidates(boxes["core"], boxes["macro"], args.pitch, args.halo).astype(np.float32)

    # Each candidate's flop stands beside the nearest register where one is
    # within reach, and at the site itself where none is.
    # A register behind a clock gate is preferred where one is within reach,
    # since its clock toggles only while its unit works.
    to_regs = chunked(manhattan, grid, regs)
    nearest = np.argmin(to_regs, axis=1)
    reg_distance = to_regs[np.arange(len(grid)), nearest]
    gated = np.array([net not in args.root for _, _, _, net in registers])
    if gated.any():
        to_gated = np.where(gated[None, :], to_regs, np.inf)
        nearest_gated = np.argmin(to_gated, axis=1)
        gated_distance = to_gated[np.arange(len(grid)), nearest_gated]
        take = gated_distance <= args.leaf
        nearest = np.where(take, nearest_gated, nearest)
        reg_distance = np.where(take, gated_distance, reg_distance)
        del to_gated
    del to_regs
    beside = reg_distance <= args.leaf
    flop = np.where(beside[:, None], regs[nearest], grid)

    # Cells in bins; a bin is reached by a candidate whose site and flop are
    # both within the radius, less the bin's own error.
    bins = {}
    for index, (x, y) in enumerate(points):
        bins.setdefault((round(x / args.bin), round(y / args.bin)), []).append(index)
    keys = list(bins)
    centres = np.array([(k[0] * args.bin, k[1] * args.bin) for k in keys], dtype=np.float32)
    # The free core near the logic counts as well, where the trees and
    # repair add cells after this placement.
    x0, y0, x1, y1 = boxes["core"]
    step = 2 * args.bin
    area = np.array([(x, y) for x in np.arange(x0 + step / 2, x1, step)
                     for y in np.arange(y0 + step / 2, y1, step)], dtype=np.float32)
    area = area[[not inside_macro(point, boxes["macro"], 0.0) for point in area]]
    area = area[chunked(lambda rows: manhattan(rows, centres).min(axis=1), area) <= args.margin]
    centres = np.concatenate([centres, area])
    keys = keys + [("free", index) for index in range(len(area))]
    limit = args.radius - args.bin / 2
    reach = np.concatenate([(manhattan(centres[i:i + 2048], grid) <= limit)
                            & (manhattan(centres[i:i + 2048], flop) <= limit)
                            for i in range(0, len(centres), 2048)])

    # cover: greedy on bins reached, a site without a register near weighed down
    weight = np.where(reg_distance <= 20.0, 1.0, args.isolated)
    # A bin that few candidates reach counts for more, so the greedy choice
    # settles the hard places first.
    rarity = (1.0 / np.maximum(reach.sum(axis=1), 1)).astype(np.float32) if args.rarity else \
        np.ones(len(keys), dtype=np.float32)
    chosen = []
    open_bins = np.ones(len(keys), dtype=bool)
    while open_bins.any():
        gain = (reach[open_bins] * rarity[open_bins, None]).sum(axis=0) * weight
        best = int(np.argmax(gain))
        if gain[best] == 0:
            sys.exit(f"spare_sites: {int(open_bins.sum())} bins that no candidate site reaches, such as {centres[open_bins][0]}")
        chosen.append(best)
        open_bins &= ~reach[:, best]
    # sites that the others make redundant, the farthest from a register first
    pruned = True
    while pruned:
        pruned = False
        for site in sorted(chosen, key=lambda c: -reg_distance[c]):
            others = [c for c in chosen if c != site]
            if reach[:, others].any(axis=1).all():
                chosen = others
                pruned = True
                break
    cover = len(chosen)
    if cover > args.max_groups:
        sys.exit(f"spare_sites: the cover needs {cover} groups, over {args.max_groups}")

    # density: most cells near, fewest groups near, as far as the ceiling
    # on groups allows
    cells_near = (manhattan(centres, grid) <= args.near).T.astype(np.float32) @ np.array(
        [len(bins.get(k, ())) for k in keys], dtype=np.float32)
    while len(chosen) < min(cover + args.extra, args.max_groups):
        groups_near = (manhattan(grid, grid[chosen]) <= args.near).sum(axis=1)
        chosen.append(int(np.argmax(cells_near * weight / (1.0 + groups_near) ** 2)))

    # A flop with no register near moves from its site toward the nearest
    # register as far as the cells that only its group reaches allow, so
    # that its leaf wire is short while the group stays complete for them.
    flops = {site: flop[site].copy() for site in chosen}
    for site in chosen:
        if beside[site]:
            continue
        others = [c for c in chosen if c != site]
        own = ~(reach[:, others].any(axis=1)) if others else np.ones(len(keys), dtype=bool)
        own &= reach[:, site]
        start, target = grid[site], regs[nearest[site]]
        for step in np.arange(0.95, 0.0, -0.05):
            place = start + step * (target - start)
            if inside_macro(place, boxes["macro"], args.halo):
                continue
            if own.any() and manhattan(centres[own], place[None, :]).max() > limit:
                continue
            flops[site] = place
            break

    worst = chunked(lambda rows: manhattan(rows, grid[chosen]).min(axis=1), points)
    worst_cell = int(np.argmax(worst))
    with open(args.sites, "w") as handle:
        for group, site in enumerate(chosen):
            name, rx, ry, net = registers[nearest[site]]
            fx, fy = flops[site]
            handle.write(f"{group:02d} {grid[site][0]:.2f} {grid[site][1]:.2f} {fx:.2f} {fy:.2f} "
                         f"{name} {reg_distance[site]:.1f} {net}\n")
    isolated = int((reg_distance[chosen] > 20.0).sum())
    leaf = sum(float(np.abs(flops[c] - regs[nearest[c]]).sum()) for c in chosen if not beside[c])
    print(f"spare_sites: {int((~beside[chosen]).sum())} flops stand away from a register, "
          f"{leaf:.0f} um from their registers in all")
    print(f"spare_sites: {cover} groups cover {len(cells)} cells within {args.radius:.0f} um, "
          f"{len(chosen) - cover} more by density; {isolated} flops with no register within 20 um; "
          f"worst site distance {worst[worst_cell]:.1f} um from {cells[worst_cell][0]}")


if __name__ == "__main__":
    main()
