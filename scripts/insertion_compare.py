#!/usr/bin/env python3
"""Compares the tile's mean clock insertion at one corner between two timing reports."""
import argparse
import re
import sys

LINE = re.compile(r"^(\w+) clock: insertion delay (-?[0-9.]+) ps mean, (-?[0-9.]+) to (-?[0-9.]+) ps, "
                  r"skew (-?[0-9.]+) ps over (\d+) registers$")


def insertion(path, corner):
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    found = [LINE.match(line) for line in text if line.startswith(f"{corner} clock:")]
    if len(found) != 1 or found[0] is None:
        sys.exit(f"FAIL  {path}: no single readable '{corner} clock: insertion delay' line")
    match = found[0]
    return float(match.group(2)), float(match.group(5)), int(match.group(6))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("build")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--window", type=float, default=10.0)
    args = parser.parse_args()

    reference, reference_skew, reference_count = insertion(args.reference, args.corner)
    build, build_skew, build_count = insertion(args.build, args.corner)
    if reference_count != build_count:
        sys.exit(f"FAIL  {reference_count} registers in the reference, {build_count} in the build")
    shift = build - reference
    verdict = "PASS" if abs(shift) <= args.window else "FAIL"
    print(f"{args.corner} insertion: reference {reference:.1f} ps (skew {reference_skew:.1f}), "
          f"build {build:.1f} ps (skew {build_skew:.1f}), shift {shift:+.1f} ps, window {args.window:.0f} ps")
    print(f"Tile insertion: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
