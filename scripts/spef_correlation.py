#!/usr/bin/env python3
"""The sign-off's extraction against the flow's, net by net (the extraction
correlation record, runs/grade_1250_correlation.rst; R16 of the review).

    spef_correlation.py FLOW.spef SIGNOFF.spef [--least-ff 2 8] [--tail 12]

For every net of more than the given total capacitance in both files, the
ratio of the sign-off's total capacitance to the flow's, and each file's
share of coupling in it: median, 90th percentile and largest ratio, and the
nets of the tail with the largest ratios. A file that cannot be read, a
section or unit that is not understood, a file that ends inside a net, or
fewer than 99% of the nets in common fails.
"""
import argparse
import re
import statistics
import sys

UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}


class Fail(Exception):
    pass


def read_spef(path):
    """Net name -> (total fF, coupling fF)."""
    names = {}
    nets = {}
    scale = None
    divider = "/"
    try:
        handle = open(path)
    except OSError as error:
        raise Fail(f"cannot read {path}: {error}")
    with handle:
        section = None
        net = None
        total = coupling = 0.0
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                parts = line.split()
                if len(parts) != 3 or parts[2].upper() not in UNITS:
                    raise Fail(f"{path}: cannot read {line!r}")
                scale = float(parts[1]) * UNITS[parts[2].upper()]
            elif line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*") and line[1:2].isdigit():
                key, _, name = line.partition(" ")
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                if scale is None:
                    raise Fail(f"{path}: a net before *C_UNIT")
                parts = line.split()
                net = names.get(parts[1], parts[1]).replace("\\", "")
                total = float(parts[2]) * scale
                coupling = 0.0
                section = "net"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                if net is None:
                    raise Fail(f"{path}: *END outside a net")
                nets[net] = (total, coupling)
                net = None
                section = None
            elif section == "cap":
                parts = line.split()
                if len(parts) == 4:
                    coupling += float(parts[3]) * scale
                elif len(parts) != 3:
                    raise Fail(f"{path}: cannot read the capacitance line {line!r}")
    if net is not None:
        raise Fail(f"{path}: ends inside the net {net}")
    if not nets:
        raise Fail(f"{path}: no net read")
    return nets, divider


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--least-ff", type=float, nargs="+", default=[2.0, 8.0])
    parser.add_argument("--tail", type=int, default=12)
    args = parser.parse_args()
    try:
        flow, _ = read_spef(args.flow)
        signoff, _ = read_spef(args.signoff)
        common = sorted(set(flow) & set(signoff))
        if not common:
            raise Fail("no net is in both files")
        if len(common) < 0.99 * max(len(flow), len(signoff)):
            raise Fail(f"only {len(common)} nets are in both files, of {len(flow)} and {len(signoff)}")
        print(f"nets: {len(flow)} in the flow's file, {len(signoff)} in the sign-off's, {len(common)} in both")
        print(f"{'nets over':>10} {'count':>7} {'median':>7} {'p90':>7} {'largest':>8} {'coupling, flow':>15} {'coupling, sign-off':>19}")
        for least in args.least_ff:
            chosen = [net for net in common if flow[net][0] > least and signoff[net][0] > least]
            if not chosen:
                raise Fail(f"no net over {least} fF in both files")
            ratios = sorted(signoff[net][0] / flow[net][0] for net in chosen)
            share_flow = statistics.median(flow[net][1] / flow[net][0] for net in chosen)
            share_signoff = statistics.median(signoff[net][1] / signoff[net][0] for net in chosen)
            print(f"{least:>7.0f} fF {len(chosen):7d} {statistics.median(ratios):7.3f} "
                  f"{ratios[int(0.9 * (len(ratios) - 1))]:7.3f} {ratios[-1]:8.3f} {share_flow:15.2f} {share_signoff:19.2f}")
        least = max(args.least_ff)
        chosen = [net for net in common if flow[net][0] > least and signoff[net][0] > least]
        print(f"the tail: nets over {least:.0f} fF with the largest ratios")
        for net in sorted(chosen, key=lambda name: -signoff[name][0] / flow[name][0])[:args.tail]:
            print(f"  {net:48s} flow {flow[net][0]:7.2f} fF, sign-off {signoff[net][0]:7.2f} fF, "
                  f"ratio {signoff[net][0] / flow[net][0]:.3f}")
    except Fail as error:
        print(f"FAIL  {error}")
        print("SPEF correlation: FAIL (could not run)")
        return 1
    print("SPEF correlation: PASS (read in full)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
