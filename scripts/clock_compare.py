#!/usr/bin/env python3
"""Clock figures of the hold ECO's database against the released database's: every figure line of
the clock reports (scripts/clock_report.tcl) at the slow, typical and fast corner. A figure in ps
may differ by at most 1 ps, every other figure (pin and gate counts, the trunk's share of M6 and
M7) must be equal, and a figure or report present on one side only fails."""
import argparse
import re
import sys

FIGURE = re.compile(r"^\s*figure (\S+) (\S+) (\S+) (\S+) (\S+)")
TRUNK = re.compile(r"^trunk wire on M6 and M7 \(%\)\s+(\S+)")


def read_report(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = FIGURE.match(line)
            if match:
                mode, corner, name, value, unit = match.groups()
                figures[(mode, corner, name)] = (float(value), unit)
                continue
            match = TRUNK.match(line)
            if match:
                figures[("all", "-", "trunk_m6_m7_pct")] = (float(match.group(1)), "%")
    if not figures:
        raise ValueError(f"{path}: no figure lines")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="reports folder of the released build")
    parser.add_argument("eco", help="reports folder of the ECO build")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    args = parser.parse_args()
    failures = 0
    compared = 0
    worst = 0.0
    for corner in ("slow", "typical", "fast"):
        try:
            before = read_report(f"{args.released}/clock_report_{corner}.txt")
            after = read_report(f"{args.eco}/clock_report_{corner}.txt")
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        for key in sorted(set(before) | set(after)):
            if key not in before or key not in after:
                print(f"FAIL {corner}: {' '.join(key)} only in the {'ECO' if key in after else 'released'} report")
                failures += 1
                continue
            (old, unit), (new, _) = before[key], after[key]
            compared += 1
            allowed = args.tolerance_ps if unit == "ps" else 0.0
            worst = max(worst, abs(new - old)) if unit == "ps" else worst
            if abs(new - old) > allowed:
                print(f"FAIL {corner}: {' '.join(key)} {old:g} -> {new:g} {unit}, allowed {allowed:g}")
                failures += 1
    print(f"clock_compare: {compared} figures compared, largest change of a ps figure {worst:.1f} ps, "
          f"{failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
