"""TopMetal2 and its via belong to the chip: no shape of the block may use them."""

import argparse
import sys

import klayout.db as db


def chip_layers(map_path, names):
    """GDS layer numbers of the named layers in the PDK's stream map."""
    numbers = {}
    with open(map_path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) < 4 or fields[0].startswith("#"):
                continue
            name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
            if name in names:
                numbers.setdefault(name, set()).add(int(fields[2]))
    missing = [name for name in names if name not in numbers]
    if missing:
        raise SystemExit(f"topmetal2: FAIL, {', '.join(missing)} not in {map_path}")
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--layers", nargs="+", default=["TopMetal2", "TopVia2"])
    arguments = parser.parse_args()
    numbers = chip_layers(arguments.map, arguments.layers)

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"topmetal2: FAIL, {arguments.gds} can't be read: {error}")
        return 1
    top = layout.cell(arguments.top)
    if top is None:
        print(f"topmetal2: FAIL, {arguments.gds} has no cell {arguments.top}")
        return 1

    # shapes in the whole hierarchy below the top cell, on any datatype
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = next((name for name, layers in numbers.items() if info.layer in layers), None)
        if name is None:
            continue
        shapes = top.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            if count < 5:
                box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
                print(f"  {name} ({info.layer}/{info.datatype}) in {shapes.cell().name} at {box}")
            count += 1
            shapes.next()
        if count > 5:
            print(f"  {name} ({info.layer}/{info.datatype}): {count - 5} more shapes")
        found += count

    layers = ", ".join(f"{name} ({'/'.join(map(str, sorted(layers)))})" for name, layers in numbers.items())
    if found:
        print(f"topmetal2: FAIL, {found} shape{'s' if found > 1 else ''} on {layers} in {arguments.top}")
        return 1
    print(f"topmetal2: pass, no shape on {layers} in {arguments.top} of {arguments.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
