"""Remove exact duplicate shapes from the cells below the top of a merged GDS.

The stream-out step reads the kit's cell libraries and then the tile's GDS,
which carries its own copies of the same library cells and of the same via
cells. Cells of one name are merged by adding shapes, so every library and
via cell that both levels use ends up with each of its shapes twice. This
script keeps one shape of each identical pair, in every cell but the top,
and checks that each library cell then holds exactly the shapes that the
kit's GDS gives it (the kit's cells have a few duplicates of their own). The geometry is unchanged: only exact copies go.

Usage: python gds_dedupe.py MERGED.gds TOP KIT.gds [KIT.gds ...]
"""
import sys
from collections import Counter

import klayout.db as db


def shape_key(layer_index, shape):
    """A key that is equal for two shapes of the same kind, layer and geometry."""
    return (layer_index, str(shape))


def shape_counts(layout, cell):
    counts = Counter()
    for layer_index in layout.layer_indexes():
        for shape in cell.shapes(layer_index).each():
            counts[shape_key(layer_index, shape)] += 1
    return counts


def layer_keys(layout):
    """Layer index to (layer, datatype), so that two layouts compare."""
    return {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def trim_cell(layout, cell, keep):
    """Erase shapes beyond keep[key] copies; return how many went."""
    removed = 0
    for layer_index in layout.layer_indexes():
        seen = Counter()
        extra = []
        for shape in cell.shapes(layer_index).each():
            key = shape_key(layer_index, shape)
            seen[key] += 1
            if seen[key] > keep(key):
                extra.append(shape)
        for shape in extra:
            cell.shapes(layer_index).erase(shape)
        removed += len(extra)
    return removed


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    merged, top_name, kits = sys.argv[1], sys.argv[2], sys.argv[3:]
    layout = db.Layout()
    layout.read(merged)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds_dedupe: no cell {top_name} in {merged}")
    merged_layers = layer_keys(layout)

    # The kit's own cells keep exactly the kit's shapes, duplicates within the
    # kit included: each must be there once or twice over.
    kit_cells = {}
    for kit in kits:
        kit_layout = db.Layout()
        kit_layout.read(kit)
        kit_layers = layer_keys(kit_layout)
        for kit_cell in kit_layout.each_cell():
            counts = Counter()
            for (index, text), number in shape_counts(kit_layout, kit_cell).items():
                counts[(kit_layers[index], text)] += number
            kit_cells[kit_cell.name] = counts

    problems = []
    removed = 0
    cells = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        counts = shape_counts(layout, cell)
        if cell.name in kit_cells:
            expected = kit_cells[cell.name]
            named = Counter({(merged_layers[index], text): number for (index, text), number in counts.items()})
            if set(named) != set(expected) or any(named[key] not in (expected[key], 2 * expected[key]) for key in named):
                problems.append(f"{cell.name}: its shapes are neither the kit's nor twice the kit's")
                continue
            count = trim_cell(layout, cell, lambda key: expected[(merged_layers[key[0]], key[1])])
        else:
            if any(number > 2 for number in counts.values()):
                problems.append(f"{cell.name}: a shape stands more than twice")
                continue
            count = trim_cell(layout, cell, lambda key: 1)
        if count:
            cells += 1
            removed += count
    if problems:
        print("gds_dedupe: FAIL")
        for line in problems[:20]:
            print("  " + line)
        sys.exit(1)

    layout.write(merged)
    print(f"gds_dedupe: removed {removed} duplicate shapes from {cells} cells; "
          f"every library cell holds the kit's shapes")


if __name__ == "__main__":
    main()
