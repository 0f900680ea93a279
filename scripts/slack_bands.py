#!/usr/bin/env python3
"""Power of the tile's and the spine's cells by their worst setup slack.

    slack_bands.py --slacks SS.tsv --tile-table TILE.tsv --block-table BLOCK.tsv
                   --liberty LIB... [--dont-use PATTERN...] [--out BANDS.rst]

SS.tsv is scripts/slack_bands.tcl's table of the flat run; the power tables
are scripts/power_instances.tcl's.
"""
import argparse
import collections
import fnmatch
import gzip
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import Fail, classify, read_table  # noqa: E402

TILE_COUNT = 16
TILE_PATH = re.compile(r"^g_tile\[(\d+)\]\.u_tile/(.+)$")
BANDS = [(None, 10.0, "below 10 ps"), (10.0, 25.0, "10 to 25 ps"), (25.0, 50.0, "25 to 50 ps"),
         (50.0, 100.0, "50 to 100 ps"), (100.0, 200.0, "100 to 200 ps"), (200.0, None, "over 200 ps")]
NO_PATH = "no setup path"
COLUMNS = [("synthesized logic", "Logic"), ("timing repair", "Timing repair"), ("hold repair", "Hold repair"),
           ("other added", "Other added")]
CELL_NAME = re.compile(r"^([A-Z][A-Z0-9]*?)x(\d+(?:p\d+)?|p\d+)(f?)_ASAP7_75t_(L|R|SL)$")


def size_of(text):
    whole, _, part = text.partition("p")
    return float(f"{whole or 0}.{part or 0}")


def library_sizes(paths, dont_use):
    """Smallest size of each family of cells among those that may be used."""
    smallest = {}
    cell = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                for line in handle:
                    found = cell.match(line)
                    if not found:
                        continue
                    name = found.group(1)
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use):
                        continue
                    parts = CELL_NAME.match(name)
                    if parts:
                        family, size = parts.group(1), size_of(parts.group(2))
                        smallest[family] = min(size, smallest.get(family, size))
        except OSError as error:
            raise Fail(f"cannot read {path}: {error}")
    if not smallest:
        raise Fail("no cells read from the libraries")
    return smallest


def above_smallest(cell, smallest):
    parts = CELL_NAME.match(cell)
    if not parts:
        raise Fail(f"cell type {cell} gives no family and size")
    family = parts.group(1)
    if family not in smallest:
        # A family that only barred sizes hold (such as the hold buffers
        # HB1xp67) has no smaller size either.
        return False
    return size_of(parts.group(2)) > smallest[family]


def read_slacks(path):
    header = {}
    slacks = {}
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
                if columns != ["instance", "cell", "slack_ps"]:
                    raise Fail(f"{path}:{number}: unexpected columns {columns}")
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                raise Fail(f"{path}:{number}: cannot read the row {line!r}")
            try:
                slack = None if fields[2] == "-" else float(fields[2])
            except ValueError:
                raise Fail(f"{path}:{number}: cannot read the row {line!r}")
            slacks[fields[0]] = (fields[1], slack)
    if header.get("check") != "setup":
        raise Fail(f"{path}: not a table of setup slack (# check {header.get('check')})")
    if not slacks:
        raise Fail(f"{path}: no rows")
    return slacks


def split_levels(slacks):
    """The spine's cells, and each tile cell's worst slack over the copies."""
    spine = {}
    tile = {}
    copies = collections.Counter()
    for name, (cell, slack) in slacks.items():
        found = TILE_PATH.match(name)
        if not found:
            spine[name] = (cell, slack)
            continue
        local = found.group(2)
        copies[local] += 1
        if local in tile:
            known_cell, worst = tile[local]
            if known_cell != cell:
                raise Fail(f"tile cell {local} is {known_cell} in one copy and {cell} in another")
            if slack is not None and (worst is None or slack < worst):
                tile[local] = (cell, slack)
        else:
            tile[local] = (cell, slack)
    short = [name for name, count in copies.items() if count != TILE_COUNT]
    if short:
        raise Fail(f"{len(short)} tile cells are not in all {TILE_COUNT} copies, such as {short[0]}")
    if not spine or not tile:
        raise Fail("the slack table holds no spine or no tile cells")
    return spine, tile


def band_of(slack):
    if slack is None:
        return NO_PATH
    for low, high, label in BANDS:
        if (low is None or slack >= low) and (high is None or slack < high):
            return label
    raise Fail(f"slack {slack} falls in no band")


def column_of(origin):
    if origin == "tie cells":
        return "synthesized logic"
    if origin in ("synthesized logic", "timing repair", "hold repair"):
        return origin
    return "other added"


