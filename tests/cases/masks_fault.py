#!/usr/bin/env python3
"""Copy of a released GDS with one cell instance of the top moved by a site, one shape added on M3, or one M3
square below the layer's width and area."""

import argparse
import re
import sys

import klayout.db as db

SITE_WIDTH_UM = 0.054
M3 = (30, 0)

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("out")
parser.add_argument("--top", required=True)
parser.add_argument("--fault", required=True, choices=["moved", "m3", "narrow"])
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.source} has no cell {args.top}")

# the logic cell whose name sorts first, which the GDS writer keeps as property 1
if args.fault == "moved":
    named = []
    for instance in top.each_inst():
        name = instance.property(1)
        if name is not None and not re.match(r"(VIA|FILLER|TAPCELL|DECAP)", instance.cell.name):
            named.append((str(name), instance))
    if not named:
        sys.exit(f"{args.top} has no named instance")
    name, instance = min(named, key=lambda entry: entry[0])
    before = instance.trans
    instance.transform(db.Trans(round(SITE_WIDTH_UM / layout.dbu), 0))
    print(f"moved {name} ({instance.cell.name}) from {before} to {instance.trans}")

# a 72 nm by 1 um wire near the lower left corner of the top, or a 12 nm square beside it, below
# the kit's 18 nm width and 504 nm2 area of M3
else:
    layer = layout.find_layer(*M3)
    if layer is None:
        sys.exit(f"{args.source} has no layer {M3[0]}/{M3[1]}")
    box = db.DBox(1.0, 1.0, 1.072, 2.0) if args.fault == "m3" else db.DBox(2.0, 3.0, 2.012, 3.012)
    top.shapes(layer).insert(box)
    print(f"added {box} um on {M3[0]}/{M3[1]} in {args.top}")

layout.write(args.out)
