#!/usr/bin/env python3
"""Two Liberty views of the top at their clock pins (R15 of the review).

    view_clock_compare.py RELEASE.lib BUILD.lib [--pins clk pclk]

For each clock pin, the views' min_clock_tree_path and max_clock_tree_path
arcs (rise, at the first and last input slew of their tables): the
insertion that a chip's tree balances against. A view without the pin or
the arcs fails.
"""
import argparse
import re
import sys


def fail(text):
    print(f"FAIL  {text}")
    print("View clock arcs: FAIL (could not run)")
    sys.exit(1)


def arcs(path, pins):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    for pin in pins:
        start = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
        if not start:
            fail(f"{path} has no pin {pin}")
        depth, index = 1, start.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[start.end():index]
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            match = re.search(r"timing_type\s*:\s*%s\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\(\"([^\"]+)\"\)" % kind, body)
            if not match:
                fail(f"{path}: pin {pin} has no {kind} arc")
            values = [float(value) for value in match.group(1).split(",")]
            found[(pin, kind)] = (values[0], values[-1])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("release")
    parser.add_argument("build")
    parser.add_argument("--pins", nargs="+", default=["clk", "pclk"])
    args = parser.parse_args()
    before = arcs(args.release, args.pins)
    after = arcs(args.build, args.pins)
    print(f"{'pin':5} {'arc':22} {'release (first, last slew)':>28} {'build':>20} {'change':>16}")
    for key in sorted(before):
        (b0, b1), (a0, a1) = before[key], after[key]
        print(f"{key[0]:5} {key[1]:22} {b0:13.2f} {b1:13.2f} {a0:9.2f} {a1:9.2f} {a0 - b0:+7.2f} {a1 - b1:+7.2f}")
    print("View clock arcs: read in full")
    return 0


if __name__ == "__main__":
    sys.exit(main())
