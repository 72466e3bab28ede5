#!/usr/bin/env python3
# Copy of a layout netlist for eqcheck: scan_out becomes an inner wire, since
# the reference has no such port, and the taps, which have no function, go.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

header, found = re.subn(r",\s*scan_out\s*\)\s*;", ");", text, count=1)
if not found:
    header, found = re.subn(r"\(\s*scan_out\s*,", "(", text, count=1)
if not found:
    sys.exit(f"{source}: scan_out is not in the port list")
text, found = re.subn(r"\boutput\s+\[16:0\]\s+scan_out\s*;", "wire [16:0] scan_out;", header, count=1)
if not found:
    sys.exit(f"{source}: no declaration of scan_out")
text, taps = re.subn(r"^\s*TAPCELL_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$\n", "", text, flags=re.M)
if "TAPCELL" in text:
    sys.exit(f"{source}: a tap cell is left in an unexpected form")
open(target, "w").write(text)
print(f"{target}: scan_out made inner, {taps} taps left out")
