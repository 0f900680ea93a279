#!/usr/bin/env python3
"""Guard bands of the leakage ECO's timer against the sign-off.

Compares, endpoint by endpoint, the slack that the ECO's timing session
reports (flow/eco/vt_swap.tcl with ECO_ENDPOINTS) with the slack of the
sign-off's timing run of the same layout (its timing/func/SS and FF
folders), setup at the slow corner and hold at the fast one. Prints how
far the ECO's timer read above the sign-off, by band of sign-off slack, and
the guard band: the largest such excess over all endpoints, rounded up to
a whole ps. Every endpoint must be found on both sides.

For the tile, a third argument gives flat timing's endpoint report of the
paths inside the tiles at SS (scripts/flat_timing.tcl with ENDPOINTS): the
tile's setup slack is then also compared with the worst of its sixteen
copies in the flat design, and the setup guard band covers both.

usage: guard_band.py ENDPOINTS_FOLDER SIGNOFF_TIMING_FOLDER [FLAT_ENDPOINTS]
"""
import math
import re
import sys

ROW = re.compile(r"^(\S+) \((\S+)\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)")
BANDS = ((0, 50), (50, 100), (100, 200), (200, 400), (400, math.inf))


TILE_COPY = re.compile(r"^g_tile\[\d+\]\.u_tile/")


def ours(path, copies=False):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            match = ROW.match(line)
            if match:
                name, slack = match.group(1), float(match.group(3))
                if copies:
                    name = TILE_COPY.sub("", name)
                slacks[name] = min(slack, slacks.get(name, math.inf))
    if not slacks:
        raise ValueError(f"{path}: no endpoint read")
    return slacks


def signoff(path, side):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                name, slack = fields[5], 1000.0 * float(fields[4])
                slacks[name] = min(slack, slacks.get(name, math.inf))
    if not slacks:
        raise ValueError(f"{path}: no {side} slack read")
    return slacks


def compare(mine, theirs, what):
    excess = {name: mine[name] - theirs[name] for name in mine if name in theirs}
    for low, high in BANDS:
        band = [excess[name] for name in excess if low <= theirs[name] < high]
        if band:
            print(f"  {what} slack {low:>3} to {high:>5} ps: {len(band):>6} endpoints, "
                  f"this timer {min(band):+.1f} to {max(band):+.1f} ps from it")
    worst = max(excess, key=excess.get)
    print(f"  most optimistic against {what}: {excess[worst]:+.1f} ps at {worst} ({what} slack {theirs[worst]:.1f} ps)")
    return excess[worst]


def main(ours_dir, signoff_dir, flat=None):
    status = 0
    for check, side, scene, corner in (("setup", "max", "func_slow", "SS"), ("hold", "min", "func_fast", "FF")):
        mine = ours(f"{ours_dir}/{scene}_{side}.txt")
        theirs = signoff(f"{signoff_dir}/func/{corner}/sta.tsv", side)
        missing = sorted(set(mine) ^ set(theirs))
        if missing:
            print(f"FAIL  {check}: {len(missing)} endpoints on one side only, first {missing[0]}")
            status = 1
            continue
        print(f"{check}: {len(mine)} endpoints; worst slack here {min(mine.values()):.1f} ps, "
              f"at sign-off {min(theirs.values()):.1f} ps")
        most = compare(mine, theirs, "sign-off")
        if flat and check == "setup":
            flat_slacks = ours(flat, copies=True)
            found = len(set(flat_slacks) & set(mine))
            if found == 0:
                print(f"FAIL  no endpoint of {flat} is one of the tile's")
                status = 1
                continue
            print(f"  flat timing: {found} of the tile's endpoints, worst of the tile's copies")
            most = max(most, compare(mine, flat_slacks, "flat"))
        print(f"  guard band: {max(0, math.ceil(most))} ps")
    return status


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
