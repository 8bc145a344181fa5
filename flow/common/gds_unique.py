# CELLS SHARED WITH HARDENED PARTITIONS
# The merge reads the cell library for the level and reads it again inside each partition's GDS, and adds
# the second copy of every cell's shapes to the first. Each cell that a partition's GDS also holds is drawn
# again exactly as there, so that the partition stands in the merged GDS as in its own. A generated via can
# carry the same name at both levels with other enclosures; the level's own instances of such a cell then
# take a copy of their own under a new name.
from collections import Counter

import klayout.db as db


def shapes_of(layout, cell):
    found = {}
    for layer in layout.layer_indexes():
        shapes = Counter(str(shape) for shape in cell.shapes(layer).each())
        if shapes:
            found[str(layout.get_info(layer))] = shapes
    return found


layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
redrawn = 0
renamed = []
for path in partitions.split():
    partition = db.Layout()
    partition.read(path)
    for source in partition.each_cell():
        if source.cell_index() == partition.top_cell().cell_index() or not layout.has_cell(source.name):
            continue
        target = layout.cell(source.name)
        if target.cell_index() == top.cell_index():
            continue
        merged = shapes_of(layout, target)
        own = shapes_of(partition, source)
        doubled = {layer: Counter({shape: 2 * count for shape, count in shapes.items()})
                   for layer, shapes in own.items()}
        if merged != doubled and merged != own:
            level_copy = layout.create_cell(f'{source.name}_{top.name}')
            for layer in layout.layer_indexes():
                extra = merged.get(str(layout.get_info(layer)), Counter()) - own.get(str(layout.get_info(layer)), Counter())
                for shape in target.shapes(layer).each():
                    if extra[str(shape)] > 0:
                        level_copy.shapes(layer).insert(shape)
                        extra[str(shape)] -= 1
            for instance in top.each_inst():
                if instance.cell_index == target.cell_index():
                    instance.cell_index = level_copy.cell_index()
            renamed.append(source.name)
        for layer in layout.layer_indexes():
            target.shapes(layer).clear()
        for layer in partition.layer_indexes():
            target.shapes(layout.layer(partition.get_info(layer))).insert(source.shapes(layer))
        redrawn += 1
layout.write(gds)
print(f'{redrawn} cells drawn as in {partitions}; level copies of {", ".join(renamed) or "none"}')
