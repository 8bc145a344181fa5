# CELLS SHARED WITH HARDENED PARTITIONS
# The merge reads the cell library for the level and reads it again inside each partition's GDS, and adds
# the second copy of every cell's shapes to the first. Each cell that a partition's GDS also holds is drawn
# again exactly as there, so that the partition stands in the merged GDS as in its own.
import klayout.db as db

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
redrawn = 0
for path in partitions.split():
    partition = db.Layout()
    partition.read(path)
    for source in partition.each_cell():
        if source.cell_index() == partition.top_cell().cell_index() or not layout.has_cell(source.name):
            continue
        target = layout.cell(source.name)
        if target.cell_index() == top.cell_index():
            continue
        for layer in layout.layer_indexes():
            target.shapes(layer).clear()
        for layer in partition.layer_indexes():
            info = partition.get_info(layer)
            target.shapes(layout.layer(info)).insert(source.shapes(layer))
        redrawn += 1
layout.write(gds)
print(f"{redrawn} cells drawn as in {partitions}")
