#!/usr/bin/env python3
"""Copy a flat netlist of sbr without the scan_out port, for the equivalence check against the RTL."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

header, body = text.split(";", 1)
if "scan_out" not in header:
    sys.exit(f"{source}: no scan_out port in the module header")
header = re.sub(r",\s*scan_out\b", "", header)
header = re.sub(r"\bscan_out\s*,\s*", "", header)

body, count = re.subn(r"^\s*output\s+\[7:0\]\s+scan_out\s*;\n", "", body, flags=re.M)
if count != 1:
    sys.exit(f"{source}: expected one scan_out declaration, found {count}")

# The drivers of scan_out become dangling outputs of their cells
body = re.sub(r"\.(\w+)\(scan_out\[(\d)\]\)", r".\1()", body)
if "scan_out" in body:
    sys.exit(f"{source}: scan_out is still used after stripping")

open(target, "w").write(header + ";" + body)
