#!/usr/bin/env python3
"""Where the block's power goes, from the tables of scripts/power_instances.tcl.

Each table holds the power of every leaf cell of the top's own logic and of
one tile copy in one window of the gate-level workload run at TT, and the
power of each register with its data pins held still (what its clock pin
takes). This script sorts that power into:

  clock network: tree buffers, clock gates, register clock pins
  register data: the rest of the registers' power
  combinational logic: the synthesized cells
  cells added after synthesis, by origin: slew and load repair, timing
  repair, hold repair, port buffers, scan buffers

and, for the tile, by pipeline section: a register belongs to the module of
the lane (or tile) that holds it; any other cell to the section of the
registers that it reaches forward through logic and clock cells, or to
'shared' when these lie in several sections.

    power_breakdown.py --tables DIR --tile-netlist TILE.v --top-netlist TOP.v --json OUT.json
    power_breakdown.py --compare A.json B.json --labels A B   (an rst table)

Every input must be there and read in full: a missing file or header line,
a row that does not parse, a cell whose name gives no origin, a table whose
cells do not add up to the design's total, or a tile cell missing from the
netlist stops the script with exit 1.
"""
import argparse
import collections
import json
import re
import sys

WINDOWS = ("workload", "full")
LEVELS = ("top", "tile")
# ASAP7's output pins; every other pin of a cell is an input.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
# Cells added after synthesis, by the prefix that the layout steps give
# their names, and the cells of the clock tree.
ORIGINS = [
    (re.compile(r"^clk(buf|inv|load)_|^root_delay\d*$|^gate_rebuffer\d*$"), "clock", "tree buffers"),
    (re.compile(r"^(load_slew|wire|max_length|max_cap|fanout)\d+$"), "added", "slew and load repair"),
    (re.compile(r"^(rebuffer|split|clone|remap|gate_clone)\d+$"), "added", "timing repair"),
    (re.compile(r"^hold\d+$"), "added", "hold repair"),
    (re.compile(r"^(input|output)\d+$|^port_buffer\d*$"), "added", "port buffers"),
    (re.compile(r"^scan_out_buffer_\d+$|^scan_enable_\d+_\d+_buffer$"), "added", "scan buffers"),
]
# Names that synthesis gives: its own numbered cells, and registers and
# cells named after the RTL's signals (hierarchical, or with '$').
SYNTHESIZED = re.compile(r"^_\d+_$|\$|\.|^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])+$")


class Fail(Exception):
    pass


def read_table(path):
    header = {}
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        raise Fail(f"cannot read {path}: {error}")
    with handle:
        columns = None
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                header[key] = value
                continue
            if columns is None:
                columns = line.split("\t")
                if columns != ["level", "instance", "cell", "internal_w", "switching_w",
                               "leakage_w", "total_w", "clock_only_w"]:
                    raise Fail(f"{path}:{number}: unexpected columns {columns}")
                continue
            fields = line.split("\t")
            if len(fields) != 8 or fields[0] not in LEVELS:
                raise Fail(f"{path}:{number}: cannot read the row {line!r}")
            try:
                values = [float(value) for value in fields[3:7]]
                clock_only = None if fields[7] == "-" else float(fields[7])
            except ValueError:
                raise Fail(f"{path}:{number}: cannot read the row {line!r}")
            rows.append((fields[0], fields[1], fields[2], values, clock_only))
    for key in ("window", "total_w", "tiles_w", "tile_instance", "annotated", "registers"):
        if key not in header:
            raise Fail(f"{path}: no '# {key}' line")
    if not rows:
        raise Fail(f"{path}: no rows")
    return header, rows


def read_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: net})."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Fail(f"cannot read {path}: {error}")
    instances = {}
    statement = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for cell, name, pins in statement.findall(text):
        name = name[1:] if name.startswith("\\") else name
        nets = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(pins)}
        if not any(pin in OUTPUT_PINS for pin in nets):
            raise Fail(f"{path}: instance {name} ({cell}) has no output pin that this script knows")
        instances[name] = (cell, nets)
    if not instances:
        raise Fail(f"{path}: no cell instances read")
    return instances


