#!/usr/bin/env python3
"""Gate of the layout flow in CI: router DRC, antennas, unrouted nets and slack of the final stage.

Usage: check_flow.py BUILD [--key flow] [--pending signoff/pending]

A failing item listed in the pending file under 'KEY-ITEM' is reported as open
(KEY is flow for revision A and flow-125 for the 125 MHz grade); any other
failure, or a report that is missing or cannot be read, exits 1.
"""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("build")
parser.add_argument("--key", default="flow")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()


def read(path):
    if not os.path.exists(path):
        sys.exit(f"check_flow: missing {path}")
    return open(path).read()


def last(pattern, text, path):
    found = re.findall(pattern, text, re.M)
    if not found:
        sys.exit(f"check_flow: no line matching '{pattern}' in {path}")
    return found[-1]


results = []
route_log = f"{args.build}/detail_route/log.txt"
final_log = f"{args.build}/final/log.txt"
route_text = read(route_log)
final_text = read(final_log)

# Global-route overflow: the last column of the congestion table's Total row, after the first full route and after
# the second one that follows repair
global_log = f"{args.build}/global_route/log.txt"
global_text = read(global_log)
total_row = r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)\s*$"
marker = "stage global_route_before_repair:"
if marker not in global_text:
    sys.exit(f"check_flow: no line '{marker}' in {global_log}")
routed_text, repaired_text = global_text.split(marker, 1)
overflow = int(last(total_row, routed_text, global_log))
repaired = int(last(total_row, repaired_text, global_log))
results.append(("overflow", overflow == 0 and repaired == 0,
                f"{overflow} tracks of global-route overflow, {repaired} after repair"))

violations = int(last(r"Number of violations = (\d+)\.", route_text, route_log))
results.append(("router_drc", violations == 0, f"{violations} router violations"))

markers = read(f"{args.build}/final/drc.rpt").count("violation")
results.append(("final_drc", markers == 0, f"{markers} markers of the final DRC check"))

antennas = sum(int(n) for n in re.findall(r"Found (\d+) net violations", final_text))
results.append(("antenna", antennas == 0, f"{antennas} antenna net violations at the final stage"))

unrouted = int(last(r"^final: (\d+) unrouted nets", final_text, final_log))
results.append(("unrouted", unrouted == 0, f"{unrouted} unrouted nets"))

setup = float(last(r"^worst slack max (-?[\d.]+)", final_text, final_log))
hold = float(last(r"^worst slack min (-?[\d.]+)", final_text, final_log))
results.append(("setup", setup >= 0, f"worst setup slack {setup:.3f} ns"))
results.append(("hold", hold >= 0, f"worst hold slack {hold:.3f} ns"))

pending = set()
if os.path.exists(args.pending):
    pending = {line.split()[0] for line in open(args.pending) if line.strip() and not line.startswith("#")}
failed = 0
opened = 0
for name, passed, figure in results:
    state = "PASS" if passed else ("OPEN" if f"{args.key}-{name}" in pending else "FAIL")
    failed += state == "FAIL"
    opened += state == "OPEN"
    print(f"{state:5} {name:12} {figure}")
print(f"{len(results) - failed - opened} passed, {failed} failed, {opened} open")
sys.exit(1 if failed else 0)
