# GDS of the routed block: the final DEF with the cells' own layouts, for klayout -zz -r
# (-rd def_file, gds_file, tech_file, lef_files, cell_gds, allow_empty, top)
import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
# LEF paths in the technology file count from the DEF's folder, so the list is given whole here.
# A DEF read without its LEFs loses its vias with only a warning.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cells of the DEF other than the top and its vias are only outlines from the LEF.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_gds.split():
    layout.read(name)

# The top's pins are written on the pin datatype only, so each is copied to its metal as well.
pin_datatype = options.lefdef_config.pins_datatype
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype:
        continue
    drawing = layout.layer(info.layer, 0)
    shapes = top_cell.shapes(layout.layer(info))
    top_cell.shapes(drawing).insert(shapes)
    copied += shapes.size()
print(f"final_gds: {copied} pin shapes copied to their metal layers")

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

allowed = re.compile(allow_empty)
faults = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"final_gds: {cell.name} has no layout, allowed")
        else:
            print(f"final_gds: {cell.name} has no layout")
            faults += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"final_gds: orphan cell {cell.name}")
        faults += 1

# no dates in the library header, so that a rebuild of a released layout gives the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(gds_file, save)
print(f"final_gds: wrote {gds_file}, {merged.cells()} cells, {faults} faults")
sys.exit(1 if faults else 0)
