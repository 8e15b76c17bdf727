#!/usr/bin/env python3
"""Table of the hold endpoints under target that scripts/hold_count.tcl listed for each mode and
corner (build/nel/reports/hold_NAME_<mode>_<corner>.txt), by kind. Every list must be there and
every line must parse. With --require, the table fails when any endpoint is under target."""
import argparse
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "typical", "fast")
KINDS = ("port", "macro_pin", "scan_input", "data_input")


def read_list(path):
    figures = {"counts": {}, "endpoints": []}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# hold endpoints under "):
        raise ValueError(f"{path}: no header line")
    figures["target"] = float(re.match(r"# hold endpoints under (\S+) ps", lines[0]).group(1))
    for line in lines[1:]:
        words = line.split()
        if words[:1] == ["worst"] and len(words) == 2:
            figures["worst"] = float(words[1])
        elif words[:1] == ["under"] and len(words) == 2:
            figures["under"] = int(words[1])
        elif words[:1] == ["count"] and len(words) == 3 and words[1] in KINDS:
            figures["counts"][words[1]] = int(words[2])
        elif words[:1] == ["endpoint"] and len(words) == 6 and words[1] in KINDS and words[4] == "from":
            figures["endpoints"].append((float(words[2]), words[1], words[3], words[5]))
        else:
            raise ValueError(f"{path}: unparsed line: {line}")
    for key in ("worst", "under"):
        if key not in figures:
            raise ValueError(f"{path}: no {key} line")
    if set(figures["counts"]) != set(KINDS):
        raise ValueError(f"{path}: counts by kind incomplete")
    if sum(figures["counts"].values()) != figures["under"] or len(figures["endpoints"]) != figures["under"]:
        raise ValueError(f"{path}: counts do not add up")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("--require", action="store_true")
    parser.add_argument("--reports", default="build/nel/reports")
    args = parser.parse_args()
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = f"{args.reports}/hold_{args.name}_{mode}_{corner}.txt"
            try:
                rows.append((mode, corner, read_list(path)))
            except (OSError, ValueError) as error:
                print(f"hold_table: {error}")
                return 1
    target = rows[0][2]["target"]
    print(f"Hold endpoints under {target:g} ps ({args.name}), by mode, corner and kind")
    print(f"{'mode':8} {'corner':8} {'worst ps':>9} {'under':>6} " + " ".join(f"{k:>10}" for k in KINDS))
    for mode, corner, figures in rows:
        print(f"{mode:8} {corner:8} {figures['worst']:9.2f} {figures['under']:6d} "
              + " ".join(f"{figures['counts'][k]:10d}" for k in KINDS))
    under = sum(figures["under"] for _, _, figures in rows)
    worst = min(figures["worst"] for _, _, figures in rows)
    print(f"worst {worst:.2f} ps, {under} endpoints under {target:g} ps over all modes and corners")
    for mode, corner, figures in rows:
        for slack, kind, endpoint, start in sorted(figures["endpoints"])[:3]:
            print(f"  {mode} {corner}: {slack:.2f} ps {kind} {endpoint} from {start}")
    if args.require and (under > 0 or worst < target):
        print(f"FAIL: hold under {target:g} ps at {under} endpoints")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
