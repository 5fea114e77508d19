"""GDS layers that differ between two layouts of one design, by XOR of every layer and datatype"""

import argparse
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds-xor: {path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    before, before_top = load(arguments.before)
    after, after_top = load(arguments.after)
    if before.dbu != after.dbu:
        sys.exit(f"gds-xor: database units differ ({before.dbu} and {after.dbu})")

    layers = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    print("gds-xor: layer/datatype, shapes before, shapes after, XOR area (um2)")
    differing = []
    for layer, datatype in layers:
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
                continue
            regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        counts = [region.count() for region in regions]
        print(f"gds-xor: {layer}/{datatype} {counts[0]} {counts[1]} {area:.4f}")
        if not difference.is_empty():
            differing.append(f"{layer}/{datatype}")
    print(f"FIGURE gds_layers_compared {len(layers)}")
    print(f"FIGURE gds_layers_differing {len(differing)}")
    print("gds-xor: differing layers " + (" ".join(differing) if differing else "none"))


if __name__ == "__main__":
    main()
