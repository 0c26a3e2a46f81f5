import pya

# variables from the command line (klayout -rd NAME=VALUE)
def_file = globals()["def"]
lefs = lefs.split()
cell_gds = gds.split()
block_gds = blocks.split()

# the kit's reader settings and layer map, with the LEF files by their full paths, because
# the technology's own paths count from the DEF's folder
technology = pya.Technology.technology_from_xml(open(lyt).read())
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# cells from the kit, then hardened blocks, whose own copies of kit cells are dropped
for path in cell_gds:
    layout.read(path)
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in block_gds:
    layout.read(path, skip)

# port shapes are drawn metal too, so that wires from the level above meet metal
for number in range(1, 10):
    pin = layout.find_layer(10 * number if number > 2 else 18 + number, 251)
    if pin is not None:
        metal = layout.layer(10 * number if number > 2 else 18 + number, 0)
        top.shapes(metal).insert(top.shapes(pin))

# only the design's own tree is written
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()

empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
print(f"gds: cells without layout: {' '.join(sorted(set(empty))) or 'none'}")
layout.write(out)
