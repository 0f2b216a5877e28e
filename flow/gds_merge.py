import klayout.db as db

# INPUTS

def_file = globals()["def"]
lef_files = lefs.split(",")
cell_files = cells.split(",")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = cell_files
config.macro_resolution_mode = 2        # cells come from their GDS, never from LEF

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every instance must have come with a layout of its own.
empty = [layout.cell(index).name for index in top.each_child_cell()
         if layout.cell(index).bbox().empty()]
if empty:
    print(f"cells without layout: {' '.join(sorted(empty)[:20])}")
    raise SystemExit(1)

# SEAL RING

ring_layout = db.Layout()
ring_layout.read(seal)
ring_top = ring_layout.top_cell()
for instance in ring_top.each_inst():
    ring = layout.create_cell(instance.cell.name)
    ring.copy_tree(instance.cell)
    top.insert(db.CellInstArray(ring.cell_index(), instance.trans))

layout.write(output)
print(f"{output}: {layout.cells()} cells, top {top.name} {top.dbbox()}")
