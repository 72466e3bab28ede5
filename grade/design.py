#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source", help="design file of the 1.1 level")
parser.add_argument("target")
parser.add_argument("--period-ps", type=float, required=True, help="the grade's core period")
args = parser.parse_args()

design = json.load(open(args.source))
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    raise SystemExit(f"{args.source} has {len(clocks)} clk entries")
clocks[0]["period_ns"] = args.period_ps / 1000
clocks[0]["target_ns"] = args.period_ps / 1000
with open(args.target, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
