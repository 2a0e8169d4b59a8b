#!/usr/bin/env python3
"""Layer RC fit"""

import argparse
import csv
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]

# Flow values of the kit's platform, in kohm/um and pF/um
PLATFORM = {
    "Metal2": (2.53519e-3, 1.69121e-4),
    "Metal3": (1.54329e-3, 1.82832e-4),
    "Metal4": (6.31424e-4, 1.66454e-4),
    "Metal5": (6.84051e-4, 8.57431e-05),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", help="net table written by scripts/rc_nets.tcl")
    parser.add_argument("--via-ohm", type=float, default=20.0, help="resistance of one cut in the extraction")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net to fit, um")
    args = parser.parse_args()

    # Read the nets
    rows = []
    with open(args.csv) as stream:
        for row in csv.DictReader(stream):
            lengths = [float(row[layer]) for layer in LAYERS]
            if sum(lengths) < args.min_length or float(row["Metal1"]) > 0:
                continue
            cuts = sum(int(row[via]) for via in VIAS)
            rows.append((row["type"], lengths, cuts, float(row["wire_cap_ff"]), float(row["wire_res_ohm"])))
    if len(rows) < 1000:
        print(f"rc_fit: FAIL, only {len(rows)} nets to fit")
        return 1
    print(f"rc_fit: fitting {len(rows)} nets of at least {args.min_length} um")

    # Fit capacitance and resistance per um on each layer
    lengths = np.array([row[1] for row in rows])
    cuts = np.array([row[2] for row in rows], dtype=float)
    caps = np.array([row[3] for row in rows])
    resistances = np.array([row[4] for row in rows]) - args.via_ohm * cuts
    cap_fit, _, rank, _ = np.linalg.lstsq(lengths, caps, rcond=None)
    res_fit, _, _, _ = np.linalg.lstsq(lengths, resistances, rcond=None)
    if rank < len(LAYERS) or (cap_fit <= 0).any() or (res_fit <= 0).any():
        print(f"rc_fit: FAIL, the fit is not usable: cap {cap_fit}, res {res_fit}")
        return 1

    # Compare with the platform
    print(f"{'layer':8s} {'length um':>12s} {'C fF/um':>9s} {'platform':>9s} {'ratio':>6s} "
          f"{'R ohm/um':>9s} {'platform':>9s} {'ratio':>6s}")
    total = lengths.sum(axis=0)
    for index, layer in enumerate(LAYERS):
        res, cap = PLATFORM[layer]
        print(f"{layer:8s} {total[index]:12.0f} {cap_fit[index]:9.4f} {cap * 1e3:9.4f} "
              f"{cap_fit[index] / (cap * 1e3):6.2f} {res_fit[index]:9.4f} {res * 1e3:9.4f} "
              f"{res_fit[index] / (res * 1e3):6.2f}")

    # Show how well each fit explains the nets
    for name, fit, measured in (("capacitance", cap_fit, caps), ("resistance", res_fit, resistances)):
        ratio = (lengths @ fit) / np.maximum(measured, 1e-9)
        print(f"rc_fit: {name} of the fit over the extraction, median {np.median(ratio):.3f}, "
              f"10% {np.percentile(ratio, 10):.3f}, 90% {np.percentile(ratio, 90):.3f}")
    for kind in ("CLOCK", "SIGNAL"):
        pick = np.array([row[0] == kind for row in rows])
        if pick.any():
            platform_cap = lengths[pick] @ np.array([PLATFORM[layer][1] * 1e3 for layer in LAYERS])
            print(f"rc_fit: {kind.lower()} nets ({pick.sum()}): extracted {caps[pick].sum():.0f} fF, "
                  f"fit {(lengths[pick] @ cap_fit).sum():.0f} fF, platform {platform_cap.sum():.0f} fF")
    print("rc_fit: set_layer_rc values, kohm/um and pF/um")
    for index, layer in enumerate(LAYERS):
        print(f"set_layer_rc -layer {layer} -resistance {res_fit[index] * 1e-3:.5e} -capacitance {cap_fit[index] * 1e-3:.5e}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
