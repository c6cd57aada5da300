#!/usr/bin/env python3
"""Base layer comparison of two GDS files"""

import sys
import time

import klayout.db as db

TOP = "mwf_engine"

# Metal, via and top metal layers of the kit, which a metal-only change may alter
BACK_END = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"compare_base_layers: {path} has no cell {TOP}")
    return layout, top


def main(argv):
    if len(argv) != 3:
        sys.exit("usage: compare_base_layers.py BEFORE.gds AFTER.gds")
    start = time.time()
    before, after = (load(path) for path in argv[1:])

    # List the base layers of both files
    layers = set()
    for layout, _ in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in BACK_END:
                layers.add((info.layer, info.datatype))
    if not layers:
        sys.exit("compare_base_layers: no base layer found")
    print(f"compare_base_layers: {len(layers)} base layers in {argv[1]} and {argv[2]}", flush=True)

    # Compare each layer flat, shape by shape
    store = db.DeepShapeStore()
    differing = 0
    for layer, datatype in sorted(layers):
        regions = []
        for layout, top in (before, after):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        shapes = [region.count() for region in regions]
        status = "same" if count == 0 else "DIFFERS"
        print(f"compare_base_layers: layer {layer}/{datatype}: {shapes[0]} and {shapes[1]} shapes, "
              f"{count} differing areas, {status}", flush=True)
        if count:
            differing += 1
            box = difference.bbox()
            print(f"compare_base_layers:   first difference within {box}")
    print(f"compare_base_layers: {differing} of {len(layers)} base layers differ ({time.time() - start:.0f} s)")
    print("BASE LAYERS SAME" if differing == 0 else "BASE LAYERS DIFFER")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
