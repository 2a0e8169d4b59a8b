#!/usr/bin/env python3
# Small layouts for the TopMetal2 check

import argparse

import klayout.db as kdb

DIE = (3020.0, 2325.0)
METAL1 = (8, 0)
METAL3 = (30, 0)
TOPMETAL1 = (126, 0)
TOPMETAL2 = (134, 0)
BOUNDARY = (189, 4)


def box(layout, cell, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(kdb.DBox(left, bottom, right, top))


parser = argparse.ArgumentParser()
parser.add_argument("--good", required=True)
parser.add_argument("--bad", required=True)
args = parser.parse_args()

for path, faulty in ((args.good, False), (args.bad, True)):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("proustite_cpe")
    leaf = layout.create_cell("leaf")

    # Draw a die, a strap, a placed cell and a wire that abuts the keep-out's west edge
    box(layout, top, BOUNDARY, 0, 0, *DIE)
    box(layout, top, TOPMETAL1, 100, 10, 110, 1850)
    box(layout, top, METAL3, 2600, 1800, 2642.5, 1900)
    box(layout, leaf, METAL1, 0, 0, 5, 3.78)
    top.insert(kdb.DCellInstArray(leaf.cell_index(), kdb.DTrans(kdb.DVector(500, 500))))

    # Add a TopMetal2 strap and a Metal3 wire into the keep-out
    if faulty:
        box(layout, top, TOPMETAL2, 200, 10, 210, 1000)
        box(layout, top, METAL3, 2700, 1900, 2710, 2000)
        top.insert(kdb.DCellInstArray(leaf.cell_index(), kdb.DTrans(kdb.DVector(2900, 2200))))
    layout.write(path)
    print(f"no_topmetal2_gds: wrote {path}{' with faults' if faulty else ''}")
