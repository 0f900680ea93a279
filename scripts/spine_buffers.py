#!/usr/bin/env python3
"""The spine's cells that the layout added, by the interface of the nets they drive.

    spine_buffers.py --build LABEL TABLE DEF SPEF SLACKS [--build ...] [--out TABLES.rst]

TABLE is the block table of scripts/power_instances.tcl, DEF and SPEF the
routed top's, SLACKS the flat run's table of scripts/slack_bands.tcl; a
SPEF or SLACKS given as '-' is left out.
"""
import argparse
import collections
import os
import re
import statistics
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import OUTPUT_PINS, Fail, classify, read_table  # noqa: E402
from slack_bands import CELL_NAME, read_slacks, size_of  # noqa: E402
from spef_correlation import read_spef  # noqa: E402
import spef_correlation  # noqa: E402

ORIGINS = ["slew and load repair", "timing repair", "hold repair", "port buffers"]
INTERFACES = ["score bus into the tiles", "configuration into the tiles", "east streams out of the tiles",
              "stall", "APB", "west ports (score in, ready out)", "east ports (streams out, ready in)",
              "scan", "reset", "spine logic"]
TILE_INPUTS = [(re.compile(r"^in_"), "score bus into the tiles"), (re.compile(r"^cfg_"), "configuration into the tiles"),
               (re.compile(r"^stall_in$"), "stall"), (re.compile(r"^rst_in$"), "reset"),
               (re.compile(r"^scan_(in|en)$"), "scan")]
TILE_OUTPUTS = [(re.compile(r"^out_"), "east streams out of the tiles"), (re.compile(r"^scan_out$"), "scan")]
PORTS = [(re.compile(r"^(apb_|pclk$|presetn$)"), "APB"), (re.compile(r"^score_"), "west ports (score in, ready out)"),
         (re.compile(r"^(prob_|stat_)"), "east ports (streams out, ready in)"), (re.compile(r"^scan_"), "scan"),
         (re.compile(r"^rst_n$"), "reset")]
