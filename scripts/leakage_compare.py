#!/usr/bin/env python3
"""Leakage recovery against release 1.0.

Reads the figure files that scripts/leakage.tcl wrote for release 1.0's
routed layouts and for the leakage ECO's, at each corner, and checks that
the tile's and the block's leakage fell by at least the required share:
40% at TT and 35% at SS (0.63 V, 100 C). The top's own cells are shown, not
judged. Any missing file, level or unparsed line fails.

usage: leakage_compare.py CORNER:MIN_PCT:BEFORE:AFTER ...
"""
import sys

LEVELS = ("tile", "top", "block")
JUDGED = ("tile", "block")


def read(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] != "leakage" or fields[1] not in LEVELS:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            value = float(fields[2])
            if not value > 0:
                raise ValueError(f"{path}:{number}: leakage {value} is not positive")
            figures[fields[1]] = value
    missing = [level for level in LEVELS if level not in figures]
    if missing:
        raise ValueError(f"{path}: no figure for {', '.join(missing)}")
    return figures


def main(arguments):
    if not arguments:
        print("FAIL  no corner given")
        print("Leakage recovery: FAIL (could not run)")
        return 1
    failures = []
    summary = []
    print(f"{'corner':<7}{'level':<7}{'release 1.0 uW':>16}{'ECO uW':>12}{'change':>10}{'needed':>10}")
    for argument in arguments:
        try:
            corner, least, before_path, after_path = argument.split(":")
            least = float(least)
            before = read(before_path)
            after = read(after_path)
        except (ValueError, OSError) as error:
            print(f"FAIL  {error}")
            print("Leakage recovery: FAIL (could not run)")
            return 1
        for level in LEVELS:
            cut = 100.0 * (1.0 - after[level] / before[level])
            needed = f"-{least:.0f}%" if level in JUDGED else "shown"
            print(f"{corner:<7}{level:<7}{1e6 * before[level]:>16.4f}{1e6 * after[level]:>12.4f}{-cut:>9.1f}%{needed:>10}")
            if level in JUDGED:
                summary.append(f"{level} {corner} -{cut:.1f}%")
                if cut < least:
                    failures.append(f"{level} leakage at {corner} fell by {cut:.1f}%, under the {least:.0f}% needed")
    for failure in failures:
        print(f"FAIL  {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"Leakage recovery: {verdict} ({', '.join(summary)})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
