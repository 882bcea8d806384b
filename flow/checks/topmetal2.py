# ------------------------------------------------------------------
# topmetal2.py    no TopMetal2 shape in the macro GDS
# ------------------------------------------------------------------

import os
import sys

import klayout.db as kdb


def fail(message):
    print(f"FAIL  TopMetal2 in GDS: {message}")
    sys.exit(1)


def topmetal2_layers(map_path):
    layers = set()
    with open(map_path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            name = fields[1] if fields[0] == "NAME" else fields[0]
            if name.split("/")[0] != "TopMetal2":
                continue
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                fail(f"cannot run: line {number} of {map_path} is not understood: {line.strip()}")
            layers.add(int(fields[2]))
    if not layers:
        fail(f"cannot run: {map_path} maps no TopMetal2 layer")
    return layers


def main():
    if len(sys.argv) != 3:
        fail("cannot run: usage topmetal2.py LAYER_MAP GDS")
    map_path, gds_path = sys.argv[1:]
    for path, what in ((map_path, "layer map"), (gds_path, "GDS")):
        if not os.path.isfile(path):
            fail(f"cannot run: {what} '{path}' does not exist")

    numbers = topmetal2_layers(map_path)
    layout = kdb.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"cannot run: {gds_path} has {len(tops)} top cells")

    # Every datatype on the layer counts: drawing, pin, label, fill
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = tops[0].begin_shapes_rec(index)
        count = 0
        first = None
        while not shapes.at_end():
            if first is None:
                first = shapes.shape().bbox().transformed(shapes.trans())
            count += 1
            shapes.next()
        if count:
            found[f"{info.layer}/{info.datatype}"] = (count, first)

    layers = ", ".join(str(number) for number in sorted(numbers))
    if found:
        detail = ", ".join(f"{count} on {key} (first at {first.to_dtype(layout.dbu)})"
                           for key, (count, first) in sorted(found.items()))
        print(f"FAIL  TopMetal2 in GDS: {detail} in {tops[0].name} of {gds_path}")
        sys.exit(1)
    print(f"PASS  TopMetal2 in GDS: no shape on layer {layers} in {tops[0].name} of {gds_path}")


main()
