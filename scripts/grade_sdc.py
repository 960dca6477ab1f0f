#!/usr/bin/env python3
"""Write a speed grade's functional SDC from revision A's, with the clock periods of the grade's design file.

With --check, write nothing and fail unless the committed SDC equals what would be written.
"""
import argparse
import json
import re
import sys


def clock_periods(design_file):
    with open(design_file) as handle:
        design = json.load(handle)
    periods = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
    for port in ("pix_clk", "cfg_clk"):
        if port not in periods:
            sys.exit(f"grade_sdc: {design_file} has no clock on {port}")
    return periods


def number(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def grade_sdc(base_text, periods, grade):
    lines = base_text.splitlines(keepends=True)
    if not lines or lines[0].rstrip("\n") != "# Functional mode of sbr":
        sys.exit("grade_sdc: the base SDC does not start with its title line")
    lines[0] = f"# Functional mode of sbr, speed grade at {grade} MHz (written by scripts/grade_sdc.py)\n"
    text = "".join(lines)

    # Each clock and the tightest edge pair must appear exactly once, or the base has changed shape.
    substitutions = [
        (r"(create_clock -name pix_clk -period )[0-9.]+", number(periods["pix_clk"])),
        (r"(create_clock -name cfg_clk -period )[0-9.]+", number(periods["cfg_clk"])),
        (r"(paths \()[0-9.]+(?= ns at the tightest edge pair\))", number(periods["pix_clk"])),
    ]
    for pattern, value in substitutions:
        text, count = re.subn(pattern, r"\g<1>" + value, text)
        if count != 1:
            sys.exit(f"grade_sdc: '{pattern}' matched {count} times in the base SDC, not once")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    with open(args.base) as handle:
        text = grade_sdc(handle.read(), clock_periods(args.design), args.grade)
    if args.check:
        try:
            with open(args.out) as handle:
                present = handle.read()
        except OSError as error:
            sys.exit(f"grade_sdc: {error}")
        if present != text:
            sys.exit(f"grade_sdc: {args.out} differs from revision A's SDC with the grade's periods; run make grade-sdc")
        print(f"grade_sdc: {args.out} matches")
        return
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
