"""Bad GDS: a tiny block whose strap cell holds one TopMetal2 rectangle. check_topmetal2 must reject it."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# drawing layers from the PDK's stream map
drawing = {}
with open(arguments.map) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) == 4 and fields[1].startswith("NET"):
            drawing[fields[0]] = (int(fields[2]), int(fields[3]))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(arguments.top)
strap = layout.create_cell("strap")
top.shapes(layout.layer(*drawing["Metal5"])).insert(db.DBox(0, 0, 100, 50))
strap.shapes(layout.layer(*drawing["TopMetal2"])).insert(db.DBox(0, 0, 10, 60))
top.insert(db.DCellInstArray(strap.cell_index(), db.DTrans(db.DVector(40, -5))))
layout.write(arguments.out)
