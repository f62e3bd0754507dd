import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
# blockages and regions have no layer in the map and nothing to draw
config.produce_placement_blockages = False
config.produce_regions = False
# cells with a layout in the kit's GDS are placed as instances of it; the
# kit has no layout for the SRAMs, which stay empty cells of their names
config.macro_layout_files = cell_files.split()
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# pin shapes
# the platform's map puts pins on datatype 251, which the DRC deck does not
# read, so the top's pins are copied onto the drawn layer of their metal
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.cell_index() != top.cell_index())
layout.write(gds_file)
print(f"gds: {gds_file}, top {top.name}, {layout.cells()} cells, {copied} pin shapes copied")
if empty:
    print(f"gds: cells without shapes: {' '.join(empty)}")
