"""Routed length of every signal net on each layer, and its via count.

Run as: openroad -python -exit flow/net_layer_lengths.py DATABASE OUTPUT
(arguments through the environment LENGTHS_DB and LENGTHS_OUT). Each output
line is a net name followed by LAYER=MICRONS fields and via=COUNT. The lengths
feed flow/fit_layer_rc.py.
"""

import collections
import os
import sys

import odb

database_path = os.environ.get("LENGTHS_DB")
output_path = os.environ.get("LENGTHS_OUT")
if not database_path or not output_path:
    sys.exit("net_layer_lengths: set LENGTHS_DB and LENGTHS_OUT")
database = odb.dbDatabase.create()
if odb.read_db(database, database_path) is None:
    sys.exit(f"net_layer_lengths: cannot read {database_path}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

routed = 0
with open(output_path, "w") as output:
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        lengths = collections.Counter()
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    lengths["via"] += 1
                else:
                    lengths[path_shape.layer.getName()] += max(shape.getDX(), shape.getDY()) / dbu
        fields = " ".join(f"{key}={value:.2f}" for key, value in sorted(lengths.items()))
        output.write(f"{net.getName()} {fields}\n")
        routed += 1
if routed == 0:
    sys.exit(f"net_layer_lengths: {database_path} has no routed signal net")
print(f"net_layer_lengths: {routed} routed nets written to {output_path}")
