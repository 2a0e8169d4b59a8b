#!/usr/bin/env python3
# TopMetal2 and keep-out check of the GDS

import argparse
import os
import sys
import time

DIE_LAYER = (189, 4)
KEEPOUT_WIDTH = 1 / 8
KEEPOUT_HEIGHT = 1 / 5
REPORT_LIMIT = 10


def fail(text):
    print(f"no_topmetal2: FAIL, {text}", flush=True)
    sys.exit(1)


# Read the GDS layer numbers of a layer name from the platform's map file
def map_layers(map_file, name):
    numbers = set()
    with open(map_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == name and fields[2].isdigit():
                numbers.add(int(fields[2]))
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="proustite_cpe")
    parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                       "platforms/ihp-sg13g2/sg13g2.map"))
    args = parser.parse_args()
    start = time.time()

    try:
        import klayout.db as kdb
    except ImportError:
        fail("klayout.db cannot be imported; run with $PYTHON_EXE")
    for path in (args.gds, args.map):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Look up TopMetal2 and the via below it
    topmetal2 = map_layers(args.map, "TopMetal2")
    topvia2 = map_layers(args.map, "TopVia2")
    if len(topmetal2) != 1 or len(topvia2) != 1:
        fail(f"{args.map} gives TopMetal2 as {sorted(topmetal2)} and TopVia2 as {sorted(topvia2)}, one number each expected")
    print(f"no_topmetal2: TopMetal2 is GDS layer {min(topmetal2)}, TopVia2 layer {min(topvia2)} ({args.map})", flush=True)

    print(f"no_topmetal2: reading {args.gds}", flush=True)
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")

    # Find the die from the boundary shape in the top cell
    die_index = layout.find_layer(*DIE_LAYER)
    if die_index is None or top.shapes(die_index).is_empty():
        fail(f"no die boundary on {DIE_LAYER[0]}/{DIE_LAYER[1]} in {args.top}")
    die = kdb.Region(top.shapes(die_index)).bbox()
    unit = layout.dbu
    print(f"no_topmetal2: die ({die.left * unit:.2f}, {die.bottom * unit:.2f}) to ({die.right * unit:.2f}, {die.top * unit:.2f}) um", flush=True)

    keepout = kdb.Box(round(die.right - die.width() * KEEPOUT_WIDTH), round(die.top - die.height() * KEEPOUT_HEIGHT),
                      die.right, die.top)
    print(f"no_topmetal2: keep-out ({keepout.left * unit:.2f}, {keepout.bottom * unit:.2f}) to "
          f"({keepout.right * unit:.2f}, {keepout.top * unit:.2f}) um", flush=True)

    # Count shapes on TopMetal2 and TopVia2 anywhere in the hierarchy
    failures = 0
    for info in layout.layer_infos():
        index = layout.layer(info)
        if info.layer not in topmetal2 | topvia2:
            continue
        count = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            if count < REPORT_LIMIT:
                box = iterator.shape().bbox().transformed(iterator.trans())
                print(f"no_topmetal2: shape on {info.layer}/{info.datatype} at {box.to_dtype(unit)} in {layout.cell(iterator.cell_index()).name}", flush=True)
            count += 1
            iterator.next()
        print(f"no_topmetal2: {count} shapes on {info.layer}/{info.datatype}", flush=True)
        failures += count

    # Look for any shape that reaches inside the keep-out
    region = kdb.Region(keepout)
    intruders = 0
    for info in layout.layer_infos():
        if (info.layer, info.datatype) == DIE_LAYER:
            continue
        index = layout.layer(info)
        found = kdb.Region(top.begin_shapes_rec_overlapping(index, keepout)) & region
        texts = 0
        iterator = top.begin_shapes_rec_overlapping(index, keepout)
        while not iterator.at_end():
            if iterator.shape().is_text():
                texts += 1
            iterator.next()
        if not found.is_empty() or texts:
            intruders += found.count() + texts
            print(f"no_topmetal2: {found.count()} shapes and {texts} labels on {info.layer}/{info.datatype} inside the keep-out, "
                  f"for example {found.bbox().to_dtype(unit) if not found.is_empty() else 'a label'}", flush=True)
    failures += intruders
    print(f"no_topmetal2: {intruders} shapes inside the keep-out", flush=True)

    elapsed = time.time() - start
    if failures:
        fail(f"{failures} shapes on TopMetal2, TopVia2 or in the keep-out ({elapsed:.0f} s)")
    print(f"no_topmetal2: PASS, no shape on TopMetal2 or TopVia2 and none in the keep-out ({elapsed:.0f} s)", flush=True)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped on {type(error).__name__}: {error}")
