#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def short(path):
    return os.path.join(os.path.basename(os.path.dirname(path)), os.path.basename(path))


def record(result, verdict, path, text):
    print(f"{verdict:<5} {short(path)}: {text}")
    with open(result, "a") as out:
        out.write(f"{verdict}\t{short(path)}\t{text}\n")


def own_shapes(layout, cell):
    """Shapes drawn in the cell itself, by layer."""
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            counts[str(layout.get_info(index))] = size
    return counts


class Failure(Exception):
    pass


def check(args):
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        raise Failure(f"KLayout cannot read it: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        raise Failure(f"top cells {tops}, expected [{args.top}]")
    top = layout.top_cell()
    box = top.dbbox()
    if box.empty() or box.width() <= 0 or box.height() <= 0:
        raise Failure("the top cell is empty")
    text = f"KLayout: top cell {args.top}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells"
    if not args.macro:
        return text

    # A merged block must be the whole layout of its own GDS, placed as
    # often as the top instantiates it.
    macro = layout.cell(args.macro)
    if macro is None:
        raise Failure(f"no cell {args.macro}")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == args.macro)
    if placed != args.macro_count:
        raise Failure(f"{placed} instances of {args.macro}, expected {args.macro_count}")
    source = db.Layout()
    try:
        source.read(args.macro_gds)
    except Exception as error:
        raise Failure(f"KLayout cannot read {args.macro_gds}: {error}")
    reference = source.cell(args.macro)
    if reference is None:
        raise Failure(f"no cell {args.macro} in {args.macro_gds}")
    shapes = own_shapes(layout, macro)
    if not shapes or macro.dbbox().empty():
        raise Failure(f"cell {args.macro} is empty")
    if shapes != own_shapes(source, reference) or macro.dbbox() != reference.dbbox():
        raise Failure(f"cell {args.macro} differs from {short(args.macro_gds)} in its shapes or outline")
    if macro.child_instances() != reference.child_instances():
        raise Failure(f"cell {args.macro} has {macro.child_instances()} instances, {short(args.macro_gds)} {reference.child_instances()}")
    text += (f"; {placed} instances of {args.macro}, which holds {sum(shapes.values())} shapes on"
             f" {len(shapes)} layers and {macro.child_instances()} instances as in {short(args.macro_gds)}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", help="a block that the GDS must hold in full")
    parser.add_argument("--macro-gds", help="the block's own GDS")
    parser.add_argument("--macro-count", type=int, default=1)
    parser.add_argument("--result", required=True)
    args = parser.parse_args()
    if args.macro and not args.macro_gds:
        parser.error("--macro needs --macro-gds")

    try:
        text = check(args)
    except Failure as failure:
        record(args.result, "FAIL", args.gds, str(failure))
        print(f"Read-back of {short(args.gds)}: FAIL")
        return 1
    record(args.result, "PASS", args.gds, text)
    print(f"Read-back of {short(args.gds)}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