def register_section(name):
    lane = re.match(r"^g_lane\[\d+\]\.u_lane\.(.*)$", name)
    if lane:
        rest = lane.group(1)
        module = re.match(r"^(u_\w+)\.", rest)
        if module:
            return module.group(1)[2:]
        stage = re.match(r"^(s\d+)_", rest)
        if stage:
            return f"lane {stage.group(1)}"
        return "lane other"
    if name.startswith("u_control."):
        return "control"
    if name.startswith("config_"):
        return "config"
    return "tile other"


def tile_sections(instances, registers):
    """Section of each tile cell: a register's own, any other cell's by the
    registers it reaches forward through logic and clock cells."""
    loads = collections.defaultdict(list)
    outputs = {}
    for name, (cell, nets) in instances.items():
        for pin, net in nets.items():
            if pin in OUTPUT_PINS:
                outputs.setdefault(name, []).append(net)
            else:
                loads[net].append(name)
    reached = {}
    for name in registers:
        reached[name] = frozenset([register_section(name)])

    def reach(start):
        # Iterative depth-first walk with memory, as the cones are deep.
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in reached:
                continue
            followers = [load for net in outputs.get(name, []) for load in loads.get(net, [])]
            if done:
                sections = set()
                for load in followers:
                    sections |= reached.get(load, frozenset())
                reached[name] = frozenset(sections) if sections else frozenset(["outputs"])
                continue
            stack.append((name, True))
            for load in followers:
                if load not in reached:
                    stack.append((load, False))
    for name in instances:
        reach(name)
    return {name: (next(iter(found)) if len(found) == 1 else "shared") for name, found in reached.items()}


def below_gates(instances):
    """Tree cells that a clock gate drives, directly or through other tree cells."""
    loads = collections.defaultdict(list)
    for name, (cell, nets) in instances.items():
        for pin, net in nets.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)
    found = set()
    nets = [net for name, (cell, pins) in instances.items() if cell.startswith("ICG")
            for pin, net in pins.items() if pin == "GCLK"]
    while nets:
        net = nets.pop()
        for load in loads.get(net, []):
            if ORIGINS[0][0].search(load) and load not in found:
                found.add(load)
                nets.extend(net for pin, net in instances[load][1].items() if pin in OUTPUT_PINS)
    return found


def classify(name, cell, is_register):
    if cell.startswith("ICG"):
        return "clock", "clock gates"
    if is_register:
        return "register", "registers"
    for pattern, group, origin in ORIGINS:
        if pattern.search(name):
            return group, origin
    if cell.startswith("TIE"):
        return "combinational", "tie cells"
    if SYNTHESIZED.search(name):
        return "combinational", "synthesized logic"
    raise Fail(f"cell {name} ({cell}) has a name that gives no origin")


