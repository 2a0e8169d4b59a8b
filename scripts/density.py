#!/usr/bin/env python3
# Metal density of the GDS

import argparse
import json
import math
import os
import re
import sys
import time

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
TILE_UM = 200.0

# Rules of the kit's density deck: layer, deck variable, GDS layer, then
# global min, global max, window min and window max as (key, rule name)
RULES = [
    ("Metal1", "metal1", 8, ("M1_j", "M1.j"), ("M1_k", "M1.k"), ("MFil_h", "M1Fil.h"), ("MFil_k", "M1Fil.k")),
    ("Metal2", "metal2", 10, ("Mn_j", "M2.j"), ("Mn_k", "M2.k"), ("MFil_h", "M2Fil.h"), ("MFil_k", "M2Fil.k")),
    ("Metal3", "metal3", 30, ("Mn_j", "M3.j"), ("Mn_k", "M3.k"), ("MFil_h", "M3Fil.h"), ("MFil_k", "M3Fil.k")),
    ("Metal4", "metal4", 50, ("Mn_j", "M4.j"), ("Mn_k", "M4.k"), ("MFil_h", "M4Fil.h"), ("MFil_k", "M4Fil.k")),
    ("Metal5", "metal5", 67, ("Mn_j", "M5.j"), ("Mn_k", "M5.k"), ("MFil_h", "M5Fil.h"), ("MFil_k", "M5Fil.k")),
    ("TopMetal1", "topmetal1", 126, ("TM1_c", "TM1.c"), ("TM1_d", "TM1.d"), None, None),
    ("TopMetal2", "topmetal2", 134, ("TM2_c", "TM2.c"), ("TM2_d", "TM2.d"), None, None),
]
WINDOW_SIZE_KEY = "MFil_h_w"
CHIP_LAYER = "TopMetal2"


def fail(text):
    print(f"density: FAIL, {text}", flush=True)
    sys.exit(1)


def percent(value):
    return f"{100 * value:.2f}%"


# Read rule values as the deck does, the kit's tech file over its defaults
def read_rule_values(deck_dir):
    default_path = os.path.join(deck_dir, "sg13g2_tech_default.json")
    tech_path = os.path.normpath(os.path.join(deck_dir, "../../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json"))
    values = {}
    for path in (default_path, tech_path):
        if not os.path.isfile(path):
            fail(f"missing the kit's rule values {path}")
        with open(path) as handle:
            values.update(json.load(handle).get("drc_rules", {}))
        print(f"density: rule values from {path}", flush=True)
    return values


# Read counted datatypes, window step and windowed layers from the deck
def read_deck(deck_path):
    if not os.path.isfile(deck_path):
        fail(f"missing the kit's density deck {deck_path}")
    with open(deck_path) as handle:
        text = handle.read()

    sources = {name: (int(layer), int(datatype))
               for name, layer, datatype in re.findall(r"^(\w+) = get_polygons\((\d+), (\d+)\)", text, re.M)}
    derivations = {}
    for name, expression in re.findall(r"^(metal\d|topmetal\d) = (\S+)$", text, re.M):
        added = re.findall(r"^(\w+)|\.join\((\w+)\)", expression)
        removed = re.findall(r"\.not\((\w+)\)", expression)
        derivations[name] = ([first or joined for first, joined in added], removed)

    step = re.search(r"^met_step = ([0-9.]+) \* met_size$", text, re.M)
    windowed = re.search(r"^mets_lay = \[([\w, ]+)\]$", text, re.M)
    size = re.search(r"^mfil_h_w = drc_rules\['(\w+)'\]", text, re.M)
    if not step or not windowed or not size or size.group(1) != WINDOW_SIZE_KEY:
        fail(f"cannot read the metal window size, step or layers from {deck_path}")
    keys = set(re.findall(r"drc_rules\['(\w+)'\]", text))
    return sources, derivations, float(step.group(1)), windowed.group(1).replace(" ", "").split(","), keys


