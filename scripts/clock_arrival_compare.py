#!/usr/bin/env python3
"""Clock arrival of a build against release 1.1's (R15 of the design review).

    clock_arrival_compare.py RELEASE_DIR BUILD_DIR [--corners SS FF] [--limit-ps 10]

Each folder holds CORNER.txt from scripts/clock_arrival.tcl. At every
corner, the mean arrival at the top's port registers and the arrival at the
reference pin that the port budgets count from must lie within the limit of
release 1.1's. A missing file or figure fails, as does a miss.
"""
import argparse
import sys

FIGURES = ("port_arrival_ps", "reference_arrival_ps", "port_registers", "reference_pin", "mean_arrival_ps")


def read(path):
    values = {}
    try:
        with open(path) as handle:
            for line in handle:
                key, _, value = line.strip().partition(" ")
                values[key] = value
    except OSError as error:
        raise SystemExit(f"FAIL  cannot read {path}: {error}\nClock arrival: FAIL (could not run)")
    for key in FIGURES:
        if key not in values:
            raise SystemExit(f"FAIL  {path} has no {key}\nClock arrival: FAIL (could not run)")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("release")
    parser.add_argument("build")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--limit-ps", type=float, default=10.0)
    args = parser.parse_args()
    misses = 0
    print(f"{'corner':6} {'figure':32} {'release 1.1':>12} {'build':>12} {'change':>8}")
    for corner in args.corners:
        release = read(f"{args.release}/{corner}.txt")
        build = read(f"{args.build}/{corner}.txt")
        for key, label in (("port_arrival_ps", "port registers, mean (ps)"),
                           ("reference_arrival_ps", "reference pin (ps)"),
                           ("mean_arrival_ps", "all the top's registers, mean (ps)")):
            before, after = float(release[key]), float(build[key])
            change = after - before
            judged = key != "mean_arrival_ps"
            mark = ""
            if judged and abs(change) > args.limit_ps:
                mark = f"  FAIL (more than {args.limit_ps:g} ps)"
                misses += 1
            print(f"{corner:6} {label:32} {before:12.1f} {after:12.1f} {change:+8.1f}{mark}")
        print(f"{corner:6} {'port registers':32} {release['port_registers']:>12} {build['port_registers']:>12}")
        print(f"{corner:6} reference pin: release 1.1 {release['reference_pin']}, build {build['reference_pin']}")
    if misses:
        print(f"Clock arrival: FAIL ({misses} figures more than {args.limit_ps:g} ps from release 1.1's)")
        return 1
    print(f"Clock arrival: PASS (port registers and reference pin within {args.limit_ps:g} ps of release 1.1's at "
          f"{', '.join(args.corners)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
