# Share of the base's cells that the ECO changed

import argparse
import json
import sys

CHANGES = ("cells_added", "cells_removed", "cells_resized", "cells_moved")


def fail(message):
    print(f"eco_share: FAIL, {message}")
    sys.exit(1)


def read_report(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the revision's sign-off run with the frozen check")
    parser.add_argument("--base-report", required=True, help="report.json of the base revision's sign-off run")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    args = parser.parse_args()

    # Take the changed cells from the frozen check
    frozen = read_report(args.report).get("checks", {}).get("frozen", {})
    print(f"eco_share: frozen check of {args.report}: {frozen.get('status', 'absent')}")
    figures = frozen.get("figures", {})
    changed = {}
    for name in CHANGES:
        entry = figures.get(name)
        value = entry.get("value") if isinstance(entry, dict) else None
        if not isinstance(value, (int, float)):
            fail(f"the frozen check in {args.report} gives no {name}")
        changed[name] = int(value)
        print(f"eco_share: {name} {changed[name]}")

    # Count the base's cells as its sign-off placed them, fill left out
    placement = read_report(args.base_report).get("checks", {}).get("placement", {})
    base = placement.get("figures", {}).get("placed_cells", {})
    base_cells = base.get("value") if isinstance(base, dict) else None
    if not isinstance(base_cells, (int, float)) or base_cells <= 0:
        fail(f"the placement check in {args.base_report} gives no placed_cells")
    print(f"eco_share: base placed_cells {int(base_cells)}")

    # Judge the share; a cell both resized and moved counts twice
    total = sum(changed.values())
    share = 100.0 * total / base_cells
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"eco_share: {verdict}, {total} changes are {share:.2f}% of {int(base_cells)} cells, "
          f"at most {args.limit_pct:g}%")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