# Place windows along one axis as the deck does, with a last one on the far edge
def window_starts(low, high, size, step):
    if high - low <= size:
        return [low]
    count = max(1 + math.floor((high - low - size) / step), 1)
    starts = [low + index * step for index in range(count)]
    if high - low > size + (count - 1) * step:
        starts.append(high - size)
    return starts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--deck-dir", default=os.path.join(os.environ.get("PDK_ROOT", ""), DECK_DIR))
    args = parser.parse_args()
    start = time.time()

    try:
        import klayout.db as kdb
    except ImportError:
        fail("klayout.db cannot be imported; run with $PYTHON_EXE")

    # Take the rules from the kit
    values = read_rule_values(args.deck_dir)
    deck_path = os.path.join(args.deck_dir, "density.drc")
    sources, derivations, step_ratio, windowed, deck_keys = read_deck(deck_path)
    size_um = float(values.get(WINDOW_SIZE_KEY, 0))
    step_um = step_ratio * size_um
    if size_um <= 0 or step_um <= 0:
        fail(f"window size {WINDOW_SIZE_KEY} is {size_um} um in the kit's rule values")
    print(f"density: windows {size_um:g} x {size_um:g} um at a step of {step_um:g} um ({WINDOW_SIZE_KEY}, {deck_path})", flush=True)

    layers = []
    for name, variable, number, *rules in RULES:
        if variable not in derivations:
            fail(f"the deck has no derivation of {variable}, so {name} cannot be evaluated")
        added, removed = derivations[variable]
        if any(source not in sources or sources[source][0] != number for source in added + removed):
            fail(f"the deck derives {variable} from layers other than {number}: {added} less {removed}")
        if (variable in windowed) != (rules[2] is not None):
            fail(f"the deck's window rules for {name} differ from the script's table")
        limits = []
        for rule in rules:
            if rule is None:
                limits.append(None)
                continue
            key, rule_name = rule
            if key not in deck_keys or key not in values:
                fail(f"rule {rule_name} ({key}) is missing from the kit, so {name} cannot be evaluated")
            limits.append((float(values[key]), rule_name))
        layers.append((name, number, [sources[source][1] for source in added],
                       [sources[source][1] for source in removed], limits))

    # Read the layout
    if not os.path.isfile(args.gds):
        fail(f"missing {args.gds}")
    print(f"density: reading {args.gds}", flush=True)
    layout = kdb.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {args.gds}, give --top")
        top = tops[0]
    unit = layout.dbu

    # Take the chip area as the deck does: prBoundary, then the seal ring's boundary, then the extent
    die = None
    for source in ("prboundary_drw", "edgeseal_bound"):
        if source not in sources:
            fail(f"the deck no longer reads {source}")
        index = layout.find_layer(*sources[source])
        if index is not None and not top.begin_shapes_rec(index).at_end():
            die = kdb.Region(top.begin_shapes_rec(index)).bbox()
            print(f"density: area from {source} ({sources[source][0]}/{sources[source][1]})", flush=True)
            break
    if die is None:
        die = top.bbox()
        print("density: area from the layout's extent, as the deck takes it without a prBoundary", flush=True)
    if die.empty() or die.area() == 0:
        fail(f"{top.name} in {args.gds} is empty")
    die_area = die.area()
    print(f"density: {top.name}, die ({die.left * unit:.2f}, {die.bottom * unit:.2f}) to "
          f"({die.right * unit:.2f}, {die.top * unit:.2f}) um", flush=True)

    # Cut the die at every window edge
    size = round(size_um / unit)
    step = round(step_um / unit)
    columns = window_starts(die.left, die.right, size, step)
    rows = window_starts(die.bottom, die.top, size, step)
    windows = [kdb.Box(x, y, min(x + size, die.right), min(y + size, die.top)) for x in columns for y in rows]
    cuts_x = sorted({die.left, die.right} | {w.left for w in windows} | {w.right for w in windows})
    cuts_y = sorted({die.bottom, die.top} | {w.bottom for w in windows} | {w.top for w in windows})
    pieces = [kdb.Box(x0, y0, x1, y1) for x0, x1 in zip(cuts_x, cuts_x[1:]) for y0, y1 in zip(cuts_y, cuts_y[1:])]
    print(f"density: {len(windows)} windows ({len(columns)} x {len(rows)})", flush=True)

    class Collector(kdb.TileOutputReceiver):
        def __init__(self):
            self.total = 0
            self.areas = [0] * len(pieces)

        def put(self, ix, iy, tile, obj, dbu, clip):
            self.total += obj.area()
            for position, piece in enumerate(pieces):
                if piece.overlaps(tile):
                    self.areas[position] += obj.area(piece & tile)

    store = kdb.DeepShapeStore()
    store.threads = args.threads
    results = []
    failures = []
    for name, number, added, removed, limits in layers:
        layer_start = time.time()
        counted = [f"{number}/{datatype}" for datatype in added]
        less = [f"{number}/{datatype}" for datatype in removed]

        # Merge the counted datatypes in the hierarchy, then flatten.
        # A flat merge of the SRAMs' 22 million Metal1 shapes alone takes minutes.
        deep = {}
        for datatype in added + removed:
            index = layout.find_layer(number, datatype)
            if index is not None and not top.begin_shapes_rec(index).at_end():
                deep[datatype] = kdb.Region(top.begin_shapes_rec(index), store)
        region = kdb.Region()
        drawn = [deep[datatype] for datatype in added if datatype in deep]
        if drawn:
            metal = drawn[0]
            for part in drawn[1:]:
                metal = metal + part
            for datatype in removed:
                if datatype in deep:
                    metal = metal - deep[datatype]
            region.insert(metal.merged())
        shapes = region.count()

        # Sum the metal in tiles, each tile merged on its own thread
        collector = Collector()
        if shapes:
            tiling = kdb.TilingProcessor()
            tiling.dbu = unit
            tiling.input("metal", region)
            tiling.output("pieces", collector)
            tiling.tile_size(TILE_UM, TILE_UM)
            tiling.tile_origin(die.left * unit, die.bottom * unit)
            tiling.threads = args.threads
            tiling.queue("_output(pieces, metal & _tile)")
            tiling.execute(f"density of {name}")

        density = collector.total / die_area
        window_densities = []
        for window in windows:
            covered = sum(area for piece, area in zip(pieces, collector.areas) if window.contains(piece.center()))
            window_densities.append(covered / window.area())
        low, high = min(window_densities), max(window_densities)
        sparsest = windows[window_densities.index(low)]
        print(f"density: {name} from {', '.join(counted)}{' less ' + ', '.join(less) if less else ''}: "
              f"{shapes} polygons, global {percent(density)}, windows {percent(low)} to {percent(high)} "
              f"({time.time() - layer_start:.0f} s)", flush=True)

        # Judge against the rules
        global_min, global_max, window_min, window_max = limits
        notes = []
        status = "pass"
        if name == CHIP_LAYER:
            status = "chip's" if shapes == 0 else "FAIL"
            if shapes:
                failures.append(f"{name} is the chip's, the block draws {shapes} polygons on it")
        elif shapes == 0:
            status = "FAIL"
            failures.append(f"no shape on {name} ({', '.join(counted)})")
        else:
            if density > global_max[0]:
                status = "FAIL"
                failures.append(f"{name} global {percent(density)} over {global_max[1]} ({percent(global_max[0])})")
            if window_max and high > window_max[0]:
                status = "FAIL"
                dense = windows[window_densities.index(high)].to_dtype(unit)
                over = sum(1 for value in window_densities if value > window_max[0])
                failures.append(f"{name} {percent(high)} in window {dense}, over {window_max[1]} "
                                f"({percent(window_max[0])}) in {over} of {len(windows)} windows")
            if density < global_min[0]:
                missing = (global_min[0] - density) * die_area * unit * unit
                notes.append(f"{global_min[1]} needs {percent(global_min[0] - density)} of the die ({missing:,.0f} um2)")
            if window_min and low < window_min[0]:
                below = sum(1 for value in window_densities if value < window_min[0])
                missing = (window_min[0] - low) * sparsest.area() * unit * unit
                notes.append(f"{window_min[1]} needs {percent(window_min[0] - low)} ({missing:,.0f} um2) in the sparsest "
                             f"window {sparsest.to_dtype(unit)}, {below} of {len(windows)} windows below")
            if status == "pass" and notes:
                status = "fill"
        for note in notes:
            print(f"density: {name} chip fill must add: {note}", flush=True)
        results.append((name, density, low, high, limits, status))

    # Print the table
    print("density:", flush=True)
    print(f"density: {'layer':<10} {'global':>8} {'window min':>11} {'window max':>11} "
          f"{'global rule':>22} {'window rule':>26}  status", flush=True)
    for name, density, low, high, limits, status in results:
        global_min, global_max, window_min, window_max = limits
        global_rule = f"{global_min[1]} {100 * global_min[0]:g}-{global_max[1]} {100 * global_max[0]:g}%"
        window_rule = (f"{window_min[1]} {100 * window_min[0]:g}-{window_max[1]} {100 * window_max[0]:g}%"
                       if window_min else "none")
        print(f"density: {name:<10} {percent(density):>8} {percent(low):>11} {percent(high):>11} "
              f"{global_rule:>22} {window_rule:>26}  {status}", flush=True)

    elapsed = time.time() - start
    if failures:
        for failure in failures:
            print(f"density: {failure}", flush=True)
        fail(f"{len(failures)} density {'fault' if len(failures) == 1 else 'faults'} ({elapsed:.0f} s)")
    short = [name for name, *_, status in results if status == "fill"]
    print(f"density: PASS, no layer over a maximum; chip fill must raise {', '.join(short) if short else 'no layer'} "
          f"to the minimums ({elapsed:.0f} s)", flush=True)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(f"stopped on {type(error).__name__}: {error}")
