#!/usr/bin/env python3
"""Compares two streams of one block layer by layer: which layers changed, and whether any cell was placed
otherwise.

The top cell's own shapes (the routing) are compared per layer, and so are its instances: a via is streamed as a
cell that holds metal and via layers alone, and counts for those layers; any other instance is a placed cell and
must stay. Exits 1 if a cell placement or a layer outside the allowed ones changed, or if a stream can't be read.
"""
import argparse
import sys
from collections import Counter

import klayout.db as kdb


def layer_names(path):
    names = {}
    if path:
        for line in open(path):
            words = line.split()
            if len(words) >= 4 and not line.startswith("#") and words[0] not in ("NAME", "COMP", "DIEAREA"):
                names.setdefault(int(words[2]), words[0])
    return names


class Stream:
    def __init__(self, path, names):
        self.layout = kdb.Layout()
        self.layout.read(path)
        self.top = self.layout.top_cell()
        self.names = names
        self.cell_layers = {}

    def name(self, index):
        info = self.layout.get_info(index)
        return self.names.get(info.layer, str(info.layer))

    def layers_of(self, cell_index):
        if cell_index not in self.cell_layers:
            cell = self.layout.cell(cell_index)
            self.cell_layers[cell_index] = {self.name(i) for i in self.layout.layer_indexes()
                                            if not cell.begin_shapes_rec(i).at_end()}
        return self.cell_layers[cell_index]

    def shapes(self):
        found = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            found[(self.name(index), info.datatype)] = Counter(str(shape) for shape in self.top.shapes(index).each())
        return found

    def instances(self):
        return Counter((self.layout.cell(inst.cell_index).name, str(inst.trans), inst.cell_index)
                       for inst in self.top.each_inst())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", help="the kit's stream map: name, type, layer, datatype")
    parser.add_argument("--allowed", nargs="*", default=[], help="layer names that may change")
    args = parser.parse_args()

    names = layer_names(args.names)
    allowed = set(args.allowed)
    before = Stream(args.before, names)
    after = Stream(args.after, names)

    changed = Counter()
    shapes_before = before.shapes()
    shapes_after = after.shapes()
    for key in sorted(set(shapes_before) | set(shapes_after)):
        difference = (shapes_before.get(key, Counter()) - shapes_after.get(key, Counter())) + \
                     (shapes_after.get(key, Counter()) - shapes_before.get(key, Counter()))
        if difference:
            changed[key[0]] += sum(difference.values())

    placed = 0
    inst_before = Counter((c, t) for c, t, _ in before.instances().elements())
    inst_after = Counter((c, t) for c, t, _ in after.instances().elements())
    kinds = {}
    for stream in (before, after):
        for inst in stream.top.each_inst():
            kinds.setdefault(stream.layout.cell(inst.cell_index).name, stream.layers_of(inst.cell_index))
    for key, count in ((inst_before - inst_after) + (inst_after - inst_before)).items():
        layers = kinds[key[0]]
        if layers and layers <= allowed:
            for layer in layers:
                changed[layer] += count
        else:
            placed += count

    for layer, count in sorted(changed.items()):
        print(f"layer {layer}: {count} shapes or vias differ")
    print(f"layers changed: {' '.join(sorted(changed)) if changed else 'none'}")
    print(f"cell placements in the top cell, vias aside: {placed} differ")
    outside = sorted(set(changed) - allowed)
    if placed or outside:
        print(f"FAIL gds layers: {placed} cell placements differ; changed outside the allowed layers: "
              f"{' '.join(outside) or 'none'}")
        return 1
    print("PASS gds layers: every cell placed as before; only allowed layers changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
