#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def read_checks(folder):
    """{file: [(verdict, text)]} from every result file of the read-back."""
    checks = {}
    files = sorted(glob.glob(os.path.join(folder, "*.txt")))
    for path in files:
        with open(path) as handle:
            for line in handle:
                verdict, name, text = line.rstrip("\n").split("\t", 2)
                checks.setdefault(name, []).append((verdict, text))
    return files, checks


def rc_corners(rules):
    with open(rules) as handle:
        return sum(1 for line in handle if line.startswith("DensityModel "))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--checks", required=True, help="the folder of read-back results")
    parser.add_argument("--built", nargs="+", action="append", required=True, metavar=("TARGET", "FILE"),
                        help="a make target and the files it wrote")
    parser.add_argument("--rc-rules", required=True, help="the platform's extraction rules")
    parser.add_argument("--input", action="append", default=[], metavar="NAME=PATH",
                        help="a folder that the views were written from")
    parser.add_argument("--release", required=True, help="the release whose views these are")
    parser.add_argument("--variant", default="base", help="the flow variant that the views were written from")
    parser.add_argument("--grade", default="1100", choices=("1100", "1250"), help="the speed grade of the views")
    parser.add_argument("--build", default="release", choices=("release", "power"),
                        help="the build of the grade: its release build, or the 1100 grade's low-power build")
    parser.add_argument("--exceptions-left-out", action="append", default=[], metavar="LEVEL",
                        help="a level whose timing models were written without some of its SDC's exceptions")
    args = parser.parse_args()

    # INPUTS
    failures = []
    result_files, checks = read_checks(args.checks)
    if not result_files:
        failures.append(f"no read-back results in {args.checks}")
    listed = {}
    for target, *files in args.built:
        for path in files:
            listed[os.path.relpath(path, args.dir)] = target
    present = {os.path.relpath(os.path.join(root, name), args.dir)
               for root, _, names in os.walk(args.dir) for name in names} - {"MANIFEST.txt"}
    for name in sorted(present - set(listed)):
        failures.append(f"{name} is in the hand-off but no target lists it")
    for name in sorted(listed):
        if name not in present:
            failures.append(f"{name} is missing")
            continue
        verdicts = checks.get(name, [])
        if not verdicts:
            failures.append(f"{name} was not read back")
        for verdict, text in verdicts:
            if verdict != "PASS":
                failures.append(f"{name}: {text}")
    corners = rc_corners(args.rc_rules)
    if corners != 1:
        failures.append(f"{args.rc_rules} holds {corners} RC corners; each corner's SPEF must then be extracted on its own")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print("Hand-off manifest: FAIL")
        return 1

    # PROVENANCE
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]

    period = {"1100": "909 ps", "1250": "800 ps"}[args.grade]
    lines = [
        f"Palmas-SMX hand-off, release {args.release}",
        "",
        f"Grade: {args.grade} (core clock at {period})" + (", low-power build" if args.build == "power" else ""),
        f"Commit: {commit}",
    ]
    if changed:
        lines.append(f"The working tree differed from the commit in {len(changed)} files: {', '.join(changed)}")
    else:
        lines.append("The working tree matched the commit.")
    lines += [
        "Every file was written afresh by make handoff in one run, by the target named with it.",
    ]
    if args.build == "power":
        lines += [
            f"Build: the low-power build of the 1100 grade, released as {args.release}, a drop-in for",
            "release 1.1 with the same pins, outline, floorplan, constraints and function at the ports.",
            "The tile has a netlist of its own, synthesized for power from the RTL with SMX_POWER (its",
            "digest in release/1.5), and was laid out again (no buffer behind its clock gates but where",
            "their edge needed one, placement and repair priced by the workload's power); the top keeps",
            "the 1100 grade's netlist, placement and clock tree, with the buffers behind the spine's clock",
            "gates taken out, one buffer at the tree's root that keeps the registers' arrival, repeaters",
            "by rule on the long nets into and out of the tiles, and a sizing ECO after routing. Both",
            "went through the leakage recovery (flow/eco/vt_swap.tcl), after which the top's root buffer",
            "took the flavour that keeps the registers' arrival within 10 ps of the 1100 grade's (make",
            "power-root-trim); the views are written from those databases.",
        ]
    elif args.grade == "1250":
        lines += [
            "The 1250 grade (first released as 1.2) is a drop-in for release 1.1 with the same pins, outline",
            "and floorplan, built from the RTL with the define SMX_GRADE_1250. Its routed layout",
            "went through the grade's leakage recovery (SLVT to LVT, then LVT to RVT, where timing",
            "allowed; flow/eco/vt_swap.tcl), and the views are written from the swapped databases.",
            "The top's recovery reads its constraints on the extracted wires and leaves the chains",
            "behind the output ports as routed.",
        ]
    elif args.variant == "leakage":
        lines += [
            "The 1100 grade is laid out as release 1.0 and then goes through release 1.1's leakage ECO:",
            "LVT cells swapped for their RVT twins of the same footprint where timing allowed",
            "(flow/eco/vt_swap.tcl). No cell moved and no wire changed; the views are written from the",
            "swapped databases.",
        ]
    if args.release not in ("1.0", "1.1", "1.2", "1.3", "1.4"):
        lines += [
            "Since release 1.5 every build's top carries the reset mends of smx_apb_regs (the APB",
            "response after a one-cycle APB reset) and smx_status_sync (the status handshake kept",
            "through a core reset); the tiles are unchanged.",
        ]
    lines += [
        "",
        "Inputs",
        "",
    ]
    lines += [f"* {name}: {os.path.abspath(path)}" for name, _, path in (item.partition("=") for item in args.input)]
    lines += [
        "",
        "Views",
        "",
        "* Liberty: write_timing_model in the router on the routed database, one corner a session,",
        "  from the SDC without its set_driving_cell lines, with the routed SPEF, propagated clocks",
        "  and no source latency. The top's views load the tile's view of the same corner.",
        "* LEF: write_abstract_lef on the routed database, in the SS session.",
        "* Netlist: the flow's final netlist (6_final.v).",
        f"* SPEF: the flow's extraction of the routed database (6_final.spef). The platform's rules",
        f"  ({args.rc_rules}) hold one RC corner, so the SS and FF files are the same",
        "  extraction, copied once for each corner.",
        "* SDC: the project's SDC sourced in the router on the routed database, with SS and FF and",
        "  the routed SPEF loaded and ::clock_tree_built set, then written by write_sdc. Port budgets",
        "  count from the register pin nearest the mean clock arrival. The library name of",
        "  set_driving_cell is taken out so that the file reads at either corner.",
        "* GDS: the flow's final GDS. The top's holds the tile's layout.",
    ]
    for level in args.exceptions_left_out:
        lines += [
            f"* The {level} Liberty views leave out the SDC's path exceptions with -through or -to,",
            "  which write_timing_model does not carry, so they may be tighter than the SDC on those paths.",
        ]
    lines += [
        "",
        "Files",
        "",
    ]
    for name in sorted(listed):
        lines += [
            name,
            f"  sha256   {sha256(os.path.join(args.dir, name))}",
            f"  built by make {listed[name]} at {commit[:12]}",
        ]
        texts = list(dict.fromkeys(text for _, text in checks[name]))
        for number, text in enumerate(texts):
            lines.append(f"  {'checked ' if number == 0 else '        '} {text}")
        lines.append("")
    with open(os.path.join(args.dir, "MANIFEST.txt"), "w") as out:
        out.write("\n".join(lines))
    print(f"Hand-off manifest: PASS, {len(listed)} files in {os.path.join(args.dir, 'MANIFEST.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
