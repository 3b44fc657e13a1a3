# ------------------------------------------------------------------------------
# stream.py : merge the routed DEF with the cells' GDS
# ------------------------------------------------------------------------------

import pya

technology = pya.Technology()
technology.load(tech)

# Cells take their layout from the GDS files; a cell without one (the SRAM)
# keeps the outline and pins of its LEF.
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_layout_files = gds.split()
options.lefdef_config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

with_layout = set()
for name in gds.split():
    library = pya.Layout()
    library.read(name)
    with_layout.update(cell.name for cell in library.each_cell())

# Vias of the DEF come as cells of their own and need no layout
used = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
for name in sorted(name for name in used - with_layout if not name.startswith("VIA_")):
    print(f"{name}: no GDS, LEF outline and pins kept")

layout.write(out)
print(f"wrote {out}: top {top.name}, {len(used)} cell masters")
