#!/usr/bin/env python3
# Small layouts for the density check

import argparse

import klayout.db as kdb

DIE = (3130.0, 2408.0)
BOUNDARY = (189, 4)
METALS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0),
          "Metal5": (67, 0), "TopMetal1": (126, 0)}


def box(layout, cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(kdb.DBox(left, bottom, right, top))


parser = argparse.ArgumentParser()
parser.add_argument("--good", required=True)
parser.add_argument("--dense", required=True)
parser.add_argument("--bare", required=True)
args = parser.parse_args()

for path, fault in ((args.good, None), (args.dense, "dense"), (args.bare, "bare")):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("proustite_cpe")
    box(layout, top, BOUNDARY, 0, 0, *DIE)

    # Draw straps 4 um wide at a 20 um pitch on every metal, a fifth of the area
    strap = layout.create_cell("strap")
    for name, layer in METALS.items():
        if fault == "bare" and name == "Metal4":
            continue
        box(layout, strap, layer, 0, 0, 4, DIE[1])
    top.insert(kdb.DCellInstArray(strap.cell_index(), kdb.DTrans(), kdb.DVector(20, 0), kdb.DVector(0, 0),
                                  int(DIE[0] // 20), 1))

    # Cover the south-west window with solid Metal3
    if fault == "dense":
        box(layout, top, METALS["Metal3"], 0, 0, 800, 800)
    layout.write(path)
    print(f"density_gds: wrote {path}{', ' + fault if fault else ''}")
