# =============================================================================
# gds.py : routed DEF merged with the kit's cell and SRAM layouts
# =============================================================================

# Run as: klayout -zz -r flow/gds.py -rd def=D -rd out=G -rd lefs=L1,L2 -rd gds=G1,G2 -rd map=M

import sys

import pya

lef_files = lefs.split(",")
gds_files = gds.split(",")

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------

# The kit's GDS stands in for each LEF abstract, so the DEF reader places the
# real cells rather than their pin and obstruction shapes
cell_layouts = []
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    cell_layouts.append(library)

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 0
lefdef.produce_lef_pins = True
lefdef.produce_pins = True
lefdef.produce_labels = True

# -----------------------------------------------------------------------------
# Merge and checks
# -----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(globals()["def"], options)

# Every cell placed in the block must have come with layout
top = layout.top_cell()
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        missing.append(cell.name)
if missing:
    print("gds: cells with no layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

layout.write(out)
print("gds: wrote %s, top %s, %d cells" % (out, top.name, layout.cells()))
