# ----------------------------------------------------------------------------
# gds_merge.py : final DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------------
import pya

# variables given with klayout -rd
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths are given whole, so no via or pin depends on the DEF's folder.
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.macro_layout_files = gds.split(",")
# The SRAM LEFs name no FOREIGN cell, so every macro's layout is taken from
# the GDS files by name and never drawn from its LEF.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Pins of the block are drawn on the drawing datatype too, so that wires
# of a parent level meet metal and not a pin marker alone.
for number in (67, 68, 69, 70, 71, 72):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    top.shapes(drawing).insert(top.shapes(pin))

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(missing)[:20]))

layout.write(out)
print(f"gds: {out}, {layout.cells()} cells, top {top.name}")
