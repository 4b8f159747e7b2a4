# Whether the hand-off GDS holds the SRAM layouts or only references them by name
import klayout.db as db


def shape_count(layout, cell):
    total = 0
    for layer in layout.layer_indexes():
        iterator = cell.begin_shapes_rec(layer)
        while not iterator.at_end():
            total += 1
            iterator.next()
    return total


block = db.Layout()
block.read(gds)
kit = db.Layout()
kit.read(kit_gds)

top = block.top_cell()
macro = block.cell(sram)
kit_macro = kit.cell(sram)
if macro is None or kit_macro is None:
    raise RuntimeError(f"gds: no cell {sram} in {gds} or in the kit's GDS")

instances = sum(1 for instance in top.each_inst() if instance.cell_index == macro.cell_index())
shapes = shape_count(block, macro)
kit_shapes = shape_count(kit, kit_macro)
empty = sorted(block.cell(index).name for index in macro.called_cells() if block.cell(index).is_empty())
kit_empty = sorted(kit.cell(index).name for index in kit_macro.called_cells() if kit.cell(index).is_empty())

if shapes == 0 or shapes != kit_shapes or empty != kit_empty:
    raise RuntimeError(f"gds: {sram} has {shapes} shapes and {len(empty)} empty subcells in {gds}, "
                       f"against {kit_shapes} and {len(kit_empty)} in the kit's GDS")

with open(note, "w") as out:
    out.write(f"GDS: the {instances} SRAM instances ({sram}) are placed with their full layout, "
              f"{shapes} shapes each as in the kit's GDS, so the chip needs no SRAM GDS of its own. "
              f"The kit's own layout leaves {len(empty)} of its subcells empty "
              f"({', '.join(empty)}), and so does this one.\n")
