#!/usr/bin/env python3
"""The master for one cell at the root of the clock tree (R15 of the review).

    clock_arrival_choose.py RELEASE_DIR TRIAL_DIR [--corners SS FF]
        [--limit-ps 10] [--out FILE]

RELEASE_DIR holds CORNER.txt of scripts/clock_arrival.tcl on release 1.1's
top, TRIAL_DIR the masters tried on the build's top (TRIAL_CELL) in
masters.txt and a folder MASTER/CORNER.txt for each. For each master, the largest change against
release 1.1 of the port registers' mean arrival and of the reference pin's,
over the corners; the master with the least is chosen (the first listed of
equals) and written to FILE as 'master NAME'. A missing figure fails, and
so does a choice whose change is over the limit.
"""
import argparse
import sys

from clock_arrival_compare import read

JUDGED = (("port_arrival_ps", "port registers"), ("reference_arrival_ps", "reference pin"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("release")
    parser.add_argument("trials")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--limit-ps", type=float, default=10.0)
    parser.add_argument("--out")
    args = parser.parse_args()
    release = {corner: read(f"{args.release}/{corner}.txt") for corner in args.corners}
    try:
        with open(f"{args.trials}/masters.txt") as handle:
            args.masters = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        print(f"FAIL  cannot read the masters tried: {error}\nRoot trim: FAIL (could not run)")
        return 1
    if not args.masters:
        print("FAIL  no master was tried\nRoot trim: FAIL (could not run)")
        return 1
    worst = {}
    print(f"{'master':24} " + " ".join(f"{corner + ' ' + label:>22}" for corner in args.corners for _, label in JUDGED)
          + f" {'largest':>8}")
    for master in args.masters:
        changes = []
        for corner in args.corners:
            trial = read(f"{args.trials}/{master}/{corner}.txt")
            for key, _ in JUDGED:
                changes.append(float(trial[key]) - float(release[corner][key]))
        worst[master] = max(abs(change) for change in changes)
        print(f"{master:24} " + " ".join(f"{change:+22.1f}" for change in changes) + f" {worst[master]:8.1f}")
    chosen = min(args.masters, key=lambda master: (worst[master], args.masters.index(master)))
    if worst[chosen] > args.limit_ps:
        print(f"Root trim: FAIL (no master within {args.limit_ps:g} ps of release 1.1's; the nearest, {chosen}, "
              f"is {worst[chosen]:.1f} ps off)")
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f"master {chosen}\n")
    print(f"Root trim: PASS ({chosen}, at most {worst[chosen]:.1f} ps from release 1.1's)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
