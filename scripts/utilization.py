#!/usr/bin/env python3
import argparse
import sys

from design_files import DesignError, check_file, flow_settings, kit_lefs, read_def, read_lef

STARTING_UTILIZATION = 54.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.tcl")
    args = parser.parse_args()

    check_file(args.def_file)
    cells, sites = read_lef(kit_lefs(flow_settings(args.config)))
    design = read_def(args.def_file)
    dbu = design["dbu"]

    # core from the rows
    rows = design["rows"]
    if not rows:
        raise DesignError(f"{args.def_file}: no rows")
    unknown = {row["site"] for row in rows} - set(sites)
    if unknown:
        raise DesignError(f"row sites missing from the LEF files: {', '.join(sorted(unknown))}")
    heights = {sites[row["site"]][1] for row in rows}
    if len(heights) != 1:
        raise DesignError(f"rows of {len(heights)} heights")
    left = min(row["x"] for row in rows) / dbu
    right = max(row["x"] + row["count"] * row["step"] for row in rows) / dbu
    bottom = min(row["y"] for row in rows) / dbu
    top = max(row["y"] for row in rows) / dbu + heights.pop()
    core = (right - left) * (top - bottom)

    # areas by kind
    kinds = {"standard cells": [0, 0.0], "taps": [0, 0.0], "macros": [0, 0.0], "fill and decap": [0, 0.0]}
    unknown = set()
    for cell in design["components"].values():
        master = cells.get(cell)
        if master is None or master["size"] is None:
            unknown.add(cell)
            continue
        if master["class"].startswith("BLOCK"):
            kind = "macros"
        elif master["class"] == "CORE WELLTAP":
            kind = "taps"
        elif master["class"] == "CORE SPACER":
            kind = "fill and decap"
        else:
            kind = "standard cells"
        kinds[kind][0] += 1
        kinds[kind][1] += master["size"][0] * master["size"][1]
    if unknown:
        raise DesignError(f"cells missing from the LEF files: {', '.join(sorted(unknown))}")
    if not kinds["standard cells"][0]:
        raise DesignError(f"{args.def_file}: no standard cells")

    print(f"{'kind':<16} {'count':>8} {'area um2':>11}")
    for kind, (count, area) in kinds.items():
        print(f"{kind:<16} {count:>8} {area:>11.1f}")
    used = sum(kinds[kind][1] for kind in ("standard cells", "taps", "macros"))
    utilization = 100 * used / core
    print(f"core {right - left:.2f} x {top - bottom:.2f} um, {core:.1f} um2")
    print(f"utilization {utilization:.1f}% (cells, taps and macros over the core; fill and decap left out)")
    print(f"starting utilization {STARTING_UTILIZATION:.0f}%, difference {utilization - STARTING_UTILIZATION:+.1f} points")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DesignError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL utilization can't be measured: {error}")
        sys.exit(1)