def level_bands(rows, level, slacks, smallest):
    bands = collections.OrderedDict((label, collections.defaultdict(float)) for *_, label in BANDS)
    bands[NO_PATH] = collections.defaultdict(float)
    extra = collections.OrderedDict([("register data", collections.defaultdict(float)),
                                     ("clock network", collections.defaultdict(float))])
    total = 0.0
    for row_level, name, cell, values, clock_only in rows:
        if row_level != level:
            continue
        if name not in slacks:
            raise Fail(f"{level} cell {name} is not in the slack table")
        if slacks[name][0] != cell:
            raise Fail(f"{level} cell {name} is {cell} in the power table and {slacks[name][0]} in the slack table")
        power = values[3]
        total += power
        group, origin = classify(name, cell, clock_only is not None)
        if group == "clock":
            extra["clock network"]["total"] += power
            extra["clock network"]["cells"] += 1
            continue
        if group == "register":
            extra["clock network"]["total"] += clock_only
            extra["register data"]["total"] += power - clock_only
            extra["register data"]["cells"] += 1
            continue
        band = bands[band_of(slacks[name][1])]
        band[column_of(origin)] += power
        band["total"] += power
        band["cells"] += 1
        if above_smallest(cell, smallest):
            band["above smallest"] += power
    if total == 0.0:
        raise Fail(f"no {level} rows in the power table")
    return bands, extra, total


def rst_table(title, bands, extra, total):
    mw = lambda value: f"{1e3 * value:.3f}"
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    header = ["Worst setup slack", "Cells"] + [label for _, label in COLUMNS] + \
             ["Total (mW)", "Of it above the smallest size (mW)", "Share of the total"]
    lines.append("   * - " + header[0])
    lines.extend(f"     - {text}" for text in header[1:])
    data_path = collections.defaultdict(float)
    for label, figures in bands.items():
        for key, value in figures.items():
            data_path[key] += value
        lines.append(f"   * - {label}")
        lines.append(f"     - {int(figures['cells']):,}")
        lines.extend(f"     - {mw(figures[key])}" for key, _ in COLUMNS)
        lines.append(f"     - {mw(figures['total'])}")
        lines.append(f"     - {mw(figures['above smallest'])}")
        lines.append(f"     - {100 * figures['total'] / total:.1f}%")
    lines.append("   * - **data path**")
    lines.append(f"     - **{int(data_path['cells']):,}**")
    lines.extend(f"     - **{mw(data_path[key])}**" for key, _ in COLUMNS)
    lines.append(f"     - **{mw(data_path['total'])}**")
    lines.append(f"     - **{mw(data_path['above smallest'])}**")
    lines.append(f"     - **{100 * data_path['total'] / total:.1f}%**")
    for label, figures in extra.items():
        lines.append(f"   * - {label}")
        lines.append(f"     - {int(figures['cells']):,}" if label == "register data" else "     - \\-")
        lines.extend("     - \\-" for _ in COLUMNS)
        lines.append(f"     - {mw(figures['total'])}")
        lines.append("     - \\-")
        lines.append(f"     - {100 * figures['total'] / total:.1f}%")
    lines.append("   * - **total**")
    lines.extend("     - " for _ in range(len(COLUMNS) + 1))
    lines.append(f"     - **{mw(total)}**")
    lines.append("     - ")
    lines.append("     - 100%")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slacks", required=True)
    parser.add_argument("--tile-table", required=True)
    parser.add_argument("--block-table", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        smallest = library_sizes(args.liberty, [pattern for text in args.dont_use for pattern in text.split()])
        spine_slacks, tile_slacks = split_levels(read_slacks(args.slacks))
        _, tile_rows = read_table(args.tile_table)
        block_header, block_rows = read_table(args.block_table)
        if block_header["tile_instance"] == "":
            raise Fail(f"{args.block_table} is a tile table, not the block's")
        text = []
        for title, rows, level, slacks in [
                ("The tile by worst setup slack over its 16 copies, flat at SS, power under its workload replay at TT",
                 tile_rows, "tile", tile_slacks),
                ("The spine's own cells by worst setup slack, flat at SS, power under the top bench's workload run at TT",
                 block_rows, "top", spine_slacks)]:
            bands, extra, total = level_bands(rows, level, slacks, smallest)
            cells = sum(figures["cells"] for figures in bands.values())
            if cells == 0:
                raise Fail(f"no {level} data-path cells in a band")
            text.append(rst_table(title, bands, extra, total))
            summed = sum(figures["total"] for figures in bands.values()) + sum(f["total"] for f in extra.values())
            if abs(summed - total) > 1e-6 * total:
                raise Fail(f"{level}: the rows add up to {summed:.6e} W, not {total:.6e} W")
        output = "\n".join(text)
        print(output)
        if args.out:
            with open(args.out, "w") as handle:
                handle.write(output)
    except Fail as error:
        print(f"FAIL  {error}")
        print("Slack bands: FAIL (could not run)")
        return 1
    print("Slack bands: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
