"""Compares the interface slack table of a hand-off folder with the slack a plain timer gives on the resolved SDC."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from slack_table import CORNERS, GROUPS, read_table  # noqa: E402

TOLERANCE_NS = 0.001


def table(path):
    rows, problems = read_table(path)
    if problems:
        raise ValueError(f"{path}: {problems[0]}")
    return {group: dict(zip(((corner, side) for corner in CORNERS for side in ("setup", "hold")), values))
            for group, values in rows.items()}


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
