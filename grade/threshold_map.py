#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("ppm_file")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--lef", nargs="*", default=[], help="LEF files that give the macros' sizes")
parser.add_argument("--added", help="changes report whose added cells are drawn apart")
args = parser.parse_args()

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
colours = {"macro": (60, 60, 60), "lvt": (150, 150, 150), "slvt": (220, 40, 40), "added": (40, 90, 230)}

added = set()
if args.added:
    added = {line.split()[2] for line in open(args.added) if line.startswith("cell added ")}

sizes = {}
for lef in args.lef:
    for macro, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[macro] = (float(width), float(height))

die = None
units = 1000
cells = []
macros = []
statement = None
for line in open(args.def_file):
    if line.startswith("DIEAREA"):
        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
        die = (numbers[2], numbers[3])
        continue
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
        continue
    stripped = line.strip()
    if statement is None:
        if not stripped.startswith("- "):
            continue
        statement = stripped
    else:
        statement += " " + stripped
    if not statement.endswith(";"):
        continue
    match = COMPONENT.match(statement)
    statement = None
    if not match:
        continue
    name, master, x, y = match[1], match[2], int(match[3]), int(match[4])
    if "FILLER" in master or "TAPCELL" in master or "DECAP" in master:
        continue
    if master in sizes:
        macros.append((x, y, sizes[master]))
        continue
    if name.replace("\\", "") in added:
        kind = "added"
    elif master.endswith("_SL"):
        kind = "slvt"
    else:
        kind = "lvt"
    cells.append((kind, x, y))
if die is None or not cells:
    raise SystemExit(f"{args.def_file}: no die area or no placed cells")

scale = args.width / die[0]
rows = int(die[1] * scale) + 1
pixels = bytearray(bytes(3) * args.width * rows)
for x, y, (macro_width, macro_height) in macros:
    left, right = int(x * scale), min(int((x + macro_width * units) * scale), args.width - 1)
    top = rows - 1 - min(int((y + macro_height * units) * scale), rows - 1)
    bottom = rows - 1 - int(y * scale)
    for row in range(max(top, 0), bottom + 1):
        pixels[(row * args.width + left) * 3:(row * args.width + right + 1) * 3] = bytes(colours["macro"]) * (right - left + 1)
order = {"lvt": 1, "slvt": 2, "added": 3}
for kind, x, y in sorted(cells, key=lambda cell: order[cell[0]]):
    column = min(int(x * scale), args.width - 1)
    row = rows - 1 - min(int(y * scale), rows - 1)
    for dy in range(2):
        for dx in range(2):
            at = ((max(row - dy, 0)) * args.width + min(column + dx, args.width - 1)) * 3
            pixels[at:at + 3] = bytes(colours[kind])
with open(args.ppm_file, "wb") as stream:
    stream.write(b"P6\n%d %d\n255\n" % (args.width, rows))
    stream.write(pixels)
counts = {kind: sum(1 for cell in cells if cell[0] == kind) for kind in order}
counts["macro"] = len(macros)
print(" ".join(f"{kind} {count}" for kind, count in counts.items()))
