#!/usr/bin/env python3
"""Masks that change between two merged GDS files of one level, layer by layer."""
import argparse
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--layers", required=True, help="the platform's KLayout layer properties (.lyp), for names")
parser.add_argument("--out", help="table of the layers, written as text")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

# Name the layers from the layer properties
names = {}
for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]+?)\s*</name>", open(args.layers).read()):
    names[(int(match.group(1)), int(match.group(2)))] = match.group(3)


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


start = time.time()
base = load(args.base)
changed = load(args.changed)
base_top = base.top_cell()
changed_top = changed.top_cell()
print(f"read {args.base} ({base_top.name}) and {args.changed} ({changed_top.name}) in {time.time() - start:.0f} s")
if base_top.name != changed_top.name or base.dbu != changed.dbu:
    print(f"FAIL top cells or units differ: {base_top.name} {base.dbu}, {changed_top.name} {changed.dbu}")
    sys.exit(1)


# Compare the cell instances of the top, vias aside, by cell and placement
def placements(top):
    found = {}
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("VIA_"):
            continue
        key = (name, str(inst.trans))
        found[key] = found.get(key, 0) + 1
    return found


base_cells = placements(base_top)
changed_cells = placements(changed_top)
moved = sum(abs(base_cells.get(key, 0) - changed_cells.get(key, 0)) for key in set(base_cells) | set(changed_cells))
print(f"cell instances: {sum(base_cells.values())} and {sum(changed_cells.values())}, {moved} differ in cell or place")

# XOR of each layer, flat, in a deep shape store that keeps the hierarchy
layers = sorted({(info.layer, info.datatype) for layout in (base, changed) for info in
                 [layout.get_info(index) for index in layout.layer_indexes()]})
store = db.DeepShapeStore()
store.threads = args.threads
rows = []
for layer, datatype in layers:
    regions = []
    for layout, top in ((base, base_top), (changed, changed_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = (regions[0] ^ regions[1]).merged()
    count = difference.count()
    area = difference.area() * base.dbu * base.dbu
    rows.append((layer, datatype, names.get((layer, datatype), ""), count, area))
    print(f"  {layer:3d}/{datatype:<3d} {names.get((layer, datatype), ''):24s} {count:8d} shapes differ, {area:10.3f} um2")

changed_layers = [row for row in rows if row[3]]
lines = ["Layer    Name                      Differing shapes   Area (um2)",
         "-------  ------------------------  -----------------  ----------"]
for layer, datatype, name, count, area in rows:
    lines.append(f"{layer:3d}/{datatype:<3d}  {name:24s}  {count:17d}  {area:10.3f}")
lines.append(f"Cell instances of the top, vias aside: {sum(base_cells.values())} and {sum(changed_cells.values())}, "
             f"{moved} differ in cell or place")
lines.append(f"Layers that change: {', '.join(row[2] or f'{row[0]}/{row[1]}' for row in changed_layers) or 'none'}")
if args.out:
    with open(args.out, "w") as handle:
        handle.write(f"# Masks of {args.changed} against {args.base}, written by scripts/compare_masks.py\n")
        handle.write("\n".join(lines) + "\n")
print("\n".join(lines[-2:]))
print(f"done in {time.time() - start:.0f} s")
