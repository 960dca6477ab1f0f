"""Compares the interface slack table of a hand-off folder with the slack a plain timer gives on the resolved SDC."""

import argparse
import os
import sys

CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
GROUPS = ("pix_in_*", "pix_rst_n", "rep_out_*", "s_axi_* inputs", "s_axi_* outputs", "cfg_rst_n")
TOLERANCE_NS = 0.001


def table(path):
    lines = open(path).read().splitlines()
    header = [index for index, line in enumerate(lines) if line.startswith("port group")]
    if len(header) != 1:
        raise ValueError(f"{path} has no table header")
    rows = {}
    for line in lines[header[0] + 1:]:
        if not line.strip():
            continue
        group = next((name for name in GROUPS if line.startswith(name + " ")), None)
        values = line[len(group):].split() if group else []
        if values[4:] == ["estimate"]:
            values = values[:4]
        if group is None or len(values) != 4:
            raise ValueError(f"unparsed line in {path}: {line}")
        rows[group] = dict(zip(((corner, side) for corner in CORNERS for side in ("setup", "hold")),
                               (float(value) for value in values)))
    return rows


def plain(path):
    rows = {}
    for line in open(path).read().splitlines():
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in GROUPS:
            raise ValueError(f"unparsed line in {path}: {line}")
        rows[fields[0]] = {"setup": float(fields[1]), "hold": float(fields[2])}
    return rows


def log_problems(path):
    problems = []
    for line in open(path).read().splitlines():
        if line.startswith(("Warning", "Error")):
            problems.append(f"{os.path.basename(path)}: {line}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="interface_slack.txt of the hand-off")
    parser.add_argument("work", help="folder with plain_slack_CORNER.txt and the plain sessions' logs")
    args = parser.parse_args()

    problems = []
    try:
        handoff = table(args.table)
        measured = {corner: plain(os.path.join(args.work, f"plain_slack_{corner}.txt")) for corner in CORNERS}
        for corner in CORNERS:
            problems += log_problems(os.path.join(args.work, f"plain_{corner}.log"))
    except (OSError, ValueError) as error:
        print(f"FAIL could not compare: {error}")
        sys.exit(1)

    print(f"{'port group':<16} {'corner':<13} {'check':<6} {'hand-off':>9} {'plain':>9} {'diff ps':>8}")
    for group in GROUPS:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                want = handoff.get(group, {}).get((corner, side))
                got = measured[corner].get(group, {}).get(side)
                if want is None or got is None:
                    problems.append(f"{group} {side} at {corner} is missing from "
                                    f"{'the hand-off table' if want is None else 'the plain session'}")
                    continue
                difference = got - want
                print(f"{group:<16} {corner:<13} {side:<6} {want:9.3f} {got:9.4f} {difference * 1000:8.2f}")
                if abs(difference) > TOLERANCE_NS:
                    problems.append(f"{group} {side} at {corner}: plain {got:.4f} ns, hand-off {want:.3f} ns")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"resolved sdc: failed, {len(problems)} problem(s)")
    else:
        print("resolved sdc: passed, every group within 1 ps")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
