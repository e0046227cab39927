"""Compares two GDS files layer by layer and lists the layers whose shapes differ.

Run with klayout -zz -r scripts/gds_layer_diff.py -rd a=BASE.gds -rd b=CHANGED.gds
[-rd top=wdu] [-rd allowed="20/0 21/0 ..."]. Each layer of either file is
merged and XORed across the whole top cell, in deep mode so that shared cells
are compared once. It prints a line for each layer, 'gds layers:' lines with
the changed and unchanged layers, and fails if a layer is in one file only,
the files have no layer, or, with 'allowed', a layer outside that list
changed.
"""

import sys

import klayout.db as db

a_path = globals().get("a")
b_path = globals().get("b")
top_name = globals().get("top", "wdu")
allowed = globals().get("allowed")
if not a_path or not b_path:
    sys.exit("gds layers: FAIL, give -rd a=BASE.gds -rd b=CHANGED.gds")


def load(path):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top_name)
    if cell is None:
        sys.exit(f"gds layers: FAIL, {path} has no cell {top_name}")
    layers = {(info.layer, info.datatype): index for index, info in
              ((i, layout.get_info(i)) for i in layout.layer_indexes())}
    return layout, cell, layers


layout_a, cell_a, layers_a = load(a_path)
layout_b, cell_b, layers_b = load(b_path)
if not layers_a or not layers_b:
    sys.exit("gds layers: FAIL, a file has no layer")
only = sorted(set(layers_a) ^ set(layers_b))
store = db.DeepShapeStore()
changed = []
same = []
for key in sorted(set(layers_a) & set(layers_b)):
    region_a = db.Region(cell_a.begin_shapes_rec(layers_a[key]), store)
    region_b = db.Region(cell_b.begin_shapes_rec(layers_b[key]), store)
    difference = region_a ^ region_b
    count = difference.count()
    area = difference.area() * layout_a.dbu * layout_a.dbu
    print(f"gds layer {key[0]}/{key[1]}: {count} differing shapes, {area:.4f} um2")
    (changed if count else same).append(f"{key[0]}/{key[1]}")
for key in only:
    print(f"gds layer {key[0]}/{key[1]}: in one file only")
print(f"gds layers: changed {' '.join(changed) or 'none'}")
print(f"gds layers: unchanged {' '.join(same) or 'none'}")
if only:
    sys.exit(f"gds layers: FAIL, {len(only)} layers in one file only")
if allowed is not None:
    outside = [key for key in changed if key not in allowed.split()]
    if outside:
        sys.exit(f"gds layers: FAIL, {' '.join(outside)} changed, outside {allowed}")
    print(f"gds layers: PASS, only metal and via layers changed")
