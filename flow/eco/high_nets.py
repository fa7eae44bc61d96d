"""Nets whose routed wire reaches above a given layer.

Usage (OpenROAD's Python):
  openroad -python -exit high_nets.py IN.odb TOP_LAYER OUT.txt
"""
import sys

import odb

from hold_wires import wire_shapes

path, top_name, out_path = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
top = db.getTech().findLayer(top_name).getRoutingLevel()

# List each signal net with a segment or via above the top layer
names = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    for path_shape in wire_shapes(wire):
        shape = path_shape.shape
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            level = via.getTopLayer().getRoutingLevel()
        else:
            level = shape.getTechLayer().getRoutingLevel()
        if level > top:
            names.append(net.getName())
            break
with open(out_path, "w") as stream:
    stream.write("".join(name + "\n" for name in sorted(names)))
print(f"high_nets: {len(names)} nets reach above {top_name}", flush=True)