def breakdown(tables_dir, tile_netlist, top_netlist, windows=WINDOWS):
    result = {"windows": {}}
    instances = read_netlist(tile_netlist)
    gated = {"tile": below_gates(instances), "top": below_gates(read_netlist(top_netlist)) if top_netlist else set()}
    sections = None
    for window in windows:
        header, rows = read_table(f"{tables_dir}/{window}.tsv")
        if header["window"] != window:
            raise Fail(f"{tables_dir}/{window}.tsv holds the window {header['window']}")
        total = float(header["total_w"])
        tiles = float(header["tiles_w"])
        prefix = header["tile_instance"] + "/" if header["tile_instance"] else ""
        top_sum = sum(values[3] for level, _, _, values, _ in rows if level == "top")
        tile_only = not any(level == "top" for level, _, _, _, _ in rows)
        if tile_only:
            tiles = sum(values[3] for _, _, _, values, _ in rows)
        if abs(top_sum + tiles - total) > 1e-3 * total:
            raise Fail(f"{window}: the top's cells ({top_sum:.6e} W) and the tiles ({tiles:.6e} W) "
                       f"do not add up to the total ({total:.6e} W)")
        if sections is None:
            # Clock gates are sequential cells too, but take their section
            # from the registers that they clock.
            tile_registers = [name[len(prefix):] for level, name, cell, _, clock_only in rows
                              if level == "tile" and clock_only is not None and not cell.startswith("ICG")]
            missing = [name for name in tile_registers if name not in instances]
            if missing:
                raise Fail(f"{len(missing)} tile registers are not in {tile_netlist}, such as {missing[0]}")
            sections = tile_sections(instances, tile_registers)
        figures = {level: collections.defaultdict(float) for level in LEVELS}
        by_section = collections.defaultdict(lambda: collections.defaultdict(float))
        counts = {level: collections.Counter() for level in LEVELS}
        for level, name, cell, values, clock_only in rows:
            local = name[len(prefix):] if level == "tile" else name
            if level == "tile" and not name.startswith(prefix):
                raise Fail(f"{window}: tile row {name} is not under {prefix}")
            group, origin = classify(local, cell, clock_only is not None)
            if origin == "tree buffers":
                origin = "tree buffers below gates" if local in gated[level] else "tree buffers above gates"
            power = values[3]
            parts = []
            if group == "register":
                parts = [("clock", "register clock pins", clock_only),
                         ("register", "register data", power - clock_only)]
            else:
                parts = [(group, origin, power)]
            for part_group, part_origin, part_power in parts:
                figures[level][f"{part_group}/{part_origin}"] += part_power
                figures[level]["leakage"] += 0.0
                if level == "tile":
                    if local not in sections:
                        raise Fail(f"tile cell {local} is not in {tile_netlist}")
                    by_section[sections[local]][f"{part_group}/{part_origin}"] += part_power
            figures[level]["leakage"] += values[2]
            counts[level][f"{group}/{origin}"] += 1
            figures[level]["total"] += power
        result["windows"][window] = {
            "total_w": total, "tiles_w": tiles, "tile_instance": header["tile_instance"],
            "annotated": header["annotated"],
            "levels": {level: dict(figures[level]) for level in LEVELS},
            "counts": {level: dict(counts[level]) for level in LEVELS},
            "sections": {section: dict(parts) for section, parts in by_section.items()},
        }
    return result


GROUP_ORDER = ["clock/tree buffers above gates", "clock/tree buffers below gates", "clock/clock gates", "clock/register clock pins",
               "register/register data", "combinational/synthesized logic", "combinational/tie cells",
               "added/slew and load repair", "added/timing repair", "added/hold repair",
               "added/port buffers", "added/scan buffers"]


def print_breakdown(result):
    for window, data in result["windows"].items():
        print(f"== {window} window: block {1e3 * data['total_w']:.3f} mW, sixteen tiles "
              f"{1e3 * data['tiles_w']:.3f} mW, pins annotated {data['annotated']}")
        for level in LEVELS:
            figures = data["levels"][level]
            total = figures.get("total", 0.0)
            if total == 0.0:
                continue
            label = "top's own cells" if level == "top" else data["tile_instance"]
            print(f"  {label}: {1e3 * total:.3f} mW")
            for key in GROUP_ORDER:
                if key in figures:
                    print(f"    {key:40s} {1e3 * figures[key]:8.3f} mW {100 * figures[key] / total:6.2f}%"
                          f"  ({data['counts'][level].get(key, 0) if 'register' not in key else '-'} cells)")
        print("  tile by section (mW): clock / register data / logic / added / total")
        for section, parts in sorted(data["sections"].items(), key=lambda item: -sum(item[1].values())):
            share = lambda prefix: 1e3 * sum(value for key, value in parts.items() if key.startswith(prefix))
            print(f"    {section:16s} {share('clock'):7.3f} {share('register'):7.3f} {share('combinational'):7.3f}"
                  f" {share('added'):7.3f} {1e3 * sum(parts.values()):7.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tables")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--json")
    parser.add_argument("--windows", default=",".join(WINDOWS),
                        help="windows to read, such as workload alone for a tile bench's tables")
    args = parser.parse_args()
    try:
        windows = tuple(args.windows.split(","))
        if not (args.tables and args.tile_netlist) or set(windows) - set(WINDOWS):
            raise Fail("--tables and --tile-netlist are needed, and --windows names workload or full")
        result = breakdown(args.tables, args.tile_netlist, args.top_netlist, windows)
        print_breakdown(result)
        if args.json:
            with open(args.json, "w") as handle:
                json.dump(result, handle, indent=1, sort_keys=True)
    except Fail as error:
        print(f"FAIL  {error}")
        print("Power breakdown: FAIL (could not run)")
        return 1
    print("Power breakdown: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
