#!/usr/bin/env python3
"""Fails when a GDS holds any shape on the layers that the seven-layer stack removes."""
import os
import re
import sys

import klayout.db as db

REMOVED = ("M8", "M9", "V7", "V8")


# Layer numbers from the kit's own layer map, so that every datatype of a removed layer
# counts (drawing, pin, label and any other)
def removed_layer_numbers():
    technology = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")
    with open(technology) as source:
        entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", source.read())
    numbers = {}
    for name, layer, _ in entries:
        if name.split(".")[0] in REMOVED:
            numbers.setdefault(name.split(".")[0], set()).add(int(layer))
    missing = [name for name in REMOVED if name not in numbers]
    if missing:
        sys.exit(f"gds: the kit's layer map has no {', '.join(missing)}")
    return numbers


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_layers.py FILE.gds")
    path = sys.argv[1]
    if not os.path.isfile(path):
        print(f"gds: no file {path}")
        sys.exit(2)
    numbers = removed_layer_numbers()

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if not tops:
        print(f"gds: {path} has no top cell")
        sys.exit(2)

    # Shapes as drawn in every cell under a top cell, each counted once however often
    # its cell is placed
    cells = set()
    for top in tops:
        cells.add(top.cell_index())
        cells.update(top.called_cells())
    counts = {}
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        drawn = sum(layout.cell(cell).shapes(index).size() for cell in cells)
        total += drawn
        for name, layers in numbers.items():
            if info.layer in layers and drawn:
                counts[f"{name} {info.layer}/{info.datatype}"] = drawn
    if total == 0:
        print(f"gds: {path} holds no shapes")
        sys.exit(2)

    upper = sum(counts.values())
    layer_list = ", ".join(f"{name} {sorted(layers)}" for name, layers in numbers.items())
    print(f"gds: {total} shapes under {', '.join(top.name for top in tops)}; removed layers by number: {layer_list}")
    for key, found in sorted(counts.items()):
        print(f"gds: {found} shapes on {key}")
    print(f"FIGURE gds_upper_layer_shapes {upper}")
    if upper:
        print(f"gds: FAIL, {upper} shapes on {', '.join(REMOVED)} ({path})")
        sys.exit(1)
    print(f"gds: PASS, no shape on {', '.join(REMOVED)} ({path})")


if __name__ == "__main__":
    main()