APB_MODULES = re.compile(r"^(u_apb_regs|u_config_sync|u_status_sync)\.")
STALL_REGISTERS = re.compile(r"^u_(east\.stall|west\.stalled)\$")
SCAN_PINS = {"SI", "SE"}
BUFFERS = re.compile(r"^(BUF|HB|INV)")


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def read_def(path):
    """Nets of the routed top: name -> (driver, loads, routed length in um)."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not (units and pins and components and nets):
        raise Fail(f"{path}: no UNITS, PINS, COMPONENTS or NETS section")
    dbu = float(units.group(1))
    directions = {}
    for statement in pins.group(1).split(";"):
        found = re.match(r"\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", statement, re.S)
        if found:
            directions[found.group(1).replace("\\", "")] = found.group(2)
    cells = {}
    for statement in components.group(1).split(";"):
        found = re.match(r"\s*- (\S+) (\S+)", statement)
        if found:
            cells[found.group(1).replace("\\", "")] = found.group(2)
    if not directions or not cells:
        raise Fail(f"{path}: no pins or no components read")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    segment = re.compile(r"(?:ROUTED|NEW) \w+(?: TAPER| STYLE \d+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \) "
                         r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    result = {}
    for statement in nets.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        found = re.match(r"- (\S+)(.*)", statement, re.S)
        if not found:
            raise Fail(f"{path}: cannot read the net statement {statement[:80]!r}")
        name = found.group(1).replace("\\", "")
        head, _, wires = found.group(2).partition("+")
        driver = None
        loads = []
        for owner, pin in connection.findall(head):
            owner = owner.replace("\\", "")
            if owner == "PIN":
                if pin not in directions:
                    raise Fail(f"{path}: net {name} names the pin {pin}, which PINS lacks")
                end = ("port", pin, "")
                outgoing = directions[pin] == "INPUT"
            elif cells.get(owner) == "smx_tile":
                end = ("tile", owner, pin)
                outgoing = pin.startswith("out_") or pin.startswith("scan_out")
            elif owner in cells:
                end = ("cell", owner, pin)
                outgoing = pin in OUTPUT_PINS
            else:
                raise Fail(f"{path}: net {name} names {owner}, which COMPONENTS lacks")
            if outgoing:
                driver = end
            else:
                loads.append(end)
        length = 0
        for x0, y0, x1, y1 in segment.findall(wires):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            length += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
        result[name] = (driver, loads, length / dbu)
    if not result:
        raise Fail(f"{path}: no nets read")
    return result


def trace(nets, added):
    """Per cell, the nets it drives and reads, and the ends that its added
    neighbours lead to, forward and backward."""
    drives = collections.defaultdict(list)
    reads = collections.defaultdict(list)
    for name, (driver, loads, _) in nets.items():
        if driver and driver[0] == "cell":
            drives[driver[1]].append(name)
        for load in loads:
            if load[0] == "cell":
                reads[load[1]].append(name)

    def walk(start, forward):
        ends = set()
        seen = {start}
        stack = [start]
        while stack:
            cell = stack.pop()
            for net in (drives if forward else reads)[cell]:
                driver, loads, _ = nets[net]
                for end in (loads if forward else [driver] if driver else []):
                    if end[0] == "cell" and end[1] in added:
                        if end[1] not in seen:
                            seen.add(end[1])
                            stack.append(end[1])
                    else:
                        ends.add(end)
        return ends
    return drives, reads, walk


def interface(sinks, sources):
    for kind, owner, pin in sinks:
        if kind == "tile":
            for pattern, label in TILE_INPUTS:
                if pattern.search(base(pin)):
                    return label
    for kind, owner, pin in sources:
        if kind == "tile":
            for pattern, label in TILE_OUTPUTS:
                if pattern.search(base(pin)):
                    return label
    if sinks and all(kind == "cell" and pin in SCAN_PINS for kind, _, pin in sinks):
        return "scan"
    for kind, owner, pin in list(sinks) + list(sources):
        if kind == "port":
            for pattern, label in PORTS:
                if pattern.search(owner):
                    return label
    for kind, owner, pin in list(sinks) + list(sources):
        if kind == "cell" and STALL_REGISTERS.search(owner):
            return "stall"
    for kind, owner, pin in list(sinks) + list(sources):
        if kind == "cell" and APB_MODULES.search(owner):
            return "APB"
    return "spine logic"


def build_figures(label, table, def_path, spef_path, slacks_path):
    header, rows = read_table(table)
    if not header["tile_instance"]:
        raise Fail(f"{table} is a tile table, not the block's")
    top = [(name, cell, values[3], clock_only) for level, name, cell, values, clock_only in rows if level == "top"]
    if not top:
        raise Fail(f"{table}: no rows of the top's own cells")
    origins = {name: classify(name, cell, clock_only is not None) for name, cell, _, clock_only in top}
    added = {name for name, (group, _) in origins.items() if group == "added"}
    nets = read_def(def_path)
    drives, reads, walk = trace(nets, added)
    caps = {}
    if spef_path != "-":
        caps, _ = read_spef(spef_path)
    slacks = read_slacks(slacks_path) if slacks_path != "-" else {}
    figures = collections.defaultdict(lambda: collections.defaultdict(float))
    details = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, cell, power, _ in top:
        group, origin = origins[name]
        if origin not in ORIGINS:
            continue
        if not drives[name]:
            raise Fail(f"{label}: {name} ({cell}) drives no net in {def_path}")
        where = interface(walk(name, True), walk(name, False))
        key = (origin, where)
        figures[key]["cells"] += 1
        figures[key]["power"] += power
        record = details[key]
        record["length"].append(sum(nets[net][2] for net in drives[name]))
        if caps:
            missing = [net for net in drives[name] if net not in caps]
            if missing:
                raise Fail(f"{label}: net {missing[0]} of {name} is not in {spef_path}")
            record["cap"].append(sum(caps[net][0] for net in drives[name]))
        parts = CELL_NAME.match(cell)
        if BUFFERS.search(cell) and parts:
            record["size"].append(size_of(parts.group(2)))
        if slacks:
            if name not in slacks:
                raise Fail(f"{label}: {name} is not in {slacks_path}")
            if slacks[name][1] is not None:
                record["slack"].append(slacks[name][1])
                if slacks[name][1] >= 200:
                    figures[key]["power over 200 ps"] += power
        record["cells"].append((name, cell, power))
    if not figures:
        raise Fail(f"{label}: no added cells of the spine found")
    return figures, details


def rst_counts(results):
    labels = list(results)
    lines = [".. list-table:: The spine's added cells by interface, cells and mW at TT under the workload run"
             f" ({' / '.join(labels)})", "   :header-rows: 1", "", "   * - Interface"]
    lines.extend(f"     - {origin.capitalize()}" for origin in ORIGINS)
    lines.append("     - Total")
    for where in INTERFACES + ["**total**"]:
        lines.append(f"   * - {where}")
        for origin in ORIGINS + ["all"]:
            cells = []
            for label in labels:
                figures = results[label][0]
                chosen = [key for key in figures if (origin == "all" or key[0] == origin)
                          and (where == "**total**" or key[1] == where)]
                count = sum(figures[key]["cells"] for key in chosen)
                power = sum(figures[key]["power"] for key in chosen)
                cells.append(f"{int(count):,} / {1e3 * power:.3f}")
            lines.append("     - " + " ; ".join(cells))
    return "\n".join(lines) + "\n"


def rst_details(results, origin):
    labels = list(results)
    lines = [f".. list-table:: {origin.capitalize()} of the spine by interface: cells, mW, routed length and"
             " wire capacitance of the nets they drive (median), buffer size (median), worst setup slack at SS"
             " (median)", "   :header-rows: 1", "", "   * - Interface", "     - Build", "     - Cells",
             "     - mW", "     - Net length (um)", "     - Net wire cap (fF)", "     - Buffer size",
             "     - Slack (ps)", "     - Cells over 200 ps", "     - mW over 200 ps"]
    median = lambda values, form: form.format(statistics.median(values)) if values else "\\-"
    for where in INTERFACES:
        for label in labels:
            figures, details = results[label]
            key = (origin, where)
            if key not in figures:
                continue
            record = details[key]
            lines.append(f"   * - {where}")
            lines.append(f"     - {label}")
            lines.append(f"     - {int(figures[key]['cells']):,}")
            lines.append(f"     - {1e3 * figures[key]['power']:.3f}")
            lines.append(f"     - {median(record['length'], '{:.1f}')}")
            lines.append(f"     - {median(record['cap'], '{:.2f}')}")
            lines.append(f"     - {median(record['size'], 'x{:g}')}")
            lines.append(f"     - {median(record['slack'], '{:.1f}')}")
            if record["slack"]:
                lines.append(f"     - {sum(1 for slack in record['slack'] if slack >= 200):,}")
                lines.append(f"     - {1e3 * figures[key]['power over 200 ps']:.3f}")
            else:
                lines.extend(["     - \\-", "     - \\-"])
    return "\n".join(lines) + "\n"


def rst_common(results):
    """Cells of the first build that the last one still holds, by the last
    one's interface: how many kept their cell, how many grew or shrank."""
    first, last = list(results)[0], list(results)[-1]
    earlier = {}
    for (origin, where), record in results[first][1].items():
        for name, cell, power in record["cells"]:
            earlier[name] = (origin, cell, power)
    size = lambda cell: size_of(CELL_NAME.match(cell).group(2)) if CELL_NAME.match(cell) else 0.0
    lines = [f".. list-table:: Added cells of {first} that {last} still holds, by origin and interface in {last}:"
             f" cell kept, grown, shrunk, and their mW in {first} and {last}", "   :header-rows: 1", "",
             "   * - Origin", "     - Interface", "     - Cells", "     - Same cell", "     - Larger",
             "     - Smaller", f"     - mW in {first}", f"     - mW in {last}"]
    found = 0
    for origin in ORIGINS:
        for where in INTERFACES:
            record = results[last][1].get((origin, where))
            if not record:
                continue
            common = [(name, cell, power) for name, cell, power in record["cells"]
                      if name in earlier and earlier[name][0] == origin]
            if not common:
                continue
            found += len(common)
            same = sum(1 for name, cell, _ in common if earlier[name][1] == cell)
            larger = sum(1 for name, cell, _ in common if size(cell) > size(earlier[name][1]))
            smaller = sum(1 for name, cell, _ in common if size(cell) < size(earlier[name][1]))
            lines.append(f"   * - {origin}")
            lines.append(f"     - {where}")
            lines.append(f"     - {len(common):,}")
            lines.append(f"     - {same:,}")
            lines.append(f"     - {larger:,}")
            lines.append(f"     - {smaller:,}")
            lines.append(f"     - {1e3 * sum(earlier[name][2] for name, _, _ in common):.3f}")
            lines.append(f"     - {1e3 * sum(power for _, _, power in common):.3f}")
    if not found:
        lines.append("   * - none\n     - \n     - 0\n     - \n     - \n     - \n     - \n     - ")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", nargs=5, action="append", required=True,
                        metavar=("LABEL", "TABLE", "DEF", "SPEF", "SLACKS"))
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        results = collections.OrderedDict()
        for label, table, def_path, spef_path, slacks_path in args.build:
            results[label] = build_figures(label, table, def_path, spef_path, slacks_path)
        text = [rst_counts(results)] + [rst_details(results, origin) for origin in ORIGINS]
        if len(results) > 1:
            text.append(rst_common(results))
        output = "\n".join(text)
        print(output)
        if args.out:
            with open(args.out, "w") as handle:
                handle.write(output)
    except (Fail, spef_correlation.Fail) as error:
        print(f"FAIL  {error}")
        print("Spine buffers: FAIL (could not run)")
        return 1
    print("Spine buffers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
