#!/usr/bin/env python3
import argparse
import sys

from collections import Counter

from design_files import (DesignError, check_file, flow_settings, kit_lefs, read_def, read_lef, read_netlist,
                          threshold_of)

SLVT_LIMIT = 25.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a netlist (.v) or a DEF")
    parser.add_argument("--config", default="flow/config.tcl")
    args = parser.parse_args()

    check_file(args.design)
    cells, _ = read_lef(kit_lefs(flow_settings(args.config)))
    if args.design.endswith(".def"):
        masters = list(read_def(args.design)["components"].values())
    elif args.design.endswith(".v"):
        masters = [cell for cell, _ in read_netlist(args.design).instances.values()]
    else:
        raise DesignError(f"{args.design}: neither a netlist (.v) nor a DEF")

    # Taps, fill and decap hold no logic, so only logic cells are counted.
    counts = Counter()
    physical = 0
    for cell in masters:
        master = cells.get(cell)
        if master is None:
            raise DesignError(f"cell {cell} is missing from the LEF files")
        if master["class"].startswith("BLOCK"):
            continue
        if master["class"] in ("CORE WELLTAP", "CORE SPACER"):
            physical += 1
            continue
        threshold = threshold_of(cell)
        if threshold is None:
            raise DesignError(f"cell {cell} has no threshold suffix")
        counts[threshold] += 1

    total = sum(counts.values())
    if not total:
        raise DesignError(f"{args.design}: no logic cells")
    for threshold in sorted(counts):
        print(f"{threshold:<5} {counts[threshold]:>7} cells {100 * counts[threshold] / total:5.1f}%")
    print(f"{physical} taps, fill and decap cells not counted")
    share = 100 * counts["SLVT"] / total
    verdict = "pass" if share <= SLVT_LIMIT else "FAIL"
    print(f"{verdict} SLVT share {share:.1f}% of {total} logic cells, limit {SLVT_LIMIT:.0f}%")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DesignError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL SLVT share can't be measured: {error}")
        sys.exit(1)
